upp_part run 2: detailed route, GDS, views and sign-off
=======================================================

Run 2 of the partition (runs/upp_part_grt_2.rst) went on from its global route
with ``make part-route``, ``make part-final part-views`` and then ``signoff run
signoff/upp_part.toml -j 8 --record`` (SIGNOFF FAIL, see below), all on 8
threads.

Detailed route
--------------

1 h 28 min, peak 25.4 GB, 0 violations after the eighth iteration (24,401,
5,595, 4,116, 180, 11, 6, 6, 0), 410,506 um of wire and 655,236 vias. The
flow's final report, SS and FF in one session: setup -8.1 ps, hold -28.7 ps,
setup TNS -26.1 ps.

Views
-----

Each Liberty view was written in an OpenROAD session of its own. Against the
first partition's views (first value of each table, the smallest load):

.. list-table::
   :header-rows: 1

   * - figure
     - run 1
     - run 2
   * - insertion delay (``max_clock_tree_path``), SS and FF
     - 566.0 and 345.8 ps
     - 558.6 and 340.3 ps
   * - largest input hold arc, SS and FF
     - 391.6 and 237.9 ps
     - 316.6 and 187.1 ps
   * - clock to ``scan_out``, SS
     - 674.3 to 817.9 ps
     - 601.0 to 677.4 ps
   * - clock to ``eg_data``, SS
     - 591.5 to 644.0 ps
     - 589.1 to 634.2 ps

The abstract LEF has the same pins as run 1's; its obstructions end at
y = 136.634 um in place of 136.751 um.

Sign-off
--------

SIGNOFF FAIL: 25 checks pass; ``ir`` fails only because the pending row for
drop had nothing left to cover (the row has since been removed); ``slack``
and ``clocks`` are open.

.. list-table::
   :header-rows: 1

   * - figure
     - run 1 (runs/upp_part_signoff_2.rst)
     - run 2
   * - setup, SS
     - +27.4 ps
     - -12.0 ps, 7 endpoints (``bf_data`` into ``skid_word``)
   * - hold, SS, TT, FF
     - -7.9, -20.3, -29.2 ps (175 endpoints at FF)
     - -10.0, -20.5, -28.7 ps (3, 40 and 154 endpoints)
   * - clock slew at TT (limit 60 ps)
     - 77.1 ps on 6 pins
     - 70.6 ps on 3 pins, worst ``u_writer.cur_half``
   * - port skew at SS (limit 50 ps)
     - 51.5 ps
     - 21.5 ps, passes
   * - static drop, VDD and VSS (limit 0.5%)
     - 0.63% and 0.52%
     - 0.42% and 0.41%, passes (worst VDD node at ``place7042``)
   * - power at SS, peak workload
     - 47.34 mW
     - 47.59 mW
   * - DRC, LVS
     - pass
     - pass
   * - mutants caught
     - 28 of 30, 17 of 20 control
     - 28 of 30 (93.3%), 17 of 20 (85%)

The setup miss comes from the input hold budget: the path from ``bf_data[94]``
to ``skid_word[244]`` runs through ten hold buffers (about 390 ps at SS) that
the 50 ps budget asks at FF. The hold misses are the first run's: the
``u_writer.a_data`` registers into the mouth registers, whose clock branches
were 37 ps apart at SS on the global routes.

Own checks on the final database
--------------------------------

- ``make layout-check-part``: all items pass; SLVT 18.2% of cells, 98.0% of
  registers behind clock gates, utilization 52.88%, die 2.000:1.
- ``make scan-sim-part``: PASS, 12 chains of 683 to 684 flops, 1,384 shift
  cycles.
- ``make power-report-part`` (SS, SPEF, SRAMs estimated): PASS; idle cells
  14.0% of burst cells, quarter load 28.9% of burst; burst 30.4 mW, peak
  47.3 mW, idle 4.3 mW, quarter 8.8 mW.

Open
----

Hold at every corner and the seven setup endpoints, and the clock slew on
three pins, are left to the ECO on the routed database (``make part-eco``).
