Flat timing across both levels, second run
==========================================

``make flat-timing`` as in runs/flat_timing_1.rst, on the top of
runs/upp_top_route_3.rst and the same partition. Every loaded driver was
annotated (512,964 drivers; 5,483 without a load are left out).

.. list-table::
   :header-rows: 1

   * - corner, mode
     - setup WNS
     - setup TNS, endpoints
     - hold WNS
     - hold TNS, endpoints
   * - SS, func
     - -152.7 ps
     - -6.74 ns, 169
     - -111.3 ps
     - -50.9 ns, 1,355
   * - FF, func
     - met
     - 
     - -132.9 ps
     - -167.0 ns, 5,029
   * - SS, shift
     - met
     - 
     - -111.3 ps
     - -50.9 ns, 1,355
   * - FF, shift
     - met
     - 
     - -132.9 ps
     - -167.0 ns, 5,029

Against the first run, setup improved from -294.5 ps and hold worsened from
-61.7 ps (SS) and -94.0 ps (FF), as in sign-off, since hold was repaired on
this top only after its clock tree. Most hold misses end inside the partitions
(1,347 of 1,355 endpoints at SS, 3,913 of 5,029 at FF); where they start was
not traced in this run. The clock reaches the top's registers at 895.5 ps on
average at SS and the partitions' registers at 1,022.0 ps, 126.5 ps later.
As before, port paths count from the mean of every register in the flat
netlist, so their figures are not sign-off's.
