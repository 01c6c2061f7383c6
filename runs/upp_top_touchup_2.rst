upp_top touch-up ECO, second form: port skew, clock gate enables and repair passes
==================================================================================

``make top-final`` on 8 threads, with the touch-up stage in its second form
(``flow/upp_top/eco_touchup.tcl``, ``flow/upp_top/port_skew.tcl``, settings in
``flow/upp_top/touchup.mk``), one round on the seventh ECO attempt's database,
as the first form ran (runs/upp_top_touchup_1.rst). Sign-off figures are from
``signoff run`` on the final database: runs ``upp_top_U`` (slack, clocks, electrical),
``upp_top_U_drc``, ``upp_top_Ub`` (every other group but power and rebuilt)
and ``upp_top_Up`` (power, rebuilt), against the first form's runs
``upp_top_T``, ``upp_top_T_drc``, ``upp_top_Tb`` and ``upp_top_Tp``.

Causes
------

Each was read on the first form's final database and its extraction, in
OpenROAD's timer with the flow's constraints (SS and FF in one session), with
cells swapped in the timer alone. On that database the timer read port skew
63.7 ps at SS and 48.5 ps at FF, as sign-off did (run ``upp_top_T``).

**Port skew.** Sign-off holds each port register's clock within 50 ps of the
mean arrival of all registers. The port registers spread from 63.7 ps after
the mean to 51.7 ps before it at SS, 115 ps in all:

* The late ones (105 over the limit) hang on 27 leaf buffers, most at the far
  ends of the register tree's level-4 nets and of one gated tree
  (``clkbuf_2_1__f__06420_``); at 18 of them the slew at the leaf's input
  reads 90 to 118 ps at SS. Those leaves are BUFx12 driving 2 to 10
  registers.
* The early ones sit on the two gated trees ``_00646_`` and ``_00647_``
  (clock gates ``_14358_`` and ``_14359_``, 32 leaves), which clock
  ``u_bf_skid0``'s output and skid registers: -51.7 ps at
  ``u_bf_skid0.out_data[39]``.

