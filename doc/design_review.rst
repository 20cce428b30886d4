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

3 Release 2 plan
================

The release 2 plan was reviewed before its RTL by working cases on ordinary
operation, on stalls and limits, and on budgets, by reviewers given only the
requirements and the plan.

.. list-table::
   :header-rows: 1
   :widths: 4 30 7 30 29

   * - No.
     - Failing case
     - Severity
     - Fix or reason for none
     - Covered by
   * - R12
     - an array budget of 27,000 cells left out storage that must stay. The kept parts are 25,532 cells, an inverse 64-point line completes all 64 outputs together (1,024 registers) and the even part must outlast the 32-point odd pass at full precision (864 registers), so an array is at least 29,400 cells and the block about 84,000
     - high
     - budgets set part by part, at most 36,000 cells for one array in trial synthesis alone and 100,000 for the block synthesized, checked by a trial synthesis of the changed array
     - the array's trial synthesis record, by part, release 1.0 beside release 2
   * - R13
     - with one operand port a 32-point DCT-II line takes 16 + 8 + 4 = 28 cycles, 896 per 32x32 unit, over 700 and the decode bound
     - high
     - four operand ports kept, their selection cut by writing the line store in read order
     - testbench runs ``workload`` and ``rates``, array unit test run ``shapes``
   * - R14
     - stopping on ``out_ready`` low lost results in flight. In 4x4 decode with ``recon_out`` throttled, rows A, B and C entering at t, t + 1 and t + 2, A fills the store at t + 3 and B has nowhere to go. With forward 32-point lines, line n + 1 wrote its first outputs at cycle 29 while line n's beats 5 to 7 left at 30 to 32
     - high
     - a line starts only when its room is reserved, with room for at least four 4-point lines, and the pass order keeps every write behind the previous line's last read of that entry
     - array unit test run ``stall``, testbench run ``stress``
   * - R15
     - output in completion order broke the array's fixed interface. The sequencer derives positions from the beat count, so a quantizer group of rows 0, 8, 16 and 24 would be taken as rows 0 to 3, and an E1 row group would need four writes to one bank
     - medium
     - results always leave four a beat in index order, and the option is removed
     - testbench runs ``roundtrip``, ``sizes`` and ``stress``
   * - R16
     - a die of 28,000 um2 puts the planned netlist at 59%. 80,000 cells at 0.156 um2 and 3,652 um2 of macros need a 29,880 um2 core at 54%, and a 27,262 um2 core gives 59.2%, which the floorplan check rejects
     - low
     - no die figure before the second freeze, and the outline is derived then from the scan netlist
     - the floorplan's utilization check and the die-area goal set at the second freeze
   * - R17
     - a pass of three cycles after a pass of four steps wrote two steps at one edge, because only passes shorter than three cycles waited. Inverse 64-point lines with 32 inputs back to back put the next line's E8 step and C2's step 3 both at edge 51, and inverse 32-point lines with 16 inputs collided at edge 19. Read literally, the same rule also made 8-point lines three cycles
     - high
     - a pass's last issue follows the previous pass's by at least that pass's steps, and every filled group gives one step in the order 3, 2, 0, 1. The cycles are corrected to 44 for inverse 64 with 32 inputs (release 1.0 45), 12 for inverse 32 with 16 inputs and 2 for 8-point lines
     - new case in run ``cycles``: back-to-back inverse 64 (32 inputs), inverse 32 (16 and 8 inputs), forward 32 then inverse 16 (8 inputs), forward 16 then forward 8, with an assertion of at most one step an edge
   * - R18
     - an inverse 64-point line with 16 inputs takes 26 cycles, not 22, because the next line reserves all 16 beats and the previous line's beats leave until late
     - medium
     - the store bound is part of the plan's section 2.4. With one commit per pass in place of per-beat write counts (the plan's section 4.2.3) it is 21 + max(I/2, 4), so 29 cycles at 16 inputs against release 1.0's 34, and 25 at 8 inputs
     - new case in run ``cycles``: inverse 64 at 16 and 8 inputs, 12 lines
   * - R19
     - inverse lines with fewer inputs read lanes and words never written. At 32 inputs a 64-point line's core lanes x32 and x48 and fold-4 lanes 2 and 3 hold the previous line's values, likewise inverse 32 at 8 and 4 inputs and inverse 16 at 4, and a file with no word of the line still got a phase cycle
     - high
     - every operand and core lane with input index n_in or more reads zero by a mask from the phase program, and a phase of a file with no word of the line reads zero and frees none
     - new case in run ``partial``: inverse 16, 32 and 64 at 4, 8, 16 and 32 inputs straight after a line that filled the same files with extreme values
   * - R20
     - the even part was undefined between steps 0 and 1. E16[0..3] = E8[0..3] ± fold-3 sums, and step 1 could read E8 before step 0's write landed
     - medium
     - E8 goes into its own register at the end of step 0's read cycle, read by steps 1 and 2 in the next cycles. E16 and E32 go into two rings read in writing order, behind their writes by the spacing rule
     - new case in run ``mixed``: consecutive inverse 16, 32 and 64 lines with different cores
   * - R21
     - a longer line could start ahead of an earlier waiting 4-point line. A (forward 32) issues 0 to 20, P waits until 27, B is ready at 21, which locks the array if reservations stay in order and leaves A, B, P otherwise
     - high
     - lines start in line order, so B issues from 28
     - new case in run ``mixed``: A, P, B and A, P, Q, B back to back, with a watchdog and the tag order checked
   * - R22
     - a file filled by one line turned over with no slack. A 32-point DST-VII or DCT-VIII line with 32 inputs fills ``top``, the next line read in reverse order of writing, and a registered free flag gave 33 cycles against release 1.0's 32 (65 against 64), a 32x32 DST-VII encode period of about 2,068 against the bound of 2,036
     - high
     - both ends only for the forward DCT-II fold levels. Inverse, DST-VII and DCT-VIII words are written and read in writing order in a ring, so the next line's first beat enters four cycles into the line's pass A, 28 cycles before it is needed
     - new case in run ``cycles``: DST-VII and DCT-VIII 32 at 32 inputs with 16 and 32 outputs, 12 lines back to back, held to 32 and 64, and testbench run ``rates``
   * - R23
     - output-store banks collided when a line did not start at store beat 0. After a 4-point line at beat 0, a forward 32-point line at beats 1 to 8 wrote y5, y13, y21 and y29 to banks 2, 3, 0 and 2, and 48 of the 64 cases of start offset and step group collided
     - high
     - store beats by running pointer s = (p + b) mod 16, entry s / 2, half s mod 2, with the lane rotation taken from the line's own beat b
     - new case in run ``mixed``: 1, 2, 3 and 5 4-point lines ahead of 32- and 64-point forward lines, with an assertion of at most one write a bank an edge
   * - R24
     - the line queue of eight overflowed on a run of 4-point lines with ``out_ready`` low, since the ninth started with no queue entry, and the reservation rule did not name the queue
     - high
     - a free queue entry is a condition of every reservation and every 4-point start
     - new case in run ``stall``: 20 or more back-to-back 4-point lines with ``out_ready`` low for 200 cycles, with an assertion that the queue is never written while full
   * - R25
     - 4-point beats could fill the two-word core file ahead of an earlier forward line's core word, which forms late. X (forward 32) beats 0 to 7, then P and Q take both words, X cannot start its core and P and Q wait for X, so the array locks
     - high
     - a separate beat file of two entries for 4-point lines, and the core file holds only core words
     - new case in run ``mixed``: an idle array, one forward 16-, 32- or 64-point line, then 2 to 4 4-point lines, with a watchdog
   * - R26
     - ``in_ready`` ignored the fold registers. Back-to-back forward 64-point lines paired the second line's beats 8 to 11 one a cycle while the first line's pass B freed a ``fold2`` word only every two cycles, and the single fold 2 register was overwritten
     - high
     - a beat that pairs is taken only when the whole chain below can take its sum
     - new case in run ``mixed``: back-to-back forward 64-point lines and a 64-point line after a 32-point line, with an assertion against a fold register overwrite
   * - R27
     - writes beyond ``n_out`` were not masked. A forward 32-point line with 16 outputs reserves 4 beats, but its steps write y17 and y25 into the next line's beats
     - medium
     - results at positions of ``n_out`` or more are not written, and commits are cut at ``n_out`` / 4
     - new case in run ``partial``: random ``n_out`` for every forward size, each followed by other lines
   * - R28
     - legal command values and pointer widths were not stated (multiples of 4, ``n_out`` on inverse lines, ``shift`` range, ``ttype`` 3, DST at 64 points), and a 64-point inverse line reserves 16 beats, which 4-bit pointers cannot tell from none
     - medium
     - a table of legal ranges, with commands outside it outside the array's contract, and reservation, commit and read pointers of five bits
     - new case in run ``partial``: ``n_in`` and ``n_out`` of 4 and N, ``shift`` 1 and 15, a 16-beat line after the pointers wrap
   * - R29
     - the reset behaviour of ``in_ready`` and of the array's clock gate was not stated
     - low
     - ``in_ready`` and ``out_valid`` are 0 during a block reset, and the clock gate is enabled in reset, as in release 1.0
     - new case in run ``reset``: both outputs at 0 through the reset, and a line in the first cycle after it
   * - R30
     - the two-word core file cost cycles in mixes (with A, P, Q, R, B back to back, B issues at 34 where three or four words give about 30), and the claim that the plan is no slower than release 1.0 there was not shown
     - low
     - the claim is withdrawn and the mix is measured on both releases. Two more beat-file entries, which would start B at 30, are left out, because they cost 128 registers and the size budget is not met
     - new case in run ``cycles``: A, P, Q, R, B on release 1.0 and release 2
   * - R31
     - it was not said whether 4-point lines flip the end of ``top`` and the fold files
     - low
     - 4-point lines use only the beat file, and each file alternates its end only for the forward DCT-II lines that write it
     - run ``mixed``
   * - R32
     - the plan's own estimate missed both budgets (38,100 against 36,000 for the array, 101,600 against 100,000 for the block) with no recovery named, and a trigger of 10% per part could not catch parts that are all 9% over
     - high
     - a port-by-port estimate, the trial synthesis of the three stores first, the redesign trigger on the array total and candidate cuts outside the array with rough counts. The estimate is 42,748 cells per array and about 111,500 for the block, so neither budget is closed on paper, and the best figure with what holds it stands in the sign-off pending list
     - the trial synthesis record of the stores alone, then of the array by part beside release 1.0, with the limit check seen to fail first on 46,314 cells
   * - R33
     - selection was undercounted. The line store's 3,370 inputs are about half of a port-by-port count of 7,100 to 7,500, and the output store's 2,760 fall short of 3,200 to 3,750
     - high
     - one write bus per file with in-place writes from one source, two rotators feeding fixed bank lanes, and a port-by-port table (line store 4,839 inputs, output store 3,340)
     - the trial synthesis record of the stores
   * - R34
     - the output and even-part stores were priced at the line store's figure although built like the result ring, and the even store had two write sources an entry, 2,592 inputs
     - medium
     - the output banks are priced at the ring's 1.43, and the even part is rebuilt as an E8 register and two rings with one write source a word, priced at 0.886 as a word file
     - the trial synthesis record of the stores
   * - R35
     - about 900 cells of control and clock gates sat in no row (16 per-beat write counts, step positions, pointers, line-store control and gates)
     - medium
     - the write counts are replaced by one commit per pass, and every part has rows for its control and gates (1,543 cells with the program)
     - the trial synthesis record, by part
   * - R36
     - the line store's figure of 0.82 took release 1.0's 160 adder bits off twice (480 cells, not 960)
     - low
     - 0.886 cells an input
     - the trial synthesis record of the stores
   * - R37
     - ``in_ready`` depended on ``in_cmd`` through the files of the first beat, an unbudgeted path of about 700 to 830 ps of 940, with a loop through the sequencer's source select possible
     - medium
     - ``in_ready`` from a register, with the worst case over every first beat between lines, and a row in the timing budget with its cost
     - new case in run ``cycles`` (back-to-back forward 64-point lines held to 43), and the array's trial synthesis and placed timing at SS
   * - R38
     - ``out_valid`` went through a 16:1 select of beat counts and a compare into the sequencer's bank arbitration, and a beat leaving in the cycle fed late ``out_ready`` into reservations
     - low
     - ``out_valid`` is a register set from the commit and read pointers, and reservations use the registered read pointer
     - run ``shapes`` (4-point result three edges after the beat), testbench run ``loop`` and the array's trial synthesis timing
   * - R39
     - the release 2 outline and utilization were not stated, although the cells removed are mostly small selection cells while the registers stay
     - medium
     - the outline is derived at the second freeze from the scan netlist at 54% and 1.6:1, and the expected saving is about 4% of cell area (about 700 um2)
     - the floorplan's utilization check at the second freeze
   * - R40
     - the size figures did not reconcile. The rows add to 127,500 and, with the layout row, to 141,100 against 132,010, the layout adds 13,934 and not 13,600, and the trials overcount the flat synthesis by 9,424 (8%), not slightly
     - low
     - the table shows the trial sum, the flat count and the layout growth, and a trial saving counts 0.926 in the flat synthesis
     - the plan's size table and the synthesis and layout reports of release 2
   * - R41
     - the row for cycles 26 to 29 of the mixed table said that no 4-point line starts, but P starts at 27
     - low
     - the row says that no 4-point result is written
     - none needed
   * - R42
     - the line-store file table gave inputs by index residue, which is right only for 64 points (for 16 points, x4 and x12 belong to the core)
     - low
     - the table gives the files by fold level
     - run ``partial`` (inverse 16 at every input count)

