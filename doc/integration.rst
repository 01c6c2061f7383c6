Integration notes
=================

``upp_top`` is the uplink selective-RE U-plane packer of the radio unit. It
takes resource elements from the beamformer on eight 128-bit ports, one for
each partition, and C-plane descriptors and configuration packets on one
96-bit port. It sends section headers and block floating point payload to the
eCPRI framer on four 256-bit egress streams, one for each carrier. Inside are
eight hardened ``upp_part`` partitions under a spine of port registers, on a
die of 1,149.552 x 305.100 um (runs/upp_top_place_2.rst), with one clock, one
synchronous reset and 106 scan chains. These notes are for the chip team that
places ``upp_top`` and connects it. Port names and widths, packet layouts and
registers are in "Butterbur-UPP interface", sections "Top ports", "Packet
layouts" and "Registers".

Ports and budgets
-----------------

Every functional input is registered in the spine next to its column, and
every functional output is driven from a flop there. The partitions' scan
chains pass between the top's pins and the partitions' pins through port
buffers alone. Budgets count from the mean clock arrival at the top's
registers (see "Clock latency and skew" below). The chip drives every
input from a ``BUFx4_ASAP7_75t_R`` and loads every output with 5 fF, and both
modes apply 5% on-chip variation to cells and wires. These figures come from
``constraints/upp_top_func.sdc`` and ``constraints/upp_top_shift.sdc``.

.. list-table::
   :header-rows: 1

   * - interface
     - inputs
     - outputs
     - input delay, max and min (ps)
     - output delay, max and min (ps)
   * - beamformer
     - ``bf_valid``, ``bf_data``, ``bf_first``, ``bf_last``, ``bf_prb``,
       ``bf_tag``
     - ``bf_ready``
     - 400, 0
     - 450, 0
   * - C-plane
     - ``cp_valid``, ``cp_data``
     - ``cp_ready``, ``cp_drop``
     - 500, 0
     - 450, 0
   * - egress to the framer
     - ``eg_ready``
     - ``eg_valid``, ``eg_data``, ``eg_slot_valid``, ``eg_sop``, ``eg_eop``,
       ``eg_src``
     - 500, 0
     - 450, 0
   * - reset
     - ``rst_n``
     - 
     - 500, 0
     - 
   * - scan, functional mode
     - ``scan_en`` (held at 0), ``scan_in``
     - ``scan_out``
     - 500, 0
     - 450, 0
   * - every port, shift mode
     - all but ``clk``
     - all
     - 2,500, 0 (50% of the period)
     - 2,250, 0 (45%)

Every budget counts from the clock arrival at one register of the top, the
one whose arrival lies nearest the mean arrival of all the top's registers at
SS, TT and FF together on the final layout. The hand-off SDC of each mode
names that register's clock pin on its ``set outside`` line, and every port
delay there reads ``-clock core_clk -reference_pin $outside`` (``scan_clk`` in
the shift mode). Read with the top's final netlist and SPEF, the ports are
then timed against that register's own clock arrival at every corner once
the clocks are propagated, whether before or after the SDC is read. Sign-off
takes the register nearest the mean at each corner on its own, which can be
another one, so a port slack from the views can differ from sign-off's by
about a picosecond; the log of each SDC's build (``7_sdc_func.log``,
``7_sdc_shift.log``) gives that difference at each corner. The pin names are
relative to the level, so at chip level the SDC is read with the top's
instance as the current instance.

A chip team that times the top from its Liberty views has no such pin. The
budgets then count from the clock edge at ``clk`` plus the reference
register's clock arrival, which is the top's whole insertion delay: flat
timing read the top registers' mean arrival at 890.0 ps at SS and 549.2 ps at
FF (runs/flat_timing_11.rst). A budget counted from the edge at ``clk`` alone
is out by that much, and no timer reports it.

``clk`` is timed as ``core_clk`` at 1,000 ps in the functional mode and as
``scan_clk`` at 5,000 ps in the shift mode, with 30 ps of setup and 8 ps of
hold uncertainty in both. A minimum delay of 0 means that an input may change
at the mean clock arrival and not before, and that an output need not hold
past it.

Clock latency and skew
----------------------

