upp_top touch-up rounds 5 and 6 by hand, and the merges' skid source bit
========================================================================

The top of runs/upp_top_touchup_5.rst, from round 4's routed database, on 8
threads (``NUM_CORES=8``), at f57e33e. Rounds 5 and 6 ran by hand with the
recipe's commands, as round 4 did; for round 5 the stage's stamps were then
written and ``make top-final`` ran through ``make``. Figures marked SS and FF
are the flow's own, on the extraction of the database that each step starts
from. Round 6 did not finish, and nothing in this record was signed off with
``--record``.

The merges' skid source bit
---------------------------

Sign-off's rtl check named ``eg_src[1]`` of the four egress merges on the
third round's database (runs/upp_top_touchup_5.rst). Bit 1 of the skid's
``src`` is loaded only with the constant 1 and has no reset; synthesis kept
no register for it, and the check compares next states from any state of
the skid. The RTL now reads that bit as the constant (``skid_control_read``
in ``rtl/upp_eg_merge.sv``), which is what synthesis had made of it.

``make build/upp_top/synth.v`` on the new RTL wrote a netlist of 18,023
cells, the same kinds in the same numbers as the synthesis that the layout
was built from, with the same register names (``skid_control_q`` bits 0 and
2 to 7 of each merge); only ABC's internal names and order differ. The
layout was therefore kept: the stamps of the later stages were written for
the new netlist, and sign-off's equiv compares the layout's final netlist
with it. On round 4's final database, with the new RTL and netlist,
``signoff run --only equiv,rtl`` passed both (19 s and 23 s); the top's
``--only lock,design,bench,coverage,mutants`` passed with lines 972 of 972,
branches 391 of 391, mutants 29 of 30 and 20 of 20, and the same survivor.

Round 5
-------

The round of runs/upp_top_touchup_5.rst ran again from round 4's routed
database (``5_5_touchup_in.odb``, checked equal to ``5_5_touchup.odb``) with
round 4's swap extraction as its SPEF, and repeated that record's lines: a
pin swap and one resize took ``_14852_/ENA`` from -20.9 to +8.3 ps on the
estimates of the 17 nets that it changed. Its route, in one session, read 93, 79, 79, 13, 13
and 0 violations in 1 h 08 min (706,761 um). On the swap stage's extraction
the endpoint read -18.75 ps at SS, hold +1.77 ps, port skew 46.6 ps at SS
and 33.0 ps at FF, none over. The final stage read the same.

The path, on that extraction at SS: ``bf_valid[1]``'s input budget of 400
ps, then round 4's ``hold14957`` (26.3 ps) and round 2's ``hold11713`` (28.2
ps) ahead of the port buffer ``input1245``, whose net to ``_14691_``, 145.5 um
up the die, took 87.3 ps and arrived with a 269 ps slew. The hold paths
through the two hold buffers held by 48.2 ps at FF and 82.5 ps at SS, under
the 60 ps at which the touch-up takes such a buffer out.

``signoff run --only`` on this database, for everything but the bench,
gates, power, drc and the project checks, failed only slack: setup -17.6 ps
at SS on the same path, 1 of 14,922 endpoints, with hold +3.1 ps and 706,760
um of wire. The groups structure, crossings, placement, equiv, electrical,
grid, rtl, macros, exceptions, clocks, constrained, sdc, lvs and routing (all
six items) passed: the read-back over the new LEF mends macros, and the gate
copies of round 4 equiv and rtl.

Round 6
-------

Round 6 ran by hand as round 5 did, on round 5's routed database and its swap
extraction, with ``TOP_TOUCHUP_UNPAD_MARGIN_PS=40`` on the command line
(flow/upp_top/touchup.mk keeps 60). The margin that takes a hold buffer off a
setup path covers the buffer's own delay, 11.5 to 12.1 ps for these two at
FF, so the paths through them keep over 24 ps of hold:

.. code-block:: text

    make -f $FLOW_HOME/Makefile DESIGN_CONFIG=flow/upp_top/config.mk WORK_HOME=build/upp_top/orfs NUM_CORES=8 \
      PART_VIEWS=build/upp_part DONT_USE_CELLS="*x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* DFFHQx4*" \
      run RUN_SCRIPT=flow/upp_top/eco_touchup.tcl RUN_LOG_NAME_STEM=5_5_touchup_6 TOP_TOUCHUP_ROUND=6 \
      TOP_TOUCHUP_UNPAD_MARGIN_PS=40

    [INFO FLW-9671] hold11713 at slow: hold through it 82.5 ps.
    [INFO FLW-9671] hold11713 at fast: hold through it 48.2 ps.
    [INFO FLW-9671] hold14957 at slow: hold through it 82.5 ps.
    [INFO FLW-9671] hold14957 at fast: hold through it 48.2 ps.
    [INFO FLW-9672] 2 hold buffers on setup paths come out: hold11713 hold14957
    [INFO RSZ-0098] No setup violations found
    worst slack max 8.29
    worst slack min 1.77
    [INFO FLW-9673] 0 cells added, 0 resized and 0 clock buffers resized, 0 swapped in threshold voltage, 2 removed by the touch-up.
    [INFO FLW-9675] 1 nets to route again.

Its route read 98 violations after its first pass and was in its second
when the machine that ran it was replaced; the build folder, with every
database of rounds 4 to 6, went with it. Round 6, the swaps, the read-back,
the final stage, views, power and sign-off did not run on its database.

Not run
-------

A clean ``make top-touchup``, which runs three rounds with the gate copies
in place and builds another database. Views, power report, ``signoff run
--record``, flat timing, scan-enable timing, layout check and scan
simulation on round 5's or round 6's database. The layout check and the
layout picture ran on round 5's final database; their results went with the
build folder and are not recorded.
