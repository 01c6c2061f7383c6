upp_top v6 ECO: clock re-feeds, slew, setup and hold on the routed database
===========================================================================

``make top-eco`` on 8 threads (flow/upp_top/eco.tcl), on v6's routed database
(runs/upp_top_route_4.rst) and its extraction, with the signed-off partition's
views (``TOP_ECO_PART_VIEWS`` is build/upp_part), then ``make top-final`` from
the ECO's database.

Cause
-----

Sign-off of v6 read port skew at 101.1 ps at SS (limit 50) and register clock
slew at 149.4 ps at TT (limit 60). A probe on v6's final database with its SPEF
walked the clock path of each port register over the limit. Every late one sat
behind a series leaf buffer of the tree step at the far end of one of the
builder's long level-4 nets, and the pins with the slow clock hung on such nets
directly::

    u_eg_merge2.part_ready[1]$_SDFF_PN0_/CLK  arr 909.3 slew  21.9 net clock_leaf_284052
      clock_leaf_284053/A                     arr 858.8 slew 141.3 net net4020 fo 4 bbox 161x1
        drv wire4021/Y BUFx24 at 886,152      arr 812.5
      wire4021/A                              arr 770.6 slew  73.7 net clknet_4_11_0_clk_regs fo 3 bbox 74x2
    u_cp_steer.g_pin_copy[0].word_q[0]$_DFF_P_/CLK arr 911.6 net clock_leaf_184042
      clock_leaf_184043/A                     arr 861.8 slew 151.1 net clknet_leaf_15__06420_ fo 5 bbox 285x1

(arrivals at SS with the late derate, in ps). The builder strings the spine's
ungated registers on serial chains of 45 um hops (``clknet_1_1_0`` to
``clknet_1_1_5`` run east from x = 594 to 823 um), then reaches some of them
back along level-4 nets of 120 to 285 um. The chain passes over the late
registers at x = 762 um some 200 ps earlier than the net that clocks them.

Fix
---

Before any repair, the ECO feeds such registers again from the clock path above
them (flow/upp_top/eco_clock.tcl):

* a port register more than ``TOP_ECO_CLOCK_LATE_PS`` (50 ps) after the mean at
  SS has its leaf buffer fed again for the mean;
* register clock pins over ``TOP_ECO_CLOCK_SLEW_PS`` (55 ps) at SS get a buffer
  at the centre of each group of them within 20 um, fed again for their present
  arrival, or for the mean where the group holds a port register.

A feed comes from the nearest pin on the nets above the buffer's input net, up
to the first driver that is not a buffer, that arrives early enough. A line of
at most eight BUFx12 at most 25 um apart makes up the difference, counted at
25 ps a stage plus 0.35 ps a micron, from the builder's own chain (24.6 ps a
stage at SS 7 um apart, 37 to 41 ps 45 um apart). The changed clock nets are
then timed on their global routes and every other net on the extraction
(flow/common/spef_nets.py). Slew, setup and hold repair follow, with 6 ps of
hold margin, the clock nets and ``scan_en`` held, and a second slew repair after
the hold buffers. Only the nets whose pins changed lose their wires, and the
router runs to the end of its schedule with the partition ECO's handling of
pins that lose their access (flow/common/eco_route.tcl).

Three readings went wrong on the way, and the script now avoids each:

* ``arrival_max_rise`` carries the SDC's 5% late derate, while port skew reads a
  pin between its early and late arrival. Targets set on it came out about 40 ps
  early. The ECO divides by ``TOP_ECO_CLOCK_LATE_DERATE``.
* Placement estimates read the builder's long level-4 nets 40 to 90 ps faster
  than the extraction, so registers that nothing had touched read 48 ps early
  instead of 48 ps late once their net lost a load.
* OpenSTA keeps one SPEF a corner: a second ``read_spef`` for the changed nets
  dropped the first, and the mean fell by about 40 ps. Both now go into one file.

Before routing
--------------

The ECO's own figures, SS and FF in one session, before and after the re-feeds
and after the repairs::

    worst slack max -86.98
    worst slack min -37.38
    [INFO FLW-9540] Port skew at slow: worst 101.1 ps (u_cp_steer.g_pin_copy[0].word_q[0]$_DFF_P_), 31 of 3902 port registers over 50 ps.
    [INFO FLW-9540] Port skew at fast: worst 79.4 ps (u_eg_merge2.part_ready[1]$_SDFF_PN0_), 8 of 3902 port registers over 50 ps.
    [INFO FLW-9650] clock_leaf_284053 fed from clknet_1_1_4_clk_regs (539 ps, 15.0 um away) through 8 buffers, for 732 ps.
    [INFO FLW-9660] 99 clock buffers added.
    [INFO FLW-9540] Port skew at slow: worst 54.2 ps (u_cp_steer.g_pin_copy[0].word_q[95]$_DFF_P_), 24 of 3902 port registers over 50 ps.
    [INFO FLW-9540] Port skew at fast: worst 38.0 ps (u_cp_steer.column_enable_q[1]$_SDFF_PN0_), 0 of 3902 port registers over 50 ps.
    [INFO RSZ-0038] Inserted 204 buffers in 233 nets.
    [INFO RSZ-0032] Inserted 2480 hold buffers.
    [INFO RSZ-0034] Found 37 slew violations.
    [INFO FLW-9662] 2785 cells added by the ECO.
    worst slack max -52.24
    worst slack min 6.02
    [INFO FLW-9664] 4556 nets to route again.

