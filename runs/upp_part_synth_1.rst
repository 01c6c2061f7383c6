Partition, first synthesis
==========================

The first synthesis of the full partition (``make part-synth``, ASAP7, WC
corner for mapping, LVT base with RVT and SLVT allowed, Yosys clock gating
with ``ICGx1_ASAP7_75t_R``) gave 47,839 cells flat, against the plan's 25,000
and the specification's ceiling of 50,000. The units, counted with their
hierarchy kept through mapping (48,110 in all):

.. list-table::
   :header-rows: 1

   * - unit
     - cells
   * - ``upp_packer``
     - 10,837
   * - ``upp_compact``
     - 8,091
   * - ``upp_bfp``
     - 7,808
   * - ``upp_desc_queue``
     - 7,428
   * - ``upp_grid`` (plus 8 SRAMs)
     - 5,294
   * - ``upp_gather``
     - 5,194
   * - ``upp_writer``
     - 1,621
   * - ``upp_cfg``
     - 103
   * - pin registers and glue
     - 1,734

There are 8,205 flops, 98.0% of them behind a clock gate, and SLVT cells are
23.1% of all cells.

The reader path (compaction, BFP and packer) is most of the overrun. Its
widest parts are the compaction network's selection of four lanes from up to
nineteen REs, the BFP's five-beat window of raw samples, and the packer's
367-bit accumulator shifter. We keep ``RE_LANES = 4``. A three-lane version was
not synthesized. By our estimate these units would shrink by about a quarter,
which still leaves the partition near 40,000 cells, and the dense rate would
be capped at 3,000 REs per 1,000 cycles, below the specification's 3,960.

Two plan figures follow from the count. The flops do not fit eight chains of
at most 800, so the partition has twelve chains (684 flops each). The outline
was sized again for 53% on the final layout, and grew from 252 x 126 um to
274.32 x 137.16 um.
