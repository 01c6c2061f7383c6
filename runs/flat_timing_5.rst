Flat timing across both levels, fifth run: port budgets on sign-off's reference
================================================================================

``make flat-timing FLAT_OUT=build/flat_timing_e4r`` (all four corner and mode
runs, 4 minutes 15 seconds on 8 threads), on the top's ECO final database
(fourth attempt, runs/upp_top_eco_2.rst) and the signed-off partition
(runs/upp_part_eco_4.rst), as in runs/flat_timing_4.rst, with one change.

The reference of the port budgets
---------------------------------

The mode SDCs count every port budget from ``at_mean_arrival``: the register
whose clock arrival is nearest the mean. Sign-off times the top with the
partitions as views, so that mean is the top registers' (sign-off's
``effective.sdc`` on the ECO final counts from
``u_eg_merge2.skid_data_q[234]$_DFF_P_/CLK`` at SS). Read flat, the same call
also counts the 65,704 registers inside the partitions, whose mean is 947.9 ps
at SS against 807.3 ps for the top's 6,460, so every budget moved by some
140 ps; that is what the -197.5 ps on scan-in paths of runs/flat_timing_4.rst
read.

flow/common/flat_timing.tcl now, with ``FLAT_REFERENCE = top`` (the default in
flow/common/flat_timing.mk), reads the mode SDC with each ``at_mean_arrival``
replaced by the top register nearest the top registers' own mean, and logs the
pin; ``FLAT_REFERENCE = flat`` keeps the earlier reading. A mode SDC without
``at_mean_arrival``, a value other than those two, or no top register with a
clock arrival stops the run with a FAIL line::

    flat_timing: SS func port budgets count from u_bf_skid2.skid_q[10]$_DFF_P_/CLK (807.3 ps; top registers' mean 807.3 ps)
    flat_timing: FF func port budgets count from u_eg_merge3.eg_data[52]$_DFF_P_/CLK (499.9 ps; top registers' mean 499.9 ps)
    flat_timing: SS func setup WNS -70.9 TNS -619.2 count 31 hold WNS -7.7 TNS -24.3 count 7 (ps)
    flat_timing: FF func setup WNS 0.0 TNS 0.0 count 0 hold WNS -42.5 TNS -19482.6 count 1114 (ps)
    flat_timing: SS shift setup WNS 0.0 TNS 0.0 count 0 hold WNS -7.7 TNS -24.3 count 7 (ps)
    flat_timing: FF shift setup WNS 0.0 TNS 0.0 count 0 hold WNS -42.5 TNS -19482.6 count 1114 (ps)

Every loaded driver was annotated, as in the fourth run. Both new stops were
seen once, on the SS functional run by hand: with a copy of the functional SDC
whose ``at_mean_arrival`` was replaced by a plain ``-clock``, and with
``FLAT_REFERENCE=bogus``::

    flat_timing: SS func FAIL no at_mean_arrival in /tmp/flatbad/func_noref.sdc
    flat_timing: SS func FAIL FLAT_REFERENCE is bogus, not top or flat

Against sign-off
----------------

.. list-table::
   :header-rows: 1

   * - figure
     - flat, top reference
     - sign-off, top alone (runs/upp_top_eco_2.rst)
     - flat, every register (runs/flat_timing_4.rst)
   * - SS setup, top endpoints
     - -70.9 ps at ``scan_out[6]``; -55.1 ps at ``_18995_/ENA``
       (``cp_valid``); ``scan_out[22]``, ``scan_out[23]`` -33.6, -32.5 ps
     - -63.3 ps at ``scan_out[6]``; -56.6 ps at ``_18995_/ENA``
     - -197.5 ps on scan-in paths
   * - SS setup inside partitions
     - -69.0 ps, 11 endpoints, scan-in paths into ``u_part2`` and ``u_part3``
     - (read at the partitions' pins: met)
     - 
   * - SS hold
     - -4.6 ps at the top (``u_bf_skid1.skid_q[148]``), -7.7 ps inside
       (a scan input)
     - -7.7 ps at ``u_bf_skid1.skid_q[148]``
     - met at the top, -3.4 ps inside
   * - FF hold
     - -14.6 ps at the top, 17 endpoints (``u_bf_skid3.skid_q[148]`` and other
       skid inputs); -42.5 ps inside, 1,097 (``u_part0`` ``skid_word``)
     - -21.0 ps at ``u_part0/bf_data[18]``, 234 endpoints
     - met at the top, -42.5 ps inside

With the top's reference the flat top endpoints read as sign-off's within 8 ps:
the scan outputs and the steering unit's clock gate are the same misses, and
the hold on the beamformer's inputs into the skid registers comes out at FF as
well as at SS (sign-off reads -7.7 ps at SS and -6.9 ps at TT there, and at
FF a partition pin first).

What flat timing reads that sign-off does not:

* Setup on the scan inputs inside the partitions at SS (-69.0 ps worst, at
  ``u_part2/u_writer.g_mouth[0].mouth_data[24]`` through its SI pin). The
  top's input buffer ``input1382`` (BUFx2) drives 32.8 fF to ``u_part2`` and
  arrives with 159 ps of slew, and the partition's own buffer behind the pin
  then takes 242 ps. The partition's Liberty view gives each input a single
  constraint, independent of the transition at the pin (``scan_in[10]``:
  setup -216.1 ps at SS), so sign-off at the top cannot see that slew.
* Hold inside the partitions at FF (-42.5 ps at ``u_part0``'s
  ``skid_word`` registers behind ``bf_data``), which sign-off reads at the
  pins as -21.0 ps; the partition's 5 ps of margin does not cover the flat
  reading there.

The shift mode reads the same hold as the functional one and meets setup.
