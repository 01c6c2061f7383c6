upp_part ECO on run 3's routed database: long clock leaves split, hold repair
============================================================================

``make part-final`` on 8 threads, which now runs the ECO (``make part-eco``,
flow/upp_part/eco.tcl) on run 3's routed database (runs/upp_part_route_3.rst),
the threshold-voltage swaps (``make part-swap``) on the ECO's database, and the
final stage on the swaps' database.

Cause
-----

Sign-off of run 3 failed only on clock slew: 75.9 ps at TT on four clock pins of
``clknet_4_11__leaf_clk_regs`` against 60 ps. A probe on run 3's final database
with its SPEF read that net's eight register clock pins at SS::

    PIN u_grid.rd_ce[2]$_SDFF_PN0_/CLK input 62.942616 1 168523 89780
    PIN u_grid.rd_done_half[2]$_DFF_P_/CLK input 62.702232 1 170251 89499
    PIN u_grid.rd_done_half[3]$_DFF_P_/CLK input 79.858932 1 243367 89499
    PIN clkbuf_4_11__f_clk_regs/Y output 26.577868 1 174507 57915

Seven of the loads stand within 6 um of one another and the eighth 70 um
beyond them; the wire out to it slows the whole net. A writer leaf read 70.4
ps at SS (and passed at TT), every other leaf at most 58.6 ps.

Fix
---

The ECO first splits each clock net whose slowest register pin reads more than
``ECO_LEAF_SLEW_PS`` (60 ps at SS) at the widest gap between its loads: the
group further from the driver moves to a copy of the driver placed beside it,
on the driver's own input net, so both groups keep their stage count
(flow/common/clock_leaves.tcl). Hold repair follows, to 6 ps of margin. Only
the nets whose pins changed lose their wires; the clock nets and ``scan_en``
are kept. Detailed routing then runs to the end of its schedule.

The ECOs before this one were all stopped by hand or by the script during the
router's second iteration, at 763 to 824 violations, and were read as not
converging (runs/upp_part_route_3.rst). The full route of run 3 also stood at
3,825 after its second iteration and fell to 151 in its third. This ECO's
router, run on::

    [INFO FLW-9620] Leaf clknet_4_11__leaf_clk_regs (82.7 ps): 1 of 8 loads moved to clkbuf_4_11__f_clk_regs_split, 70.0 um away.
    [INFO FLW-9620] Leaf clknet_1_0__leaf_u_writer.u_unit_gate.gated_clk_regs (73.1 ps): 4 of 9 loads moved to clkbuf_1_0__f_u_writer.u_unit_gate.gated_clk_regs_split, 45.9 um away.
    [INFO FLW-9606] 48 cells added by the repairs.
    [INFO FLW-9601] 97 nets to route again.
    [INFO DRT-0199]   Number of violations = 923.
    [INFO DRT-0199]   Number of violations = 762.
    [INFO DRT-0199]   Number of violations = 3.
    [INFO DRT-0199]   Number of violations = 0.
    [INFO DRT-0267] cpu time = 04:34:43, elapsed time = 00:37:12, memory = 23135.20 (MB), peak = 25769.22 (MB)

(The figures before the split are from the database before the swaps, hence
82.7 ps where the final database read 79.9.)

First result and its correction
-------------------------------

On the first ECO's final database the split leaves read 28.5 to 33.4 ps and
26.4 to 43.0 ps at SS, but setup failed by 19.2 ps on two egress data
registers::

    eg_data[38]$_DFF_P_/D (SDFHx1_ASAP7_75t_L) 1437.39 1456.55  -19.16 (VIOLATED)
       2   1.78   51.76  152.96 1425.93 v hold18761/Y (HB4xp67_ASAP7_75t_R)

The ECO's session had not set the flow's cell bars, which keep the ``*xp*``
cells out, and its hold repair had put a 153 ps delay cell on a net that also
fed those registers. The ECO now sets ``DONT_USE_CELLS`` and gives the hold
repair a setup margin of ``ECO_SETUP_MARGIN_PS`` (10 ps).

Second ECO
----------

With the bars and the margin, the hold repair added 46 buffers (and the two
leaf copies), and the router again reached 0 violations::

    [INFO FLW-9606] 48 cells added by the repairs.
    [INFO FLW-9601] 94 nets to route again.
    [INFO DRT-0199]   Number of violations = 904.
    [INFO DRT-0199]   Number of violations = 760.
    [INFO DRT-0199]   Number of violations = 3.
    [INFO DRT-0199]   Number of violations = 3.
    [INFO DRT-0199]   Number of violations = 0.

The swaps then found nothing to do for slew and changed five cells for hold.
The final stage's report, with the port budgets read on the final parasitics::

    worst slack max 5.05
    worst slack min 5.31
    [INFO FLW-9540] Port skew at slow: worst -19.0 ps (u_packer.pk_data[91]$_DFF_P_), 0 of 541 port registers over 50 ps.

Sign-off
--------

``signoff run signoff/upp_part.toml -j 8 --record`` on this database, with the
pending row for clock slew taken out first::

    PASS  clocks       10 of 10 items passed, 345 s
    SIGNOFF PASS upp_part: 29 passed; not applicable: frozen, antenna, levels, faults, record

.. list-table::
   :header-rows: 1

   * - figure
     - run 3 (before)
     - run 3 with this ECO (after)
   * - clock slew, worst register clock pin at TT
     - 75.9 ps, 4 pins over 60 ps
     - 51.3 ps
   * - setup, worst of both modes and three corners
     - +4.5 ps
     - +3.3 ps (SS)
   * - hold at SS, TT and FF
     - +5.1 ps worst
     - +12.8, +8.5 and +5.3 ps
   * - port skew
     - passes
     - 19.0 ps
   * - static drop at peak power
     - 0.41% VDD, 0.42% VSS
     - 0.42%
   * - peak power with SRAMs (sign-off)
     - 47.41 mW
     - 47.42 mW
   * - wire, routing violations, DRC
     - 407,623 um, 0, 0
     - 407,798 um, 0, 0
   * - verdict
     - FAIL (clocks)
     - PASS

Own checks on the final database: ``make layout-check-part`` passes
(utilization 52.71%, aspect 2.000:1, 98.0% of registers gated, SLVT 18.4% of
cells) and ``make scan-sim-part`` shifts all 12 chains (683 to 684 flops).
``make power-report-part`` gives burst 30.29 mW, peak 47.11 mW, idle cells
13.7% of burst cells and quarter load 28.8% of burst.

Views
-----

The LEF is unchanged. Of the 1,568 timing tables in each Liberty view, 21 at
SS and 16 at FF moved by more than 2 ps, all of them setup and hold
constraints of control inputs whose hold buffers the ECO changed; the largest
is ``eg_ready``, whose hold need at SS fell from 266.8 to 236.2 ps and whose
setup need rose by as much (30.8 ps), then ``scan_in[9]`` (25.8 ps) and
``bf_valid`` (23.8 ps).
