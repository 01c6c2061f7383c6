Flat timing across both levels, tenth run: the touch-up ECO's third form
========================================================================

``make flat-timing`` (all four corner and mode runs, 2 threads each) on the
top's final database after the touch-up ECO in its third form, two rounds and
the clock buffer swaps (runs/upp_top_touchup_3.rst), and the signed-off
partition (runs/upp_part_eco_4.rst), with the budgets on the top registers'
reference as in runs/flat_timing_5.rst. Every loaded driver was annotated
(518,835 drivers; 5,417 drive no load).

::

    flat_timing: SS func port budgets count from u_eg_merge0.hold_q[142]$_DFF_P_/CLK (878.4 ps; top registers' mean 878.4 ps)
    flat_timing: SS func setup WNS -61.2 TNS -582.2 count 20 hold WNS 0.0 TNS 0.0 count 0 (ps)
    flat_timing: FF func setup WNS 0.0 TNS 0.0 count 0 hold WNS -10.3 TNS -20.3 count 2 (ps)
    flat_timing: SS shift setup WNS 0.0 TNS 0.0 count 0 hold WNS 0.0 TNS 0.0 count 0 (ps)
    flat_timing: FF shift setup WNS 0.0 TNS 0.0 count 0 hold WNS -10.3 TNS -20.3 count 2 (ps)

.. list-table::
   :header-rows: 1

   * - figure
     - third form, flat
     - third form, sign-off (top alone, run ``upp_top_X``)
     - second form, flat (runs/flat_timing_9.rst)
   * - SS setup, top endpoints
     - met
     - +5.8 ps
     - met
   * - SS setup inside partitions
     - -61.2 ps, 20 endpoints, scan-in paths (``scan_in[93]``, ``[85]``,
       ``[1]``)
     - (read at the partitions' pins: met)
     - -61.0 ps, 20 endpoints
   * - SS hold
     - met at the top and inside
     - +8.9 ps
     - -20.0 ps at the top, 2 endpoints
   * - FF hold
     - met at the top; -10.3 ps inside, 2 endpoints
       (``u_part6/skid_word[26]`` and ``[176]`` from
       ``u_bf_skid6.out_data[26]``)
     - +2.1 ps
     - -28.2 ps at the top, 17 endpoints; -10.4 ps inside, 2

The clock arrivals at the top registers are as in the second form (SS: 817.9
to 963.7 ps around a mean of 878.4 ps; FF: 499.8 to 592.5 ps around 542.9 ps),
and the partitions' clock entries too (mean 470.9 and 301.0 ps). Every top
endpoint now meets flat timing at both corners, as sign-off reads the top
alone. The two misses left are inside the partitions and are the second
form's: the hold miss inside ``u_part6`` at FF, 0.1 ps better, and the
scan-in setup misses at SS, a slow transition at the partition's pin that its
Liberty view cannot show (runs/flat_timing_5.rst). Neither level meets flat
timing inside the partitions.
