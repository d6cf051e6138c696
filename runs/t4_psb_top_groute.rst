t4: north band for 50% of the tracks
====================================

1. Result
---------

The band grew to 129.06 um and the die to 1,680.2 x 186.8 um. Global route
cleared its overflow, but slew and setup repair on the routed wires added
9,370 buffers and hold repair almost 12,000 delay cells, and the second global
route of the stage ended with overflow. No picture was kept.

.. code-block:: text

   [INFO RSZ-0038] Inserted 9370 buffers in 9187 nets.
   [INFO RSZ-0032] Inserted 9996 hold buffers.
   [INFO GRT-9011] Tightest area (948.5, 53.6) (950.8, 55.9) um: 419% of what
                   detailed routing can fill; 5.2% of the die is above 100%.

2. Diagnosis
------------

The return entry registers and their repeaters packed the lower corners of
the control fence, next to the half-tree stages: in a 35 x 20 um box at the
fence's south-west corner stood 583 repeaters, 153 return entry flops and 131
delay cells. The placer packs cells up to its target density wherever wires
pull them, whatever the fence's average.

3. Fix
------

Routability-driven global placement at 45% density (run t5).
