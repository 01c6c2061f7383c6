Design review
=============

The plan was reviewed before design work by readers who had only the
requirements and the plan, and again later by a second reading of the plan.
Rows M1 to M4 are faults that the Murphi models found. Each fault below was
shown by a concrete failing case. The last column names the test or run that
covers it. Bench runs are named as in the design's bench list
(``tb/upp_top_tb.sv`` and ``tb/upp_part_tb.sv``).

.. list-table::
   :header-rows: 1
   :widths: 4 30 6 30 30

   * - id
     - failing case
     - severity
     - fix
     - covered by
   * - R1
     - The next slot's descriptor for layer 0, symbols 0 to 13, arrives while
       symbol 9 of this slot is written. Matched on layer and symbol alone, it
       is served with this slot's symbols 10 to 13, retires after 13, and the
       next slot gets no section.
     - high
     - A 4-bit slot number in the descriptor and in ``bf_tag``; matching on
       layer, slot and symbol.
     - bench run ``test=review`` at both levels; the Murphi message model
       with two slots
   * - R2
     - One active layer and two full-band sections on symbol 13. While the
       reader serves the first, the writer claims the other half for the next
       slot's symbol 0, and a wrap rule retired both sections; the second was
       never sent.
     - high
     - Only the reader side retires a descriptor, after serving every symbol
       of its mask, after a later slot's layer-symbol of its layer or any
       layer-symbol two slots later, or at its age limit.
     - bench run ``test=review``; both Murphi models
   * - R3
     - Eighteen fourteen-symbol sections to one partition. The seventeenth
       held ``cp_ready`` low for the whole port, other partitions' data was
       reclaimed before their descriptors got in, and three carriers lost a
       slot.
     - high
     - Sixteen credits per partition in ``upp_cp_steer``; a descriptor without
       a credit is dropped and flagged on ``cp_drop``; the port never stalls
       for one partition.
     - bench run ``test=review`` (exactly two drops at the top)
   * - R4
     - With two top stages, a partition input register and a registered full
       flag, descriptors accepted in the five cycles after the sixteenth reach
       a full queue and are lost or overwrite live entries.
     - high
     - The credit counters of R3 sit at the port, so the decision is made
       where the descriptor is accepted.
     - bench run ``test=review`` (exactly four drops); the Murphi reader
       pipeline model
   * - R5
     - Descriptor D1, a configuration write, then D2, all for layer 0 with
       full symbol masks. At every later symbol D1 and D2 are served from one
       register value, so one of them uses a value from the wrong side of the
       write.
     - medium
     - Each queue entry keeps a copy of the configuration fields that shape
       its sections, taken at arrival.
     - bench run ``test=review``
   * - R6
     - With the clock gates' test enable held at 1, OpenSTA passes no clock
       edge through the gate, so the flow would not time the gated flops in
       shift mode or repair hold on their scan paths.
     - high
     - The flow's SDC leaves ``scan_en`` free. Sign-off's modes set it by
       case analysis (see C2 for where).
     - sign-off hold in ``shift`` at FF at both levels; scan shift simulation
       through every chain
   * - R7
     - One RE per PRB at 16 bits is 40 bits a PRB. With a header word and a
       padded last word, a 40-PRB section took 14 cycles (2.86 REs a cycle),
       and every such section up to 77 PRBs missed 3.
     - high
     - One message per layer-symbol, 6-byte section headers in the byte
       stream, padding only at the message end. A section of ``N`` such PRBs
       runs at ``16N / (6 + 5N)``, at least 3 from 18 PRBs up. Shorter sparse
       sections fall below 3 because of their header bytes, a known limit.
     - bench run ``test=sparse``: figure ``sparse_min_re_per_kcycle`` (the run
       fails below 3,000) and ``short_section_re_per_kcycle``
   * - R8
     - Four full-band sections with reMasks 0x111, 0x222, 0x444 and 0x888 read
       four words and write one every cycle, 25.6 mW of SRAM per partition
       against 11.2 mW for the single-section burst, so IR held at 1.25 times
       burst would miss 3% under a legal workload.
     - high
     - Sign-off's power and IR use that peak workload; the idle and
       quarter-load ratios stay against the burst.
     - the peak bench run as sign-off's power workload at both levels; the
       project's power reports for burst, peak, idle and quarter load
   * - R9
     - A 244 x 122 um core with 25,000 cells reads 55.6 to 58.0% on the final
       layout once repair, the tree and SRAM hold buffers add 8 to 24% of cell
       area.
     - medium
     - The outline is derived from the first repaired placement, about
       252 x 126 um.
     - the outline was derived from the first placement (274.32 x 137.16 um);
       the floorplan check on the final layout is still to run
   * - C1
     - The last layer-symbol before a pause (layer 7, slot 5, symbol 13) stays
       full. Fifteen slots later the next slot 5's descriptor for layer 7
       arrives ahead of its data, matches the old half, sends 16-slot-old
       samples as new and retires, so the real slot 5 goes unserved.
     - high
     - A full half that is neither pending nor being read becomes free at
       ``AGE_LIMIT`` (4,096-cycle ticks, about 1 ms by default), well below
       the sixteen slots after which slot numbers repeat.
     - bench run ``test=age``, with ``entry_age`` and ``half_expiry`` in the same run
   * - C2
     - Sign-off's shift mode held ``scan_en`` at 1 on the port, which also
       holds the clock gates' test enables, so the gated flops (over 90%) got
       no ``scan_clk`` and their scan paths no setup or hold check.
     - high
     - Sign-off's shift mode sets the case value on the scan flops' own scan
       enable pins and leaves the gates' test enables free; a script fails if
       any scan flop's clock pin has no ``scan_clk``.
     - sign-off timing in ``shift``; ``make scan-clock-check``
   * - C3
     - Only layer 0 active. Half 0 holds symbol 12 (full, idle) and half 1
       holds symbol 13 being drained. A late descriptor for symbols 12 and 13
       is served on half 1, retired after its highest symbol, and symbol 12,
       still in half 0, is never sent.
     - high
     - Each entry records its served symbols. It retires when all are served,
       and the later-slot rule waits while a filling or full half holds one
       of its unserved symbols. A pending half cannot be reclaimed.
     - bench run ``test=cases``; both Murphi models
   * - C4
     - A half is full with no matching descriptor. Descriptor A arrives and
       makes a message shorter than one word. Kept open, it waits for the
       half to be reclaimed and misses the 20-cycle limit. Closed, the next
       descriptor B for that half needs a second message, against "one
       message per layer-symbol".
     - medium
     - A message ends when no queued descriptor still matches its half; a
       later descriptor starts another message with the same header; a
       layer-symbol without sections sends nothing. The reference model
       accepts either grouping.
     - bench run ``test=cases``
   * - C5
     - Descriptor D for layer 0, slot 5, symbol 13 arrives after its half was
       reclaimed. The carrier pauses. D stays queued, since every retirement
       rule needed the reader to finish a layer-symbol, and is applied to the
       next slot 5 sixteen slots later while holding a credit all the while.
     - high
     - A descriptor also retires at its age limit and returns its credit.
     - bench run ``test=age``, with ``entry_age`` and ``half_expiry`` in the same run
   * - C6
     - Reset after word 400 of a layer-symbol. The beamformer is not reset and
       carries on with words whose ``bf_first`` is 0. Waiting for
       ``bf_first`` with ``bf_ready`` low would hang the port; accepting the
       words would fill a half with no valid tag.
     - medium
     - After reset the writer accepts and discards words until the first one
       with ``bf_first``.
     - bench run ``test=reset``
   * - M1
     - The reader takes descriptor D for a one-cycle section. The registered
       next entry still shows D in the following cycle, so D is taken and sent
       twice.
     - high
     - The reader ignores the next entry of a half for the cycle after each
       take.
     - Murphi reader pipeline model
   * - M2
     - A descriptor ages out in the cycle after its half fills, while the
       half is still offered to the reader. The writer reclaims the half in
       the same cycle that the reader starts on it.
     - high
     - The writer reclaims a full half only when it is not pending, not
       offered to the reader and not being read.
     - Murphi reader pipeline model
   * - M3
     - A half reaches its age limit in the cycle in which it is offered to the
       reader, is freed, and is read while the writer may claim it.
     - high
     - Expiry also waits while the half is offered to the reader.
     - Murphi reader pipeline model, in the variant in which halves age in
       any cycle
   * - M4
     - A malformed descriptor's credit and a retirement fall in one cycle, and
       ``cp_credit`` carries one credit a cycle, so one credit is lost for
       good.
     - medium
     - The discard's credit goes first and the retirement waits a cycle.
       Malformed descriptors sent back to back hold retirements off, which
       the interface states.
     - Murphi message model (credits conserved); bench run ``test=random1``
       sends malformed descriptors among valid ones and checks the credits
