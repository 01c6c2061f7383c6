Both levels from an empty build folder, with the touch-up's kept cells changed
==============================================================================

At 695a88f, ``make signoff`` stopped in the top's touch-up: its hold repair
ended with RSZ-3006 on ``scan_en_tree_0_135_net``, one of the scan enable
tree's leaves, which drive the scan flops' SE and the clock gates' SE. The
touch-up had set every buffer and every clock gate on the clock nets and
``scan_en`` not to be touched. It now keeps the buffers only
(``eco_kept_buffers`` in flow/common/eco_nets.tcl), and finds each kept or
padded cell by its own name (``eco_get_cells``). This record holds the runs
made at c9d4f79 and bb61b19, which carry those changes.

The machine that held the build folder of runs/upp_top_build_1.rst was
replaced, and the folder with it, so both levels were built again by
``make`` from the committed files, on 8 threads each. ``make part-views``
and the top's stages ran side by side; ``make top-route`` waited for the
partition's detailed route, since the two routers peak near 25 and 36 GB
and the machine has 47 GB. This machine ran slower than the last: the
partition's router took 37 minutes for its first iteration alone.

The partition
-------------

``make part-views`` started at 13:36. The flow's stages read as they did on
the last build: global route 515,311 um and slack +0.19 ps setup and
-2.05 ps hold at its end, and the detailed router read 24,247, 5,070,
4,281, 182, 21, 1, 1 and 0 violations, the counts of the last build, but in
2 h 51 min (peak 24.6 GB) against 1 h 16 min there. The partition's ECO was
stopped once ten minutes in, along with the top's route (below), and ran
again from the routed database; its router read 326, 40, 37, 10, 10 and 0.
The final stage read setup +1.52 ps, hold +5.91 ps, and port skew 23.8 ps at
SS and 16.3 ps at FF with none of 541 port registers over 50 ps, and
``make part-views`` ended at 18:47. The six text views that it wrote are
byte for byte the committed views/upp_part files (``cmp``).

``make signoff-part THREADS=8 POWER_THREADS=8`` then ran the power report
(burst: cells 19.451 mW, SRAMs 11.133 mW) and ``signoff run
signoff/upp_part.toml -j 8``, without ``--record``, which read SIGNOFF PASS
upp_part: 30 passed; not applicable: frozen, antenna, levels, faults. It
ended at 19:27 with exit 0. Its figures equal the recorded ones in
runs/signoff.csv: setup +1.7 ps, hold +5.9 ps, 415,660 um, 47.846 mW.

The top to global route
-----------------------

``make top-grt`` ran from 13:36 to 15:22. Its figures equal those of
runs/upp_top_build_1.rst: global route without overflow, 694,415 um; the
repair (16 setup endpoints, 2,623 hold endpoints, 414 hold buffers, 85
buffers for slew) took 4,404 s, against 3,768 s there; setup +3.67 ps, hold
-16.90 ps, and port skew 116.8 ps at SS (40 of 3,907 port registers over 50
ps) and 84.0 ps at FF.

The touch-up's kept cells on the top's database
-----------------------------------------------

No touch-up ran on this build. To see the kept cells on the real top
before then, an OpenROAD probe outside the flow loaded the top's global
route database (``5_1_grt.odb``), took the clock and scan enable nets as the
touch-up does (1,156 nets), set them and the kept cells not to be touched,
barred the flow's DONT_USE_CELLS, and ran ``repair_timing -hold -hold_margin
10 -setup_margin 30``: once with the present kept cells (1,119 buffers), once
with 695a88f's (the same buffers and the 41 clock gates on those nets).

- On placement estimates, which read hold at -114.7 ps: with the gates kept,
  the repair found 2,762 endpoints and stopped with RSZ-3015 and RSZ-3009 on
  ``_20351_/Y``, a NOR2 whose net ``u_eg_merge1.main_load`` drives clock
  gate ``_21666_``'s ENA and one buffer. With the buffers alone it ran on
  and stopped with RSZ-0060 (buffer limit) after 8,493 hold buffers, at
  -37.1 ps; that stop is the estimates', which read 98 ps worse than the
  global route's.
- On the global route's parasitics (hold -18.19 ps), both found 140
  endpoints, put in 171 hold buffers and ended at +10.02 ps, with no stop.

On these runs, keeping the gates stopped hold repair where a hold path
ended on a gate's pin whose net had other loads too, ENA as well as SE; the
probe met none on the global route's parasitics. The error in
``make signoff`` came on the ECO's extracted database, which this build
did not reach.

The same probe showed that ``get_cells`` on the list of kept names missed
44 of the 1,119 buffers, each a name with an escaped bracket such as
``clkbuf_0_u_cp_steer.column_clk\[2\]``, with only a warning (STA-0349);
``eco_get_cells`` looks the names up one at a time and stops on a name that
it does not find.

``make flow-tests`` (tests/flow/kept_cells.tcl) passed on both modes at
bb61b19: with the kept buffers, one of them named ``clock_buffer[0]``, hold
repair took the toy from -90.8 ps to +5.6 ps, every kept cell was set not
to be touched, the gate kept its master and every kept net its pins; with
the gate kept too, hold repair stopped with RSZ-3009. With
``eco_kept_buffers`` made to return the gates too, the first mode failed
four checks; with ``eco_get_cells`` made to call ``get_cells`` on the list,
it failed the check on ``clock_buffer[0]`` with the same warning.

Detailed route and after
------------------------

``make top-route`` started at 17:39, once the partition's router had ended.
At this machine's pace (the partition's router took 2.2 times as long as on
the last build, where the top's took 1 h 44 min) it would have needed
about 3 h 50 min, more than was left before this build had to stop, so it
was stopped at 17:49 and the partition's stages got the cores. The top's
ECO, touch-up, final stage, views, power report and sign-off, and the
project's checks of the top, did not run; ``make top-route`` is the next
step, on the global-route database that this build wrote if the build
folder is kept.
