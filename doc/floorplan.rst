Butterbur-UPP top floorplan
===========================

The top (``upp_top``) is a 1,060 x 280 um die holding the eight hardened
partitions in two rows of four, with all of the top's own logic in a
horizontal spine between the rows. Column ``c`` holds carrier ``c``:
``u_part(2c)`` stands above the spine in its own orientation (R0) and
``u_part(2c+1)`` below it, mirrored about the x axis (MX), so the port edges
of both rows face the spine. Every signal pin of the top is on the south
edge, under the partition pins that it feeds, and the wide buses run
straight north on M7 over the lower partition into the spine.

The figures below come from the last flow run of the top through detailed
placement (synthesis of the top's RTL, floorplan, power grid, placement and
the placement checks, 6 minutes on 8 threads), made with a stand-in abstract
of the partition: 252 x 126 um, its ports on the south edge in the
partition's pin order, power pins as M6 straps, and a Liberty view whose arcs are the partition boundary budget (500 ps setup at
inputs, 500 ps clock to output). They are estimates until the partition's own
abstract replaces the stand-in. Areas and cell counts are the top's own
logic, without the partitions.

Outline
-------

The partition is a 2:1 block of about 252 x 126 um, sized in its own
floorplan, and every gap between partitions, and between a partition and the
die edge, is a channel of at most 12 um.

Across, four columns of 252 um and three 12 um gaps take 1,044 um. The column
pitch is snapped down to a multiple of 0.432 um, the common multiple of the
site width (0.054 um) and the M5 pitch (0.048 um), so that every partition
pin stays on a top routing track and every partition starts on a site. That
gives a column pitch of 263.952 um and gaps of 11.952 um. The die is 1,060 um
wide, which leaves 7.776 um at the west edge and 8.368 um at the east edge.

Up, two rows of 126 um and the spine are snapped to the 0.27 um row height:
the row pitch is 137.97 um, so the spine is 11.97 um. The remaining 16 um of
the 280 um die splits into a south margin of 7.83 um and a north margin of
8.20 um. The south margin carries one port buffer for every port, next to
its pin.

The script that places the partitions derives all of these from the die and
the partition abstract, and the flow stops when any channel comes out wider
than 12 um. A check after detailed placement measures them again on the
placed database.

.. list-table:: Channels as placed
   :header-rows: 1

   * - channel
     - between
     - width (um)
   * - spine
     - ``u_part(2c+1)`` and ``u_part(2c)``, each column
     - 11.970
   * - column gap
     - neighbouring columns, both rows
     - 11.952
   * - west margin
     - die edge and column 0
     - 7.776
   * - east margin
     - column 3 and die edge
     - 8.368
   * - south margin
     - die edge and the lower row
     - 7.830
   * - north margin
     - the upper row and die edge
     - 8.200

Rows stop 1.08 um (four rows) short of every partition edge, so the spine
has 36 rows of cells, 9.72 um in all. Every row, including the short ones in
the gaps and margins, carries taps: the run inserted 1,911 taps and 2,070
endcaps, and no row of the 4,835 was left without one.

Spine
-----

The spine holds every cell of the top. It is split into five placement
regions: one per column, which meet at the middle of each column gap, and one
at the centre for the ``cp`` decoder. Cells are found by instance name. The
bf skid register of partition ``p`` (``u_bf_skid<p>``) and its reset stage
go to column ``p / 2``, and each carrier's merge (``u_eg_merge<c>``), its
column reset stage and its column of the ``cp`` decoder
(``u_cp_steer/g_column[c]``) go to column ``c``. The rest of the decoder and
the pin reset stage stay at the centre. Synthesis keeps the register names
but not the gate names, so a gate goes with the registers and partition pins
that it feeds, traced back from them, and a gate that feeds none of them
takes the region of its neighbours. The centre region is as wide as its
cells need at 50%.

