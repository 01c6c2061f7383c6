Mutants: survivors 98, 102 and 104 of the partition, 4, 26 and 106 of the top
==============================================================================

The mutants group of the partition's sign-off run (``build/signoff/upp_part``)
left three survivors in control logic, 98, 102 and 104, beside 17 and 21, which
the record "Partition mutants: survivors 17 and 21" answers. The top's runs
``upp_top_e4h`` and ``upp_top_s12fn`` drew the same mutants as each other and
both left 4, 26 and 106, each in one partition instance. We wrote tests that
catch 98, 104, 106 and 26, and we show 102 and 4 to be equivalent at the ports.

.. list-table::
   :header-rows: 1

   * - survivor
     - level
     - place
     - change
     - verdict
   * - 98
     - partition
     - ``upp_packer``, ``accumulate``
     - ``chunk_short & ~end_pending`` stuck at 0
     - caught by ``test=sparse`` with a new bound on the short section
   * - 104
     - partition
     - ``upp_desc_queue``, age of entry 14
     - bit 1 of ``entry_age[e] + 8'd1`` inverted
     - caught by the new case ``entry_age``
   * - 102
     - partition
     - ``upp_writer``, ``unit_enable``
     - ``~rst_n`` stuck at 1, so the unit's clock gate never closes
     - equivalent at the ports, by argument and a proof of the writer
   * - 4
     - top, ``u_part0``
     - ``upp_writer``, reset value of ``a_valid``
     - stuck at 1
     - equivalent at the ports, by argument
   * - 26
     - top, ``u_part2``
     - ``upp_desc_queue``, ``match_next[0][6]``
     - ``new_hit[0]`` stuck at 0 for an arrival in entry 6
     - caught by the new case ``fill_race``, at both levels
   * - 106
     - top, ``u_part4``
     - ``upp_grid``, ``filling_next[1]``
     - ``~close_now[1]`` stuck at 1
     - caught by the new case ``half_expiry``

A mutant inside a loop or an instance changes one copy only. The mutants list
names the line and not the copy, so we read the copy from the mutated netlist
of each run: the select bit of 104 reaches the adder of entry 14 (the one
whose result ``arrive[14]`` replaces with zero), that of 26 the term that
``arrive[6]`` loads into bit 6 of half 0's match vector, and that of 106 bit 1
of ``filling_next``. Our own mutated copies of the RTL change the same copy.

Bench changes
-------------

Sign-off allows a bench twelve runs, and both designs already had twelve. The
three new cases therefore run in the age case's run, whose plusargs are now
``+test=age,entry_age,half_expiry,fill_race``. Both benches read a
comma-separated list in ``+test`` and run the cases one after another in one
simulation. Every case opens with its own reset, as every generated case does,
and the watchdog counts from the start of each case. A ``+test`` that names no
case fails.

The new cases come from ``tests/gen_cases.py`` like the others, and
``tests/gen_cases.py --check`` passes with the 30 files. The existing 28 case
files are unchanged. For ``fill_race`` both benches gained race descriptors
(below), a pause that lasts until every race descriptor has gone, and a count
of sections at sync points that leaves out optional sections, as the case
scripts have always counted them.

Survivor 98
-----------

The packer's accumulator takes a chunk of at most 128 bits even while it
already holds a whole word, so the short beat at the end of a section joins
the held bits in the cycle in which the word leaves, and no cycle goes by
without a word. The mutant takes a chunk only while it holds less than a word,
so every short beat at a section end costs one cycle. The bytes stay the same.
On the unchanged bench ``sparse_min_re_per_kcycle`` fell from 3033 to exactly
the bar of 3000, and ``short_section_re_per_kcycle`` fell from 2500 to 2000,
which the bench printed but did not judge.

Butterbur-UPP specification (Throughput and latency) gives the single 10-PRB
section, alone in a message, as 4 words at 2.50 REs a cycle, below 3 because
of its header bytes alone. The bench now fails when
``short_section_re_per_kcycle`` is below 2500, at both levels. Both levels
measure 2500.

Survivor 104
------------

Each queue entry counts the 4,096-cycle age ticks since its arrival and is
retired when the count reaches ``AGE_LIMIT``. With the mutant, entry 14 counts
0, 3, 6, 5, 4, 7, 10 and so on, so at a limit of 2 or 3 it is retired at the
first tick and at a limit of 4 to 6 at the second. The age case uses entry 14
only while the limit is 0 or 2, and there both counts give the same outcome,
so it passed.

