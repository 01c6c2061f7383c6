Butterbur-UPP floorplan
=======================

The design is built at two levels. The partition (``upp_part``) is a 2:1
rectangle of 274.32 x 137.16 um with its eight SRAMs along the north edge and
every signal pin on the south edge. The top (``upp_top``) is a
1,149.552 x 305.100 um die holding eight partitions in two rows of four, with
all of the top's own logic in a horizontal spine between the rows. Column
``c`` holds carrier ``c``: ``u_part(2c)`` stands above the spine in its own
orientation (R0) and ``u_part(2c+1)`` below it, mirrored about the x axis
(MX), so the port edges of both rows face the spine. Every signal pin of the
top is on the south edge, under the partition pins that it feeds, and the wide
buses run straight north on M7 over the lower partition into the spine.

The geometry below follows from the scripts under ``flow/upp_part`` and
``flow/upp_top``, which find every object by query. Measured figures name the
run that made them.

Partition
---------

Outline and SRAMs
~~~~~~~~~~~~~~~~~

The die is 274.32 x 137.16 um (37,626 um2) and the core is inset by 1.08 um
(four rows) on every side, 272.16 x 135.0 um. The core's top edge lies on a
row and leaves the SRAMs' lower edge on the M4 pitch, so their pins meet the
tracks. The outline was sized from the first repaired placement for 53%
utilization on the final layout, and run 2's final layout reads 52.88%
(runs/upp_part_route_2.rst). The specification derives the figures (section
"Physical plan").

The eight ``fakeram_256x128`` macros (16.72 x 84 um) stand in one row against
the north edge of the core as four facing pairs (``flow/upp_part/macros.tcl``).
Pair ``i`` holds bank ``i`` of both halves. The half 0 bank is mirrored (MY)
so that its pins face the half 1 bank across a channel of 16 um
(``SRAM_CHANNEL_UM``). The pairs stand flush with the west and east core edges
and the three gaps between them are equal, 24.8 um each. The macros are fixed
with a 2 um halo, and rows stop 2 um from them. Below the SRAM row the logic
band runs west to east in data-flow order: writer, queue and scheduler,
compaction, BFP, packer.

Pins
~~~~

Every one of the 410 signal ports is on the south edge on M5, spread evenly
over the M5 tracks between 2.0 um from each corner (``flow/upp_part/pins.tcl``).
From west to east they come in this order: ``bf_valid``, ``bf_ready``,
``bf_first``, ``bf_last``, ``bf_prb``, ``bf_tag``, ``bf_data`` by bit (lane
order), ``cp_valid``, ``cp_ready``, ``cp_data``, ``cp_credit``, ``clk``,
``rst_n``, ``eg_valid``, ``eg_ready``, ``eg_data``, ``eg_sop``, ``eg_eop``,
``scan_en``, ``scan_in`` and ``scan_out``. The supply pins are the M6 straps.

Power grid
~~~~~~~~~~

.. list-table::
   :header-rows: 1

   * - layer
     - shape
     - placement
   * - M1, M2
     - 0.018 um rails
     - on every row
   * - M5
     - 0.12 um straps, VDD and VSS 0.072 um apart
     - a pair every 5.4 um across the whole core, SRAMs included; they take
       the SRAMs' M4 supply bars
   * - M6
     - 0.288 um straps, VDD and VSS 0.096 um apart
     - a pair every 5.4 um across the whole core; they are the partition's
       supply pins for the top's M7

The partition's static drop at the peak workload is 0.40% on VDD and 0.44% on
VSS against its share of 0.5% (runs/upp_part_route_4.rst).

Scan chains
~~~~~~~~~~~

