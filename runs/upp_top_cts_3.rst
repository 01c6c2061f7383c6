Top trial: design repair after the own clock-tree edits
=======================================================

Trial of the fix that runs/upp_top_route_2.rst proposed for the top's slew
misses: ``repair_design_helper`` in ``flow/upp_top/post_cts.tcl`` after the
partition feeds, the spine delay stages and the restitched chains, before the
timing repair. It ran the clock tree and global route again from the same
placement in a scratch work folder, on 8 threads. The change is not
committed, since it made global routing worse.

The repair found and fixed what the hook's edits had left::

    [INFO RSZ-0034] Found 39 slew violations.
    [INFO RSZ-0039] Resized 2 instances.
    [INFO RSZ-0038] Inserted 44 buffers in 39 nets.

A probe with placement-estimated wires (``report_check_types -max_slew
-max_capacitance -violators``) then counted 179 violator lines on the clock
tree database against 231 before; the worst, ``u_cp_steer.part_valid[0]``'s
data pin at 987 ps, and the clock port's wires to the first feed buffers
(``clock_feed_0_0/A`` at 556 ps), are unchanged, the second because design
repair leaves clock nets alone.

.. list-table::
   :header-rows: 1

   * - run
     - setup after the tree's repair
     - setup at global route
     - TNS at global route
     - hold at global route
     - overflow
   * - runs/upp_top_cts_2.rst
     - -91 ps
     - -113 ps
     - -4.2 ns
     - -68 ps
     - 0
   * - this trial
     - -91.1 ps
     - -203.3 ps
     - -6.29 ns
     - -154.0 ps
     - 0

The hold misses moved to the last pair's pins: at ``u_part7/scan_in[8]`` the
required time rose from 665.7 to 1,125.8 ps, so that pair's clock now reaches
its pins about 460 ps later at global route than at the tree. Where that
delay came from was not traced in this trial; the feeds are balanced by their
own procedure before the repair, and nothing keeps the later repairs off
their paths. The next attempt
keeps the feed and spine nets out of the repair (dont_touch), gives the clock
port a repeater at the pin, and repairs again at global route.