The case ``entry_age`` sets ``AGE_LIMIT`` to 3 and fills all sixteen queue
positions with descriptors for one layer-symbol, waits 4,400 cycles after the
sync and then sends the data. At least one tick has passed since every
arrival, and the reference model confirms that none can have reached three,
so all sixteen sections must come. The case takes about 5,500 cycles at each
level.

Survivor 106
------------

In ``u_part4`` half 1 never leaves the filling state once it has been
claimed, and is full as well after its last word. While the half is full this
changes nothing, because a reclaim does not look at the filling flag. When the
half ages out it is neither full nor free, so the writer never gets it back
and the partition runs on half 0 alone. No step of the age case needed both
halves after half 1 had aged out, so it passed.

The case ``half_expiry`` writes a layer-symbol into each half at
``AGE_LIMIT = 1``, with nothing queued for either, and waits 4,400 cycles, so
both halves age out and are free. At the reset value of 255 it then writes two
layer-symbols of one slot and, after a sync, sends one descriptor for both
symbols. Both halves must still hold their data, so both sections come. With
the mutant the second layer-symbol reclaims half 0, and the first section never
comes. The case takes about 5,800 cycles.

Survivor 102
------------

The writer's clock gate opens one cycle after any of ``~rst_n``, ``in_wake``,
``in_pop`` or ``a_valid``. The mutant keeps it open in every cycle, so the
writer's flops are clocked in cycles in which the design's gate is closed. We
claim that in each such cycle every one of those flops loads the value it
already holds, as long as a reset lasts two cycles or more:

* ``in_wake`` is high when the beamformer buffer's next count is not zero, so
  the buffer head ``in_valid`` can be high only in a cycle after ``in_wake``.
  Without ``in_valid`` no word is popped, no layer-symbol opens, closes or
  claims a half, and the PRB and address registers keep their values.
* ``a_valid``, ``a_claim``, ``a_bank`` and ``wr_ce`` are pulses of one cycle
  behind an accepted word. ``a_valid`` holds the gate open for the cycle in
  which they clear, so they are already zero when the gate closes.
* In the first cycle of a reset the design's writer may keep its state, where
  the mutant's resets. The port buffer shares the writer's reset timing, so
  ``in_valid`` is low in the next cycle and no output depends on that state,
  and the second reset cycle resets both. The minimum reset is 16 cycles.

Only power differs, and we proved the equivalence as well. A miter of
``upp_writer`` and a copy with the mutant compares every output in every cycle
(the write address and data where a write enable is high, ``close_half`` where
``close`` is high), from a start of zeros with a reset in the first two
cycles. The kit's clock gate is modelled as a latch and an AND gate, with
SymbiYosys in multiclock mode. The inputs are free except for two assumptions
taken from the partition: ``in_valid`` is high only in a cycle after one with
``in_wake`` high and the reset off, and a reset lasts at least two cycles.

.. list-table::
   :header-rows: 1

   * - miter
     - engine
     - result
   * - design against the mutant
     - ``abc pdr``
     - PASS, 43 s
   * - design against the mutant
     - ``smtbmc yices``, 40 steps (20 cycles)
     - PASS
   * - the copy's enable without ``in_wake``
     - ``abc pdr``
     - FAIL at step 7
   * - design against the mutant, reset length not assumed
     - ``smtbmc yices``
     - FAIL at step 11

The last counterexample is a reset of one cycle after a first word. The
mutant's writer takes the reset and forgets the open layer-symbol, while the
design's, with its gate closed, keeps it. The
sign-off tool's own proof of the partition leaves the reset free and reports
``Output 0 of miter "proof_proof_miter" was asserted in frame 3``; we did not
read its trace.

The miter, the kit's clock gate model and the three SymbiYosys scripts are now
in ``tests/proofs``, with ``tests/proofs/run.sh``, which ``make
mutant-proofs`` calls and CI does not. The script makes both copies of the
writer from ``rtl/upp_writer.sv``, each by one ``sed`` substitution of the
gate enable line, and stops if the substitution does not change exactly that
line and the module name. It runs the three checks with a time-out of
1,200 s each and passes only if the first ends in PASS and both others in
FAIL, each with the matching exit code of ``sby``. A time-out, an error or a
missing status counts as a failure. The last run of the target, with its work
folder in ``build/mutant_work/proofs_102``, gave:

