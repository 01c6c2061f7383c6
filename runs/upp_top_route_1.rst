Top, routed with the stand-in partition
=======================================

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
     - 0:60
   * - resizing
     - 0:53
   * - detailed placement and the channel gate
     - 1:00
   * - clock tree and timing repair
     - 4:07
   * - global routing and its reports
     - 5:11 (1:45 in the router)
   * - detailed routing
     - ROUTE_TIME
   * - final stage and GDS
     - FINAL_TIME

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
   * - detailed routing
     - ROUTE_SETUP
     - ROUTE_TNS
     - ROUTE_HOLD
     - ROUTE_DRC
     - 
   * - final
     - FINAL_SETUP
     - FINAL_TNS
     - FINAL_HOLD
     - 
     - 

The setup misses at global routing are of three kinds: the decoder's column
registers of column 0 (``u_cp_steer.g_column[0].data_q``, -178 ps), which take
``cp`` data 430 um from the centre in one cycle; clock-gate enables (-142 ps);
and the partitions' ``scan_in`` pins (-121 ps), where the stand-in's 100 ps
setup arc does not count from the partition's internal clock as its other arcs
do. Hold at global routing is -40 ps on scan-in pins, since timing was not
repaired again after the tree.

Not checked
-----------

The partition has no layout here, so the GDS holds an empty ``upp_part`` cell;
flat timing across both levels, IR drop and power were not run in the flow.
