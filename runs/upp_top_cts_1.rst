Top, clock tree and the partitions' insertion delay
===================================================

``make top-final`` from the placement of the run "Top, placement at the real
partition size, and the cause of the congestion", with
the stand-in partition, which gives each partition a 300 ps insertion delay at
SS (``max_clock_tree_path`` on its clock pin) and boundary arcs that count from
that pin. Timing is the flow's SDC, read again after the tree, SS and FF in one
session, placement parasitics. Three tries were made, and the first two
stopped in hold repair.

First try: partitions on the tree
---------------------------------

The tree builder took the 8 partitions and the 33 clock gates as one macro tree
and the 176 ungated registers as another::

    [INFO CTS-0011]  Clock net "clk" for macros has 41 sinks.
    [INFO CTS-0011]  Clock net "clk_regs" for registers has 176 sinks.

It did reach the partition pins earlier (481 to 533 ps against a mean of 839 ps
for the spine registers at SS), but it balanced the clock gates to the same
arrival as the partition pins, so the gated registers came 210 ps ahead of the
ungated ones at FF (461 against 670 ps). Hold repair found 6,044 failing
endpoints (worst -235 ps) and stopped at the resizer's buffer limit::

    [INFO RSZ-0032] Inserted 7224 hold buffers.
    [ERROR RSZ-0060] Max buffer count reached.

Setup was also -962 ps before repair, at ``u_cp_steer.part_valid[5]``. Its path
crossed the spine four times (six wire buffers, an inverter, four BUFx16, an
OR3, five more BUFx16) because the vote that places unnamed gates had spread
the decode logic between the centre and the columns. The logic ahead of the
partition valids is now kept at the centre (``flow/upp_top/regions.tcl``).

Second try: partitions joined after the tree
--------------------------------------------

The partitions leave the clock net before the tree is built and join it after,
on the tree buffer whose arrival is nearest the spine mean less the insertion
delay read from the slow view, counting 1 ps a um of distance
(``flow/upp_top/pre_cts.tcl``, ``post_cts.tcl``)::

    [INFO FLW-0191] 6172 spine registers, mean clock arrival 781.4 ps
    [INFO FLW-0194] u_part0/clk arrival 570.4 ps, its registers at 870.4 ps
    [INFO FLW-0194] u_part2/clk arrival 504.0 ps, its registers at 804.0 ps

Gated and ungated registers then had the same mean (780 and 790 ps at SS,
all between 733 and 855 ps). The partitions' registers sit 23 to 90 ps after
the spine mean, because no tree buffer near a partition pin arrives as early as
the 481 ps target. Building the tree with ``-balance_levels`` changed nothing,
and ``-no_insertion_delay`` spread the gated registers from 386 to 762 ps, so
neither was kept.

Hold repair, with the 10 ps margin copied from the partition, still stopped at
the buffer limit (7,791 endpoints, 7,173 buffers, -90 ps left). Before repair
at FF, the endpoints under 10 ps of slack were:

.. list-table::
   :header-rows: 1

   * - endpoints
     - below -50 ps
     - -50 to -20 ps
     - -20 to 0 ps
     - 0 to 10 ps
   * - scan-in pins
     - 222
     - 765
     - 666
     - 2,379
   * - partition inputs
     - 6
     - 972
     - 322
     - 2
   * - other register pins
     - 23
     - 955
     - 977
     - 316

The scan-in pins are next to the flop ahead of them in the chain, which is
stitched by location and not by leaf of the tree, so any skew between leaves
above the 11 ps that an SDFH's clock-to-QN leaves shows as a hold miss. The
partition inputs reflect the stand-in's hold arcs (250 ps at SS after its clock
pin) with the pins reached less early than planned.

Third try
---------

The hold margin at the top is 0, which is sign-off's bar, and repair may add up
to 40% more buffers. The tree step then finished in 4:07::

    final |      73 |     989 |      171 |      0 |     4 |    +0.0% | -101.806 |   -10301.9 |   -10645.3 |    153 | u_part3/scan_in[6]
    [INFO RSZ-0046] Found 5288 endpoints with hold violations.
    final |       0 |   10155 |            0 |    +0.2% |   0.008 |   0.000 | u_eg_merge2.skid_data_q[179]$_DFF_P_/SI
    [INFO RSZ-0032] Inserted 10155 hold buffers.

.. list-table::
   :header-rows: 1

   * - figure
     - first try
     - second try
     - third try
   * - spine registers, mean arrival at SS
     - 839 ps
     - 781 ps
     - 781 ps
   * - gated against ungated registers
     - 210 ps apart at FF
     - 10 ps apart at SS
     - 10 ps apart at SS
   * - worst setup after repair
     - -582 ps
     - -102 ps
     - -102 ps (153 endpoints, -10.3 ns)
   * - hold after repair
     - -107 ps, stopped (RSZ-0060)
     - -90 ps, stopped (RSZ-0060)
     - +0.008 ps, 10,155 buffers

10,155 hold buffers for 6,172 flops is too many. They come from the chain
order and the stand-in's hold arcs, and the next step is to stitch the chains
by leaf of the tree once it is built and to read the partition's real views.
Not checked: the balance against the partition's real insertion delay, since
the stand-in's 300 ps is an assumption, and flat timing across both levels.
