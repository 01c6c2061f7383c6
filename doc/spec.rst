Butterbur-UPP specification
===========================

Butterbur-UPP is the uplink selective-RE U-plane packer of an O-RAN radio
unit. The beamformer delivers frequency-domain resource elements (REs) for
four 100 MHz carriers of sixteen layers each. For every C-plane section we
read the REs that the section's reMask selects, compress each PRB's selected
REs with block floating point (BFP), and write a section header and the packed
payload to the eCPRI framer.

The design is built in ASAP7 at 1.0 GHz as eight identical hardened partitions
(``upp_part``, instances ``u_part0`` to ``u_part7``) under one top
(``upp_top``). Partition ``u_part(2c)`` serves layers 0 to 7 of carrier ``c``
and ``u_part(2c+1)`` serves layers 8 to 15. Port and register tables are in the
interface document; this document describes operation, formats, sizes and the
physical plan.

Terms and sizes
---------------

A layer-symbol is 273 PRBs of 12 REs, 3,276 REs in all. An RE is 32 bits: the
in-phase sample I in bits 31 to 16 and the quadrature sample Q in bits 15 to
0, both two's complement. A 128-bit word holds four REs, RE 0 in bits 31 to 0,
so a PRB is three words and a layer-symbol is 819 words. Word ``k`` (0 to 2)
of PRB ``p`` holds REs ``4k`` to ``4k+3`` and is grid word ``w = 3p + k``.

``RE_LANES = 4`` is the number of REs per cycle after compaction. It is the
parameter that moves area the most. The plan is 4, and 3 is acceptable with
throughput scaled to match.

Data flow in a partition
------------------------

The beamformer writes each layer-symbol in PRB order into a ping-pong grid of
eight ``fakeram_256x128`` banks, two halves of four. Grid word ``w`` goes to
bank ``w mod 4`` of its half at address ``w div 4``, so the three words of a
PRB always sit in three different banks and any four consecutive words sit in
four different banks. While the writer fills one half, the reader drains the
other.

C-plane descriptors wait in a 16-entry queue. When a half becomes full with
layer ``L``, slot ``N`` and symbol ``S``, the reader serves every queued
descriptor of layer ``L`` and slot ``N`` whose symbol mask holds ``S`` and
that has not been served for ``S`` yet, oldest first. For each one the gather
scheduler reads the words that hold selected REs, the compaction network packs
the selected REs into four lanes, the BFP unit compresses each PRB, and the
packer writes the section into the egress byte stream.

.. list-table::
   :header-rows: 1

   * - unit
     - job
   * - ``upp_writer``
     - accepts ``bf`` words, maps them to bank and address, and claims a half
       at the first word of a layer-symbol
   * - ``upp_grid``
     - eight SRAM wrappers, the ownership state of each half, and a 273-bit
       written-PRB map per half
   * - ``upp_desc_queue``
     - sixteen descriptors in arrival order, with served symbols, age and
       retirement
   * - ``upp_gather``
     - chooses the half and the descriptor to serve, and issues word reads,
       at most one word per bank per cycle
   * - ``upp_compact``
     - gathers the selected REs of up to four words plus a residue of up to
       three into ``RE_LANES`` lanes, in order
   * - ``upp_bfp``
     - finds each PRB's exponent and shifts, rounds and saturates its
       mantissas
   * - ``upp_packer``
     - writes message headers, section headers and PRB blocks as a byte
       stream in 128-bit words
   * - ``upp_cfg``
     - the partition's configuration registers

Beamformer input
~~~~~~~~~~~~~~~~

A layer-symbol is sent as whole PRBs in increasing PRB order, each PRB as
three consecutive words. Every word carries its PRB index on ``bf_prb``. The
first word carries ``bf_first`` and the tag (layer, slot and symbol) on
``bf_tag``, and the last word carries ``bf_last``. PRBs may be left out, which
is how a lightly loaded carrier saves SRAM writes. A PRB that was not written
reads as zero. Words with a PRB index of 273 or more, and any word
after the third of one PRB, are accepted and discarded, while their ``bf_first`` and
``bf_last`` still act.

