upp_top touch-up ECO, third form: clock nets routed first, registers left to the repairs, two rounds and clock swaps
====================================================================================================================

``make top-final`` on 8 threads with the touch-up stage in its third form
(``flow/upp_top/eco_touchup.tcl``, ``flow/upp_top/eco_swap.tcl``, settings in
``flow/upp_top/touchup.mk``), from the seventh ECO attempt's database as the
second form ran (runs/upp_top_touchup_2.rst). Round 1 ran through ``make``;
round 2 and the swaps ran by hand, with the commands and environment of
top.mk's recipe, each on the database before it, and the final stage then ran
through ``make``. Sign-off figures are from ``signoff run`` on the final
database after each step: run ``upp_top_V`` after round 1 and ``upp_top_W``
after round 2 (slack, clocks, electrical), and after the swaps ``upp_top_X``
(slack, clocks, electrical), ``upp_top_X_drc`` and ``upp_top_Xb`` (every
other group but power and rebuilt), against the second form's run
``upp_top_U``.

Causes
------

Three causes were left open by the second form (runs/upp_top_touchup_2.rst).

**Clock nets on M4.** The second form's 16 late port registers hang under the
level-4 nets ``clknet_4_9_0_clk_regs`` and ``clknet_4_8_0_clk_regs``, which the
stage routed again after sizing their drivers up. Their wires, read from the
databases (OpenROAD's Python API, wire length per layer):

.. list-table::
   :header-rows: 1

   * - net
     - route stage
     - seventh ECO attempt (the touch-up's input)
     - second form
   * - ``clknet_4_9_0_clk_regs``
     - M6 122.8 um
     - M6 122.8 um
     - M4 63.0, M6 54.4 um
   * - ``clknet_4_8_0_clk_regs``
     - M2 50.9, M4 74.8, M6 14.1 um
     - M4 80.7, M6 59.7 um
     - M4 88.4, M6 45.8 um

So the global router does not hold every clock net to M5 to M7, even in the
route stage. The second form's probes had destroyed these nets' wires, or
swapped their drivers' masters in place, without moving a cell; a probe that
did the same here had the incremental router reroute none (``GRT-0009
rerouting 0 nets``), so those probes showed the old guides. Moving a cell marks
its nets for the router. A probe on the touch-up's
input that sized the two drivers and their leaves as the stage does,
legalised them, and then routed only those nets incrementally gave both nets
M5 and M6 guides (``clknet_4_8_0``: M6 145.9 um, M4 only at the pins). In the
stage, the same nets were routed together with the repairs' 300 or so nets,
and came out on M4.

**Registers not to be touched.** The stage set every cell on a clock net as not
to be touched, registers among them, and hold repair then stopped with
RSZ-3009 on a register's data input (runs/upp_top_touchup_2.rst).

**Nets routed again with their pins unchanged.** A net on a resized cell is
routed again, yet the stage timed it on its old extraction when its pins were
unchanged. The second form's record says that the worst hold path's input
buffer net (``net1056``, from ``input1057`` to ``u_bf_skid7``) kept its pins;
it did not. On the touch-up's input it drove ``_17460_`` and the hold buffer
``hold7560``, one of the seven hold buffers on failing setup paths that the
stage takes out, so the net took that buffer's load, the D pin of
``u_bf_skid7.skid_q[95]``, and was timed on its estimate and routed again.

Fixes
-----

* The clock nets on the clock buffers that the port skew step resizes are
  legalised and routed first, in an incremental global route of their own,
  before the repairs; the buffers then stay where they are. The stage logs
  how much of those nets' guides runs under M5.
* Only the clock buffers and clock gates keep their masters; the registers are
  left to the repairs, which can then buffer their inputs. The scan flops are
  in DONT_USE_CELLS, so no repair resizes one.
* The nets on a resized cell are timed on their estimates, as are those whose
  pins changed and the clock nets routed first.
* Port skew sizing in the first round only; a second round repairs what the
  first round's route shows, on its extraction, with the clock as routed.
* From the second round on, the repairs estimate signal nets on M4's
  resistance and capacitance. The 391 nets that round 1 estimated ran
  14,552 um once routed:

  .. list-table::
     :header-rows: 1

     * - routed length
       - nets
       - um
       - by layer
       - length-weighted resistance
     * - under 20 um
       - 265
       - 919
       - M2 32%, M3 46%, M4 16%, M5 to M7 6%
       - 35.8 ohm/um
     * - 20 to 80 um
       - 38
       - 1,542
       - M2 40%, M3 23%, M4 22%, M6 12%
       - 33.3 ohm/um
     * - over 80 um
       - 87
       - 12,091
       - M7 62%, M6 15%, M3 12%, M2 8%
       - 18.3 ohm/um

  All together 21.0 ohm/um, against the platform's estimate of 32.3 and M4's
  20.3. Round 1 kept the platform's estimate.
* After the last round, threshold-voltage swaps of clock buffers, with no
  routing, for the last setup misses (below).

Round 1
-------

.. code-block:: text

    [INFO FLW-9678] 1278 clock and scan enable buffers and clock gates keep their masters.
    [INFO FLW-9672] 7 hold buffers on setup paths come out: hold11372 hold11373 hold6889 hold6890 hold7559 hold7560 hold9833
    [INFO FLW-9682] 38 clock buffers resized for 28 leaves of late port registers.
    [INFO FLW-9683] 42 clock buffers above 32 leaves of early port registers swapped to the regular threshold voltage.
    [INFO FLW-9540] Port skew at slow: worst 47.3 ps (u_eg_merge3.eg_eop[1]$_SDFFE_PN0P_), 0 of 3902 port registers over 50 ps.
    [INFO FLW-9684] 2 clock gates on failing enables swapped to the low threshold voltage: _21671_ _15351_
    [INFO FLW-9694] 38 resized clock buffers legalised, 50 nets routed on their own.
    [INFO RSZ-0038] Inserted 79 buffers in 63 nets.
    [INFO RSZ-0046] Found 86 endpoints with hold violations.
    [INFO RSZ-0032] Inserted 76 hold buffers.
    [INFO FLW-9677] Pass 1: 391 nets on estimates, every other net on the extraction.
    worst slack max 9.63
    worst slack min 2.66
    [INFO FLW-9673] 169 cells added, 13 resized and 38 clock buffers resized, 48 swapped in threshold voltage, 7 removed by the touch-up.
    [INFO FLW-9540] Port skew at slow: worst 58.3 ps (u_eg_merge3.eg_eop[1]$_SDFFE_PN0P_), 15 of 3902 port registers over 50 ps.
    [INFO FLW-9675] 340 nets to route again.

Port skew read 47.3 ps at SS after the sizing, on the extraction, and 58.3 ps
after the repairs, once the clock nets routed first were timed on their
estimates. The router read 2,438, 206, 179, 17 and 0 violations in 89
minutes, peak 26.9 GB; wire 703,361 um. The final stage read setup +4.15 ps,
hold -27.0 ps at FF and port skew 49.0 ps at SS with no port register over.

Of the 21 inner clock nets (every load a buffer or a clock gate) among those
routed first, 19 run on M5 to M7 but for at most 18 um, and
``clknet_2_1__leaf__06420_`` has 39.6 um under M5 (129.7 um before); the
level-4 nets under
the second form's late registers now run 128.4 um (``clknet_4_9_0``) and
146.0 um (``clknet_4_8_0``) on M5 to M7, with 9.3 and 10.5 um under M5.
``clknet_4_7_0_clk_regs``, which had run 144.1 um on M5 to M7, came out with
119.5 um under M5; its registers stay within the limit.

Sign-off, run ``upp_top_V``: setup +2.2 ps at SS (``eg_ready[2]`` into
``u_eg_merge2.eg_slot_valid[0]``), outputs met (+10.8 ps); port skew 49.0,
43.7 and 41.3 ps at SS, TT and FF with none over; register clock slew
49.2 ps; electrical passes. Hold missed by -21.1, -24.0 and -26.8 ps at SS, TT
and FF (2, 2 and 7 endpoints), worst ``bf_data[991]`` into
``u_bf_skid7.skid_q[95]``, then ``u_bf_skid5.skid_q[48]`` (-10.7 ps at FF),
``u_bf_skid7.out_data[95]`` (-7.1 ps), ``u_cp_steer.word_valid_q`` (-2.4 ps)
and ``u_bf_skid6.skid_q[83]`` (-2.3 ps). The worst path's last net, from the
input buffer ``input1057`` to the two skid registers, runs 143.6 um on M7 and
takes 17.6 ps at FF; the stage had timed it on its estimate, on the platform's
mean resistance, which is what the second round's estimate changes.

Round 2
-------

Round 2 started from round 1's routed database and its extraction, sized no
clock cell, and estimated signal nets on M4's resistance and capacitance.

.. code-block:: text

    worst slack max 4.15
    worst slack min -27.01
    [INFO FLW-9672] 0 hold buffers on setup paths come out:
    [INFO RSZ-0038] Inserted 6 buffers in 4 nets.
    [INFO RSZ-0051] Resized 1 instances: 1 up, 0 up match, 0 down, 0 VT
    [INFO RSZ-0046] Found 19 endpoints with hold violations.
    [INFO RSZ-0032] Inserted 18 hold buffers.
    [INFO FLW-9677] Pass 1: 52 nets on estimates, every other net on the extraction.
    worst slack max 8.15
    worst slack min -3.83
    [INFO RSZ-0032] Inserted 1 hold buffers.
    [INFO FLW-9677] Pass 2: 53 nets on estimates, every other net on the extraction.
    worst slack max 8.15
    worst slack min 3.00
    [INFO FLW-9673] 27 cells added, 1 resized and 0 clock buffers resized, 0 swapped in threshold voltage, 0 removed by the touch-up.
    [INFO FLW-9540] Port skew at slow: worst 49.0 ps (u_eg_merge3.eg_eop[1]$_SDFFE_PN0P_), 0 of 3902 port registers over 50 ps.
    [INFO FLW-9675] 53 nets to route again.

Hold repair's first pass ended at +3.0 ps on its own estimates; back on the
extraction, ``u_bf_skid7.skid_q[95]`` read -3.8 ps, and the second pass took it
to +3.0 ps with one more buffer. The router read 288, 141, 141, 1 and 0
violations in 64 minutes, peak 15.4 GB; wire 703,393 um. The final stage read
setup -2.1 ps and hold +2.8 ps. Sign-off (run ``upp_top_W``): hold met at every
corner (+8.9, +7.7 and +2.1 ps at SS, TT and FF), port skew 49.2, 43.8 and
41.4 ps with none over, electrical passes, and setup -1.1 ps at SS on one
endpoint, ``eg_ready[2]`` into ``u_eg_merge2.eg_slot_valid[0]``. That path's
data cells are all LVT, the fastest flavour that the top uses, so no swap on it
is left; its capture register hangs on ``clock_leaf_284053`` (four registers)
under a chain of eight single-load BUFx12 delay buffers that the ECO added
(``eco_clock_late_1_1`` to ``_8``).

Threshold-voltage swaps
-----------------------

A new last step of the stage (``flow/upp_top/eco_swap.tcl``) swaps clock
buffers in place, with no routing: for a register under 3 ps of setup slack,
the buffers of the single-load chain above its clock leaf, and the leaf, go
from LVT to RVT one at a time, and a swap stays only if the register gains
and its leaf's four registers keep 3 ps of hold, 3 ps of setup from their
outputs and clock slew under 50 ps; no port register may go over the port
skew limit. A probe on round 2's database read one such swap 6.1 ps later at
SS on ``eg_slot_valid[0]`` (-2.1 to +4.0 ps), two 12.3 ps.

.. code-block:: text

    [INFO FLW-9697] 1 endpoints under 3 ps of setup slack.
    [INFO FLW-9699] eco_clock_late_1_1 to BUFx12_ASAP7_75t_R for setup at u_eg_merge2.eg_slot_valid[0]$_SDFFE_PN0P_/D: -2.1 to 4.8 ps; its 4 registers' hold 16.5, setup 219.5 ps.
    [INFO FLW-9700] 1 clock buffers swapped to the regular threshold voltage.
    [INFO FLW-9540] Port skew at slow: worst 49.1 ps (u_eg_merge3.eg_eop[1]$_SDFFE_PN0P_), 0 of 3902 port registers over 50 ps.

After the swap the stage's own ``report_worst_slack -max`` read -1,728 ps
while ``report_checks`` at each corner read the worst setup path at +4.8 ps;
the final stage, which times the written database afresh, read setup +4.75 ps
and hold +2.77 ps, and sign-off agrees (below). Why the timer's worst slack
read so after ``replace_cell`` on a clock buffer has not been traced.

Sign-off
--------

Run ``upp_top_X`` (slack, clocks, electrical) on the final database after the
swaps; the other groups are runs ``upp_top_X_drc`` and ``upp_top_Xb``. In run
``upp_top_X`` every timing item passed, and slack and clocks failed only on
their pending rows, which sign-off asks to remove once nothing fails under
them; with signoff/pending emptied, run ``upp_top_X2`` passes slack, clocks and
electrical with the same figures.

.. list-table::
   :header-rows: 1

   * - figure
     - second form (``upp_top_U``)
     - third form, round 1 (``upp_top_V``)
     - round 2 (``upp_top_W``)
     - round 2 and swaps (``upp_top_X``)
   * - setup at SS
     - -0.26 ps (1 endpoint)
     - +2.2 ps
     - -1.1 ps (1 endpoint)
     - +5.8 ps (``eg_ready[2]`` into ``u_eg_merge2.eg_slot_valid[0]``)
   * - output setup at SS
     - +13.0 ps
     - +10.8 ps
     - +10.8 ps
     - +10.8 ps (``scan_out[81]``)
   * - hold at SS, TT, FF
     - -23.3, -23.2, -26.7 ps (2, 2, 16)
     - -21.1, -24.0, -26.8 ps (2, 2, 7)
     - +8.9, +7.7, +2.1 ps
     - +8.9, +7.7, +2.1 ps (FF: ``bf_valid[3]`` into
       ``u_bf_skid3.in_ready``)
   * - port skew at SS, TT, FF (limit 50)
     - 64.3, 59.1, 55.9 ps (16 over at each)
     - 49.0, 43.7, 41.3 ps
     - 49.2, 43.8, 41.4 ps
     - 49.1, 43.8, 41.4 ps, none over
   * - register clock slew at TT (limit 60)
     - 49.2 ps
     - 49.2 ps
     - 49.2 ps
     - 49.2 ps
   * - electrical
     - pass
     - pass
     - pass
     - pass (worst data slew 287.7 ps at SS)

Every other group passes or does not apply on the same database: run
``upp_top_Xb`` passes 24 groups (lvs, ir at 1.75% on VDD and 1.78% on VSS,
equiv, rtl, gatesim, bench, mutants 29 of 30 and 20 of 20, coverage 100% of
lines and branches, levels, goals and the rest; frozen, antenna and faults do
not apply), and drc passes (run ``upp_top_X_drc``, 713 of 3,565 windows, 3,884
s). Power and rebuilt have not yet run on this database; the committed views
and power report are the second form's. ``make layout-check-top`` passes (0%
SLVT, 97.3% of registers gated, widest channel 11.880 um), ``make
scan-sim-top`` shifts all 106 chains, and flat timing meets every top endpoint
at SS and FF (runs/flat_timing_10.rst). The top has not had a ``signoff run
--record``.

Open
----

* ``signoff run --record`` at the top, and a clean ``make signoff``: round 2
  and the swaps ran by hand with the recipe's commands, on round 1's and round
  2's databases, and a clean build has not yet rebuilt them.
* Port skew holds by 0.9 ps at SS. ``clknet_4_7_0_clk_regs``, one of the
  level-4 nets routed first, came out with 119.5 um under M5 where it had run
  on M6; why the router gave it M4 when it gave the others M5 and M6 is not
  known.
* After the swap, the stage's ``report_worst_slack -max`` read -1,728 ps
  while its per-corner paths read +4.8 ps; not traced.

