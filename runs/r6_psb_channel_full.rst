r6: whole sign-off with the registered abort request
====================================================

1. Result
---------

The partition was synthesized from the RTL with the abort request in its own
flop (15,679 cells, 8,230 registers) and laid out by the unchanged flow. The
whole sign-off passed 23 checks, among them slack in both modes at all three
corners, clocks, electrical, equivalence with the synthesized netlist and with
the RTL, gate-level simulation, LVS, DRC, power and IR drop. Three checks
failed.

.. image:: r6_psb_channel_full.png
   :width: 600

.. code-block:: text

   FAIL  crossings    1 crossings with no [[crossing]] entry: u_ctrl.abort_request (core_clk)
                      to u_abort_sync.stage[0] (dfi_clk)
   FAIL  exceptions   2 of 15 exceptions have no reason: set_max_delay at
                      constraints/psb_channel/func.sdc:139, set_false_path at func.sdc:140
   FAIL  mutants      80 % (at least 85), 24 of 30 caught

2. Diagnosis
------------

The abort request is now a plain synchroniser crossing and only lacked its
entry. The partition constraints were committed again while the run was
going, with zero input delays on the three reset ports, and the exception
audit read the file in the middle of that change. The surviving mutants lie
in the control logic of the issue stage, timing transfer, command FIFO and
queue, which the testbench does not yet tell apart.

3. Fix
------

``u_ctrl.abort_request`` joined the synchroniser entry. The flow was run again
on the committed constraints, without the build copy that runs p2 to r6 used
for the reset inputs, and gave a final DEF identical byte for byte. Run r7
times that layout again. The mutant score is left to the testbench and is
listed in ``signoff/pending``.

4. Figures
----------

The figures below were read from sign-off's report of this run.

======================= ==================
Item                    Value
======================= ==================
Setup, worst            +31.9 ps (func SS)
Hold, worst             +5.6 ps (FF)
Power                   6.48 mW (workload)
IR drop, worst rail     0.30% (2.13 mV), limit 0.5%
Clock skew              54 ps
Port register skew      43 ps
Cell area               4,179 um2 (76.8% of the core)
Die                     105.46 x 53.46 um
Wire length             123,368 um
DRC markers judged      0 (19,918 in stock rules)
======================= ==================

The project's own checks ran on the same layout, at the partition alone, with
the results below.

====================================== =======================================
Check                                  Result
====================================== =======================================
core_clk insertion and skew, SS        199.2 ps (limit 220 in the partition), 26.0 ps
dfi_clk insertion and skew, SS         130.8 ps, 9.3 ps
rd_clk insertion, capture-flop skew    177.5 ps, 7.5 ps
Write pins against the forwarded clock -34.0 to +29.1 ps at SS, -14.8 to +24.8 ps at FF
Read capture margins, SS               setup 603 ps or more, hold 37 ps or more
SLVT share                             5.7% of 19,496 cells
Scan shift through the three chains    5,688, 492 and 2,050 flops, all bits out as shifted in
====================================== =======================================

5. Not checked
--------------

The DRC deck ran on 36 of the die's 66 windows. Flat timing across the top
and the lane table for the eight placed instances wait for the top layout.