The writer claims a half when it accepts a first word. It takes a free half,
half 0 before half 1. With no free half it reclaims a full half that the
reader is not using and that no queued descriptor still needs, the older of
two such halves. With neither, ``bf_ready`` stays low until one exists. Words
between a first and a last word are always accepted. A first word that comes
while a layer-symbol is open ends that layer-symbol as if its last word had
come, and starts the next.

After reset the writer accepts and discards words until the first word with
``bf_first``, so a beamformer that carries on with a layer-symbol through our
reset never blocks the port.

Ownership of a half
~~~~~~~~~~~~~~~~~~~

Each half is free, filling or full. Claiming makes it filling, clears its
written-PRB map and takes the tag. The last word makes it full and starts its
age count. A full half is pending while a queued descriptor matches its tag
with an unserved symbol. The reader serves pending halves, the older full half
first when both are pending. A full half that is not pending stays full until
the writer reclaims it (the writer never reclaims a half that is pending,
offered to the reader or being read), so that a descriptor that arrives
shortly after its data is still served. It becomes free in any cycle in which
its age has reached the age limit (``AGE_LIMIT``) and it is neither pending,
offered to the reader nor being read. Without this, a half kept through a
traffic pause of sixteen slots would match the next descriptor with the same
wrapped slot number and be sent as new data.

Descriptors, slots and retirement
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

C-plane runs ahead of the data, so descriptors of the next slot normally
arrive while this slot is still being drained. The 4-bit slot number keeps
them apart. A descriptor matches a half when layer and slot are equal and its
symbol mask holds the half's symbol. Each entry records the symbols already
served, so a descriptor is served at most once for each symbol, and a
late descriptor can be served from both halves.

Each entry also keeps a copy of the configuration fields that shape its
sections (the rounding mode), taken when it arrives. A replay therefore never
sees a value written after its descriptor arrived.

Only the reader side retires a descriptor, and each retirement returns one
credit on ``cp_credit``. An entry is retired when one of these holds:

1. Every symbol in its mask has been served.
2. The reader finishes a layer-symbol of the same layer from a later slot, or
   any layer-symbol two or more slots later, and no half that is filling or
   full holds an unserved symbol of the entry. Slot distance is
   ``(N' - N) mod 16`` and counts as later from 1 to 7. A layer-symbol is
   finished when its half is full and no longer pending, whether or not it
   was served.
3. Its age reaches ``AGE_LIMIT``. An entry whose data never comes, for
   example one that arrived after its half was reclaimed, is removed so, and
   cannot match data sixteen slots later. The reader keeps its own copy of a
   section's fields, so retiring an entry during its service is harmless.

The reader takes a message's first descriptor when it starts the message, and
each next one while the section ahead of it is being read. From then the
descriptor's symbol counts as served, and its section is sent even if the
entry retires or ages out. Ageing therefore loses only symbols that the reader
has not yet taken.

Rule 2 is judged in every cycle over the halves as they are, so it holds while
the finished layer-symbol's half stays full. An entry that arrives late for a
slot whose data has gone is therefore retired at once, and one that arrives
after the half was reclaimed waits for the next finish or its age. Slot distance wraps, so
while a half holds slot 2, a descriptor for slot 14 is already four slots
older and retirable. An ``AGE_LIMIT`` write applies to every entry and half
from the next cycle.

The rules assume that the beamformer writes each layer's slots in order and
that layers run at most one slot apart. ``AGE_LIMIT`` must cover the C-plane
lead, the slot and the drain. At the reset value an entry lives at least
1.04 ms, which at 30 kHz spacing covers a lead of up to one slot with about
40 us to spare. ``AGE_LIMIT = 0`` turns ageing off, and with it the protection
against a match sixteen slots later.

At most one entry is retired per cycle. A descriptor with a PRB count of
zero, a start PRB plus PRB count above 273, an empty reMask or a mantissa
width outside 8 to 16 is discarded on arrival and its credit is returned at
once. A descriptor with an empty symbol mask is accepted and retired by rule
1 in the next cycle.

Messages
~~~~~~~~

The packer writes one message for each run of sections that the reader serves
from one half. A message opens with a 4-byte message header. Each section
follows with a 6-byte section header and its PRB blocks. Sections follow each
other without padding, and only the message's last word is zero-padded. A
message ends when no queued descriptor still matches its half. A descriptor
that arrives later for the same half starts another message with the same
header. A layer-symbol with no matching descriptor sends nothing.

The egress stream is bytes in 128-bit words. Byte 0 of a word is in bits 127
to 120, so a word printed in hexadecimal reads in stream order. Multi-byte
fields are big-endian. ``eg_sop`` marks a message's first word and ``eg_eop``
its last.

Message header, 4 bytes:

.. list-table::
   :header-rows: 1

   * - byte
     - content
   * - 0
     - layer within the partition (0 to 7)
   * - 1
     - slot (0 to 15)
   * - 2
     - symbol (0 to 13)
   * - 3
     - zero

Section header, 48 bits, bit 47 first:

.. list-table::
   :header-rows: 1

   * - bits
     - field
   * - 47 to 36
     - section ID
   * - 35 to 27
     - start PRB
   * - 26 to 18
     - PRB count (1 to 273; never zero, so six zero bytes are padding)
   * - 17 to 6
     - reMask as received
   * - 5 to 2
     - mantissa width, 16 written as 0
   * - 1
     - rounding mode (1 rounds, 0 truncates)
   * - 0
     - zero

A PRB block is one exponent byte (exponent in bits 3 to 0, upper bits zero)
followed by the mantissas of the PRB's selected REs in RE order, I before Q,
each ``W`` bits most significant bit first, padded with zero bits to a byte
boundary. A block of ``n`` selected REs is ``1 + ceil(2 W n / 8)`` bytes.

The reMask follows O-RAN: bit 11 selects RE 0 of each PRB and bit 0 selects
RE 11.

Block floating point
~~~~~~~~~~~~~~~~~~~~

For each PRB we take the magnitude of every I and Q of its selected REs as
``x`` for ``x >= 0`` and ``-x - 1`` otherwise, and ``m`` as the largest. With
``b`` the number of bits of ``m`` (0 for ``m = 0``), the exponent is
``e = max(0, b + 1 - W)``, which is 0 to 8. Each sample is then
``x >>> e`` (arithmetic shift) when truncating. When rounding, and ``e > 0``,
it is ``(x + 2^(e-1)) >>> e``, saturated to ``-2^(W-1)`` to ``2^(W-1) - 1``.
The rounding mode comes from the entry's copy of ``ROUND_MODE``.

Examples, at ``W = 9``: a PRB whose largest sample is 1000 has ``b = 10`` and
``e = 2``, so 1000 becomes 250. With rounding, 1023 would give
``(1023 + 2) >>> 2 = 256``, which saturates to 255.

Configuration
~~~~~~~~~~~~~

A configuration packet writes one register in one partition, or in all
eight, and takes effect when it reaches the partition. Unknown addresses are
ignored. Descriptors after a write, in ``cp`` order, see the new value, and
those before it keep the old one.

Throughput and latency
~~~~~~~~~~~~~~~~~~~~~~

The gather scheduler follows the loop-pipelining method of Lam and Rau
(modulo scheduling with a resource bound and a recurrence bound). One
iteration issues one group of word reads. The resource bound is one read per
bank per cycle, four banks. The recurrence is the word pointer and the count
of REs held in the compaction residue, since the next group depends on both.
Because a reMask repeats every PRB, the count of selected REs in a word
depends only on the word's position in its PRB, so three counts are found when
a section starts. The recurrence is then a small adder and compare on local
state that closes in one cycle, and the initiation interval is one cycle.

A group is built from the next selected words in order. It takes words while
it has fewer than four, the next word's bank is not yet used in the group,
and the residue plus the group's REs stays at most seven. Words with no
selected RE are skipped. The compaction network then emits one beat of four
REs when it holds four or more, and at the end of a section emits what is
left, in one or two beats. So the residue never exceeds three. A beat never
holds REs of two sections.

Everything after the decision is pipelined. Enables, addresses and select
masks are registered and reach the bank pairs after a fixed delay, and the
compaction network gets the group's description delayed to meet the read
data. Backpressure from the packer is handled by credits: the scheduler issues
a group only when the FIFO after compaction has room for every beat already
in flight, so no stall signal crosses the partition within a cycle.

The budgets are these.

.. list-table::
   :header-rows: 1

   * - figure
     - budget
     - how it is met
   * - dense throughput
     - 4 REs a cycle at 14-bit mantissas (3,960 per 1,000 cycles)
     - one word a cycle read, one word a cycle written; a dense PRB takes 344
       bits in three cycles
   * - any section
     - at least 3 REs a cycle from 18 PRBs up
     - four banks give up to four words a cycle for every reMask; at 16 bits
       and one RE per PRB a section of ``N`` PRBs runs at
       ``16N / (6 + 5N)`` REs a cycle
   * - descriptor to first payload word
     - 20 cycles at the top's ports
     - top 2 in and 2 out, partition 16 with no margin left (the plan gave
       the partition 14 and kept 2 in hand; see the run records)
   * - partition boundary
     - 500 ps each side
     - every partition input and output is registered next to its pin

The dense figure counts the whole cycle between layer-symbols: the writer
cannot start a half until the reader has issued its last read, so each
cycle of hand-over between writer and reader costs 0.12% of throughput. The
budget leaves eight such cycles a layer-symbol.

A single short sparse section runs below 3 REs a cycle because of its header
bytes alone. At 16 bits and one RE per PRB, a 10-PRB section runs at 2.86 REs a
cycle, and sections of 18 PRBs or more reach 3. Alone in a message, with the
4-byte message header and the padded last word, the 10-PRB section takes 4
words, 2.50 REs a cycle.

Workloads
---------

.. list-table::
   :header-rows: 1

   * - workload
     - traffic
     - use
   * - burst
     - every partition drains back-to-back dense layer-symbols, each with one
       full-band section at 14 bits
     - the reference for the idle and quarter-load ratios
   * - peak
     - the same grids drained by four full-band sections with reMasks 0x111,
       0x222, 0x444 and 0x888, four reads and one write every cycle
     - power and IR sign-off
   * - quarter load
     - a quarter of the PRBs of each layer-symbol written, covered by sections
       with sparse reMasks
     - quarter-load power, at most 40% of burst, SRAMs included
   * - idle
     - no traffic after reset
     - idle power, standard cells at most 15% of burst

An SRAM counts 5 mW in each cycle that its chip enable is asserted and 0.2 mW
in every other cycle, averaged over the workload. These are estimates. At the
peak workload that is 25.6 mW of SRAM in each partition, against 11.2 mW in the
burst.

Reset
-----

``rst_n`` is active low and synchronous. It is registered at the top,
pipelined to each partition and registered again inside it. Its minimum
length is 16 cycles, which covers the three-stage pipeline to the partitions,
the partitions' internal distribution and every handshake. Reset empties the
descriptor queue, frees both halves, clears the written-PRB maps, restores
the configuration registers' reset values and the top's credits (16 per
partition), and drops every word in flight. While any logic behind a port is
in reset, that port's ready is low and its outputs are not valid. Ready and
valid outputs fall within 8 cycles after ``rst_n`` falls, and ready rises
within 8 cycles after ``rst_n`` rises. Cycles are counted from the first rising
edge that samples ``rst_n`` at its new level. ``cp_drop`` falls within the same
8 cycles and then does not pulse until ready has risen. A transfer accepted in
the cycles between ``rst_n`` falling and ready falling is lost with the rest of
the traffic in flight. There is one clock domain, so there is no other reset.

Clocks and test
---------------

``clk`` is the only clock. It is timed as ``core_clk`` (1.000 ns) in
functional mode ``func`` and as ``scan_clk`` (5.000 ns) in shift mode
``shift``. Every flop is a scan flop with a synchronous reset, because ASAP7
has no scan flop with an asynchronous one. Chains hold at most 800 flops,
balanced within 10%. A partition has 12 chains, and each reaches top ports
unchanged. The top adds 10 chains of its own, so it has 106 (the counts are
derived in "Physical plan", "Sizes and margins").

Clock gates take ``scan_en`` on their test enable. Synthesis gates registers
with a common enable, and each unit has a coarse gate. A coarse gate near the
root is clocked early while its enable launches at a leaf, so every coarse
gate's enable comes straight from a flop computed one cycle ahead, with no
logic between. At least 90% of flops are behind a clock gate.

The flow's SDC leaves ``scan_en`` free, so that the flow times the gated
flops in shift mode and repairs hold on their scan paths. Sign-off's shift
mode holds the scan enable at 1 on the scan flops' own pins and leaves the
gates' test enables free, because with the test enable held at 1 OpenSTA
passes no clock edge through the gate and the gated flops would go untimed.
The ``func`` mode holds ``scan_en`` at 0.

Physical plan
-------------

The floorplan document ("Butterbur-UPP floorplan") gives the geometry as the
scripts build it. This section derives the main sizes and margins and
summarizes what was built.

Sizes and margins
~~~~~~~~~~~~~~~~~

The first estimate of a partition was 25,000 cells, and its limit is twice
that. The first synthesis gave 47,839 cells (runs/upp_part_synth_1.rst), so
the partition is almost twice the estimate and 4.3% under the limit. The
reader path is most of the overrun. Compaction, BFP and packer hold 26,736
cells, and their widest parts are the selection of four lanes from up to
nineteen REs, the BFP's window of raw samples and the packer's 367-bit
shifter. We keep
``RE_LANES = 4``, because three lanes would cap the dense rate at 3,000 REs
per 1,000 cycles, below the 3,960 required. The outline and the scan plan
follow from this count and not from the estimate.

.. list-table::
   :header-rows: 1

   * - figure
     - derivation
     - value
     - limit
     - run
   * - partition cells
     - first synthesis
     - 47,839
     - 50,000 (estimate 25,000)
     - runs/upp_part_synth_1.rst
   * - top cells, own logic
     - first synthesis
     - 17,455
     - 28,000 (estimate 14,000)
     - runs/upp_top_place_1.rst
   * - partition die
     - 2:1, 635 steps of 0.432 um by 508 rows of 0.27 um:
       274.32 x 137.16 um
     - 37,626 um2
     - 37,700 um2
     - 
   * - partition core
     - inset by 1.08 um: 272.16 x 135.0 um
     - 36,742 um2
     - 
     - 
   * - SRAMs
     - 8 x 16.72 x 84 um
     - 11,236 um2
     - 
     - 
   * - cells and taps at 53%
     - 0.53 x 36,742 less the SRAMs
     - 8,237 um2
     - 
     - 
   * - utilization
     - cells, taps and SRAMs over the core
     - 49.5% placed, 52.9% at global route, 52.88% final
     - 53% +- 1
     - runs/upp_part_place_1.rst, runs/upp_part_grt_2.rst,
       runs/upp_part_route_2.rst
   * - top die width
     - 2 x 8.640 + 3 x 285.984 + 274.32
     - 1,149.552 um
     - 
     - 
   * - top die height
     - 9.45 + 149.04 + 137.16 + 9.45
     - 305.100 um
     - 
     - 
   * - top die
     - width x height
     - 350,728 um2
     - 351,000 um2
     - 
   * - widest channel
     - spine, 149.04 - 137.16
     - 11.880 um
     - 12 um
     - 

The outline was sized from the first repaired placement, not from synthesis,
because the clock tree, repair and the SRAMs' hold buffers add 8 to 24% of
cell area after placement. The partition's die is 74 um2 under its goal. The
top's is 272 um2 under its goal, and the eight partitions take 301,006 um2 of
it (85.8%). That margin is less than one grid step of the partition: a
partition 0.432 um wider would widen the die by 1.728 um, or 527 um2, so the
partition's outline cannot grow without the top's goal failing.

The 8,212 flops of a partition need at least eleven chains of at most 800,
and a partition has twelve (684 or 685 flops, runs/upp_part_route_4.rst). The
top's own 6,460 flops fill its ten chains with 646 each
(runs/upp_top_touchup_5.rst).

Partition
~~~~~~~~~

The eight SRAMs stand in a row along the north edge as four facing pairs.
Pair ``i`` holds bank ``i`` of both halves, and half 0's bank is mirrored so
that both pin edges face a channel of 16 um. Write data is registered at each
channel mouth, and so is the half-selected read data. The logic band between
the SRAMs and the pins runs west to east in data-flow order: writer, queue and
scheduler, compaction, BFP, packer. All signal ports are on the south edge on
M5, west to east: ``bf`` in lane order, ``cp``, ``clk`` and ``rst_n``,
``eg``, and scan. The partition routes on M1 to M6, with M5 and M6 straps over
the whole core and its supply pins on M6 ("Butterbur-UPP floorplan", section
"Partition").

Top
~~~

The top holds the partitions in two rows of four along a horizontal spine,
``u_part(2c)`` above and ``u_part(2c+1)`` below, mirrored so that both port
edges face the spine. The spine and every other gap is a channel of at most
12 um, and the spine holds all top logic in five placement regions, one per
column and one at the centre for the ``cp`` decoder. Pins are on the south
edge on M7 under the partition pins they feed, signals use M1 to M7, and M8
and M9 carry power. The grid has 48 M7 strap pairs a column and 2.0 um M8 and
M9 straps alternating every 3.125 um, fed from 132 bumps at a 50 um pitch with
VDD and VSS alternating in both directions ("Butterbur-UPP floorplan",
section "Top").

Clock trees and scan chains
~~~~~~~~~~~~~~~~~~~~~~~~~~~

In the partition the tree builder makes a ``BUFx12`` tree that balances the
clock gates' branches, and the flow's own step then gives the SRAMs a branch
of their own 25 ps ahead of the registers' mean arrival, brings every port
register within 25 ps of the mean and moves clock buffers beside the M5
straps. Clock nets route on M4 to M6. The insertion delay is 558.6 ps at SS
and 340.3 ps at FF in run 2's views, and sign-off reads 21.5 ps of port skew
(runs/upp_part_route_2.rst). The chains are cut in horizontal bands, and each
ends at the east end of its band's southern row, near the scan ports
("Butterbur-UPP floorplan", section "Partition", "Clock tree" and "Scan
chains").

At the top the partitions leave the clock net while the tree is built over the
spine's registers and clock gates. Each column's pair of partitions then gets
its own feed of ``BUFx12`` repeaters from the clock port, up the channel and
along the spine, so that its pins are reached about one insertion delay ahead
of the spine registers. Delay stages at the spine's root and beside each pair's
pins balance the hold slack into and out of the pins, on estimated wires at the
tree step and again on the routed wires in the ECO. Clock nets route on M5 to
M7 and are kept out of the repairs on the global routes. The top's own chains
are cut by x into ten and stitched again after the tree from their latest
clock group to their earliest ("Butterbur-UPP floorplan", section "Top",
"Clock tree" and "Spine").

Power and IR
~~~~~~~~~~~~

Power and IR are computed at SS, 0.63 V, 100 C. The requirement is a static
drop of at most 3% per rail at 1.25 times burst power. Drop is linear in
current, so we hold 2.4% (3% divided by 1.25) at the peak workload's power,
which is the stricter bar whenever the peak draws more than the burst. The levels' drops add, so the budget
is shared as 1.9% at the top and 0.5% in each partition.

The bar holds only if the peak workload draws at least 1.25 times the burst
power, which the power reports of both levels show, each from one set of bench
runs on its final layout:

.. list-table::
   :header-rows: 1

   * - level
     - burst
     - peak
     - peak over burst
     - run
   * - partition
     - 30.58 mW
     - 47.55 mW
     - 1.55
     - runs/upp_part_route_4.rst (``make power-report-part``, the layout for
       the packer change)
   * - top
     - 274.5 mW
     - 412.0 mW
     - 1.50
     - runs/upp_top_touchup_5.rst (``make power-report-top``, the top on the
       partition of the packer change)

The top is fed from M9 bumps at a 50 um pitch with VDD and VSS alternating, each bump a source on
the straps under its footprint.

The SRAMs' share is an estimate (5 mW a cycle enabled, 0.2 mW disabled):

.. list-table::
   :header-rows: 1

   * - workload
     - SRAMs enabled each cycle
     - SRAM power per partition
   * - burst
     - one read, one write
     - 2 x 5 + 6 x 0.2 = 11.2 mW
   * - peak
     - four reads, one write
     - 5 x 5 + 3 x 0.2 = 25.6 mW
   * - idle
     - none
     - 8 x 0.2 = 1.6 mW
