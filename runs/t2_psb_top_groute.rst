t2: PHY port buffers under the partitions
=========================================

1. Result
---------

The partitions were raised by eight rows, and the strip below them was kept
free of band cells during global placement and opened for the PHY port
buffers afterwards. The wires over the partitions went away, but the first
global route still overflowed by half a million tracks, and setup at global
route was worse than in run t1. No picture was kept of this layout.

.. code-block:: text

   [INFO GRT-9038] Overflow of the first routes: 501625 tracks on 63782 gcell edges
   [INFO RSZ-0032] Inserted 12532 hold buffers.

2. Diagnosis
------------

The congestion report of a first route with no repair rounds put all the
horizontal overflow between y = 54 and 90 um and x = 400 and 900 um, around
the port, half-tree and control fences. The control fence held 10,019 cells
at 45% in a 13 um high box, and the port and half-tree fences were 6 um high,
so every wire between them ran in the lowest 20 um of a 90 um band.

3. Fix
------

Fences at lower density, with the control fence over the whole height
between the half-tree stages and the read fences (run t3).

4. Figures
----------

The figures below come from the flow's own reports.

==========================  ==========================
Item                        Value
==========================  ==========================
core_clk WNS, placement     +62.3 ps
core_clk WNS, clock tree    +1.0 ps
core_clk WNS, global route  -599.8 ps
==========================  ==========================
