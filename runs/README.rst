Placement runs
==============

1. Runs
-------

Every placement run that decided something is listed below, failed ones
included. WNS and TNS are setup figures at SS (0.63 V, 100 C) with 5% OCV and
ideal clocks, for the worst clock other than the forwarded one, whose window
closes only after the clock tree (see each record). Hold is the worst hold slack
before any hold repair. Overflow and DRC count stay empty until the design is
routed. Area is the placed cell area, taps and repair buffers included.

The following table lists the runs.

===== ========== =========== ================== ========= ========= ========= ========== ===== ===========
Run   Date       Level       Stage reached      WNS (ps)  TNS (ps)  Hold (ps) Overflow   DRC   Area (um2)
===== ========== =========== ================== ========= ========= ========= ========== ===== ===========
p1    2026-12-22 psb_channel placement, gate    +206.9    0         -6.9      not routed --    3,580
                             failed
p2    2026-12-22 psb_channel placement          +214.7    0         -6.9      not routed --    3,580
===== ========== =========== ================== ========= ========= ========= ========== ===== ===========

2. Records
----------

The records are ``p1_psb_channel_place.rst`` and ``p2_psb_channel_place.rst``.
Their pictures are rendered from the stage DEF by ``flow/common/image.tcl``.
