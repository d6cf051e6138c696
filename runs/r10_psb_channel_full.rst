=====================================
Run r10: psb_channel, whole sign-off
=====================================

The partition was laid out again because its RTL changed for three faults
(commit d2b517c): a REF that fell due during a core reset never reached the
PHY, a write into the full write FIFO went undetected, and a t_refi of 32 or
less stopped every stream. The commit message gives the cause and the mend
of each. The bench gained a test of each fault (commit bd60520), and each
failed on the earlier RTL. The whole sign-off ran on the layout of commit
7408dd7 and was recorded with ``--record``.

The verdict is SIGNOFF PASS: 27 checks passed, and frozen, macros, antenna,
rebuilt, levels, faults and record had nothing to judge. The run took 21.5
minutes with ``-j 3``.

1. First Layout and Its Fix
===========================

The first layout of the mended RTL (flow of commit 1f6f943) failed two
checks of a sign-off run that was stopped once they had reported:

- electrical: 11 pins over 320 ps of slew at SS, up to 340.5 ps, all on the
  ``scan_en`` net, where one buffer of the setup repair drove ten others,
- crossings: the new refresh-lead flag ``u_hbm_timing.lead`` (dfi_clk) is
  loaded from the held timing set ``u_timing_xfer.hold`` (core_clk), which
  no ``[[crossing]]`` entry named.

The timer holds ``scan_en`` constant in both modes, so no slew repair of the
partition flow had seen its net. The flow now repairs slew with the test
ports' case analysis lifted, at placement and after the setup repair on
global routes, as the top already did (commit 5ff3dd9). The timing set's
``qualified`` crossing now lists the flag as a second target, since it is
loaded on the same synchronized request as the set (commit 7408dd7). The
quick check that followed (``--only slack,electrical,crossings``) passed,
and the whole run below ran on that layout.

2. Figures
==========

The next table gives the figures that moved since r9.

=========================  ===========  ===========
Figure                     r9           r10
=========================  ===========  ===========
Cells at synthesis         15,736       15,807
Die                        5,638 um2    5,643.8 um2
Setup slack                +20.8 ps     +30.3 ps
Hold slack                 +5.1 ps      +3.2 ps
Cell area                  4,179.0 um2  4,198.3 um2
Power (workload)           6.49 mW      6.65 mW
Lines covered              99.6%        99.6%
Mutants, all               28 of 30     27 of 30
Mutants, control draw      17 of 20     18 of 20
=========================  ===========  ===========

The outline is sized from the synthesized cell area at 58% utilization, so
it grew with the 71 cells of the mend, from 105.462 to 105.57 um wide; the
height stays 53.46 um. The pins keep their order and edges and moved by up
to 0.11 um with the width. DRC passed on 36 of the die's 66 windows, as the
check's note says, so the other 30 were not drawn.

The mutant survivors are 11 (the timing set's acknowledge synchronizer held
low), 16 (the core reset never reaching the dfi side), 27 (a bit of the
command queue's read order), and 98 and 102 of the control draw. The bench
has no test yet that catches them.

.. image:: r10_psb_channel_full.png
   :width: 600