The flow's setup figure includes the shift paths (its SDC leaves ``scan_en``
free). The worst setup left is the clock gate's enable from ``cp_valid``
(``_18995_/ENA``, -52.2 ps), which the repair could not mend. Two clock points
served no late leaf: ``clock_leaf_04025`` and ``clock_leaf_14026`` (the first
two skid banks' valid and ready registers, at the spine's west end) have no
earlier point near enough for eight buffers.

The 37 slew misses left are all output port buffers in the south margin, fed by
the buffers beside the upper partitions' ``scan_out`` pins over 153 um of wire
across the lower partition, where no repeater can stand. Swapping the pin buffer
on the routed wire does not mend it: ``pin_buffer_11`` read 411.4 ps at
``output2539/A`` as BUFx6f, 390.9 as BUFx12f and 382.8 as BUFx24. Such a net
needs a repeater in the channel beside the partition.

Routing
-------

The router stopped in its first pass on a pin without access, on a net that
the ECO had not touched, and the script's retry moved two added cells away and
routed 132 nets again::

    [ERROR DRT-1231] Pin u_bf_skid5.out_data\[106\]$_DFF_P_/SE does not have access point
    [INFO FLW-9605] u_bf_skid5.out_data\[106\]$_DFF_P_/SE: 2 added cells nearby move away, 132 nets to route again.

The second attempt's violation count after each iteration::

    18574 9723 9434 8259 ... 8152 8151 8150 8150

Its first two iterations took 26 and 29 minutes. From the fourth on, the count
stayed at about 8,150, shorts, spacing and end-of-line misses on M2 to M6 in
the spine, unchanged through the 20th iteration (about a minute each)::

    Viol/Layer          M1     M2     V2     M3     V3     M4     V4     M5     V5     M6     V6     M7
    Metal Spacing      159    312      0    519      0     64      0     61      0    158      0      1
    Short               12    808    110   1177      4    730     19    113      9    325      0     19
    eolKeepOut           0    636      0   1513      0    313      0     70      0     89      0      0

v6's own route had fallen from 9,721 to 104 violations in its first four
iterations (runs/upp_top_route_4.rst). This ECO was therefore not carried to a
final database, and the sign-off figures of the top are still v6's. The final
stage starts from the routed database unless ``TOP_ECO = 1``.

A second attempt with no hold margin (1,701 hold buffers) and two free sites
beside each added cell stopped on the same pin in its first pass, and its
retry read 18,851 and 9,747 violations after its first two iterations, on the
same track as the first. It was stopped there.

What was not found out: where the 8,150 violations stand, since the router
writes its report only at the end of its schedule and the run was stopped
first, and whether the first attempt's abort left partial wires behind. Fewer hold buffers did not change the course, and both attempts met the
access failure on the same scan enable pin. Two changes are open for the next
attempt: finding the pins that lose their access before the first pass, so
that the router is not stopped and restarted, and repeaters in the channels
for the upper partitions' ``scan_out`` wires.

Before and after
----------------

The flow's own figures (SS and FF in one session, extracted parasitics, the
changed nets on placement or global-route estimates), on v6's routed database
and after the ECO's repairs, before detailed routing:

.. list-table::
   :header-rows: 1

   * - figure
     - v6 routed
     - ECO, before routing
   * - setup WNS (shift paths included)
     - -87.0 ps
     - -52.2 ps (``cp_valid`` to a clock gate's enable)
   * - hold WNS
     - -37.4 ps
     - +6.0 ps
   * - port registers over 50 ps at SS, worst
     - 31, 101.1 ps
     - 24, 54.2 ps
   * - port registers over 50 ps at FF, worst
     - 8, 79.4 ps
     - 0, 38.0 ps
   * - register clock pins over 50 ps at SS
     - 12, up to 151.9 ps (the probe on v6's final database)
     - the re-fed groups' pins at most 17.9 ps; the other pins were not read
   * - pins over the 320 ps slew limit at SS
     - 233 found by the repair
     - 37, all scan output port buffers
   * - cells added
     - 
     - 2,785 (99 clock buffers, 2,480 hold buffers, 206 others)
