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
