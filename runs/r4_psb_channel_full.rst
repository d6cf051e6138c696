r4: first whole sign-off of the partition
=========================================

1. Result
---------

The layout of r3, with the multiplexer nets renamed, went through the whole
``signoff run signoff/psb_channel.toml`` (8 jobs, 19 minutes). Nineteen checks
passed, among them equivalence with the synthesized netlist, LVS, DRC (no
marker outside the rules that stock blocks break), power and IR drop. The
following checks failed.

.. code-block:: text

   FAIL  structure    4 [[allow]] names that match no finding: constant_output phy_cmd[39],
                      phy_cmd[27], phy_cmd[26], phy_cmd[25]
   FAIL  crossings    12524 crossings with no [[crossing]] entry
   FAIL  rtl          1091 of 7404 registers' next states differ from the RTL
   FAIL  gatesim      final/test=reads, final/test=fence, final/test=partial: fails from seed1,
                      seed2, seed3, ones; synth/test=staging likewise
   FAIL  bench        run/test=staging: BENCH FAIL 542.520 ns: rid 7d: rdata ...110, expected ...118
   ERROR coverage     run test=staging of psb_tb does not pass
   ERROR mutants      with no mutant on, run test=reads does not pass on the RTL as Yosys reads it
   ERROR record       runs/signoff.csv has no row for psb_channel

2. Diagnosis
------------

The layout came from the netlist synthesized at 05:34, and the partition RTL
changed after it (a core-side stream overflow check, then a command queue of 24
entries), which is what rtl reports. The constant-output row no longer matched
because the stitched chains now shift through those flops. The crossings had
no entries yet. The bench, coverage and mutant failures come from the RTL and
the testbench, which fail the staging and reads runs without any layout.

The three gate-level failures on the final netlist return read beats from
later addresses (rid 33 reads beat 0x81F where 0x80F is expected, then four
beats ahead). The synthesized netlist of the same vintage passes these runs,
equivalence between the two passed, and both flatten to the same 59 clock nets
of the same sizes. The cause was not isolated: on the netlist synthesized
again from the current RTL, all 24 gate-level runs pass (run r5).

3. Fix
------

The partition was synthesized again from the current RTL and the flow rerun
(run r5). The configuration gained [[crossing]] entries for the pointer and
status synchronisers, the three resets and the FIFO entries, and lost the
stale constant-output row. One crossing stays open: ``abort_request`` is a
decode of the control state that enters its synchroniser without a register,
which was reported for the RTL.

4. Figures
----------

The figures below were read from sign-off's report of this run.

======================= ==================
Item                    Value
======================= ==================
Setup, worst            +23.9 ps (write window, func SS)
Hold, worst             +3.1 ps (FF)
Power                   6.37 mW (workload, TT)
IR drop, worst rail     0.27% (1.88 mV)
Clock skew              52 ps
Port register skew      43 ps
DRC markers judged      0 (18,136 in stock rules)
Cell area               3,811 um2 (76.8% of the core)
======================= ==================

5. Not checked
--------------

The DRC deck ran on 36 of the die's 66 windows. Scan shift, four-state
outputs after reset and the lane windows in flat timing are the project's own
checks and did not run in this sign-off.
