p2: partition placement with bounded reset inputs
=================================================

1. Result
---------

Run p2 repeats p1 on the same netlist, with the three reset input delays of
p1's fix added to a copy of the functional constraints in the build folder. The
stage gate passed (no unconstrained endpoint, legal placement, both supplies
joined), ``scripts/check_floorplan.py`` passed every item, and the abstract
LEF and SS timing model were written. The whole partition flow through
placement and views took 34 s on 8 threads.

.. image:: p2_psb_channel_place.png
   :width: 600

The picture shows the south band of write output and read capture flops along
the PHY pins, the FIFO band in the middle, the queue, ingress and egress band
under the core pins, and the two open strips between them.

2. Timing
---------

Setup slack per clock after placement is given below, with ideal clocks.

=========== ======== ========= ========
Clock       WNS (ps) TNS (ps)  Failing
=========== ======== ========= ========
core_clk    +214.7   0         0
dfi_clk     +300.1   0         0
rd_clk      +585.7   0         0
dfi_clk_fwd -14.0    -4,021.2  328
=========== ======== ========= ========

The forwarded clock is ideal at its port while each write pin carries its
flop's clock to output and wire, so all 328 write pins miss the -62 ps window
by up to 14 ps. The dedicated branch of the dfi tree closes this, and the
figure is not a placement result. The worst other paths are listed below.

.. code-block:: text

   core_clk     214.7  u_ctrl.state[0] -> u_egress.tag_count[2]
   core_clk     217.7  u_rd_fifo.u_fifo.read_slot[3] -> u_egress.check_lanes[7]
   dfi_clk      300.1  u_hbm_timing.set[10] -> u_hbm_timing.refresh_count[7]
   path delay   326.0  u_cmd_fifo.u_fifo.g_entry[0].word[36] -> u_hbm_timing.u_rfc.count[9]
   rd_clk       585.7  phy_rvalid[1] -> u_rd_capture.rvalid[1]

The crossing bound (``path delay``) covers about 630 ps of logic from the
command FIFO's storage through its read multiplexer into the issue logic and
timing counters. It meets the 1,000 ps bound with 326 ps to spare.

3. Placement and congestion
---------------------------

Placed area is 3,580 um2 (73% of the core): 7,463 scan flops, 647 taps and
1,164 repair buffers and inverters. SLVT cells are 1,186 of 16,111 (7.4%).
The router's routability estimate reads as follows.

.. code-block:: text

   [INFO GRT-9041] The design will route, but it is crowded ... The tightest
   area, (28.5, 31.9) (30.8, 34.2) um, asks for 136% of what detailed routing
   fills with ease; 7% of the die asks for over 100%

The crowded strip lies at the south edge of the north band (y 32 to 34 um),
where the queue's fan-out meets the FIFOs.

4. Not checked
--------------

Hold (worst -6.9 ps on the ``bc_data`` inputs with a zero minimum input delay)
is left to repair after the clock tree. Scan chains are not stitched, so the
floorplan check reports them as not checked. Routing, IR drop and DRC were not
run. The constraint change of this run stays in the build folder until the
constraint owner adopts it.
