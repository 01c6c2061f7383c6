upp_part hold ECO on run 2's routed database
============================================

``make part-eco`` on the partition's run 2 (runs/upp_part_route_2.rst), 8
threads, with nothing else large running (peak 27.6 GB). The ECO reads the
routed database with parasitics extracted from it and works to the settings of
``flow/upp_part/eco.mk``.

Repairs
-------

::

    [INFO FLW-9602] 28 register clock pins over 50 ps on 8 nets.
    [INFO FLW-9608] 0 clock buffers moved beside the M5 straps.
    [INFO RSZ-0046] Found 1114 endpoints with hold violations.
    [INFO FLW-9606] 649 cells added by the repairs.
    [INFO FLW-9601] 1308 nets to route again.

No port register was outside the ECO's 40 ps, and the tree step had already
put every clock buffer beside a strap.

Detailed route
--------------

The first attempt went from 1,308 violations to 754 and then stopped on a scan
pin without access points, as in runs 3 and 4 (runs/upp_part_eco_2.rst), now
on another flop::

    [ERROR DRT-1231] Pin u_packer.spare_section\[47\]$_DFF_P_/SI does not have access point
    [INFO FLW-9605] u_packer.spare_section\[47\]$_DFF_P_ moves for u_packer.spare_section\[47\]$_DFF_P_/SI.

The script's move of the stuck cell ran for the first time: the cell moved to
free sites, the wires of all its nets were taken up and the route started
again. Those nets include ``scan_en``, which reaches all 8,205 flops, and the
restart began at 25,176 violations. It came down to 6,022, 4,782, 1,068, 793,
759 and 754 by the sixth iteration and stayed at 754 until the router's last
(the 64th), 1 h 04 min after the restart. Of the 754, 732 are metal spacing,
464 on M2 and 270 on M1, and 616 of the violations name a clock net beside
VDD or VSS, most of them the root nets of the gated trees (``clknet_0_*``).

Result
------

The ECO database has routing violations and is not used; the final stage,
views and sign-off stay on the routed database. What the next ECO needs:

- the move of a stuck cell must not take up the wires of nets as large as
  ``scan_en``; and
- the clock-to-rail spacing violations must be traced to their cause (the ECO's
  rebuilt clock nets take the default rule, and clock nets now keep to M4 and
  above), which was not done here.
