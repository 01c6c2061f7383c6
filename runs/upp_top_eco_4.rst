upp_top ECO, sixth attempt: clock gate enables off the inputs, and a feed balance that did not finish routing
===========================================================================================================

``make top-eco`` on 8 threads on v6's routed database (runs/upp_top_route_4.rst)
with the signed-off partition's views, as in runs/upp_top_eco_2.rst, then the
final stage. This database replaces the fourth attempt's as the top's result.
Sign-off figures are from ``signoff run --only ...`` on the final database
(runs ``upp_top_F`` and ``upp_top_F_drc``, then ``upp_top_e6b``), against the
fourth attempt's (``upp_top_e4`` and the runs of runs/upp_top_eco_3.rst).

Setup into clock gate enables
-----------------------------

On the fourth attempt's final database the worst setup paths at SS ended on
clock gate enables, not on registers::

    slack  max setup  -0.056569  _18995_/ENA  cp_valid
    slack  max setup  -0.035929  _21669_/ENA  eg_ready[1]
    slack  max setup  -0.006452  _21671_/ENA  eg_ready[1]

``_18995_`` gates the decoder's 390 pin registers (the four copies of the
96-bit word and ``head_q``), whose enable was ``accept = cp_valid &
ready_q``. ``cp_valid`` arrives 500 ps after the reference register's clock,
and the gate is clocked at 497 ps, 311 ps ahead of the registers that it
feeds, so the input buffer, the AND and 110 ps of wire across the spine had
86 ps between them, less the gate's 72.7 ps of setup time. The merges'
skid gates (``_21669_`` and its three twins) had ``take & ~main_free`` with
``main_free = ~main_valid_q | eg_ready``, the same input budget into gates
clocked 250 ps early. Neither the ECO's repair nor a repeater halfway up
``cp_valid`` mended either (runs/upp_top_eco_2.rst).

Both enables only need the input for a register whose value is then never
read:

* A pin register is read in the cycle after it loads, ``head_q`` under
  ``word_valid_q`` and each copy by its column register under
  ``column_enable_q``, both registered from ``accept``. Loading on ``ready_q``
  alone adds loads in cycles whose word nobody reads.
* The skid is read only while ``skid_valid_q`` is high, and that rises only
  on a load with the pin register stalled. Loading on ``take & main_valid_q``
  adds loads in cycles in which the framer takes the pin register's beat, and
  the skid stays empty.

The RTL takes both changes (README, RTL freeze). The top bench, coverage and
mutants gave the same figures on the new RTL (bench 15 of 15, coverage 100% of
lines and branches, mutants 28 of 30 and 19 of 20 with survivors 4, 26 and
106, latency 20 cycles, dense 3,974 and sparse 3,033 REs per 1,000 cycles),
and the four-state run passed. The new synthesis has the same 41 clock gates,
``_18995_``'s twin now with ``.ENA(cp_ready)``.

The routed database was built from the old netlist, so the ECO applies the
change as a functional patch before its repairs (``flow/upp_top/eco_patch.tcl``).
It finds each gate from the register that it clocks, checks that the enable's
cone holds the input and the expected gates, and rewires it:

.. code-block:: text

    [INFO FLW-9681] _18995_/ENA moved from u_cp_steer.accept to net3623; _17912_ removed.
    [INFO FLW-9683] _20049_/B of _20348_/ENA moved from _07975_ to u_eg_merge0.eg_valid.
    [INFO FLW-9683] _21370_/B of _21669_/ENA moved from _09556_ to u_eg_merge1.eg_valid.
    [INFO FLW-9683] _22691_/B of _22990_/ENA moved from _11137_ to u_eg_merge2.eg_valid.
    [INFO FLW-9683] _24012_/B of _24311_/ENA moved from _12718_ to u_eg_merge3.eg_valid.

Run a second time on the patched database it changes nothing (FLW-9680 and
FLW-9682 on all five gates), which is what a database built from the new
netlist sees. On placement estimates of v6 the five enables went from -103.4,
-39.3, +15.0, +14.7 and -13.5 ps to +322.6 to +409.7 ps. The merges' main
gates (``_21671_`` and its twins) keep ``eg_ready``, since the pin register
must hold its beat while the framer stalls.

Scan outputs: repeaters by length
---------------------------------

The fourth attempt put repeaters on output port nets whose port buffer read
over 300 ps of slew. Its fresh route then left 12 scan outputs short of setup,
worst ``scan_out[6]`` at -63.3 ps, 230 ps from its pin buffer through a
BUFx2 port buffer, on a net whose slew had read 53.7 ps. v6, routed in one
piece, met them. The ECO now also puts repeaters on every net from a
partition's pin buffer to a port buffer that is longer than 120 um, whatever
its slew: 97 nets, one repeater each, all of them scan outputs.

