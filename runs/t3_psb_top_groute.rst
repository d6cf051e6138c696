t3: lower fence densities
=========================

1. Result
---------

The port and half-tree fences were held at 25% and the control fence took
every row between the half-tree stages' base and the read fences (18%). The
first global route overflowed by 368,840 tracks, and the stage stopped with
overflow left after its repair rounds. No picture was kept.

.. code-block:: text

   [INFO GRT-9011] Tightest area (564.3, 66.1) (566.6, 68.4) um: 147% of what
                   detailed routing can fill; 6.9% of the die is above 100%.
   [ERROR GRT-0116] Global routing finished with congestion.

2. Diagnosis
------------

The worst cut rose from 1,988 to 2,374 wires as the control cells spread, and
the 90 um band, sized for 70% of the tracks at 2,004 wires, no longer had room
for them. The overflow lay at the half-tree fence over the boundary of
``u_ch1`` and ``u_ch2``.

3. Fix
------

A band sized for 50% of the tracks at 2,374 wires, 128.9 um, with the die
widened to 1,680 um to keep 9:1 (run t4).