``clk`` is the only clock pin. It enters at the south centre of the die, and
the top builds its own tree from there to the spine registers and to the
eight partition clock pins. The chip supplies one clock at that pin and sees
the top's internal latency in the top's Liberty views. The latency from the
pin to the mean of the spine registers has been read only as the flow's
estimate on the tree database.

.. list-table::
   :header-rows: 1

   * - figure
     - value
     - run
   * - top, pin to the spine registers' mean arrival at SS (flow estimate,
       partition run 2 views, 4 delay stages at the root)
     - 851.7 ps
     - runs/upp_top_grt_5.rst
   * - top, ``max_clock_tree_path`` / ``min_clock_tree_path`` of ``clk`` for
       a rising edge in its own Liberty views at SS, TT and FF
     - 453.7 / 754.6, 350.5 / 575.3, 291.8 / 474.6 ps; the maximum reads
       below the minimum, which has not been explained, so neither figure
       should be used as the top's insertion delay yet
     - views/upp_top (runs/upp_top_touchup_5.rst)
   * - top, clock arrival at SS and FF in flat timing: top registers' mean,
       and the partitions' clock pins' mean
     - 890.0 and 473.4 ps at SS; 549.2 and 302.2 ps at FF
     - runs/flat_timing_11.rst
   * - top, port skew at SS, TT and FF (limit 50 ps, sign-off on the
       touch-up's third round, on the signed-off partition's views)
     - 45.7, 34.2 and 31.3 ps, with none of 3,905 port registers over
     - runs/upp_top_touchup_5.rst

A partition's registers are clocked its insertion delay after its own clock
pin, which its Liberty views give as ``max_clock_tree_path`` (the latest
register) and ``min_clock_tree_path`` (the earliest), for a rising and a
falling edge at the pin. The signed-off partition (runs/upp_part_route_4.rst;
views/upp_part):

.. list-table::
   :header-rows: 1

   * - corner
     - max_clock_tree_path, rise / fall
     - min_clock_tree_path, rise / fall
   * - SS
     - 531.3 / 595.3 ps
     - 437.4 / 491.0 ps
   * - TT
     - 396.4 / 426.8 ps
     - 328.7 / 354.1 ps
   * - FF
     - 320.4 / 334.8 ps
     - 266.5 / 276.4 ps

A partition's port paths meet spine registers, so its clock pin must be
reached about that much earlier than the spine registers. The tree builder
cannot do that when the partitions are sinks of its tree (it balanced them with
the clock gates, and the gated registers came 210 ps ahead of the ungated ones,
runs/upp_top_cts_1.rst). The flow therefore takes the partition clock pins off
the clock net before the tree is built (``flow/upp_top/pre_cts.tcl``) and
builds their feeds afterwards (``flow/upp_top/post_cts.tcl``):

1. Each column's pair of partitions gets a feed of its own from the clock
   port: ``BUFx12`` repeaters every 60 um up the channel at the root's x to
   the spine, then along the spine, and one beside the pair's pins.
2. While any pair is clocked later than its hold balance wants, the spine tree
   gets one more delay stage at its root. The port budgets count from the
   spine's mean arrival, so this costs no port timing.
3. Each pair then gets delay stages beside its pins until half the difference
   between its worst hold slack into the pins and out of them is at most
   10 ps.
4. The feeds and every other clock net route on M5 to M7, and the repairs on
   the global routes leave clock nets alone.

On the partition's run 2 views the feeds came out as below at the tree step,
with placement-estimated wires (runs/upp_top_grt_5.rst):

.. list-table::
   :header-rows: 1

   * - partitions
     - repeaters
     - delay stages
     - hold slack into the pins
     - hold slack out of the pins
   * - ``u_part0``, ``u_part1``
     - 8
     - 0
     - 24.7 ps
     - 13.4 ps
   * - ``u_part2``, ``u_part3``
     - 4
     - 8
     - 27.5 ps
     - 22.6 ps
   * - ``u_part4``, ``u_part5``
     - 5
     - 7
     - 10.2 ps
     - 1.6 ps
   * - ``u_part6``, ``u_part7``
     - 9
     - 0
     - -6.1 ps
     - 4.2 ps

