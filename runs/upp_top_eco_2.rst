upp_top v6 ECO, second record: routing from the guides, repeaters, and the global router's grid
=================================================================================================

``make top-eco`` and ``make top-final`` on 8 threads, on v6's routed database
(runs/upp_top_route_4.rst) and its extraction, with the signed-off partition's
views (``TOP_ECO_PART_VIEWS`` is build/upp_part), as in runs/upp_top_eco_1.rst.
Two attempts are recorded here, the third and fourth of the ECO. Sign-off figures
are from ``signoff run signoff/upp_top.toml --only slack,clocks,electrical``
on each final database.

Why the router stalled
----------------------

The first two attempts (runs/upp_top_eco_1.rst) read three things that this
record settles.

* The ECO's first pass tracked v6's own route: 568, 1,469, 2,334 and 6,787
  violations at 10, 20, 30 and 80% against 530, 1,620, 2,360 and 6,151 in v6's
  first pass, and it took as long (25.7 and 25.3 minutes). The router reworks
  every region in its first pass whether or not wires are kept, so keeping the
  untouched wires saved no time.
* The retry after the access failure started from the aborted pass's wires: its
  count stood at 8,684 by 10% of its first pass, against 568 in the aborted
  pass. That retry is what stalled at about 8,150.
* The repairs resized 53 cells in place, 36 of them to wider cells, while every
  cell that was placed before the ECO stood locked. The database after the
  repairs failed ``check_placement`` with 12 overlaps, such as::

      hold6325 (BUFx6f_ASAP7_75t_L) overlaps _13474_ (BUFx2_ASAP7_75t_L)
      input1366 (BUFx12f_ASAP7_75t_L) overlaps input1359 (BUFx12f_ASAP7_75t_L)
      [ERROR DPL-0033] detailed placement checks failed.

  and the nets of the resized cells kept wires drawn to the old pins.

The cells around the pin that lost its access (``u_bf_skid5.out_data[106]``,
pin SE) were all as v6 had them, and pin access found every pin
(``#stdCellPinNoAp = 0``); what took that pin's access in the first pass was
not found.

Fixes
-----

* Resized cells are legalised with the added ones, their nets are routed again,
  and ``check_placement`` stops the stage on any overlap
  (flow/upp_top/eco.tcl).
* With ``TOP_ECO_ROUTE_FRESH = 1`` the router starts from the global routes'
  guides with every signal wire dropped, as the route stage does, and drops them
  again before any retry (flow/common/eco_route.tcl).
* The 41 nets into output port buffers that still read over 300 ps of slew at
  SS after the repairs get a repeater every 90 um on the line from their driver,
  legalised with the other added cells (flow/upp_top/eco_ports.tcl). They are
  the upper partitions' ``scan_out`` nets (40, 385.1 ps at ``output2528`` the
  worst) and ``cp_drop[2]``. Each repeater lands in the channel next to the
  lower partition that its wire crosses. In a probe on placement estimates, a
  repeater halfway up ``cp_valid``'s 143 um run gained 1 ps (106.0 ps from the
  input buffer to the clock gate's enable before, 105.2 after), so inputs get
  none.

Third attempt: the route from the guides
----------------------------------------

No pin lost its access, and the router reached 0 violations in 22 iterations
and 92.5 minutes::

    [INFO FLW-9665] 41 repeaters on output port nets.
    [INFO FLW-9662] 2826 cells added and 53 resized by the ECO.
    [INFO FLW-9664] 4729 nets to route again.
    [INFO FLW-9606] Pass 1 starts from the guides: 30283 nets lost their wires.
    10304 1489 1269 120 31 22 22 4 4 4 3 3 2 2 2 2 2 6 2 2 2 0
    Total wire length = 704393 um.

The router's peak memory was 40.6 GB (12.6 GB in v6's route stage), in the one
session that also holds the repairs' timing.

Sign-off on its final database met register clock slew at every corner and hold
at TT, and brought hold to -20.9 ps at FF and port skew to 65.2 ps at SS, but
setup fell to -305 ps at SS::

    fail setup/func/SS: -0.30495 ns (at least 0), bf_data[634] to u_bf_skid4.out_data[122]$_DFF_P_/D; 84 of 14913 endpoints miss
    fail output_setup/func/SS: -0.094544 ns (at least 0), u_eg_merge2.eg_data[7]$_DFF_P_/QN to eg_data[519]; 19 of 1183 endpoints miss
    fail hold/func/FF: -0.020882 ns (at least 0), u_bf_skid0.out_data[18]$_DFF_P_/QN to u_part0/bf_data[18]; 221 of 14913 endpoints miss
    fail port_skew/func/SS/core_clk: 0.065184 ns (at most 0.05), u_cp_steer.cp_drop[4]$_SDFF_PN0_/CLK at 0.6271, mean 0.572; 38 of 3902 port registers over
    fail slew/func/SS: 183 pins over; worst wire10955/A 1.155 ns (at most 0.32)

