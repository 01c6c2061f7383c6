upp_top touch-up ECO on the packer change's partition: clock gates and leaves fed again for port skew
=====================================================================================================

``make top-touchup`` and ``make top-final`` on 8 threads (``NUM_CORES=8``), from
the ECO's routed database of runs/upp_top_route_5.rst, with the touch-up's
clock steps extended for the port skew that the ECO left
(``flow/upp_top/port_skew.tcl``, ``flow/upp_top/eco_clock.tcl``,
``flow/upp_top/eco_touchup.tcl``, settings in ``flow/upp_top/touchup.mk``).
The first round was started six times; the first five were stopped once
their clock steps had been read, before or early in their route (below). Figures marked SS
and FF are the stage's own, on the extraction of the database it starts from,
with the nets that it changes on placement estimates.

The ECO's result on its own extraction
--------------------------------------

Read by the touch-up's first round before any change, and by probes on the
ECO's database and the same extraction:

.. code-block:: text

    worst slack max -31.15
    worst slack min -26.04
    [INFO FLW-9540] Port skew at slow: worst 94.0 ps (u_bf_skid3.out_data[126]$_DFF_P_), 289 of 3905 port registers over 50 ps.
    [INFO FLW-9540] Port skew at fast: worst 66.2 ps (u_bf_skid3.out_data[126]$_DFF_P_), 149 of 3905 port registers over 50 ps.

The late port registers, grouped by the first cell above them that is not a
buffer (a probe on the ECO's database and extraction, offsets from the mean at
SS over 35 ps):

.. list-table::
   :header-rows: 1

   * - above them
     - registers
     - offsets at SS
   * - clock gate ``_15844_`` (u_bf_skid3's output registers)
     - 142
     - +89.5 to +94.0 ps
   * - clock gate ``_18992_`` (u_cp_steer)
     - 260
     - +35.0 to +68.0 ps
   * - leaves of the register tree, no gate above (u_eg_merge3's output
       registers among them)
     - 46
     - +35.8 to +70.3 ps

**u_bf_skid3's gate.** Its clock pin hangs at the far end of the leaf net
``clknet_leaf_6_clk``: the leaf buffer stands at x = 503.5 um, the gate at
347.8 um, and the net's other end at 704.2 um. On the extraction the net
carries 93.9 fF, the gate's clock pin reads 255.3 ps of slew and 79.4 ps of
wire delay, and the gate's output arrives 72.1 ps after its input. The
register tree's buffers ``delaybuf_72_core_clk`` and ``max_length4019``, 45 um
from the gate, arrive 605 and 632 ps at SS, against 808 ps at the gate's clock
pin. The ECO's re-feed of late leaves walks up through buffers only, so it
stopped at the gate (FLW-9653 in runs/upp_top_route_5.rst).

**The east end.** The register tree's trunk runs east along y = 152 um in
hops of 46 um, each a BUFx12 taking 36 to 44 ps at SS, from
``clkbuf_0_clk_regs`` (x = 559 um, 470.5 ps) to ``clkbuf_4_11_0_clk_regs``
(x = 960 um, 868.2 ps). u_eg_merge3's output registers stand at x = 1,035 to
1,100 um, whose leaves are fed through ``max_length4024`` and
``max_length4026`` over 80 to 139 um of wire (leaf inputs at 913 to 927 ps,
slew up to 104 ps). No point above those leaves is early enough for the ECO's
line of buffers (25 ps a stage, at most 25 um apart). A probe that sized the
trunk's ten buffers up to BUFx16f or BUFx24 moved the count of port registers
over 40 ps late only from 429 to 400 and 425. The ungated net that feeds
u_eg_merge3's data clock gate ends beside those registers, and that gate's
tree arrives at 688 ps (``clkbuf_0_u_eg_merge3.data_clk``).

Changes to the first round
--------------------------

In the first round, before the sizing of late and early leaves that it had:

1. A clock gate whose port registers stand more than 30 ps after the mean on
   average (``TOP_TOUCHUP_GATE_LATE_PS``) is fed again on its clock pin, for
   that average earlier, from the nearest point of the clock path above it,
   through the ECO's line of buffers (``eco_refeed_buffer`` now feeds a gate's
   clock pin). Buffers left driving nothing are removed.