Partition clock feeds
---------------------

Sign-off's per-path slacks at the partitions' pins on the fourth attempt's
final database showed three of the four pairs clocked late, the first pair
far more than the margins allow:

.. list-table:: worst slack at each pair's pins (ps), fourth attempt
   :header-rows: 1

   * - pair
     - hold into, FF
     - hold out of, FF
     - setup into, SS
     - setup out of, SS
   * - ``u_part0``, ``u_part1``
     - -21.0
     - 108.1
     - 138.0
     - -63.3
   * - ``u_part2``, ``u_part3``
     - 38.9
     - 40.1
     - 32.5
     - 39.4
   * - ``u_part4``, ``u_part5``
     - 6.6
     - 66.5
     - 85.1
     - -16.0
   * - ``u_part6``, ``u_part7``
     - -3.5
     - 102.1
     - 107.6
     - -7.6

A pair clocked ``d`` earlier gains ``d`` on hold into its pins and on setup out
of them, and loses it on the other two. The hold misses at the partitions'
``bf_data`` pins (217 of the 234 at FF) and most of the scan output misses are
one fault: the first pair's clock came about 64 ps late at FF and 100 ps late
at SS against the balance. The tree step had balanced each feed on placement
estimates (``flow/upp_top/post_cts.tcl``). The outer pairs' feeds are eight
and nine BUFx12 repeaters 60 um apart with no delay stage, and the inner ones
carry six and seven stacked delay stages beside their pins, so the long feeds
lost more to the routed wires.

A pair can be moved earlier by taking a delay stage out of its feed, but the
outer feeds have none. A probe on the fourth attempt's final database took two
repeaters out of each outer feed, and their pins came 1.5 ps later on
placement estimates, since the merged segments are twice as long. So the pairs
that must move stay as they are, and everything else is delayed: stacked
BUFx12 stages at the spine tree's root, ahead of ``wire4010``, and as many
beside each pair's pins as that pair should not move. Port budgets count from
the spine registers' mean, so the spine's delay costs no port timing.

``flow/upp_top/eco_feeds.tcl`` reads the four worst slacks of each pair on an
extraction of the ECO's database (``flow/upp_top/feed_extract.tcl``, with every
net named apart from its driver so that all of them are annotated) and picks,
for each pair, the number of stages that gives the best of the four. A stage
moves them by 23.2 ps at SS and 13.2 ps at FF, as a probe measured on the
stacked stages. The slacks are read once: a stage added in the session leaves
the nets that it splits partly annotated, and in the probe the first spine
stage read 3 ps earlier where it is about 23 ps later. On this attempt's ECO
database:

.. code-block:: text

    [INFO FLW-9691] partitions u_part0 u_part1: hold into -23.4, out of 108.4 at FF; setup into 161.8, out of -11.4 at SS; 5 stages earlier, 42.4 ps worst after
    [INFO FLW-9691] partitions u_part2 u_part3: hold into 34.8, out of 44.2 at FF; setup into 58.4, out of 63.1 at SS; 0 stages earlier, 34.8 ps worst after
    [INFO FLW-9691] partitions u_part4 u_part5: hold into 5.8, out of 69.1 at FF; setup into 91.2, out of 5.6 at SS; 2 stages earlier, 32.2 ps worst after
    [INFO FLW-9691] partitions u_part6 u_part7: hold into -5.3, out of 105.0 at FF; setup into 114.1, out of -7.0 at SS; 3 stages earlier, 34.3 ps worst after
    [INFO FLW-9693] 5 stages at the spine's root, 15 in all.

The stages are legalised with every other cell locked and routed on the ECO's
wires (``flow/upp_top/feed_route.tcl``). This did not finish:

* Routed in the same session, the first pass stopped on DRT-1231 at
  ``u_bf_skid1.out_data[63]/SE``, a pin that nothing had touched, 20% into its
  first pass at 45 violations. The retry in the same session read 2,454
  violations a third of the way in and was stopped.
* Each routing attempt then started from the placed database in a session of
  its own, with the stuck pins' nets and their neighbours' routed again from
  their guides. The second attempt passed the first pin and stopped at 30% on
  ``u_eg_merge0.skid_data_q[225]/SE`` (221 nets more). The third ran its
  first pass to the end at 547 violations, and its second pass took as long
  again (40% after 12 minutes), so it was stopped too. Both stuck pins are
  scan enables of untouched registers in the spine.

So the feed balance stays in the flow behind ``TOP_FEEDS = 1`` (``make
top-feeds``), off by default, and the final stage takes the ECO's database. Its
routing needs either a fresh route from the guides, as the ECO's (105 minutes
here), or the stages added inside the ECO ahead of that route, with the stage
counts read on the routed database it starts from.

