Top on the partition's run 2 views, to global route
===================================================

``make top-grt TOP_OUT=build/upp_top_v2`` on 8 threads, with the partition's
run 2 views (runs/upp_part_route_2.rst) and the top's settings of this pass:
clock feeds up the channel and along the spine, clock nets on M5 to M7
(runs/upp_top_cts_5.rst), 2.0 um M8 and M9 straps and 48 M7 pairs a column
(runs/upp_top_ir_2.rst), and hold repair on the global routes with a 10 ps
margin, stopped after 1,500 iterations (runs/upp_top_cts_6.rst).

Clock tree
----------

With the partition's boundary hold budgets, every pair's feed balanced with
hold slack on both sides of its pins or close to it, against -5.7 to -17.2 ps
on one side with the first views (run 4)::

    [INFO FLW-0195] 4 delay stages at the spine's root; spine mean arrival 851.7 ps at SS
    [INFO FLW-0192] partitions u_part0 u_part1: 8 repeaters and 0 delay stages; hold slack into the pins 24.7 ps, out of them 13.4 ps
    [INFO FLW-0192] partitions u_part2 u_part3: 4 repeaters and 8 delay stages; hold slack into the pins 27.5 ps, out of them 22.6 ps
    [INFO FLW-0192] partitions u_part4 u_part5: 5 repeaters and 7 delay stages; hold slack into the pins 10.2 ps, out of them 1.6 ps
    [INFO FLW-0192] partitions u_part6 u_part7: 9 repeaters and 0 delay stages; hold slack into the pins -6.1 ps, out of them 4.2 ps

The spine needs three fewer delay stages at its root than in run 4 (7), which
puts its mean arrival 92 ps earlier. The repair after the tree found 695 hold
endpoints (1,371 in run 4) and placed 1,299 hold buffers (1,789), and ended at
-45.1 ps of setup with a TNS of -0.16 ns (-0.53 ns).

Global route
------------

No overflow, 705,315 um of wire (753,529 um in run 4, whose global route needed
about 30 extra iterations; this one needed them too). The repair on the global
routes began with 35 setup endpoints and 3,088 hold endpoints under its 10 ps
margin, the worst -102.4 ps at ``u_bf_skid4.skid_q[139]`` (a top input into a
skid register) and a hold TNS of -75.1 ns. After 890 iterations it stood at
-57.5 ps and -25.5 ns.

Not done
--------

The repair had printed nothing for 13 minutes after its 890th iteration
when it was stopped at the end of this pass, so this top has databases up to
the tree (build/upp_top_v2) but no global-route database, no route and no
sign-off. Its hold misses on the global routes are mostly the spine's own input
and skid registers, not the partitions' pins; their cause was not traced here.
