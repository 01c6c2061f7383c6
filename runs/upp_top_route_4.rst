upp_top v6: detailed route, final stage and sign-off
====================================================

``make top-route`` and ``make top-final`` on 8 threads, on v6's global routes
(runs/upp_top_grt_8.rst) and the partition's run 3 views, with the signed-off
partition's GDS (runs/upp_part_eco_4.rst, same LEF) copied in for the merge.

Detailed route
--------------

The router's violation count after each iteration::

    9721 1405 1207 104 27 20 20 8 7 7 7 4 4 4 4 4 2 2 1 ... 1 0

It reached 0 in its 47th iteration, 1 h 28 min after the stage began, at a
peak of 33.3 GB: 680,681 um of wire and 305,658 vias. From the fifth iteration
on, the last few violations were M3 spacing between VSS and the ``scan_en``
tree's nets in the spine, for example::

    violation type: Metal Spacing
        srcs: net:VSS net:scan_en_tree_0_107
        bbox = (480.4200, 150.9470) - (480.4380, 150.9610) on Layer M3

The second top reached 0 in its ninth iteration (runs/upp_top_route_3.rst).

Final stage
-----------

The final stage's report, with the port budgets read on the final parasitics
(flow's figures, SS and FF in one session, on the partition's run 3 views)::

    worst slack max -62.40
    worst slack min -37.38
    [INFO FLW-9540] Port skew at slow: worst 101.1 ps (u_cp_steer.g_pin_copy[0].word_q[0]$_DFF_P_), 31 of 3902 port registers over 50 ps.

The top's views were written by ``make top-views``, and its three Liberty views
again, one session a corner, with the signed-off partition's Liberty in place
of run 3's (the command of ``flow/upp_top/top.mk`` with
``PART_VIEWS=build/upp_part``), since the top's own stages ran on a frozen copy
of run 3's views. The top's power report (``make power-report-top``) did not
finish: see below.

Sign-off
--------

``signoff run signoff/upp_top.toml --only placement,macros,grid,routing,power,
ir,lvs,corners,parasitics,slack,clocks,electrical,sdc,constrained,exceptions,
levels,goals -j 8``, with the signed-off partition's views (``part_views``
is build/upp_part), and without ``--record``. drc (74 minutes on the second
top) and the function and logic groups were left out of this run.

