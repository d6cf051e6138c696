r8: whole sign-off passes
=========================

1. Result
---------

The partition was synthesized and laid out again from the committed files on
a machine that had none of the earlier build, and the whole sign-off run on
commit ce84a71 ended in SIGNOFF PASS, with 27 checks passed and the rest not
applicable. The layout reproduced run r6 exactly: every figure below equals
that run's. The picture shows the routed partition.

.. image:: r8_psb_channel_full.png
   :width: 600

.. code-block:: text

   PASS  slack        30 of 30 items passed, 96 s
   PASS  coverage     3 of 3 items passed, 498 s
   PASS  mutants      2 of 2 items passed, 658 s
   PASS  record       22 of 22 items passed, 0 s
   SIGNOFF PASS psb_channel: 27 passed; not applicable: frozen, macros, antenna,
   rebuilt, levels, goals, faults

2. Diagnosis
------------

The one check that r6 left open was the mutant score, 24 of 30 in the draw
over all modules where 26 are needed. The testbench gained checks that catch
mutants 4, 18, 28 and 29 (the verification document, section 6.3), and the
draw now catches 28 of 30.

3. Fix
------

None needed. The pending row of the mutant score was removed.

4. Figures
----------

The figures below were read from sign-off's report of this run.

=======================  ==========================================
Item                     Value
=======================  ==========================================
Setup, worst             +31.9 ps (func SS)
Hold, worst              +5.6 ps (FF)
Power                    6.48 mW (workload)
IR drop, worst rail      0.30% (2.13 mV), limit 0.5%
Clock skew               54 ps
Port register skew       43 ps
Cell area                4,179 um2 (76.8% of the core)
Wire length              123,368 um
Mutants caught           28 of 30 (93.3%), control draw 17 of 20
Coverage                 99.6% of lines, 97.7% of branches
DRC and router           0 and 0
=======================  ==========================================
