upp_part laid out again for the packer change
=============================================

The packer change (dbdce11, a chunk joins a full accumulator whenever what is
left after the word fits in its 240 bits) alters the partition's netlist, so
the partition was laid out again from synthesis with ``make part-views`` on 8
threads, on a build folder that started empty. Every stage ran from the
committed scripts; the ECO stage ran twice, the second time with the fix
below (4bf0e4b).

Stages
------

.. list-table::
   :header-rows: 1
   :widths: 28 72

   * - stage
     - result (the flow's own figures, SS and FF in one session)
   * - synthesis
     - 48,494 cells (47,839 before the change)
   * - clock tree
     - setup +5.86 ps after its repair
   * - global route
     - setup +0.19 ps, hold -2.05 ps, 259 hold buffers for 1,528 endpoints
   * - detailed route
     - 24,247, 5,070, 4,281, 182, 21, 1, 1 and 0 violations, 1 h 28 min,
       peak 24.3 GB
   * - ECO, first run
     - four clock leaves split (65.0 to 73.9 ps at SS), 238 hold buffers,
       483 nets routed again; the router stalled at 867 violations
   * - ECO, second run
     - the same repairs; 326, 40, 37, 10, 10 and 0 violations in 15 min,
       peak 25.0 GB, 415,696 um of wire
   * - swaps
     - one register swapped to RVT for hold (``u_writer.wr_ce[4]``), no
       clock driver
   * - final
     - setup +1.52 ps, hold +5.91 ps, port skew 23.8 ps at SS and 16.3 ps at
       FF with no port register over 50 ps, 53% utilization

Cause of the stall
------------------

The first ECO's router went from 1,162 to 867 violations in two iterations
and stopped in its third on a pin without an access point::

    [ERROR DRT-1231] Pin u_bfp.backlog\[61\]$_DFF_P_/D does not have access point
    [INFO FLW-9605] u_bfp.backlog\[61\]$_DFF_P_/D: 0 added cells nearby move away, 131 nets to route again.

The script's restart routed from 25,070 violations down to 867 again and
then made forty iterations at 867, each in under a second. Of the 867
violations 826 were metal spacing on M1 (313) and M2 (513), and 625 of them
were against the VDD and VSS rails. 709 of the violations' sources were clock
nets, which the ECO keeps as routed::

    violation type: Metal Spacing
        srcs: net:clknet_0__25122_ net:VDD
        bbox = (95.5300, 89.9190) - (95.5670, 89.9460) on Layer M2

The router rips up kept clock nets as well where the repairs' nets crowd
them, and the tree's double-spacing rule leaves no legal path beside the
rails at their pins. The partition's earlier ECOs had met the same rule
(1,593 rail violations in runs/upp_part_eco_2.rst, when the clock nets were
routed again); since runs/upp_part_eco_4.rst the clock wires are kept, and
that run converged with 97 nets to route. Here 483 nets were routed again.

Fix
---

The ECO takes the rule off every net before its detailed route
(flow/upp_part/eco.tcl). The routed clock wires already meet the default
rule, and a clock net that the router rips up is routed on the default
spacing. The second run converged in 15 minutes without meeting the stuck
pin.

Views
-----

The new LEF has the same pins as the committed one; only the implant layers'
obstructions end at 136.679 um where they ended at 136.751 um. The top is
therefore being placed and routed on the committed views of c014f28 and will
be timed in its ECO on these.

The SDC views now name their reference register
(flow/common/handoff_sdc.tcl)::

    handoff_sdc: core_clk at slow: registers' mean arrival 507.54 ps, reference +0.16 ps from it; against u_bfp.g_mantissa[3].sample_q[7]$_DFF_P_/CLK, nearest at this corner alone, +0.22 ps late and +0.09 ps early
    handoff_sdc: core_clk at typical: registers' mean arrival 372.47 ps, reference +0.10 ps from it; against u_grid.g_map[0].written[226]$_SDFFE_PN0N_/CLK, nearest at this corner alone, -0.66 ps late and +0.85 ps early
    handoff_sdc: core_clk at fast: registers' mean arrival 297.75 ps, reference +0.15 ps from it; against u_bfp.g_mantissa[3].sample_i[1]$_DFF_P_/CLK, nearest at this corner alone, +0.19 ps late and +0.11 ps early

The reference is ``u_bfp.g_mantissa[0].sample_i[8]$_DFF_P_/CLK``. Read in a
plain ``sta`` without the sign-off tool's library, the view gave every one of
the 410 ports the slack that the SDC gives with the library, within 0.22 ps
at SS, 0.85 ps at TT and 0.19 ps at FF.

Power
-----

``make power-report-part`` on the final database and SPEF (843 s):

.. list-table::
   :header-rows: 1

   * - workload
     - cells (mW)
     - SRAMs (mW)
     - total (mW)
     - before the change (total, mW)
   * - burst
     - 19.451
     - 11.133
     - 30.584
     - 30.294
   * - peak
     - 22.102
     - 25.451
     - 47.553
     - 47.107
   * - idle
     - 2.683
     - 1.600
     - 4.283
     - 4.231
   * - quarter
     - 5.432
     - 3.405
     - 8.837
     - 8.732

Idle cells are 13.8% of burst cells (at most 15%) and the quarter load is
28.9% of burst (at most 40%).

Sign-off
--------

``signoff run signoff/upp_part.toml -j 6 --record`` at 880dd55 with these
views committed in the working tree (26 minutes, the top's detailed route
running beside it)::

    PASS  slack        36 of 36 items passed, 685 s
    PASS  clocks       10 of 10 items passed, 1298 s
    PASS  ir           2 of 2 items passed, 1154 s
    PASS  drc          3 of 3 items passed, 1497 s
    PASS  mutants      2 of 2 items passed, 1561 s
    SIGNOFF PASS upp_part: 29 passed; not applicable: frozen, antenna, levels, faults, record

.. list-table::
   :header-rows: 1

   * - figure
     - before the change (runs/upp_part_eco_4.rst)
     - now
   * - setup at SS
     - +3.3 ps
     - +1.7 ps (``bf_data[120]`` to ``skid_word[270]``)
   * - hold at SS, TT, FF
     - +12.8, +8.5, +5.3 ps
     - +17.4, +10.9, +5.9 ps
   * - port skew at SS
     - 19.0 ps
     - 23.8 ps (``cp_credit``)
   * - register clock slew at TT
     - 51.3 ps
     - 49.8 ps
   * - static drop, VSS and VDD
     - 0.42%, 0.41%
     - 0.44%, 0.40%
   * - cells after synthesis (sign-off's count)
     - 47,651
     - 48,486
   * - wire
     - 407,798 um
     - 415,664 um
   * - mutants, all and control
     - 28 of 30, 19 of 20
     - 28 of 30, 19 of 20
   * - sparse figure
     - 3,033 (27-PRB sections, message counted whole)
     - 3,000 (18 to 97 PRBs, counted as the specification counts)

``make layout-check-part`` passes (18.7% SLVT, 98.0% of registers gated,
52.98% utilization, 2.000:1) and ``make scan-sim-part`` shifts all 12 chains
(684 to 685 flops, 1,386 cycles). ``make scan-enable-timing`` on this
database holds by 775.2 ps at SS (runs/scan_enable_1.rst).

Not run
-------

The top has not been laid out on this partition: its place, tree and global
route ran on the committed views of c014f28, and its detailed route was
started on them. Flat timing, scan shift and the layout checks need the top's
final database and have not run on this partition.

Sign-off again after a comment change
-------------------------------------

The opening comment of ``rtl/upp_packer.sv`` changed at 0090050 (text only),
and sign-off records the RTL that a block's run judged, so the partition ran
``signoff run signoff/upp_part.toml -j 4 --record`` again on the same layout
and views (27 minutes, beside the top's touch-up route)::

    PASS  equiv        6 of 6 items passed, 540 s
    PASS  rtl          7 of 7 items passed, 1382 s
    PASS  drc          3 of 3 items passed, 1574 s
    PASS  mutants      2 of 2 items passed, 1642 s
    SIGNOFF PASS upp_part: 29 passed; not applicable: frozen, antenna, levels, faults, record

It wrote the same 19 figures to runs/signoff.csv as the run at 880dd55
(setup +1.7 ps, hold +5.9 ps, 47.85 mW). The flow's stage stamps hash the RTL
as text, so the partition's stamps were written again for the new comment and
its databases and views touched in stage order, unchanged.