.. list-table:: Spine regions at the floorplan
   :header-rows: 1

   * - region
     - x (um)
     - cells
     - area (um2)
     - use of its rows
   * - column 0
     - 0 to 265.8
     - 4,187
     - 761
     - 29%
   * - column 1
     - 265.8 to 519.3
     - 4,187
     - 761
     - 31%
   * - centre
     - 519.3 to 540.7
     - 616
     - 105
     - 50%
   * - column 2
     - 540.7 to 793.7
     - 4,187
     - 761
     - 31%
   * - column 3
     - 793.7 to 1,060
     - 4,285
     - 766
     - 29%

A sixth region along the south margin holds the port buffers, which the flow
inserts itself ahead of global placement for that reason. The regions guide
global placement only. The legalizer failed on them (DPL-0017 on a cell
inside its region at 30% use, with or without the region type changed), so
they are removed before detailed placement. Legalization then moved cells by
0.25 um on average and 63 um at most, and the wire length changed by 1%.

Pins
----

The top has 2,601 signal pins, all on the south edge on M7. Each port is put
under the partition pin behind it, at the x of that pin in the placed
partition: ``bf_data[128p + i]`` under bit ``i`` of ``u_part(p)``'s
``bf_data``, slot ``s`` of ``eg_data`` of carrier ``c`` under ``u_part(2c +
s)``'s ``eg_data``, and chain ``12p + k`` under ``u_part(p)``'s chain ``k``.
The two partitions of a column share the x of each pin, so their bits
alternate along the edge (``bf_data[256 + 5]``, ``bf_data[384 + 5]``,
``bf_data[256 + 6]``, and so on under column 1). The top's own chains 96 to
105 have their pins under the tenth of the die that each chain covers, since
the chains are cut from the top's flops in order of x (10 chains of 617 or
618 of the top's 6,172 flops in the run). The shared ports
(``cp``, ``clk``, ``rst_n`` and ``scan_en``, 109 pins) sit at the die centre,
with ``clk`` in the middle.

Pins are at least 0.192 um (three M7 tracks) apart and keep one track clear
of each M7 power strap, so they are pushed east of their target where they
crowd, and back west at the east end of the die. At four tracks, pins
drifted 9.5 um on average and 42 um at most from the partition pin they
feed. At three tracks the drift is 0.9 um on average and 7.1 um at most.

Power grid
----------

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
     - a pair every 10.998 um (24 per column pitch), one pair centred in each
       column gap and side margin; joined to the rails by via stacks and to
       the partitions' M6 pins where they cross
   * - M8
     - 1.6 um straps
     - VDD and VSS alternating every 5 um, VDD 2.5 um below each bump row
   * - M9
     - 1.6 um straps
     - VDD and VSS alternating every 5 um, VDD 2.5 um west of each bump column

The V6 cuts between M6 and M7 and in the M2 to M7 stacks use a pitch of
0.078 um, and the V8 cuts between M8 and M9 a pitch of 0.114 um, because the
generator's default cut spacing breaks the kit's rules on those layers.
Signals do not use M8 or M9.

Bumps
-----

The bump array has a 50 um pitch and is centred on the die: 21 columns from
x = 30 um to 1,030 um and 5 rows from y = 40 um to 240 um, 105 bumps. VDD and
VSS alternate in both directions (VDD where the column and row indices add up
to an even number), so the array holds 53 VDD and 52 VSS bumps and a bump's
nearest neighbours of the same net are 70.7 um away on the diagonals.

A bump is taken as a 16 um square. Because the M9 straps alternate every
5 um and sit 2.5 um either side of each bump column, two straps of each net
pass under every bump, whichever its net. Each bump is fed on its own net's
straps under its footprint, at points 4 um apart along each strap, which
gives 424 VDD and 416 VSS feed points. These are sign-off's power sources,
and the same strap pieces are the top's VDD and VSS pins (210 pins on M9).
The list is generated from the bump pitch, the die and the M9 straps of the
floorplan database, and the generator stops if any bump has no strap of its
net under it.

IR drop
-------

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

No drop has been measured yet. The top's check needs the routed top, the
partition's power from its own sign-off run, and the peak workload on the
top's testbench.