The 8,205 flops (runs/upp_part_synth_1.rst) are stitched after global
placement into twelve chains of at most 800 (``SCAN_LAYOUT = bands``). The
flops are sorted by y and cut into twelve horizontal bands of equal count. Each
chain runs along its band's rows of 5.4 um from north to south, alternating in
direction, and ends at the east end of the band's southern row, near the scan
ports at the east end of the south edge. A chain never ends on the first stage
of a synchronizer, and every scan port has a ``BUFx4_ASAP7_75t_L`` at its pin.
Run 2's chains hold 683 or 684 flops (runs/upp_part_grt_2.rst). Chains cut
into vertical stripes, as in run 1, ended at the stripe's north end, and chain
0 ended at the SRAM channel mouth, 275 ps from ``scan_out[0]``
(runs/upp_top_cts_4.rst).

Clock tree
~~~~~~~~~~

The tree builder makes the register tree with ``BUFx12_ASAP7_75t_L`` alone,
on a wire estimate at M5's resistance. It balances the clock gates' branches
by their insertion delay and pads the ungated branch with a chain of
single-load buffers (``flow/upp_part/post_cts.tcl`` finishes it):

- The SRAMs leave the clock net before the tree and get a branch of their own,
  a binary tree of seven buffers over their pins, tapped where they land
  25 ps ahead of the registers' mean arrival.
- Stages come out of the padding chain until the ungated port registers are
  centred on the mean. A port register more than 25 ps after the mean moves up
  the tree, and one more than 25 ps ahead gets one more stage.
- Clock buffers more than 3 um from an M5 strap move beside it before legal
  placement, so they draw their current close to the grid.
- Clock nets route on M4 to M6, whose resistance the M5 estimate stands for.
  Signals route on M2 to M6.

In run 2, all 541 port registers ended within 25 ps of the mean at both
corners and 40 clock buffers moved beside the straps (runs/upp_part_grt_2.rst).
Sign-off read 21.5 ps of port skew at SS, and the slow and fast views give an
insertion delay of 558.6 and 340.3 ps (runs/upp_part_route_2.rst).

Top
---

Outline
~~~~~~~

Every gap between partitions, and between a partition and the die edge, is a
channel of at most 12 um, and the die is derived from the partition's
abstract. The flow's configuration reads the abstract's size and computes the
die and core before the floorplan starts (``flow/upp_top/outline.tcl``), and
the floorplan scripts compute the same geometry again from the database and
stop if the die does not match it (``flow/upp_top/geometry.tcl``).

Across, the column pitch is the partition width plus the 12 um channel,
snapped down to a multiple of 0.432 um. That is the common multiple of the
site width (0.054 um) and the M5 pitch (0.048 um), so every partition pin
stays on a top routing track and every partition starts on a site. The
partition width is itself 635 such steps, so the pitch is 285.984 um and the
column gaps are 11.664 um. A side margin of 8.640 um on each edge makes the
die 2 x 8.640 + 3 x 285.984 + 274.32 = 1,149.552 um wide.

Up, the row pitch is the partition height plus 12 um, snapped down to the
0.27 um row height: 149.04 um, which leaves a spine of 11.88 um. The south
and north margins are 9.45 um (35 rows) each, so the die is
9.45 + 149.04 + 137.16 + 9.45 = 305.10 um high, and its area is 350,728 um2.
The south margin carries a port buffer for every port, next to its pin, and
the side and north margins hold rows and taps only.

.. list-table:: Channels as placed
   :header-rows: 1

   * - channel
     - between
     - width (um)
   * - spine
     - ``u_part(2c+1)`` and ``u_part(2c)``, each column
     - 11.880
   * - column gap
     - neighbouring columns, both rows
     - 11.664
   * - west and east margins
     - die edge and columns 0 and 3
     - 8.640
   * - south margin
     - die edge and the lower row
     - 9.450
   * - north margin
     - the upper row and die edge
     - 9.450

The flow stops when any channel comes out wider than 12 um, both when it
derives the outline and after detailed placement, where a check measures the
channels again on the placed database (``flow/upp_top/check_channels.tcl``).

