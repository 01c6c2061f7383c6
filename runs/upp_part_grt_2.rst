upp_part run 2: scan bands, boundary hold budgets and upper-layer clocks, to global route
=========================================================================================

The first partition (runs/upp_part_signoff_2.rst, runs/upp_top_signoff_2.rst)
left four things that only a rebuild could change: its scan chains ended far
from their ports (chain 0 at the SRAM channel mouth, 275 ps from
``scan_out[0]``), its views asked up to 233 ps of hold at their inputs at FF,
its routed clock nets ran 55% of their 24,510 um on M2 and M3 (5,626 and 7,828
um, against the tree's M5 estimate), and a clock buffer in an SRAM channel read
0.63% of drop. Run 2 went from synthesis to global route with ``make
part-grt`` on 8 threads and these changes:

- Scan chains are cut into horizontal bands (``SCAN_LAYOUT = bands``) and each
  runs north to south, ending at the east end of its band's southern row, near
  the scan ports at the east end of the south edge. Chain 0 now ends at
  ``eg_data[127]``; chains hold 683 or 684 flops.
- The flow's SDC lets inputs change 50 ps before the mean clock arrival and
  asks outputs to hold 25 ps after it.
- Clock nets route on M4 to M6 (``pre_global_route.tcl``).
- Clock buffers more than 3 um from an M5 strap move beside it after the tree,
  before legal placement: 40 moved.

Clock tree
----------

::

    [INFO FLW-9518] 15 ungated port registers 37.5 to 44.3 ps from the mean, 17 padding stages of 25.2 ps, 2 taken out.
    [INFO FLW-9512] Round 3: mean arrival 573.5 ps; port registers early on 0 nets, late on 0.
    [INFO FLW-9514] 541 of 541 port registers within 25 ps of the mean arrival at both corners.
    [INFO FLW-9516] u_grid.g_sram[0].u_sram.u_ram/clk arrives 541.0 ps after the clock edge, -32.5 ps from the mean, slew 56.6 ps.
    [INFO FLW-9608] 40 clock buffers moved beside the M5 straps.

The repair after the tree met setup (+20.0 ps, its margin) but not hold: it
started at -133.8 ps on 6,057 endpoints and stopped at -61.5 ps. The worst
endpoints are scan inputs where a band's chain passes from one unit's clock
branch to another's, such as ``u_compact.ring[408]`` (clocked at 257 ps at FF)
into ``u_bfp.backlog[416]/SI`` (384 ps). A probe of the tree database at FF
with placement estimates (not committed) counted 224 endpoints under zero,
146 of them scan inputs.

Global route
------------

The repair on the global routes took hold from -57 ps to +7.9 ps on 1,281
endpoints, with its 10 ps margin.

.. list-table::
   :header-rows: 1

   * - figure
     - run 1
     - run 2
   * - overflow
     - 0
     - 0
   * - wire
     - 
     - 508,542 um (M2 28.3%, M3 26.5% of resources)
   * - setup, SS and FF together
     - +21.0 ps
     - -10.2 ps on 9 endpoints, the ``skid_word`` registers behind ``bf_data``
   * - hold
     - +8.8 ps (FF)
     - +7.9 ps
   * - design area (cells, taps and SRAMs over the core)
     - 52.8%
     - 52.9% (19,431 um2)

The setup miss is the price of the input hold budget on those inputs: their
hold buffers, sized for 50 ps at FF, take about twice that at SS, and the
input's 500 ps budget leaves the ``skid_word`` path 10 ps short.
