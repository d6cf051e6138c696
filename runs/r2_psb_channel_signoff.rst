r2: partition routed, first sign-off of timing and layout
=========================================================

1. Result
---------

The synthesized netlist of 14,605 cells was taken through the whole partition
flow to GDS: scan stitching after global placement, the hand-built write and
capture clock branches with the tree builder for the rest, hold repair in
func mode at SS and FF, routing, fill and the GDS merge. Detailed routing ended
with no marker. ``signoff run signoff/psb_channel.toml --only timing,layout``
then passed placement, grid, parasitics, corners, routing, clocks, exceptions
and constrained, and failed the five checks below.

.. code-block:: text

   FAIL  electrical   fail port_buffers: 12 ports meet logic with no buffer or pad between:
                      bc_cmd[0], bc_cmd[1], bc_cmd[2], bc_rd_valid, bc_valid and 7 more
   FAIL  slack        fail hold/shift/SS: -0.041611 ns, phy_dfi_rst_n to
                      u_dfi_reset_core.chain[0]$_DFF_P_/D; 7 of 14990 endpoints miss
                      fail hold/shift/FF: -0.029245 ns; 34 of 14990 endpoints miss
   FAIL  sdc          input_delay/func: scan_in[0..2]: no [[timing.port]] gives input_ns
                      input_delay/shift: bc_cmd[0] ... and 622 more: no [[timing.port]] gives input_ns
   ERROR power, ir    the bench does not build: Cannot find file containing module:
                      'fakeram_256x64'

2. Diagnosis
------------

In shift mode scan_clk reaches every domain's tree at once, so the crossings
from the early dfi and rd trees into core_clk flops (u_issue.ready to
u_status_sync.stage[0], for example) and the reset inputs, which the tester
drives with no minimum delay, are timed for hold there. The flow had repaired
hold with the func constraints alone, where both are excepted.

Twelve inputs fed decode gates directly, and sign-off wants a buffer between a
port and logic. The sdc items and the bench build were configuration gaps: the
port budget rows for the scan ports in func and for every pin in shift were
missing, and the power run uses the top's testbench, which needs the staging
SRAM's entry.

3. Fix
------

The clock tree and global route stages now read the shift constraints as a
second mode, with one scene for each mode and corner, so hold repair covers
both. Placement puts a buffer on every input. The configuration gained the two
port budget rows and the SRAM entry. Run r3 checks the result.

4. Figures
----------

The figures below were read from sign-off's report of this run.

===================== ==================
Item                  Value
===================== ==================
Setup, worst          +32.7 ps (write window, func SS)
Hold, func            +2.9 ps (FF)
Hold, shift           -41.6 ps (SS), 34 endpoints at FF
Cell area             3,769 um2
Wire length           108,970 um
Router markers        0
===================== ==================

5. Not checked
--------------

Power and IR drop did not run, and the function, logic and deck groups were
not part of this run. The constraints used by the layout flow were a build copy
that adds input delays to the three reset ports, as run p2 describes.