.. list-table::
   :header-rows: 1

   * - script
     - check
     - engine
     - result
   * - ``mutant_102.sby``
     - design against the mutant
     - ``abc pdr``
     - PASS, 37 s
   * - ``mutant_102_wake.sby``
     - design against a copy whose enable lacks ``in_wake``
     - ``abc pdr``
     - FAIL at step 7, as it must
   * - ``mutant_102_reset.sby``
     - design against the mutant, reset length not assumed
     - ``abc pdr``
     - FAIL at step 11, as it must

The target printed ``mutant proofs: PASS`` after 42 s. With a time-out of
2 s it printed ``TIMEOUT`` for all three and failed, without ``sby`` on the
path it printed ``NONE (exit 127)`` and failed, and on a copy of the tree
with the enable line reordered it stopped with ``rtl/upp_writer.sv no longer
has the line``. The bounded check with ``smtbmc yices`` in the table
above was run once in the build folder and is not part of the target.

Survivor 4
----------

In ``u_part0`` the writer's ``a_valid`` is 1 during a reset and in the first
cycle after it. ``a_valid`` drives only ``map_set`` and the writer's clock
gate enable. The SRAM write enables come from ``a_bank``, which still resets to
zero, so nothing is written. The map update in that cycle is clocked, because
``map_wake`` follows ``~rst_n`` by one cycle, so the mutant sets the bit of
``a_prb`` (kept from the last word before the reset) in the map of ``a_half``.
This is the second case of survivor 17: the half is free after the reset, a
claim loads its map from the claiming word alone, and the gather reads the map
only of a full half that it serves. The stray bit never reaches an output. The
map is cleared during the reset itself, so ``a_valid`` being high there changes
nothing. The full top bench passes on a copy with the mutant in ``u_part0``.

Survivor 26
-----------

When a descriptor arrives in entry 6, the mutant leaves it out of half 0's
registered match vector for one cycle. In the arrival cycle itself
``pending_now`` still counts it through ``new_hit``, and in most cases the
registered ``serve_ok`` covers the gap. It does not when the half became full
in the arrival cycle, because ``serve_ok`` is taken only from the half's
second full cycle. Then in the next cycle half 0 looks full, settled and not
pending, and:

* a first word waiting at the writer can reclaim half 0 one cycle later, so
  the descriptor's data is overwritten and its section never comes, although
  Butterbur-UPP interface (Where requests meet) counts the descriptor as
  queued from the cycle after it is accepted;
* the half counts as finished, so an entry of an earlier slot can retire by
  rule 2 and return its credit before the descriptor's service;
* the reader sees the half as not pending one cycle later, and may start the
  service a cycle late or end the running message early.

What the interface fixes
~~~~~~~~~~~~~~~~~~~~~~~~

Butterbur-UPP interface (Where requests meet) counts a descriptor as queued
from the cycle after it is accepted, and lets the writer claim only a full half
that no queued descriptor needs. A descriptor that comes close to the end of
its layer-symbol is therefore served if it is queued before the cycle in which
the writer would reclaim the half, and lost otherwise. The interface does not
say in which cycle, counted at the ports, the writer reclaims a half, because
that depends on the pin buffers and the pipeline behind them. The outcome at
any one offset near the end of the layer-symbol is free, and a test must not
pin it. Three things are fixed all the same:

* A descriptor accepted before the last word of its layer-symbol must be
  served. The half cannot be full, let alone reclaimed, before that word.
* A descriptor accepted 16 cycles after the last word of the second
  layer-symbol behind its own must not be served. By then those two
  layer-symbols have each claimed a half, and the older full half goes first,
  so the data are gone whichever half the first one took. The 16 cycles are
  the settle time that the benches already allow a transfer to reach the
  logic behind a port.
* Over trials that differ only in the cycle of the descriptor, the outcome
  changes at most once, from served to lost. A served descriptor was queued
  before the reclaim, and one accepted earlier was queued earlier still. Each
  trial starts from a reset, so the trials are the same up to the descriptor.

The mutant breaks the third point. It loses the descriptor that reaches the
queue in the cycle its half becomes full, and serves the one accepted a cycle
later. Mutant 26 is therefore not equivalent at the ports, and a sweep can
catch it without knowing the pipeline depth.

The case
~~~~~~~~

