t5: routability-driven placement
================================

1. Result
---------

Global placement ran routability-driven at a density of 45%. The first
global route of the stage cleared its overflow and repair added far fewer
cells (6,045 buffers, 2,455 delay cells), but the second route of the stage
still ended with overflow, now at the north-east corner of ``u_ch2``. No
picture was kept.

.. code-block:: text

   [INFO GRT-9011] Tightest area (704.5, 54.7) (706.8, 57.0) um: 163% of what
                   detailed routing can fill; 3.9% of the die is above 100%.
   [ERROR GRT-0116] Global routing finished with congestion.

2. Diagnosis
------------

The port fences were 11 um high and the half-tree fences 12 um. About 900
wires, the broadcast word to the channel taps and the return beats to the
half-tree stages, cross the boundary of ``u_ch2`` and ``u_ch3`` between those
fences, and they could only run in the 23 um that the two tiers span.

3. Fix
------

Port and half-tree fences at 12%, so that the two tiers span about 50 um
(run t6).
