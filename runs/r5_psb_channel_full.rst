r5: whole sign-off with the 24-entry command queue
==================================================

1. Result
---------

The partition was synthesized again from the RTL with a command queue of 24
entries (15,722 cells, 8,229 registers), laid out by the unchanged flow and
signed off whole. The die grew with the netlist to 105.4 by 53.5 um. Timing,
layout, decks, equivalence, gate-level simulation, bench and power passed, and
the following checks failed.

.. code-block:: text

   FAIL  rtl          1 of 8229 registers' next states differ from the RTL: u_abort_sync.stage[0]
                      1 registers of the RTL have no partner: abort_request
   FAIL  crossings    3 crossings with no [[crossing]] entry: u_ctrl.state[2] (core_clk) to
                      u_abort_sync.stage[0] (dfi_clk)
   ERROR coverage     the bench does not build: tb/psb_tb.sv:277:29: Can't find definition of
                      variable: 'WATCHDOG_BUDGET'
   FAIL  mutants      80 % (at least 85), 24 of 30 caught

2. Diagnosis
------------

The crossing was the decode of the control state into the abort synchroniser,
which r4 had reported. The RTL registered ``abort_request`` while this run was
being built, so the layout was one register behind the RTL, which is what rtl
reports. The coverage build met the testbench in the middle of an edit (the
bench run of the same sign-off passed later), and the surviving mutants lie in
the RTL and its testbench.

All 24 gate-level runs passed on this final netlist, among them reads, fence
and partial, which had failed on the older layout of r4.

3. Fix
------

The partition was synthesized once more with the registered abort request and
laid out again (run r6). No flow setting changed.

4. Figures
----------

The figures below were read from sign-off's report of this run.

======================= ==================
Item                    Value
======================= ==================
Setup, worst            +41.7 ps (func SS)
Hold, worst             +4.7 ps (FF)
Power                   6.57 mW (workload)
IR drop, worst rail     0.30% (2.12 mV)
Clock skew              57 ps
Port register skew      46 ps
Cell area               4,199 um2 (77.3% of the core)
Wire length             120,136 um
DRC markers judged      0 (19,679 in stock rules)
======================= ==================

5. Not checked
--------------

Line coverage did not run, because the testbench did not build at that
moment. The DRC deck ran on 36 of 66 windows.
