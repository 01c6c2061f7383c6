upp_top on the packer change's partition: detailed route and ECO
=================================================================

``make top-eco`` on 8 threads at 047fe9b, from an empty top build folder. The
stages up to detailed routing read the committed partition views of c014f28
(``TOP_IMPL_PART_VIEWS``, whose pins and outline equal the present views'),
and the ECO read the present partition's views (``PART_VIEWS`` is
build/upp_part, the layout of runs/upp_part_route_4.rst). Figures are the
flow's own, from its logs; no sign-off run was made on this top.

Global route and detailed route
-------------------------------

Global route: no overflow on any layer (9.72% of resources used), 696,322 um;
setup -23.85 ps and hold -34.60 ps at the flow's two corners; port skew 159.0
ps at SS (37 of 3,905 port registers over 50 ps) and 130.8 ps at FF. The stage
took 83 minutes, most of it in repair.

The detailed router's violations after each iteration::

    9628 1462 1166 108 14 12 12 4 4 3 3 2 2 2 2 2 0

It reached 0 in its 17th iteration, in 2 h 1 min at a peak of 26.9 GB:
682,488 um of wire and 304,254 vias.

ECO
---

On the routed database's extraction, with the present partition views:
setup -103.27 ps (TNS -1,916.5 ps), hold -51.99 ps, port skew 125.2 ps at SS
(194 registers over 50 ps) and 99.5 ps at FF (165 over).

The partition pairs' clock feeds (``flow/upp_top/eco_feeds.tcl``)::

    [INFO FLW-9691] partitions u_part0 u_part1: hold into -17.7, out of 77.5 at FF; setup into 74.1, out of -103.3 at SS; 4 stages earlier, -18.7 ps worst after
    [INFO FLW-9691] partitions u_part2 u_part3: hold into 28.5, out of 29.6 at FF; setup into 52.2, out of -33.2 at SS; 2 stages earlier, 3.2 ps worst after
    [INFO FLW-9691] partitions u_part4 u_part5: hold into -13.2, out of 52.0 at FF; setup into 39.2, out of -84.0 at SS; 3 stages earlier, -30.4 ps worst after
    [INFO FLW-9691] partitions u_part6 u_part7: hold into -7.5, out of 80.8 at FF; setup into 63.2, out of -67.7 at SS; 3 stages earlier, -6.4 ps worst after

Setup out of the partitions at SS is 40 ps worse than on the earlier
partition (-103.3 against -63.1 for u_part0 and u_part1, runs/upp_top_eco_5.rst):
the new partition's Liberty view gives clock-to-output up to 47 ps later and a
clock tree path up to 23 ps longer at SS than the views of c014f28.

After the clock re-feeds, the repairs (406 hold buffers, 1,162 buffers for
slew, 48 repeaters on output port nets; 3,361 cells added and 155 resized)
and before routing: setup -61.19 ps (TNS -250.6 ps), hold +6.00 ps. The
router took 6,263 nets again and reached 0 violations in its 23rd iteration
(10413 1580 1347 106 23 ... 1 0), 704,709 um. The stage ran from 10:44 to
12:46 by its logs.

Port skew: not mended
---------------------

The ECO left port skew at 104.9 ps at SS (181 registers over 50 ps) and 72.0
ps at FF (142 over). By the ECO's own list (FLW-9656):

- the 142 registers ``u_bf_skid3.out_data[*]`` are clocked on the sixteen
  leaves of one clock gate's tree (net ``_02588_``), 100.9 to 104.9 ps after
  the registers' mean at SS;
- 179 registers ``u_cp_steer.g_pin_copy[*].word_q[*]`` on the leaves of
  another gate's tree (``_06421_``) are 45.4 ps after the mean on average and
  51.2 ps at worst.

The re-feed of late leaves (``flow/upp_top/eco_clock.tcl``) looks for an
earlier clock point only on the nets above a leaf up to the first cell that is
no buffer, here the clock gate, and found none for the sixteen leaf buffers of
``_02588_`` ("No clock point early enough"). So the skid's gated branch is late
as a whole from the gate down.

One path read on the ECO's database with placement-estimated wires (not its
extraction), at SS, ``report_checks -through`` the clock pin of
``u_bf_skid3.out_data[126]`` and of ``u_bf_skid2.out_data[126]`` for
comparison:

.. list-table::
   :header-rows: 1

   * - point
     - ``u_bf_skid3``
     - ``u_bf_skid2``
   * - register tree leaf ahead of the clock gate
     - ``clkbuf_leaf_6_clk``, 853.0 ps (59.0 fF)
     - ``clkbuf_leaf_1_clk`` and ``wire4014``, 920.3 ps
   * - clock gate output (ICGx1)
     - 1,008.9 ps (155.9 ps from the leaf's output, the wire to the gate included)
     - 949.0 ps (28.6 ps from ``wire4014``)
   * - register clock pin, after three buffers
     - 1,126.2 ps
     - 1,054.3 ps

So the stage from the leaf to the skid's gate is slow on that database: 156 ps
against 29 ps for the same gate in the neighbouring skid, whose leaf drives it
through a repeater; the leaf ahead of ``u_bf_skid3``'s gate carries 59 fF.
Whether the wire to the gate or the gate's own delay dominates has not been
read, nor has the path on the extraction. A re-feed that reaches above the
gate, or a stronger gate, is the likely mend; neither has been tried.

Not run
-------

The touch-up ECO, the clock swaps, the final stage, the views, the power
report, sign-off, flat timing and scan-enable-timing on this top.
