Butterbur-UPP interface
=======================

This document gives what is seen at the ports and registers of ``upp_top`` and
``upp_part``. Formats of the egress stream and the compression rule are in the
specification. Every port is sampled or driven on the rising edge of ``clk``.
Every valid/ready port transfers a word in a cycle where both are high. A
sender keeps valid and data stable until the transfer, and ready may be
high or low in any cycle.

Top ports
---------

.. list-table::
   :header-rows: 1

   * - port
     - width
     - direction
     - description
   * - ``clk``
     - 1
     - in
     - the only clock, 1.0 GHz
   * - ``rst_n``
     - 1
     - in
     - synchronous reset, active low, at least 16 cycles
   * - ``bf_valid``, ``bf_ready``
     - 8
     - in, out
     - one handshake per partition, bit ``p`` for ``u_part(p)``
   * - ``bf_data``
     - 8 x 128
     - in
     - bits ``128p + 127`` to ``128p`` for partition ``p``, RE 0 in the lowest
       32 bits
   * - ``bf_first``, ``bf_last``
     - 8
     - in
     - first and last word of a layer-symbol
   * - ``bf_prb``
     - 8 x 9
     - in
     - PRB index of the word, bits ``9p + 8`` to ``9p``
   * - ``bf_tag``
     - 8 x 11
     - in
     - read with ``bf_first``: layer within the partition in bits 10 to 8,
       slot in 7 to 4, symbol in 3 to 0; bits ``11p + 10`` to ``11p``
   * - ``cp_valid``, ``cp_ready``
     - 1
     - in, out
     - descriptor or configuration packet; ``cp_ready`` is low only in reset
   * - ``cp_data``
     - 96
     - in
     - see the packet layouts below
   * - ``cp_drop``
     - 8
     - out
     - a one-cycle pulse on bit ``p`` for each descriptor for partition ``p``
       that is dropped for lack of credit
   * - ``eg_valid``, ``eg_ready``
     - 4
     - out, in
     - one stream per carrier, bit ``c``; a valid beat has at least one
       valid slot
   * - ``eg_data``
     - 4 x 256
     - out
     - bits ``256c + 255`` to ``256c``; slot 0 in the lower 128 bits
   * - ``eg_slot_valid``, ``eg_sop``, ``eg_eop``, ``eg_src``
     - 4 x 2
     - out
     - per slot, bit ``2c + s``; ``eg_src`` is 0 for ``u_part(2c)`` and 1
       for ``u_part(2c+1)``
   * - ``scan_en``
     - 1
     - in
     - shift enable
   * - ``scan_in``, ``scan_out``
     - 106
     - in, out
     - chain ``12p + k`` is chain ``k`` of ``u_part(p)``; chains 96 to 105
       are the top's own

Partition ports
---------------

A partition has the same interfaces for itself alone.

.. list-table::
   :header-rows: 1

   * - port
     - width
     - direction
     - description
   * - ``clk``, ``rst_n``
     - 1
     - in
     - as at the top; the top delivers ``rst_n`` already pipelined
   * - ``bf_valid``, ``bf_ready``, ``bf_first``, ``bf_last``
     - 1
     - in, out, in, in
     - beamformer handshake
   * - ``bf_data``
     - 128
     - in
     - four REs, RE 0 in bits 31 to 0
   * - ``bf_prb``
     - 9
     - in
     - PRB index
   * - ``bf_tag``
     - 11
     - in
     - layer, slot and symbol, read with ``bf_first``
   * - ``cp_valid``
     - 1
     - in
     - a steered descriptor or configuration packet
   * - ``cp_ready``
     - 1
     - out
     - low only in reset; the top sends a descriptor only with a credit
   * - ``cp_data``
     - 96
     - in
     - as at the top
   * - ``cp_credit``
     - 1
     - out
     - a one-cycle pulse for each retired or discarded descriptor
   * - ``eg_valid``, ``eg_ready``
     - 1
     - out, in
     - egress handshake
   * - ``eg_data``
     - 128
     - out
     - sixteen bytes, byte 0 in bits 127 to 120
   * - ``eg_sop``, ``eg_eop``
     - 1
     - out
     - first and last word of a message
   * - ``scan_en``
     - 1
     - in
     - shift enable
   * - ``scan_in``, ``scan_out``
     - 12
     - in, out
     - scan chains

Packet layouts
--------------

``cp_data[95:94]`` gives the kind of a ``cp`` word: 0 is a descriptor, 1 a
configuration packet, and 2 and 3 are reserved. The top accepts and ignores a
reserved word.

Descriptor:

