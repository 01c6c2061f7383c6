Top IR drop: 2.0 um upper straps and twice the M7 pairs (estimate)
==================================================================

Sign-off read 2.02% on VDD and 2.00% on VSS on the second routed top
(runs/upp_top_signoff_2.rst), against the top's 1.9%. The analysis of
runs/upp_top_ir_1.rst (OpenROAD's analyze_power_grid with sign-off's layer
resistances, the partitions at 47.3 mW each, the bump pins as sources and an
input activity of 0.2; a diagnosis only, not sign-off's figure) was run again
on the second top's global-route database, each time with the power grid taken
up and built again by the flow's own grid script with the settings below, and
the bump pins made again on the new M9 straps. The script is not committed.

.. list-table::
   :header-rows: 1

   * - M7 pairs a column
     - M8 and M9 straps
     - VDD drop, estimate
   * - 24
     - 1.8 um, eight pairs a bump pitch
     - 1.92% (sign-off on the routed top: 2.02%)
   * - 48
     - 1.8 um
     - 1.80%
   * - 24
     - 2.0 um
     - 1.80%
   * - 48
     - 2.0 um
     - 1.71%

On this grid the estimate read 0.10 points under sign-off, so the last row
stands for about 1.8% at sign-off. The next run takes it:

- M8 and M9 straps of 2.0 um, the kit's widest (MAXWIDTH 2.0), still eight
  pairs a bump pitch, so they stand 1.125 um apart against the 1.0 um that the
  kit asks between wide shapes on these layers. Nine pairs would stand 0.78 um
  apart.
- 48 M7 pairs a column in place of 24, 5.96 um apart. The trial's global routes
  used 9.0% of M7 (runs/upp_top_cts_5.rst), so the buses over the lower
  partitions keep room.

Not checked here: drc on the new grid, and sign-off's own figure, which needs
the routed top.
