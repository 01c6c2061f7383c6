upp_part run 3: detailed route, the hold ECO, final layout and sign-off
========================================================================

Run 3 (runs/upp_part_grt_3.rst) went on from its global routes with ``make
part-final`` on 8 threads.

Detailed route
--------------

Detailed routing took 1 h 20 min (peak 25.1 GB) and ended with no violation
and 407,623 um of wire (run 2: 1 h 28 min, 410,506 um)::

    [INFO DRT-0199]   Number of violations = 24172.
    [INFO DRT-0199]   Number of violations = 5288.
    [INFO DRT-0199]   Number of violations = 3825.
    ...
    [INFO DRT-0199]   Number of violations = 0.

Hold ECO
--------

The ECO stage (``flow/upp_part/eco.tcl``) now holds the clock nets and
``scan_en`` out of the repair, rebuilds only the nets whose pins change,
skips routing when nothing changed, and fails on any violation left. On the
routed database with its extracted parasitics and the port budgets read again,
it found setup at +4.7 ps and hold at -2.7 ps on two SRAM address pins::

    worst slack max 4.73
    worst slack min -2.72
    tns min -3.57
    [INFO FLW-9607] 1519 clock and scan enable nets keep their wires.
    [INFO RSZ-0046] Found 45 endpoints with hold violations.
            0 |       0 |       0 |            0 |    +0.0% |  -2.717 |  -3.573 | u_grid.g_sram[2].u_sram.u_ram/addr_in[6]
    [INFO FLW-9606] 38 cells added by the repairs.
    [INFO FLW-9601] 75 nets to route again.

With the 6 ps margin it added 38 cells and rebuilt 75 nets. Detailed routing
then read 824 violations after its first iteration and 763 after the second,
276 of them M1 and 482 M2 metal spacing, and it was stopped::

    Viol/Layer          M1     M2     V2     M3     M4     V4     M5     V5     M6
    Metal Spacing      276    482      0      3      1      0      0      0      0
    Short                0     19      1      4      5      0      1      0      5

A second trial on a copy with a 1 ps margin added 3 cells and rebuilt 6 nets,
and its first iteration still climbed to 659 violations at 80% of the die
before it was stopped. The violations therefore do not come from the nets that
the ECO changes, nor from clock nets, which this ECO no longer touches: the
router reads the routed database's own wiring as violating once it routes it
again. The cause was not found in this pass; the next trial writes the
router's report every iteration to read where they are. The final stage
starts from the routed database (``PART_FINAL_ECO = 0`` in
``flow/upp_part/part.mk``).

Threshold-voltage swaps
-----------------------

A cell and its twins in the other threshold voltages share their layout, so a
swap on the routed database changes no wire (``flow/upp_part/eco_swap.tcl``,
``make part-swap``, now the start of the final stage). The driver of a
register clock pin over 60 ps at SS takes its faster twin, and a cell on the
worst hold path to an endpoint under 5 ps takes its slower twin while setup
through it keeps 10 ps::

    [INFO FLW-9642] clkbuf_4_11__f_clk_regs to BUFx12_ASAP7_75t_SL for clock slew at u_grid.rd_ce[2]$_SDFF_PN0_/CLK.
    [INFO FLW-9642] clkbuf_1_0__f_u_writer.u_unit_gate.gated_clk_regs to BUFx12_ASAP7_75t_SL for clock slew at u_writer.cur_half$_SDFFE_PN0P_/CLK.
    [INFO FLW-9640] u_grid.rd_addr_mouth[22]$_DFF_P_ to SDFHx1_ASAP7_75t_R for hold at u_grid.g_sram[2].u_sram.u_ram/addr_in[6].
    [INFO FLW-9641] 24 cells swapped for hold.

The slack that the script prints after its swaps (-1805 ps of setup) is not
valid: the swaps leave the session's timing inconsistent, and the first
version of the script crashed on a path found before a swap. A fresh session
on the swapped database with the same parasitics reads +4.7 ps of setup, and
the final report +4.7 ps and +5.1 ps.

Final layout
------------

The final report, on the extracted parasitics with the port budgets read
again::

    [INFO FLW-9531] Port budgets of core_clk count from u_queue.entry_served[62]$_SDFFE_PP0P_/CLK.
    worst slack max 4.73
    worst slack min -2.72
    [INFO FLW-9540] Port skew at slow: worst 27.1 ps (u_grid.g_read[1].read_data[37]$_DFF_P_), 0 of 8205 port registers over 50 ps.

The port skew lines count every scan flop as a port register (scan_en reaches
them all), so their count is not sign-off's; the worst figure is.

The project's own checks on the final database:

- ``make layout-check-part``: utilization 52.70%, SLVT 18.4% of cells, 98.0%
  of registers behind 98 clock gates, aspect 2.000:1, all pass.
- ``make scan-sim-part``: 12 chains of 683 to 684 flops shift, PASS.
- ``make power-report-part``: see below.

Sign-off
--------

``signoff run signoff/upp_part.toml -j 8 --record`` at 59942b0 (21 min):
SIGNOFF FAIL, with 28 checks passed and only ``clocks`` failed::

    PASS  slack        36 of 36 items passed, 109 s
    PASS  ir           2 of 2 items passed, 408 s
    FAIL  clocks       8 of 10 items passed, 453 s
            fail slew/func/TT: 75.912 ps (at most 60), u_grid.rd_done_half[3]$_DFF_P_/CLK; 4 of 8205 pins over
    SIGNOFF FAIL upp_part (not signed off): 28 passed; failed: clocks; not applicable: frozen, antenna, levels, faults, record

The four pins hang on one leaf net, ``clknet_4_11__leaf_clk_regs``, eight read
control registers of ``u_grid`` spread over 75 x 33 um. The SLVT driver took
it from 77.6 to 75.9 ps; the net needs to be split, which adds wires, so it
stays in signoff/pending until the tree step splits long leaf nets as the top's
does.

.. list-table::
   :header-rows: 1

   * - figure
     - run 2
     - run 3
   * - setup at SS (sign-off)
     - -12.0 ps, 7 endpoints
     - +4.5 ps
   * - hold, worst corner (sign-off)
     - -28.7 ps at FF, 154 endpoints
     - +5.1 ps (-2.7 ps on 2 endpoints before the swaps)
   * - clock slew at TT
     - 70.6 ps on 3 pins
     - 75.9 ps on 4 pins
   * - drop VDD, VSS
     - 0.42%, 0.41%
     - 0.41%, 0.42%
   * - peak power (sign-off)
     - 47.59 mW
     - 47.41 mW
   * - wire
     - 410,506 um
     - 407,623 um
   * - idle and quarter ratios (``make power-report-part``)
     - 14.0%, 28.9%
     - 13.7%, 28.8% (burst 30.28 mW, peak 47.10 mW)
   * - utilization, SLVT (``make layout-check-part``)
     - 52.88%, 18.2%
     - 52.70%, 18.4%
   * - coverage, mutants (sign-off)
     - 99.6%, 28 of 30 and 17 of 20
     - 100% lines and branches, 28 of 30 and 17 of 20

The committed views (views/upp_part/) are this run's, and sign-off's
``rebuilt`` check passes on them.

Not checked
-----------

The swaps were judged by the final report and sign-off only. Flat timing and
the top's hold into this partition with its new views have not run yet; the
top reached global route on them (runs/upp_top_grt_7.rst).