.. list-table::
   :header-rows: 1

   * - bits
     - field
   * - 93 to 92
     - carrier
   * - 91 to 88
     - layer (0 to 15); bit 91 picks the partition of the pair
   * - 87 to 84
     - slot
   * - 83 to 72
     - section ID
   * - 71 to 63
     - start PRB
   * - 62 to 54
     - PRB count
   * - 53 to 42
     - reMask, bit 53 for RE 0
   * - 41 to 28
     - symbol mask, bit ``28 + s`` for symbol ``s``
   * - 27 to 23
     - mantissa width, 8 to 16
   * - 22 to 0
     - zero

A descriptor goes to partition ``2 * carrier + layer[3]``, which uses
``layer[2:0]``.

Configuration packet:

.. list-table::
   :header-rows: 1

   * - bits
     - field
   * - 93
     - broadcast: write all eight partitions
   * - 92 to 90
     - partition, when not broadcast
   * - 89 to 82
     - register address
   * - 81 to 32
     - zero
   * - 31 to 0
     - value

Registers
---------

Each partition has these registers. They are written only, by configuration
packets. Value bits above a register's bits are ignored.

.. list-table::
   :header-rows: 1

   * - address
     - name
     - bits
     - reset
     - description
   * - 0x00
     - ``ROUND_MODE``
     - 0
     - 1
     - 1 rounds mantissas to nearest, 0 truncates
   * - 0x01
     - ``AGE_LIMIT``
     - 7 to 0
     - 255
     - age at which a descriptor is retired and an idle full half is freed,
       in units of 4,096 cycles; 0 never ages

Age is counted by a free-running 4,096-cycle tick, so an age limit of ``A``
acts between ``(A - 1) x 4096 + 1`` and ``A x 4096`` cycles after the
descriptor arrives or the half becomes full. The reset value, 1.04 ms, is
longer than the C-plane lead and much shorter than the sixteen slots (8 ms at
30 kHz spacing) after which the slot number repeats.

Credits and drops
-----------------

The top keeps sixteen credits for each partition, equal to the queue's depth.
A descriptor for a partition takes one credit. With none left, the descriptor
is dropped and ``cp_drop`` pulses once for it, in the second cycle after
the cycle of its transfer. ``cp_ready`` never falls for lack of credit, so one full partition
never stalls the others. A credit returns when the partition retires or
discards the descriptor. A credit that returns in the cycle when a descriptor
for the same partition is decided is counted first, so that descriptor is
sent. Configuration packets take no credit. Reserved words are ignored.

Where requests meet
-------------------

.. list-table::
   :header-rows: 1

   * - requests
     - outcome
   * - writer and reader on one half
     - never at once: the writer claims only a free half, or a full half that
       the reader is not using and that no queued descriptor needs; a first
       word waits until one exists, and the partition's two-entry input
       buffer takes that word and one more before ``bf_ready`` falls. At the
       top, the skid register in the spine adds two entries, so
       ``bf_ready[p]`` falls after the waiting first word and at most three
       more (three in every probe of runs/interface_figures_1.rst, also with
       the previous layer-symbol's last word in the cycle before)
   * - two full halves both pending
     - the reader serves the half that became full first
   * - two descriptors for one layer-symbol
     - served in arrival order, in one message when both are queued before
       the first ends
   * - a descriptor arriving for a half that is being served
     - joins the same message if it arrives before the reader finishes the
       message's last section, else starts a new message with the same
       header; either grouping is correct
   * - configuration write and queued descriptors
     - descriptors keep the value current when they arrived; later ones see
       the new value
   * - descriptor with no credit
     - dropped, ``cp_drop`` pulses; other partitions are unaffected
   * - credit return and a descriptor in the same cycle
     - the return counts first
   * - the two partitions of one egress stream
     - when both have words, slot 0 takes the even partition's word and slot
       1 the odd's; when one has words, it may fill both slots, its older
       word in slot 0; each partition's words stay in order
   * - reset and a transfer
     - no port accepts a transfer while the logic behind it is in reset;
       words and descriptors in flight are lost, and the writer discards
       words until the next ``bf_first``
   * - several retirements in a cycle
     - one per cycle, lowest queue position first; ``cp_credit`` pulses once
       a cycle
   * - a discarded descriptor and a retirement in one cycle
     - the discard's credit goes first and the retirement waits a cycle, so
       malformed descriptors sent back to back hold retirements off
   * - a descriptor and the reclaim or expiry of its half in one cycle
     - the descriptor counts as queued from the cycle after it is accepted,
       so the half is reclaimed or freed and the descriptor is not served
       from it. At the top's ports, a descriptor transferred two or more
       cycles before the first word whose claim takes its half is served from
       it, and one transferred a cycle or more after that word is not, when
       the word claims the half without waiting. In the cycle before that word
       and in its own cycle the outcome is free: the grid trusts a full half
       only from its second full cycle, so a word right behind the half's last
       word claims it later than one that finds the half full for some time
       (runs/interface_figures_1.rst measured the first of these)
