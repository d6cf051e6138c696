t1: first top layout on the 24-entry partition views
====================================================

1. Result
---------

The top was synthesized from the current RTL (28,083 cells with the
partition as a black box) and laid out on the partition's final views of
this session. The floorplan was that of the trial netlist: a 90.45 um north
band sized for 70% of the tracks at the worst cut, fences at 45% density,
and the PHY port buffers left to the placer. The grid had M7 straps under
the M9 straps in place of the earlier stacked vias. The run reached GDS, but
timing fell apart at global route. The picture shows the placement around
``u_ch1`` to ``u_ch3``: the fences fill only the lowest part of the band, and
the band above them is empty.

.. image:: t1_psb_top_place.png
   :width: 600

.. code-block:: text

   [INFO GRT-9038] Overflow of the first routes: 440603 tracks on 84997 gcell edges
   [INFO GRT-9011] Tightest area (782.0, 0.0) (784.3, 2.3) um: 141% of what
                   detailed routing can fill; 10.5% of the die is above 100%.
   [INFO RSZ-0032] Inserted 7804 hold buffers.

2. Diagnosis
------------

The worst setup paths at global route ran from the dispatch unit to the
half-tree stages through chains of INVx1 repeaters with slews of 200 to
450 ps, and the launching clock arrived at up to 850 ps. The congestion report
placed the overflow in two regions. About 4,700 wires of the PHY input ports
ran from the south pins over the partitions to their buffers in the band and
back down, since buffer_ports had placed the buffers where rows were free.
The remaining overflow lay just above the partitions, where every fence sat
and every wire between them ran at their height. The routes that cleared it
took detours, and the clock tree's nets took them too.

3. Fix
------

A strip of rows under the partitions for the PHY port buffers (run t2),
then fences and band height (runs t3 to t6).

4. Figures
----------

The figures below come from the flow's own reports.

==========================  ==========================
Item                        Value
==========================  ==========================
Die                         1,333.2 x 148.2 um
core_clk WNS, placement     +77.5 ps
core_clk WNS, clock tree    +5.6 ps
core_clk WNS, global route  -450.0 ps (1,090 endpoints)
core_clk WNS, final         -803.3 ps (1,964 endpoints)
Hold buffers, global route  9,193
Router violations           1,299 (461 end-of-line keep-out, 319 shorts,
                            177 end-of-line spacing, 111 cut spacing)
==========================  ==========================

No sign-off was run on this layout. A whole sign-off was started on it by
mistake and stopped, since the next run overwrote its GDS while it ran.
