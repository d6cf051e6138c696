====================
Pyrope-PSB Documents
====================

1. Documents
============

The design is described by the documents below.

=================================================  ==============================================================
Document                                           Subject
=================================================  ==============================================================
`Design Plan <plan.rst>`_                          function, clocks, floorplan, power grid, budgets and targets
`Interface Specification <interface.rst>`_         ports, address map, packets, status rows, ordering and resets
`Integration Notes <integration.rst>`_             views, outline, pins, supplies, clocks, resets and scan
`Design Review <design_review.rst>`_               review findings with their fixes, covering runs and outcomes
`Reference Model <reference_model.rst>`_           Python model of the block at its ports
`Top-Level Testbench <verification.rst>`_          testbench, its checks, its twelve runs and their results
`Model Check <model_check.rst>`_                   Murphi models of the ordering, fence and reset rules
`Own Checks <checks.rst>`_                         scan shift, four-state outputs, SLVT share, clocks and lanes
=================================================  ==============================================================

The Interface Specification is the normative source for the testbench and
the reference model. Where the Design Plan and the Interface Specification
differ, the Interface Specification holds.

The layout runs and their records are kept in ``runs/``, and the tools that
run each step are listed in ``tools/README.rst``.
