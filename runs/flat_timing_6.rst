Flat timing across both levels, sixth run: the sixth ECO attempt's top
======================================================================

``make flat-timing FLAT_OUT=build/flat_timing_s12`` (all four corner and mode
runs, 2 threads each) on the top's final database of the sixth ECO attempt
(runs/upp_top_eco_4.rst) and the signed-off partition (runs/upp_part_eco_4.rst),
with the budgets on the top registers' reference as in runs/flat_timing_5.rst.
Every loaded driver was annotated.

::

    flat_timing: SS func port budgets count from u_eg_merge2.skid_data_q[191]$_DFF_P_/CLK (803.5 ps; top registers' mean 803.5 ps)
    flat_timing: SS func setup WNS -40.6 TNS -197.6 count 14 hold WNS -25.6 TNS -117.5 count 34 (ps)
    flat_timing: FF func setup WNS 0.0 TNS 0.0 count 0 hold WNS -44.9 TNS -21940.8 count 1211 (ps)
    flat_timing: SS shift setup WNS 0.0 TNS 0.0 count 0 hold WNS -25.6 TNS -117.5 count 34 (ps)
    flat_timing: FF shift setup WNS 0.0 TNS 0.0 count 0 hold WNS -44.9 TNS -21940.8 count 1211 (ps)

.. list-table::
   :header-rows: 1

   * - figure
     - sixth attempt, flat
     - sixth attempt, sign-off (top alone)
     - fourth attempt, flat (runs/flat_timing_5.rst)
   * - SS setup, top endpoints
     - -18.5 ps, 7 endpoints (``cp_data[0]`` into ``g_pin_copy[3]``, scan
       outputs)
     - -17.5 ps at ``g_pin_copy[3].word_q[0]``, -10.3 ps at ``scan_out[23]``
     - -70.9 ps at ``scan_out[6]``
   * - SS setup inside partitions
     - -40.6 ps, 7 endpoints, scan-in paths into ``u_part2`` and ``u_part3``
     - (read at the partitions' pins: met)
     - -69.0 ps, 11 endpoints
   * - SS hold
     - -25.6 ps at the top, -15.5 ps inside
     - -22.0 ps (``cp_valid`` into ``word_valid_q``)
     - -4.6 and -7.7 ps
   * - FF hold
     - -27.3 ps at the top, 22 endpoints; -44.9 ps inside, 1,189
       (``u_part0/skid_word[40]`` from ``u_bf_skid0.out_data[40]``)
     - -25.4 ps, 244 endpoints, most at the first pair's ``bf_*`` pins
     - -14.6 ps at the top, -42.5 ps inside, 1,097

The scan outputs and the clock gate enables are mended flat too. The hold
inside the first pair at FF is the feed's lateness that sign-off reads at the
pins (runs/upp_top_eco_4.rst), 20 ps worse inside, as in the fifth run. The
scan-in setup inside ``u_part2`` and ``u_part3`` is the slow transition at the
pin that the partition's Liberty view cannot show, 28 ps less than on the
fourth attempt. Neither level meets flat timing.