The balance holds on estimated wires only. With the earlier feeds the pins
came 25 to 50 ps later on the global routes than the tree step planned
(runs/upp_top_cts_4.rst), and with the feeds up the channels and clock nets on
M5 to M7, 28 to 38 ps later (runs/upp_top_cts_5.rst). On v6's routed wires
the first pair came about 64 ps late at FF. The ECO on the routed database
therefore balances the feeds again on the extraction
(``flow/upp_top/eco_feeds.tcl``), moving each pair earlier against the spine
by whole BUFx12 stages: on the present top, ``u_part0`` and ``u_part1`` by
four, ``u_part2`` and ``u_part3`` by two, and the other two pairs by three
(runs/upp_top_route_5.rst). On the final database flat timing meets hold at
SS and FF at the top and inside the partitions (runs/flat_timing_11.rst).

Reset
-----

``rst_n`` is synchronous and active low, and there is one clock domain, so
there is no other reset. Hold it low for at least 16 cycles with the clock
running. It passes through five registers before it reaches the partitions'
units:

.. list-table::
   :header-rows: 1

   * - stage
     - register
     - resets
   * - 1
     - ``u_reset_pin``
     - the ready registers of ``cp``, ``bf`` and the merges, and the egress
       pin registers
   * - 2
     - ``u_reset_steer``, ``u_reset_column0`` to ``u_reset_column3``
     - the ``cp`` steering and its credits, the skid registers, the merges
   * - 3
     - ``u_reset_part0`` to ``u_reset_part7``
     - each partition's ``rst_n`` pin
   * - 4 and 5
     - the partition's pin register and one copy for each unit
     - the partition's port registers and units

Because the ready registers reset from the first stage, every ready output is
low before the logic behind it sees reset, and it stays low until the
partitions report that they are out of reset. "Butterbur-UPP specification",
section "Reset", bounds the cycles until ready, valid and ``cp_drop`` outputs
fall and until ready rises again, and says how they are counted. The
testbenches check these bounds. The 16 cycles cover the five stages and every
handshake behind them.

Reset drops everything in flight: queued descriptors, both grid halves and
any message on egress. A transfer accepted between ``rst_n`` falling and ready
falling is lost with the rest. The neighbours need not be reset with the
block. The beamformer may carry on with a layer-symbol through our reset,
since the writer discards words until the next ``bf_first``. The C-plane
processor gets sixteen fresh credits per partition and must send again any
descriptor that it still needs. The framer must drop a message that was open
when reset came, because its last word will not follow.

Scan
----

Every flop is a scan flop (``SDFH``), and every clock gate takes ``scan_en`` on
its test enable, so every flop shifts. There are 106 chains. Chain ``12p + k``
runs through chain ``k`` of ``u_part(p)`` and nothing else, and chains 96 to
105 are the top's own.

.. list-table::
   :header-rows: 1

   * - chains
     - flops each
     - run
   * - 0 to 95, partitions
     - 684 or 685
     - runs/upp_part_route_4.rst (``make scan-sim-part``)
   * - 96 to 105, top
     - 646, the top's 6,460 flops cut into ten
     - runs/upp_top_touchup_5.rst (``make scan-sim-top``)
   * - all 106
     - 72,156 scan flops in all
     - runs/upp_top_touchup_5.rst (``make scan-sim-top``)

Inside a partition each chain covers a horizontal band of flops and ends at
the east end of the band's southern row, near the scan ports at the east end
of the partition's south edge. The top's chains are cut by x, so chain
``96 + k`` covers about the k-th tenth of the die, and each was stitched again
after the clock tree from its latest clock group to its earliest. ``SDFH``
has only an inverting output, so a chain inverts once at every flop. Whether a
chain inverts from end to end depends on its length and on the inverters
along it, and ``make scan-sim`` prints it for every chain from the netlist.

To shift, hold ``rst_n`` at 1 and ``scan_en`` at 1 and clock at up to
200 MHz. The functional inputs may take any value. A load or an unload takes
as many cycles as the longest chain (685), and the flush in ``make
scan-sim`` shifted 1,386 cycles at each level (runs/upp_part_route_4.rst,
runs/upp_top_touchup_5.rst).
``scan_en`` drives the ``SE`` pin of every scan flop and clock gate through a
buffer tree at each level. The top's tree ends at its own scan flops and clock
gates and at the eight partitions' ``scan_en`` pins, and each partition's tree
reaches all of its own: 8,212 scan flops and 98 clock gates in each partition
(runs/scan_enable_2.rst).

