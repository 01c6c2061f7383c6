Top clock feeds along the channels and clock nets on M5 to M7 (trial)
======================================================================

The second routed top (runs/upp_top_signoff_2.rst) missed hold at FF by up to
134.6 ps on 3,324 endpoints, most of them at the partitions' inputs, and setup
by 238.6 ps on the scan outputs of ``u_part6`` and ``u_part7``. Both trace back
to the clock feeds into the partitions. This record covers a trial of the tree
and global route with the fixes below, taken from the second run's placed
database with the same partition views (build/upp_top_trial2, 4 threads). It is
a trial: the top is not routed from it, and the next full run also takes the
partition's new views.

Cause
-----

At FF the second top clocked ``u_part6/clk`` at 410 ps, while the spine
registers on its port paths came at about 495 ps, so the partition's own
registers (346 ps of insertion in its fast view) came about 260 ps after the
spine's. The feed of that pair had eight stages whose wire delays reached 97 ps
at FF. Its stage nets ran up to 184 um for a 60 um spacing, 143 um of one of
them on M2 and M3 (46 and 36 ohm/um against M5's 19, which the tree step
estimates with). The cause was the feed's path: the repeaters stepped along x
at the height of the tree's root, which lies inside the lower partitions
(y = 92.6 um), so the legalizer put them alternately in the spine and in the
channels between partitions. A probe of the second run's database (not
committed) read the clock pins at 594 ps at SS with placement estimates after
legal placement, against the 499 ps that the tree step printed before it.

Fixes
-----

- The feed's repeaters now stand every 60 um along an L: up the channel at the
  root's x to the pins' height, then along the spine (``post_cts.tcl``).
- Clock nets route on M5 to M7 (``pre_global_route.tcl``,
  ``TOP_MIN_CLOCK_ROUTING_LAYER``).

Results
-------

Flow figures, SS and FF in one session. Hold is not repaired on the global
routes in either run.

.. list-table::
   :header-rows: 1

   * - figure
     - second run
     - trial
   * - partition clock pins at SS, tree step's estimate
     - 461 to 500 ps
     - 456 to 498 ps
   * - partition clock pins at SS, global routes
     - 505 to 616 ps
     - 484 to 536 ps
   * - hold buffers after the tree
     - 2,111
     - 2,138
   * - setup after the tree
     - -59.5 ps
     - -59.7 ps
   * - global route overflow, wire
     - 0
     - 0, 701,147 um (M7 9.0% used)
   * - setup on the global routes, after repair
     - -184.0 ps (scan outputs)
     - -48.1 ps (``u_cp_steer`` column 0), scan outputs -34.9 ps
   * - hold on the global routes, not repaired
     - -135.5 ps; 4,516 endpoints at FF with a 10 ps margin, most at partition
       inputs
     - -62.6 ps; 733 endpoints at SS and 1,928 at FF, 2 of them at partition
       pins (worst -0.7 ps)

The worst hold endpoints on the trial's global routes are inside the spine
(``u_cp_steer.word_valid_q`` -62.6 ps, ``u_bf_skid5.in_ready`` -52.3 ps) and
the skid registers of ``u_bf_skid7`` (about -40 ps), not the partitions' pins.
Hold repair on the global routes therefore comes back, with a 10 ps margin
(``TOP_GRT_HOLD_MARGIN_PS``); the repair after the tree keeps none.

Not done here
-------------

The trial was not routed, and its feeds still read 28 to 38 ps later on the
global routes than the tree step's estimate. The partition's boundary hold
budgets and its scan chains that end near their ports come with its next views
and are not in this trial.
