upp_top ECO, seventh attempt: the feeds balanced and the clock wires kept inside the ECO
========================================================================================

``make top-eco`` on 8 threads on v6's routed database (runs/upp_top_route_4.rst)
with the signed-off partition's views, then ``make top-final``. Sign-off
figures are from ``signoff run --only ...`` on the final database (runs
``upp_top_G`` and ``upp_top_G_drc``, then ``upp_top_Gb`` and ``upp_top_Gp``), against the sixth
attempt's (runs/upp_top_eco_4.rst, runs ``upp_top_F`` and ``upp_top_e6b``).

What changed
------------

The sixth attempt's hold misses at the partitions' pins and most of its scan
output misses had one cause: the first partition pair's clock came about 64 ps
late at FF against its data (runs/upp_top_eco_4.rst). The ECO had not seen it,
for two reasons, and this attempt removes both.

* The ECO read the routed database's parasitics without the nets named like
  their driving buffer, which OpenSTA leaves unannotated: the partitions' clock
  feeds and the scan enable tree (runs/upp_top_eco_3.rst). The ECO's own
  extraction (``flow/upp_top/eco_extract.tcl``) and the ECO now rename those
  350 nets alike before the SPEF is written and read, and the ECO renames the
  nets of its clock re-feeds before it writes their global-route parasitics.
* The route dropped every wire, clock nets too, and started from the guides,
  so every clock net came out of a new route. Now the clock and scan enable
  nets that the ECO does not change keep their wires
  (``TOP_ECO_ROUTE_FRESH = 2``, ``flow/common/eco_route.tcl``), so their delays
  are the ones that the repairs timed. A net with a pin that loses its access
  point still loses its wire.

With the feeds timed on their wires, the feed balance moved into the ECO
(``flow/upp_top/eco_feeds.tcl``). It reads the four worst slacks at each pair's
pins on the extraction, before any change, and picks the number of stacked
BUFx12 stages that each pair moves earlier, with 23.2 ps a stage at SS and
13.2 ps at FF as before. The spine's stages now stand behind its first buffer
(``wire4010``), whose loads move to the last stage, so that the root net from
the clock port to the four feeds keeps its pins and its wires; the stand-alone
feed stage after the ECO, whose routing never finished, is gone. On v6's
routed database:

.. code-block:: text

    [INFO FLW-9691] partitions u_part0 u_part1: hold into -19.7, out of 81.0 at FF; setup into 78.6, out of -63.1 at SS; 3 stages earlier, 6.5 ps worst after
    [INFO FLW-9691] partitions u_part2 u_part3: hold into 39.1, out of 23.5 at FF; setup into 23.7, out of 16.9 at SS; 0 stages earlier, 16.9 ps worst after
    [INFO FLW-9691] partitions u_part4 u_part5: hold into 2.5, out of 38.6 at FF; setup into 50.6, out of -62.7 at SS; 2 stages earlier, -16.3 ps worst after
    [INFO FLW-9691] partitions u_part6 u_part7: hold into 2.5, out of 60.2 at FF; setup into 53.0, out of -49.8 at SS; 2 stages earlier, -3.4 ps worst after
    [INFO FLW-9693] 3 stages behind the spine's first buffer (wire4010), 8 in all.

The worst setup out of the first pair is a scan output (``scan_out[10]``,
-63.1 ps), of the kind that the ECO's repeaters mend afterwards; v6's wires
give fewer stages than the sixth attempt's final database did (5, 0, 2 and 3
there).

Two repair settings changed as well:

* Setup repair aims at +15 ps (``TOP_ECO_SETUP_REPAIR_MARGIN_PS``), since
  ``cp_data[0]`` into the far pin register copy read met in the ECO and
  -17.5 ps after the route. Hold repair keeps a setup margin of 0.
* The second design repair, after hold repair, aims 20% under the slew and
  capacitance limits (``TOP_ECO_SLEW_MARGIN``): the sixth attempt's route left
  68 pins up to 25% over. A hold repair pass now follows the repeaters.

