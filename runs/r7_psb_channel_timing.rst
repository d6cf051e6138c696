r7: timing again on the committed constraints
=============================================

1. Result
---------

The partition flow ran from synthesis to GDS on the committed constraints,
which now give the three reset ports their input delays, instead of the build
copy that earlier runs needed for the placement gate. The final DEF came out
identical byte for byte to that of r6. ``signoff run signoff/psb_channel.toml
--only timing,crossings --record`` then passed every item.

.. code-block:: text

   PASS  crossings    10 of 10 items passed
   PASS  slack        30 of 30 items passed
   PASS  clocks       16 of 16 items passed
   PASS  exceptions   3 of 3 items passed
   PASS  sdc          23 of 23 items passed

2. Diagnosis and fix
--------------------

The two failures of r6 in these groups are gone: the abort request has its
synchroniser entry, and the exception audit read a whole constraints file.
Nothing in the flow changed.

3. Figures
----------

Timing is that of r6, as the following table shows.

======================= ==================
Item                    Value
======================= ==================
Setup, worst            +31.9 ps (func SS)
Hold, worst             +5.6 ps (FF)
Timed endpoints         34,274
Exceptions              15, covering 2,170 endpoints
======================= ==================

4. Not checked
--------------

This run covered timing and crossings alone. The other checks stand as r6
left them on the same DEF, and mutants stays open in ``signoff/pending``.
