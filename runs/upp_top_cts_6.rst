Top runs 4 to 6: the new grid, hold repair on the global routes, a port-register trim
=====================================================================================

Three runs of the top from synthesis to global route on the first partition's
views (build/upp_part_views_r1, 8 threads), each with ``make top-grt``, after
the trial of runs/upp_top_cts_5.rst. None was routed; they decided the settings
of the next run on the partition's run 2 views.

Run 4: 2.0 um upper straps, 48 M7 pairs, hold repair on the global routes
--------------------------------------------------------------------------

The grid of runs/upp_top_ir_2.rst built cleanly (2.0 um straps on M8 and M9, 193
M7 straps of each net). The tree step matched the trial's: 1,371 hold endpoints
and 1,789 hold buffers after it, setup -47.8 ps. Global routing reached no
overflow, but only after about 30 of its extra iterations (the trial needed
none), since the twice as many M7 straps bring twice as many via stacks down to
the rails in the spine and channels: the router's M3 and M5 resources fell by
5% and 6%, and the wire grew from 701,147 to 753,529 um. The run was stopped in
its repair on the global routes to try run 5.

Run 5: late port registers moved up the tree (not kept)
--------------------------------------------------------

A step after the leaf split moved each of the top's port registers more than
25 ps after the mean up past its leaf buffer, one buffer a round::

    [INFO FLW-0188] 3622 port registers, 332 moves up; 112 still more than 25 ps after the mean

The moves loaded the nets above them, and the feed balance of ``u_part4`` and
``u_part5`` then ended with both sides short (hold into the pins -83.8 ps and
out of them -82.4 ps, with 12 delay stages, against -5.7 and -12.8 ps in run
4). The step was taken out again; the port skew miss of the second top
(runs/upp_top_signoff_2.rst) stays open.

Run 6: run 4's inputs, repair on the global routes watched
-----------------------------------------------------------

The repair on the global routes found 2,293 hold endpoints with its 10 ps margin.
It took the hold TNS from -20.7 ns to -4.5 ns in about 1,570 iterations, and for
the next 700 iterations kept inserting buffers (up to about 500 in ten
iterations) while the TNS stayed near -4.3 ns and the worst endpoint
(``u_eg_merge1.hold_q[194]``) at -26.7 ps. The run was stopped there. The
repair on the global routes now stops after 1,500 iterations
(``TOP_GRT_REPAIR_ITERATIONS``).
