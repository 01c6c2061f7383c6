Top: detailed route, GDS and views on the routed partition
==========================================================

This run continues the clock tree and global route of runs/upp_top_cts_2.rst
(views of the routed partition, own partition clock feeds, chains ordered by
clock arrival) through detailed routing, the final stage, the GDS and the
top's hand-off views, on 8 threads.

Detailed route
--------------

The router's figures (``5_2_route.log``), violations after each iteration::

    iteration   0     1    2   3   4   5   6   7 to 20   21 to 33   34
    violations  8,274 871  659 49  27  24  24  2         1          0

    Total wire length = 682320 um.
    Elapsed time: 1:28:47[h:]min:sec. CPU time: user 33678.07 sys 2983.79 (688%). Peak memory: 32897448KB.

Iteration 0 took 27 minutes and each of the next three about 25; the last
violation cleared in iteration 34. Peak memory was 33 GB, which leaves room
for one more job of about 10 GB on this machine.

Final stage
-----------

Two faults stopped the final stage and were fixed in its inputs:

- The GDS merge stopped on the partition's SRAMs, which have no layout in the
  kit (``[ERROR] LEF Cell 'fakeram_256x128' has no matching GDS/OAS cell``).
  The top's ``GDS_ALLOW_EMPTY`` now names ``fakeram.*``, as the partition's
  own merge does (``flow/upp_top/config.mk``).
- Sign-off could not read the netlist: ``ERROR: Cannot add cell
  `\clock_feed_0_0' because a signal with the same name was already created``.
  The partition feeds and the scan enable tree name each net after its
  driver, and Verilog has one name space for wires and cells. The final
  stage now renames such nets with the suffix ``_net`` before it writes the
  netlist (``flow/upp_top/pre_final_report.tcl``)::

      [INFO FLW-9620] 338 nets renamed apart from instances of the same name.

The flow's final report (SS and FF in one session, extracted parasitics)
reads setup -178.1 ps and TNS -4.46 ns. The worst path comes in at
``bf_data[445]``: its port buffer ``input451`` (BUFx2) drives 71.7 fF across
the column to a hold buffer, with 593 ps of slew and 189 ps of wire delay::

         2   71.68  592.78  151.93 1507.33 ^ input451/Y (BUFx2_ASAP7_75t_R)
                   771.39  189.21 1696.54 ^ hold7028/A (BUFx2_ASAP7_75t_R)

Hold was not repaired after the clock tree's repair, so the routed top keeps
the hold misses that global routing showed (-68 ps there).

The layout picture (``make top-image``; M2 to M7, without the M8 and M9
supply straps) is ``upp_top_layout.png`` beside this record.

Sign-off, flat timing and the own checks on this layout are in
runs/upp_top_signoff_1.rst and runs/flat_timing_1.rst.

Diagnosis
---------

A probe on the clock-tree database (``report_check_types -max_slew
-max_capacitance`` with placement-estimated wires, in a scratch script that
was not committed) already finds 231 violators, among them::

    u_cp_steer.part_valid[0]$_SDFF_PN0_/D  320.00  987.29 -667.29 (VIOLATED)
    scan_out_102_buffer/A                 320.00  619.81 -299.81 (VIOLATED)
    clock_feed_0_0/A                      320.00  555.78 -235.78 (VIOLATED)

So the slew misses come from the top's own clock-tree hook
(``flow/upp_top/post_cts.tcl``), which adds the partition feeds, the spine
delay stages and the restitched scan chains after the flow's last design
repair and before its timing repair, and repairs no slew or capacitance
after them. The next run puts ``repair_design`` after those edits, repairs
again on global-route parasitics before detailed routing, and then repairs
hold, which is left unrepaired on these wires.
