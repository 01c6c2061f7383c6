upp_part sign-off, run 1
========================

``signoff run signoff/upp_part.toml --only timing`` and ``--only
placement,macros,grid,routing,antenna,power,ir``, on the partition's final database and GDS of
runs/upp_part_final_1.rst (no hold ECO), 2 threads each. The full run with all
groups has not been made yet.

Timing
------

::

    PASS  electrical   13 of 13 items passed, 338 s
    PASS  parasitics   3 of 3 items passed, 340 s
    FAIL  slack        30 of 36 items passed, 341 s
            fail hold/func/SS: -0.007855 ns (at least 0), u_writer.a_data[77]$_DFF_P_/QN to u_writer.g_mouth[1].mouth_data[77]$_DFF_P_/D; 7 of 17611 endpoints miss, by 0.02201 ns in all
            fail hold/func/TT: -0.020304 ns (at least 0), ... 41 of 17611 endpoints miss, by 0.3045 ns in all
            fail hold/func/FF: -0.029176 ns (at least 0), ... 175 of 17611 endpoints miss, by 1.527 ns in all
            (shift mode alike)
    PASS  corners      11 of 11 items passed, 341 s
    FAIL  clocks       7 of 10 items passed, 872 s
            fail port_skew/func/SS/core_clk: 0.051472 ns (at most 0.05), u_writer.a_data[95]$_DFF_P_/CLK at 0.4644, mean 0.5159; 1 of 540 port registers over
            fail slew/func/TT: 77.13 ps (at most 60), u_grid.rd_done_half[3]$_DFF_P_/CLK; 6 of 8205 pins over
            fail slew/shift/TT: 77.13 ps (at most 60), u_grid.rd_done_half[3]$_DFF_P_/CLK; 6 of 8205 pins over
    PASS  sdc          20 of 20 items passed, 872 s
    figures: period_ns=1 setup_slack_ns=0.027358 hold_slack_ns=-0.029176 timed_endpoints=35611 exceptions=3 excepted_endpoints=0

Setup is met at every corner in both modes, with 27 ps to spare. Hold misses
at every corner, worst at FF, on the writer's mouth registers, whose clock
branch comes up to 150 ps after the registers that feed them. The flow's own
final report gave -30.7 ps against sign-off's -29.2 ps at FF, so the flow reads
hold close enough to repair against. The clock slew and port skew misses are
six register clock pins on long routed leaf nets and one port register on an
early branch.

Both misses stand in signoff/pending. The ECO of runs/upp_part_final_1.rst
repairs all three kinds, and is waiting for a detailed route that converges.

Layout
------

Placement, grid, macros, routing and power passed, and IR drop failed;
antenna is not applicable (the kit has no antenna rules)::

    N/A   antenna      the kit has no antenna rules
    PASS  placement    4 of 4 items passed, 34 s
    PASS  grid         7 of 7 items passed, 93 s
    PASS  macros       7 of 7 items passed, 397 s
    PASS  routing      6 of 6 items passed, 734 s
    PASS  power        3 of 3 items passed, 793 s
    FAIL  ir           0 of 2 items passed, 886 s
            fail drop/VSS: 0.52143 % (at most 0.5), 3.29 mV at clkbuf_1_0__f_u_writer.u_unit_gate.gated_clk_regs (94.608, 84.78)
            fail drop/VDD: 0.62984 % (at most 0.5), 3.97 mV at clkbuf_1_0__f_u_writer.u_unit_gate.gated_clk_regs (94.608, 84.51)
    figures: die_area_um2=37626 core_area_um2=36742 cell_area_um2=7978.6 wire_length_um=4.0901e+05 power_mw=47.34

Power is 47.3 mW on the peak workload at SS, SRAMs included. The worst drop is
at a clock buffer in an SRAM channel, about 4 um from the nearest M5 strap,
against the partition's share of 0.5% of the 3% budget. The ECO's move of such
buffers beside the straps is meant for this, and also waits for its route.

DRC, LVS and the function and logic groups have not run on this layout.
