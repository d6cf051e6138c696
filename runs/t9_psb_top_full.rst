t9: port buffers, test-net slew, centre NoC pins, sizing ECO, SRAM grid
=======================================================================

1. Result
---------

The top was laid out again from its floorplan on commit 539cc62 and run
through its whole sign-off with ``--record`` (158 minutes on 8 cores). Slack
fails only on the rows that ``signoff/pending`` still held for run t8:
setup and hold are met in both modes at all three corners. Electrical,
clocks and constrained fail as the excerpt shows; the other 25 checks pass. Global route ended without
overflow at -153.3 ps, the routed ECO brought the flow's own figure to
+3.4 ps of setup and +3.7 ps of hold, and detailed routing left no violation.
The pictures show the routed top and its centre with the signal wires
hidden.

.. image:: t9_psb_top_full.png
   :width: 720

.. image:: t9_psb_top_centre.png
   :width: 600

.. code-block:: text

   SIGNOFF FAIL psb_top (not signed off): 25 passed; failed: slack, clocks,
                electrical, constrained
   FAIL  electrical   1 of 14 items passed, 3133 s
         fail capacitance/func/SS: 3 pins over; worst hold66859/Y 31.36 fF (at most 23.04)
         fail pending/port_buffers: nothing fails under the pending row
                                    psb_top:electrical:port_buffers: remove the row
         fail slew/func/SS: 55 pins over; worst g_tap[3].u_tap.out_data[59]$_DFF_P_/D
                            0.7312 ns (at most 0.32), hold66859/Y 0.7253 ns
   FAIL  slack        36 of 38 items passed, 3134 s
         fail pending/setup/func/SS: nothing fails under the pending row
                                     psb_top:slack:setup/func/SS: remove the row
         fail pending/hold/*/FF: nothing fails under the pending row
                                 psb_top:slack:hold/*/FF: remove the row
   PASS  drc          3 of 3 items passed, 4757 s
         note: the deck ran on 643 of the die's 3211 windows
   FAIL  clocks       7 of 10 items passed, 6862 s
         fail port_skew/func/SS/core_clk: 0.05699 ns (at most 0.05),
              u_axi_sub.u_w_fifo.out_data[22]$_DFFE_PP_/CLK at 0.4703, mean 0.5273;
              158 of 1041 port registers over
         fail slew/func/TT: 87.539 ps (at most 60),
              u_return.g_capture[3].data[34]$_DFF_P_/CLK; 348 of 11804 pins over
   FAIL  constrained  17 of 19 items passed, 6878 s
         fail input_delay/shift: 17 inputs have no set_input_delay: core_clk, phy0_dfi_clk, ...
         fail clock/shift: 24 register clock pins have no clock: u_ch0/core_clk, ...
   PASS  ir           2 of 2 items passed, 8006 s
   PASS  routing      6 of 6 items passed, 9438 s

2. Diagnosis
------------

Run t8 left four kinds of miss, and this run answers each in the flow:

- Output ports without a buffer (2,636). ``buffer_ports`` now buffers the
  outputs too; the PHY outputs' buffers stand in the strip under their
  partition, beside the input buffers. Each write lane and its forwarded
  clock get the same cell, and the flat lane table stays inside the 62 ps
  window (-35.3 to +41.4 ps at SS, -13.7 to +25.4 ps at FF).
- Slew of ``scan_en`` (373 pins up to 500 ps). The timer gives a net under
  case analysis no slew, so repair never saw it. ``repair_design`` now runs
  with the case analysis on ``scan_en`` and ``test_mode`` lifted, at
  placement with a 20% margin, and again at global route and in the ECO.
- Setup on the NoC write inputs (-15.2 ps). ``noc_wvalid`` moved to the north
  centre. A first layout with that change (trial A below) then missed on
  ``noc_rready`` into the clock gate of the read data registers, which the
  tree reaches about 250 ps before the registers, so ``noc_rready`` moved to
  the centre too.
- Hold on two scan hops (-1.2 ps). The ECO repairs hold with 8 ps of margin
  instead of 5.

The routed ECO's ``repair_timing`` changed no cell on the 13 to 17 endpoints
that the layouts of this session left after routing (down to -56 ps): every
step it tried was taken back. Three weak repeaters on the worst path, made
larger by hand, turned it from -55.8 to +25.6 ps with hold unchanged, so the
ECO now sizes the slowest stages of every path under 10 ps of slack
(``flow/psb_top/upsize.tcl``), keeping hold at 5 ps or above. In this run it
made 2,035 cells larger.

