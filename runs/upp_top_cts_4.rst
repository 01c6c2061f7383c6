Top clock tree trims and repair on the global routes
====================================================

The first routed top (runs/upp_top_signoff_1.rst) failed the clock slew limit
on 148 pins, the port skew limit on 567 port registers, the slew limit on 527
pins, and setup by 184.5 ps on the beamformer inputs, where a BUFx2 port buffer
drove 71.7 fF (593 ps of slew). This record covers the tree and global route of
the run that followed. Each step was judged with placement-estimated wires at
SS (a short openroad probe, not committed) or at global route.

Where the clock misses were
---------------------------

On the first run's tree database, 159 register clock pins were over 60 ps of
slew at SS, all behind the 16 last-level buffers of the ungated register tree
(``clkbuf_4_*_0_clk_regs``), each driving 6 to 23 registers spread along the
spine, at 84 to 237 ps. Of the 3,645 port registers, 328 were over 50 ps from
the mean arrival: the 300 skid registers of carrier 3 at +68 to +74 ps, behind
three delay buffers that the tree builder had put ahead of their clock gates,
and about 25 clock gates themselves, which are early by design.

Trials
------

.. list-table::
   :header-rows: 1

   * - trial
     - result
   * - tree builder with clusters of 8 sinks within 25 um and ``-balance_levels``
     - no change: 158 clock pins over 60 ps and 328 port registers over 50 ps
   * - hold margin of 10 ps in the repair after the tree
     - 5,549 hold buffers (2,919 without); global routing ended with 12
       overflows at a partition's pins and stopped

Neither is in the flow. The tree's own settings are back to the stock ones.

Trims after the tree
--------------------

``flow/upp_top/post_cts.tcl`` now moves a clock gate up the tree while its
registers are over 25 ps after the mean, and splits each leaf net over 45 ps
of slew into groups of at most 8 loads within 20 um, each with a buffer::

    [INFO FLW-0197] _15562_ moves up 3 buffers; its 150 registers now -19.2 ps from the mean
    [INFO FLW-0199] 6 clock buffers without loads removed
    [INFO FLW-0198] 16 slow leaf nets split with 58 buffers; spine mean arrival 766.9 ps

Eight gates moved. The repair after the tree then needed 2,111 hold buffers
(2,919 in the first run) and left setup at -59.5 ps (-91 ps), and global
routing finished without overflow in 43 s, against 15 extra iterations
before.

Repair on the global routes
---------------------------

With ``SKIP_INCREMENTAL_REPAIR = 0`` the flow repairs again on the global
routes. Design repair found and fixed 83 slew misses (93 buffers, 19 resized).
Hold repair there found 4,516 endpoints, worst -110.6 ps at
``u_part6/bf_tag[7]``, whose Liberty view asks for 233 ps of hold after the
partition's clock pin at FF. It placed 1,560 buffers in 11 minutes and had
removed a sixth of the total miss, so it was stopped: at that rate it would
have added several thousand buffers to the spine. The hook
``pre_global_route.tcl`` now limits the repair there to setup.

.. list-table::
   :header-rows: 1

   * - run
     - setup after the tree
     - setup at global route
     - hold at global route
     - overflow
   * - runs/upp_top_cts_2.rst
     - -91 ps
     - -112.9 ps
     - -68.5 ps
     - 0
   * - this run
     - -59.5 ps
     - -184.0 ps
     - -135.5 ps
     - 0

All 20 worst setup endpoints at global route are ``scan_out`` ports of
``u_part6`` and ``u_part7``. Inside the partition, chain 0 ends at
``u_writer.g_mouth[0].mouth_addr[5]``, at the SRAM channel mouth far from the
south edge, and the path from that flop to ``scan_out[0]`` passes six repeaters
(275 ps at SS); the partition's slow view gives 808 ps from its clock pin to
that port. The pair's clock pins are reached at 615 ps at SS on the global
routes, its registers about 130 ps after the spine's mean, so the top has no
room left for the wire to the south edge. The fix belongs in the partition:
end each chain on a flop near its scan port.

The worst hold endpoints are the same pair's inputs (``u_part7/scan_in[8]``
-135.5 ps, ``u_part6/bf_data`` -132 ps). A probe of the feed balance on the
global routes read the hold slacks into and out of each pair's pins as
-47.8/+17.2, +12.8/-27.3, +2.9/-26.3 and -62.1/-4.5 ps, against about -5 to +6
ps on the tree's estimate, so the feeds come out 25 to 50 ps later than the
tree step estimated them. The partitions' input hold budget is the fix for
the inputs.