The worst path is the nets that the repairs made, routed round the partitions::

    1   60.4206    0.4792    0.0886    1.3239 ^ input661/Y (BUFx2_ASAP7_75t_R)
    2    2.9028    0.0649    0.6038    1.9276 ^ wire10955/Y (BUFx12_ASAP7_75t_R)

``net660`` runs 144 um from the input buffer in the south margin to the skid
registers. On v6 it read 33.4 fF of wire, on guides that climb to M7; after the
ECO it read 59.3 fF, on guides of M1 to M6 with 23 boxes on M2 and 20 on M3, and
the new net behind the repair's buffer ``wire10892`` held guides on M1 to M4
alone. The incremental global route runs in the ECO's own session, which had
none of the route stage's setup (flow/upp_top/pre_global_route.tcl): no layer
adjustments, no clock layers, and, above all, the partitions read as blocks
while the router builds its grid, which leaves it no M7 over them. Every net
that the ECO made therefore went round the lower partitions on the lower
layers, and so did the clock nets of the re-feeds.

A probe on v6's routed database put the same buffer into three such nets and
routed them incrementally, once as the ECO did and once with the partitions read
as plain cells at the start of the incremental route::

    PROBE core=0 probe_net_1 guides M2 16 M3 5 M1 2
    PROBE core=1 probe_net_1 guides M1 2 M2 4 M3 3 M4 2 M5 2 M6 3 M7 1

Fourth attempt: the route stage's grid
--------------------------------------

The ECO now sets up the global router as the route stage does, with the
partitions read as plain cells for the start of each incremental route
(``eco_start_global_route`` in flow/upp_top/eco.tcl, also used by the retry in
flow/common/eco_route.tcl).

Before routing it read as the third attempt (setup -52.2 ps on the same clock
gate's enable, hold +6.0 ps, port skew 54.2 ps at SS with 23 registers over and
37.1 ps at FF, 2,478 hold buffers, the same 41 repeaters). No pin lost its
access, and the router reached 0 violations in 34 iterations and 90.9 minutes,
with 17,000 um less wire than the third attempt::

    [INFO FLW-9662] 2824 cells added and 53 resized by the ECO.
    [INFO FLW-9664] 4724 nets to route again.
    10044 1469 1260 107 33 18 18 2 2 2 2 2 2 2 7 1 1 ... 1 2 2 1 1 1 1 0
    Total wire length = 687481 um.
    [INFO DRT-0267] cpu time = 10:31:18, elapsed time = 01:30:53, memory = 29989.14 (MB), peak = 32123.34 (MB)

``make top-final`` then wrote its GDS, netlist and SPEF, and sign-off read::

    fail output_setup/func/SS: -0.063323 ns (at least 0), u_part0/scan_out[6] to scan_out[6]; 12 of 1183 endpoints miss
    fail setup/func/SS: -0.056569 ns (at least 0), cp_valid to _18995_/ENA; 6 of 14913 endpoints miss
    fail hold/func/SS: -0.007741 ns (at least 0), bf_last[1] to u_bf_skid1.skid_q[148]$_DFF_P_/D; 3 of 14913 endpoints miss
    fail hold/func/TT: -0.00693 ns (at least 0), bf_last[3] to u_bf_skid3.skid_q[148]$_DFF_P_/D; 9 of 14913 endpoints miss
    fail hold/func/FF: -0.020988 ns (at least 0), u_bf_skid0.out_data[18]$_DFF_P_/QN to u_part0/bf_data[18]; 234 of 14913 endpoints miss
    fail port_skew/func/SS/core_clk: 0.062467 ns (at most 0.05), u_cp_steer.cp_drop[4]$_SDFF_PN0_/CLK at 0.8203, mean 0.7579; 40 of 3902 port registers over
    fail port_skew/func/TT/core_clk: 0.053149 ns (at most 0.05), u_cp_steer.cp_drop[4]$_SDFF_PN0_/CLK at 0.626, mean 0.5729; 8 of 3902 port registers over
    fail slew/func/SS: 54 pins over; worst _13975_/A2 0.4012 ns (at most 0.32), hold8965/A 0.4007 ns (at most 0.32)
    fail slew/func/TT: 3 pins over; worst output2575/A 0.3712 ns (at most 0.32), output2594/A 0.3603 ns (at most 0.32)

