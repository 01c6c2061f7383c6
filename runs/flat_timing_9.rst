Flat timing across both levels, ninth run: the touch-up ECO's second form
=========================================================================

``make flat-timing`` (all four corner and mode runs, 2 threads each) on the
top's final database after the touch-up ECO in its second form
(runs/upp_top_touchup_2.rst) and the signed-off partition
(runs/upp_part_eco_4.rst), with the budgets on the top registers' reference as
in runs/flat_timing_5.rst. Every loaded driver was annotated (518,789
drivers; 5,417 drive no load).

::

    flat_timing: SS func port budgets count from u_eg_merge0.hold_q[142]$_DFF_P_/CLK (878.4 ps; top registers' mean 878.4 ps)
    flat_timing: SS func setup WNS -61.0 TNS -583.8 count 20 hold WNS -20.0 TNS -35.2 count 2 (ps)
    flat_timing: FF func setup WNS 0.0 TNS 0.0 count 0 hold WNS -28.2 TNS -132.4 count 19 (ps)
    flat_timing: SS shift setup WNS 0.0 TNS 0.0 count 0 hold WNS -20.0 TNS -35.2 count 2 (ps)
    flat_timing: FF shift setup WNS 0.0 TNS 0.0 count 0 hold WNS -28.2 TNS -132.4 count 19 (ps)

.. list-table::
   :header-rows: 1

   * - figure
     - second form, flat
     - second form, sign-off (top alone)
     - first form, flat (runs/flat_timing_8.rst)
   * - SS setup, top endpoints
     - met
     - -0.26 ps, 1 endpoint (``eg_ready[2]``)
     - -6.1 ps, 2 endpoints
   * - SS setup inside partitions
     - -61.0 ps, 20 endpoints, scan-in paths (``scan_in[93]``, ``[85]``,
       ``[1]``)
     - (read at the partitions' pins: met)
     - -61.5 ps, 21 endpoints
   * - SS hold
     - -20.0 ps at the top, 2 endpoints; met inside
     - -23.3 ps (``bf_data[991]`` into ``u_bf_skid7.skid_q[95]``)
     - -26.4 ps at the top, 2 endpoints
   * - FF hold
     - -28.2 ps at the top, 17 endpoints (``bf_data[991]``, then
       ``g_pin_copy[0].word_q[92]`` into ``cp_drop[1]`` at -12.1 ps and
       ``bf_data[688]`` into ``u_bf_skid5`` at -12.0 ps); -10.4 ps inside, 2
       (``u_part6/skid_word[26]`` from ``u_bf_skid6.out_data[26]``)
     - -26.7 ps, 16 endpoints
     - -29.1 ps at the top, 5 endpoints; -9.2 ps inside, 3

The top registers' clock arrivals moved by the touch-up's sizing of the port
registers' leaves: at SS they span 817.9 to 963.7 ps around a mean of
878.4 ps, and at FF 499.8 to 602.1 ps around 543.0 ps (first form: means
879.4 and 543.7 ps); the partitions' clock entries are unchanged (mean 470.7
and 300.9 ps). Flat timing reads the top's misses within 3.3 ps of sign-off.
The new hold misses into ``cp_drop`` at FF launch from the pin register copy
and capture on the late leaves that the route left late
(runs/upp_top_touchup_2.rst). The hold miss inside ``u_part6`` at FF is the
first form's endpoint, 1.2 ps worse; the scan-in setup misses inside the
partitions are unchanged. Neither level meets flat timing.
