Partition, first placement
==========================

``make part-place`` on the full RTL: synthesis, floorplan (274.32 x 137.16 um,
eight SRAMs as four facing pairs on the north edge, every port on the south
edge), scan flops swapped in, global and detailed placement, on 8 threads.
Stage times were 1:25 for synthesis, 1:03 for the floorplan, 2:40 for global
placement, 0:55 for resizing and 1:06 for detailed placement.

Timing is read with the sign-off function-mode SDC at the slow corner: 5%
derates on cells and nets, 10% on the SRAM, 30 ps setup uncertainty, port
budgets of 500 ps, ideal clocks and placement parasitics.

.. list-table::
   :header-rows: 1

   * - figure
     - result
   * - WNS
     - +29.8 ps
   * - TNS
     - 0
   * - utilization after placement
     - 49.5%

The worst twenty paths all start at the port copy of the reset
(``rst_unit_q[0]``) and end in the BFP's exponent backlog and in clock-gate
enables, with 12 to 14 cells of logic. The clock tree is not built yet, so
skew and insertion delay are not in these figures.

The supply check on the placed database caught buffers from placement that
had no supply connection. A ``global_connect`` after detailed placement fixed
it. The chain check failed at this run on eight chains of 1,025 flops, which
led to twelve chains.