.. list-table::
   :header-rows: 1

   * - what-if at SS (first form's database)
     - latest port register
     - earliest
     - over 50 ps
   * - as built
     - 63.7 ps
     - -51.7 ps
     - 105
   * - late leaves BUFx10 / BUFx8 / BUFx6f / BUFx4f / BUFx3
     - 60.5 / 64.0 / 53.4 / 55.7 / 57.1 ps
     - not read
     - 87 / 107 / 54 / 65 / 75
   * - late leaves BUFx6f, their level-4 drivers BUFx16f
     - 49.6 ps
     - -51.4 ps
     - 45
   * - the same, drivers BUFx24
     - 53.3 ps
     - -51.5 ps
     - 54
   * - late leaves BUFx6f, the buffer above BUFx16f where the leaf's input
       slew passes 80 ps; early leaves in RVT
     - 48.1 ps
     - -44.8 ps
     - 0
   * - the same, with the early gated trees' buffers above those leaves in
       RVT too
     - 47.3 ps
     - -30.7 ps
     - 0

A smaller leaf loads the long level-4 net less and is no slower at a few
registers; a larger driver speeds that net's far end; the regular threshold
voltage delays the early gated trees in place, with their wires. Hold
endpoints under 3 ps at FF went from 5 to 7 with the early leaves alone and
stayed at 7 with the whole chains, so the stage swaps the chains. At FF the
latest port register then reads 39.1 ps. The buffer above a late leaf whose
input slew read 76 ps made that leaf's registers 1.4 ps later when it was
upsized too (a threshold of 60 ps), so the threshold stays at 80 ps.

**Setup into a clock gate.** The worst setup path, ``eg_ready[1]`` into
``_21671_/ENA`` (a merge's main clock gate), crosses a 29 fF input net that
runs 144 um on M7 (41 ps of wire, 128 ps of slew at the NOR gate), and the
regular-threshold gate takes 71.7 ps of setup at SS.

.. list-table::
   :header-rows: 1

   * - what-if at SS
     - slack at ``_21671_/ENA``
   * - as built (ICGx1, RVT)
     - -3.5 ps (sign-off -7.5 ps)
   * - input buffer BUFx16f / BUFx24 (from BUFx12f)
     - -4.2 / -7.5 ps
   * - the gate's clock delay buffer BUFx4f / BUFx3 / BUFx2 (RVT)
     - -3.5 / -2.6 / +0.3 ps
   * - the gate in LVT (ICGx1)
     - +18.0 ps; its output 6.3 ps earlier, its 256 registers stay within
       12 ps of the mean

The repairs leave clock cells alone, so the stage swaps a clock gate whose
enable misses setup to LVT itself.

**Estimates inside the repairs.** A repair re-estimates every net that it
touches, and a long net then reads on placement estimates: on a second round
by hand (runs/upp_top_touchup_1.rst) setup repair read -26.7 ps on
``eg_ready[1]``'s gate once it had tried a move on that input's net, against
-3.5 ps extracted, and the first form's hold repair had read
``u_bf_skid7``'s inputs met where sign-off read -29.3 ps at FF.

Fixes
-----

* ``balance_port_skew``, before the repairs: the leaf of each port register
  more than 40 ps after the mean at SS goes to BUFx6f, unless its registers'
  clock slew at SS would pass 50 ps; the buffer above it goes to BUFx16f where
  the leaf's input slew passes 80 ps at SS. The leaf of each port register
  more than 40 ps before the mean, and every buffer above it whose leaves are
  all early, swap to RVT in place. Resized buffers are legalised with the
  repairs' cells and their nets routed again.
* ``speed_failing_gates``: a clock gate whose enable misses setup at SS swaps
  to LVT in place.
* Two repair passes. After each, the nets whose pins changed stay on their
  estimates, every other net goes back to the extraction, and the next pass
  repairs what that shows.

The run
-------

On the seventh attempt's database the stage read, as the first form did,
setup -29.4 ps, hold -21.8 ps and port skew 63.5 ps at SS (112 port
registers over), and took out the same seven hold buffers.

.. code-block:: text

    [INFO FLW-9682] 38 clock buffers resized for 28 leaves of late port registers.
    [INFO FLW-9683] 42 clock buffers above 32 leaves of early port registers swapped to the regular threshold voltage.
    [INFO FLW-9540] Port skew at slow: worst 47.3 ps (u_eg_merge3.eg_eop[1]$_SDFFE_PN0P_), 0 of 3902 port registers over 50 ps.
    [INFO FLW-9540] Port skew at fast: worst 39.0 ps (u_cp_steer.cp_drop[4]$_SDFF_PN0_), 0 of 3902 port registers over 50 ps.
    [INFO FLW-9684] 2 clock gates on failing enables swapped to the low threshold voltage: _21671_ _15351_
    [INFO RSZ-0038] Inserted 79 buffers in 63 nets.
    [INFO RSZ-0046] Found 68 endpoints with hold violations.
    [INFO RSZ-0032] Inserted 50 hold buffers.
    [INFO FLW-9677] Pass 1: 288 nets on estimates, every other net on the extraction.
    worst slack max -6.97
    [INFO RSZ-0051] Resized 1 instances: 0 up, 0 up match, 0 down, 1 VT
    [INFO RSZ-0033] No hold violations found.
    [INFO FLW-9677] Pass 2: 288 nets on estimates, every other net on the extraction.
    worst slack max 1.26
    worst slack min 3.04
    [INFO FLW-9673] 150 cells added, 50 resized, 47 swapped in threshold voltage, 7 removed by the touch-up.
    [INFO FLW-9675] 350 nets to route again.

The first pass's setup repair ended at +9.6 ps on its own estimates; back on
the extraction, ``scan_out[83]`` (from ``u_part6``'s ``scan_out[11]``)
read -7.0 ps, and the second pass took it to +1.3 ps with one
threshold-voltage swap. The router read 2,418, 193, 176, 17 and 0
violations in 86 minutes (39 and 34 minutes for the first two passes), peak
27.3 GB. The final stage's own timing read setup +4.1 ps and hold -27.0 ps at
FF, and port skew 64.3 ps at SS and 55.9 ps at FF on 16 port registers.

Sign-off
--------

.. list-table::
   :header-rows: 1

   * - figure
     - first form (``upp_top_T``)
     - second form (``upp_top_U``)
   * - setup at SS
     - -7.5 ps, 2 endpoints (``eg_ready[1]`` into ``_21671_/ENA``)
     - -0.26 ps, 1 endpoint (``eg_ready[2]`` into
       ``u_eg_merge2.eg_slot_valid[0]``)
   * - output setup at SS
     - met
     - met (+13.0 ps, ``scan_out[81]``)
   * - hold at SS, TT, FF
     - -25.3, -24.2, -29.3 ps (2, 2, 5 endpoints)
     - -23.3, -23.2, -26.7 ps (2, 2, 16 endpoints), ``bf_data[991]`` into
       ``u_bf_skid7.skid_q[95]``
   * - port skew at SS, TT, FF
     - 63.7, 54.6, 48.5 ps (105, 8, 0 over)
     - 64.3, 59.1, 55.9 ps (16, 16, 16 over), ``u_cp_steer.column_enable_q[1]``
   * - register clock slew at TT
     - 49.2 ps
     - 49.2 ps
   * - electrical
     - pass
     - pass
   * - drc, lvs, ir
     - pass (713 of 3,565 windows), pass, 1.75 / 1.78%
     - pass (713 of 3,565 windows, 7,300 s), pass, 1.75 / 1.78%
   * - every other group
     - pass or not applicable
     - pass or not applicable (``upp_top_Ub``: 24 pass; ``upp_top_Up``:
       power, rebuilt)

Power (``make power-report-top`` on the final database with its SPEF, SS):
burst 271.0 mW, peak 407.3 mW (1.50 times burst), idle cells 13.9% of burst
cells, quarter load 29.5% of burst, as the first form read (271.1 and
407.4 mW). The views and the power report in views/upp_top come from this
database. ``make flat-timing`` is recorded in runs/flat_timing_9.rst;
``make layout-check-top`` passes (0% SLVT, 97.3% of registers gated, widest
channel 11.880 um) and ``make scan-sim-top`` shifts all 106 chains.

Port skew fell from 105 port registers over the limit at SS to 16, and
those 16 are new: they sit on three leaves (``clock_leaf_104035``,
``clock_leaf_64031``, ``clock_leaf_114036``) under the two level-4 nets
``clknet_4_9_0_clk_regs`` and ``clknet_4_8_0_clk_regs``, whose drivers the
stage had sized up, so that both nets were routed again. The route put them
on M4 for 62 and 101 um where they had run on M6 (122 um of M6 before on
``clknet_4_9_0``), though the global router holds clock nets to M5 to M7, and
the slew at those leaves' inputs rose from 103 to 112 ps to 155 to 163 ps at
SS. Why the incremental global route gave these clock nets M4 guides has not
been found: the probes that re-routed the two nets by hand did not show the
router's new guides.

The hold misses are the first form's, on the same path. The stage read it
+6.5 ps at FF on the extraction of the input buffer's net
(``input1057`` to ``u_bf_skid7``, 26.1 fF, 48.8 ps of wire). That net's pins
did not change, yet it was routed again, shorter: 19.6 fF and 17.6 ps. The
stage keeps a net on the extraction when its pins are unchanged, which does not
hold for a net that is routed again; why this one lost its wire has not been
traced.

A second round's repairs
------------------------

A second round by hand on this database and its extraction, stopped before
routing (``TOP_TOUCHUP_REPAIR_ONLY``), read setup +4.1 ps, hold -27.0 ps at FF
and port skew 64.3 ps at SS, as the final stage had. It sized no clock cell
(the late leaves and their drivers already had the sizes the stage gives),
added 4 slew buffers on 3 nets and sized one cell up for setup; hold repair
then found 35 endpoints and stopped on its first move with RSZ-3009
("insert_buffer failed on drvr_pin '_18143_/Y'", after RSZ-3015, "no loads
specified"). The load that it would have buffered is
``u_cp_steer.word_valid_q``'s D pin, and the stage sets every cell on a clock
net, every register among them, as not to be touched, so that no repair moves a
clock net's pin. The same probe with only the clock buffers and clock gates
kept so ran through: hold repair added 30 buffers, the first pass read hold
-4.1 ps back on the extraction, and the second ended at hold +3.1 ps and setup
+8.1 ps (36 nets without a wire after the first pass, ``input1057``'s net not
among them). That change is not in the stage yet: a register that a repair
resizes would then have its clock net routed again.

Open
----

* Hold at ``u_bf_skid7``'s inputs, -23.3 to -26.7 ps on 2 to 16 endpoints:
  time every net that is routed again on its estimate, not only those whose
  pins changed, and find why this one lost its wire.
* Port skew on the 16 registers under the two rerouted level-4 nets: keep the
  clock nets that the stage changes on M5 to M7.
* Setup -0.26 ps at SS on ``eg_ready[2]``: a second round would start from it
  on this database's extraction, with registers left to the repairs.