Rows stop 1.08 um (four rows) short of every partition edge, so the spine
has 36 rows of cells, 9.72 um in all. Every row, including the short ones in
the gaps and margins, gets taps, and the tap step lists any row that is left
without one (``flow/upp_top/tapcell.tcl``).

Spine
~~~~~

The spine holds every cell of the top. It is split into five placement
regions: one per column, which meet at the middle of each column gap, and one
at the centre for the ``cp`` decoder. Cells are found by instance name. The
bf skid register of partition ``p`` (``u_bf_skid<p>``) and its reset stage
go to column ``p / 2``, and so do the decoder's registers that face
partition ``p`` (its valid, its ready and its credit return). The logic ahead
of those valids stays at the centre with the credit counters, so that each
valid crosses the spine once, from its gates to its register. Each carrier's
merge (``u_eg_merge<c>``), its column reset stage and its column of the
``cp`` decoder (``u_cp_steer/g_column[c]``) go to column ``c``. The rest of
the decoder and the pin reset stage stay at the centre. Synthesis keeps the
register names but not the gate names, so a gate goes with the registers and
partition pins that it feeds, traced back from them, and a gate that feeds
none of them takes the region of its neighbours. The centre region is as wide
as its cells need at 50% (``flow/upp_top/regions.tcl``).

A sixth region along the south margin holds the port buffers, which the flow
inserts itself ahead of global placement for that reason. The regions guide
global placement only. The legalizer failed on them (DPL-0017 on cells well
inside a region), so they are removed before detailed placement.

A partition output that goes straight to a top port, as each ``scan_out`` pin
does, also gets a buffer placed beside its partition pin after global
placement (``flow/upp_top/pin_buffers.tcl``), so that the partition does not
drive the run down to the south margin itself. Without it, ``u_part4``'s
``scan_out[11]`` drove 26.8 fF and ``scan_out[59]`` missed its output budget
by 31.4 ps on the global routes (runs/upp_top_grt_8.rst).

``scan_en`` reaches 6,221 pins along the whole spine: every scan flop's enable,
the clock gates' test enables and the partitions' ``scan_en``. The resizer
alone strung them on one chain of 41 load buffers, with 4.2 ns of delay
(runs/upp_top_place_2.rst). The flow therefore builds a tree by location once
the chains are stitched: leaves of at most 24 pins in order of x under a
BUFx4f, then groups of at most 8 under a BUFx8, which gave 260 leaves, 33 and 5
branches, and the port buffer drives the five. The flow's SDC bounds it at
2.5 ns from the clock edge, the input delay included, which is 0.5 ns inside
what sign-off's shift mode allows.

The top's 6,466 flops (runs/upp_top_grt_6.rst) form its own chains 96 to
105. They are cut by x into ten chains of 646 or 647, each running along the
spine's rows, and after the clock tree each chain is stitched again from its
latest clock group to its earliest (``scan_restitch_by_clock`` in
``flow/common/scan.tcl``).

Pins
~~~~

The top has 2,601 signal pins, all on the south edge on M7. Each port is put
under the partition pin behind it, at the x of that pin in the placed
partition: ``bf_data[128p + i]`` under bit ``i`` of ``u_part(p)``'s
``bf_data``, slot ``s`` of ``eg_data`` of carrier ``c`` under ``u_part(2c +
s)``'s ``eg_data``, and chain ``12p + k`` under ``u_part(p)``'s chain ``k``.
The two partitions of a column share the x of each pin, so their bits
alternate along the edge (``bf_data[256 + 5]``, ``bf_data[384 + 5]``,
``bf_data[256 + 6]``, and so on under column 1). The top's own chains 96 to
105 have their pins under the middle of the tenth of the die that each chain
covers. The shared ports (``cp``, ``clk``, ``rst_n`` and ``scan_en``, 109 pins)
sit at the die centre, with ``clk`` in the middle.

Pins are at least 0.192 um (three M7 tracks) apart and keep one track clear
of each M7 power strap, so they are pushed east of their target where they
crowd, and back west at the east end of the die (``flow/upp_top/pins.tcl``).
How far they drift from the partition pins they feed has not been measured at
the real partition size.

