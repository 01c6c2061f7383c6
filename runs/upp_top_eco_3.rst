upp_top v6 ECO, third record: the ECO's own timing against sign-off's
======================================================================

``make top-eco`` and ``make top-final`` on 8 threads, on v6's routed database
(runs/upp_top_route_4.rst) with the signed-off partition's views, as in
runs/upp_top_eco_2.rst. This record reads why the fourth attempt's final
database missed hold at FF, port skew and output setup at sign-off while the
ECO had read them met or nearly met before routing, and records the fifth
attempt, which carried fixes for them and did not finish routing. The flow is
back to the fourth attempt's (commit of this record), whose final database
stays the top's result. Sign-off figures are from ``signoff run
signoff/upp_top.toml --only ...`` on that database.

Hold at the partitions' pins: nets that the SPEF did not annotate
---------------------------------------------------------------------

After its repairs the fourth attempt read hold at FF met by 6.0 ps, and
sign-off read -21.0 ps on its final database, worst
``u_bf_skid0.out_data[18]`` into ``u_part0/bf_data[18]``. That path was the
same in v6 and in the final database, cell for cell, and read -19.7 ps at
sign-off on v6 (-21.0 on the final), so the repair had never seen it short.

The capture clock reaches ``u_part0/clk`` through the eight buffers of the
partition's clock feed, ``clock_feed_0_0`` to ``clock_feed_0_7``, each with
12 to 17 fF of wire, 295 ps at FF at sign-off. A probe loaded v6's routed
database and the ECO's extraction, as the ECO does, and reported the path:
each feed net read 1.39 fF, its pins alone, and the partition's clock arrived
at 171 ps, for +105.4 ps of slack. ``report_parasitic_annotation`` counted
350 drivers whose nets were partly unannotated: the clock feeds and the scan
enable tree. Those nets are named after the buffer that drives them, and
OpenSTA leaves such a net without parasitics when it reads them from a SPEF.
The final stage renames them (``_net`` suffix) before it writes the netlist,
which is why sign-off, on the final database, saw their wires.

The ECO read its SPEF before any estimate, so its first report timed the feeds
with no wire; its repairs, after ``estimate_parasitics -placement``, timed them
on placement estimates. Either way the partitions' clocks arrived early in the
ECO's view, so hold into the partitions read better and setup into them worse
(its first report read -87.0 ps at ``u_part7/scan_in[1]``) than on the routed
wires.

Fix tried (commit e452f0d, since reverted): a procedure renamed every net
named like an instance, as the final stage does, in the top's extraction for
the ECO and in the ECO after it loaded the same routed database, so that both
named the same 350 nets alike, and again after each clock re-feed pass, whose
new nets are named the same way.

Port skew: the taps of the re-feeds load the tree
--------------------------------------------------

The fourth attempt read 54.2 ps of port skew at SS after its re-feeds and
sign-off read 62.5 ps, worst ``u_cp_steer.cp_drop[4]``, which the ECO had
read 50.4 ps after the mean and had not fed again. Its clock path, reported on
v6 and on the final database with the same extraction rules, is the same
cells; the difference builds up on the level-1 nets of the register tree,
``clknet_1_1_2_clk_regs`` to ``clknet_1_1_5_clk_regs``, from which the
re-feeds take their clock: ``clknet_1_1_5_clk_regs`` went from 4 loads and
9.15 fF to 7 loads and 15.21 fF, and the register's clock pin from 854.6 to
871.3 ps (+16.7 ps). The ECO timed those changed nets on their global routes,
which read about 12 ps less than the routed wires for the registers below them
(cp_drop[4] 50.4 against 62.5 ps, ``u_bf_skid5`` 47.7 against 59.4 ps).

Fix tried: the re-feeds in two passes, the second on the arrivals that the first
leaves, from 40 ps after the mean in place of 50; a later pass kept the
earlier passes' estimates.

Output setup, slew and hold margin
----------------------------------

* The 12 ``scan_out`` ports that missed setup at sign-off (worst
  ``scan_out[6]``, -63.3 ps) had read under the 300 ps of slew from which the
  ECO places repeaters. Tried: a port whose setup slack at SS reads under
  20 ps gets them too; on the fourth attempt's final database that criterion
  names the 12 scan outputs and no other port.
* Routing left 54 pins over the slew limit at SS where the ECO had estimated
  37. Tried: design repair 20% under the limit.
* Hold into the skid registers from the beamformer's inputs read -7.7 ps at SS
  at sign-off against +6.2 ps or more in the ECO, on the clock drift above.
  Tried: a hold margin of 12 ps, and hold repaired once more after the
  repeaters.

Runs of the fifth attempt
-------------------------

