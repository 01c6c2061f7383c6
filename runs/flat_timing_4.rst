Flat timing across both levels, fourth run
==========================================

``make flat-timing FLAT_RUNS="SS-func FF-func"`` as in runs/flat_timing_1.rst,
on the top's ECO final database (fourth attempt, runs/upp_top_eco_2.rst) and
the signed-off partition (runs/upp_part_eco_4.rst). The shift mode was not run
this time; in the third run it read as the functional one in hold and met
setup. Every loaded driver was annotated::

    flat_timing: SS func annotation: 518849 drivers, unannotated 0 in partitions, 0 on boundary nets, 0 at the top, 5417 without load (0.000% counted)
    flat_timing: SS func clock arrival at top registers: min 743.8 mean 807.3 max 888.8 (6460 pins)
    flat_timing: SS func clock arrival at partition registers: min 862.1 mean 947.9 max 1004.7 (65704 pins)
    flat_timing: SS func setup WNS -197.5 TNS -36119.9 count 729 hold WNS -3.4 TNS -5.7 count 4 (ps)
    flat_timing: FF func setup WNS -0.1 TNS -0.1 count 1 hold WNS -42.5 TNS -19205.7 count 1081 (ps)

.. list-table::
   :header-rows: 1

   * - corner, mode
     - setup WNS, endpoints
     - hold WNS inside partitions, endpoints
     - hold WNS at the top
     - third run (v6, runs/flat_timing_3.rst)
   * - SS, func
     - -197.5 ps, 729 (82 inside partitions, 647 at the top)
     - -3.4 ps, 4
     - met (+6.7 ps)
     - setup -199.6 ps, hold -27.1 ps
   * - FF, func
     - -0.1 ps, 1
     - -42.5 ps, 1,081
     - met (0.0 ps)
     - hold -41.2 ps (1,131 inside partitions, 204 at the top)

The top's own hold is met at both corners in flat timing, where v6 missed it
at 204 endpoints at FF. Hold inside the partitions at FF is where v6 left it:
the worst endpoints are ``u_part0``'s ``skid_word`` registers behind its
``bf_data`` pins (-42.5 ps at ``skid_word[168]``), which sign-off of the top
alone reads at the pins as -21.0 ps; the partition's 5 ps of margin does not
cover the flat reading there.

Setup inside the partitions ends at the first flops of scan chains fed from
``scan_in`` ports (-197.5 ps, ``scan_in[34]`` to
``u_part2/u_writer.g_mouth[0].mouth_data[24]``), and at the top at the clock
gates' enables (``_18995_/ENA`` -183.6 ps, ``_21669_/ENA`` -163.0 ps). As in
the third run, the flat SDC (``flow/common/flat_timing.sdc``) does not hold the
flops' scan enables and counts its port delays from its own reference, not
sign-off's, so these setup figures and sign-off's (-56.6 ps) are not
comparable; reading them against sign-off's reference has not been done.
