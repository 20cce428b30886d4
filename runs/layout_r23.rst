.. ==========================================================================
.. layout_r23.rst   Release 2.3 RTL mends and layout run
.. ==========================================================================

=========================================
Release 2.3 RTL mends and layout run
=========================================

Release 2.3 mends two ways in which legal stream input could hang the
engine until a block reset. Both change the RTL after the second freeze, so
the block was synthesized and laid out again from its RTL, with the flow,
outline, pins, grid and constraints of release 2.2. Every run was at 4
threads.

1 Defects and mends
===================

1.1 Units of two modes in flight
--------------------------------

The port enables of ``core_status`` blocked one port on a start at the
other only when ``encoding``, the mode of the last unit started, already
named the other port's mode::

  resid_enable = cfg_mode & ~list_hold & ~(~encoding & (busy_now | coef_start));
  coef_enable  = ~cfg_mode & ~list_hold & ~(encoding & (busy_now | resid_start));

With CONFIG.MODE changing, or the configuration reset returning it to
decode, in the cycle of a start on the other port, the waiting port's
TREADY register was loaded from an enable of 1, and a unit of the other
mode started one edge later. The engine then sent no further beat with
units owed, or the list reader's "list word queue overflow" assertion
fired. Each enable is now closed by a start on the other port whatever
``encoding`` says, and keeps its ``busy_now`` term.

1.2 Reconstruction held by the next unit's input
------------------------------------------------

E1 fed residual rows into ``u_array_h`` beat by beat as they arrived, and
a line kept the array until its last beat. When ``resid_in`` paused inside
a row of the next unit, the array stayed locked to E1 while the previous
unit's E5 had a line ready, so its ``recon_out`` unit waited on the next
unit's input. An intra predictor that needs that reconstruction to make the
next residual deadlocks with such a block.

``u_resid_in`` now holds 16 beats, one row of a 64-wide unit, against two
before, and reports the beats held. E1 starts a row only when all its beats
are held or the rest of its unit is padding (plan section 4.6).
``u_coef_in`` keeps its queue of two, because D1 feeds no array. A 4x4 row
is one beat, so the 4x4 loop is unchanged.

1.3 Tests
---------

``tests/extra/hang_tb.sv`` (``make test-hangs``, and an extra bench of the
sign-off) sweeps the offset between a mode change or configuration reset
and a start on the other port in both directions, pauses ``resid_in`` after
each beat count around the rows of a next unit 4 to 64 wide behind first
units of 4x4 to 32x32, and runs 1,200 random units of both modes with
random mode changes. It checks every output beat against the reference
model, the mode rule at the ports, and a watchdog of 5,000 cycles.

=======================  ==========================  =====================
Run                      RTL of commit deada2a       RTL of release 2.3
=======================  ==========================  =====================
mode_switch_enc_to_dec   FAIL, 8 of 384 trials       PASS, 384 trials
mode_switch_dec_to_enc   FAIL, 8 of 384 trials       PASS, 384 trials
cfg_reset_switch         FAIL, 8 of 384 trials       PASS, 384 trials
recon_pause              FAIL, 104 of 152 trials     PASS, 152 trials
mode_mix, seeds 1 and 2  PASS                        PASS
mode_mix, seed 3         FAIL                        PASS
=======================  ==========================  =====================

A later run, ``sink_cross_wait``, holds one output sink for a unit until
the same unit's TLAST has left on the other output, for 4x4 to 64x64
units, and passes 50 trials on the release 2.3 RTL. A copy of the RTL whose
row stage waited for the scan stage hung in all 24 trials of its
``coef_out`` rule; it was not run on the RTL of commit deada2a. The
sign-off's extra bench lists the seven earlier runs, not this one.

``make test`` passes its 12 runs with ``tb/`` unchanged, among them the
loop run at 34 cycles and the rate run within every bound of plan section
2.5. When complete rows of the next unit are already held, they share
``u_array_h`` with the 4x4 unit's E5 rows, and the bench printed loops of
39 to 91 cycles, against 34 to 85 for the same kinds of case on the old
RTL. That is contention, which the loop bound leaves out; with no complete
row held the loop stays at 34 cycles.

1.4 Cost
--------

The queue adds 1,260 registers and their read multiplexer. Synthesis gives
119,188 cells with the macros, against 114,169, and the scan netlist
18,954.5 um2 of cells against 18,155.3. In the outline of the second
freeze, whose die area is locked, that is 55.96% against 53.98%. The
floorplan stage keeps a fixed core within two points of the target, and the
project's floorplan and utilization checks now hold the freeze netlist to
54% and a later netlist to that drift (plan section 1.1). Re-derived at 54%,
the outline would be a 261.792 x 163.62 um die, 42,834 um2, over the locked
41,294 um2.

2 Layout run
============

The flow of commit 47e337c ran from synthesis to GDS in build ``b27``. The
table gives its figures beside the release 2.2 layout run. Timing is the
ECO stage's own; the buffer counts are from ``make buffer-causes``, the
scan wire from ``make scan-wire`` and the clocks from ``make
check-clocks``.

==========================================  ============  ============
Figure                                      Release 2.2   Release 2.3
==========================================  ============  ============
setup, ``func`` SS, ps                      +19.52        +19.53
hold, worst corner, ps                      +10.42        +12.16
setup, ``shift`` SS, ps                     +776.73       +780.93
global-route overflow, last pass, tracks    4             7
router violations                           0             0
total routed wire                           795,207 um    832,240 um
buffers and inverters, final                21,740        23,730
added by the layout                         4,655         5,244
clock tree buffers                          1,159         1,162
hold cells on scan paths                    572           582
hold cells at macro inputs                  617           771
other hold cells                            452           544
design repair buffers                       1,037         1,276
setup repair cells                          72            214
LVT and RVT instances, final                126,312       132,250
placed cells, taps aside                    118,760       124,698
scan flop-to-flop distance                  79.2 mm       81.3 mm
routed wire of nets reaching a scan input   189.7 mm      195.5 mm
SS insertion delay, ``clk``                 253.0-325.4   254.0-321.5
SS skew, ``clk``                            72.4          67.5
TT skew, ``clk``                            53.9          51.7
FF skew, ``clk``                            44.0          43.4
``clk_cfg`` SS insertion delay              314.2-317.1   307.6-313.4
worst clock-path slew, SS                   53.7          58.2
macro lead at SS, least register            33.7          32.8
==========================================  ============  ============

The worst clock-path slew, 58.2 ps at SS, is at the input of the delay
buffer of ``u_tbuf_fwd.u_bank0.u_ram``, 1.8 ps under the 60 ps limit. The
worst setup paths are the dequantizer's and quantizer's lane products, as
in release 2.2, and the paths from ``resid_in`` into the queue keep
159.8 ps.

The sign-off command then ran its ``slack``, ``electrical`` and
``clocks`` checks alone on this build (``--only``, 4 jobs) and passed all
three, with +29.8 ps of setup and +12.0 ps of hold (``setup_slack_ns``
0.029841, ``hold_slack_ns`` 0.012031), and ``--only
lock,design,bench,coverage,mutants`` passed with the hang bench as an
extra bench (99.8% lines, 99.3% branches and 86.7% of all mutants by the
design's own bench, with the five survivors of release 2.2).

3 Unchecked
===========

The queue's cost was not cut further. Keeping the descriptor once per unit
instead of in each slot would save about 340 registers, and a slot without
reset a multiplexer per bit; neither was tried. The DRC draws of release
2.2 judged a layout that has changed, so only the record run's draw
judges this one. The loop with complete rows of the next unit held was
printed, not bounded.
