Top: second complete sign-off run
=================================

``signoff run signoff/upp_top.toml -j 8 --out build/signoff/upp_top`` on the
top of runs/upp_top_route_3.rst, with the partition's views from its own build
(runs/upp_part_signoff_2.rst), every group. It took 1 h 20 min, 74 minutes of
it the DRC deck. Verdict::

    SIGNOFF FAIL upp_top (not signed off): 24 passed; failed: record; open: ir, slack, clocks, electrical, levels; not applicable: frozen, antenna, rebuilt, faults

The only failed check is ``record``: runs/signoff.csv still held the first
run's figures for setup, hold and wire length, and this run was started
without ``--record``. A run of the slack and routing groups with ``--record``
then wrote the new figures (below). Every other miss is on the pending list.

Passed
------

lock, design, bench, coverage, mutants, gatesim, size, equiv, rtl, structure,
crossings, placement, macros, grid, routing, power (397.4 mW at the peak
workload), drc, lvs, corners, parasitics, sdc, constrained, exceptions and
goals. DRC ran on 713 of the die's 3,565 windows with the new M8 and M9 straps
and passed; 640,509 markers lie in 18 rules that stock blocks also break and
are not judged. Clock slew, 203 ps on 148 pins in the first run, now passes.

Open
----

::

    fail setup/func/SS: -0.071771 ns (at least 0), u_cp_steer.word_q[70]$_DFF_P_/QN to u_cp_steer.g_column[0].data_q[70]$_DFF_P_/D; 30 of 14337 endpoints miss, by 0.8137 ns in all
    fail output_setup/func/SS: -0.23855 ns (at least 0), u_part6/scan_out[0] to scan_out[72]; 73 of 1183 endpoints miss, by 6.599 ns in all
    fail hold/func/SS: -0.13457 ns (at least 0), scan_in[92] to u_part7/scan_in[8]; 1433 of 14337 endpoints miss, by 44.4 ns in all
    fail hold/func/FF: -0.11858 ns (at least 0), scan_in[92] to u_part7/scan_in[8]; 3324 of 14337 endpoints miss, by 98.93 ns in all
    fail slew/func/SS: 284 pins over; worst _13601_/A2 0.5145 ns (at most 0.32), u_bf_skid0.skid_q[141]$_DFF_P_/D 0.5145 ns (at most 0.32)
    fail capacitance/func/SS: 1 pins over; worst _18173_/Y 23.93 fF (at most 23.04)
    fail port_skew/func/SS/core_clk: 0.095686 ns (at most 0.05), u_cp_steer.return_q[5]$_SDFF_PN0_/CLK at 0.9373, mean 0.8416; 195 of 3620 port registers over
    fail drop/VSS: 2.003 % (at most 1.9), 12.6 mV at u_part3 (431.784, 80.217)
    fail drop/VDD: 2.0192 % (at most 1.9), 12.7 mV at u_part2 (431.784, 225.267)

Shift mode gives the same hold figures. ``levels`` stays open because the
partition's own run is open.

.. list-table::
   :header-rows: 1

   * - figure
     - runs/upp_top_signoff_1.rst
     - this run
   * - register setup at SS
     - -184.5 ps, 98 endpoints
     - -71.8 ps, 30 endpoints
   * - output setup at SS
     - -181.7 ps, 74 endpoints
     - -238.6 ps, 73 endpoints
   * - hold at SS; endpoints at FF
     - -83.2 ps; 3,142
     - -134.6 ps; 3,324
   * - pins over the slew limit at SS
     - 527, worst 771 ps
     - 284, worst 515 ps
   * - clock slew at TT
     - 202.7 ps on 148 pins
     - passes
   * - port skew at SS
     - 72.1 ps, 567 registers
     - 95.7 ps, 195 registers
   * - static drop, VDD and VSS
     - 3.20%, 3.09%
     - 2.02%, 2.00%

- Register setup: the beamformer input wires were repaired on the global
  routes. The rest is the decoder's column-0 data path, which was already
  short in the flow's reports.
- Output setup and hold: see runs/upp_top_cts_4.rst. The partitions' scan
  outputs leave their chains 275 ps from the port inside the partition, and
  the partitions' inputs ask for up to 233 ps of hold at FF. Both are fixed
  in the partition. Hold was repaired on this top only after its tree.
- Slew: the remaining pins are data pins of the decoder's word and column
  registers and the skid registers, on routed wires. Design repair ran on the
  global routes only.
- Port skew: fewer registers are over the limit, but the decoder's return
  registers now come 96 ps after the mean. A leaf split adds one stage to
  every load of a slow net, and whether these registers are behind one was
  not traced.
- Drop: runs/upp_top_ir_1.rst.

The project's own checks on this top: ``make power-report-top`` passes (idle
cells 13.9% of burst cells, quarter load 29.5% of burst; burst 263.6 mW, peak
399.2 mW at SS with the SRAM estimates), ``make scan-sim-top`` passes (106
chains, 71,812 scan flops), and ``make layout-check-top`` passes (SLVT 0%,
97.1% of registers behind clock gates, channels at most 11.880 um).
