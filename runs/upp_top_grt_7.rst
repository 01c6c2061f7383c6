upp_top v4: the top on the partition's run 3 views, to global route
====================================================================

``make top-grt TOP_OUT=build/upp_top_v4`` on 8 threads, on the partition's run
3 views in build/upp_part, with the RTL and tree changes of 389fd29: the
decoder's four pin register copies loaded with every accepted word and placed
towards their columns, clock gates and ungated registers centred on the spine's
mean, and the port budgets read again on each stage's parasitics.

Tree
----

::

    [INFO FLW-9520] Gate round 3: mean arrival 771.0 ps; 0 gates early, 0 late.
    [INFO FLW-0200] Ungated round 8: mean arrival 771.9 ps; 0 nets of early registers, 3 late registers.
    [INFO FLW-0195] 0 delay stages at the spine's root; spine mean arrival 817.8 ps at SS
    [INFO FLW-0192] partitions u_part0 u_part1: 8 repeaters and 1 delay stages; hold slack into the pins -7.4 ps, out of them -26.2 ps
    [INFO FLW-0192] partitions u_part2 u_part3: 4 repeaters and 6 delay stages; hold slack into the pins 32.5 ps, out of them 23.1 ps
    [INFO FLW-0192] partitions u_part4 u_part5: 5 repeaters and 9 delay stages; hold slack into the pins -39.6 ps, out of them -54.0 ps
    [INFO FLW-0192] partitions u_part6 u_part7: 9 repeaters and 0 delay stages; hold slack into the pins -27.6 ps, out of them -32.2 ps

Three pairs miss hold on both sides of their pins before repair, so moving
their clock cannot balance them; the repair after the tree inserted 3,947 hold
buffers for 2,376 endpoints and left setup at -36.6 ps and hold at -0.3 ps.

Global route
------------

With the copies in the column regions, global routing has no overflow
(694,317 um; v3 with the copies at the centre: 287 on M6). The repair on the
global routes left setup at -34.6 ps on ten scan outputs (worst
``scan_out[59]``) and found 3,135 hold endpoints, the worst the copies' and the
skid banks' input registers::

        0 |       0 |       0 |            0 |    +0.0% | -57.746 | -17967.150 | u_cp_steer.g_pin_copy[0].word_q[90]$_DFF_P_/D
     2700 |      32 |     608 |            0 |    +0.1% | -18.957 | -861.284 | u_cp_steer.g_column[2].data_q[4]$_DFF_P_/D

The repair ran some 3,000 iterations, taking the hold TNS from -18.0 ns to
under -1 ns, and the stage then ended (972 hold buffers in its last pass).
The flow's report after it, with the port budgets read on the global routes::

    worst slack max -34.60
    worst slack min -22.08
    scan_out[59] (output)                1346.44 1381.05  -34.60 (VIOLATED)
    u_bf_skid2.skid_q[39]$_DFF_P_/D (SDFHx1_ASAP7_75t_L)  860.98  854.83   -6.16 (VIOLATED)
    u_bf_skid3.skid_q[145]$_DFF_P_/D (SDFHx1_ASAP7_75t_L)  529.40  507.31  -22.08 (VIOLATED)
    [INFO FLW-9540] Port skew at slow: worst 198.3 ps (u_reset_part5.rst_out_n$_DFF_P_), 151 of 6460 port registers over 50 ps.

Register setup is met on the global routes: the worst register endpoint,
``u_bf_skid2.skid_q[39]``, misses by 6.2 ps, and the decoder's column copies
have 150 ps to spare, where column 0 missed by 71.8 ps in the second top's
sign-off. What is left is the scan outputs' setup, hold on
the skid banks' input registers (-22.1 ps), and port skew on the reset stages
(198.3 ps). The port skew line counts every scan flop as a port register, so
its count is not sign-off's.

The inputs' hold is inherent to the budgets: a top input may change at the
mean arrival, and the early reference register and the late capture register
each take 5% of some 500 ps of tree at FF, with no common path credited to a
port.

Not checked
-----------

There is no routed top on these views yet, and slew on the global routes was
not read.
