upp_part global route, runs 1 and 2
===================================

Global routing (``make part-grt``) runs FastRoute on M2 to M6 with the platform's
25% derating, then the stock repair of design, setup and hold on the routed
parasitics at SS and FF. The stage stops on any overflow. Run 1 routed the first
tree (no setup margin), run 2 the tree of clock-tree run 2 with a setup margin of
20 ps.

Congestion
----------

Both runs routed without overflow, on the first pass and after each repair. The
partition is far from its routing limit: the busiest layers are M2 and M3, used
to 28%, and the straps leave M5 almost free. Run 2's final report::

    Layer         Resource        Demand        Usage (%)    Max H / Max V / Total Overflow
    M2              690163        196237           28.43%             0 /  0 /  0
    M3              906053        246135           27.17%             0 /  0 /  0
    M4              702413        111652           15.90%             0 /  0 /  0
    M5              790075         55531            7.03%             0 /  0 /  0
    M6              612338         95881           15.66%             0 /  0 /  0
    Total          3701042        705436           19.06%             0 /  0 /  0
    [INFO GRT-0018] Total wirelength: 511072 um

Timing
------

Routed parasitics cost 45 ps of setup against the placement estimate. In run 1
the worst endpoints were clock-gate enables, which launch at a leaf and are
checked at a gate whose clock pin sits up to 440 ps ahead of the registers::

    run 1:  0* | ... |  -27.645 | ... | 18 | u_bfp.g_mantissa\[1\].e\[3\]$_DFF_P_/D
            final | ... |  2.295 | ... |  0 | _44290_/ENA
    run 2:  0* | ... |  -28.274 | ... | 41 | u_bfp.g_mantissa\[1\].e\[3\]$_DFF_P_/D
            final | ... | 20.982 | ... |  0 | u_bfp.backlog_exponent\[57\]$_DFF_P_/D

In run 2 the worst 20 setup endpoints lie within 13 ps of each other: the BFP
exponent and control fields, the egress output registers and two clock-gate
enables. Hold was repaired on 1,272 endpoints with 893 more buffers, most of them
on scan paths between flops of different gate branches.

.. list-table::
   :header-rows: 1

   * - run
     - overflow
     - setup WNS SS
     - hold WNS SS
     - hold WNS FF
     - TNS
     - utilization
     - stage time
   * - 1
     - 0
     - +2.3 ps
     - +14.8 ps
     - +9.0 ps
     - 0
     - 53.0%
     - 13 min 0 s
   * - 2
     - 0
     - +21.0 ps
     - +14.9 ps
     - +8.8 ps
     - 0
     - 52.8%
     - 13 min 28 s

Figures are the flow's: global-route parasitics, the flow SDC with scan_en free.
No layer adjustment was tried, since nothing overflowed.
