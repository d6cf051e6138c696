t7: clean route and the routed ECO stage
========================================

1. Result
---------

Run t6 was repeated with the M8 and M9 straps 1.0 um apart and a new stage,
``7_eco``, between detailed routing and fill. It repairs hold and then setup
on extracted parasitics inside an incremental global route and routes only the
touched nets again. Detailed routing and the ECO both left no violation, and
the flow's final report met hold with core_clk at -72.5 ps. The top was the
first to extract, so the flat checks ran on it. The picture shows the routed
top.

.. image:: t7_psb_top_route.png
   :width: 600

.. code-block:: text

   [INFO RSZ-0032] Inserted 1231 hold buffers.          (ECO)
   [WARNING RSZ-0062] Unable to repair all setup violations.
   core_clk            57324      713.0    595    215.6    100    FAIL
   lane_skew psb_top SS: write pins -34.1 to 29.3 ps of the forwarded clock, 0 of 80 rows outside: PASS

2. Diagnosis
------------

The ECO's hold buffers on the NoC input paths cost those paths setup, and the
worst ends were ``noc_wdata`` inputs into the write skid buffer. Flat timing
put the top's register arrivals between 511 and 713 ps and the partitions'
between 498 and 679 ps, with the partition clock pins at 320 to 352 ps. The
tree builder had reported the cause at the clock tree stage: its reserve for
routing took the whole skew limit of 40 ps, and it asked for about 72 ps.

A whole sign-off was started on this layout and stopped after 17 minutes,
once run t8 had the better tree. By then it had failed ``structure`` on the
unread low address bits of both AXI address ports and ``crossings`` on the
reset pins of the partitions, and passed lock, size, design, bench, coverage,
equivalence, RTL, gate-level simulation and mutants. Both failures were then
listed in the top's sign-off configuration with their reasons.

3. Fix
------

The tree is built with the skew limit of 72 ps that the builder asks for
(run t8).

4. Figures
----------

The figures below come from the flow's own reports and from the project's
flat checks (``make clock-report lane-skew``).

==========================  ==========================================
Item                        Value
==========================  ==========================================
core_clk WNS, placement     +15.9 ps
core_clk WNS, clock tree    -6.4 ps
core_clk WNS, global route  -49.7 ps (32 endpoints)
core_clk WNS, after ECO     -72.5 ps (47 endpoints), hold met
Router violations           0 after routing, 0 after the ECO
Hold buffers                18,454 in all stages
core_clk flat, SS           713.0 ps insertion, 215.6 ps skew
Write lanes, SS and FF      -34.1 to +29.3 ps, -15.0 to +24.9 ps
==========================  ==========================================
