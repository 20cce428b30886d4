.. ==========================================================================
.. README.rst   Table of the decisive flow and sign-off runs
.. ==========================================================================

=============
Argon-TQ runs
=============

Each run that decided something has a short record beside this file. The
table below gives, for each, the stage it reached and its main figures at
the slow corner (SS, 0.63 V, 100 C) with 5% derate and 35 ps setup
uncertainty. WNS and TNS are setup figures in ps, hold is the worst hold
slack in ps, overflow is the global-route overflow, DRC is the router's
violation count, and area is the standard-cell area in um2.

.. list-table::
   :header-rows: 1

   * - Run
     - Commit
     - Stage
     - WNS
     - TNS
     - Hold
     - Overflow
     - DRC
     - Area
   * - :doc:`synth_first`
     - 90c5501
     - synthesis
     - 
     - 
     - 
     - 
     - 
     - 16,856
   * - :doc:`place_first`
     - 4798bbd
     - detailed placement
     - -54.7
     - -1,020
     - 
     - 
     - 
     - 19,079
   * - :doc:`route_first`
     - d029792
     - detailed route, sign-off of layout and timing
     - +30.6
     - 0
     - +10.3
     - 5
     - 240 as committed, 0 with the banks moved
     - 19,789
   * - :doc:`signoff_first`
     - a5d4d1b
     - GDS, full sign-off
     - +39.2
     - 0
     - +9.1
     - 11
     - 0
     - 20,023
   * - :doc:`signoff_second`
     - b84dd71
     - GDS, full sign-off, stopped by memory
     - 
     - 
     - 
     - 12
     - 45 M7.W.2 markers
     - 
   * - :doc:`signoff_second`
     - 8680261
     - GDS, full sign-off
     - +42.3
     - 0
     - +8.0
     - 18
     - 0
     - 20,019
   * - :doc:`signoff_second`
     - 5bc5df7
     - clean ``make signoff``, SIGNOFF PASS
     - +42.3
     - 0
     - +8.0
     - 18
     - 0
     - 20,019
   * - :doc:`units_placement`
     - 70a5333
     - detailed placement, units against regions
     - -17.7
     - -943.9
     - 
     - 
     - 
     - 
   * - :doc:`worst_paths`
     - 70a5333
     - routed block, worst paths by class (router's timer)
     - +30.8
     - 0
     - -6.3 at ``clk_cfg_out``
     - 
     - 
     - 
   * - :doc:`drc_coverage`
     - 556c07d
     - further DRC draws on the release layout, 400 of 442 windows
     - 
     - 
     - 
     - 
     - 0
     - 
   * - :doc:`signoff_release`
     - 2d3e745
     - clean ``make signoff --release``, SIGNOFF FAIL on ``record`` only
     - +42.3
     - 0
     - +8.0
     - 18
     - 0
     - 20,019
   * - :doc:`signoff_record`
     - 15d7a95
     - clean ``make signoff --record``, SIGNOFF PASS, project checks passed
     - +42.3
     - 0
     - +8.0
     - 18
     - 0
     - 20,019
   * - :doc:`signoff_release`
     - 556c07d
     - ``signoff run --release`` on that build, SIGNOFF PASS
     - +42.3
     - 0
     - +8.0
     - 18
     - 0
     - 20,019
   * - :doc:`tool_times`
     - 556c07d
     - sign-off run times at 8 jobs on the release 1.0 build
     - +42.3
     - 0
     - +8.0
     - 18
     - 0
     - 20,019
   * - :doc:`signoff_record_1_0_1`
     - 99484aa
     - clean ``make signoff --record`` at ``patience = 3``, SIGNOFF PASS, project checks passed
     - +42.3
     - 0
     - +8.0
     - 18
     - 0
     - 20,019
   * - :doc:`signoff_release_1_0_1`
     - 99484aa
     - ``signoff run --release`` on that build, SIGNOFF PASS
     - +42.3
     - 0
     - +8.0
     - 18
     - 0
     - 20,019
   * - :doc:`layout_buffers`
     - f8d2451
     - buffers and inverters by cause, release 1.0 design; earlier macro clocks routed
     - +29.9
     - 
     - +12.0
     - 
     - 0
     - 
   * - :doc:`synth_trial`
     - 45e6656
     - trial synthesis by part; block with the release 2 array, 114,060 cells
     - 
     - 
     - 
     - 
     - 
     - 20,205
   * - :doc:`layout_r2`
     - 1127e2f
     - release 2 to GDS in three runs, sign-off layout checks on the kept run
     - +43.3
     - 0
     - +7.2
     - 3
     - 0
     - 19,330
   * - :doc:`worst_paths_r2`
     - 1127e2f
     - worst paths by class on the release 2 block, layout tool's timer
     - +32.85
     - 
     - +7.23
     - 
     - 0
     - 
   * - :doc:`signoff_record_2_0`
     - ab75a0d
     - clean ``make signoff --record`` of release 2, SIGNOFF PASS, project checks passed
     - +43.3
     - 0
     - +7.2
     - 3
     - 0
     - 19,330
   * - :doc:`signoff_release_2_0`
     - 211d906
     - ``signoff run --release`` on the record build of release 2, SIGNOFF PASS
     - +43.3
     - 0
     - +7.2
     - 3
     - 0
     - 19,330
   * - :doc:`drc_coverage`
     - 211d906
     - DRC draws on the release 2.0 layout, 380 of 442 windows (86.0%)
     - 
     - 
     - 
     - 
     - 0
     - 
   * - :doc:`layout_r21`
     - 1f26904
     - release 2.1 layout to GDS: scan enable tree, scan order behind the tree, 551 scan hold cells
     - +29.78
     - 0
     - +12.21
     - 1
     - 0
     - 
   * - :doc:`signoff_time`
     - 211d906
     - length of the release 2.0 sign-off, from its tool logs and a run of the timing checks alone
     - 
     - 
     - 
     - 
     - 
     - 
   * - :doc:`signoff_record_2_1`
     - 9739149
     - clean ``make signoff --record`` of release 2.1, SIGNOFF PASS after a first run lost to memory
     - +41.0
     - 0
     - +12.1
     - 1
     - 0
     - 19,086
   * - :doc:`drc_coverage`
     - 9739149
     - DRC on the release 2.1 layout, the record run's draw, 89 of 442 windows (20.1%)
     - 
     - 
     - 
     - 
     - 0
     - 
   * - :doc:`signoff_release_2_1`
     - edd880c
     - ``signoff run --release`` on the record build of release 2.1, not ended within the session (26 checks passed, none failed)
     - 
     - 
     - 
     - 
     - 
     - 
   * - :doc:`layout_r22`
     - 8533beb
     - release 2.2 layout to GDS: shared macro feeds with every lead 34 to 66 ps at SS, sizing before buffering in setup repair (72 setup cells), 60 ps clock-path slew limit met (53.7 ps)
     - +19.52
     - 0
     - +10.42
     - 4
     - 0
     - 
   * - :doc:`layout_r22`
     - 8533beb
     - sign-off ``slack``, ``electrical`` and ``clocks`` on that build, all passed
     - +30.4
     - 0
     - +11.7
     - 4
     - 0
     - 
   * - :doc:`rtl_reader_memory`
     - 1e166c1
     - RTL reader of the sign-off's ``rtl`` check: 30.0 GB traced to the coefficient table's part-select, 11.9 GB with row copies and an identical netlist
     - 
     - 
     - 
     - 
     - 
     - 
   * - :doc:`drc_coverage`
     - 8533beb
     - DRC on the release 2.2 layout, ten draws, 353 of 442 windows (79.9%)
     - 
     - 
     - 
     - 
     - 0
     - 
   * - :doc:`layout_r23`
     - 47e337c
     - release 2.3 RTL mends (port rule, 16-beat residual row queue) from synthesis to GDS, 119,188 synthesized cells, 55.96% of the frozen core
     - +19.53
     - 0
     - +12.16
     - 7
     - 0
     - 19,852
   * - :doc:`layout_r23`
     - 47e337c
     - sign-off ``slack``, ``electrical`` and ``clocks`` on that build, all passed
     - +29.8
     - 0
     - +12.0
     - 7
     - 0
     - 19,852
   * - :doc:`signoff_record_2_3`
     - 53b5ee5
     - clean ``make signoff --record`` of release 2.3, SIGNOFF PASS and every project check passed, 99 minutes, 38.7 GB peak
     - +29.8
     - 0
     - +12.0
     - 7
     - 0
     - 19,852
