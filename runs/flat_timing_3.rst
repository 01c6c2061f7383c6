Flat timing across both levels, third run
=========================================

``make flat-timing`` as in runs/flat_timing_1.rst, on the v6 top
(runs/upp_top_route_4.rst) and the signed-off partition
(runs/upp_part_eco_4.rst). Every loaded driver was annotated::

    flat_timing: SS func annotation: 516025 drivers, unannotated 0 in partitions, 0 on boundary nets, 0 at the top, 5414 without load (0.000% counted)
    flat_timing: SS func clock arrival at top registers: min 757.1 mean 806.3 max 911.6 (6460 pins)
    flat_timing: SS func clock arrival at partition registers: min 864.0 mean 949.8 max 1003.6 (65704 pins)

.. list-table::
   :header-rows: 1

   * - corner, mode
     - setup WNS
     - setup TNS, endpoints
     - hold WNS
     - hold TNS, endpoints
     - second run (runs/flat_timing_2.rst)
   * - SS, func
     - -199.6 ps
     - -43.0 ns, 730
     - -27.1 ps
     - -36.7 ps, 3
     - setup -152.7 ps, hold -111.3 ps
   * - FF, func
     - met
     - 
     - -41.2 ps
     - -19.6 ns, 1,335
     - hold -132.9 ps
   * - SS, shift
     - met
     - 
     - -27.1 ps
     - -36.7 ps, 3
     - hold -111.3 ps
   * - FF, shift
     - met
     - 
     - -41.2 ps
     - -19.6 ns, 1,335
     - hold -132.9 ps

Hold at FF ends inside the partitions at 1,131 endpoints (worst -41.2 ps)
and at the top at 204 (worst -37.4 ps); sign-off of the top alone read -37.4
ps at FF on 560 endpoints. The worst setup paths in functional mode start at
``scan_in`` ports and end at the scan-in pins of the first flops of partition
chains (``scan_in[34]`` to ``u_part2/u_writer.g_mouth[0].mouth_data[24]``,
-199.6 ps), with the functional input budget on ``scan_in``; the flat SDC
(``flow/common/flat_timing.sdc``) does not hold the flops' scan enables, and
its port delays count from its own reference, not sign-off's, so these setup
figures and sign-off's (-54.7 ps) are not comparable. Reading the flat run's
port figures against sign-off's reference, as asked, has not been done.
