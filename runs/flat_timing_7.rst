Flat timing across both levels, seventh run: the seventh ECO attempt's top
==========================================================================

``make flat-timing FLAT_OUT=build/flat_timing_s13`` (all four corner and mode
runs, 2 threads each) on the top's final database of the seventh ECO attempt
(runs/upp_top_eco_5.rst) and the signed-off partition (runs/upp_part_eco_4.rst),
with the budgets on the top registers' reference as in runs/flat_timing_5.rst.
Every loaded driver was annotated (518,646 drivers; 5,417 drive no load).

::

    flat_timing: SS func port budgets count from u_eg_merge0.hold_q[166]$_DFF_P_/CLK (879.6 ps; top registers' mean 879.6 ps)
    flat_timing: SS func setup WNS -61.6 TNS -679.8 count 28 hold WNS -19.5 TNS -35.2 count 2 (ps)
    flat_timing: FF func setup WNS 0.0 TNS 0.0 count 0 hold WNS -22.5 TNS -250.4 count 33 (ps)
    flat_timing: SS shift setup WNS 0.0 TNS 0.0 count 0 hold WNS -19.5 TNS -35.2 count 2 (ps)
    flat_timing: FF shift setup WNS 0.0 TNS 0.0 count 0 hold WNS -22.5 TNS -250.4 count 33 (ps)

.. list-table::
   :header-rows: 1

   * - figure
     - seventh attempt, flat
     - seventh attempt, sign-off (top alone)
     - sixth attempt, flat (runs/flat_timing_6.rst)
   * - SS setup, top endpoints
     - -32.1 ps, 7 endpoints (``cp_data[0]`` into ``g_pin_copy[3]``, then
       ``scan_out[83]``, two ``bf_data`` inputs and ``eg_ready[1]``'s gate)
     - -33.4 ps at ``g_pin_copy[3].word_q[0]``, -1.5 ps at ``scan_out[83]``
     - -18.5 ps, 7 endpoints
   * - SS setup inside partitions
     - -61.6 ps, 21 endpoints, scan-in paths into ``u_part7``, ``u_part0``
       and ``u_part4``
     - (read at the partitions' pins: met)
     - -40.6 ps, 7 endpoints
   * - SS hold
     - -19.5 ps at the top, 2 endpoints; met inside
     - -22.5 ps (``bf_valid[6]`` into ``u_bf_skid6.in_ready``)
     - -25.6 ps at the top, -15.5 ps inside
   * - FF hold
     - -22.5 ps at the top, 30 endpoints; -6.9 ps inside, 3
       (``u_part6/skid_word[26]`` from ``u_bf_skid6.out_data[26]``)
     - -20.4 ps, 27 endpoints (``cp_valid`` into ``word_valid_q``)
     - -27.3 ps at the top; -44.9 ps inside, 1,189

The feed balance mended the hold inside the partitions at FF: 1,189 endpoints
down to 3. The pairs that it moved earlier now have less setup into their
scan inputs, which flat timing reads inside the partitions (the slow
transition at the pin that the partition's Liberty view cannot show,
runs/flat_timing_5.rst), 21 ps worse than on the sixth attempt. Neither level
meets flat timing.
