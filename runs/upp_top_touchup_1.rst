upp_top touch-up ECO: the seventh attempt's misses repaired on its own extraction
=================================================================================

``make top-final`` on 8 threads with the new touch-up stage (one round,
``flow/upp_top/eco_touchup.tcl``, settings in ``flow/upp_top/touchup.mk``), on
the seventh ECO attempt's database (runs/upp_top_eco_5.rst). Sign-off figures
are from ``signoff run --only ...`` on the final database: runs ``upp_top_T``
(slack, clocks, electrical), ``upp_top_T_drc``, ``upp_top_Tb`` (every other
group but power and rebuilt) and ``upp_top_Tp`` (power, rebuilt), against the
seventh attempt's runs ``upp_top_G``, ``upp_top_Gb``, ``upp_top_G_drc`` and
``upp_top_Gp``.

Cause
-----

The ECO times the nets that its repairs change on placement estimates, and the
route gives them other delays. The ECO's own timing on the seventh attempt's
final extraction read within 4 ps of sign-off on every failing path
(runs/upp_top_eco_5.rst), so the misses came from the nets that the ECO had
changed. A probe on that database (the flow's wire values, SS) set the
extraction of a few long input nets against the placement estimate of the
same nets:

.. list-table::
   :header-rows: 1

   * - net, from driver to load
     - slew at the load, extracted
     - placement estimate (signal wire values)
     - estimate with M5 values
   * - ``input225`` to ``_14443_/A2``
     - 405 ps
     - 268 ps
     - 233 ps
   * - ``input644`` to ``hold8833/A``
     - 401 ps
     - 304 ps
     - 259 ps
   * - ``load_slew4008`` to ``g_pin_copy[3].word_q[0]``
     - 127 ps
     - 106 ps
     - 73 ps

The estimate follows a Steiner tree, and these nets run around the
partitions, so it reads them short; upper-layer wire values make it worse.
Repairs on estimates therefore leave slew, hold and setup misses that only the
route shows, and another pass on estimates moves the same error around.

Fix: a touch-up stage on the routed result
------------------------------------------

The stage runs after the ECO, on the ECO's routed database and that database's
own extraction (``flow/upp_top/eco_extract.tcl``), so that everything it reads
is extracted except the few nets that it changes itself:

* Hold buffers on the paths that miss setup at SS come out where every hold
  path through them holds by 60 ps or more at SS and FF
  (``TOP_TOUCHUP_UNPAD_MARGIN_PS``, which covers the buffer's own delay). The
  route stage's ``hold9833`` on ``cp_data[0]`` stood on the worst setup path
  (30 ps at SS) while hold through it held by 144.5 ps at SS and 107.0 ps at
  FF. Its loads go onto its input net in the database.
* Design repair 10% under the slew and capacitance limits, setup repair to
  +8 ps, hold repair to +3 ps above the SDC's 8 ps hold uncertainty, with the
  clock nets, scan enable and every cell on them untouched.
* A cell swapped to another threshold voltage keeps its place and its wires:
  the kit's flavours of a cell differ only in the threshold layers of their LEF
  obstructions. Added and resized cells are legalised with every other cell
  locked, and only the nets whose pins changed, or whose cells were resized,
  lose their wires; the router keeps every other wire.
* ``TOP_TOUCHUP_ROUNDS`` repeats the stage on its own routed result.

Four traps were met on the way, each on a probe of the seventh attempt's
database that stopped before routing:

* Without an estimate, the repairs read the nets that they change on wire
  load models, which the platform lacks (EST-0027), and hold repair stalled
  at -1.1 ps on one endpoint while it went on adding buffers (383 after 380
  iterations), when it was stopped.
* With the estimate made first, any change to the netlist before the repairs
  stopped them (EST-0104, "inconsistent parasitics state"). The stage now
  removes the buffers first and estimates afterwards; the nets that took a
  removed buffer's loads are put on the estimate and every other net on the
  extraction, in one SPEF a corner (``flow/common/spef_nets.py``).
* ``remove_buffers`` left the locked hold buffers in place ("Removed 0
  buffers"); the stage unbuffers in the database instead.
* A hold margin of 8 ps found 443 endpoints to repair on that run, against 28
  below zero; 3 ps found 58 on the run that went on.

Round 1
-------

On the ECO's database the stage read setup -29.4 ps (``cp_data[0]`` into the
far pin register copy), hold -21.8 ps (``u_bf_skid6.in_ready``) and port skew
63.5 ps at SS on 112 port registers, all within 4 ps of sign-off's run
``upp_top_G``.

.. code-block:: text

    [INFO FLW-9672] 7 hold buffers on setup paths come out: hold11372 hold11373 hold6889 hold6890 hold7559 hold7560 hold9833
    [INFO RSZ-0034] Found 63 slew violations.
    [INFO RSZ-0038] Inserted 79 buffers in 63 nets.
    [INFO RSZ-0094] Found 5 endpoints with setup violations.
    [INFO RSZ-0051] Resized 4 instances: 1 up, 0 up match, 0 down, 3 VT
    [INFO RSZ-0046] Found 58 endpoints with hold violations.
    [INFO RSZ-0032] Inserted 55 hold buffers.
    [INFO FLW-9673] 134 cells added, 12 resized, 3 swapped in threshold voltage, 7 removed by the touch-up.
    [INFO FLW-9675] 268 nets to route again.

``hold13301`` (43.6 ps at SS, 6.2 ps at FF) stayed. Setup repair went from
-5.5 ps to -3.0 ps and then to -26.3 ps on ``eg_ready[1]`` into
``_21671_/ENA``, a merge's main clock gate, and ended there: once a cell on the
input net of ``eg_ready[1]`` changed, that net was read on its estimate, and
the stage from ``input1350`` through ``_20352_`` read 94.0 ps where the
extraction had read 75.3 ps. The ECO of the
seventh attempt had ended at -29.0 ps on the same path, and sign-off then read
-7.0 ps.

The router read 1,882, 180, 180, 16 and 0 violations in 67 minutes (28 and
29 minutes for the first two passes, which cover the whole top whatever the
change, then 4, 4 and 2), peak 27.0 GB.

Sign-off
--------

.. list-table::
   :header-rows: 1

   * - figure
     - seventh attempt (``upp_top_G``)
     - touch-up, round 1 (``upp_top_T``)
   * - setup at SS
     - -33.4 ps, 6 endpoints (``cp_data[0]``)
     - -7.5 ps, 2 endpoints (``eg_ready[1]`` into ``_21671_/ENA``)
   * - output setup at SS
     - -1.5 ps (``scan_out[83]``)
     - met
   * - hold at SS, TT, FF
     - -22.5, -15.6, -20.4 ps (5, 9, 27 endpoints)
     - -25.3, -24.2, -29.3 ps (2, 2, 5 endpoints)
   * - slew at SS
     - 77 pins over 320 ps (worst 405 ps)
     - met (worst 291 ps); electrical passes
   * - port skew at SS, TT, FF
     - 63.5, 54.4, 48.4 ps (112, 8, 0 over)
     - 63.7, 54.6, 48.5 ps (105, 8, 0 over)
   * - clock slew
     - 49.2 ps
     - 49.2 ps
   * - drc, lvs, ir
     - pass (713 of 3,565 windows, 5,921 s), pass, 1.75 / 1.78%
     - pass (713 of 3,565 windows, 7,426 s beside other jobs), pass, 1.75 /
       1.78%
   * - every other group
     - pass or not applicable (``upp_top_Gb``, ``upp_top_Gp``)
     - pass or not applicable (``upp_top_Tb``: 24 pass; ``upp_top_Tp``:
       power, rebuilt)

The remaining hold misses are new: ``bf_data[991]`` and its neighbours into
``u_bf_skid7.skid_q`` and ``out_data``. Their input buffer's net
(``input1057``, 339 ps of slew at SS before) was sped up by design repair and
then padded by a hold buffer ahead of the input buffer (``hold13392``) on
estimates; sign-off reads the path 29.3 ps short at FF. The cp_valid and
bf_valid misses of the seventh attempt are gone.

Power (``make power-report-top`` on the final database with its SPEF, SS):
burst 271.1 mW, peak 407.4 mW (1.50 times burst), idle cells 13.9% of burst
cells, quarter load 29.5% of burst; the seventh attempt read 271.2, 407.5 mW,
13.9% and 29.5% (runs/upp_top_eco_5.rst). The views and the power report in
views/upp_top come from this database, and ``rebuilt`` passes on them.

A second round
--------------

A second round by hand (``TOP_TOUCHUP_ROUND = 2`` on round 1's routed
database and its extraction) read setup -3.5 ps and hold -26.8 ps before its
repairs, within 4 ps of sign-off's run ``upp_top_T``. It added 17 cells,
among them 4 slew buffers on 3 nets (inside its 10% margin) and 11 hold
buffers, sized one cell up, and ended at hold +3.0 ps; setup repair again read -26.7 ps on ``eg_ready[1]``'s gate once it
had sized up a cell on that input's net. The machine stopped its router by
running out of memory in the first pass (at 10%, 7 violations), while the
power report and flat timing ran beside it, so it has no routed result and
the default stays at one round.

Port skew
---------

The stage leaves the clock alone. The late port registers hang on leaf
buffers at the far end of the clock_regs tree's level-4 nets (36 to 42 fF),
whose leaves take 81 to 84 ps at SS for 2 to 5 fF of load, because their input
slew is that of a long net. A what-if on the seventh attempt's extraction,
with the cells swapped in the timer alone, sized the eight level-4 drivers
above the late leaves up:

.. list-table::
   :header-rows: 1

   * - drivers
     - port skew at SS
     - port registers over 50 ps
   * - BUFx12 (as built)
     - 63.5 ps
     - 112
   * - BUFx16f
     - 58.2 ps
     - 88
   * - BUFx24
     - 60.5 ps
     - 95

Sizing gains 5 ps at best, so no sizing went in. The registers need about
14 ps; the tree's structure above them sets that, and the ECO's re-feeds,
which change it, were tried in attempts 4 to 7 (runs/upp_top_eco_2.rst to
runs/upp_top_eco_5.rst).

Open
----

* Setup -7.5 ps at SS on ``eg_ready[1]`` into ``_21671_/ENA``: the repairs
  read the path about 19 ps worse than it routes once they touch its input
  net.
* Hold at ``u_bf_skid7``'s inputs, -25.3 to -29.3 ps on 2 to 5 endpoints.
* Port skew at SS and TT.
