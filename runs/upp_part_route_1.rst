upp_part detailed route, run 1
==============================

Detailed routing (``make part-route``) started from the run-2 global route with
zero overflow and routed M2 to M6 on 8 threads. It reached zero violations in the
tenth iteration::

    [INFO DRT-0199]   Number of violations = 23722.     iteration 0
    [INFO DRT-0199]   Number of violations = 5062.      iteration 1
    [INFO DRT-0199]   Number of violations = 3936.      iteration 2
    [INFO DRT-0199]   Number of violations = 239.       iteration 3
    ...
    [INFO DRT-0199]   Number of violations = 0.         iteration 9 (stubborn tiles)

The first pass left most of its markers on M2 (end-of-line keep-out, spacing and
shorts), where the pins of 8,200 hold buffers and 8,205 scan flops crowd the
rows. Iterations 1 and 2 removed them only slowly, 5,062 to 3,936, and the run
was watched but not stopped because the count kept falling. Iteration 3, which
changes the rip-up strategy, cut it to 239.

.. list-table::
   :header-rows: 1

   * - figure
     - value
   * - violations
     - 0
   * - wire length
     - 409,007 um (M2 91,576, M3 147,580, M4 83,395, M5 30,924, M6 55,723 um after iteration 1)
   * - vias
     - 649,709
   * - filler and decap cells
     - 94,512
   * - elapsed time
     - 1 h 51 min (iterations 0 to 2 took 72 min while the machine ran at a load of 15 to 23)
   * - peak memory
     - 25.1 GB

Timing is not judged at this stage; the final report extracts parasitics.
