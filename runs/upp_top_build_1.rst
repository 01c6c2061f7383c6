Both levels from an empty build folder
======================================

The machine that held the build folder of runs/upp_top_touchup_6.rst was
replaced, and the folder with it, so both levels are built again by ``make``
from the committed files, on 8 threads each (``UPP_PART_CORES`` and
``NUM_CORES`` at their default of 8). ``make part-views`` and ``make
top-grt`` ran side by side; ``make top-route`` waited for the partition's
detailed route, since each router has peaked near 25 GB and the machine has
47 GB. The top's stages up to detailed routing read the partition views of
c014f28 (``TOP_IMPL_PART_VIEWS``); its ECO and later stages read the
partition's new build.

This build runs the hold repairs with their new setup margins
(``TOP_ECO_SETUP_MARGIN_PS`` of 15 ps in flow/upp_top/eco.mk and
``TOP_TOUCHUP_HOLD_SETUP_MARGIN_PS`` of 30 ps in flow/upp_top/touchup.mk),
three touch-up rounds, and the gate copies of the feed code (FLW-9702), none
of which have run together before.

The partition
-------------

``make part-views`` ran from 00:59 to 03:28 by its logs. Its detailed
router read 24,247, 5,070, 4,281, 182, 21, 1, 1 and 0 violations in 1 h 16
min at a peak of 24.9 GB, and the ECO's router 326, 40, 37, 10, 10 and 0, the
same counts as the layout of runs/upp_part_route_4.rst. The final stage read
setup +1.52 ps, hold +5.91 ps, and port skew 23.8 ps at SS and 16.3 ps at FF
with none of 541 port registers over, as that layout did. The six text views
that it wrote, LEF, Liberty at SS, TT and FF and the two modes' SDCs, are byte
for byte the committed views/upp_part files (``cmp``), so the build gave back
the signed-off partition.

``make power-report-part`` on 4 threads then wrote a power report equal to
the committed views/upp_part/power.txt, and ``signoff run
signoff/upp_part.toml -j 4 --record`` at 17cb728 read SIGNOFF PASS, 29
groups passed, in 29 minutes; the figures that it wrote to runs/signoff.csv
are the ones already there (setup +1.7 ps, hold +5.9 ps, 415,664 um,
47.846 mW).

The top to global route
-----------------------

``make top-grt`` ran from 00:59 to 02:25. Synthesis of the present RTL, the
floorplan, placement and the clock tree took 18 minutes together, the tree 6
minutes. Global route: no overflow on any layer (9.69% of resources used),
694,415 um; its repair (16 setup endpoints, 2,623 hold endpoints, 414 hold
buffers, 85 buffers for slew) took 65 minutes, and the stage then read setup
+3.67 ps and hold -16.90 ps at the flow's two corners, and port skew 116.8
ps at SS (40 of 3,907 port registers over 50 ps) and 84.0 ps at FF. This is
not the global route of runs/upp_top_route_5.rst (setup -23.85 ps, hold
-34.60 ps, port skew 159.0 ps, 696,322 um): the top's synthesis now reads
the merges' RTL of f57e33e, whose netlist has the same cells by kind and
count in another order, and the placement started from it.

Detailed route
--------------

``make top-route`` started at 02:54, once the partition's router had ended,
and reached 0 violations in its 39th iteration, 1 h 44 min later at a peak
of 35.6 GB (the wait for the partition's router was needed):
673,912 um of wire and 302,444 vias. Its violations after each iteration::

    8991 1303 1179 107 28 19 19 4 4 4 3 3 3 3 3 6 2 2 2 1 (18 times) 0

ECO
---

``make top-eco`` started at 04:39 with the hold repair's new setup margin of
15 ps. On the routed database's extraction, with the partition's new views:
setup -106.64 ps (TNS -1,593.0 ps), hold -49.58 ps, port skew 115.6 ps at SS
(50 of 3,907 port registers over 50 ps) and 82.1 ps at FF. The partition
pairs' clock feeds::

    [INFO FLW-9691] partitions u_part0 u_part1: hold into -15.3, out of 80.0 at FF; setup into 64.3, out of -106.6 at SS; 4 stages earlier, -28.5 ps worst after
    [INFO FLW-9691] partitions u_part2 u_part3: hold into 21.7, out of 41.9 at FF; setup into 29.0, out of 4.4 at SS; 1 stages earlier, 5.8 ps worst after
    [INFO FLW-9691] partitions u_part4 u_part5: hold into -7.6, out of 66.1 at FF; setup into 87.1, out of -106.1 at SS; 4 stages earlier, -13.3 ps worst after
    [INFO FLW-9691] partitions u_part6 u_part7: hold into 21.3, out of 35.0 at FF; setup into 42.0, out of -70.7 at SS; 2 stages earlier, -24.3 ps worst after

After the feeds and 109 clock buffers of the re-feeds, the repairs::

    [INFO RSZ-0094] Found 47 endpoints with setup violations.
    [INFO RSZ-0051] Resized 151 instances: 63 up, 0 up match, 0 down, 88 VT
    [WARNING RSZ-0062] Unable to repair all setup violations.
    [INFO RSZ-0046] Found 1477 endpoints with hold violations.
    [INFO RSZ-0032] Inserted 365 hold buffers.
    [INFO RSZ-0038] Inserted 1213 buffers in 649 nets.
    [INFO FLW-9665] 51 repeaters on output port nets.
    [INFO RSZ-0046] Found 26 endpoints with hold violations.
    [INFO RSZ-0032] Inserted 42 hold buffers.
    [INFO FLW-9662] 3485 cells added and 85 resized by the ECO.
    worst slack max -23.12
    worst slack min 6.00
    tns max -72.83
    [INFO FLW-9540] Port skew at slow: worst 88.0 ps (u_cp_steer.g_pin_copy[0].word_q[3]$_DFF_P_), 54 of 3907 port registers over 50 ps.
    [INFO FLW-9664] 6298 nets to route again.

With 15 ps of setup kept, hold repair still reached its 6 ps margin at every
endpoint on the estimates; the ECO of runs/upp_top_route_5.rst, with none
kept, left setup at -61.19 ps and hold at +6.00 ps before its route. The
touch-up repairs the setup and port skew that remain, on the extraction.

The ECO's detailed route started from the guides at about 05:00 and had
logged only its first iteration (10,508 violations) at 05:43; the machine was
replaced before it ended, and the build folder with it. The touch-up rounds,
the swaps, the read-back, the final stage, views, power report, sign-off and
the project's checks of the top did not run on this build
(runs/upp_top_build_2.rst builds it again).
