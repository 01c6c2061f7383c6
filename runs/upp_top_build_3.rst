The top's detailed route and ECO, on the kept build folder
==========================================================

The build folder of runs/upp_top_build_2.rst was kept on this machine, so
``make top-final`` (8 threads) started at 20:19 from the top's global-route
database of that build, at b3283ed. Every stage stamp up to global route
matched the committed files, so no earlier stage ran again. The partition's
views under the build folder are those of that record, equal byte for byte
to the committed ones. The touch-up's kept cells (c9d4f79, bb61b19) act only
in the touch-up, which this build did not reach.

Detailed route
--------------

The router ran from 20:19 to 00:00 (3 h 41 min by its log, 702% CPU, peak
35.6 GB) and reached 0 violations in its 39th iteration. Its violations
after each iteration equal those of runs/upp_top_build_1.rst::

    8991 1303 1179 107 28 19 19 4 4 4 3 3 3 3 3 6 2 2 2 1 (18 times) 0

and so do its 673,912 um of wire and 302,444 vias. Its first two
iterations took 64 and 79 minutes, the third 20.

ECO
---

``make top-eco``'s part of the run started at 00:01, with the ECO scripts
of 00df2aa, which give its added and resized cells their placement padding
through ``eco_pad_cells``. Every figure that it logged before its detailed
route equals that of runs/upp_top_build_1.rst: on the routed database's
extraction setup -106.64 ps (TNS -1,593.0 ps), hold -49.58 ps and port
skew 115.6 ps at SS and 82.1 ps at FF; the same four pair feeds; 109 clock
buffers of the re-feeds; 47 setup endpoints, 1,477 and then 26 hold
endpoints, 365 and 42 hold buffers, 51 repeaters on output port nets;
3,485 cells added and 85 resized; setup -23.12 ps (TNS -72.83 ps) and hold
+6.00 ps on the estimates, port skew 88.0 ps at SS and 52.5 ps at FF, and
6,298 nets to route again. Its repairs took 8 minutes.

The ECO's detailed route started from the guides at 00:09, with every wire
dropped but those of the clock nets that the ECO did not change
(``TOP_ECO_ROUTE_FRESH`` = 2). Its first iteration ended with 10,508
violations, the count of runs/upp_top_build_1.rst, after 83 minutes, and the
second was running at 01:51. The top's own route took 64 minutes for
its first iteration and 3 h 41 min in all, so the ECO's route could not end
before this build had to stop; it stops with the build, unfinished, and
the routed database stays in the build folder.

Not run, and next
-----------------

The ECO's route, the touch-up rounds, the swaps, the read-back, the final
stage, views, power report, sign-off and the project's checks of the top
did not run on this build, so neither ``make top-touchup`` nor ``make
signoff`` has yet been seen to pass with the touch-up's present kept
cells. The ECO wrote no database, so the next ``make`` runs it again from
the routed database, which this build keeps.
