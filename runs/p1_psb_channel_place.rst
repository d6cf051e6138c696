p1: partition placement, first synthesized netlist
==================================================

1. Result
---------

The first synthesized netlist of ``psb_channel`` (14,313 cells, 2,862 um2, 7,463
registers) was taken through floorplan, scan swap, power grid and placement by
``make place-psb_channel``. Placement finished, and the stage gate at the end of
``flow/psb_channel/place.tcl`` then stopped the run, as it must:

.. code-block:: text

   Unconstrained endpoints: 7
     u_core_reset_core.chain[0]$_DFF_P_/D
     u_core_reset_dfi.chain[0]$_DFF_P_/D
     u_core_reset_rd.chain[0]$_DFF_P_/D
     u_dfi_reset_core.chain[0]$_DFF_P_/D
     u_dfi_reset_dfi.chain[0]$_DFF_P_/D
     u_rd_reset_core.chain[0]$_DFF_P_/D
     u_rd_reset_rd.chain[0]$_DFF_P_/D

2. Cause
--------

The first stage of every reset synchronizer samples a raw reset port. The
functional constraints bound those ports with ``set_max_delay -from`` and a hold
false path, but give them no input delay. The timer starts no path at an input
port without one, so the bound never applies and the first-stage D pins stay
untimed.

3. Fix
------

The constraints need an input delay on ``core_rst_n``, ``phy_dfi_rst_n`` and
``phy_rd_rst_n`` against their own domain clocks, which lets the existing bound
take effect. The request went to the constraint owner. Run p2 checks the rest
of the flow with that change in a build-only copy of the constraints.

4. Figures
----------

The figures below were read from the run's reports.

==================== ==========================
Item                 Value
==================== ==========================
Die                  100.44 x 50.76 um (1.98:1)
Starting utilization 58.0% of 4,936 um2
After scan swap      69.0%, 73% once placed
core_clk WNS         +206.9 ps
dfi_clk WNS          +314.0 ps
rd_clk WNS           +585.3 ps
Hold, worst          -6.9 ps (bc_data inputs)
==================== ==========================

Nothing after the gate ran in this run.