The revised plan was reviewed a second time, and the findings of that round
are as follows.

.. list-table::
   :header-rows: 1
   :widths: 4 30 7 30 29

   * - No.
     - Failing case
     - Severity
     - Fix or reason for none
     - Covered by
   * - R43
     - the core and the previous pass's last sum reached accumulators 12 to 15 at the same edge. A forward 32-point line's pass A ends at cycle 15 and its group 3 sum lands at edge 19, where pass B's core, started at 16, also lands, so a value was lost on every forward 32-point line. Back-to-back forward 16-point and inverse 16-, 32- and 64-point lines collided the same way
     - high
     - the core is started in the cycle after the first issue F of its pass and reaches group 3 at edge F + 4 with the pass's first products, after the previous pass's step 0 has read it. 4-point lines still go straight to the output store, so the loop is unchanged
     - new case in run ``mixed``: back-to-back forward 16 and 32 and inverse 16, 32 and 64 lines, with an assertion that group 3 is never loaded at the edge before a step 0 reads it
   * - R44
     - ``in_ready`` asked for a free slot in a file, but a beat must go into one particular slot. With forward and inverse 32-point columns in turn on ``u_array_v`` in encode, the second forward line's raw beat 0 went to the high end of ``top`` while the inverse line's word there was still unread, with the flag at 1. The ring pointer after a forward line was not defined, and the cost of such mixes to the encode rates was not worked out
     - high
     - one allocation rule for every file. Each line takes its words at the file's pointer in order, forward DCT-II lines flip the end and ring lines keep it, and ``in_ready`` is formed from the exact slot of the next beat in each file. A beat that is taken is written at once and never waits. The cost of the mixes is measured, not worked out
     - new case in run ``mixed``: forward and inverse DCT-II 32 and 64 lines in turn, and forward, DST-VII 32, forward, with assertions against a write into a slot that its line has not taken and against a taken beat that is not written at its edge; testbench run ``rates`` for the 32x32 encode periods of 1,381 and 2,036 cycles
   * - R45
     - a DST-VII or DCT-VIII 32-point line's passes A and A2 read the same words, but the turnover rule freed them after A. With 32 outputs, and on every inverse line, A2 read in cycles 32 to 63 words that the successor had overwritten from cycle 4, so outputs 16 to 31 were wrong
     - high
     - A and A2 are the two halves of one phase, so A2 frees the words from cycle 36, and the early turnover is limited to 16 outputs or fewer. The successor's pass A still starts at 64
     - run ``cycles``: DST-VII and DCT-VIII 32 with 32 inputs and 32 outputs in both directions, 12 lines, with every result compared
   * - R46
     - the worst-case ``in_ready`` between lines was said to cost cycles only after a forward 64-point line. With forward 32-point line A, 4-point lines P and Q and forward 32-point line B, P and Q hold both beat-file entries until P starts at 27, so B's beats enter at 28 to 35 and B's fold 1 starts at 33, where a flag knowing the command gives 29
     - medium
     - the case and its cost of 4 cycles are stated in the plan's sections 4.2.2 and 6. It arises on ``u_array_h`` when 4x4 E5 rows fall among longer E1 rows
     - new case in run ``cycles``: A, P, Q, B, held to B issuing at 33
   * - R47
     - 85 cycles for an inverse 64-point line with 64 inputs ignored the turnover of ``top``. C2 frees word w after edge 57 + 4w, so the next line's beats 14 and 15 enter at 86 and 87, and its pass A, which needs x56 from beat 14, cannot issue before 86
     - medium
     - a fourth bound on the cycles per line, by which a line's first pass waits for the last beat that it needs and that beat for the previous line's last read of its slot. The row reads 86 or more until measured, against release 1.0's 102
     - run ``cycles``: inverse 64 at 64 inputs, 12 lines
   * - R48
     - the closing and freeing of partly filled words was not stated. At 32 inputs a 64-point inverse line's core word gets only lanes 0 and 1, so the next line's x0 could land in lane 2. An inverse 16-point line with 4 inputs reads its fold-1 word for one cycle, not two, and an inverse 32-point line with 12 inputs its second fold-1 word for two cycles, not four, so these words were never freed and the array locked
     - medium
     - every file that a line writes closes its last word at the line's last beat, and a word is freed at its last read within the phase or at the end of the phase
     - new case in run ``partial``: 12 or more consecutive lines each of inverse 16 with 4 inputs, inverse 32 with 12 and inverse 64 with 32, with the watchdog and an assertion that every file is empty when the array is idle
   * - R49
     - the size budgets are still missed on paper. The estimate gives 7,389 cells for the line store, 7,240 for the output store and 2,289 for the even store, 42,748 for the array against 36,000 and about 111,500 for the block against 100,000. Banks priced like the line store save 1,253 cells an array, and the cuts measured outside the array saved at most 70 cells each and were not kept, so about 9,000 cells stay open. An array at exactly 36,000 cells leaves the block about 1,026 cells of margin
     - high
     - none that closes it. The plan states that neither budget is closed on paper, and the trial synthesis of the three stores, now being made, decides the replanning before further array RTL. Stores that come out near the estimate are replanned
     - the trial synthesis record of the three stores, then of the array by part beside release 1.0

