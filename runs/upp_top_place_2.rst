Top, placement at the real partition size, and the cause of the congestion
==========================================================================

``make top-place`` with the outline derived from a partition of 274.32 x
137.16 um: a die of 1,149.552 x 305.100 um, column gaps of 11.664 um, a spine of
11.880 um, side margins of 8.640 um and south and north margins of 9.450 um.
The partition was a stand-in of its real size. Its abstract was written from
the partition's placed database (402 signal pins on M5 at the south edge, M6
supply straps, obstructions on M1 to M6), and its Liberty views carry the
500 ps boundary budget. Synthesis to detailed placement took 5:26 on 8 threads,
of which global placement took 1:03.

Congestion
----------

The placer's routability mode reported the same overflow in every iteration
and gave up::

    [INFO GPL-0042] Number of overflowed tiles: 454853 (42.17%)
    [INFO GPL-0089] Routability finished. Reverting to minimal observed routing congestion, could not reach target.

A global route of the placed database with no layer adjustment, cut to three
rip-up iterations, gave this report::

    Layer         Resource        Demand        Usage (%)    Max H / Max V / Total Overflow
    M3             2414882        649745           26.91%             0 /  4 / 431163
    M5             1794866         83876            4.67%             0 /  2 / 16731
    M7             1310082         16977            1.30%             0 /  0 /  0
    Total         10995629       1165957           10.60%             0 /  6 / 447894

Every one of the 10,000 overflow markers in its congestion report lay over the
lower row of partitions, each with ``capacity:0``. M7 held 1.3% of the demand,
and its resource was 13.6% of the die's M7 tracks, which is the area outside
the partitions. So the router had no M7 over the partitions at all, although
the abstract obstructs M1 to M6 only, and the north-south buses from the pins
to the spine (about 620 nets a column) were pushed through blocked M3. The
earlier placement with the 252 um stand-in shows the same (498,145 overflow on
M3, 0.62% of the demand on M7), which is why its global route did not converge.

Three global routes of the same placement located the rule:

.. list-table::
   :header-rows: 1

   * - partition as the router saw it
     - M7 resource
     - overflow
   * - the abstract as written (M1 to M6 obstructed)
     - 1,310,082
     - 447,894
   * - a copy without the M6 obstruction
     - 8,612,700
     - 14
   * - a copy with the M6 obstruction shrunk to (20, 20) to (250, 120)
     - 4,062,687
     - 312,055
   * - the abstract as written, read as a plain cell (type CORE)
     - 8,612,700
     - 14

The router blocks the layer above a hardened block's top obstruction, and only
for a block, not for a cell with the same obstructions. The partition's own M6
obstruction must stay, so the flow now reads the partition as a plain cell
while the router builds its grid and makes it a block again straight after
(``flow/upp_top/pre_global_route.tcl``). With the layer adjustments set there
(0.5 on M2, 0.4 on M3, 0.3 on M4, 0.25 on M5, 0.2 on M6, 0.15 on M7) the same
placement routed globally in 10 s with no overflow, 642,023 um of wire, and M7
at 9.1% of its resource. Routability-driven placement is off, since its
estimate spreads each net over its bounding box and so finds horizontal demand
over partitions where no horizontal layer is free.

Timing at placement
-------------------

Read with the flow's SDC, slow corner, placement parasitics and ideal clocks.

``scan_en`` was buffered by ``repair_design`` as one chain of 41 BUFx24 load
and wire buffers, each driving about 50 enable pins::

    _14075_/SE (ICGx1_ASAP7_75t_R)       2400.57 4224.85 -1824.28 (VIOLATED)

The flow now builds the tree itself after the chains are stitched
(``flow/upp_top/scan_enable_tree.tcl``): 6,221 enable pins under 260 BUFx4f
leaves of at most 24 pins, grouped by x along the spine, then 33 and 5 BUFx8
branches, and the port buffer drives the five branches.

The decoder's partition valids were at the centre, and the valid for
``u_part0`` ran 430 um along the spine through seven wire buffers into the
partition's 500 ps input budget::

    u_part0 (rising edge-triggered flip-flop clocked by core_clk)  -136 slack (VIOLATED)

Those registers, and the decoder's ready and credit-return registers, are now
placed in their partition's column, with the logic ahead of the valids kept at
the centre.

.. list-table::
   :header-rows: 1

   * - figure
     - before (this run)
     - after the fixes
   * - global-route overflow at placement
     - 447,894 (3 iterations, not converged)
     - 0 (10 s)
   * - placer's overflowed tiles
     - 42.17%
     - not used (routability mode off)
   * - ``scan_en`` worst slack against its 2.5 ns bound
     - -1,824 ps
     - +863 ps after the clock tree (hold +78 ps at FF)
   * - worst into a partition pin
     - -136 ps (``cp_valid``)
     - -121 ps at global routing, on ``scan_in`` pins only (the stand-in's arc)

The ``scan_en`` path after the tree, from the clock tree run::

    input1354/Y (BUFx8_ASAP7_75t_R), four BUFx16f wire buffers, scan_en_tree_2_0 (BUFx8),
    scan_en_tree_1_0 (BUFx8), scan_en_tree_0_1 (BUFx4f, 24 loads)
    _14571_/SE (ICGx1_ASAP7_75t_R)   2051 arrival   2914 required   863 slack (MET)

Not checked here: the pin density at the partition pins was not measured on its
own, because global routing found no overflow there once M7 was usable; the
overflow figures for the fixes come from routes of this run's placement, and the
routed run repeats them on its own.
