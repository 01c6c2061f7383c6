Top, routed with the stand-in partition
=======================================

This record was written while detailed routing was still running. Its figures
end at the router's first two iterations, and the final stage and sign-off had
not run yet.

``make top-place`` then ``make top-final`` on 8 threads, with the stand-in
partition of the real size (abstract from the partition's placed database,
Liberty views at the boundary budget with a 300 ps insertion delay at SS, no
layout). The flow used the fixes of the runs "Top, placement at the real
partition size, and the cause of the congestion" and "Top, clock tree and the
partitions' insertion delay": the partitions read as plain cells while the
global router builds its grid, layer adjustments in its pre-route hook, the
``scan_en`` tree, the decoder's valids in their columns, the partitions joined
to the clock tree after it is built, SS and FF in every stage after synthesis,
and a hold margin of 0.

Stage times
-----------

.. list-table::
   :header-rows: 1

   * - stage
     - time
   * - synthesis
     - 0:31
   * - floorplan, taps, power grid, regions
     - 1:00
   * - global placement, chains, ``scan_en`` tree
     - 1:00
   * - resizing
     - 0:53
   * - detailed placement and the channel gate
     - 1:00
   * - clock tree and timing repair
     - 4:07
   * - global routing and its reports
     - 5:11 (1:45 in the router)
   * - detailed routing
     - 26:03 for iteration 0, 21:10 for half of iteration 1
   * - final stage and GDS
     - not reached

Global routing
--------------

::

    Layer         Resource        Demand        Usage (%)    Max H / Max V / Total Overflow
    M2             1004276        106316           10.59%             0 /  0 /  0
    M3             1374484        151803           11.04%             0 /  0 /  0
    M4             1297133        160527           12.38%             0 /  0 /  0
    M5             1346515         43374            3.22%             0 /  0 /  0
    M6             1124808         75606            6.72%             0 /  0 /  0
    M7             6658188        611955            9.19%             0 /  0 /  0
    Total         12805404       1149581            8.98%             0 /  0 /  0
    [INFO GRT-0018] Total wirelength: 706443 um
    [INFO GRT-0014] Routed nets: 35366

Figures
-------

Timing is the flow's SDC at SS and FF together. The top's own cell area is the
design area less the eight partitions (8 x 37,626 um2).

.. list-table::
   :header-rows: 1

   * - stage
     - worst setup
     - setup TNS
     - worst hold
     - overflow or DRC
     - top cell area
   * - detailed placement (ideal clocks)
     - -53 ps
     - -2.7 ns
     - not repaired
     - 
     - 4,052 um2
   * - after the tree and repair
     - -102 ps
     - -10.3 ns
     - +0.008 ps
     - 
     - 
   * - global routing
     - -178 ps
     - -11.5 ns
     - -40 ps
     - 0 overflow
     - 5,035 um2
   * - detailed routing, iteration 0
     - not read
     - not read
     - not read
     - 7,151 violations
     - 

The setup misses at global routing are of three kinds: the decoder's column
registers of column 0 (``u_cp_steer.g_column[0].data_q``, -178 ps), which take
``cp`` data 430 um from the centre in one cycle; clock-gate enables (-142 ps);
and the partitions' ``scan_in`` pins (-121 ps), where the stand-in's 100 ps
setup arc does not count from the partition's internal clock as its other arcs
do. Hold at global routing is -40 ps on scan-in pins, since timing was not
repaired again after the tree.

Detailed routing
----------------

Iteration 0 took 26 minutes on 8 threads (3 h 12 min of CPU), with the
partition's own back end routing on the other 8 threads of the machine::

    [INFO DRT-0199]   Number of violations = 7151.
    Viol/Layer          M1     M2     V2     M3     V3     M4     V4     M5     V5     M6     V6     M7
    CutSpcTbl            0      0      0      0    155      0    105      0     41      0      7      0
    EOL                  0    112      0     43      0     44      0     26      0      4      0      1
    Metal Spacing        6    152      0    204      0    237      0    120      0    335      0      1
    Recheck             12   1501      0    858      0    183      0     47      0     23      0      0
    Short                2    654     22    620      1    169     12     72     13     74      0      0
    eolKeepOut           0    891      0     74      0    188      0    102      0     37      0      3
    Total wire length = 653250 um.
    Total wire length on LAYER M7 = 347585 um.
    Total number of vias = 284673.

Iteration 1 was at 4,677 violations after 40% of its work and 3,863 after half. Nearly all of them
are on M2 to M4 in the spine, where all of the top's cells, 10,155 hold buffers
among them, stand in 36 rows with the pins of both partition rows on their edges.
The buses over the partitions on M7 had 4 markers. Halving the hold buffers
(chains stitched by leaf of the tree) and a lower M2 adjustment are the next
steps for the router's time.

Not checked
-----------

The partition has no layout here, so the GDS will hold an empty ``upp_part``
cell. Timing on the routed database, the final stage, flat timing across both
levels, IR drop, power and sign-off were not reached in this record. The
layout picture of the top (``upp_top_layout.png`` beside the records) is the
placement density of the globally routed database, since the routed one did
not exist yet.