``fill_race`` runs ten trials, each after a reset. Egress is held (``eg_ready``
low). Six descriptors for a later slot take queue positions 0 to 5, and a
descriptor C asks for a 273-PRB section of D. X (one PRB) goes into half 0 and
D into half 1, where C's service starts and stalls behind the held egress. T
(two PRBs) then reclaims half 0, and U and W (one PRB each, W a slot later)
follow at once. The race descriptor asks for T's two PRBs and takes queue
position 6, since C has been taken by then. U can reclaim only T's half,
because the reader is still in C's section on half 1. The bench sends the
race descriptor 2 to 10 cycles after T's first word is accepted, or in the
tenth trial 16 cycles after W's last word, and releases egress once it has
gone. W retires a lost descriptor by a later slot, so the credits at every
sync point are known. At the top every partition runs the same trials, with
T's first word 12 cycles later in each partition than in the one before, so
that no two race descriptors meet at the ``cp`` port.

The benches carry the race descriptor as a C-plane word with its own timing
word. They present it so that the port accepts it in the cycle the case asks
for, ahead of any queued C-plane word, and fail if they cannot. They record the
acceptance cycle of every layer-symbol's first and last word, and at the end
of the case judge each partition's trials together by the three points above,
counting the offset from T's last word. The model does not see the race
descriptor. Its section is listed as optional with the bytes that the model
computes from T's data, so a section that comes is still compared byte for
byte.

At full rate T's last word comes five cycles after its first, so the sweep
runs from 3 cycles before to 5 cycles after it. Offsets from T's last word,
and S for a section that came and L for one that did not:

.. list-table::
   :header-rows: 1

   * - run
     - -3
     - -2
     - -1
     - 0
     - 1
     - 2
     - 3
     - 4
     - 5
     - after W
   * - partition, design
     - S
     - S
     - S
     - S
     - S
     - S
     - L
     - L
     - L
     - L (26)
   * - partition, mutant
     - S
     - S
     - S
     - S
     - **L**
     - S
     - L
     - L
     - L
     - L (26)
   * - top, design, every partition
     - S
     - S
     - S
     - S
     - S
     - L
     - L
     - L
     - L
     - L (24)
   * - top, mutant, ``u_part2``
     - S
     - S
     - S
     - **L**
     - S
     - L
     - L
     - L
     - L
     - L (24)

The last trial's offset is in parentheses. Counted at its own ports, the top
loses the descriptor one cycle earlier than a partition alone, because its
``cp`` path to a partition has two register stages and its ``bf`` path one.
The sweep covers both without a change. The mutant runs failed with

.. code-block:: text

   partition 0: section id 48 (header 0300000a96ae) came with its descriptor
   2 cycles after the last word, but one at 1 cycles was lost

   partition 2: section id 40 (header 0280000a96ae) came with its descriptor
   1 cycles after the last word, but one at 0 cycles was lost

and the other seven partitions of the top mutant gave the design's row. Each
of the other two points was seen to fail once in the build folder. A copy of
``upp_grid`` whose reclaim ignores ``pending_now`` lost every descriptor and
failed with ``section id 8 (header 0080000a96ae) accepted 3 cycles before the
last word of its layer-symbol never came``. A wrong case that timed the last
trial from U, with U sent after C had been read so that U took half 1, failed
with ``came, although its descriptor was accepted 16 cycles after two later
layer-symbols had taken the halves``. A case that queued a race descriptor
after its cycle had passed failed with ``sent 264 cycles late``.

``fill_race`` takes 4,201 cycles at the partition and 5,600 at the top, almost
all of it the sync point and reset before each trial.

Runs
----

Each mutant was applied to a copy of its RTL file in the build folder (in one
instance at the top, as sign-off applies it), and the bench was built with
Verilator as sign-off builds it. For 26 at the top, ``u_part2`` instantiates a
renamed copy of ``upp_part`` with a renamed, mutated ``upp_desc_queue``, and
the other seven partitions the unchanged RTL. With the final bench all twelve
runs of each level passed on the unchanged RTL, and on each copy with mutant 26
only the age run failed.