The top's IR drop had not been measured before. The part of t8's sign-off
that ran after the stop (ir, clocks, sdc, constrained, exceptions, run on t8
with ``--only``) read 2.36% at the SRAM pins, against 1.5% for the top: each
SRAM draws 4 mW, and with the core grid's M7 and M8 straps 21.6 um apart its
current ran up to 11 um along M6. The same analysis repeated on t8's layout
with M7 straps every 5.4 um over the SRAMs read 1.44%, and with M8 straps
every 7.2 um as well 1.26%, now in the rows under the SRAM row; the second
grid is in the flow. That part of t8's sign-off also failed two checks that
this run meets again, since the constraints did not change:

- constrained, shift mode: the domain clock ports (``core_clk``,
  ``phyN_dfi_clk``, ``phyN_rd_clk``) have no input delay and the partitions'
  clock pins no clock. Inside a partition a multiplexer selects ``scan_clk``
  in this mode, which the partition's timing view cannot show.
- clocks: 19 of 1,041 port registers lie up to 54.6 ps from the mean arrival
  (limit 50 ps), the read data output registers ``u_return.noc_rdata``; and
  ten clock pins have 61.1 ps of slew at TT (limit 60).

3. Trials
---------

Each trial was laid out to GDS from the same netlist and judged on the
flow's own timing after the routed ECO, two modes and both corners, and on
the top-level clock arrivals.

=====  ================================================  ================================
Trial  Change                                            Outcome
=====  ================================================  ================================
A      port buffers, test-net slew repair, noc_wvalid    -55.8 ps on 13 endpoints; the
       at the centre, hold margin 8 ps                   ECO's repair changed no cell
B      A, and each clock gate whose registers span more  tree skew 61 ps at the tree stage
       than 40 um copied for each 40 um stretch          (94 in A), but -78.7 ps on 87
                                                         endpoints: the copies' enables
                                                         from noc_rready ran too far
C      A, and the router's own price of 20% of area for  tree skew 135 ps at the tree
       1% of period in every stage                       stage; stopped
D      A, that price at global route and ECO only        -58.1 ps on 8 endpoints
A2     A, and the sizing ECO                             -21.0 ps, on noc_rready alone
F      A2, and noc_rready at the centre                  +6.1 ps, hold +6.3 ps; flat
                                                         core_clk 698.5 ps, 211.9 ps
t9     F, and the SRAM grid                              +3.4 ps, hold +3.7 ps; flat
                                                         core_clk 692.5 ps, 205.4 ps
H      t9's placement, and the clock gate copies of B    tree skew 56.7 ps at the tree
                                                         stage, -334.4 ps at global
                                                         route, -204 ps before the ECO's
                                                         sizing; stopped in the ECO to
                                                         leave the sign-off run memory
K      t9's routed database, the ECO with repair_design  slew pins 55 to 4 in the flow's
       again after the sizing                            view, capacitance 0, but setup
                                                         -3.6 ps and hold -7.1 ps; not
                                                         taken
=====  ================================================  ================================

Open after this run, in ``signoff/pending``: the hold buffers of the routed
ECO break slew and capacitance (trial K shows that one more slew repair at
the end needs another round of hold and setup repair); the clock tree spreads
the port registers beyond 50 ps of their mean and leaves clock pins with up
to 87.5 ps of slew at TT; and the shift mode's constraints leave the
partitions' clock pins without a clock.

4. Figures
----------

The figures below were read from sign-off's report of this run and from the
project's own checks on the same layout (``make checks``).

==========================  ==========================================
Item                        Value
==========================  ==========================================
Setup, worst                +9.6 ps (func SS)
Hold, worst                 +0.2 ps (func and shift FF)
Slew                        55 pins over at SS, up to 731 ps
Capacitance                 3 pins over at SS, up to 31.4 fF
Port registers' skew        57.0 ps from the mean (limit 50)
Clock pin slew at TT        87.5 ps (limit 60), 348 pins
IR drop                     1.15% (VDD), limit 1.5%
Power                       189.9 mW, 161.0 mW of it in the partitions and SRAMs
Router violations           0
core_clk flat, SS           692.5 ps insertion, 205.4 ps skew
dfi_clk, rd_clk flat, SS    150.6 ps and 9.3 ps, 197.2 ps and 7.5 ps
Write lanes, SS and FF      -35.3 to +41.4 ps, -13.7 to +25.4 ps
Read lanes, SS and FF       every margin at 0 or more
Cells                       67,754 (9.1% SLVT)
Die                         1,680.2 x 186.8 um
==========================  ==========================================
