Partition ECO, runs 3 and 4: default rules, padding and the stuck scan pins
===========================================================================

Both runs start, like runs/upp_part_eco_1.rst, from the routed partition and
its extracted parasitics (``make part-eco``). Three changes went in after the
first two runs:

* the clock repairs are back on, and every clock net that is routed again
  drops the tree's double-spacing rule, which had given 1,593 spacing
  violations against the M1 and M2 rails in run 1;
* hold is repaired to a 6 ps margin (``ECO_HOLD_MARGIN_PS``), since flat
  timing across both levels reads hold inside a block a few picoseconds worse;
* every cell that the hold repair adds gets one free site on each side.

Run 3
-----

The repairs matched run 1's clock edits and added 589 hold buffers::

    [INFO FLW-9602] 26 register clock pins over 50 ps on 8 nets.
    [INFO FLW-9603] u_writer.a_data[95]$_DFF_P_/CLK was 55.3 ps ahead of the mean arrival; one more stage.
    [INFO RSZ-0046] Found 1003 endpoints with hold violations.
    [INFO RSZ-0032] Inserted 589 hold buffers.
    [INFO FLW-9601] 1242 nets to route again.

Detailed routing left 1,473 violations after its first iteration and 764
after its second, about as run 2 did (1,336 and 796), and the third stopped
on the same two pins as in run 2::

    [ERROR DRT-1231] Pin u_queue.entry_desc\[94\]$_DFF_P_/SE does not have access point
    [ERROR DRT-1231] Pin u_packer.held_bits\[177\]$_DFF_P_/SI does not have access point

The script removed the two nets' wires and started again, and the restart's
first iteration ended at 2,261 violations. The run was stopped there.

So removing the nets' wires alone does not give these pins access again, and
the padding did not keep it for them either. Neither flop was moved by the
ECO. Their access points are taken by something that the ECO placed or moved
beside them, which was not traced in this run.

Run 4
-----

``flow/upp_part/eco.tcl`` now moves a cell whose pin lost access: the cell
alone is unlocked, padded by two sites on each side and legalized, its nets
lose their wires, global routing routes them again, and detailed routing
starts over (at most three times). Run 4 repeated run 3 exactly up to the
second iteration (589 buffers, 1,473 and 764 violations). It was stopped one
minute into the third iteration, before reaching the stuck pins, to free the
memory for the top's detailed route (the ECO's router held 25 GB, the top's
needs 33 GB of the machine's 47 GB). The move has therefore not been seen
to run.

The partition's final stage still starts from the routed database, and its
hold, clock and IR items stay open as in runs/upp_part_signoff_2.rst.

Three more starts of run 4's script were stopped before the stuck pins: one
on 3 threads, which still held 24 GB, was stopped to keep memory for the top's
router, and two on 8 threads were killed by the kernel for want of memory (dmesg: "Out of memory: Killed process", 26.5 and 21.6 GB resident), while the
top's sign-off and power runs were going. The partition's router needs about
25 GB whatever its thread count, so the ECO must run while nothing else large
does.
