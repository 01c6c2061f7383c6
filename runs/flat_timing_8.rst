Flat timing across both levels, eighth run: the touch-up ECO's top
==================================================================

``make flat-timing FLAT_OUT=build/flat_timing_s14`` (all four corner and mode
runs, 2 threads each) on the top's final database after the touch-up ECO's
first round (runs/upp_top_touchup_1.rst) and the signed-off partition
(runs/upp_part_eco_4.rst), with the budgets on the top registers' reference as
in runs/flat_timing_5.rst. Every loaded driver was annotated (518,773 drivers;
5,417 drive no load).

::

    flat_timing: SS func port budgets count from u_eg_merge2.skid_data_q[43]$_DFF_P_/CLK (879.4 ps; top registers' mean 879.4 ps)
    flat_timing: SS func setup WNS -61.5 TNS -614.2 count 23 hold WNS -26.4 TNS -47.7 count 2 (ps)
    flat_timing: FF func setup WNS 0.0 TNS 0.0 count 0 hold WNS -29.1 TNS -78.6 count 8 (ps)
    flat_timing: SS shift setup WNS 0.0 TNS 0.0 count 0 hold WNS -26.4 TNS -47.7 count 2 (ps)
    flat_timing: FF shift setup WNS 0.0 TNS 0.0 count 0 hold WNS -29.1 TNS -78.6 count 8 (ps)

.. list-table::
   :header-rows: 1

   * - figure
     - touch-up, flat
     - touch-up, sign-off (top alone)
     - seventh attempt, flat (runs/flat_timing_7.rst)
   * - SS setup, top endpoints
     - -6.1 ps, 2 endpoints (``eg_ready[1]`` into ``_21671_``'s gating check)
     - -7.5 ps, 2 endpoints, the same path
     - -32.1 ps, 7 endpoints
   * - SS setup inside partitions
     - -61.5 ps, 21 endpoints, scan-in paths (``scan_in[93]``, ``[1]``,
       ``[85]``)
     - (read at the partitions' pins: met)
     - -61.6 ps, 21 endpoints
   * - SS hold
     - -26.4 ps at the top, 2 endpoints; met inside
     - -25.3 ps (``bf_data[991]`` into ``u_bf_skid7.skid_q[95]``)
     - -19.5 ps at the top, 2 endpoints
   * - FF hold
     - -29.1 ps at the top, 5 endpoints; -9.2 ps inside, 3
       (``u_part6/skid_word[26]`` from ``u_bf_skid6.out_data[26]``)
     - -29.3 ps, 5 endpoints
     - -22.5 ps at the top, 30; -6.9 ps inside, 3

The touch-up changed no clock and no partition pin's data path but the top's
own: the clock arrivals are those of the seventh attempt (top registers' mean
879.4 ps at SS, 543.7 ps at FF; partitions' clock entries 470.7 and
300.8 ps). Flat timing reads the top's misses within 1.5 ps of sign-off. The
worst of the three hold misses inside ``u_part6`` and ``u_part0`` at FF is
the same endpoint as on the seventh attempt, 2.3 ps worse; the scan-in setup misses
inside the partitions are unchanged. Neither level meets flat timing.
