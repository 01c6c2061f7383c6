upp_part run 3: clock gates on the mean arrival and port budgets on each stage's parasitics, to global route
============================================================================================================

The second partition (runs/upp_part_route_2.rst) signed off open on three
classes: hold -28.7 ps at FF on 154 endpoints from ``u_writer.a_data`` into the
mouth registers, setup -12.0 ps at SS on seven ``bf_data`` inputs into
``skid_word``, and 70.6 ps of clock slew at TT on three pins, the worst
``u_writer.cur_half``. Run 3 starts again from the placed database of run 2
(``make part-grt`` on 8 threads) with three changes to the tree step and one to
how every later stage reads the port budgets.

Causes
------

A probe of run 2's final database with its SPEF grouped the registers by name
and took each group's clock arrival against the mean (509.7 ps at SS, 297.9 ps
at FF). The writer's a-stage came 70 ps early and the mouth registers 11 ps
late, while the BFP's head and backlog came 54 to 69 ps late::

    GRP u_writer.a_data                                 128 slow   -69.7 fast   -53.1
    GRP u_writer.cur_half                                 1 slow   -52.3 fast   -36.8
    GRP u_writer.g_mouth                                544 slow    11.1 fast     9.2
    GRP u_bfp.backlog                                   608 slow    53.5 fast    36.3
    GRP u_bfp.head                                       24 slow    68.9 fast    46.4

The tree builder balances gated branches coarsely. The a-stage sits behind two
clock gates with no delay stage ahead of them, while the mouth registers sit
behind a chain of eleven of the builder's delay buffers, so at FF the launch
came at 230 ps and the capture at 349 ps. The gate ahead of the writer,
``u_writer.u_unit_gate.u_icg``, is an ICGx1 that drove 10.6 fF, with 167 ps of
output slew at SS; it also drives ``cur_half`` directly, which gave the clock
slew miss.

The ``bf_data`` paths carried ten BUFx2 hold buffers, 390 ps at SS, and still
had 57 ps of hold to spare at FF on the final database. The flow's SDC puts the
port budgets against the register nearest the mean arrival, and write_sdc fixes
that register in each stage's SDC. On run 3's first global route, the register
chosen at the tree step (``u_packer.chunk[134]``) sat 38 ps after the mean at SS
and 20 ps before it at FF, so the inputs looked 20 ps earlier for hold and 38 ps
later for setup than sign-off reads them. That global route ended at -15.3 ps
of setup on ``skid_word[118]``.

Fixes
-----

- Clock gates are sized first: a gate whose output slew at SS is over 45 ps
  takes the next size up (``size_clock_gates`` in
  ``flow/common/clock_gates.tcl``; 9 gates resized). Sized after the moves
  below, in the first attempt of run 3, the writer's gates then ran 85 to 91
  ps early at SS on the global routes.
- Each clock gate whose registers are on average more than 20 ps from the mean
  gets one more buffer stage ahead of its clock pin, or moves up past one
  buffer of the tree, one step a round for eight rounds, outermost gates first
  (``centre_clock_gates``). Buffers that the moves leave without loads are
  removed (23).
- The stage SDCs from the tree step on leave out the port delays that name a
  reference register (818 of them), and each stage that times the ports reads
  the flow SDC again once its parasitics are in: the tree step, the repair on
  the global routes, the ECO and the final report
  (``flow/common/port_budgets.tcl``). On the global routes of run 3 the
  register chosen there, ``u_bfp.cm_field[46]``, is within 0.2 ps of the mean
  at both corners.

The tree step logs::

    [INFO FLW-9522] 9 clock gate resizes for output slew.
    [INFO FLW-9520] Gate round 1: mean arrival 565.0 ps; 4 gates early, 44 late.
    [INFO FLW-9520] Gate round 8: mean arrival 572.0 ps; 0 gates early, 5 late.
    [INFO FLW-9523] 23 buffers without loads removed.
    [INFO FLW-9514] 541 of 541 port registers within 25 ps of the mean arrival at both corners.
    [INFO FLW-9531] Port budgets of core_clk count from u_bfp.cm_field[54]$_SDFF_PN0_/CLK.

Global route
------------

The same probe on run 3's global routes (global_route again on
``5_1_grt.odb``, parasitics from the global routes) puts every register within
-21.3 to +22.2 ps of the mean at SS::

    means slow 5.493822547438408e-10 fast 3.2125980224799176e-10
    SPREAD slow -21.3 .. 22.2
    REF u_bfp.cm_field[46]$_SDFF_PN0_/CLK slow 5.494792398863524e-10 fast 3.2114642889435885e-10

.. list-table::
   :header-rows: 1

   * - figure
     - run 2
     - run 3
   * - register clock arrivals against the mean, SS
     - -93 to +32 ps on the global routes of run 3's first attempt; -72 to
       +69 ps on run 2's final database
     - -21.3 to +22.2 ps
   * - hold endpoints before the repair on the global routes
     - 1,281, worst -57 ps
     - 952, worst -29.0 ps
   * - setup and hold after that repair (flow, SS and FF)
     - -10.2 ps and +7.9 ps
     - +2.4 ps and +8.5 ps
   * - ``u_writer.a_data[11]`` into the mouth, hold at FF
     - -28.7 ps (sign-off, final)
     - +80.8 ps (global routes)
   * - overflow, wire
     - 0, 508,542 um
     - 0, 506,807 um

Input padding
-------------

The ``bf_data`` inputs still carry ten hold buffers each, about 330 ps at SS,
and the hold at FF on ``skid_word[244]`` has 47 ps to spare on the global
routes. Those buffers come from the repair after the tree, on placement
estimates. What an input needs at FF is the 50 ps budget, 8 ps of
uncertainty, the 10 ps margin, about 4 ps of library hold and about 30 ps of
derate, since the early reference register and the late capture register take
5% each on some 300 ps of tree with no common path credited, which comes to
about 100 ps. A BUFx2 is 2.1 to 2.3 times slower at SS than at FF, so even a
chain sized exactly to that need is about 220 ps at SS. The bar of about 100
ps of padding at SS is therefore not met, and it cannot be met with these
budgets and derates by the tree alone. Setup on the inputs is met on the
global routes (+2.4 ps, ``skid_word[259]``, after the repair swapped 20
threshold voltages).

Not checked
-----------

The probe script is not committed. The figures of run 2's first attempt at
run 3 (gates sized after the moves) are from that attempt's global-route log
and the probe only.
