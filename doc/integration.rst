Integration notes
=================

These notes are for the chip team that places ``upp_top`` and connects it to
the beamformer, the C-plane processor and the eCPRI framer.

Views
-----

``make`` builds the hand-off views of both levels under ``build/``: GDS, an
abstract LEF, one Liberty file per corner (SS, TT, FF, each written in an
OpenROAD session of its own), the final netlist, SPEF and the SDC of each
mode. The partition's views are also the ones the top is built with. Its
Liberty arcs are written from an SDC without a driving cell on the clock
port, because ``write_timing_model`` would otherwise count that driver into
every arc. The partition is built with hold budgets at its boundary: an input
may change 50 ps before the partition's mean clock arrival, and an output holds
25 ps after it, so its views ask that much less hold at the inputs and give that
much more clock-to-output than the partition's own paths would.

Clock and reset
---------------

``clk`` is the only clock. It is timed at 1.000 ns in functional mode and at
5.000 ns in shift mode. It enters at the south center and runs along the spine
to each partition's clock pin. The spine flops that talk to partitions are
balanced against the partitions' insertion delay, so the clock at the top pin
must come from a balanced source with no extra skew between the top's pins.

``rst_n`` is synchronous and active low. Hold it low for at least 16 cycles
with the clock running. The ready outputs fall within 8 cycles and rise within
8 cycles after ``rst_n`` rises. Words sent while ready is low are not taken.
The beamformer need not be reset with us, because the writer discards words
until the next ``bf_first``.

Port timing
-----------

.. list-table::
   :header-rows: 1

   * - ports
     - budget outside the top
   * - ``bf_*`` inputs
     - 400 ps input delay
   * - ``cp_*`` inputs, ``eg_ready``
     - 500 ps input delay
   * - ``eg_*``, ``bf_ready``, ``cp_ready``, ``cp_drop`` outputs
     - 450 ps output delay
   * - every port in shift mode
     - 50% of the period in, 45% out

Budgets count from the mean clock arrival at the top's registers. Every
input is registered in the spine next to its column, and every output is
driven from a flop there. Loads are 5 fF and drivers ``BUFx4_ASAP7_75t_R``.

Scan
----

Every flop is a scan flop (``SDFH``), so chains invert at each flop. There are
106 chains of at most 800 flops. Chain ``12p + k`` runs through chain ``k`` of
``u_part(p)`` unchanged, and chains 96 to 105 are the top's own. Inside a
partition each chain covers a horizontal band of flops and ends at the east
end of the band's southern row, near the scan ports at the east end of the
partition's south edge. Hold
``scan_en`` at 1 and ``rst_n`` at 1 while shifting. The clock gates take
``scan_en`` on their test enable, so every gated flop shifts.

Power
-----

The top is fed from an M9 bump array at a 50 um pitch with VDD and VSS
alternating. M8 and M9 carry power only. The static drop budget is 1.9% at
the top and 0.5% in each partition, at the peak workload's power (see the
specification, "Power and IR").

Traffic the design assumes
--------------------------

- The beamformer sends each layer's slots in order, layers at most one slot
  apart, and each PRB as three consecutive words in increasing PRB order.
- The C-plane processor sends descriptors no more than one slot ahead of
  their data, so that the reset value of ``AGE_LIMIT`` covers them.
- The framer parses messages by their section headers. A message's last
  word is zero-padded, and a section header never has a PRB count of zero.