2. After the sizing, a leaf that still clocks a port register more than 40 ps
   late (``TOP_TOUCHUP_LEAF_LATE_PS``) is fed again as the ECO does, but from
   the nearest early enough point of any ungated clock net, not only the path
   above it. The ECO's late-leaf re-feed is now a procedure that both stages
   call; the ECO passes no taps and runs as before.
3. Each fed gate or leaf is tuned by whole buffers on its lines' estimates: a
   BUFx12 at its clock input for every 25 ps that its port registers stand
   early, or one of its line's buffers out for every 25 ps late, within 15 ps
   (``TOP_TOUCHUP_GATE_TOLERANCE_PS``), in up to two rounds.
4. Then a leaf whose port registers stand more than 40 ps early gets the same
   tuning.

The added buffers are legalised and routed with the resized clock buffers, in
an incremental global route of their own, before the repairs. The nets of the
lines are renamed apart from their buffers (net names equal to an instance's
leave a net unread from a SPEF).

The tries
---------

Port skew at SS after each step, on the stage's timing:

.. list-table::
   :header-rows: 1

   * - try
     - what changed
     - result
   * - 1
     - gate feed alone
     - u_bf_skid3's registers -118.4 ps: the lines' nets bore their buffers'
       names and were read with no parasitics
   * - 2
     - nets renamed; a fed gate too early lost buffers from its line
     - -108.5 ps after the feed, -151.3 ps after two buffers out: the
       direction was wrong (an early gate needs more delay)
   * - 3
     - an early gate gets buffers at its clock pin
     - u_bf_skid3's gate -45.9 ps, then -2.6 ps with two buffers; after the
       sizing 28 registers over, worst +64.0 ps (``u_eg_merge3.eg_eop[0]``)
   * - 4
     - late leaves fed from the path above them
     - 5 leaves fed, 4 found no point; 42 over, worst +75.4 ps
   * - 5
     - late leaves fed from any ungated net, every fed cell tuned
     - 9 leaves fed and tuned to -10.8 to +6.9 ps; 11 over, worst -55.8 ps
       (``u_bf_skid3.out_data[70]``, on the gate's leaf
       ``clkbuf_4_13__f__02588_``, which hangs one level above the gate's
       other leaves)
   * - 6
     - early leaves tuned; leaves fed from 40 ps late (45 before)
     - 10 leaves fed, 2 early leaves given two buffers each; 3 over, worst
       +51.1 ps (``u_bf_skid1.in_ready``); at FF none over, worst +40.2 ps

The sixth try's lines:

.. code-block:: text

    [INFO FLW-9650] _18992_ fed from clknet_leaf_5_clk (607 ps, 0.6 um away) through 0 buffers, for 602 ps.
    [INFO FLW-9687] Clock gate _18992_ fed again for 384 port registers 42.3 ps late through 0 buffers.
    [INFO FLW-9650] _15844_ fed from delaynet_67_core_clk (465 ps, 47.6 um away) through 8 buffers, for 681 ps.
    [INFO FLW-9687] Clock gate _15844_ fed again for 150 port registers 88.1 ps late through 8 buffers.
    [INFO FLW-9688] 8 buffers added on the clock gates fed again, 1 buffers left without loads removed.
    [INFO FLW-9685] _15844_: its 150 port registers -45.9 ps from the mean on average after its feed.
    [INFO FLW-9689] _15844_: 2 buffers added at its clock input.
    [INFO FLW-9682] 20 clock buffers resized for 16 leaves of late port registers.
    [INFO FLW-9683] 1 clock buffers above 1 leaves of early port registers swapped to the regular threshold voltage.
    [INFO FLW-9540] Port skew at slow: worst 64.0 ps (u_eg_merge3.eg_eop[0]$_SDFFE_PN0P_), 28 of 3905 port registers over 50 ps.
    [INFO FLW-9650] clock_leaf_344062 fed from delaynet_7_core_clk (724 ps, 22.4 um away) through 3 buffers, for 814 ps.
    [INFO FLW-9697] 10 leaves of late port registers fed again through 41 buffers.
    [INFO FLW-9698] 2 leaves of early port registers: clkbuf_4_13__f__02588_ clock_leaf_44032
    [INFO FLW-9540] Port skew at slow: worst 51.1 ps (u_bf_skid1.in_ready$_DFF_P_), 3 of 3905 port registers over 50 ps.
    [INFO FLW-9540] Port skew at fast: worst 40.2 ps (u_bf_skid1.in_ready$_DFF_P_), 0 of 3905 port registers over 50 ps.
    [INFO FLW-9694] 81 resized or added clock buffers legalised, 100 nets routed on their own.
    [INFO FLW-9695] Their guides run 26.2 um under M5.

