r3: partition with two-mode hold repair and input buffers
=========================================================

1. Result
---------

Run r3 repeats r2 with its fixes: a buffer on every input, hold repair over
func and shift at SS and FF, and the added port budget rows. Timing and layout
now pass every item but power and IR drop.

.. code-block:: text

   PASS  electrical   13 of 13 items passed
   PASS  slack        30 of 30 items passed
   PASS  clocks       16 of 16 items passed
   PASS  sdc          23 of 23 items passed
   ERROR power        the workload test=workload fails on the final netlist: BENCH FAIL
                      3065.520 ns: status row 0 reads ...ff0000, expected ...ff
                      ch0: 0 forwarded clock cycles against 7369 dfi_clk cycles

2. Diagnosis
------------

Every channel stayed in reset in the simulation of the final netlist, and no
forwarded clock edge left any of them. The netlist that sign-off simulates is
read from the final DEF, and that DEF still held a net named
``phy_dfi_clk_fwd``: synthesis had given the dfi clock multiplexer's output the
port's name, because the RTL assigns the port from that clock. Once the flow
moved the port to the end of the forwarded clock chain, the reader joined the
port with the multiplexer's net of the same name, which closed the chain into a
loop of buffers and stopped the whole dfi clock in simulation. Static timing
follows the DEF's connections and did not see it.

3. Fix
------

The clock tree stage renames both multiplexer outputs after their clocks
(``clk_dfi``, ``clk_rd``), as the RTL calls them. The final stage now stops if
any net bears the name of a port that it is not on. That check was seen to
fail on this run's database (``nets named after ports they are not on:
phy_dfi_clk_fwd``).

4. Figures
----------

The figures below were read from sign-off's report. Clock arrivals are the
mean over each clock's registers at SS.

======================= ==================
Item                    Value
======================= ==================
Setup, worst            +23.9 ps (write window, func SS)
Hold, worst             +3.1 ps (func and shift, FF)
core_clk mean arrival   166 ps
dfi_clk mean arrival    117 ps
rd_clk mean arrival     151 ps
Clock skew              52 ps
Port register skew      43 ps
Clock slew, worst       36 ps
Cell area               3,811 um2 (76.8% of the core)
Wire length             113,289 um
Router markers          0
======================= ==================

The write window is met on all 328 write pins at both corners, as the
following table shows. Slack is against the forwarded clock's own edge, so a
pin that switches exactly with the clock would show 62 ps on both sides.

====================== ========== ==========
Write pins             SS         FF
====================== ========== ==========
Setup slack, worst     +23.9 ps   +36.0 ps
Hold slack, worst      +19.0 ps   +45.0 ps
====================== ========== ==========

The forwarded clock chain grew from seven to eight buffers after hold repair
padded every write path for shift mode, and the size of its first buffer trims
the rest.

5. Not checked
--------------

Power and IR drop did not finish. The function, logic and deck groups were not
part of this run; run r4 is the whole sign-off.