Four runs of ``make top-eco`` carried these fixes; the first three were stopped
and what each read is below. Each run's extraction renamed the same 350 nets,
and ``report_parasitic_annotation`` then found no partly annotated driver
(310 drivers with no wire at all remain: outputs that drive nothing, such as
the adders' unused carry outputs). The first report now reads setup -63.1 ps
where the fourth attempt read -87.0 ps.

* Two re-feed passes from 40 ps, aimed 10 ps before the mean, and repeaters
  from 200 ps of slew: the first pass found no clock point early enough for the
  leaf of ``u_cp_steer.g_pin_copy[0].word_q[0]``, which stayed 103.2 ps late,
  and 433 port nets took repeaters, 387 of them ``eg_data`` ports that met
  setup; hold at FF read -22.4 ps after the repeaters, against +12.0 ps after
  the hold repair. Stopped before routing.
* Two passes from 40 ps, aimed at the mean: port skew read 74.4 ps at SS with
  247 port registers over 50 before routing (the fourth attempt: 54.2 ps, 23
  over). The second pass fed 11 leaves of the steering unit's gated tree from
  its level-0 and level-1 nets, and their taps slowed the rest of that tree.
  Stopped before routing. The ECO keeps one pass from 50 ps, as the fourth
  attempt had, and a port short of setup gets repeaters in place of the lower
  slew figure.
* One pass, with the renamed nets, the 12 ps hold margin, design repair 20%
  under the slew limit and 22 repeaters on scan outputs short of setup. Before
  routing: setup -52.2 ps (the same clock gate), hold +12.0 ps, port skew
  54.1 ps at SS (23 over) and 37.1 ps at FF, 4,040 cells added and 122
  resized. The router then read 10,895, 1,471, 1,339, 124, 33, 29 and 29
  violations, all 29 spacing violations on M3 between the scan enable tree's
  nets and the supply's via stacks in the channel between the partition rows,
  such as::

      violation type: Metal Spacing
          srcs: net:VSS net:scan_en_tree_0_67_net
          bbox = (313.3440, 148.2470) - (313.3620, 148.2610) on Layer M3

  In its seventh iteration (stubborn tiles) the router's memory rose from 13.7
  to 47.5 GB, and the kernel stopped it at 80% of that iteration. The scan
  enable tree's nets were open to the repairs in every attempt, and in this
  one they were read with their wires for the first time; what the repairs
  changed on them was not saved, since the run ended before it wrote a
  database. The ECO now keeps the whole scan enable tree with the clock nets,
  as it kept ``scan_en`` itself, so that no repair touches it.
* The same with the scan enable tree kept: 4,038 cells added where the last
  run added 4,040, and 122 resized as before, so the tree was not what the
  repairs had changed. Against the fourth attempt's 2,824 cells, the
  difference is design repair 20% under the slew limit: 832 nets where no
  margin found 233, and 1,435 buffers against 204. Where those buffers stood
  was not read. Stopped in its first routing pass, before it
  could reach the same stall; the ECO runs design repair without a margin, as
  the fourth attempt did.

* One pass from 50 ps, the renamed nets, the 12 ps hold margin, no slew
  margin, the scan enable tree kept and 22 repeaters on scan outputs short of
  setup (commit 17534a4). Before routing::

      [INFO FLW-9620] 350 nets renamed apart from instances of the same name.
      [INFO FLW-9665] 22 repeaters on output port nets.
      [INFO FLW-9662] 2745 cells added and 61 resized by the ECO.
      worst slack max -52.24
      worst slack min 12.01
      [INFO FLW-9540] Port skew at slow: worst 54.1 ps (u_cp_steer.g_pin_copy[0].word_q[95]$_DFF_P_), 23 of 3902 port registers over 50 ps.
      [INFO FLW-9540] Port skew at fast: worst 37.1 ps (u_cp_steer.column_enable_q[1]$_SDFF_PN0_), 0 of 3902 port registers over 50 ps.

  The router read 9,925, 1,446, 1,335, 126, 29, 28, 20, 8, 8, 8, 8, 7, 7, 7
  and 7 violations in its first 15 iterations (about 95 minutes), with its memory
  steady at about 34 GB in the stubborn-tile iterations. The last report
  (iteration 10) held eight violations, all spacing on M3 between ``VSS`` and
  the scan enable tree's nets, on the same nets as in the run before
  (``scan_en_tree_0_142_net``, ``_166_``, ``_256_``, ``_260_`` and others).
  It was stopped there, with seven violations standing for four iterations
  and a final database, views, a power report and sign-off still to follow.

What this leaves
----------------

Both runs that routed with the renamed nets stalled on the same few spacing
violations in the channel between the partition rows, and the fourth attempt,
with the same nets unannotated, routed to none; so the stall follows what the
repairs do once they read the partitions' clock feeds and the scan enable tree
with their wires. One reading, which was not checked: with the feeds read,
hold repair sees the partitions' ``bf_data`` pins short at FF (-21.0 ps at
sign-off) and puts its buffers by those pins, in that channel, beside the scan
enable tree. Which cells stood at the violations was not read, since neither
run wrote a database.

The fourth attempt's final database therefore stays the top's result, with the
sign-off figures in runs/upp_top_eco_2.rst. Four more ``signoff run --only``
runs on it (``drc``; ``antenna,frozen,levels,goals,faults``;
``bench,size,placement,structure,design,goals``, since goals reads the
figures of those groups; ``coverage,mutants,rebuilt``) add:

* drc passes (``--only drc``, 4,198 s, on 713 of the die's 3,565 windows);
* goals pass (die area 350,730 um2, at most 351,000), and levels passes;
  frozen, antenna and faults do not apply to this configuration;
* coverage (100% line and branch), mutants (28 of 30, and 19 of 20 in control
  logic; survivors 4, 26 and 106 are not answered) and rebuilt pass
  (``--only coverage,mutants,rebuilt``).

Every sign-off group but slack, clocks and electrical has now passed or does
not apply on that database. The next attempt needs the hold buffers at the
partitions' pins placed with room for the scan enable tree (or that tree
kept clear of the channel's via stacks) before the renamed nets can stay, and
judges each fix apart from the others before routing.