A first run had the slew margin on both design repairs. Its first pass
buffered 830 nets in place of 233, and the repeaters after hold repair took
the worst hold from +6.0 to -9.0 ps. It was stopped before routing; the margin
stays on the second pass only, and hold repair runs again last. In both runs
setup repair ended at -29.0 ps on ``eg_ready[1]`` into ``_21671_/ENA``, a
merge's main clock gate.

ECO run
-------

Before routing the ECO read setup -29.0 ps (``eg_ready[1]`` into
``_21671_/ENA``, 2 endpoints), hold +6.0 ps, and port skew 54.2 ps at SS
(22 over) and 36.5 ps at FF. It added 2,622 cells and resized 64, among them
99 clock buffers from the re-feeds and 8 feed stages, 204 and then 1,208 slew
buffers, 848 and then 24 hold buffers (2,478 on the sixth attempt, whose ECO
read the first pair's feed on estimates), and 58 repeaters on scan output nets.
1,274 clock and scan enable nets kept their wires, and 29,070 nets were routed
from their guides. The router read 11,011, 1,510, 1,341, 118, 24, 17 and 17
violations, then 2 in seven reports, both M3 spacing between ``VSS`` and a
scan enable tree net in the channel between the partition rows
(``scan_en_tree_0_256_net`` at (1082.1, 149.3) um, where the sixth attempt's
last violation stood), 1 in two, and 0 (87 minutes, peak 32.3 GB). Wire length is 702,937 um.

Results
-------

.. list-table:: sign-off of the top's final database, sixth and seventh attempts
   :header-rows: 1

   * - check
     - sixth attempt (``upp_top_F``)
     - seventh attempt (``upp_top_G``)
   * - setup at SS
     - -17.5 ps, ``cp_data[0]`` into ``g_pin_copy[3].word_q[0]`` (2
       endpoints)
     - -33.4 ps, the same path (6 endpoints; then ``bf_data`` into two skids,
       -8.8 ps, and ``eg_ready[1]`` into ``_21671_/ENA``, -7.0 ps)
   * - output setup at SS
     - -10.3 ps, 3 scan outputs
     - -1.5 ps, ``scan_out[83]`` alone
   * - hold at SS, TT, FF
     - -22.0, -20.4, -25.4 ps (4, 11 and 244 endpoints)
     - -22.5, -15.6, -20.4 ps (5, 9 and 27 endpoints)
   * - port skew at SS, TT, FF (limit 50 ps)
     - 66.8, 57.2, 50.9 ps (37, 11 and 5 registers over)
     - 63.5, 54.4, 48.4 ps (112, 8 and 0 over)
   * - register clock slew at TT
     - met
     - met (49.2 ps)
   * - data slew at SS (limit 320 ps)
     - 68 pins, worst 401 ps
     - 77 pins, worst 405 ps (``_14443_/A2``); met at TT and FF

The feed balance did what it was for: hold at FF at the partitions' pins is
met but for a few, and flat timing reads 3 hold misses inside the partitions
at FF where the sixth attempt had 1,189 (runs/flat_timing_7.rst). The scan
outputs are all but met. What is left:

* Setup into the far pin register copy got worse. ``cp_data[0]`` passes a
  hold buffer from the route stage (``hold9833``, BUFx2, 30 ps at SS, on the
  sixth attempt too) ahead of its RVT input buffer, which drives 22 fF at
  84 ps of slew into two repeaters before the four copies. The far copy is
  clocked at 750.1 ps through the re-feed ``eco_clock_leaf_2``, 131 ps before
  the reference register, where the ECO read 815.6 ps for it and the path met
  by 19.9 ps before routing. Hold from ``cp_data[0]`` into the four copies
  holds by 107 ps or more at FF on the final database (the probe below), so
  the hold buffer costs setup for nothing. Why the ECO read this clock 65 ps
  late was not read; the re-feed's taps are nets that it changed, timed on
  their global routes.
* Hold at the inputs: ``cp_valid`` into ``word_valid_q`` (-20.4 ps at FF,
  clocked 108 ps after the reference; the stage into ``clock_leaf_114036``,
  from a level-4 tree buffer whose net carries 33.8 fF, takes 59.9 ps) and ``bf_valid[6]`` into
  ``u_bf_skid6.in_ready`` (-22.5 ps at SS). The ECO read them met.
* Port skew at SS: the worst is ``cp_drop[4]`` again, 63.5 ps after the mean,
  and 112 registers are over 50 ps, against 37.
* Data slew: 77 pins at SS, the worst on input buffers' nets (the RVT BUFx2
  port buffers in the south margin, such as ``input225``, whose long nets also
  carry hold buffers). The margin on the second design repair did not bring them down.