Register clock slew passes at every corner, and port skew at FF. Two more runs
on the same database (``--only`` the other groups but drc, power and rebuilt)
passed lock, design, size, structure, equiv, rtl, gatesim, crossings,
placement, macros, grid, routing, lvs, corners, parasitics, sdc, constrained,
exceptions and ir (static drop 1.7422% VDD and 1.7808% VSS, at most 1.9).
The first of them was stopped by the kernel for memory while flat timing and
the power report ran beside it, and the groups that it had not reached ran
again on their own. The shift
mode reads the same as the functional one. The top's Liberty views were written
from this database, one openroad session a corner with the signed-off
partition's view of the same corner (views/upp_top); its LEF is unchanged.

What is left, and what limits it:

* Setup: the clock gate of the steering unit (``_18995_``) is clocked 497 ps
  after the clock port at SS, and the register to which the input budget
  counts 312 ps later. ``cp_valid`` then has 86 ps, after uncertainty and the
  gate's setup, for its input buffer, 143 um of wire up the channel and the AND
  gate, and takes 142 ps. The repair could not mend it (-52.2 ps before
  routing, in both attempts), and a repeater gained 1 ps. The enable needs a
  register of its own, or the gate a later point in the tree, both earlier
  stages than this ECO.
* Outputs: 12 ``scan_out`` ports, worst ``scan_out[6]`` at -63.3 ps, whose nets
  read under the 300 ps at which the ECO places repeaters, and after routing
  up to 360 ps at TT at the port buffer (``output2594/A``), which then takes
  230 ps.
* Port skew: 54.2 ps at SS before routing became 62.5 ps after it, worst the
  decoder's ``cp_drop[4]``. The ECO times the changed clock nets on their global
  routes, so the routed clock wires of the re-feeds run longer than it planned.
* Hold at FF, -21.0 ps on 234 endpoints, most at the partitions' ``bf_data``
  pins from the skid registers.
* Slew: 54 pins at SS up to 401 ps, on the skid registers' inputs and the
  hold buffers in front of them.

``make power-report-top`` on the same database (6 threads, 2,986 s), now
views/upp_top/power.txt, with which the top's ``rebuilt`` check passes
(``--only rebuilt``, 7 of 7 items), and so does sign-off's power check
(``--only power``, 400.47 mW)::

    workload     seq mW    comb mW   clock mW   cells mW    SRAM mW   total mW
    burst        52.324     72.928     53.007    178.259     89.062    267.321
    peak         60.780     80.671     58.154    199.605    203.494    403.099
    idle          3.638      9.151     11.492     24.281     12.800     37.081
    quarter      14.088     15.218     20.763     50.069     28.477     78.546
    idle cells / burst cells 13.6%, at most 15%
    quarter total / burst total 29.4%, at most 40%

Before and after
----------------

Sign-off figures (``--only slack,clocks,electrical``), SS unless named:

.. list-table::
   :header-rows: 1

   * - figure
     - v6 routed (runs/upp_top_route_4.rst)
     - third attempt
     - fourth attempt (final)
   * - setup WNS, endpoints
     - -54.7 ps, 12 (``cp_valid`` to a clock gate)
     - -305.0 ps, 84 (``bf_data[634]`` round the partitions)
     - -56.6 ps, 6 (``cp_valid`` to the same gate)
   * - output setup WNS, endpoints
     - -63.4 ps, 38 (``scan_out``)
     - -94.5 ps, 19 (``eg_data[519]``)
     - -63.3 ps, 12 (``scan_out[6]``)
   * - hold WNS at SS, TT, FF
     - -27.1, -33.0, -37.4 ps (560 endpoints at FF)
     - -2.4 ps, met, -20.9 ps (221 at FF)
     - -7.7, -6.9, -21.0 ps (234 at FF)
   * - port skew at SS, TT, FF (limit 50 ps)
     - 101.1, 88.2, 79.4 ps (31, 11 and 8 over)
     - 65.2, 55.1 ps (38 and 8 over), FF met
     - 62.5, 53.1 ps (40 and 8 over), FF met
   * - register clock slew at TT (limit 60 ps)
     - 149.4 ps on 10 pins
     - met
     - met
   * - data pins over 320 ps at SS, TT, FF
     - 457, 72, 63 (worst 518 ps)
     - 183, 148, 145 (worst 1,155 ps)
     - 54, 3, 3 (worst 401 ps)
   * - wire
     - 680,681 um
     - 704,393 um
     - 687,481 um
