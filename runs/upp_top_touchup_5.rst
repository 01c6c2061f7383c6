upp_top touch-up, third round, and sign-off of the top on the packer change's partition
=======================================================================================

The touch-up of runs/upp_top_touchup_4.rst with a third round, hold repair
without new clock feeds (``TOP_TOUCHUP_ROUNDS = 3``, ``TOP_TOUCHUP_LEAF_FEED_ROUNDS
= 2`` in ``flow/upp_top/touchup.mk``), then the final stage, the views, the
power report and sign-off, on 8 threads (``NUM_CORES=8``). The third round and
the clock swaps ran by hand with the recipe's commands, from round 2's routed
database (``5_5_touchup_in.odb``, checked equal to round 2's output); the
stage's stamp was then written for the new settings and ``make top-final``,
``make top-views``, ``make power-report-top POWER_THREADS=8`` and ``make
views-top`` ran through ``make``. Figures marked SS and FF in the first two
sections are the flow's own, on the extraction of the database that each step
starts from.

Round 3
-------

On round 2's extraction the round started from setup +2.54 ps
(``scan_out[78]``), hold -0.67 ps at SS (``u_bf_skid6.in_ready``) and -5.47
ps at FF (``u_cp_steer.credit_q[9]``), port skew 45.4 ps at SS and 32.6 ps at
FF with no port register over 50 ps. It fed no gate or leaf, and its repairs
ran on the extraction with only their own nets on estimates:

.. code-block:: text

    [INFO FLW-9672] 0 hold buffers on setup paths come out:
    [INFO FLW-9676] 0 hold buffers removed.
    [INFO RSZ-0094] Found 6 endpoints with setup violations.
    [INFO RSZ-0051] Resized 7 instances: 2 up, 0 up match, 0 down, 5 VT
    [INFO RSZ-0046] Found 31 endpoints with hold violations.
    [INFO RSZ-0032] Inserted 29 hold buffers.
    [INFO FLW-9677] Pass 1: 62 nets on estimates, every other net on the extraction.
    [INFO RSZ-0046] Found 2 endpoints with hold violations.
    [INFO RSZ-0032] Inserted 2 hold buffers.
    worst slack max 8.67
    worst slack min 3.11
    [INFO FLW-9673] 31 cells added, 1 resized and 0 clock buffers resized, 5 swapped in threshold voltage, 0 removed by the touch-up.
    [INFO FLW-9675] 66 nets to route again.

The route, in one session, read 369, 101, 98, 20, 12 and 0 violations in
1 h 5 min; wire 706,035 um (round 2: 705,956 um). The repairs took 2 minutes,
the route most of the round, as in the rounds before.

Round 3's result on its own extraction, as the clock swaps read it; the swaps
found no endpoint under 3 ps of setup slack and changed nothing:

.. code-block:: text

    worst slack max 4.10
    worst slack min 2.31
    [INFO FLW-9540] Port skew at slow: worst 45.7 ps (u_eg_merge3.part_ready[1]$_SDFF_PN0_), 0 of 3905 port registers over 50 ps.
    [INFO FLW-9540] Port skew at fast: worst 31.3 ps (u_eg_merge1.eg_sop[1]$_SDFFE_PN0P_), 0 of 3905 port registers over 50 ps.
    [INFO FLW-9697] 0 endpoints under 3 ps of setup slack.
    [INFO FLW-9700] 0 clock buffers swapped to the regular threshold voltage.

Final stage and views
---------------------

``make top-final`` wrote the final database, GDS and SPEF in 9 minutes. Its
report reads setup +4.10 ps at SS (``_14852_/ENA``, a clock gate's enable)
and +139.95 ps at FF, hold +5.36 ps at SS (``u_bf_skid4.skid_q[36]``) and
+2.31 ps at FF (``u_bf_skid0.skid_valid_q``), and the port skew above.

``make top-views`` then wrote the LEF, the Liberty of each corner (each in a
session of its own, from an SDC without a driving cell) and the two mode SDCs
with their reference pin written out (``flow/common/handoff_sdc.tcl``). Its
log gives the reference against the register that sign-off, reading one
corner a session, takes:

.. code-block:: text

    handoff_sdc: core_clk at slow: registers' mean arrival 835.88 ps, reference +0.92 ps from it; against u_bf_skid0.out_data[24]$_DFF_P_/CLK, nearest at this corner alone, +1.39 ps late and +0.48 ps early
    handoff_sdc: core_clk at typical: registers' mean arrival 630.92 ps, reference -0.00 ps from it; against u_cp_steer.g_pin_copy[1].word_q[89]$_DFF_P_/CLK, nearest at this corner alone, +0.00 ps late and +0.00 ps early
    handoff_sdc: core_clk at fast: registers' mean arrival 516.34 ps, reference -0.64 ps from it; against u_eg_merge3.hold_q[250]$_DFF_P_/CLK, nearest at this corner alone, +0.13 ps late and -1.41 ps early

The reference register is ``u_cp_steer.g_pin_copy[1].word_q[89]``'s clock pin
in both modes.

Power
-----

``make power-report-top POWER_THREADS=8`` on the final database and SPEF at
SS, with the partition's final database and SPEF in every copy, took 49
minutes (19 of them building the simulation). It is committed as
views/upp_top/power.txt:

.. code-block:: text

    workload     seq mW    comb mW   clock mW   cells mW    SRAM mW   total mW
    burst        54.516     75.550     55.329    185.395     89.062    274.457
    peak         63.681     83.900     60.901    208.482    203.494    411.976
    idle          4.040      9.473     12.876     26.389     12.800     39.189
    quarter      14.556     15.859     22.839     53.254     28.477     81.731
    idle cells / burst cells 14.2%, at most 15%
    quarter total / burst total 29.8%, at most 40%
    PASS

Peak over burst is 1.50. In the idle workload 65 of the 825 gated clocks run.

The project's checks
--------------------

On the final database, beside the power report:

* ``make layout-check-top`` passes: 0% SLVT, 95.9% of registers (6,196 of
  6,460) behind 37 clock gates, widest channel between partitions 11.880 um,
  widest edge channel 9.450 um.
* ``make scan-sim-top`` shifts all 106 chains (646 to 685 flops, 72,156 scan
  flops, 1,386 shift cycles) in 138 s.
* ``make flat-timing``: runs/flat_timing_11.rst; every top endpoint meets
  setup and hold at SS and FF, and SS setup misses inside the partitions on
  scan-in paths.
* ``make scan-enable-timing``: runs/scan_enable_2.rst, every run passes.
* ``make top-image`` drew runs/upp_top_layout.png.
