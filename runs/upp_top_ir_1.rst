Top IR drop: where the drop sits, and a denser M8 and M9
========================================================

Sign-off read 3.20% on VDD and 3.09% on VSS on the first routed top
(runs/upp_top_signoff_1.rst), against the top's 1.9%. The worst nodes are the
partitions' own: each partition's 47.3 mW is drawn at one node at its centre,
on its M6 pins, and the worst eight nodes of the top are those eight centres
(u_part2 at (431.784, 225.267) reads 0.6098 V). The spine's standard cells
read at worst 0.6154 V, a 2.3% drop. The largest currents in the grid are in
the M8 and M6 segments beside a partition's centre (11.5 mA and 7.4 mA), not
at the bumps.

To find which layers set the drop, OpenROAD's analyze_power_grid ran on the
routed top with the layer resistances that sign-off uses (0.401 ohm a square
on M7, M8 and M9), the partitions at 47.3 mW each, the bump pins as sources
and a default input activity of 0.2, and then with some layers' resistance
scaled. This is a diagnosis only and not sign-off's figure; at the stock
resistances it read 3.19%, against sign-off's 3.20%.

.. list-table::
   :header-rows: 1

   * - resistance scaled
     - worst drop
   * - none
     - 3.19%
   * - M7 and V6 by 0.5
     - 2.98%
   * - M8 and M9 by 0.526, M7, V6 and V7 by 0.68, V8 by 0.6
     - 2.14%
   * - M8 and M9 by 0.526, M7, V6 and V7 by 0.5, V8 by 0.6
     - 2.06%
   * - M8 and M9 by 0.5
     - 2.22%
   * - M8 and M9 by 0.4, M7, V6 and V7 by 0.6
     - 1.84%
   * - M8 and M9 by 0.33
     - 1.83%

M8 and M9 set most of the drop. The kit allows them at most 2.0 um wide
(MAXWIDTH), asks for 1.0 um of spacing beside straps of 1.0 um and wider, and
two cuts on any via into a strap of 1.805 um or wider. M7 allows only the
widths of its width table, 0.544 um at most, and more M7 pairs would take
tracks from the buses over the lower partitions and add via stacks in the
spine. The grid was therefore changed on M8 and M9 alone: 1.8 um straps,
VDD and VSS alternating every 3.125 um (eight pairs a bump pitch), in place of
1.6 um every 5 um. That is 0.556 times the resistance of the old straps, which
the table puts near 2.2%, still over 1.9%.

The same analysis on the new grid, on the top's global-route database, read
1.92%. Sign-off on the routed top (runs/upp_top_signoff_2.rst) read::

    fail drop/VSS: 2.003 % (at most 1.9), 12.6 mV at u_part3 (431.784, 80.217)
    fail drop/VDD: 2.0192 % (at most 1.9), 12.7 mV at u_part2 (431.784, 225.267)

.. list-table::
   :header-rows: 1

   * - grid
     - VDD drop
     - VSS drop
   * - M8 and M9 1.6 um every 5 um (runs/upp_top_signoff_1.rst)
     - 3.20%
     - 3.09%
   * - M8 and M9 1.8 um every 3.125 um (runs/upp_top_signoff_2.rst)
     - 2.02%
     - 2.00%

The top is still 0.12 points over its share. The worst nodes are again the
partitions' centres, where each partition's whole current is drawn at one
node. Straps of the kit's full 2.0 um (the table's 0.5 row) are the next step
on these layers; past that, the drop is the single node's spreading
resistance, which this grid cannot remove within the layers' width rules.
Not checked: whether the single node stands for the partition fairly. The
partition's own run spreads its current over its cells and reads 0.63%.