Power grid
~~~~~~~~~~

.. list-table::
   :header-rows: 1

   * - layer
     - shape
     - placement
   * - M1, M2
     - 0.018 um rails
     - every row of the channels
   * - M7
     - 0.544 um straps, VDD and VSS 1.0 um apart
     - a pair every 5.958 um (48 per column pitch), one pair centred in each
       column gap and one in each side margin; joined to the rails by via
       stacks and to the partitions' M6 pins where they cross
   * - M8
     - 2.0 um straps
     - VDD and VSS alternating every 3.125 um, VDD 1.5625 um below each bump row
   * - M9
     - 2.0 um straps
     - VDD and VSS alternating every 3.125 um, VDD 1.5625 um west of each bump
       column

Straps of 2.0 um are the kit's widest, and at eight pairs a bump pitch they
stand 1.125 um apart, above the 1.0 um that the kit asks between wide M8 or
M9 shapes. The V6 cuts between M6 and M7 and in the M2 to M7 stacks use a
pitch of 0.078 um, and the V8 cuts between M8 and M9 a pitch of 0.114 um,
because the generator's default cut spacing breaks the kit's rules on those
layers (``flow/upp_top/pdn.tcl``). Signals do not use M8 or M9.

Routing
~~~~~~~

Signals route on M2 to M7, with M1 inside the cells, and M8 and M9 carry power
only. Over a partition only M7 is free, so every bus between the south pins and
the spine (``bf``, ``eg`` and the partitions' chains, about 620 nets a column)
crosses the lower row on M7, and every horizontal run is made in the spine or
in the south margin.

The global router blocks the layer above a hardened block's top obstruction as
well as the block's own layers, so it found no M7 over the partitions. Every
such bus then had zero capacity over the lower row and the router did not
converge (447,894 overflow, almost all on M3 over the partitions, with 1.3% of
M7 used, runs/upp_top_place_2.rst). While the router builds its grid the flow
therefore reads the partition as a plain cell, which is blocked on its
obstruction layers alone, and makes it a block again for everything after it
(``flow/upp_top/pre_global_route.tcl``). Its capacity is then reduced by
layer: 0.5 on M2 and 0.4 on M3, which carry the rails and the pin access in
the spine, 0.3 on M4, 0.25 on M5, 0.2 on M6 and 0.15 on M7. With these the
placed top routed globally without overflow in 10 s (runs/upp_top_place_2.rst),
and the top with its clock tree and hold buffers in 1:45, again with none
(runs/upp_top_route_1.rst). The 48 M7 pairs a column bring twice the via
stacks down to the rails, and global routing on the current grid needed about
30 extra iterations to reach no overflow (runs/upp_top_cts_6.rst,
runs/upp_top_grt_5.rst). The placer's own congestion estimate spreads each net
over its bounding box and so puts horizontal demand over the partitions, where
no horizontal layer is free. It read 42% of its tiles overflowed whatever it
did, so routability-driven placement is off and congestion is judged at global
routing.

Clock tree
~~~~~~~~~~

``clk`` enters at the south centre, and the tree is built over the spine's
registers and clock gates, with M5 standing for the tree's wires and sink
clusters of at most 10 registers within 20 um (``CTS_ARGS``); with the
builder's own cluster sizes the egress merges' and skid banks' ready and valid
registers came 35 to 56 ps after the spine's mean before any trim
(runs/upp_top_grt_8.rst). A partition's own registers are clocked its
insertion delay after its clock pin (512.4 ps at SS for a rising edge in the
signed-off partition's slow view, runs/upp_part_eco_4.rst), so the pin must be
reached that much earlier than the spine registers. The tree builder puts the
partitions on one macro tree with the clock gates and balances them all to one
arrival, and the gated registers then came 210 ps ahead of the ungated ones
(runs/upp_top_cts_1.rst). The partitions therefore leave the clock net while
the tree is built (``flow/upp_top/pre_cts.tcl``), and the flow's own script
(``flow/upp_top/post_cts.tcl``) finishes the tree in this order:

1. A clock gate whose registers are on average more than 20 ps from the spine's
   mean arrival moves one buffer down or up the tree a round
   (``flow/common/clock_gates.tcl``). The tree builder's delay stages had put
   one skid bank's 150 registers about 70 ps late, which failed the port skew
   limit.
2. Early ungated registers of a net share one more stage beside them. A net
   whose ungated registers are on average late takes its driver's input from
   one buffer further up the builder's chain of single-load buffers, where
   that buffer drives nothing else; a move that leaves them further from the
   mean is taken back. An earlier form moved late registers one by one onto
   their driver's input net, which slowed that net's other loads (56 to 150 ps
   after the mean, runs/upp_top_grt_8.rst). Buffers left without loads are
   removed, and a gate whose output slew at SS exceeds 45 ps is sized up.
3. A leaf net whose register clock pins see more than 45 ps of slew at SS has
   its register loads split along the spine into groups of at most 8 within
   20 um, each behind its own buffer. The register tree's last stages drove up
   to 23 registers spread along the spine, at 84 to 237 ps of slew
   (runs/upp_top_cts_4.rst). The split runs after the moves above and leaves
   buffer loads where they are: run before them, or over every load, it
   stacked up to three buffers on one register (runs/upp_top_grt_8.rst).
4. Each pair of partitions gets its own feed from the clock port: BUFx12
   repeaters every 60 um up the channel from the tree's root to the spine and
   along the spine, and one beside the pins. The first feeds stepped along x at
   the root's height, which lies inside the lower partitions, so the legalizer
   put their repeaters alternately in the spine and in the channels, and stage
   nets ran up to 184 um (runs/upp_top_cts_5.rst). The spine tree gets delay
   stages at its root until no pair is clocked later than the hold balance
   wants, and each pair then gets delay stages beside its pins until half the
   difference between the worst hold slacks into and out of its pins is at
   most 10 ps. Port budgets count from the spine registers' mean arrival, so
   the delay at the root costs no port timing.
5. The top's ten scan chains are stitched again from their latest clock group
   to their earliest.

On the partition's run 3 views (v6, runs/upp_top_grt_8.rst) the tree step put
no delay stage at the root, the spine's mean arrival at 787.2 ps at SS, and
left the worst hold slacks into and out of each pair's pins between -14.7 and
37.9 ps on estimated wires. The ungated ready, valid and reset registers on
the builder's long level-4 nets stay late: 57 port registers were more than
50 ps from the mean on the global routes.

The SDC is read again after the tree, so that the port delays count from the
mean arrival, and timing is repaired at SS and FF together, without hold margin.
Clock nets route on M5 to M7, whose resistance the tree's M5 estimate stands
for. On the whole stack the first feeds ran mostly on M2 to M4 and reached the
partitions 25 to 50 ps later than the tree step planned (runs/upp_top_cts_4.rst).
Slew, capacitance, setup and hold are repaired again on the global routes,
with 10 ps of hold margin and at most 1,500 iterations. In the first run with
this repair the hold TNS stopped improving after about 1,570 iterations while
buffers kept coming (runs/upp_top_cts_6.rst). The clock nets are held from
that repair, so that the partition feeds keep the arrivals that the tree step
balanced.

The late port registers can also be mended on the routed database. The ECO
(``make top-eco``, ``flow/upp_top/eco.tcl``) feeds each late leaf buffer, and a
new buffer at each group of slow register clock pins, from the nearest point of
the clock path above it that arrives early enough, through a line of BUFx12
that makes up the difference, and then repairs slew, setup and hold. On v6,
before routing, it took the port registers more than 50 ps from the mean at SS
from 31 to 24 (worst 101.1 to 54.2 ps) and hold from -37.4 to +6.0 ps, but its
router stalled at about 8,150 violations (runs/upp_top_eco_1.rst). It now
routes from the guides with every wire dropped but those of the clock nets
that it left alone, sets up the global router as the route stage does, with
the partitions read as plain cells while the grid is built, and puts repeaters
on the long output port nets. It also balances the partitions' clock feeds
again on the routed wires, by stacked stages behind the spine's first buffer
and beside the pairs' pins. Its seventh attempt reached a final database with
no routing violation, on which sign-off read port skew 63.5 ps at SS (112
over), register clock slew within its limit and hold -20.4 ps at FF on 27
endpoints (runs/upp_top_eco_5.rst). A touch-up ECO then repairs what is left
on that database's own extraction, with every wire it does not change kept;
in its first form it took setup from -33.4 to -7.5 ps and slew to within the
limit, and left the clock alone (runs/upp_top_touchup_1.rst). In its second
form it also sizes the leaves of late port registers down and the buffers
above them up, swaps the leaves and gated trees of early port registers to
RVT and clock gates on failing enables to LVT, and repairs in two passes, each
timed back on the extraction: setup -0.26 ps, port skew 64.3 ps at SS on 16
port registers under two level-4 nets that the route moved to M4
(runs/upp_top_touchup_2.rst). In its third form it routes the clock nets of
the buffers that it resizes first, on their own, leaves the registers to the
repairs, runs a second round on the first round's extraction, and ends with
threshold-voltage swaps of clock buffers for the last setup misses: setup
+5.8 ps, hold +2.1 ps at FF and port skew 49.1 ps at SS with none over
(runs/upp_top_touchup_3.rst). The final stage starts from it.

Bumps
~~~~~

The bump array has a 50 um pitch and is centred on the die: 22 columns from
x = 49.776 um to 1,099.776 um and 6 rows from y = 27.55 um to 277.55 um, 132
bumps. VDD and VSS alternate in both directions (VDD where the column and row
indices add up to an even number), so the array holds 66 VDD and 66 VSS bumps
and a bump's nearest neighbours of the same net are 70.7 um away on the
diagonals.

A bump is taken as a 16 um square. Because the M9 straps alternate every
3.125 um and sit 1.5625 um either side of each bump column, two or three straps
of each net pass under every bump, whichever its net. Each bump is fed on its
own net's straps under its footprint, at points 4 um apart along each strap,
which gives 792 VDD and 792 VSS feed points (``signoff/upp_top_bumps.toml``).
These are sign-off's power sources, and the same strap pieces are the top's
VDD and VSS pins (396 pins on M9, ``flow/upp_top/bump_pins.tcl``). The list is
generated by ``flow/upp_top/bump_sources.tcl`` from the bump pitch, the die and
the M9 straps of the floorplan database, and the generator stops if any bump
has no strap of its net under it.

IR drop
~~~~~~~

Static drop is linear in current, so the specification's 3% per rail at 1.25
times burst power is 2.4% at burst power. The peak workload draws at least
the burst's power, which makes 2.4% at the peak workload the stricter form.
The partition's grid hangs on the top's and the two drops add, so the limit
is shared out between the levels:

.. list-table::
   :header-rows: 1

   * - level
     - static drop at the peak workload
     - at SS, 0.63 V
   * - top (bumps to the partitions' M6 pins and the channel rails)
     - 1.9%
     - 12.0 mV
   * - partition (its M6 pins to its cells and SRAMs)
     - 0.5%
     - 3.2 mV
   * - sum
     - 2.4%
     - 15.1 mV

Sign-off read 3.20% on the first grid and 2.02% with 1.8 um upper straps
(runs/upp_top_signoff_2.rst). An estimate on the second top's global routes
put 2.0 um upper straps and 48 M7 pairs a column at 1.71%, against 1.92% for
the grid that sign-off read at 2.02% (runs/upp_top_ir_2.rst). That grid is the
current one, and it has no sign-off figure yet.
