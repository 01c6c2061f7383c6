Flat timing across both levels, eleventh run: the top on the packer change's partition
======================================================================================

``make flat-timing`` (all four corner and mode runs, 2 threads each) on the
top's final database after the touch-up's third round
(runs/upp_top_touchup_5.rst) and the partition's final database of
runs/upp_part_route_4.rst, with the budgets on the top registers' reference
as in runs/flat_timing_5.rst. Every loaded driver was annotated (530,477
drivers; 5,339 drive no load).

::

    flat_timing: SS func port budgets count from u_eg_merge0.hold_q[107]$_DFF_P_/CLK (890.0 ps; top registers' mean 890.0 ps)
    flat_timing: SS func setup WNS -58.4 TNS -404.5 count 29 hold WNS 0.0 TNS 0.0 count 0 (ps)
    flat_timing: FF func port budgets count from u_bf_skid7.out_valid$_SDFFE_PN0P_/CLK (549.2 ps; top registers' mean 549.2 ps)
    flat_timing: FF func setup WNS 0.0 TNS 0.0 count 0 hold WNS 0.0 TNS 0.0 count 0 (ps)
    flat_timing: SS shift setup WNS 0.0 TNS 0.0 count 0 hold WNS 0.0 TNS 0.0 count 0 (ps)
    flat_timing: FF shift setup WNS 0.0 TNS 0.0 count 0 hold WNS 0.0 TNS 0.0 count 0 (ps)

.. list-table::
   :header-rows: 1

   * - figure
     - this run
     - the earlier partition's top (runs/flat_timing_10.rst)
   * - SS setup, top endpoints
     - met
     - met
   * - SS setup inside partitions
     - -58.4 ps, 29 endpoints; the five paths in the report start at
       ``scan_in[48]``, ``[59]``, ``[47]``, ``[53]`` and ``[52]``
     - -61.2 ps, 20 endpoints, scan-in paths
   * - SS hold
     - met at the top and inside
     - met at the top and inside
   * - FF hold
     - met at the top and inside
     - met at the top; -10.3 ps inside, 2 endpoints
   * - top registers' clock arrival, SS
     - 851.9 to 972.5 ps, mean 890.0 ps
     - 817.9 to 963.7 ps, mean 878.4 ps
   * - top registers' clock arrival, FF
     - 522.7 to 611.7 ps, mean 549.2 ps
     - 499.8 to 592.5 ps, mean 542.9 ps
   * - partitions' clock entries, mean at SS and FF
     - 473.4 and 302.2 ps (433.3 to 520.7 ps at SS)
     - 470.9 and 301.0 ps

Every top endpoint meets flat timing at both corners, and hold is met inside
the partitions as well. The one miss left is SS setup inside the partitions
in the functional mode. The report lists only the worst paths, and the five
failing ones in it run from the top's ``scan_in`` ports to partition
registers: the slow transition at the partition's pin, which its Liberty view
cannot show (runs/flat_timing_5.rst). The other 24 failing endpoints are
counted but not listed, so their start points were not read. Neither level
meets flat timing inside the partitions.
