Partition mutants: survivors 17 and 21
======================================

The mutants group of the partition's first complete sign-off run caught 28
of 30 mutants drawn over all modules (the bar is 26) and 17 of 20 in control
logic (the bar is 14), with one more set aside by rule. Two of the survivors
over all modules are answered here. Both change internal state that never
reaches an output, so no bench test can catch them, and none was added.

.. list-table::
   :header-rows: 1

   * - survivor
     - place
     - change
     - verdict
   * - 17
     - ``upp_grid``, written-PRB map, ``prb_bit[36]``
     - ``map_set`` stuck at 1 in ``map_set & (map_prb == 36)``
     - equivalent at the ports, by argument
   * - 21
     - ``upp_gather``, section table, ``load_fit[0][2][2]``
     - bit 4 of ``2 + load_cum[0][3]`` stuck at 1, so the entry is always 0
     - equivalent at the ports, by argument and an enumeration of the
       gather's group states

Survivor 17
-----------

Each half keeps a 273-bit map of the PRBs written since it was claimed. The
writer presents the PRB of the word it accepted one cycle earlier on
``map_prb`` with ``map_set`` high when that word was stored, and the map's
clock gate opens in the cycle after every accepted word of its half. The
mutant sets bit 36 whenever the map is clocked and ``map_prb`` is 36, whether
the word was stored or not. The map is clocked with ``map_set`` low in two
cases only:

* The accepted word was discarded. A word of a PRB of 273 or more never
  shows 36. A fourth or later word of PRB 36 follows the first word of that
  PRB in the same layer-symbol, which was stored, so bit 36 of the same half
  is already set.
* The first cycle after a reset, when the gate is still open from the reset.
  The writer's ``a_prb`` and ``a_half`` have no reset and may hold PRB 36 from
  the last word before it, so the mutant can set bit 36 of a map that the
  reset has just cleared.

The stray bit of the second case is in a free half. The gather reads a map
only for a half it serves, which must be full, and a half becomes full only
after a claim. The claim loads the map from the claiming word alone
(``written <= prb_bit``), which drops the stray bit before the half can be
read. The map feeds nothing else (``wmap`` goes only to the gather's zero
flags), so the partition's outputs are the same in every cycle.

With ``scan_en`` high every gate is open, but the map still only takes the
PRB of the last accepted word, which is already set in its half, so the same
two cases remain.

Survivor 21
-----------

When a section is loaded, the gather tables, for each start position of a
word in the PRB and each residue of 0 to 3 REs, whether a group of two,
three or four words fits (at most seven REs with the residue, every word in
its own bank). The mutant clears the entry for four words from word
position 0 with two REs held, so in that state the group would stop at three
words. It would change only the schedule, never the bytes, and only if the
state is reached with four words that fit.

The entry can be 1 only for reMasks whose next four words hold at most five
REs in four banks: one RE in each of words 0, 1 and 2, the same with two REs
in word 1 or in word 2, one RE in words 0 and 2 only, or one RE in word 0
only. For
these masks the residue from the section start never reaches two at position
0. With one RE a word every group of four holds four REs and the residue
stays 0. With counts 1, 1, 2 the walk goes from position 0 with none held to
position 1 with one, to position 2 with two, and then stays at position 2
with two, three words a group. With counts 1, 2, 1 it stays at position 2
with three held.

``scripts/gather_group_states.py`` replays the group rule for every reMask and
every section length from 1 to 273 PRBs. The decision depends only on the
word position, the residue and the words left, because a stall (credits,
the bubble after a two-beat flush, an undecided last group) delays a group
without changing it, and the residue is 0 at every section start::

    states reached (position, residue, words): 44
    groups from position 0 with 2 held: [1, 2, 3]
    sections in which 4 words fit there: 0

It exits 1 when the entry can decide a group. Asked about the entry for
none held (``--residue 0``), it finds 327,480 such sections (the first is
reMask 0x100 over 4 PRBs) and fails.

A proof on the RTL was tried as well. A miter of ``upp_gather`` and a copy
with the mutant, fed the same free inputs from a start of zeros with a reset
in the first cycle and ``scan_en`` low, compares every output in every
cycle. The clock gate is modelled as a latch and an AND gate, with
SymbiYosys in multiclock mode and ABC's ``pdr`` engine. It was stopped at
its 30-minute limit in frame 17 without a result, so it is not a proof. The
same miter with the entry for none held cleared instead gave a
counterexample within four clock cycles of the reset, in which the design
holds back a last group of four words (the message's end is still
undecided) while the copy issues three.

What was not run
----------------

No test was added, so the mutants group was not run again and the figures
above are those of the sign-off run. The argument for survivor 17 rests on
reading the writer and the grid, with no proof. The enumeration for survivor
21 is a model of the group rule written from the specification, not of the
RTL.
