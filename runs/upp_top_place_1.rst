Top, first placement with a stand-in partition
==============================================

``make top-place`` through detailed placement, with a stand-in abstract of the
partition (252 x 126 um, the partition's pin order on the south edge, M6 power
pins, Liberty arcs at the 500 ps boundary budget). The figures are estimates,
because the partition's own views did not exist yet. The run took 6 minutes on
8 threads.

.. list-table::
   :header-rows: 1

   * - figure
     - result
   * - top cells after synthesis
     - 17,455 (6,172 flops, 41 clock gates)
   * - placed standard cells
     - 33,007, 4,027 um2
   * - worst setup slack
     - -1,761 ps (``scan_en`` to about 6,200 loads)
   * - worst into a partition pin
     - -83 ps
   * - hold
     - +40.6 ps
   * - channels
     - spine 11.970 um, column gaps 11.952 um

``scan_en`` was buffered as a chain at placement and needs a tree. The
routability-driven placer reported 42% of routing tiles overflowed, and a
global route alone was stopped at its 13th of 50 iterations, so congestion at
the top is not known yet. The partition then grew to 274.32 x 137.16 um, so the
top's outline must be derived again.
