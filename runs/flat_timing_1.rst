Flat timing across both levels, first run on final layouts
==========================================================

``make flat-timing`` (``flow/common/flat_timing.tcl``): OpenSTA reads the
top's final netlist with the partition's final netlist in place of its
views, the top's SPEF and the partition's SPEF once for each of the eight
copies (``read_spef -path u_partN``), and the top's sign-off SDC of each mode
with the SRAM derate that the partition's own constraints carry. One session
a corner and mode; the four ran two at a time (about 9 GB each).

Every loaded driver was annotated (513,685 drivers; 5,483 without a load are
left out).

.. list-table::
   :header-rows: 1

   * - corner, mode
     - setup WNS
     - setup TNS, endpoints
     - hold WNS
     - hold TNS, endpoints
   * - SS, func
     - -294.5 ps
     - -15.64 ns, 280
     - -61.7 ps
     - -39.2 ns, 1,662
   * - FF, func
     - met
     - 
     - -94.0 ps
     - -165.4 ns, 5,134
   * - SS, shift
     - met
     - 
     - -61.7 ps
     - -39.2 ns, 1,662
   * - FF, shift
     - met
     - 
     - -94.0 ps
     - -165.4 ns, 5,134

Clock arrival, late and rising::

    flat_timing: SS func clock arrival at top registers: min 841.5 mean 910.7 max 986.3 (6172 pins)
    flat_timing: SS func clock arrival at partition clock entries: min 438.1 mean 510.5 max 556.2 (16 pins)
    flat_timing: SS func clock arrival at partition registers: min 877.3 mean 1028.1 max 1146.3 (65704 pins)
    flat_timing: FF func clock arrival at top registers: min 525.2 mean 577.5 max 638.2 (6172 pins)
    flat_timing: FF func clock arrival at partition registers: min 525.6 mean 648.3 max 737.6 (65704 pins)

Reading
-------

- The partitions' registers are clocked 117 ps after the top's registers on
  average at SS and 71 ps at FF. The top's feeds balance the worst hold path
  on each side of the partition pins (runs/upp_top_cts_2.rst), not the
  means.
- The worst hold endpoints inside the partitions are the registers at their
  input pins: ``u_part1/rst_pin_q`` (-94.0 ps at FF) and ``u_part0/skid_word``
  bits (-91.6 ps). These are the top-to-partition paths that sign-off at the
  top also reports as hold misses (runs/upp_top_signoff_1.rst); no hold was
  repaired at the top after its clock tree.
- Setup at SS is worst at ``u_bf_skid3.skid_q[61]``, -294.5 ps, where the top's
  sign-off reads -184.5 ps. The port budgets here count from the mean arrival
  over every register that the flat read sees, the partitions' included,
  which is about 110 ps later than the top's own mean; sign-off reads the
  partitions as blocks and counts the top's registers only. Port-path figures
  in this table are therefore not comparable with sign-off's.
- Both modes give the same hold figures: the worst endpoints are data pins
  whose paths do not change with the scan enable.

Not done
--------

The flat read does not separate port paths from register-to-register paths
in its summary, and it does not time the partitions' internal paths against
their own registers' mean. Both are wanted before this check can be held to a
bar.