A probe timed the failing paths the ECO's way (both corners in one session,
the flow SDC's port budgets on its own reference register) on the final
database's extraction: -19.5 ps for ``cp_valid`` at FF, -21.8 ps for
``bf_valid[6]`` at SS and -29.4 ps for ``cp_data[0]`` at SS, within 4 ps of
sign-off; hold from ``cp_data[0]`` into the four copies read +107.0 to
+159.2 ps at FF. So the ECO's method of timing agrees with sign-off, and what it
misread is the parasitics of the nets that it changed, which the repairs time
on placement estimates.

Power and the other groups
--------------------------

``make power-report-top`` on the final database (54 minutes on 4 threads),
committed as views/upp_top/power.txt::

    workload     seq mW    comb mW   clock mW   cells mW    SRAM mW   total mW
    burst        54.024     73.642     54.430    182.095     89.062    271.158
    peak         62.837     81.346     59.790    203.973    203.494    407.468
    idle          4.037      9.156     12.093     25.286     12.800     38.086
    quarter      14.551     15.471     21.406     51.428     28.477     79.905
    idle cells / burst cells 13.9%, at most 15%
    quarter total / burst total 29.5%, at most 40%

Burst cells rose by 0.7 mW against the sixth attempt; the peak workload draws
1.50 times burst. The 24 groups of ``upp_top_Gb`` passed or did not apply,
among them equiv, rtl, gatesim, lvs, coverage (100% of lines and branches),
mutants (29 of 30, 20 of 20 in control logic) and ir (static drop 1.75% on
VDD and 1.78% on VSS, at most 1.9%). The power group read 404.1 mW and
rebuilt passed on the committed views (``upp_top_Gp``). drc passed on 713 of
the die's 3,565 windows in 5,921 s (``upp_top_G_drc``). Scan shift passed on
all 106 chains and the layout checks passed (clock gating 97.3%, SLVT 0%,
widest channel 11.880 um).

The repairs' own nets on their global routes
--------------------------------------------

The probe above points at the nets that the repairs change, which they time on
placement estimates. ``TOP_ECO_GROUTE_REPAIR = 1`` (eco.mk, off by default)
routes those nets globally once the repairs are placed, reads them from their
global routes in place of the estimate (the same merge into the extraction
that the clock re-feeds use), and runs design, setup and hold repair again.
On the seventh attempt's ECO, run again with it:

.. code-block:: text

    [INFO FLW-9666] 4644 changed nets timed on their global routes.
    worst slack max -10.81
    worst slack min -27.53

Hold on the global routes read -27.5 ps at ``u_bf_skid6.in_ready`` where the
estimates read +6.0 ps, the same endpoint and about the miss that sign-off
found. Setup read -10.8 ps where the estimates read -29.0 ps (the
``eg_ready[1]`` gate, -7.0 ps at sign-off). The second hold repair added 31
buffers. In its setup repair the worst went back to -29.0 ps after the first
resize, since the resizer estimates the nets that it touches from placement
again, so the figures of the second pass's own changes are the estimate's.
Its router did not finish. It read 10,441, 1,524, 1,390, 97, 45 and 45
violations, and in the next iteration its memory rose from 37.3 GB at 40% to
44.7 GB at 50%, and the machine stopped it (out of memory, 47.9 GB resident)
about 90 minutes into routing. The seventh attempt's router, on the same
placement but for the 38 cells of the second pass, peaked at 32.3 GB. Why
this route grew so large was not read. So the option stays off, and the final
stage takes the seventh attempt's database.

What was not run
----------------

The ECO with ``TOP_ECO_GROUTE_REPAIR = 1`` has no final database, so none of
its figures after routing exist. The partition was not run again.
