t6: fences over 50 um of the band
=================================

1. Result
---------

With the port and half-tree fences at 12% and the control fence at 10%,
global route cleared its overflow, and so did the second route after repair.
Detailed routing took 72 s and left 87 violations, all on the supply straps.
The flow's final report read core_clk at -35.2 ps. No picture was kept of
this layout, whose floorplan run t7 repeats.

.. code-block:: text

   [INFO GRT-9038] Overflow of the first routes: 214404 tracks on 17977 gcell edges
   [INFO GRT-9011] Tightest area (777.5, 143.6) (779.8, 145.9) um: 120% of what
                   detailed routing can fill; 2.0% of the die is above 100%.
   87 violation type: Metal Spacing   (net VDD and VSS, 78 on M9, 9 on M8)

2. Diagnosis
------------

The M8 and M9 straps of VDD and VSS stood 0.4 um apart, and the technology
asks 1.0 um between wires over 1.0 um wide with a long parallel run. The
worst setup paths at global route lost 300 ps or more to skew between clock
gate branches (for example 325 ps from a return capture register to a
half-tree register) and ran from the north ports to clock gate enables. The
final report also showed hold misses of up to 57 ps on input ports, whose
registers' clocks had moved once the tree was routed.

A trial on a copy of the flow routed the clock on M6 and M7 alone. It cut the
top's register arrivals at global route by 150 to 200 ps, but the data nets
then took longer detours, and setup at global route fell to -332.1 ps
(800 endpoints), so the clock stayed on M4 to M7.

3. Fix
------

The strap spacing went to 1.0 um, and a scripted ECO stage on the routed
database repairs hold and setup on extracted parasitics (run t7).

4. Figures
----------

The figures below come from the flow's own reports.

==========================  ==========================
Item                        Value
==========================  ==========================
Die                         1,680.2 x 186.8 um
Worst cut                   2,977 wires, 62.6% of 4,756 tracks
core_clk WNS, placement     +27.0 ps
core_clk WNS, clock tree    -47.9 ps
core_clk WNS, global route  -137.0 ps (43 endpoints)
core_clk WNS, final         -35.2 ps (13 endpoints)
Hold, final                 -57.0 ps (input port)
Router violations           87, all supply strap spacing
==========================  ==========================