ECO run
-------

The ECO read, before routing, setup -16.2 ps (``u_part0/scan_in[1]``, whose
capture clock the ECO times without the feed's wires), hold +6.0 ps and port
skew 54.2 ps at SS (23 over) and 37.1 ps at FF. It added 2,879 cells (99 clock
buffers, 204 slew buffers, 2,478 hold buffers, 97 repeaters) and resized 56.
The router went from 9,940 violations through 1,443, 1,277, 135, 41 and 26 to
a single M3 spacing violation between ``VSS`` and ``scan_en_tree_0_256`` at
(1081.8, 149.3) um, which it held from the 21st iteration to the 44th and
cleared in the 45th (105 minutes, peak 33.6 GB). The same spacing class
between the scan enable tree and the supply's via stacks in the spine had
stalled the fifth attempt. Wire length is 687,468 um.

Results
-------

.. list-table:: sign-off of the top's final database, fourth and sixth attempts
   :header-rows: 1

   * - check
     - fourth attempt
     - sixth attempt
   * - setup at SS
     - -56.6 ps, ``cp_valid`` into ``_18995_/ENA``
     - -17.5 ps, ``cp_data[0]`` into ``g_pin_copy[3].word_q[0]`` (2
       endpoints)
   * - output setup at SS
     - -63.3 ps, 12 scan outputs
     - -10.3 ps, 3 scan outputs (``scan_out[23]``)
   * - hold at SS, TT, FF
     - -7.7, -6.9, -21.0 ps (234 at FF)
     - -22.0, -20.4, -25.4 ps (4, 11 and 244 endpoints)
   * - port skew at SS, TT, FF (limit 50 ps)
     - 62.5, 53.1 ps, met
     - 66.8, 57.2, 50.9 ps (37, 11 and 5 of 3,902 registers)
   * - register clock slew
     - met
     - met
   * - data slew at SS (limit 320 ps)
     - 54 pins, worst 401 ps; 3 at TT and FF
     - 68 pins, worst 401 ps (``_13975_/A2``, ``hold8965/A``); met at TT and FF

The two enables and the scan outputs are mended. What is left:

* Setup on ``cp_data[0]`` into the far copy of the pin register, 17.5 ps,
  and ``eg_ready[1]`` into a merge's main gate, 4.3 ps: both inputs with half
  a cycle.
* Hold at FF is still the first pair's ``bf_*`` pins (217 of the 244), which
  the feed balance was to mend. The worst hold at every corner is now
  ``cp_valid`` into ``u_cp_steer.word_valid_q``, -22.0 ps at SS and -25.4 ps
  at FF, where the fourth attempt held +27.9 and +17.9 ps. The patch took the
  AND2x4 that it removed off ``cp_valid``'s input buffer, and the capture
  register is clocked through ``clock_leaf_114036``, one of the ECO's re-feed
  leaves, 157 ps after the budget's reference register in the hold analysis at
  SS. Which of the two, the lighter input net or the re-routed clock leaf,
  moved the path by 50 ps was not read.
* Port skew grew by 4.3 ps at SS, worst ``u_cp_steer.cp_drop[4]`` again.

Power and the other groups
--------------------------

``make power-report-top`` on the final database (53 minutes on 4 threads),
committed as views/upp_top/power.txt::

    workload     seq mW    comb mW   clock mW   cells mW    SRAM mW   total mW
    burst        54.053     72.999     54.381    181.433     89.062    270.495
    peak         62.867     80.756     59.742    203.365    203.494    406.859
    idle          4.037      9.151     12.044     25.233     12.800     38.033
    quarter      14.559     15.224     21.356     51.139     28.477     79.615
    idle cells / burst cells 13.9%, at most 15%
    quarter total / burst total 29.4%, at most 40%

Against the fourth attempt, burst cells rose by 4.2 mW and idle cells by
1.4 mW, some of it the pin registers and skids that now load more often. The
peak workload draws 1.50 times burst. Sign-off's power group read 403.6 mW
(``upp_top_e6p``), its static drop 1.75% on VDD and 1.78% on VSS, and the 24
groups of ``upp_top_e6b`` passed or did not apply, among them equiv and rtl,
which prove the patched netlist against the new synthesis and the RTL, gatesim
and lvs. Scan shift passed on all 106 chains, the layout checks passed
(clock gating 97.3%), and rebuilt passed on the committed views
(``upp_top_e6r``). drc passed on 713 of the die's 3,565 windows in 5,721 s
(``upp_top_F_drc``). Flat timing is in runs/flat_timing_6.rst.

What was not run
----------------

The feed balance's database was not routed, so neither it nor its final stage
was timed at sign-off. The flow's own figures on it are the stage plan above.
