upp_part final stage, views and hold ECO, run 1
===============================================

The routed partition (runs/upp_part_route_1.rst, zero violations) went through
the stock fill and final report, and ``make part-views`` wrote its abstract and
one Liberty view per corner, each in its own session, from an SDC without a
driving cell on the clock port. The GDS was streamed with the SRAMs' layouts
merged.

Figures of the flow's final report, which times SS and FF in one session with
the SPEF read once:

.. list-table::
   :header-rows: 1

   * - figure
     - value
   * - worst setup
     - +27.4 ps, no failing endpoint
   * - worst hold
     - -30.7 ps, 256 failing endpoints, TNS -1.91 ns
   * - standard cells (taps included, fill excluded)
     - 65,552, of which 14,295 timing repair and 2,043 clock buffers and inverters
   * - utilization (cells, taps and SRAMs over the core)
     - 52.75%
   * - SLVT share of cells, flops behind gates (``make layout-check-part``)
     - 18.3%, 98.0%
   * - aspect ratio of the die
     - 2.000 : 1

The hold misses are on the writer's mouth registers (``u_writer.g_mouth[*].
mouth_data``) and the SRAMs' write data, where the mouth clock branch is
clocked up to 150 ps after the registers that feed it. The clock tree was
judged at global route with estimated wires, where hold read +8.8 ps at FF.

Views
-----

The slow view gives 566 ps of insertion delay (``max_clock_tree_path``) and
599 ps from ``clk`` to ``eg_data`` at the smallest load; the fast view 346 and
356 ps. The input hold arcs are 366 ps at SS and 234 ps at FF. These figures
set the top's clock feeds (runs/upp_top_cts_2.rst).

Hold ECO
--------

``make part-eco`` reads the routed database with parasitics extracted from it,
adds clock buffers where routed leaf nets overshoot the clock slew, moves clock
buffers beside the M5 straps, and repairs hold with every placed cell locked.
The repair met hold at both corners with 259 buffers::

    [INFO RSZ-0046] Found 1613 endpoints with hold violations.
          0 |  0 |   0 | 0 | +0.0% | -29.176 | -2149.540 | u_writer.g_mouth[1].mouth_data[77]
        370 |  0 | 254 | 0 | +0.1% |   0.118 |     0.000 | u_grid.g_sram[3].u_sram.u_ram/wd_in[99]

The incremental detailed route did not converge. It rerouted 2,074 nets, then
stopped on a pin without access (DRT-1231) and, on the second attempt with the
``scan_en`` net rerouted as well, held at 1,764 violations from its ninth iteration to its last (the
67th), 530 of them M1 spacing and 948 M2 spacing. M1 violations
point at the placement of the moved clock buffers rather than at routing. The
ECO database is kept out of the final stage, so the GDS and views above come
from the clean route and carry the hold misses.

Not checked
-----------

Sign-off's own timing, which reads each corner in a session of its own, is
recorded in runs/upp_part_signoff_1.rst. IR drop, DRC and LVS on this GDS had not
run when this record was written.
