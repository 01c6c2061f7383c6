Runs
====

One row for each run that decided something. Setup and hold are the flow's
figures (SS and FF in one session, estimated wires before routing), not
sign-off's, unless the row says otherwise. Each record beside this table has
the cause, the fix and the report lines.

.. list-table::
   :header-rows: 1
   :widths: 22 14 10 10 12 10 10 12

   * - record
     - stage reached
     - setup WNS
     - setup TNS
     - hold WNS
     - overflow
     - DRC
     - area
   * - upp_part_synth_1
     - synthesis
     - 
     - 
     - 
     - 
     - 
     - 47,839 cells
   * - upp_part_place_1
     - detailed placement
     - +29.8 ps
     - 0
     - not repaired
     - 
     - 
     - 49.5% utilization
   * - upp_part_grt_1, run 2
     - global route
     - +21.0 ps
     - 0
     - +8.8 ps (FF)
     - 0
     - 
     - 52.8%
   * - upp_part_route_1
     - detailed route
     - 
     - 
     - 
     - 
     - 0
     - 
   * - upp_part_final_1
     - GDS and views
     - +27.4 ps
     - 0
     - -30.7 ps, 256 endpoints
     - 
     - 0 (router)
     - 52.75%, 65,552 cells
   * - upp_part_eco_1, run 1 (hold and clock repairs)
     - ECO route, did not converge
     - 
     - 
     - +0.1 ps (repair)
     - 
     - 1,764
     - 1,036 cells added
   * - upp_part_eco_1, run 2 (hold only)
     - ECO route, stopped at iteration 2
     - 
     - 
     - +10.0 ps (repair, with its 10 ps margin)
     - 
     - 796 (iteration 1)
     - 596 cells added
   * - upp_part_signoff_2 (sign-off, every group)
     - OPEN
     - +27.4 ps
     - 0
     - -29.2 ps FF, 175 endpoints
     - 
     - 0 (drc passes)
     - 52.75%
   * - upp_top_route_1, stand-in partition
     - detailed route, iteration 1
     - -178 ps
     - -11.5 ns
     - -40 ps
     - 0
     - 7,151 (iteration 0)
     - 
   * - upp_top_cts_2, real partition views
     - global route
     - -113 ps
     - -4.2 ns
     - -68 ps (not repaired again)
     - 0
     - 
     - 2,919 hold buffers
   * - upp_top_route_2
     - GDS and views
     - -178.1 ps
     - -4.46 ns
     - not repaired after the tree
     - 0
     - 0 (router)
     - 682,320 um of wire
   * - upp_top_signoff_1 (sign-off, every group)
     - FAIL
     - -184.5 ps SS
     - -4.06 ns (98 endpoints)
     - -83.2 ps SS, 3,142 endpoints at FF
     - 
     - see the record
     - 
   * - flat_timing_1 (both levels, sign-off SDC)
     - timing only
     - -294.5 ps SS
     - -15.6 ns
     - -94.0 ps FF
     - 
     - 
     - 
   * - power_1 (both levels, four workloads)
     - power only
     - 
     - 
     - 
     - 
     - 
     - idle 13.7% to 14.1% of burst cells
   * - power_2 (signed-off partition, top v6, four workloads)
     - power only
     - 
     - 
     - 
     - 
     - 
     - idle 13.7% and 13.4% of burst cells; peak 1.56 and 1.51 times burst
   * - upp_top_cts_3 (trial, not committed)
     - global route
     - -203.3 ps
     - -6.29 ns
     - -154.0 ps
     - 0
     - 
     - 
   * - upp_part_eco_2, run 3 (default rules, padding, 6 ps margin)
     - ECO route, stopped after a restart
     - 
     - 
     - 
     - 
     - 764 (iteration 1)
     - 589 hold buffers
   * - upp_part_eco_2, run 4 (stuck cells move)
     - ECO route, stopped for memory (four starts)
     - 
     - 
     - 
     - 
     - 764 (iteration 1)
     - 589 hold buffers
   * - upp_top_cts_4 (clock trims, repair on global routes)
     - global route
     - -184.0 ps
     - -3.16 ns
     - -135.5 ps (setup alone repaired)
     - 0
     - 
     - 2,111 hold buffers
   * - upp_top_route_3
     - GDS and views
     - -227.5 ps
     - -6.66 ns
     - 
     - 0
     - 0 (router)
     - 654,451 um of wire
   * - upp_top_ir_1 (grid sensitivity, not sign-off)
     - analysis
     - 
     - 
     - 
     - 
     - 
     - 3.19% to 1.83% by layer
   * - flat_timing_2 (both levels, sign-off SDC)
     - timing only
     - -152.7 ps SS
     - -6.74 ns
     - -132.9 ps FF
     - 
     - 
     - 
   * - upp_top_signoff_2 (sign-off, every group)
     - FAIL (record); slack, electrical, clocks, ir open
     - -71.8 ps SS (register); -238.6 ps (scan outputs)
     - -0.81 ns (30 endpoints)
     - -134.6 ps SS, 3,324 endpoints at FF
     - 
     - 0 (drc passes)
     - drop 2.02%
   * - upp_top_cts_5 (trial: feeds along the channels, clock nets on M5 to M7)
     - global route
     - -48.1 ps
     - -0.47 ns
     - -62.6 ps (not repaired); 1,928 endpoints at FF, 2 at partition pins
     - 0
     - 
     - 2,138 hold buffers
   * - upp_top_ir_2 (grid estimate, not sign-off)
     - analysis
     - 
     - 
     - 
     - 
     - 
     - 1.92% to 1.71% by grid
   * - upp_part_grt_2 (run 2: scan bands, hold budgets, clocks on M4 to M6)
     - global route
     - -10.2 ps
     - -0.05 ns
     - +7.9 ps
     - 0
     - 
     - 52.9%
   * - upp_part_route_2 (run 2, sign-off every group)
     - GDS and views; FAIL (ir's stale pending row); slack, clocks open
     - -12.0 ps SS (sign-off)
     - -0.05 ns (7 endpoints)
     - -28.7 ps FF, 154 endpoints (sign-off)
     - 
     - 0 (drc passes)
     - 52.88%, drop 0.42%
   * - upp_part_eco_3 (hold ECO on run 2, stuck cell moved)
     - ECO route, 754 violations after 64 iterations; not used
     - 
     - 
     - 
     - 
     - 754
     - 649 cells added
   * - upp_top_cts_6 (runs 4 to 6 on the first partition views)
     - global route, stopped in repair
     - -47.8 ps (after the tree)
     - -0.53 ns
     - TNS -20.7 to -4.3 ns in the repair on the global routes
     - 0
     - 
     - 1,789 hold buffers after the tree
   * - upp_top_grt_5 (top on the partition's run 2 views)
     - global route, repair not finished when the pass ended
     - -45.1 ps (after the tree)
     - -0.16 ns
     - -57.5 ps on the global routes after 890 repair iterations (-102.4 ps before)
     - 0
     - 
     - 1,299 hold buffers after the tree, 705,315 um
   * - upp_part_grt_3 (run 3: gates sized and centred, budgets on each stage's parasitics)
     - global route
     - +2.4 ps
     - 0
     - +8.5 ps
     - 0
     - 
     - 506,807 um; clock arrivals -21.3 to +22.2 ps about the mean at SS
   * - upp_part_route_3 (run 3 routed; threshold-voltage swaps; sign-off every group)
     - GDS and views; FAIL on clocks alone (clock slew on one leaf net)
     - met (sign-off, every corner)
     - 0
     - met (sign-off; -2.7 ps at FF on two SRAM pins before the swaps)
     - 
     - 0 (drc passes)
     - 52.70%; 407,623 um
   * - upp_top_grt_6 (v3 trials: pin register copies, gates centred, budgets per stage)
     - global route failed, 287 overflow on M6
     - -34.0 ps (after the tree)
     - -0.18 ns
     - -38.3 ps (after the tree)
     - 287
     - 
     - 727,021 um
   * - upp_top_grt_7 (v4 on the partition's run 3 views)
     - global route
     - -34.6 ps (scan outputs); registers -6.2 ps
     - -0.14 ns
     - -22.1 ps (-57.7 ps before the repair)
     - 0
     - 
     - 694,317 um; 3,947 hold buffers after the tree
   * - upp_part_eco_4 (run 3 with long clock leaves split and hold repaired on the routed database)
     - GDS and views; SIGNOFF PASS (sign-off, every group, at 675d169 with this run's views)
     - +3.3 ps (sign-off, SS)
     - 0
     - +5.3 ps (sign-off, FF)
     - 
     - 0 (router and drc)
     - 52.71%; 407,798 um; clock slew 51.3 ps
   * - upp_top_grt_8 (v6: sink clusters of 10 within 20 um, pin buffers for the scan outputs)
     - global route
     - -32.6 ps (a clock gate's enable); scan outputs met
     - -0.09 ns
     - -39.0 ps (-75.9 ps before the repair)
     - 0
     - 
     - 697,103 um; 995 hold buffers after the tree; 57 port registers over 50 ps
   * - upp_top_route_4 (v6 routed, final stage, sign-off without drc on the signed-off partition's views)
     - GDS and views; sign-off open on slack, electrical and clocks
     - -54.7 ps (sign-off, SS); outputs -63.4 ps
     - -0.22 ns (registers and gates)
     - -37.4 ps (sign-off, FF; -27.1 ps SS)
     - 
     - 0 (router); drc not run
     - 680,681 um; port skew 101.1 ps; clock slew 149.4 ps at TT
   * - upp_top_eco_1 (ECO on v6's routed database: clock re-feeds, slew, setup and hold)
     - repairs done; detailed routing stalled at about 8,150 violations, no final database
     - -52.2 ps (flow, before routing)
     - 
     - +6.0 ps (flow, before routing)
     - 
     - about 8,150 (router, stalled)
     - 2,785 cells added; port skew 54.2 ps at SS
   * - upp_top_eco_2, third attempt (routing from the guides)
     - final database; sign-off open on slack, electrical and clocks
     - -305.0 ps (sign-off, SS; nets routed round the partitions)
     - 
     - -20.9 ps (sign-off, FF)
     - 
     - 0 (router, 22 iterations)
     - 704,393 um; port skew 65.2 ps; clock slew met
   * - upp_top_eco_2, fourth attempt (the route stage's global-routing grid)
     - final database, LEF, Liberty views and power report; sign-off open on slack,
       electrical and clocks
     - -56.6 ps (sign-off, SS); outputs -63.3 ps
     - 
     - -21.0 ps (sign-off, FF; -7.7 ps SS)
     - 
     - 0 (router, 34 iterations); drc passes (runs/upp_top_eco_3.rst)
     - 687,481 um; 2,824 cells added; port skew 62.5 ps; clock slew met
   * - upp_top_eco_3, fifth attempt (nets renamed for the ECO's SPEF, hold
       margin 12 ps, repeaters on ports short of setup)
     - repairs done; detailed routing stopped at iteration 15 with 7
       violations; no final database, flow reverted to the fourth attempt's
     - -52.2 ps (flow, before routing)
     - 
     - +12.0 ps (flow, before routing)
     - 
     - 7 (router, stubborn; spacing by the scan enable tree)
     - 2,745 cells added; port skew 54.1 ps at SS before routing; three more
       runs stopped earlier
   * - upp_top_eco_4, sixth attempt (clock gate enables patched off the
       inputs, scan output repeaters by length)
     - final database; sign-off timing, clocks and electrical
     - -17.5 ps (sign-off SS; flow before routing -16.2 ps)
     - -21.9 ps (2 endpoints)
     - -25.4 ps (sign-off FF, 244 endpoints)
     - 
     - 0 (router, 45 iterations); drc passes
     - 687,468 um; 2,879 cells added; port skew 66.8 ps; 68 slew pins at SS
   * - upp_top_eco_4, feed balance (``make top-feeds``)
     - 15 stages placed and globally routed; detailed routing stopped in its
       third attempt (DRT-1231 twice, then 547 violations after one pass)
     - 
     - 
     - plan: every pair's pins +32.2 ps or better
     - 
     - not finished
     - off by default (``TOP_FEEDS = 0``)
   * - upp_top_eco_5, seventh attempt (nets renamed for the ECO's SPEF, the
       feed balance inside the ECO, clock wires kept in its route)
     - final database, views, power report; sign-off open on slack, clocks
       and electrical
     - -33.4 ps (sign-off SS; flow before routing -29.0 ps); outputs -1.5 ps
     - -67.2 ps (6 endpoints)
     - -20.4 ps (sign-off FF, 27 endpoints; -22.5 ps SS)
     - 
     - 0 (router, 17 iterations); drc passes
     - 702,937 um; 2,622 cells added; port skew 63.5 ps; 77 slew pins at SS
   * - upp_top_touchup_1, touch-up ECO round 1 on the seventh attempt's
       routed database and its extraction
     - final database, views, power report; sign-off open on slack and clocks
     - -7.5 ps (sign-off SS; flow before routing -26.3 ps on estimates)
     - -9.0 ps (2 endpoints)
     - -29.3 ps (sign-off FF, 5 endpoints; -25.3 ps SS)
     - 
     - 0 (router, 5 passes, 67 minutes); drc passes
     - 703,326 um; 134 cells added, 7 removed; port skew 63.7 ps; slew met
   * - upp_top_touchup_2, touch-up ECO in its second form (port skew
       sizing, clock gates to LVT, two repair passes) on the seventh
       attempt's routed database
     - final database, views, power report; sign-off open on slack and clocks
     - -0.26 ps (sign-off SS, 1 endpoint; flow before routing +1.3 ps)
     - -0.26 ps
     - -26.7 ps (sign-off FF, 16 endpoints; -23.3 ps SS)
     - 
     - 0 (router, 5 passes, 86 minutes); drc passes
     - 703,342 um; 150 cells added, 7 removed; port skew 64.3 ps (16 over;
       47.3 ps before routing); slew met
   * - upp_top_touchup_3, touch-up ECO in its third form, round 1 (clock
       nets of resized clock buffers routed first, registers left to the
       repairs) on the seventh attempt's routed database
     - final database; sign-off run ``upp_top_V`` (slack, clocks,
       electrical)
     - +2.2 ps (sign-off SS; flow before routing +9.6 ps)
     - 0
     - -26.8 ps (sign-off FF, 7 endpoints; -21.1 ps SS)
     - 
     - 0 (router, 5 passes, 89 minutes)
     - 703,361 um; 169 cells added, 7 removed; port skew 49.0 ps, none over
   * - upp_top_touchup_3, round 2 (M4's wire RC on estimates) on round 1's
       routed database
     - final database; sign-off run ``upp_top_W`` (slack, clocks,
       electrical)
     - -1.1 ps (sign-off SS, 1 endpoint; flow before routing +8.2 ps)
     - -1.1 ps
     - +2.1 ps (sign-off FF)
     - 
     - 0 (router, 5 passes, 64 minutes)
     - 703,393 um; 27 cells added; port skew 49.2 ps, none over
   * - upp_top_touchup_3, threshold-voltage swaps of clock buffers on round
       2's routed database
     - final database; every sign-off group run passes (runs ``upp_top_X2``,
       ``upp_top_X_drc``, ``upp_top_Xb``; power and rebuilt not yet run)
     - +5.8 ps (sign-off SS)
     - 0
     - +2.1 ps (sign-off FF; +8.9 ps SS)
     - 
     - no routing; drc passes
     - 1 clock buffer to RVT; port skew 49.1 ps, none over; slew met
   * - upp_part_mutants_2 (benches for mutant survivors)
     - benches and mutants at both levels
     - 
     - 
     - 
     - 
     - 
     - partition 28 of 30, 19 of 20; top 29 of 30, 20 of 20
   * - flat_timing_3 (v6 with the signed-off partition)
     - flat timing, four corner and mode runs
     - -199.6 ps (SS func, scan-in paths)
     - -43.0 ns
     - -41.2 ps (FF)
     - 
     - 
     - 516,025 drivers annotated
   * - flat_timing_4 (the ECO's final top with the signed-off partition)
     - flat timing, SS and FF in functional mode
     - -197.5 ps (SS func, scan-in paths)
     - -36.1 ns
     - -42.5 ps (FF, inside partitions; met at the top)
     - 
     - 
     - 518,849 drivers annotated
   * - flat_timing_5 (the same, port budgets on sign-off's reference)
     - flat timing, four corner and mode runs
     - -70.9 ps (SS func, ``scan_out[6]``); -69.0 ps inside partitions (scan inputs)
     - -0.6 ns
     - -42.5 ps (FF, inside partitions); -14.6 ps at the top
     - 
     - 
     - 518,849 drivers annotated
   * - flat_timing_6 (the sixth ECO attempt's top)
     - flat timing, four corner and mode runs
     - -40.6 ps (SS func, scan inputs inside partitions); -18.5 ps at the top
     - -0.2 ns
     - -44.9 ps (FF, inside the first pair, 1,189 endpoints); -27.3 ps at the
       top
     - 
     - 
     - every loaded driver annotated
   * - flat_timing_7 (the seventh ECO attempt's top)
     - flat timing, four corner and mode runs
     - -61.6 ps (SS func, scan inputs inside partitions); -32.1 ps at the top
     - -0.7 ns
     - -22.5 ps (FF, at the top); -6.9 ps inside, 3 endpoints
     - 
     - 
     - 518,646 drivers annotated
   * - flat_timing_8 (the touch-up ECO's top)
     - flat timing, four corner and mode runs
     - -61.5 ps (SS func, scan inputs inside partitions); -6.1 ps at the top
     - -0.6 ns
     - -29.1 ps (FF, at the top, 5 endpoints); -9.2 ps inside, 3 endpoints
     - 
     - 
     - 518,773 drivers annotated
   * - flat_timing_9 (the touch-up ECO's second form)
     - flat timing, four corner and mode runs
     - -61.0 ps (SS func, scan inputs inside partitions); met at the top
     - -0.6 ns
     - -28.2 ps (FF, at the top, 17 endpoints); -10.4 ps inside, 2 endpoints
     - 
     - 
     - 518,789 drivers annotated
   * - flat_timing_10 (the touch-up ECO's third form)
     - flat timing, four corner and mode runs
     - -61.2 ps (SS func, scan inputs inside partitions); met at the top
     - -0.6 ns
     - met at the top; -10.3 ps inside (FF, 2 endpoints)
     - 
     - 
     - 518,835 drivers annotated
   * - upp_part_route_4 (the packer change, from an empty build)
     - signed off, ``--record``
     - +1.7 ps (sign-off, SS)
     - 0
     - +5.9 ps (sign-off, FF)
     - 0
     - 0 (drc passes)
     - 52.98%, 48,486 cells after synthesis
   * - scan_enable_1 (``scan_en`` bound, partition final and a trial top)
     - partition final; top at the clock tree, read flat
     - +775.2 ps (partition, SS); +132.1 ps flat (SS)
     - 0
     - 
     - 
     - 
     - 72,156 scan flops and 825 clock gates reached
   * - upp_top_route_5 (the top on the packer change's partition)
     - ECO routed; touch-up not run
     - -61.2 ps before the ECO's route (port skew 104.9 ps at SS)
     - -250.6 ps
     - +6.0 ps
     - 0
     - 0 routing violations
     - 704,709 um of wire
   * - upp_top_touchup_4, round 1 (clock gates and leaves fed again and tuned
       for port skew) on the route_5 ECO's database
     - routed; figures on its own extraction, as round 2 read them
     - -6.3 ps (flow before routing +2.3 ps)
     - -6.3 ps
     - -9.8 ps (flow before routing -1.9 ps)
     - 
     - 0 (router, 7 passes, 76 minutes, after a session stopped on DRT-1231)
     - 705,449 um; 651 cells added; port skew 49.2 ps SS, 36.1 ps FF, none
       over (94.0 and 66.2 ps on the ECO's extraction)
   * - upp_top_touchup_4, round 2 (leaves fed again from 40 ps late)
     - routed; figures on its own extraction, as the swaps read them
     - +2.5 ps (flow before routing +8.0 ps)
     - 0
     - -5.5 ps FF, -0.7 ps SS (flow before routing -2.9 ps)
     - 
     - 0 (router, 4 passes, 69 minutes)
     - 705,956 um; 470 cells added, 52 feed buffers; port skew 45.4 ps SS,
       32.6 ps FF, none over
   * - upp_top_touchup_5, round 3 (hold repair, no feeds) and sign-off
     - signed off with ``--record``: SIGNOFF FAIL (equiv, rtl, macros;
       routing's rules item cut short)
     - +5.5 ps (sign-off, SS; flow before routing +8.7 ps)
     - 0
     - +2.9 ps (sign-off, FF; flow before routing +3.1 ps)
     - 0
     - 0 (router, 6 passes, 65 minutes); drc passes
     - 706,035 um; 31 cells added; port skew 45.7 ps SS, 31.3 ps FF, none
       over; 88 registers without their clock gate since round 2
   * - upp_top_touchup_5, round 4 (the nine leaves' clock gate given back)
     - final stage; figures from its report
     - -20.9 ps (``_14852_/ENA``, a hold buffer on ``bf_valid[1]``; flow
       before routing +7.8 ps)
     - -23.7 ps
     - +1.5 ps (FF)
     - 
     - 0 (router, 15 passes, 77 minutes)
     - 706,761 um; 9 gate copies; port skew 46.8 ps SS, 32.6 ps FF, none over
   * - upp_top_touchup_5, round 5 (repairs only)
     - route not finished
     - +8.3 ps before routing
     - 
     - +2.0 ps before routing
     - 
     - 13 after five passes, unfinished
     - 6 cells added
   * - upp_top_touchup_6, round 5 again (repairs only) and sign-off's groups
       but bench, gates, power, drc and the project checks
     - final stage; ``signoff run --only``: slack failed, 14 groups passed
       (equiv, rtl and macros among them)
     - -17.6 ps (sign-off, SS, ``_14852_/ENA``; flow before routing +8.3 ps)
     - 
     - +3.1 ps (sign-off)
     - 0
     - 0 (router, 6 passes, 68 minutes)
     - 706,761 um; port skew 46.6 ps SS, 33.0 ps FF, none over
   * - upp_top_touchup_6, round 6 (two hold buffers off the failing path)
     - route not finished; the build folder was lost with the machine
     - +8.3 ps before routing
     - 
     - +1.8 ps before routing
     - 
     - 98 after the first pass
     - 2 cells removed
   * - upp_top_build_1, the partition from an empty build folder
     - signed off with ``--record``: SIGNOFF PASS, 29 groups; views and
       power report equal to the committed ones
     - +1.7 ps (sign-off, SS)
     - 0
     - +5.9 ps (sign-off)
     - 0
     - 0 (router, 8 iterations, 76 minutes; ECO 6 iterations)
     - 415,664 um
   * - upp_top_build_1, the top from an empty build folder to its ECO
     - detailed route; the ECO's route at its first iteration when the
       build folder was lost with the machine
     - +3.7 ps at global route; ECO -23.1 ps before routing
     - ECO -72.8 ps before routing
     - -16.9 ps at global route; ECO +6.0 ps before routing
     - 0 (9.69% used)
     - 0 (router, 39 iterations, 1 h 44 min, peak 35.6 GB)
     - 673,912 um; ECO 3,485 cells added, 407 hold buffers with 15 ps of
       setup kept
   * - upp_top_build_2, the partition from an empty build folder
     - ``make signoff-part``: SIGNOFF PASS, 30 groups, no ``--record``
     - +1.52 ps (flow, final stage)
     - 0
     - +5.91 ps (flow, final stage)
     - 0
     - 0 (router, 8 iterations, 2 h 51 min; ECO 6 iterations)
     - views byte for byte the committed ones
   * - upp_top_build_2, the top to global route, and a probe of the
       touch-up's kept cells on it
     - global route; detailed route stopped after 10 minutes
     - +3.67 ps at global route
     - 0
     - -16.90 ps at global route; probe's hold repair +10.02 ps with
       either set of kept cells
     - 0
     - 
     - 694,415 um (global route); 44 of 1,119 kept buffers missed by
       695a88f's lookup of the names as one list
   * - upp_top_build_3, the top's detailed route and ECO on the kept
       build folder
     - ECO's repairs; its detailed route stopped in its second
       iteration (10,508 after the first)
     - ECO -23.12 ps before routing
     - ECO -72.83 ps before routing
     - ECO +6.00 ps before routing
     - 
     - 0 (router, 39 iterations, 3 h 41 min, peak 35.6 GB)
     - 673,912 um; ECO 3,485 cells added, 85 resized; every figure equal to
       upp_top_build_1's
   * - upp_top_build_4, the partition from an empty build folder
     - ``make signoff-part``: SIGNOFF PASS, 30 groups, no ``--record``;
       ``make xcheck``, ``layout-check-part``, ``scan-sim-part`` pass
     - +1.52 ps (flow, final stage)
     - 0
     - +5.91 ps (flow, final stage)
     - 0
     - 0 (router, 8 iterations, 1 h 07 min; ECO 6 iterations)
     - views and power report byte for byte the committed ones
   * - upp_top_build_4, the top from an empty build folder to its first
       touch-up round
     - ECO routed; first touch-up round's repairs, its route stopped in
       its second iteration (2,767 after the first)
     - ECO -15.71 ps on its extraction; touch-up +1.06 ps before routing
     - ECO -22.70 ps; touch-up 0
     - ECO -30.12 ps on its extraction; touch-up -0.50 ps before routing
     - 0 (global route)
     - 0 (router, 39 iterations, 1 h 31 min; ECO's router 37
       iterations, 1 h 40 min)
     - 673,912 um routed, 697,021 um after the ECO; touch-up hold repair
       104 buffers, no RSZ-3006
   * - flat_timing_11 (the top's touch-up, third round)
     - flat timing, four corner and mode runs
     - -58.4 ps (SS func, 29 endpoints inside partitions); met at the top
     - -0.4 ns
     - met at the top and inside
     - 
     - 
     - 530,477 drivers annotated
   * - scan_enable_2 (``scan_en`` bound, both final databases)
     - partition final; top final, read flat
     - +775.2 ps (partition, SS); +202.3 ps flat (SS)
     - 0
     - 
     - 
     - 
     - 72,156 scan flops and 825 clock gates reached
   * - interface_figures_1 (probes of the top's RTL for the interface)
     - RTL simulation
     - 
     - 
     - 
     - 
     - 
     - 
