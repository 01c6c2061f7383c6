Top clock tree on the routed partition's views
==============================================

This run replaced the stand-in with the views of the routed partition
(runs/upp_part_final_1.rst) and rebuilt the top from synthesis (``make
top-place``, then the clock tree and global route on 6 threads).

Cause
-----

The partition's registers are clocked 566 ps after its ``clk`` pin at SS. The
stock tree put the top's registers at a mean of 773 ps, so the partition pins
wanted about 207 ps. Near the outer columns the earliest tree buffers arrived
at 413 and 496 ps, so partitions 0, 1, 6 and 7 were clocked up to 430 ps late,
and the hold repair after the tree added 6,365 buffers, mostly on egress data
into the merge registers and on the partitions' inputs. The top's scan chains,
stitched by location before the tree, also crossed its gated branches, which
had cost 10,155 hold buffers in the stand-in run.

Fix
---

``flow/upp_top/post_cts.tcl`` now builds the partitions' clock itself. Each
pair of partitions (one column) gets a feed from the clock port: BUFx12
repeaters every 60 um along the spine, then delay stages beside the two pins.
The stages are added while the worst hold slack into the pins exceeds the
worst hold slack out of them (registers on the pins' output paths), so each
pair sits in the middle of its hold window at both corners. Where the feeds
cannot be early enough, the spine tree gets delay stages at its root. Port
budgets count from the registers' mean arrival, so the later spine costs no
port timing. Then ``scan_restitch_by_clock`` (``flow/common/scan.tcl``) orders
each of the top's ten chains from its latest clock group to its earliest.

::

    [INFO FLW-0195] 4 delay stages at the spine's root; spine mean arrival 942.9 ps at SS
    [INFO FLW-0192] partitions u_part0 u_part1: 7 repeaters and 1 delay stages; hold slack into the pins -22.7 ps, out of them -11.8 ps
    [INFO FLW-0192] partitions u_part2 u_part3: 2 repeaters and 10 delay stages; hold slack into the pins -14.0 ps, out of them -7.6 ps
    [INFO FLW-0192] partitions u_part4 u_part5: 3 repeaters and 9 delay stages; hold slack into the pins -27.4 ps, out of them -23.1 ps
    [INFO FLW-0192] partitions u_part6 u_part7: 8 repeaters and 0 delay stages; hold slack into the pins -9.0 ps, out of them 5.1 ps
    [INFO FLW-9415] Chain 96: 617 flops in 68 clock groups, latest first.
    [INFO FLW-9416] Restitched 10 chains by clock arrival; removed 39 buffers left without loads.

Results
-------

Timing is the flow's SDC with SS and FF in one session and wires estimated
from placement (clock wires at M5's resistance).

.. list-table::
   :header-rows: 1

   * - run
     - hold endpoints before repair
     - hold buffers
     - setup after repair
     - setup TNS
   * - stand-in partition (runs/upp_top_route_1.rst)
     - 5,288
     - 10,155
     - -102 ps
     - -10.3 ns
   * - real views, partitions on tree buffers
     - 2,758
     - 6,365
     - -88 ps
     - -1.70 ns
   * - real views, own feeds and reordered chains
     - 2,060
     - 2,919
     - -91 ps
     - -1.57 ns

Global routing of the last run had no overflow (731,874 um of wire) and read
setup -113 ps, TNS -4.2 ns and hold -68 ps; timing is not repaired again there.
The setup misses are the decoder's column-0 registers and clock-gate enables,
as in the stand-in run.

Not checked
-----------

The feeds balance the worst path on each side only, so both sides stay a little
negative and the repair pays for the rest. The balance was judged with the
flow's estimated wires; routed clock wires on the 60 um repeater spans will
shift it. Detailed routing of this database was running when this record was
written (runs/upp_top_route_2.rst).
