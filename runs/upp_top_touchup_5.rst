upp_top touch-up, third round, and sign-off of the top on the packer change's partition
=======================================================================================

The touch-up of runs/upp_top_touchup_4.rst with a third round, hold repair
without new clock feeds (``TOP_TOUCHUP_ROUNDS = 3``, ``TOP_TOUCHUP_LEAF_FEED_ROUNDS
= 2`` in ``flow/upp_top/touchup.mk``), then the final stage, the views, the
power report and sign-off, on 8 threads (``NUM_CORES=8``). The third round and
the clock swaps ran by hand with the recipe's commands, from round 2's routed
database (``5_5_touchup_in.odb``, checked equal to round 2's output); the
stage's stamp was then written for the new settings and ``make top-final``,
``make top-views``, ``make power-report-top POWER_THREADS=8`` and ``make
views-top`` ran through ``make``. Figures marked SS and FF in the first two
sections are the flow's own, on the extraction of the database that each step
starts from.

Round 3
-------

On round 2's extraction the round started from setup +2.54 ps
(``scan_out[78]``), hold -0.67 ps at SS (``u_bf_skid6.in_ready``) and -5.47
ps at FF (``u_cp_steer.credit_q[9]``), port skew 45.4 ps at SS and 32.6 ps at
FF with no port register over 50 ps. It fed no gate or leaf, and its repairs
ran on the extraction with only their own nets on estimates:

.. code-block:: text

    [INFO FLW-9672] 0 hold buffers on setup paths come out:
    [INFO FLW-9676] 0 hold buffers removed.
    [INFO RSZ-0094] Found 6 endpoints with setup violations.
    [INFO RSZ-0051] Resized 7 instances: 2 up, 0 up match, 0 down, 5 VT
    [INFO RSZ-0046] Found 31 endpoints with hold violations.
    [INFO RSZ-0032] Inserted 29 hold buffers.
    [INFO FLW-9677] Pass 1: 62 nets on estimates, every other net on the extraction.
    [INFO RSZ-0046] Found 2 endpoints with hold violations.
    [INFO RSZ-0032] Inserted 2 hold buffers.
    worst slack max 8.67
    worst slack min 3.11
    [INFO FLW-9673] 31 cells added, 1 resized and 0 clock buffers resized, 5 swapped in threshold voltage, 0 removed by the touch-up.
    [INFO FLW-9675] 66 nets to route again.

The route, in one session, read 369, 101, 98, 20, 12 and 0 violations in
1 h 5 min; wire 706,035 um (round 2: 705,956 um). The repairs took 2 minutes,
the route most of the round, as in the rounds before.

Round 3's result on its own extraction, as the clock swaps read it; the swaps
found no endpoint under 3 ps of setup slack and changed nothing:

.. code-block:: text

    worst slack max 4.10
    worst slack min 2.31
    [INFO FLW-9540] Port skew at slow: worst 45.7 ps (u_eg_merge3.part_ready[1]$_SDFF_PN0_), 0 of 3905 port registers over 50 ps.
    [INFO FLW-9540] Port skew at fast: worst 31.3 ps (u_eg_merge1.eg_sop[1]$_SDFFE_PN0P_), 0 of 3905 port registers over 50 ps.
    [INFO FLW-9697] 0 endpoints under 3 ps of setup slack.
    [INFO FLW-9700] 0 clock buffers swapped to the regular threshold voltage.

Final stage and views
---------------------

``make top-final`` wrote the final database, GDS and SPEF in 9 minutes. Its
report reads setup +4.10 ps at SS (``_14852_/ENA``, a clock gate's enable)
and +139.95 ps at FF, hold +5.36 ps at SS (``u_bf_skid4.skid_q[36]``) and
+2.31 ps at FF (``u_bf_skid0.skid_valid_q``), and the port skew above.

``make top-views`` then wrote the LEF, the Liberty of each corner (each in a
session of its own, from an SDC without a driving cell) and the two mode SDCs
with their reference pin written out (``flow/common/handoff_sdc.tcl``). Its
log gives the reference against the register that sign-off, reading one
corner a session, takes:

.. code-block:: text

    handoff_sdc: core_clk at slow: registers' mean arrival 835.88 ps, reference +0.92 ps from it; against u_bf_skid0.out_data[24]$_DFF_P_/CLK, nearest at this corner alone, +1.39 ps late and +0.48 ps early
    handoff_sdc: core_clk at typical: registers' mean arrival 630.92 ps, reference -0.00 ps from it; against u_cp_steer.g_pin_copy[1].word_q[89]$_DFF_P_/CLK, nearest at this corner alone, +0.00 ps late and +0.00 ps early
    handoff_sdc: core_clk at fast: registers' mean arrival 516.34 ps, reference -0.64 ps from it; against u_eg_merge3.hold_q[250]$_DFF_P_/CLK, nearest at this corner alone, +0.13 ps late and -1.41 ps early

The reference register is ``u_cp_steer.g_pin_copy[1].word_q[89]``'s clock pin
in both modes.

Power
-----

``make power-report-top POWER_THREADS=8`` on the final database and SPEF at
SS, with the partition's final database and SPEF in every copy, took 49
minutes (19 of them building the simulation). It is committed as
views/upp_top/power.txt:

.. code-block:: text

    workload     seq mW    comb mW   clock mW   cells mW    SRAM mW   total mW
    burst        54.516     75.550     55.329    185.395     89.062    274.457
    peak         63.681     83.900     60.901    208.482    203.494    411.976
    idle          4.040      9.473     12.876     26.389     12.800     39.189
    quarter      14.556     15.859     22.839     53.254     28.477     81.731
    idle cells / burst cells 14.2%, at most 15%
    quarter total / burst total 29.8%, at most 40%
    PASS

Peak over burst is 1.50. In the idle workload 65 of the 825 gated clocks run.

The project's checks
--------------------

On the final database, beside the power report:

* ``make layout-check-top`` passes: 0% SLVT, 95.9% of registers (6,196 of
  6,460) behind 37 clock gates, widest channel between partitions 11.880 um,
  widest edge channel 9.450 um.
* ``make scan-sim-top`` shifts all 106 chains (646 to 685 flops, 72,156 scan
  flops, 1,386 shift cycles) in 138 s.
* ``make flat-timing``: runs/flat_timing_11.rst; every top endpoint meets
  setup and hold at SS and FF, and SS setup misses inside the partitions on
  scan-in paths.
* ``make scan-enable-timing``: runs/scan_enable_2.rst, every run passes.
* ``make top-image`` drew runs/upp_top_layout.png.

Sign-off on the third round's database
--------------------------------------

``signoff run signoff/upp_top.toml -j 8 --out build/signoff/upp_top --record``
on that final database, its views and power report, with the partition's
run of runs/upp_part_route_4.rst (signed off again at 0090050) under
build/signoff (1 h 20 min)::

    FAIL  equiv        5 of 6 items passed, 152 s
            fail registers: 88 of 6460 registers' next states differ from the synthesised netlist: u_cp_steer.g_pin_copy[0].word_q[10], u_cp_steer.g_pin_copy[0].word_q[11], u_cp_steer.g_pin_copy[0].word_q[12], u_cp_steer.g_pin_copy[0].word_q[13], u_cp_steer.g_pin_copy[0].word_q[14] and 83 more
    FAIL  macros       6 of 7 items passed, 546 s
            fail lef/upp_part: 12 differences from the LEF that the layout was made with: the obstructions on LVTN, the obstructions on LVTP, the obstructions on RVTN, the obstructions on RVTP, the obstructions on SLVTN and 7 more
    FAIL  rtl          5 of 6 items passed, 684 s
            fail registers: 92 of 6472 registers' next states differ from the RTL: u_cp_steer.g_pin_copy[0].word_q[10], u_cp_steer.g_pin_copy[0].word_q[11], u_cp_steer.g_pin_copy[0].word_q[12], u_cp_steer.g_pin_copy[0].word_q[13], u_cp_steer.g_pin_copy[0].word_q[14] and 87 more
    ERROR routing      5 of 6 items passed, 985 s
            error rules: openroad exited with -15: [INFO ODB-0128] Design: upp_top; see /var/cache/butterbur/build/signoff/upp_top/routing/tile21-6.log
    PASS  drc          3 of 3 items passed, 4347 s
    PASS  levels       1 of 1 items passed, 0 s
    SIGNOFF FAIL upp_top (not signed off): 26 passed; failed: equiv, rtl, macros, routing; not applicable: frozen, antenna, faults, record

The 88 registers that equiv names are ``u_cp_steer``'s pin copies behind the
clock gate ``_18992_`` (23, 17, 26 and 22 of copies 0 to 3). A probe that
walked up from each leaf that the touch-up fed to the first clock gate found
the nine leaves of round 2 (``clkbuf_leaf_0``, ``_1``, ``_5``, ``_16``,
``_19``, ``_20``, ``_21``, ``_37`` of ``_06421_`` and ``clock_leaf_234051``)
below ``_18992_`` on the ECO's database and below no gate on the final one:
round 2 fed them from the ungated register tree
(``port_skew_ungated_taps``), so their registers load on every edge. Round 1's
ten leaves had no gate above them before. The rtl check names the same 88 and
``eg_src[1]`` of each of the four merges, which equiv does not name. In the
RTL that register loads ``skid_control_q``'s bit 1 when the skid holds a beat,
and that bit is loaded only with the constant 1 and has no reset; the
synthesised netlist has no register for it (``skid_control_q[1]`` is missing
beside bits 0 and 2 to 7), so synthesis took it as the constant. The two
next states differ only where the skid is valid before its first load, which
reset rules out, but the check compares from any matching state. A run of
``signoff run --only rtl`` with ``u_eg_merge*.skid_control_q`` listed under
``[[retimed]]`` still named the four, and the entry was not kept.

The macros failure is the partition master in the database: the stages up to
detailed routing read the views of c014f28, whose LEF's obstructions end at
136.751 um, and the new partition's LEF ends them at 136.679 um; pins and
size agree.

The routing rules item did not fail on the layout: its OpenROAD session was
ended by a signal (-15) sent from this machine while it ran, aimed at another
session. Its other five items passed (0 opens of 36,682 signal nets, 0
shorts).

Every other group passed. Sign-off's figures on this database:

.. list-table::
   :header-rows: 1

   * - figure
     - value
   * - setup at SS, TT, FF
     - +5.5 ps (``bf_valid[1]`` to ``_14852_/ENA``), +90.3 ps, +140.1 ps
   * - output setup at SS
     - +6.4 ps (``scan_out[58]``)
   * - hold at SS, TT, FF
     - +4.9 ps (``bf_data[548]`` to ``u_bf_skid4.skid_q[36]``), +8.4 ps,
       +2.9 ps (``u_eg_merge2.skid_data_q[27]``)
   * - port skew at SS, TT, FF (limit 50)
     - 45.7, 34.2, 31.3 ps, none of 3,905 port registers over
   * - register clock slew at TT (limit 60)
     - 42.3 ps
   * - data slew at SS (limit 320)
     - 287.7 ps
   * - static drop at peak, VSS and VDD (limit 1.9%)
     - 1.80%, 1.76%
   * - power at the peak workload, SS
     - 408.4 mW (each partition at its own run's 47.85 mW)
   * - drc
     - pass, 713 of 3,565 windows, 4,347 s
   * - coverage, mutants
     - lines 969 of 969, branches 391 of 391; 29 of 30 and 20 of 20
   * - wire, cells after synthesis
     - 706,040 um; 18,023

Round 4: the nine leaves given back their clock gate
----------------------------------------------------

The touch-up now keeps a fed leaf's clock gate (flow/upp_top/eco_clock.tcl):
where the new feed passes by the gate above a leaf, a copy of that gate, with
the gate's own enable and test enable, goes at the head of the line
(FLW-9702), and the line is aimed a stage earlier for it; the tuning that
trims a late line stops at a gate. A copy is left free of the repairs' dont
touch, since repair could not otherwise buffer its enable net (RSZ-3006 in
the first try of this round). For the present database,
``TOP_TOUCHUP_GATE_PATCH`` names a file of leaves and their gates
(flow/upp_top/touchup_gate_patch.txt, written by flow/upp_top/gate_map.tcl
from the ECO's database: 671 leaves below clock gates), and a round gives each
leaf that has lost its gate a copy at the head of the line above it, then
tunes it. The round ran by hand on round 3's routed database, with the
recipe's commands and these settings:

.. code-block:: text

    make -f $FLOW_HOME/Makefile DESIGN_CONFIG=flow/upp_top/config.mk WORK_HOME=build/upp_top/orfs NUM_CORES=8 \
      PART_VIEWS=build/upp_part DONT_USE_CELLS="*x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* DFFHQx4*" \
      run RUN_SCRIPT=flow/upp_top/eco_touchup.tcl RUN_LOG_NAME_STEM=5_5_touchup_4 TOP_TOUCHUP_ROUND=4 \
      TOP_TOUCHUP_GATE_PATCH=flow/upp_top/touchup_gate_patch.txt

preceded by the round's extraction and followed by its route sessions, the
swaps and the read-back of the database over the new partition LEF, each as
the recipe in flow/upp_top/top.mk runs them (with the settings of
flow/upp_top/eco.mk and touchup.mk in the environment). Its lines:

.. code-block:: text

    [INFO FLW-9704] clkbuf_leaf_16__06421_ gets a copy of its clock gate _18992_ at port_skew_leaf_r2_5_1's input.
    [INFO FLW-9704] clkbuf_leaf_19__06421_ gets a copy of its clock gate _18992_ at port_skew_leaf_r2_1_1's input.
    [INFO FLW-9705] 9 leaves given back their clock gate.
    [INFO FLW-9540] Port skew at slow: worst 45.2 ps (u_eg_merge3.part_ready[1]$_SDFF_PN0_), 0 of 3905 port registers over 50 ps.
    [INFO FLW-9540] Port skew at fast: worst 31.4 ps (u_bf_skid3.out_valid$_SDFFE_PN0P_), 0 of 3905 port registers over 50 ps.
    [INFO FLW-9694] 14 resized or added clock buffers legalised, 25 nets routed on their own.
    [INFO FLW-9695] Their guides run 161.9 um under M5.
    [INFO RSZ-0038] Inserted 5 buffers in 2 nets.
    [INFO RSZ-0032] Inserted 6 hold buffers.
    worst slack max 7.81
    worst slack min 2.31
    [INFO FLW-9675] 42 nets to route again.

Seven of the nine leaves have a buffer that round 2's tuning put at their
input (``LEAF_feed_delay``, read in round 3's database), and the patch walks
up only through buffers named ``port_skew_leaf*``, so their copy went in front
of the leaf itself, below that buffer, and the tuning could not trim their
lines. Their port registers read 12.9 to 35.2 ps after the mean at SS on the
stage's estimates, none over 50 ps. The other two copies went at the head of
their lines, and those two lines lost a buffer each to the tuning.

The read-back (flow/upp_top/relink_part.tcl) was tried first on round 3's
swapped database: 199,998 instances and 36,684 nets went out as DEF and came
back, and the partition master then had its obstructions at 136.679 um.

Round 4's route and final stage
-------------------------------

The route, in one session, read 353, 111, 107, 4, 2, 2 and then 1 for eight
passes before 0, in 1 h 17 min (the CI run beside it for 25 minutes); wire
706,761 um. The swaps found two endpoints under 3 ps of setup slack and
swapped nothing; the read-back wrote 200,025 instances and 36,702 nets. The
final stage on it (``make top-final``, after the stamps were written for the
changed scripts and the earlier databases touched in stage order) read:

.. code-block:: text

    worst slack max -20.93
    worst slack min 1.48
    [INFO FLW-9540] Port skew at slow: worst 46.8 ps (u_eg_merge3.part_ready[1]$_SDFF_PN0_), 0 of 3905 port registers over 50 ps.
    [INFO FLW-9540] Port skew at fast: worst 32.6 ps (u_bf_skid3.out_valid$_SDFFE_PN0P_), 0 of 3905 port registers over 50 ps.

The setup miss is round 3's worst endpoint, ``_14852_/ENA`` from
``bf_valid[1]`` (+4.10 ps after round 3): round 4's hold repair put a hold
buffer, ``hold14957``, on that input's path (it is in round 4's database and
not in round 3's), with ``-setup_margin 0`` on the path's estimates, and the
route then read the path 25 ps slower. Hold met at both corners (+5.74 ps at
SS, +1.48 ps at FF). Views, power and sign-off were not run on this
database.

Round 5
-------

A fifth round, repairs only, ran by hand as round 4 did, with round 4's swap
extraction of the same database as its input SPEF. It removed no hold buffer
(``hold14957``'s hold paths do not hold by the 60 ps that removal asks for)
and mended setup by sizing:

.. code-block:: text

    [INFO RSZ-0094] Found 2 endpoints with setup violations.
    [INFO RSZ-0051] Resized 1 instances: 1 up, 0 up match, 0 down, 0 VT
    [INFO RSZ-0046] Found 10 endpoints with hold violations.
    [INFO RSZ-0032] Inserted 5 hold buffers.
    worst slack max 8.31
    worst slack min 1.98
    [INFO FLW-9673] 6 cells added, 2 resized and 0 clock buffers resized, 0 swapped in threshold voltage, 0 removed by the touch-up.
    [INFO FLW-9675] 17 nets to route again.

Its route, in one session, read 93, 79, 79, 13 and 13 violations in its first passes
(about 80 minutes) and was still running when this record was written; it
did not finish here. The fifth round, the swaps, the read-back and the final
stage have to run again.

Not run
-------

Views, power report, sign-off, flat timing, scan-enable timing, layout check
and scan simulation on the fourth and fifth rounds' databases; a clean
``make top-touchup`` with the gate copies in the feed code.