Run beside the top's power report and flat timing, it was stopped by the
kernel's out-of-memory killer (11.2 GB for sign-off's own process, 10.1 GB
for the power report's Verilator build, on a 47 GB machine), after the groups
below had reported. routing, ir, lvs, levels and goals were run again on their
own
(``--only routing,ir,lvs,levels,goals -j 6``)::

    PASS  lvs          7 of 7 items passed, 474 s
    PASS  routing      6 of 6 items passed, 555 s
    FAIL  ir           2 of 3 items passed, 822 s
            fail pending/*: nothing fails under the pending row upp_top:ir: remove the row
    PASS  levels       1 of 1 items passed, 0 s
    ERROR goals        0 of 4 items passed, 0 s

The static drop at the peak workload is 1.74% on VDD and 1.78% on VSS against
1.9% (second top, on the 1.8 um grid: 2.02% and 2.00%), so the pending row for
the drop is removed; the estimate of runs/upp_top_ir_2.rst had put this grid
at about 1.8%. ``goals`` could not be judged in a run that leaves out the
bench and placement groups, whose figures it reads. ``levels`` passes on the
signed-off partition.

::

    PASS  placement    4 of 4 items passed, 28 s
    PASS  parasitics   3 of 3 items passed, 67 s
    OPEN  electrical   7 of 13 items passed, 67 s
    OPEN  slack        22 of 30 items passed, 68 s
    PASS  corners      11 of 11 items passed, 68 s
    PASS  grid         7 of 7 items passed, 232 s
    PASS  power        3 of 3 items passed, 314 s
    PASS  macros       7 of 7 items passed, 316 s
    PASS  exceptions   3 of 3 items passed, 366 s
    OPEN  clocks       5 of 10 items passed, 366 s
    PASS  constrained  19 of 19 items passed, 366 s
    PASS  sdc          20 of 20 items passed, 368 s

.. list-table::
   :header-rows: 1

   * - sign-off figure
     - second top (runs/upp_top_signoff_2.rst)
     - v6
   * - setup, registers and gates, SS
     - -71.8 ps, 30 endpoints
     - -54.7 ps, ``cp_valid`` to a clock gate's enable (``_18995_/ENA``), 12
       endpoints
   * - setup, outputs, SS
     - -238.6 ps, 73 scan outputs
     - -63.4 ps, 38 endpoints, worst ``scan_out[10]`` from ``u_part0``
   * - hold at SS, TT, FF
     - -134.6 ps at SS; 3,324 endpoints at FF
     - -27.1, -33.0, -37.4 ps; 7, 59 and 560 endpoints; worst
       ``u_cp_steer.g_pin_copy[2].word_q[4]`` into ``g_column[2].data_q[4]``
   * - port skew at SS, TT, FF (limit 50 ps)
     - 95.7 ps at SS, 195 of 3,620
     - 101.1, 88.2, 79.4 ps; 31, 11 and 8 of 3,902
   * - register clock slew at TT (limit 60 ps)
     - passed
     - 149.4 ps on 10 pins, worst ``u_reset_column2.rst_out_n``
   * - static drop at peak power (limit 1.9%)
     - 2.02% VDD, 2.00% VSS
     - 1.74% VDD, 1.78% VSS
   * - data slew over 320 ps at SS, TT, FF
     - 284 pins at SS, worst 514.5 ps
     - 457, 72 and 63 pins, worst 518 ps at SS (``_14881_/A2``,
       ``u_bf_skid2.skid_q[139]``)

The scan output that still misses has its pin buffer, but the buffer drives
32.8 fF of routed wire to the port buffer in the south margin, and that wire
and the port buffer (sized down to ``BUFx2_ASAP7_75t_R``) take 224 ps::

     1    1.5946    0.0205    0.6871    1.1423 ^ u_part0/scan_out[10] (upp_part)
     1   32.8037    0.0258    0.0222    1.1645 ^ pin_buffer_1/Y (BUFx6f_ASAP7_75t_L)
     1    5.4240    0.0532    0.2240    1.3885 ^ output2529/Y (BUFx2_ASAP7_75t_R)

On the global routes the scan outputs had met; the run needs a repeater
along that wire, which the repair after global routing did not add.

Function and logic groups
-------------------------

Run later on the same final database, on their own
(``--only lock,design,coverage,gatesim,size,equiv,rtl,structure,crossings,
frozen,antenna,faults -j 4``)::

    PASS  lock         2 of 2 items passed, 0 s
    PASS  size         2 of 2 items passed, 15 s
    PASS  structure    6 of 6 items passed, 24 s
    PASS  design       14 of 14 items passed, 30 s
    PASS  crossings    2 of 2 items passed, 31 s
    PASS  equiv        6 of 6 items passed, 38 s
    PASS  coverage     3 of 3 items passed, 50 s
    PASS  rtl          6 of 6 items passed, 52 s
    PASS  gatesim      24 of 24 items passed, 196 s

frozen, antenna and faults do not apply (the configuration freezes nothing,
the kit has no antenna rules, no fault is listed). bench and mutants run in CI
on every landing. The top's ``rebuilt`` passes on views/upp_top with v6's
power report (runs/power_2.rst). drc and a ``--record`` run remain.

Own checks on the final database
--------------------------------

``make layout-check-top``: SLVT 0.0% of cells, 97.3% of registers gated
(6,284 of 6,460, 37 gates), channels at most 11.880 um between partitions and
9.450 um to the die edge; every item passes. ``make scan-sim-top``: all 106
chains shift (646 to 684 flops, 72,100 scan flops).