(FLW-9697 and FLW-9698 also number two lines of the clock swaps,
``flow/upp_top/eco_swap.tcl``.) ``u_bf_skid1.in_ready`` was under 40 ps late
when the leaves were fed, and was not read again.

Round 1's repairs
-----------------

.. code-block:: text

    [INFO RSZ-0038] Inserted 119 buffers in 86 nets.
    [INFO RSZ-0046] Found 542 endpoints with hold violations.
    [INFO RSZ-0032] Inserted 461 hold buffers.
    worst slack max 2.29
    worst slack min -1.90
    [INFO FLW-9673] 651 cells added, 29 resized and 81 clock buffers resized, 26 swapped in threshold voltage, 4 removed by the touch-up.
    [INFO FLW-9540] Port skew at slow: worst 52.0 ps (u_bf_skid1.in_ready$_DFF_P_), 3 of 3905 port registers over 50 ps.
    [INFO FLW-9540] Port skew at fast: worst 40.5 ps (u_bf_skid1.in_ready$_DFF_P_), 0 of 3905 port registers over 50 ps.

The gates' and leaves' earlier clocks took hold at their registers' inputs:
542 endpoints missed hold on the stage's timing before its hold repair.

Round 1's route
---------------

The sixth try's detailed route stopped 24 minutes into its first pass on a
pin without access points, and the stage's retry in the same session then
stopped too:

.. code-block:: text

    [ERROR DRT-1231] Pin u_bf_skid1.skid_q\[35\]$_DFF_P_/SE does not have access point
    [INFO FLW-9605] u_bf_skid1.skid_q\[35\]$_DFF_P_/SE: 0 added cells nearby move away, 91 nets to route again.
    [ERROR ODB-0269] Unable to open /work/main/build/upp_top/orfs/reports/asap7/upp_top/base to write markers

A seventh start, identical up to the route, whose retry named no marker file,
stopped the same way, so the router's second call in one session fails
whatever it is given. The touch-up now writes its database before the route
(``5_5_touchup_preroute.odb``) with the names of the cells that it added, and
routes in sessions of their own (``flow/upp_top/eco_touchup_route.tcl``, up to
four a round in top.mk's recipe): a session that meets DRT-1231 adds the
stuck pins to ``5_5_touchup_stuck.txt`` and stops, and the next clears them
as the retry did (``eco_clear_stuck`` in ``flow/common/eco_route.tcl``) before
its first pass. The seventh start's second route session was started by hand
with the recipe's command, the stuck pin already in that file and the added
cells' names read from the two databases (651, as FLW-9673 counts them).

The router read 3,158, 237, 209, 11, 1, 7 and 0 violations in 1 h 16 min,
peak 26.7 GB; wire 705,449 um (M7 317,613 um).

Round 1's result on its own extraction, as round 2 read it before any change:

.. code-block:: text

    worst slack max -6.33
    worst slack min -9.75
    [INFO FLW-9540] Port skew at slow: worst 49.2 ps (u_cp_steer.g_pin_copy[2].word_q[12]$_DFF_P_), 0 of 3905 port registers over 50 ps.
    [INFO FLW-9540] Port skew at fast: worst 36.1 ps (u_cp_steer.g_pin_copy[1].word_q[4]$_DFF_P_), 0 of 3905 port registers over 50 ps.

So after its route no port register stands over the limit on the stage's
timing, against 289 at SS and 149 at FF on the ECO's extraction.

Round 2
-------

Round 2 ran by hand with the recipe's commands (extraction, touch-up,
route session), from round 1's routed database. With
``TOP_TOUCHUP_LATER_LEAF_FEEDS = 1`` it fed the leaves whose port registers
stood more than 40 ps late on that extraction, u_cp_steer's pin copies on the
gate ``_18992_``'s tree among them:

.. code-block:: text

    [INFO FLW-9672] 8 hold buffers on setup paths come out: hold10847 hold10848 hold10849 hold10850 hold10852 hold5629 hold8054 hold8055
    [INFO FLW-9697] 9 leaves of late port registers fed again through 52 buffers.
    [INFO FLW-9540] Port skew at slow: worst 43.5 ps (u_bf_skid3.out_valid$_SDFFE_PN0P_), 0 of 3905 port registers over 50 ps.
    [INFO FLW-9540] Port skew at fast: worst 32.6 ps (u_eg_merge1.eg_sop[1]$_SDFFE_PN0P_), 0 of 3905 port registers over 50 ps.
    [INFO FLW-9698] 0 leaves of early port registers:
    [INFO FLW-9694] 58 resized or added clock buffers legalised, 68 nets routed on their own.
    [INFO FLW-9695] Their guides run 0.0 um under M5.
    [INFO RSZ-0046] Found 547 endpoints with hold violations.
    [INFO RSZ-0032] Inserted 249 hold buffers.
    worst slack max 8.04
    worst slack min -2.86
    [INFO FLW-9673] 470 cells added, 4 resized and 58 clock buffers resized, 4 swapped in threshold voltage, 8 removed by the touch-up.
    [INFO FLW-9675] 1007 nets to route again.

The leaves fed in this round moved 547 endpoints into hold misses on the
stage's timing, and hold repair left -2.86 ps on its estimates. These clock
changes are routed by this round, with no round after it to repair what its
route shows. The router, in one session, read 798, 169, 170 and 0 violations
in 1 h 9 min; wire 705,956 um.

Round 2's result on its own extraction, as the clock swaps read it:

.. code-block:: text

    worst slack max 2.54
    worst slack min -5.47
    [INFO FLW-9540] Port skew at slow: worst 45.4 ps (u_eg_merge3.part_ready[1]$_SDFF_PN0_), 0 of 3905 port registers over 50 ps.
    [INFO FLW-9540] Port skew at fast: worst 32.6 ps (u_eg_merge1.eg_sop[1]$_SDFFE_PN0P_), 0 of 3905 port registers over 50 ps.

So hold misses by 5.5 ps on the stage's timing after the last round; a third
round (hold repair on this extraction, without new feeds) has not run.

The clock swaps then stopped on their one endpoint under 3 ps of setup slack,
the output port ``scan_out[78]``, for which they looked up a register pin
(STA-2204); they now pass over ports. Run again with that change, they swapped no buffer
and wrote the touch-up's database (``build/upp_top/touchup.odb``):

.. code-block:: text

    [INFO FLW-9697] 1 endpoints under 3 ps of setup slack.
    [INFO FLW-9700] 0 clock buffers swapped to the regular threshold voltage.

On that extraction the worst setup endpoint is ``scan_out[78]`` (+2.54 ps at
SS), and hold misses at ``u_bf_skid6.in_ready`` (-0.67 ps at SS) and
``u_cp_steer.credit_q[9]`` (-5.47 ps at FF).

Final stage
-----------

``make top-final NUM_CORES=8`` then wrote the final database, GDS and SPEF
from the touch-up's database; its report reads the same figures:

.. code-block:: text

    worst slack max 2.54
    worst slack min -5.47
    [INFO FLW-9540] Port skew at slow: worst 45.4 ps (u_eg_merge3.part_ready[1]$_SDFF_PN0_), 0 of 3905 port registers over 50 ps.
    [INFO FLW-9540] Port skew at fast: worst 32.6 ps (u_eg_merge1.eg_sop[1]$_SDFFE_PN0P_), 0 of 3905 port registers over 50 ps.

Not run
-------

The hand-off views, the power report, sign-off, flat timing, scan-enable
timing, layout check and scan simulation have not run on this top.