4 Release 2.3 change
====================

The release 2.3 change, the residual row queue and the port rule of plan
section 4.6, was reviewed after its RTL had been written, by working cases
through the plan and the interface specification, by a reviewer given only
those and the requirements. Cases that held include the 4x4 loop, a pause inside a row
with the next unit withheld until the reconstruction arrives, 64-wide rows
in steady state, short, long and stray beats, both resets with a row held,
mode changes at each offset from a start, and list accesses against starts.

.. list-table::
   :header-rows: 1
   :widths: 4 30 7 30 29

   * - No.
     - Failing case
     - Severity
     - Fix or reason for none
     - Covered by
   * - R50
     - the plan put scan (E3) and inverse (E4) in one stage, so a ``coef_out`` sink that holds TREADY low until the same unit's ``recon_out`` TLAST would keep the unit from E5 and hang the engine
     - high
     - none in the design, which enters the two stages together and leaves each on its own, so E5 never waits for E3; the plan now says so
     - hang bench run ``sink_cross_wait``, both sink rules, 4x4 to 64x64
   * - R51
     - 55.96% leaves 16 um2, about 100 cells, under the two-point drift of the outline, so a small later change would force a new outline
     - medium
     - the headroom and the descriptor cut that would give back about 90 um2 are stated in plan section 1.1; the cut is not made in release 2.3
     - ``check-floorplan`` and ``check-utilization``
   * - R52
     - the cut table now sums to 1,900 cells, but two sentences still said 1,300, no section gave the queue's own cost, and the descriptor cut needs a hold-off that was not stated
     - low
     - both sums corrected, the queue's cells and area stated in plan section 4.6, the hold-off stated beside the cut
     - synthesis of release 2.3
   * - R53
     - the port rule of interface section 4.4 was in no plan section: which unit gates the ports, when a closed port opens again, and that a unit's mode is its port's, not the CONFIG.MODE value it samples
     - low
     - a paragraph in plan section 4.6
     - hang bench runs ``mode_switch_enc_to_dec``, ``mode_switch_dec_to_enc`` and ``cfg_reset_switch``

The reviewer also asked whether the rate table still holds and where
framing acts. The rate run of the testbench holds every shape of plan
section 2.5 to its bound on the release 2.3 RTL, and framing acts at the
port, as plan section 4.6 now states.
