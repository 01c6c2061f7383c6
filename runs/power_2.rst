Power at the four workloads, signed-off partition and top v6
=============================================================

``make power-report`` as in runs/power_1.rst, on the signed-off partition
(run 3 with its ECO, runs/upp_part_eco_4.rst) and on top v6 with that
partition in every copy (runs/upp_top_route_4.rst), each on its final database
and SPEF at SS. The top took 60 minutes on 4 threads, 26 of them building the
simulation, run beside the top's ECO (runs/upp_top_eco_1.rst). The two reports
are committed as views/upp_part/power.txt and views/upp_top/power.txt.

Partition::

    workload     seq mW    comb mW   clock mW   cells mW    SRAM mW   total mW
    burst         5.554      7.951      5.656     19.161     11.133     30.294
    peak          6.554      8.841      6.267     21.661     25.446     47.107
    idle          0.409      1.140      1.083      2.631      1.600      4.231
    quarter       1.527      1.680      2.121      5.327      3.405      8.732
    idle cells / burst cells 13.7%, at most 15%
    quarter total / burst total 28.8%, at most 40%

Top, eight partitions included::

    workload     seq mW    comb mW   clock mW   cells mW    SRAM mW   total mW
    burst        52.344     72.370     52.546    177.259     89.062    266.322
    peak         60.801     80.049     57.692    198.542    203.494    402.037
    idle          3.638      9.141     11.038     23.817     12.800     36.617
    quarter      14.092     15.174     20.308     49.574     28.477     78.051
    idle cells / burst cells 13.4%, at most 15%
    quarter total / burst total 29.3%, at most 40%

Both levels pass the two ratios. The peak workload, at which the static drop is
read, is 1.56 times burst at the partition (47.11 against 30.29 mW) and 1.51
times at the top (402.0 against 266.3 mW), above the 1.25 that the
specification names. Of the top's pins, 1,789,681 of 1,795,088 carry activity
and 5,327 are on no net; in the idle workload 64 of its 825 gated clocks run.

The SRAM figures are the specification's estimate and the fakeram Liberty is
typical only, so every figure with SRAMs in it is an estimate.
