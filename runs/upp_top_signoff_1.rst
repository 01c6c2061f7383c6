Top: first complete sign-off run
================================

``signoff run signoff/upp_top.toml -j 6 --record`` on the top of
runs/upp_top_route_2.rst, with the partition's views from its own build
(runs/upp_part_signoff_2.rst), every group. It took 1 h 40 min, 89 minutes of
it the DRC deck. Verdict::

    SIGNOFF FAIL upp_top (not signed off): 24 passed; failed: ir, slack, clocks, electrical; open: levels; not applicable: frozen, antenna, rebuilt, faults, record

The four failing checks got their signoff/pending rows while this run was
going; a run of those four groups alone then read them as open (below).

Passed
------

lock, design, bench, coverage, mutants, gatesim, size, equiv, rtl, structure,
crossings, placement, macros, grid, routing, power (397.3 mW at the peak
workload, each partition counted with the 47.34 mW of its own run), drc, lvs,
corners, parasitics, sdc, constrained, exceptions and goals. The partitions
are timed by their Liberty views and traced to their pins by LVS, not checked
inside. DRC ran on 713 of the die's 3,565 windows; 499,485 markers lie in 18
rules that stock blocks also break and are not judged.

Failed
------

::

    fail setup/func/SS: -0.18448 ns (at least 0), bf_data[445] to u_bf_skid3.skid_q[61]$_DFF_P_/D; 98 of 14337 endpoints miss, by 4.06 ns in all
    fail output_setup/func/SS: -0.18165 ns (at least 0), u_part6/scan_out[0] to scan_out[72]; 74 of 1183 endpoints miss, by 6.284 ns in all
    fail hold/func/SS: -0.083231 ns (at least 0), scan_in[92] to u_part7/scan_in[8]; 1491 of 14337 endpoints miss, by 24.03 ns in all
    fail hold/func/FF: -0.076023 ns (at least 0), scan_in[92] to u_part7/scan_in[8]; 3142 of 14337 endpoints miss, by 92.27 ns in all
    fail slew/func/SS: 527 pins over; worst hold7028/A 0.7714 ns (at most 0.32), u_cp_steer.part_valid[0]$_SDFF_PN0_/D 0.7052 ns (at most 0.32)
    fail capacitance/func/SS: 1 pins over; worst _18173_/Y 27.59 fF (at most 23.04)
    fail port_skew/func/SS/core_clk: 0.072147 ns (at most 0.05), u_bf_skid3.skid_q[126]$_DFF_P_/CLK at 0.9278, mean 0.8557; 567 of 3620 port registers over
    fail slew/func/TT: 202.68 ps (at most 60), u_cp_steer.column_enable_q[1]$_SDFF_PN0_/CLK; 148 of 6172 pins over
    fail drop/VSS: 3.0856 % (at most 1.9), 19.4 mV at u_part4 (717.768, 224.883)
    fail drop/VDD: 3.2024 % (at most 1.9), 20.2 mV at u_part2 (431.784, 225.267)

Shift mode gives the same hold figures as func. Setup holds at FF and TT
except 14 scan outputs at TT (-46.8 ps).

- Setup, slew and capacitance: no design repair ran after the top's own
  clock-tree edits, and none on routed wires (diagnosis in
  runs/upp_top_route_2.rst).
- Hold: the top was not repaired for hold after the clock tree's repair; the
  worst paths run from scan and data ports and from top registers into the
  partitions' pins, where the partitions' inputs need hold against a clock
  that reaches their registers 566 ps after their pins at SS.
- Port skew and clock slew: the port registers sit on branches behind the
  spine's delay stages and the partition feeds at up to 72 ps from the mean,
  and 148 register clock pins see 203 ps of slew at TT, the worst on the
  decoder's column registers.
- Static drop: 3.2% at the partitions' supply pins against the top's 1.9%,
  fed at the 528 bump points of signoff/upp_top_bumps.toml; the drop is
  largest at the partitions in the middle columns.

Open
----

``levels`` reads the partition's own run, which is open, not passed::

    fail upp_part: build/signoff/upp_part/report.json says OPEN [open: listed at the block's level]

Not applicable: antenna (the kit has no antenna rules), frozen and rebuilt
(nothing listed), faults (none listed) and record (this run wrote the top's
rows of runs/signoff.csv).

Mutant survivors that the bench does not catch, as printed: 4 and 26 over all
modules, 106 in control logic; the bench catches enough of both sets to pass.

Pending rows
------------

``signoff run signoff/upp_top.toml --only slack,electrical,clocks,ir -j 4``
after the rows were written read all four as open, with the same figures::

    SIGNOFF PARTIAL upp_top (not signed off): 0 passed; open: ir, slack, clocks, electrical; ...
