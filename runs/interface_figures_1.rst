Interface figures: probes of the top at its ports
=================================================

The interface document and the integration notes left a reader to guess at a
few port-level figures: when a descriptor counts as served, how many ``bf``
words the top takes behind a first word that waits, the first-payload latency
with the writer busy or with the descriptor queued first, the race between a
descriptor and the reclaim of its half, and how reset cycles are counted. We
measured them in simulation of ``upp_top`` on the RTL of commit ``ed054d5``
(the RTL last changed in ``dbdce11``), with probe cases that the bench
``upp_top_tb`` runs like any other case.

Probes and commands
-------------------

``tests/probes/interface_figures.py`` builds the cases with the case builder
of ``tests/gen_cases.py`` and writes them outside ``tests/cases``, so
``python3 tests/gen_cases.py --check`` still passes with the 30 files.
``tests/probes/port_events.sv`` is bound into ``upp_top`` and prints one line
for every port transfer, every change of ``rst_n``, a ready or ``eg_valid``,
every ``cp_drop`` pulse and, from inside the partitions, every credit pulse
and every descriptor that the reader takes. Each line gives the rising edge
that samples the values, counted from the first edge of the run. The figures
step parses the egress words back into messages and sections.

The bench is built with Verilator as below. Sign-off builds it with the
kit's SRAM model, and here the clock gate and the SRAM come from the
behavioural models in ``tests/fourstate/cell_models.v``. The existing
``latency`` and ``fill_race`` cases gave the same figures on this build as in
the logs of a sign-off bench run in ``build/signoff-ci``
(``first_payload_cycles 20``, and served up to one cycle after T's last word
in every partition's race sweep).

::

   OUT=<scratch folder>
   python3 tests/probes/interface_figures.py cases $OUT
   verilator --binary --timing --timescale 1ns/1ps -j 4 -Wno-fatal -Wno-lint -Wno-style \
     -Wno-TIMESCALEMOD -Wno-ZERODLY -Wno-UNOPTFLAT -Wno-MULTIDRIVEN \
     --x-initial unique --x-assign unique --Mdir $OUT/obj --top-module upp_top_tb -o bench \
     tests/fourstate/cell_models.v <files of designs/upp_top.json> \
     tb/upp_tb_pkg.sv tb/upp_top_tb.sv tests/probes/port_events.sv
   $OUT/obj/bench +test=NAME +cases=$OUT +period_ns=1 > $OUT/NAME.log    # for each probe case
   python3 tests/probes/interface_figures.py figures $OUT

The build took 40 s on 4 threads, and the 19 cases ran in 5 s, four at a time.

.. list-table::
   :header-rows: 1

   * - case
     - stimulus
   * - ``probe_served``
     - ``AGE_LIMIT`` = 2 and ``eg_ready`` low on every stream; in each
       partition three descriptors for one layer-symbol (a 273-PRB section,
       then 40 and 30 PRBs) queued before its data, then the data; ``eg_ready``
       high again 8,393 to 8,414 cycles after the partition's third
       descriptor, that is at least 2 x 4,096 + 200
   * - ``probe_bf_wait_idle``, ``_behind``, ``_gaps``
     - ``eg_ready`` low; half 0 read for a 273-PRB section, half 1 full with
       a pending descriptor; a third layer-symbol sent 1,050 to 1,113 cycles
       after the second's last word (idle), right behind it (behind), or
       right behind it with the beamformer offering a word in 60% of cycles
       (gaps)
   * - ``probe_late_idle``, ``probe_late_writer``
     - a layer-symbol in the grid, then its descriptor, 14 trials of seven
       shapes in each partition; in ``probe_late_writer`` the next
       layer-symbol (273 PRBs) is written into the other half from 0 to 800
       cycles before the descriptor
   * - ``probe_late_single8``, ``18``
     - the same with one descriptor of random shape, the writer busy in every
       second trial
   * - ``probe_late_groups7``, ``17``, ``27``
     - two to four descriptors back to back for a layer-symbol in the grid,
       the first one to three PRBs long, with the partition idle when the
       first arrives; the first is the latency probe
   * - ``probe_desc_first``, ``probe_desc_first_short6``, ``16``, ``26``
     - one to four descriptors queued before their layer-symbol's data, with
       random PRB sets, shapes and widths (the short cases favour first
       sections of one to three PRBs); a sync point between layer-symbols
   * - ``probe_desc_first_stream``
     - one descriptor queued for each of two layer-symbols, the second sent
       right behind the first, so the writer fills the other half meanwhile
   * - ``probe_race_2``, ``probe_race_6``
     - the ``fill_race`` trials with T of 2 or 6 PRBs and the race descriptor
       swept from 4 or 16 cycles before U's first word to 12 after it
   * - ``probe_reset``
     - resets of 16, 17, 24 and 40 cycles, one during egress, and seven
       while seventeen descriptors go out to one partition, with ``rst_n``
       first sampled low in the cycle of the seventeenth's transfer, one to
       three cycles after it, or before it (which cuts it off)

Figures
-------

.. list-table::
   :header-rows: 1

   * - figure
     - samples
     - result
   * - served at the take (``probe_served``)
     - 8 partitions
     - sections 1 and 2 sent, section 3 never; the reader took entry 0 six
       cycles after the data's last word and entry 1 three cycles later,
       while the first section was being read, and entry 1's credit left the
       partition three cycles after that, 7,546 cycles before the message's
       first word reached egress; entry 2 aged out 8,168 to 8,189 cycles after
       its descriptor
   * - ``bf`` words taken from a waiting first word until ``bf_ready[p]``
       falls
     - 24
     - the first word and three more in every sample, idle, behind or with
       gaps
   * - descriptor after its data to the first payload word, one descriptor
     - 336 idle, 336 with the writer busy
     - 18 to 20 cycles; in ``probe_late_writer`` the writer took 12 to 21
       words inside the window, one in every cycle of it for 96 of 112
   * - the same, two to four descriptors back to back
     - 960
     - 18 to 23 cycles
   * - last ``bf`` word to the first payload word, descriptor queued first,
       one descriptor
     - 1,137 (480 with the next layer-symbol written meanwhile)
     - 19 to 21 cycles
   * - the same, two to four descriptors
     - 1,743
     - 19 to 25 cycles (22 at most in ``probe_desc_first``, whose first
       sections are longer)
   * - race descriptor against U's first word, top-port transfers
     - 368
     - served when transferred in the same cycle as U's first word or
       earlier, never served when one or more cycles later
   * - reset release to ready
     - 74 resets
     - ``cp_ready`` and all eight ``bf_ready`` first sampled high at the
       eighth edge after the edge that first samples ``rst_n`` high
   * - reset to ready and valid low
     - 55 resets
     - ``cp_ready``, ``bf_ready`` and ``eg_valid`` (where it was high) first
       sampled low at the second edge after the edge that first samples
       ``rst_n`` low
   * - ``cp_drop`` around a reset
     - 4 resets with the seventeenth transferred, 55 in all
     - the seventeenth's pulse comes whenever it was transferred up to the
       edge that first samples ``rst_n`` low, and is sampled at the second
       edge after it at the latest; no pulse from the third edge until two
       cycles after ready rose, in any of the 55 resets

Lines from the logs, partition 0 of ``probe_served`` (edge, event)::

   EV 883 BF 0 0 1 272           the data's last word
   EV 889 TAKE 0 0               the reader takes entry 0
   EV 892 CREDIT 0
   EV 892 TAKE 0 1               and entry 1, while section 1 is read
   EV 895 CREDIT 0               entry 1's credit
   EV 8216 CREDIT 0              entry 2 ages out
   EV 8441 EGREADY 1111
   EV 8441 EG 0 1 0 0103000000100447fffa02ffda05549c

and of ``probe_reset``, the seventeenth descriptor in the edge that first
samples ``rst_n`` low::

   EV 2156 RST 0
   EV 2156 CP 066046080060000084000000
   EV 2158 CPREADY 0
   EV 2158 BFREADY 00000000
   EV 2158 DROP 00000001

What follows for the documents
------------------------------

The specification now says when the reader takes a descriptor and that its
symbol counts as served from then. The interface document gives the top's
``bf_ready`` count and the race offset at the top's ports, and the integration
notes give the 21-cycle figure and define idle for both latency figures.

Two results need a note. We found no case in which the top takes fewer than
three words behind a waiting first word, even with the previous
layer-symbol's last word in the cycle before it, so the interface document
gives no smaller figure. The race offset is zero. A descriptor transferred in
the same cycle as the claiming first word is still served, and one a cycle
later is not.

With two or more descriptors queued for one layer-symbol, the message's first
word came later than the figures for one descriptor: up to 23 cycles after a
descriptor that arrived after its data, which the bench's own check reports as
``first payload after 23 cycles, more than 20`` in the three
``probe_late_groups`` runs, and up to 25 cycles after the last ``bf`` word with
the descriptors queued first. The long cases have first sections of one to
three PRBs, most of them shorter than a word together with the message and
section headers. The integration notes count such descriptors against idle
and give both figures. The 20-cycle budget of the specification holds only
for that definition of idle.

Not checked
-----------

- The probes ran on RTL only, not on a netlist, and on the behavioural clock
  gate and SRAM models, not the kit's SRAM model that sign-off's bench uses.
- The latency figures are the largest seen over the random spreads above, not
  proved bounds.
- The race offset was measured with U's first word claiming the half as soon
  as it reached the writer. A claiming word that waits behind a stalled first
  word takes the half later, and we did not probe that case.
- U's first word followed right behind the last word of the layer-symbol whose
  half it took. The grid trusts a full half only from its second full cycle
  (``half_settled`` in ``upp_grid``), so a first word that finds the half full
  for some time claims it sooner, and the offset differs; these probes did not
  cover that order, and the interface document gives the bound that holds in
  both.
- The ``probe_late_groups`` runs end in ``BENCH FAIL`` from the bench's
  20-cycle check, as expected for that stimulus. Every other probe run ends in
  ``BENCH PASS``.
