Partition: first complete sign-off run
======================================

``signoff run signoff/upp_part.toml -j 4 --record`` on the routed partition
(the final stage of runs/upp_part_final_1.rst, without the hold ECO of
runs/upp_part_eco_1.rst), every group. Verdict::

    SIGNOFF OPEN upp_part (not signed off): 25 passed; open: ir, slack, clocks; not applicable: frozen, antenna, rebuilt, levels, faults, record

Every check that failed stands in signoff/pending; the rest passed or had
nothing to judge. The run took 32 minutes, mutants and DRC the longest.

Passed
------

lock, design, bench (15 items), coverage, mutants, gatesim (24 items: the
synthesized and final netlists from three random starts and from all ones),
size, equiv, rtl (one of 25,859 compare points, ``u_packer.chunk_length[0]``,
rests on 20,000 random cycles instead of a proof), structure, crossings,
placement, macros, grid, routing, power (47.34 mW at the peak workload),
drc, lvs, corners, parasitics, electrical, sdc, constrained, exceptions and
goals.

DRC ran the flow's KLayout deck on 79 of the die's 392 windows of 10 um;
29,082 markers lie in 14 rules that stock blocks also break and are not
judged. LVS traced the GDS's metal and vias to every pin (the kit has no
device-level deck) with the SRAMs as black boxes.

The structure check first failed on 18 unread inputs, ``cp_data[22:8]`` and
``cp_data[93:91]`` (a run of the logic group alone): descriptor bits that
carry zeros, configuration value bits that no register takes, and the top's
steering fields. They are listed under ``[[allow]]`` in
signoff/upp_part.toml with that reason, and the complete run passed it.

Open
----

::

    fail hold/func/FF: -0.029176 ns (at least 0), u_writer.a_data[77]$_DFF_P_/QN to u_writer.g_mouth[1].mouth_data[77]$_DFF_P_/D; 175 of 17611 endpoints miss, by 1.527 ns in all
    fail hold/func/SS: -0.007855 ns (at least 0), ...; 7 of 17611 endpoints miss
    fail port_skew/func/SS/core_clk: 0.051472 ns (at most 0.05), u_writer.a_data[95]$_DFF_P_/CLK at 0.4644, mean 0.5159; 1 of 540 port registers over
    fail slew/func/TT: 77.13 ps (at most 60), u_grid.rd_done_half[3]$_DFF_P_/CLK; 6 of 8205 pins over
    fail drop/VDD: 0.62984 % (at most 0.5), 3.97 mV at clkbuf_1_0__f_u_writer.u_unit_gate.gated_clk_regs (94.608, 84.51)
    fail drop/VSS: 0.52143 % (at most 0.5), 3.29 mV at clkbuf_1_0__f_u_writer.u_unit_gate.gated_clk_regs (94.608, 84.78)

Hold, the clock figures and the drop are those of runs/upp_part_final_1.rst
and runs/upp_part_signoff_1.rst: nothing in the layout changed since.

Not applicable
--------------

antenna (the kit has no antenna rules), frozen and rebuilt (nothing listed),
levels (no hardened block inside), faults (none listed) and record (this run
wrote runs/signoff.csv, which later runs are compared against).

Mutant survivors that the bench does not catch, as the run printed them:
17 and 21 over all modules; 98, 102 and 104 in control logic. The bench
catches enough of both sets to pass the check.
