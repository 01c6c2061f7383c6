scan_en against its 2.5 ns bound, on both final databases
=========================================================

``make scan-enable-timing`` (flow/common/scan_enable_timing.tcl, as in
runs/scan_enable_1.rst) on the partition's final database of
runs/upp_part_route_4.rst and on the top's final database after the
touch-up's third round (runs/upp_top_touchup_5.rst), the top read flat with
every partition's netlist and SPEF. All six runs pass.

.. list-table::
   :header-rows: 1

   * - input
     - SS
     - TT
     - FF
   * - partition alone, own bound (clock gates / flops)
     - +775.2 / +958.8 ps
     - +1,117.1 / +1,211.5 ps
     - +1,286.2 / +1,345.8 ps
   * - top read flat, the top's own pins (clock gates / flops)
     - +871.6 / +1,050.0 ps
     - +1,114.0 / +1,237.6 ps
     - +1,263.7 / +1,357.0 ps
   * - top read flat, pins inside the partitions (clock gates / flops)
     - +202.3 / +382.2 ps (``u_part0/u_compact.u_unit_gate.u_icg/SE``)
     - +651.2 / +745.6 ps
     - +897.0 / +956.5 ps

Every run reached all its pins: 8,212 scan flops and 98 clock gates in the
partition, and 72,156 scan flops and 825 clock gates on the top, with 2,169
drivers on the top's ``scan_en`` tree and no driver on the clock or
``scan_en`` trees without extracted wires. The top's own tree ends at 6,509
pins (6,460 scan flops, 41 clock gates and the eight partitions' pins). At
SS the top's input delays count from ``u_bf_skid0.out_data[24]``'s clock pin
(the registers' mean arrival 835.9 ps).

Not run
-------

Hold from ``scan_en`` to the ``SE`` pins is judged nowhere.
