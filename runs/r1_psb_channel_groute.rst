r1: three placement fences, stopped at global route
===================================================

1. Result
---------

The partition was taken past placement for the first time with the three
fenced bands of runs p1 and p2 (PHY flops south, FIFOs in the middle, queue,
ingress and egress north). The clock tree stage met timing, but global routing
ended with overflow, so the stage gate stopped the run before detailed routing.
The figures below were taken again on the current netlist (command queue of 24
entries) with the same three fences, and the picture is of that run after the
clock tree.

.. image:: r1_psb_channel_groute.png
   :width: 600

The fences are packed full while the two open strips between them stand
almost empty. In the first run of this kind, before the capture branch and
the input buffers, hold repair also ran out of rows in the full south band.

2. Diagnosis
------------

The overflow lies on the vertical layers along the lower edge of the north
band (worst at 181% of capacity near (17.1, 30.8) um). Every wire between the
FIFOs and the queue, ingress and egress crosses that edge, and the repair and
clock buffers of a fenced net cannot stand inside the fence, so they are placed
in the strips and add more crossings. The congestion report reads as follows.

.. code-block:: text

   Layer         Resource        Demand        Usage (%)    Max H / Max V / Total Congestion
   M3              256465        137913           53.77%             0 / 10 / 1138
   M5              179952         97179           54.00%             0 /  6 / 1037
   Total           883332        357321           40.45%             0 / 16 / 2175

3. Fix
------

Only the PHY flop band stays fenced, sized ten points below the utilization
after the scan swap so that the output buffers and the read inputs' hold cells
fit in it. The placer now draws the FIFOs, queue, ingress and egress towards
their own pin edges.

4. Figures
----------

The table compares the same netlist with three fences and with the south band
alone, both at global route after the clock tree.

======================== ============ ============
Item                     Three fences South band
======================== ============ ============
Overflowing gcell edges  1,010        0
Tracks short             2,175        0
M3 and M5 use            54%, 54%     30%, 30%
Wire length              254,976 um   161,282 um
Hold cells at the tree   1,425        869
core_clk WNS at the tree +190.5 ps    +148.7 ps
======================== ============ ============

5. Not checked
--------------

Nothing after global routing ran with the three fences.