.. list-table::
   :header-rows: 1

   * - mutant
     - run
     - design
     - mutant, new bench
     - mutant, earlier bench
   * - 98
     - partition ``test=sparse``
     - PASS, short section 2500
     - FAIL: ``short section rate 2000 below 2500 per 1000 cycles``
     - PASS
   * - 104
     - partition ``test=age,entry_age,half_expiry``
     - PASS
     - FAIL in ``entry_age``: ``15 sections seen by sync point 1, expected 16``
     - PASS (``test=age``)
   * - 106
     - top ``test=age,entry_age,half_expiry``
     - PASS
     - FAIL in ``half_expiry``: ``partition 4: section id 1 (header
       001000783c32) of L5/N2/S0 never came``
     - PASS (``test=age``)
   * - 4
     - top, all twelve runs
     - PASS
     - PASS
     - not run
   * - 26
     - partition ``test=age,entry_age,half_expiry,fill_race``
     - PASS
     - FAIL in ``fill_race``: ``section id 48 (header 0300000a96ae) came with
       its descriptor 2 cycles after the last word, but one at 1 cycles was
       lost``
     - not run; the other eleven runs and the run's first three cases pass
   * - 26
     - top ``test=age,entry_age,half_expiry,fill_race``
     - PASS
     - FAIL in ``fill_race``: ``partition 2: section id 40 (header
       0280000a96ae) came with its descriptor 1 cycles after the last word,
       but one at 0 cycles was lost``
     - PASS (survived in ``upp_top_s12fn``)

Then ``signoff run signoff/upp_part.toml --only design,bench,mutants -j 4 --out
build/signoff/mutant_work_part`` and the same for the top into
``build/signoff/mutant_work_top``. Design, bench and mutants passed at both
levels and the draw was unchanged. Mutant 98 was caught by ``test=sparse``,
and 104 and 106 by ``test=age,entry_age,half_expiry``. After ``fill_race`` was
added, the same runs went into ``build/signoff/mutant_work_part2`` and
``build/signoff/mutant_work_top2``. Design, bench and mutants passed again
with the same draw, and the top's run reported 26 as ``caught`` by
``test=age,entry_age,half_expiry,fill_race``.

.. list-table::
   :header-rows: 1

   * - level
     - run
     - all modules (bar 85%)
     - control logic (bar 70%)
   * - partition
     - ``upp_part``, before
     - 28 of 30, 93.3%
     - 17 of 20, 85%, 1 set aside
   * - partition
     - ``mutant_work_part``, after
     - 28 of 30, 93.3%
     - 19 of 20, 95%, 1 set aside
   * - top
     - ``upp_top_s12fn``, before
     - 28 of 30, 93.3%, 2 proved equivalent, 1 set aside
     - 19 of 20, 95%, 1 proved equivalent
   * - top
     - ``mutant_work_top``, after
     - 28 of 30, 93.3%, 2 proved equivalent, 1 set aside
     - 20 of 20, 100%, 1 proved equivalent
   * - partition
     - ``mutant_work_part2``, with ``fill_race``
     - 28 of 30, 93.3%
     - 19 of 20, 95%, 1 set aside
   * - top
     - ``mutant_work_top2``, with ``fill_race``
     - 29 of 30, 96.7%, 2 proved equivalent, 1 set aside
     - 20 of 20, 100%, 1 proved equivalent

The survivors left are 17, 21 and 102 in the partition and 4 at the top. The
age run took 0.30 s at the partition and 1.13 s at the top in the first pair
of runs, against 0.15 s and 0.94 s before, and 0.33 s and 1.24 s with
``fill_race`` (72,105 and 74,125 simulated cycles).

What was not run
----------------

Gate-level simulation and coverage were not run with the new bench, and
Icarus was not used. All four sign-off runs read the RTL with the clock gate
enable change to ``upp_cp_steer`` and ``upp_eg_merge``
(runs/upp_top_eco_4.rst). The argument for 4 rests on reading the RTL. The
proof for 102 covers the writer alone, under an assumption on ``in_wake`` that
we read from the partition's beamformer buffer and did not prove.

``fill_race`` places the race at queue position 6 and in half 0 only, the copy
that this draw mutated. The same fault in another entry or in half 1 would not
be caught, and a sweep for each would cost another 4,200 cycles at the
partition and 5,600 at the top, almost all of it sync points. The outcome
required after W rests on the 16-cycle settle time that the benches assume for
a transfer to reach the logic behind a port. Half 1 is held by a 273-PRB
section that egress back-pressure stalls. A design that could buffer that
whole section would let U take half 1, T's half would then wait for W, and
the case could pass without ever placing the descriptor at the reclaim.
