RTL code coverage of both levels
================================

We measure line and branch coverage of the RTL with Verilator 5.046
(``--coverage-line``). Each level's bench is built once and run with every
plusarg set in the bench list of its design file, twelve runs a level. The runs
of a level are merged with ``verilator_coverage --write``, reduced to the
level's own RTL less the exclusions below, and annotated with
``verilator_coverage --annotate``. The figures were made by ``make coverage``
(``tests/coverage/run.py --threads 4 --jobs 4 --bar 90``) on the tree at
``2e2512d``, with every run passing.

.. list-table::
   :header-rows: 1

   * - level
     - RTL counted
     - line
     - branch
   * - ``upp_part``
     - ``upp_part`` and its units (the files of the partition's design file)
     - 99.6% (853 of 856)
     - 99.6% (277 of 278)
   * - ``upp_top``
     - ``upp_top``, ``upp_bf_skid``, ``upp_cp_steer``, ``upp_eg_merge``,
       ``upp_reset_stage``, ``upp_clock_gate``
     - 100.0% (114 of 114)
     - 100.0% (54 of 54)

A line is a source line that carries a coverage point, and it is covered when
any point on it counted. The script checks that these lines and their hits are
exactly the ``DA`` records of ``verilator_coverage --write-info``. A branch is
an arm of an ``if`` or of a ``?:`` that Verilator records as a branch point.
Verilator records some decisions as line points instead (the reset arm of a
register block, ``else if`` arms and ``case`` items), so those count in the
line figure. Every arm of either kind is hit except the two listed below.

The check fails when a figure is under the bar, when a build or a run fails
(no ``BENCH PASS`` in its log, a non-zero exit or a time-out), when a run's
coverage file or any input is missing, when a line of a coverage file does not
parse, and when an exclusion matches no point.

Models
------

The SRAM is the kit's behavioural ``fakeram_256x128`` model, written into
``build/coverage/models`` with one change. The kit's model ORs the write data
into the stored word (``mem[addr_in] <= (wd_in) | (mem[addr_in])``), so a
rewritten word keeps its old ones. Built with it unchanged, ``test=burst`` on
the partition failed with five wrong payload bytes, so the script replaces the
statement by a plain write and stops if it does not find it exactly once. The
clock gate is a latch model in ``tests/coverage/cell_models.sv``. Both models
are built with coverage off.

Exclusions
----------

The exclusions are kept in ``tests/coverage/exclusions.txt``. All five are
functions of ``upp_gather`` that are called only from the initialisers of the
``WALK`` and ``BANK_FIT`` localparams. They are evaluated at elaboration and
leave no run-time code, in simulation or in the netlist. ``following()`` is
also called at run time (in the section table) and stays counted.

.. list-table::
   :header-rows: 1

   * - function
     - reason
   * - ``distance``
     - called only from ``walk_offsets``
   * - ``walk_offsets``
     - builds ``WALK`` and ``BANK_FIT`` at elaboration
   * - ``walk_from``
     - builds ``WALK`` at elaboration
   * - ``walk_table``
     - initialiser of ``WALK``
   * - ``bank_fit_table``
     - initialiser of ``BANK_FIT``

They remove 15 points, all in the partition.

.. list-table::
   :header-rows: 1

   * - level
     - line before
     - line after
     - branch before
     - branch after
   * - ``upp_part``
     - 94.6% (853 of 902)
     - 99.6% (853 of 856)
     - 98.2% (277 of 282)
     - 99.6% (277 of 278)
   * - ``upp_top``
     - 100.0%
     - 100.0%
     - 100.0%
     - 100.0%

Uncovered items
---------------

Two points stay uncovered, both in ``following()`` of ``upp_gather``:

.. code-block:: text

   upp_part: line 99.6% (853/856), branch 99.6% (277/278), 15 points excluded
     uncovered rtl/upp_gather.sv:75 line elsif
     uncovered rtl/upp_gather.sv:77 branch if

These are the two arms that end in ``return``. They are reached (with a dense
reMask every position is selected, so the first arm returns on every call),
but Verilator loses their counts. A small function with the same shape, two
``if`` arms that return and a final ``return``, called four times, gave the
right results while both arms counted 0. We did not exclude the two points,
because the code is reachable. No bench run was added, since no stimulus can
raise those counts.

What is not measured
--------------------

Verilator's line coverage does not instrument continuous assignments or
instances. ``upp_top.sv`` and ``upp_clock_gate.sv`` are structure only and
have no points, so the top's figures come from ``upp_bf_skid``,
``upp_cp_steer``, ``upp_eg_merge`` and ``upp_reset_stage``. Points are merged
over every instance of a module, so the eight skid registers, the four merges
and the fourteen reset stages are counted as one each, and a point hit in one
instance counts as covered for all. The top's runs also exercise the eight
partitions, but those points count only at the partition level. Toggle and
expression coverage were not run.

Failing inputs
--------------

The check was run on three bad inputs and failed on each:

.. list-table::
   :header-rows: 1

   * - bad input
     - what it printed
   * - ``make coverage COVERAGE_BAR=99.9``
     - ``FAILED below the bar of 99.9%`` under ``upp_part``, then
       ``coverage: FAIL in 54 s``, exit status 2 from make
   * - ``run05.dat`` of the top deleted, then ``run.py --report-only``
     - ``FAILED run05 (+test=idle): no coverage file`` and
       ``coverage: FAIL: upp_top: missing coverage files
       build/coverage/upp_top/run05.dat``, exit status 1
   * - a thirteenth partition run ``+test=burst +max_cycles=2000`` added to a
       scratch copy of the design file
     - ``FAILED run13 (+test=burst +max_cycles=2000): no BENCH PASS`` and
       ``coverage: FAIL``

An exclusion that matches no point (``rtl/upp_top.sv | 10-20``) printed
``exclusion rtl/upp_top.sv | 10-20 matches no point``, and one naming a
missing function stopped the script before any build.

Run time
--------

``make coverage`` took 61 s of wall time from an empty ``build/coverage``, with
four build jobs and four runs in parallel, on the shared machine at a load
average of about 16. The top's build is most of it (about 41 s), and the
twelve top runs take about 4 s.
