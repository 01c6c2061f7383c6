upp_part clock tree, runs 1 and 2
=================================

The partition was taken from the placed database (12 scan chains, 8,205 flops)
through the clock tree with ``make part-cts``. The tree step reads the flow's SDC
again after the tree is built, so port delays refer to the mean clock arrival, and
repairs setup and hold at the slow and fast corners together.

Tree structure
--------------

Most flops sit behind one or two clock gates (the unit gates and the gates that
synthesis adds for load enables). The tree builder balances the gates' branches
by their insertion delay and pads the ungated branch with a chain of 16
single-load buffers. Built without that balancing (``-no_insertion_delay``) the
registers spread over 311 ps at SS, against 138 ps with it, so the stock
balancing stays::

    stock:                 core_clk slow n=8205 min 476.4 median 537.8 max 614.7 mean 546.7 ps
    -no_insertion_delay:   core_clk slow n=8205 min 205.1 median 359.0 max 516.4 mean 384.4 ps

Clock wires are estimated on M5 (``set_wire_rc -clock -layer M5``). An estimate
taken before the clock was propagated left the clock nets without parasitics and
read 150 ps less latency. Every figure here is taken with propagated clocks.

Port registers
--------------

The 540 registers on port paths start 20 to 46 ps after the mean arrival at SS
(the ungated ones ride on the padding chain). The hook takes one stage out of
the padding, moves late clock gates or registers up one level of the tree, adds
a stage ahead of early ones and takes back any move that leaves its registers
further from the mean::

    [INFO FLW-9518] 15 ungated port registers 31.7 to 38.8 ps from the mean, 17 padding stages of 25.2 ps, 1 taken out.
    [INFO FLW-9512] Round 3: mean arrival 580.2 ps; port registers early on 0 nets, late on 0.
    [INFO FLW-9514] 539 of 540 port registers within 25 ps of the mean arrival at both corners.

SRAM clocks
-----------

The SRAMs are taken off the clock net before the tree and get a branch of their
own afterwards, a binary tree of seven BUFx12 built over their clock pins. Hung
on the nearest register-tree leaf instead, they arrived 86 to 171 ps after the
mean, because the ungated register tree has no leaf near the SRAM row. The
branch taps the register tree's padding chain where the SRAMs land 25 ps ahead
of the mean.

In run 1 the branch's long wire hung directly on the tapped net. It slowed that
net, and with it the ungated port registers, by 13 ps, which put ``eg_valid``
37.5 ps after the mean at SS. Run 2 drives the branch through a buffer placed at
the tapped net's driver::

    [INFO FLW-9516] u_grid.g_sram[0].u_sram.u_ram/clk arrives 564.0 ps after the clock edge, -16.2 ps from the mean, slew 56.6 ps.
    [INFO FLW-9516] u_grid.g_sram[7].u_sram.u_ram/clk arrives 562.4 ps after the clock edge, -17.8 ps from the mean, slew 55.7 ps.

Results
-------

Figures after the tree step's repair and detailed placement, placement
parasitics, flow SDC. Port-register offsets are measured as the SDC's reference
pin is chosen, from each register's mean of early and late arrival.

.. list-table::
   :header-rows: 1

   * - run
     - setup WNS SS
     - hold WNS FF
     - TNS
     - hold cells
     - port registers from mean, SS
     - utilization
   * - placed
     - +68.0 ps
     - not repaired
     - 0
     - 0
     - no tree
     - 49.5%
   * - 1
     - +8.7 ps
     - +9.7 ps
     - 0
     - 7,259
     - +1.1 to +37.5 ps
     - 52.6%
   * - 2
     - +16.8 ps
     - +9.7 ps
     - 0
     - 7,288
     - +1.4 to +24.3 ps
     - 52.6%

Run 2 also repairs setup to a margin of 20 ps, because the clock gates' enables
had lost most of the placed slack to the tree. The tree step took 7 min 47 s on
8 threads.

The 540 port registers include the chain ends that the scan ports reach. Not
checked here: clock slew at the typical corner (the SRAM pins read 56 ps at SS).
