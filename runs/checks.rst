The project's own checks
========================

Each check that the project writes was run once on a bad input and seen to
fail. The bad inputs were made in scratch copies and are not committed.

.. list-table::
   :header-rows: 1
   :widths: 30 35 35

   * - check
     - bad input
     - what it printed
   * - bench budget bars (``tb/upp_tb_pkg.sv``)
     - the dense bar raised to 3,990 in a copy, ``test=burst`` on the
       partition
     - ``BENCH FAIL cycle 6888 test burst: dense rate 3974 below 3990 per 1000
       cycles``
   * - four-state simulation (``tests/fourstate/run.sh``)
     - the reset of the merge's holding registers removed in a copy of the
       RTL
     - ``XCHECK FAIL: 200 cycles with an unknown control output`` (``eg_valid``
       unknown)
   * - scan clocks in shift mode (``flow/common/check_scan_clocks.tcl``)
     - the shift SDC with ``set_case_analysis 1`` on the ``scan_en`` port in
       place of the scan flops' SE pins, on the placed partition
     - ``check_scan_clocks: FAIL 8040 of 8205 scan flops have no scan_clk``
   * - placement gate (``flow/common/check_place.tcl``)
     - a placed partition with buffers left off the supply nets; a mutated
       database and an SDC naming missing objects
     - every item failed; the first also found a real fault, fixed by a
       ``global_connect`` after detailed placement
   * - floorplan and scan targets (``scripts/check_floorplan.tcl``)
     - a mutated placed database; the real partition with eight chains of
       1,025 flops
     - every item failed on the mutated copy; the chain items failed on the
       real one, which led to twelve chains
   * - case freshness (``tests/gen_cases.py --check``)
     - an edited case file and a stray one
     - both reported as differing
   * - reference model tests (``model/test_upp_model.py``)
     - a broken BFP and a broken header layout
     - the tests that apply the same checks to them fail, as expected
   * - Murphi models (``model/murphi/run.sh``)
     - ten broken copies of rules
     - nine failed; the tenth failed only in a variant in which halves may
       age in any cycle, which takes 13 minutes and is not part of
       ``make model``
   * - top channel widths (``flow/upp_top/floorplan.tcl``)
     - the channel limit tightened to 11.96 um
     - the flow stopped on the 11.97 um spine
   * - scan shift simulation (``tests/scan/scan_shift.py``)
     - the placed partition's netlist with the SI pins of two flops on chains
       8 and 10 exchanged; the same netlist with one flop's SE tied low
     - ``upp_part chain 8: ends on scan_out[10]`` and
       ``SCAN FAIL chain 8 shift 664: scan_out 1, expected 0``; for the tied
       SE the trace passed and the shift failed with
       ``SCAN FAIL chain 6 shift 683: scan_out 1, expected 0``
   * - power report (``scripts/power/power_report.py``)
     - the idle case with its window marks turned into waits, the idle case
       with no cycle between its marks, and the idle run at a 2 ns clock
       against the 1 ns of the SDC (``+cases`` and ``+period_ns`` given
       with ``--bench-args``)
     - ``FAIL idle: 0 lines 'FIGURE window_start_ns' in the bench's log``,
       ``FAIL idle: window 16 to 16 ns is too short to measure`` and
       ``FAIL idle: clk toggled 8000 times in 8000 cycles``
   * - Vt mix and clock gating on the final layout
       (``flow/common/check_layout.tcl``)
     - a copy of the routed partition with every ``_R`` cell that has an
       SLVT twin swapped to it (33,916 cells) and the loads of all 98 clock
       gates moved onto the gates' clock inputs
     - ``check_layout: FAIL slvt: 75.0% of cells (44874 of 59809), 51.8% of
       cell area (4134 of 7979 um2) (limit 32% of cells)`` and
       ``check_layout: FAIL clock_gating: 0.0% of registers (0 of 8205)
       behind 0 clock gates; 8205 from the clock port, 0 from other cells, 0
       open (limit at least 90%)``
   * - partition utilization and aspect on the final layout
       (``flow/common/check_layout.tcl``)
     - a copy of the routed partition with the die widened to 300 um and
       5,000 ``BUFx2`` cells removed
     - ``check_layout: FAIL utilization: 51.76% (cells 7614, taps 167, 8
       macros 11236, over the core 36742 um2) (limit 53% +- 1)`` and
       ``check_layout: FAIL aspect: die 300.000 x 137.160 um, 2.187:1 (core
       2.016:1) (limit 2.0:1 +- 1%)``
   * - top channels on the layout (``flow/common/check_layout.tcl``)
     - a copy of the placed top with ``u_part0`` moved 0.54 um and
       ``u_part3`` 2.7 um north
     - ``check_layout: FAIL channels_between: 10 channels, widest 12.420 um
       (u_part0-u_part1)`` and ``check_layout: FAIL channels_edge: 12 edge
       channels, widest 12.150 um to the die edge (u_part3 south)``
   * - inputs of ``flow/common/check_layout.tcl``
     - the top's final database before it was built, and the partition with
       the SRAM's Liberty file alone
     - ``check_layout: FAIL inputs: build/upp_top/final.odb cannot be read``
       and ``check_layout: FAIL clock_gating: cannot be computed: no buffers
       or inverters in CHECK_LIBS``
   * - flat timing verdict (``flow/common/flat_timing.tcl`` and ``.mk``)
     - the top's synthesized netlist with the placed partition, wires
       estimated and ``FLAT_TOP_SPEF=none``, runs SS func and FF func
     - ``flat_timing: SS func FAIL setup WNS -7771.8 ps TNS -111562808.4 ps on
       85457 endpoints (77872 inside partitions, 7585 at the top)``, the hold
       line and the same at FF, then ``flat_timing: FAIL SS-func FF-func``
   * - ``scan_en`` bound (``flow/common/scan_enable_timing.tcl`` and
       ``.mk``)
     - the partition's final database with the bound cut to 1,000 ps in a
       copy of its SDC; the top's synthesized netlist before the scan swap; a
       SPEF cut short
     - ``FAIL bound missed at 8048 endpoints, worst -725.4 ps at
       u_compact.u_unit_gate.u_icg/SE``, ``FAIL 6460 flops are not scan
       flops``, ``FAIL scan_en reaches 792 of 825 clock gates' SE`` and
       ``FAIL no verdict``
   * - hand-off SDC (``flow/common/handoff_sdc.tcl``)
     - the partition's placed database, which has no clock tree
     - ``core_clk has no clock tree: 8220 of its 8220 registers get it
       through no buffer``
   * - single-RE messages and the sparse figure (``tb/upp_tb_pkg.sv``,
       ``test=sparse``)
     - the packer before dbdce11 in a copy of the repository, both levels
     - ``BENCH FAIL cycle 241376 test sparse: partition 0 message 0: 4 cycles
       without a word between its first and last word`` and ``BENCH FAIL cycle
       235545 test sparse: sparse rate 2823 below 3000 per 1000 cycles``
   * - case file format (``tb/upp_tb_pkg.sv``)
     - a case file of format 2
     - ``BENCH FAIL: ... has format 2, the bench reads 3``
