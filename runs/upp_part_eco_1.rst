Partition hold ECO on the routed database, two runs
===================================================

Both runs start from the routed partition (runs/upp_part_route_1.rst) and its
extracted parasitics, read at SS and FF in one session (``make part-eco``,
``flow/upp_part/eco.tcl``). Every placed cell is locked, so that only the cells
that the ECO adds can move; the nets whose pins change lose their wires and are
routed again. Neither run converged in detailed routing, and the final stage
still starts from the routed database.

Run 1: hold, clock slew, port clock and clock-buffer moves
-----------------------------------------------------------

Besides hold repair, this run added a clock buffer at the centre of each group
of register clock pins over 50 ps of slew at SS, one more clock stage at the
port register ``u_writer.a_data[95]``, and moved 35 clock buffers in the SRAM
channels beside the nearest M5 strap::

    [INFO RSZ-0046] Found 1613 endpoints with hold violations.
    [INFO FLW-9602] 26 register clock pins over 50 ps on 8 nets.
    [INFO FLW-9603] u_writer.a_data[95]$_DFF_P_/CLK was 55.3 ps ahead of the mean arrival; one more stage.
    [INFO FLW-9604] clkbuf_4_12__f__16538_ moves 3.8 um to the strap at x 131.17 um.

Hold repair met its 10 ps margin from a worst slack of -29.2 ps. The database
gained 1,036 cells (instances that the routed database lacks, fill aside).
Detailed routing left 2,227 violations after its first iteration, 891 after
the second and 874 after the third, then rose again and ended at 1,764 after
its last iteration: 1,593 metal spacing, 68 shorts, 65 end-of-line keep-outs,
20 cut spacing. 680 of the 1,764 pair a clock net with VDD or VSS on M1 or M2,
and 1,226 lie within 5 um of an added cell (measured on the ECO's database with
a short openroad script that was not committed).

Run 2: hold alone
-----------------

``ECO_CLOCK_REPAIR = 0`` (``flow/upp_part/eco.mk``) leaves out the clock
repairs, so that no clock net, with the tree's double-spacing rule, is routed
again::

    [INFO RSZ-0046] Found 848 endpoints with hold violations.
        0 |       0 |       0 |            0 |    +0.0% | -29.176 | -1527.448 | u_writer.g_mouth[1].mouth_data[77]$_DFF_P_/D
    final |       0 |       3 |            0 |    +0.3% |  10.008 |   0.000 | u_queue.entry_desc[492]$_DFF_P_/SI
    [INFO FLW-9601] 1187 nets to route again.

The legalizer placed 596 new cells, none more than 10.5 um from where the
repair put it. Detailed routing left 1,336 violations after its first
iteration and 796 after the second. In the third it stopped on two pins
without an access point, on nets that the repair had not touched::

    [ERROR DRT-1231] Pin u_queue.entry_desc\[94\]$_DFF_P_/SE does not have access point
    [ERROR DRT-1231] Pin u_packer.held_bits\[177\]$_DFF_P_/SI does not have access point
    [INFO FLW-9605] Routing net7403 again for u_queue.entry_desc\[94\]$_DFF_P_/SE.

The script then removed those two nets' wires, one of them the scan enable
net, and started detailed routing again. The run was stopped there, since it
had fallen at about the rate of run 1 and could not finish inside this pass.

Diagnosis and next step
-----------------------

Both runs' violations lie mostly beside the added cells, and the router's
first passes did not clear them around locked, routed neighbours. The next
attempts are, in order: padding the added cells so that the legalizer leaves
their neighbours' pin access free, and routing every net again from the ECO's
guides. A hold margin at the fast corner before routing would remove most of
the ECO: the flow read +8.8 ps of hold at FF after global routing, and sign-off
-29.2 ps (runs/upp_part_final_1.rst), mostly on the writer's mouth registers
and the SRAMs' write data, whose inputs need about 50 ps of hold.