The flow bounds the path from the port to each of these pins at 2.5 ns from
the clock edge, including the 0.5 ns input delay at the port, which keeps 0.5
ns of the shift budget in hand. The bound counts from the top's port into the
partitions, because the chip drives only that port. ``make
scan-enable-timing`` judges it on the final extraction at SS, TT and FF: each
partition alone against its own bound, and the top read flat with every
partition's netlist and SPEF. It fails where a pin misses the bound, where a
flop is not a scan flop, or where ``scan_en`` misses the ``SE`` pin of a scan
flop or clock gate. On the final databases every pin meets the bound, the
closest by 202.3 ps at SS, a clock gate inside ``u_part0`` read from the top's
port (runs/scan_enable_2.rst).

Sign-off's shift mode holds ``SE`` at 1 on the scan flops and ``rst_n`` at 1,
and leaves the clock gates' test enables free. The functional mode holds
``scan_en`` at 0. Neither mode therefore times ``scan_en`` into the scan
flops' ``SE`` pins, and only ``make scan-enable-timing`` does. Sign-off's
shift mode meets setup and hold at every corner, hold by the same figures as
the functional mode (runs/upp_top_touchup_5.rst). No capture
procedure or test patterns have been made. Only the shift has been simulated.

Power
-----

The top is fed from a bump array on M9. Its supply pins are the pieces of the
M9 straps under each bump of the pin's net, 396 pins, and the same pieces are
sign-off's sources (``signoff/upp_top_bumps.toml``, written by
``flow/upp_top/bump_sources.tcl``, 792 points on each net).

.. list-table::
   :header-rows: 1

   * - item
     - plan
   * - bumps
     - 132 at a 50 um pitch, centred on the die: 22 columns from x = 49.776
       to 1,099.776 um and 6 rows from y = 27.55 to 277.55 um
   * - nets
     - VDD where the column and row indices add up to an even number, so
       66 VDD and 66 VSS bumps alternate in both directions
   * - footprint
     - a 16 um square, with two or three M9 straps of its own net under it
   * - grid below
     - M9 and M8 straps of 2.0 um alternating every 3.125 um, 48 M7 strap
       pairs a column, joined to the partitions' M6 supply pins where they
       cross

The grid is described in "Butterbur-UPP floorplan", section "Top", "Power
grid". The static drop of 3% per rail at 1.25 times burst power is held as
2.4% at the peak workload's power and shared between the levels, because
their drops add:

.. list-table::
   :header-rows: 1

   * - figure
     - budget
     - result
     - run
   * - partition drop at peak
     - 0.5%
     - 0.40% VDD, 0.44% VSS
     - runs/upp_part_route_4.rst
   * - top drop at peak (sign-off on the touch-up's third round)
     - 1.9%
     - 1.76% VDD, 1.80% VSS
     - runs/upp_top_touchup_5.rst
   * - top power at the peak workload, SS, SRAMs estimated (sign-off, each
       partition at its own run's 47.85 mW)
     - 
     - 408.4 mW
     - runs/upp_top_touchup_5.rst

At 0.63 V the 408.4 mW is about 648 mA, or 9.8 mA for each VDD bump on
average. The drop is computed with ideal sources at the bumps, so the package
and the chip's own supply network come on top of these figures.

Descriptor timing window
------------------------

A descriptor waits in its partition's queue from its arrival until its last
symbol is served, and a full grid half waits for its descriptors. Both are
aged so that nothing stays long enough to meet data sixteen slots later, when
the 4-bit slot number repeats. Age is counted in ticks of 4,096 cycles from a
free-running counter in each partition. An ``AGE_LIMIT`` of ``A`` retires an
entry, and frees an idle full half, between ``(A - 1) x 4096 + 1`` and
``A x 4096`` cycles after it arrived or became full.

The limit must cover the lead of the descriptor over its slot, the slot
itself and the drain after the slot's last symbol. At the reset value of 255,
an entry lives at least 1,040,385 cycles, 1.040 ms at 1 GHz. A descriptor sent
a whole slot (500 us at 30 kHz spacing) ahead of its data waits through that
lead and its own slot, 1,000 us, which leaves about 40 us of margin for the
drain. A partition drains a dense layer-symbol in about 820 cycles, so its
eight layers take a few microseconds.

To set the limit for a lead time ``L``, take the lifetime needed, ``L`` plus
the slot plus a drain allowance, divide by 4.096 us and round up, and add one.
For example, with ``L`` = 200 us and 10 us for the drain, 710 us / 4.096 us is
173.3, so ``A`` = 175 (0xAF), which keeps an entry at least 712.7 us. The
configuration packet that writes it to all eight partitions is:

.. list-table::
   :header-rows: 1

   * - ``cp_data`` bits
     - value
   * - 95 to 94
     - 1 (configuration packet)
   * - 93
     - 1 (broadcast)
   * - 92 to 90
     - 0 (ignored when broadcast)
   * - 89 to 82
     - 0x01 (``AGE_LIMIT``)
   * - 81 to 8
     - 0
   * - 7 to 0
     - 0xAF

That is ``cp_data = 0x6004_0000_0000_0000_0000_00AF``. Without the broadcast
bit, bits 92 to 90 name one partition (partition 5 gives
``0x5404_0000_0000_0000_0000_00AF``). The write takes effect when it reaches a
partition and applies to every queued entry and every half from the next
cycle, so lowering the limit can retire queued descriptors at once. Send it
while the traffic is idle or before the descriptors that need it.

An entry that ages out is retired and its credit returns to the top as for
any other retirement. Its unserved symbols are not sent, and nothing is
flagged: ``cp_drop`` reports only descriptors dropped for lack of credit. A
section whose descriptor the reader has already taken is still sent
("Butterbur-UPP specification", section "Descriptors, slots and retirement",
says when the reader takes one). A half that ages out is freed, and a
descriptor that arrives after that finds no data. A framer that holds
``eg_ready`` low for longer than the limit can therefore lose sections whose
entries the reader had not yet taken.

The limits are these:

- ``AGE_LIMIT`` is 8 bits, so the longest lifetime is 255 ticks, 1.044 ms,
  and a descriptor may lead its slot by at most about 540 us less the drain.
  Any setting stays far below the sixteen slots (8 ms) after which slot
  numbers repeat.
- A descriptor sent at the start of its slot needs about 510 us with the
  same drain allowance, so a limit below 126 can retire it before its last
  symbol.
- ``AGE_LIMIT = 0`` turns ageing off, and with it the protection against a
  match sixteen slots later after a traffic pause.
- The queue holds sixteen descriptors per partition. With eight layers and
  one section for each layer and slot, a lead of one slot already keeps all
  sixteen in use, and any more are dropped on ``cp_drop``.
- The Murphi models check the retirement and ageing rules with descriptors at
  most one slot ahead and ages counted in whole slots, not in ticks. Leads of
  more than one slot are outside what they cover.

What the top expects of its neighbours
--------------------------------------

Every valid/ready port transfers in a cycle where both are high. A sender
keeps valid and data stable until the transfer, and ready may be high or low
in any cycle. Every ready output comes from a flop.

Beamformer
~~~~~~~~~~

- Each port carries one word a cycle to its own partition and stalls only
  that partition.
- A layer-symbol is sent as whole PRBs in increasing PRB order, each PRB as
  three consecutive words, with ``bf_first`` and the tag on the first word
  and ``bf_last`` on the last. PRBs may be left out and read as zero.
- Each layer's slots come in order, and layers run at most one slot apart.
- A partition holds a first word while it has no half to claim, and
  ``bf_ready`` then falls until one is free. Words between a first and a last
  word are always accepted.

C-plane processor
~~~~~~~~~~~~~~~~~

- ``cp_ready`` is low only in reset, and the port never stalls for one
  partition.
- A descriptor needs one of its partition's sixteen credits. Without one it is
  dropped, and ``cp_drop`` pulses on the partition's bit in the second cycle
  after the transfer. The processor cannot see the credits, so its own
  schedule must keep each partition's descriptors in flight within sixteen,
  and it can count the ``cp_drop`` pulses to find any that were lost.
- A malformed descriptor, as "Butterbur-UPP specification" defines it in
  section "Descriptors, slots and retirement", is discarded in the partition
  with its credit returned and no flag.
- Descriptors should lead their data by at most the window above, and by no
  more than one slot at the reset value. A descriptor that arrives after its
  data is served only while the data is still in the grid, which under
  traffic lasts until the writer needs the half again.
- Configuration packets take no credit and act in ``cp`` order: descriptors
  sent after a ``ROUND_MODE`` write use the new value and those before it keep
  the old one.

Framer
~~~~~~

- Stream ``c`` carries the messages of ``u_part(2c)`` and ``u_part(2c+1)``.
  Each slot of a beat has its own valid, start, end and source bit, and the
  framer separates the two partitions' messages by ``eg_src``. When both have
  words, slot 0 holds the even partition's. The interface allows one
  partition to fill both slots, older word in slot 0, so the framer must
  accept that, although the present merge puts at most one word of a
  partition in a beat.
- Each partition's words stay in order, and its messages do not interleave.
  Message and section formats are in "Butterbur-UPP specification", section
  "Messages". A message's last word is zero-padded, and a section header never
  has a PRB count of zero, so six zero bytes are padding.
- With the partition idle and the layer-symbol already in the grid, a
  section's first payload word reaches egress at most 20 cycles after its
  descriptor is accepted, which the framer's fixed header buffer relies on.
- With the partition idle and the descriptor queued before its data, the
  first payload word follows the layer-symbol's last ``bf`` word by at most 21
  cycles at the top's ports (runs/interface_figures_1.rst).
- Idle, in both figures, means that no other section of the partition is
  being read or waiting to be sent from the start of the count until the
  first payload word. The beamformer may be writing the other half. Further
  descriptors for the same layer-symbol, queued right behind the first, count
  as waiting. With them the message's first word came up to 23 cycles after
  a descriptor that arrived after its data, and up to 25 cycles after the last
  ``bf`` word when the descriptors were queued first
  (runs/interface_figures_1.rst).
- ``eg_ready`` may be held low for any time. Back-pressure fills the merge and
  then stops the partitions' readers, their grid halves stay in use, and the
  beamformer ports stall once no half is free. Nothing is lost except sections
  whose entries age out before the reader takes them (see "Descriptor timing
  window" above).

Hand-off views
--------------

``make`` builds the hand-off views of both levels under ``build/``: GDS, an
abstract LEF, one Liberty file per corner (SS, TT, FF, each written in an
OpenROAD session of its own), the final netlist, SPEF and the SDC of each
mode. The SDC of a mode is the one that sign-off reads, with the register
that the port budgets count from named by its clock pin (see "Ports and
budgets"), and without the sign-off tool's SDC library, which finds that
register whenever the constraints are read. ``flow/common/handoff_sdc.tcl``
makes the choice once, on the level's final database and SPEF with the SS, TT
and FF libraries loaded, and writes no view when the database has no clock
tree or no register is found. On the partition's final layout the views name
``u_bfp.g_mantissa[0].sample_i[8]$_DFF_P_/CLK``, within 0.16 ps of the
registers' mean arrival of 507.5, 372.5 and 297.8 ps at SS, TT and FF, and
their port slacks differ from sign-off's by at most 0.22 ps at SS, 0.85 ps at
TT and 0.19 ps at FF (runs/upp_part_route_4.rst). On the top's final layout
of its touch-up's third round they name
``u_cp_steer.g_pin_copy[1].word_q[89]$_DFF_P_/CLK``, within 0.92, 0.00 and
0.64 ps of the registers' mean arrival of 835.9, 630.9 and 516.3 ps at SS, TT
and FF (runs/upp_top_touchup_5.rst). The partition's views are
also the ones the top is built with. Its
Liberty arcs are written from an SDC without a driving cell on the clock
port, because ``write_timing_model`` would otherwise count that driver into
every arc. The partition is built with hold budgets at its boundary: an input
may change 50 ps before the partition's mean clock arrival, and an output holds
25 ps after it, so its views ask that much less hold at the inputs and give that
much more clock-to-output than the partition's own paths would. The largest
input hold arc at FF came down from 237.9 to 187.1 ps with them
(runs/upp_part_route_2.rst).

The design is not signed off. The partition, laid out again for the
packer's change, is (runs/upp_part_route_4.rst); the top laid out on it failed
sign-off on its touch-up's third round (runs/upp_top_touchup_5.rst) and on
its fifth, which missed setup by 17.6 ps at SS on one endpoint
(runs/upp_top_touchup_6.rst). The committed top views and the top figures in
these notes are the third round's. The README's status and open items and
``signoff/pending`` list what stands open.
