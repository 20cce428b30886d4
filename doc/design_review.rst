.. ==========================================================================
.. design_review.rst   Review findings on the plan and their cover
.. ==========================================================================

========================
Argon-TQ design review
========================

The plan was reviewed before design work by working concrete cases through
it against the requirements. A second round of cases was raised later
against the plan and the requirements. Every
finding that held is listed below with the fix that the plan or the
specification now carries and the test or run that covers it. The cover
column names tests and runs by their names in the testbench, the flow and the
sign-off configuration; the state of each run is in the README and under
runs/.

1 First round
=============

The findings of the first round are as follows.

.. list-table::
   :header-rows: 1
   :widths: 4 30 7 30 29

   * - No.
     - Failing case
     - Severity
     - Fix or reason for none
     - Covered by
   * - R1
     - 342 products per 32-point DCT-II line at 16 multipliers need 22 cycles, so a 32x32 unit takes 704 cycles before fill
     - high
     - every 4-point stage is shift-and-add outside the general multipliers, leaving 336 products in 21 cycles, 672 per unit plus fill; the legal multiplier counts are listed in the plan
     - testbench run ``workload`` (figures ``dct32_array_cycles``, ``array_multipliers``), goal ``array_cycles_dct32_at_16``
   * - R2
     - at 12 multipliers a 4-point DST-VII row needs two cycles, and the 4x4 loop grows to 42 cycles
     - high
     - the 4-point stages are shift-and-add, one line a cycle at any multiplier count
     - testbench run ``loop`` on DCT-II, DST-VII and DCT-VIII, goal ``bench_max_recon_loop_cycles``
   * - R3
     - a configuration reset that held the divider left the configuration domain without a clock edge in reset
     - high
     - only the block reset clears the divider; the configuration flag is held until a ``clk_cfg`` edge has taken it
     - testbench runs ``reset_block`` and ``reset_cfg``; gate-level runs from all ones; the four-state reset check
   * - R4
     - a divider restarted on an odd edge left 111 ps for the AXI4-Lite master
     - high
     - the divider phase after a block reset is specified and never changed by the configuration reset; ``clk_cfg`` is forwarded on ``clk_cfg_out``, against which the ``cfg_`` ports are timed
     - testbench run ``reset_block`` (first ``clk_cfg_out`` edge on edge 4); sign-off timing of the ``cfg_`` ports against ``clk_cfg_out`` on the routed design, run of commit 8680261 (run record "Full sign-off on the final power grid"): worst input setup +931.6 ps (SS), input hold +50.1 ps (FF), output setup +853.5 ps (SS), output hold +39.2 ps (FF)
   * - R5
     - a block reset in mid-unit let a later beat be taken as a new unit's first beat
     - high
     - reset flags change only on ``clk`` edges; TUSER carries a start-of-unit flag; input ports discard beats until it; cut output units end without TLAST
     - testbench run ``reset_block`` on every stream
   * - R6
     - intra and inter units with different scaling lists were told apart by nothing in the descriptor
     - high
     - a prediction-mode bit in the descriptor selects matrix ``comp`` or 3 + ``comp``
     - testbench run ``lists``
   * - R7
     - a 6 um channel beside the banks could hold neither the registers and hold buffers nor taps
     - high
     - banks back to back in pairs, pin edges facing channels of at least 10 um, taps placed in those rows by script
     - the floorplan check in CI; the early sign-off tap rule on the placed design
   * - R8
     - a register divider as a balanced leaf put ``clk_cfg`` insertion near 530 ps
     - medium
     - ``clk_cfg`` comes from one clock gate placed near the north edge on an early branch
     - the project's insertion-delay script on the routed design, run of commit 8680261 (run record "Full sign-off on the final power grid"): ``clk_cfg`` insertion 305.8 to 313.2 ps at SS against 420 ps, with 7.5 ps of skew
   * - R9
     - a two-cycle exception between ``clk_cfg`` and ``clk`` would accept a path still in flight
     - medium
     - all paths between the two clocks are single-cycle at 1.111 ns, with no exception
     - sign-off checks ``exceptions`` and ``slack``
   * - R10
     - a 32x64 unit fills a whole buffer and decodes at about 0.74 samples per cycle
     - medium
     - the specification states the rate per shape; the 1.5 figure is defined on back-to-back 32x32 DCT-II units
     - testbench run ``workload`` (``decode_samples_per_cycle``); the per-shape rate table in the plan
   * - R11
     - the locked cell count of 96,000 is twice the planned size, so the size check allows 144,000 cells
     - medium
     - not changed in the lock; the cell count is reported against 48,000 by the project
     - the cell count at first synthesis, recorded under runs/

2 Second round
==============

The cases of the second round are as follows. Each was checked against the
design as it stood when it was raised.

.. list-table::
   :header-rows: 1
   :widths: 4 30 7 30 29

   * - No.
     - Failing case
     - Severity
     - Fix or reason for none
     - Covered by
   * - S1
     - the configuration reset, set asynchronously, could change the register file's reset inputs inside their setup window while a unit starts, and drop the AXI4-Lite outputs at any time
     - high
     - both resets are sampled by synchronizers on ``clk``; the configuration flag is a ``clk_cfg`` register, so the register file and the AXI4-Lite outputs change only on ``clk_cfg`` edges, with every path timed
     - testbench run ``reset_cfg`` (reset at every ``clk`` offset across a CONFIG write and the unit start that samples it)
   * - S2
     - after a block reset the core could accept a unit before the configuration registers had seen a ``clk_cfg`` edge in reset
     - high
     - the core reset flag is released only after the configuration domain has been reset and released (edge 7 of the reset sequence)
     - testbench run ``reset_block`` (no stream transfer before edge 8)
   * - S3
     - an in-place column pass could read and write one bank address in one cycle, which a real 1R1W macro may not define
     - high
     - every buffer keeps its unit in column words, so different columns never share a word and a column is read in full before its results are written; the bank model returns unknown data on a collision, which the scoreboard catches
     - every testbench run (unknown read data reaches the scoreboard); the plan's buffer layout
