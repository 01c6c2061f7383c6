Top detailed route and GDS, with the new grid and the clock trims
=================================================================

The top of runs/upp_top_cts_4.rst (M8 and M9 grid of runs/upp_top_ir_1.rst,
clock trims, setup repair on the global routes), on the partition's views from
runs/upp_part_signoff_2.rst, routed on 8 threads::

    [INFO DRT-0199]   Number of violations = 8382.
    ...
    [INFO DRT-0199]   Number of violations = 0.
    Total wire length = 654451 um.
    Elapsed time: 1:18:57[h:]min:sec. ... Peak memory: 30865800KB.

.. list-table::
   :header-rows: 1

   * - run
     - first iteration
     - wire
     - time
     - flow's final setup
   * - runs/upp_top_route_2.rst
     - 8,274
     - 682,320 um
     - 88 min
     - -178 ps
   * - this run
     - 8,382
     - 654,451 um
     - 79 min
     - -227.5 ps, TNS -6.66 ns

The final stage merged the partition's GDS and wrote the hand-off views
(runs/upp_top_layout.png shows M2 to M7).

How this run was made
---------------------

The stages up to the tree ran through ``make top-grt``. After the tree, the
hook ``pre_global_route.tcl`` was changed (setup alone repaired on the global
routes, runs/upp_top_cts_4.rst) and an unused variable and its comment were
taken out of ``config.mk``. Since ``config.mk`` is an input of every stage's
stamp, global route, detailed route, the final stage and the views were run
through the flow's own targets (``do-grt``, ``do-5_2_route`` and on, ``do-finish``,
``do-gds``) and the view scripts directly, and the stamps were written
afterwards. A clean ``make`` rebuilds every stage from the committed files.
