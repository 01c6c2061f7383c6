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
367-bit accumulator shifter. We keep ``RE_LANES = 4``, because three lanes
save less than a tenth of the partition and miss both rate goals (next
section).

Three RE lanes
--------------

``RE_LANES`` is a localparam of the package, and the compaction network and
the gather's group rule are written for four lanes (the compaction stops
elaboration on any other value), so no parameter override alone builds a
three-lane partition. We synthesized a three-lane copy of the RTL that is
kept outside the repository and not shipped. It differs from the design in
these points:

* ``RE_LANES = 3`` in the package.
* The compaction window has six positions. A beat of three REs goes out when
  three or more are held, and the residue is up to three REs.
* A group fits while the residue plus its REs stays at most six. When three
  REs are held and the next word has four, the group reads no word and only
  emits the residue, so a dense section still gives one beat a cycle.
* The BFP window keeps five entries. A PRB of twelve REs spans at most five
  beats of three, which the window still holds.

Both builds ran through the project's synthesis (``make part-synth`` with
``UPP_PART_WORK`` in a build folder of their own and ``UPP_PART_CORES=4``,
the three-lane one with ``UPP_PART_RTL`` naming the copied sources). The
four-lane build is the current RTL and gave 47,659 cells, 180 fewer than the
first figure above (the difference was not traced). From ``synth_stat.txt``::

    four lanes:   47659 1.73E+04 cells   Chip area for module '\upp_part': 17251.996200
    three lanes:  43135 1.67E+04 cells   Chip area for module '\upp_part': 16711.413540

.. list-table::
   :header-rows: 1

   * - figure
     - four lanes
     - three lanes
     - change
   * - cells, flat
     - 47,659
     - 43,135
     - -9.5%
   * - area, all (um2)
     - 17,252.0
     - 16,711.4
     - -3.1%
   * - area, standard cells (um2)
     - 6,244.5
     - 5,703.9
     - -8.7%
   * - flops
     - 8,205
     - 7,644
     - -6.8%
   * - ``upp_packer`` cells
     - 10,837
     - 9,000
     - -17.0%
   * - ``upp_compact`` cells
     - 8,091
     - 6,762
     - -16.4%
   * - ``upp_bfp`` cells
     - 7,708
     - 6,139
     - -20.4%
   * - ``upp_gather`` cells
     - 5,194
     - 5,289
     - +1.8%

The eight SRAMs are 11,007.5 um2 of both areas. The other units move by about
a hundred cells at most, which is mapping noise (``upp_desc_queue`` gave 7,343 and
7,445 from the same RTL). The reader path shrinks by 17.8%, from 26,636 to
21,901 cells, so our earlier estimate of a quarter was too high and the
partition lands at 43,000 cells and not near 40,000.

The three-lane copy ran the partition testbench with all twelve cases
(Verilator, outside sign-off, because sign-off builds the bench on the
repository's RTL only). The SRAM and clock-gate models of that build give
exactly sign-off's figures on the four-lane RTL. Every case produced the
reference model's egress, and the four runs that measure time failed on
their figures alone:

.. list-table::
   :header-rows: 1

   * - figure
     - goal
     - four lanes
     - three lanes
   * - ``bench_dense_re_per_kcycle`` (burst)
     - at least 3,960
     - 3,974
     - 3,000
   * - peak rate (four sections)
     - at least 3,960
     - 3,975
     - 3,000
   * - ``bench_sparse_min_re_per_kcycle``
     - at least 3,000
     - 3,033
     - 2,967
   * - first payload word (cycles)
     - at most 16
     - 16
     - 17

The dense rate is the lane count, as the specification's throughput model
predicts. The slowest sparse message (270 REs in 91 cycles) runs at the
compaction's three REs a cycle with one cycle of headers. Three lanes would
save about 4,500 cells and miss the partition's rate goals and its latency
budget, so the design stays at four.

The three-lane build was not placed, timed or run through sign-off.

Two plan figures follow from the count. The flops do not fit eight chains of
at most 800, so the partition has twelve chains (684 flops each). The outline
was sized again for 53% on the final layout, and grew from 252 x 126 um to
274.32 x 137.16 um.
