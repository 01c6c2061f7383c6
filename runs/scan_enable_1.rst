scan_en against its 2.5 ns bound
================================

``make scan-enable-timing`` (flow/common/scan_enable_timing.tcl) judges the
flow SDC's ``set_max_delay 2500 -from [get_ports scan_en]`` on a level's final
extraction at SS, TT and FF, one ``sta`` session a level and corner. The input
delay counts from the register nearest the registers' mean clock arrival. A
run fails where an endpoint misses the bound or has none, where ``scan_en``
misses the ``SE`` pin of a scan flop or clock gate, where a flop is not a scan
flop, where a driver on the ``scan_en`` tree or the clock network has no
extracted wires, or where an input is missing or a line cannot be read.

Each partition is judged alone, from its own pin. The top is read flat, with
every partition's netlist and SPEF, from the top's port to every ``SE`` pin
on the die, because the integration notes promise the bound from the chip's
only ``scan_en`` port: the partition's own bound counts from its pin with its
own 0.5 ns input delay, so two trees that each pass alone could still
overrun the shift budget together.

Results
-------

.. list-table::
   :header-rows: 1

   * - input
     - SS
     - TT
     - FF
   * - partition final database of runs/upp_part_route_4.rst, own bound
       (clock gates / flops)
     - +775.2 / +958.8 ps
     - +1,117.1 / +1,211.5 ps
     - +1,286.2 / +1,345.8 ps
   * - top read flat, a trial built to its clock tree from the partition's
       placed views, wires estimated from placement, with the partition's
       final netlist and SPEF
     - +132.1 ps (``u_part7/u_compact.u_unit_gate.u_icg/SE``)
     - +551.2 ps
     - +792.9 ps

The partition's runs reached 8,212 of 8,212 scan flops and 98 of 98 clock
gates with no driver lacking wires. The top trial reached 72,156 scan flops
and 825 clock gates; the top's own tree ends at 6,509 pins (6,460 flops, 41
clock gates and the eight partitions' pins). The 6,221 pins that the
integration notes gave before were the ends of the top's tree at its second
placement (runs/upp_top_place_2.rst) and never counted the partitions'
flops. A partition run takes about 40 s for three corners, a flat top run
about 5 minutes.

Before the trial top's nets were renamed apart for its extraction, the check
failed with ``FAIL 356 drivers on the clock and scan_en trees without
extracted wires (clock_feed_0_0/Y, ...)`` and read -14.2 ps flat, a figure
from the unannotated clock feeds; with the nets renamed it read +132.1 ps.

Not run
-------

The check has not run on a final top database: the top trial was built to
its clock tree from the working tree at 0ab0b83, with estimated wires. Hold
from ``scan_en`` to the ``SE`` pins is judged nowhere. Flat timing's 0.1%
annotation threshold passed the trial with the 45 clock feeds among 356
unannotated nets; it has no clock-network annotation test of its own.
