Both levels from an empty build folder, to the top's ECO
========================================================

The build folder of runs/upp_top_build_3.rst did not survive on this
machine, so both levels were built again by ``make`` from the committed
files at 4b43a74, on 8 threads each (``UPP_PART_CORES`` and ``NUM_CORES``
at their default). ``make part-views`` and ``make top-grt`` started side by
side at 06:33; ``make top-route`` waited for the partition's detailed route,
since the two routers peak at 24.7 and 35.6 GB and the machine has 47 GB,
and ``make top-final`` waited for ``make part-views``. This machine ran the
routers at about the pace of runs/upp_top_build_1.rst.

The partition
-------------

``make part-views`` ran from 06:33 to 08:42. Its detailed router ran from
07:01 to 08:08 (1 h 07 min, peak 24.7 GB) and read 24,247, 5,070, 4,281,
182, 21, 1, 1 and 0 violations, and the ECO's router 326, 40, 37, 10, 10 and
0, the counts of the earlier builds. The final stage read setup +1.52 ps,
hold +5.91 ps, and port skew 23.8 ps at SS and 16.3 ps at FF with none of
541 port registers over 50 ps. The six text views are byte for byte the
committed views/upp_part files (``cmp``).

``make signoff-part THREADS=4 POWER_THREADS=4`` then ran from 08:42 to
09:19, beside the top's detailed route. The power report equals the
committed views/upp_part/power.txt (burst: cells 19.451 mW, SRAMs 11.133 mW;
idle cells 13.8% of burst cells, quarter load 28.9% of burst), and
``signoff run signoff/upp_part.toml -j 4``, without ``--record``, read::

    SIGNOFF PASS upp_part: 30 passed; not applicable: frozen, antenna, levels, faults

with setup +1.745 ps, hold +5.909 ps, 4.1566e+05 um of wire and 47.846 mW,
the figures recorded in runs/signoff.csv. The partition's steps of ``make signoff`` that
need no top then ran on this build, each with exit status 0:

- ``make xcheck``: ``XCHECK PASS: every control output known after reset,
  ports ready``.
- ``make layout-check-part``: ``check_layout: all items pass`` on the final
  database (utilization 52.98%, die 2.000:1).
- ``make scan-sim-part``: ``scan_shift: PASS every chain of upp_part
  shifts``, 12 chains of 684 to 685 flops, 1,386 shift cycles.

The top to detailed route
-------------------------

``make top-grt`` ran from 06:33 to 07:50. Every figure that its global
route logged equals that of runs/upp_top_build_1.rst: setup +3.67 ps, hold
-16.90 ps, port skew 116.8 ps at SS (40 of 3,907 port registers over 50 ps)
and 84.0 ps at FF; its repair took 3,121 s.

``make top-route`` ran from 08:08, once the partition's router had ended,
to 09:40 (1 h 31 min by its log, peak 35.6 GB), beside the partition's ECO,
final stage, views and sign-off. It reached 0 violations in its 39th
iteration with the counts of the earlier builds::

    8991 1303 1179 107 28 19 19 4 4 4 3 3 3 3 3 6 2 2 2 1 (18 times) 0

and 302,444 vias, as before.

ECO
---

``make top-final`` started at 09:40. Every figure that the ECO logged
before its detailed route equals that of runs/upp_top_build_1.rst and
runs/upp_top_build_3.rst: on the routed database's extraction setup
-106.64 ps (TNS -1,592.98 ps), hold -49.58 ps and port skew 115.6 ps at SS
(50 of 3,907 port registers over 50 ps) and 82.1 ps at FF; 109 clock
buffers of the re-feeds; 47 setup endpoints, 1,477 and then 26 hold
endpoints, 365 and 42 hold buffers, 51 repeaters on output port nets;
3,485 cells added and 85 resized; setup -23.12 ps (TNS -72.83 ps) and hold
+6.00 ps on the estimates, port skew 88.0 ps at SS and 52.5 ps at FF, and
6,298 nets to route again.

The ECO's detailed route started from the guides (27,991 nets without
their wires, every signal net but the clock nets that the ECO left alone,
``TOP_ECO_ROUTE_FRESH`` = 2) and ended, the first ECO route with the
hold repair's setup margin of 17cb728 to do so: 0 violations in its 37th iteration, 1 h 40 min by the router's log
(peak 28.5 GB), 697,021 um of wire and 318,664 vias. Its violations after
each iteration::

    10508 1505 1272 102 32 17 17 8 5 3 (7 times) 2 (5 times) 6 6 1 (13 times) 0

The first iteration's 10,508 is the count of the earlier builds. The ECO
wrote its database (``build/upp_top/eco.odb``) at 11:24.

Touch-up, first round
---------------------

The first round's extraction of the ECO's routed database read setup
-15.71 ps (TNS -22.70 ps) and hold -30.12 ps at the flow's two corners, and
port skew 95.6 ps at SS (21 of 3,907 port registers over 50 ps) and 62.0 ps
at FF (14 over). The round fed clock gate ``_18992_`` again for its 384
port registers (31.2 ps late), resized 18 clock buffers for 11 late leaves,
swapped 14 above 3 early leaves to the regular threshold voltage and fed
and tuned seven leaves, which left port skew at 38.2 ps at SS and 31.8 ps
at FF with no port register over 50 ps on its timing.

Its repairs then ran with the touch-up's present kept cells (1,278 clock
and scan enable buffers keep their masters, 1,315 nets their wires), in
the step where ``make signoff`` stopped with RSZ-3006 at 695a88f. Hold
repair found 314 endpoints and put in 104 hold buffers without an error,
and the log holds no RSZ-3006::

    [INFO RSZ-0046] Found 314 endpoints with hold violations.
    [INFO RSZ-0032] Inserted 104 hold buffers.
    [INFO FLW-9677] Pass 1: 925 nets on estimates, every other net on the extraction.
    worst slack max -4.58
    worst slack min -0.50
    ...
    [INFO RSZ-0046] Found 2 endpoints with hold violations.
    [INFO FLW-9677] Pass 2: 937 nets on estimates, every other net on the extraction.
    worst slack max 1.06
    worst slack min -0.50
    [INFO FLW-9673] 440 cells added, 10 resized and 60 clock buffers resized, 74 swapped in threshold voltage, 0 removed by the touch-up.
    [INFO FLW-9675] 917 nets to route again.

The second pass found two hold endpoints and put in no buffer, so hold
stands at -0.50 ps on the estimates after the first round; the later rounds
repair on the first round's extraction. The repairs took 8 minutes. The
round's detailed route started at 11:33 and read 2,767 violations after its
first iteration, about 26 minutes in by its log.

Not run, and next
-----------------

The build had to stop during the first touch-up round's detailed route.
The touch-up writes its database only after its last round, so none of its
rounds is kept; the second and third rounds, the swaps, the read-back, the
final stage, views, power report, ``signoff run --record`` at the top and
the project's checks of the top (layout, flat timing, scan enable timing,
scan simulation) did not run on this build. ``make signoff`` has therefore
not been seen to pass. If the build folder is kept, the next ``make``
starts at the touch-up from the ECO's database; the partition's stages and
the top's up to the ECO are current.
