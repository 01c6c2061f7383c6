upp_top v3: per-column pin registers, clock gates on the mean, port budgets on each stage's parasitics
========================================================================================================

Three trials of the top on the partition's run 2 views (``make top-grt
TOP_OUT=build/upp_top_v3 PART_VIEWS=build/upp_part_r2``, 8 threads), each from
the stage that its change touched. They take up four of the top's open
classes: the decoder's column-0 setup, hold on the global routes, port skew
and the balance of the tree.

Changes
-------

- RTL: the decoder's pin register ``word_q`` became four copies, one for each
  column (README, "RTL freeze"). Synthesis gives 6,466 flops to the top's own
  chains (646 or 647 a chain).
- Tree: the top's clock gates move along the tree until their registers are
  within 20 ps of the spine's mean, in both directions (the shared
  ``centre_clock_gates``; until now gates only moved up). Ungated registers
  more than 20 ps late move up past one buffer of their chain, and early ones
  share one more stage.
- Port budgets: read again after the tree edits, on the global routes and in
  the final report, and left out of the stage SDCs
  (``flow/common/port_budgets.tcl``, as in the partition's run 3).

Trials
------

In the first trial each copy was loaded only with words for its own column
and stood in its column's region. Its clock gate's enable was then decoded from
``cp_data`` on the input path, 150 um from the pins, and the repair after the
tree stopped at -131.9 ps on 28 such enables::

    final |       3 |     296 |       27 |      0 |    15 |    +0.0% | -131.906 |     -866.0 |    -1058.0 |     28 | _19063_/ENA

``_19063_`` is the clock gate of ``u_cp_steer.g_pin_copy[1]``. In the second
trial the copies stood at the centre, near the pins. The tree step converged::

    [INFO FLW-9520] Gate round 1: mean arrival 725.2 ps; 6 gates early, 10 late.
    [INFO FLW-9520] Gate round 3: mean arrival 725.9 ps; 0 gates early, 0 late.
    [INFO FLW-0195] 3 delay stages at the spine's root; spine mean arrival 844.0 ps at SS
    [INFO FLW-0192] partitions u_part0 u_part1: 8 repeaters and 0 delay stages; hold slack into the pins 22.7 ps, out of them 24.5 ps
    [INFO FLW-0192] partitions u_part2 u_part3: 4 repeaters and 7 delay stages; hold slack into the pins 34.8 ps, out of them 29.2 ps
    [INFO FLW-0192] partitions u_part4 u_part5: 5 repeaters and 9 delay stages; hold slack into the pins -14.2 ps, out of them -20.7 ps
    [INFO FLW-0192] partitions u_part6 u_part7: 9 repeaters and 0 delay stages; hold slack into the pins -3.0 ps, out of them 8.9 ps

990 endpoints missed hold before the repair after the tree (1,788 in the
first trial, 695 on the old RTL), and the repair left setup at -34.0 ps and
hold at -38.3 ps. Global routing then overflowed after 60 extra iterations,
with 287 left, 282 of them on M6::

    M6              1087248        103911            9.56%             3 /  0 / 282
    Total         11710871       1187910           10.14%             6 /  0 / 287
    [INFO GRT-0018] Total wirelength: 727021 um
    [ERROR GRT-0116] Global routing finished with congestion.

The 21 congested cells lie along the spine at x 475 to 633 um, on both sides
of the 42 um wide centre region, which held 903 cells against 585 before. The
spine runs east and west on M2, M4 and M6 only, between the partition rows.
Four copies at the centre send 192 nets each way along it, where the single
register sent 96.

Fix that follows
----------------

The copies now load with every accepted word, as the single register did, so
their clock gate takes ``accept`` at the centre and not a decode of the input.
Synthesis would merge equal copies, so each copy's process carries ``keep``,
and the flow's synthesis keeps 4 x 96 flops behind 41 clock gates in all
(``make top-synth``, build/upp_top_v4). The copies for columns 0 and 1 stand in
column 1's region and those for 2 and 3 in column 2's, which puts 96 nets on
each side of the centre again. This form has not reached global route yet; it
is to be judged there on the partition's run 3 views.

Not checked
-----------

No trial reached the repair on the global routes, so hold there, port skew on
the global routes and the column-0 path after routing were not measured. The
congestion map was read from the router's report file only.
