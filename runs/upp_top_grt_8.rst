upp_top v5: leaf splits ahead of the centring, buffers at the partitions' output pins
====================================================================================

Cause
-----

The top v4 (runs/upp_top_grt_7.rst) was read again on its global routes with
the port budgets and with ``scan_en`` left out of the port paths, since both
sign-off modes hold it by case analysis (the flow's port skew line had counted
every scan flop as a port register). A probe session reran global routing on
v4's ``5_1_grt.odb`` and listed each port register's clock arrival against the
mean of all registers::

    [INFO FLW-9540] Port skew at slow: worst 191.1 ps (u_reset_part5.rst_out_n$_DFF_P_), 65 of 3909 port registers over 50 ps.
    [INFO FLW-9540] Port skew at fast: worst 131.5 ps (u_reset_part5.rst_out_n$_DFF_P_), 56 of 3909 port registers over 50 ps.
    PREG u_eg_merge2.part_ready[1]$_SDFF_PN0_   in eg_ready[2]   slow 190.1 fast 130.5
    PREG u_cp_steer.cp_ready$_SDFF_PN0_         out cp_ready     slow 146.8 fast  93.1
    PREG u_bf_skid7.out_valid$_SDFFE_PN0P_      in bf_valid[7]   slow 154.3 fast 100.0

Every late port register was already late after the tree step (the same
probe on ``4_cts.odb`` read 181.5 ps for ``u_eg_merge2.part_ready[1]``), and
each sat behind two or three ``clock_leaf`` buffers in series::

    clkbuf_3_5_2_clk_regs/Y -> clock_leaf_734097/Y -> clkbuf_4_10_0_clk_regs/Y
      -> clock_leaf_364060/Y -> wire4020/Y -> clock_leaf_384062/Y -> u_eg_merge2.part_ready[1]/CLK

The slow-leaf split of the tree step grouped every load of a net whose
slowest register pin was over 45 ps, buffers too, so a net split at one level
pushed the net below it behind a new buffer as well, and the split ran after
the gates and ungated registers had been moved to the mean, so nothing took up
the added stages.

The scan outputs' setup miss (``scan_out[59]``, -31.4 ps in the probe) came
from the partition pin's load: the port buffer stands in the south margin
under its pin, and ``u_part4/scan_out[11]`` drove 26.8 fF of wire to it::

     1   26.80   50.12  727.40 1258.11 v u_part4/scan_out[11] (upp_part)
     1    5.81   22.76  119.72 1377.83 v output2582/Y (BUFx6f_ASAP7_75t_L)

The partition's slow view gives 669 ps from its clock pin to that output at
the smallest load.

Attempts at the tree step
-------------------------

Each attempt below reran the tree step on the same placement (the probe reads
``4_cts.odb`` with placement estimates and M5 clock wires, and counts port
registers more than 50 ps from the mean at SS; the flow's own hold buffers and
setup after the tree's repair come from the stage log). A debug copy of the
tree script printed the offsets of four late registers after each of its steps;
on the builder's default clusters the first form of the ungated moves took the
second egress merge's ready register from 56 to 150 ps after the mean, since a
late register moved onto its driver's input net slowed every other load there.

.. list-table::
   :header-rows: 1
   :widths: 34 14 12 12 12 16

   * - tree step
     - port registers over 50 ps
     - worst
     - hold buffers
     - setup
     - register clock pins over 55 ps slew
   * - v4: leaves split in series, every load, after the moves
     - 61
     - 182.1 ps
     - 3,947
     - -36.6 ps
     - not read
   * - v5: register loads only, before the moves, split registers held
     - 69
     - 126.9 ps
     - 1,109
     - -41.7 ps
     - not read
   * - no split, first ungated moves
     - 36
     - 149.9 ps
     - 1,304
     - -41.7 ps
     - not read
   * - copies of the leaf driver fed from its input net, after the moves
     - 40
     - 198.4 ps
     - 4,836
     - -76.5 ps
     - not read
   * - sink clusters of 10 within 20 um, late nets skip a chain buffer, no split
     - 4
     - 67.8 ps
     - 2,477
     - -60.9 ps
     - 142 (worst 228.7 ps)
   * - the same with driver copies
     - 24
     - 121.6 ps
     - 2,382
     - -82.6 ps
     - 23 (worst 130.0 ps)
   * - v6: the same with series splits of register loads after the moves
     - 36
     - 114.1 ps
     - 995
     - -57.8 ps
     - 10 (worst 194.8 ps)

The late port registers are the ungated ready, valid and reset registers of
the egress merges, skid banks and reset stages, a few to each unit along the
1,150 um spine. The builder gathers them on level-4 nets of its ungated branch
that run 120 to 180 um along the spine (``clknet_4_13_0_clk_regs``: 23 loads
over 179 x 4 um, 228.7 ps of slew at SS). Splitting such a net gives its far
registers a buffer whose input sees the long net's slew, so they come later;
leaving it whole leaves the slew. Neither limit is met by any of these forms.
v6 goes on to global route, as the form with the fewest hold buffers and
slow clock pins; its port skew stays open.

Global route of v6
------------------

``make top-grt`` on 8 threads on the partition's run 3 views (a frozen copy,
the views committed at d3eea73), with the 96 pin buffers
(``[INFO FLW-0230] 96 partition pins that drive top outputs got a buffer
beside them.``). After the tree::

    [INFO FLW-0198] 21 slow leaf nets split with 34 buffers; spine mean arrival 787.2 ps
    [INFO FLW-0192] partitions u_part4 u_part5: 5 repeaters and 7 delay stages; hold slack into the pins 1.4 ps, out of them -14.7 ps
    [INFO FLW-0192] partitions u_part6 u_part7: 9 repeaters and 0 delay stages; hold slack into the pins -14.6 ps, out of them -3.5 ps
    [INFO RSZ-0032] Inserted 995 hold buffers.

Global routing has no overflow (697,103 um, 9.73% of the resources). The
repair on the global routes took hold from -75.9 ps (TNS -19.2 ns) to -39.9 ps
(TNS -0.77 ns) with 1,037 buffers in 53 minutes and left::

    worst slack max -32.64
    worst slack min -38.99
    _21669_/ENA (ICGx1_ASAP7_75t_R)      1478.47 1511.11  -32.64 (VIOLATED)
    u_cp_steer.g_column[2].data_q[4]$_DFF_P_/D (SDFHx1_ASAP7_75t_L)  547.84  508.85  -38.99 (VIOLATED)
    [INFO FLW-9540] Port skew at slow: worst 120.3 ps (u_eg_merge2.part_ready[1]$_SDFF_PN0_), 57 of 3902 port registers over 50 ps.

.. list-table::
   :header-rows: 1

   * - on the global routes
     - v4 (runs/upp_top_grt_7.rst)
     - v6
   * - worst setup
     - -34.6 ps, ``scan_out[59]``
     - -32.6 ps, a clock gate's enable; scan outputs met
   * - worst hold
     - -22.1 ps
     - -39.0 ps
   * - hold buffers after the tree
     - 3,947
     - 995
   * - port registers over 50 ps at SS, scan_en left out
     - 65 (worst 191.1 ps)
     - 57 (worst 120.3 ps)
   * - overflow, wire
     - 0, 694,317 um
     - 0, 697,103 um

The top goes on to detailed routing with these misses known: no attempt here
met port skew, and the hold and gate-enable misses are left to the repair on
the routed database and to sign-off's figures.
