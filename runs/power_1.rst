Power at the four workloads, both levels, final layouts
=======================================================

``make power-report`` (``scripts/power/power_report.py``): each level's bench
runs the burst, peak, idle and quarter-load workloads on the netlist of its
final database (the top with the partition's final netlist in each copy), the
activity of every cell pin in each workload's window goes into OpenSTA with
the functional SDC, the SS Liberty and the final SPEF, and the SRAMs count as
the specification estimates them: 5 mW in a cycle with the chip enabled and
0.2 mW with it disabled. The partition took 15 minutes on 2 threads, the top
1 h 38 min (43 minutes of it building the simulation).

Partition::

    power_report: workload     seq mW    comb mW   clock mW   cells mW    SRAM mW   total mW
    power_report: burst         5.517      7.988      5.585     19.090     11.133     30.223
    power_report: peak          6.512      8.884      6.187     21.583     25.446     47.029
    power_report: idle          0.409      1.141      1.148      2.699      1.600      4.299
    power_report: quarter       1.525      1.661      2.168      5.353      3.405      8.758
    power_report: idle cells / burst cells 14.1%, at most 15%
    power_report: quarter total / burst total 29.0%, at most 40%
    power_report: PASS

Top, eight partitions included::

    power_report: workload     seq mW    comb mW   clock mW   cells mW    SRAM mW   total mW
    power_report: burst        52.013     71.285     51.338    174.636     89.062    263.699
    power_report: peak         60.431     78.918     56.392    195.741    203.494    399.235
    power_report: idle          3.630      9.198     11.090     23.917     12.800     36.717
    power_report: quarter      14.059     14.839     20.195     49.092     28.477     77.569
    power_report: idle cells / burst cells 13.7%, at most 15%
    power_report: quarter total / burst total 29.4%, at most 40%
    power_report: PASS

Of the partition's pins, 212,379 of 213,011 carry activity; 623 are on no
net. Of the top's, 1,784,086 of 1,789,545, and 5,380 on no net. In the idle
workload 8 of the partition's 98 gated clocks run, and 64 of the top's 825.

Sign-off's own power check at the peak workload read 47.34 mW for the
partition (runs/upp_part_signoff_2.rst) and 397.3 mW for the top
(runs/upp_top_signoff_1.rst), against 47.03 and 399.2 mW here.

The SRAM figures are the specification's estimate and the fakeram Liberty is
typical only, so every figure with SRAMs in it is an estimate. The idle ratio
has 0.9 points of margin at the partition and 1.3 at the top.
