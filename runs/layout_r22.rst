.. ==========================================================================
.. layout_r22.rst   Release 2.2 layout runs
.. ==========================================================================

=======================
Release 2.2 layout runs
=======================

Release 2.2 keeps the netlist of the second freeze, the outline, the pins,
the grid and the scan structure of release 2.1. It changes how the tree
stage hangs the macros on the clock tree, the setup repair behind the tree
and on global routes, and the constraints, which now limit the clock-path
slew to 60 ps (plan sections 8 and 8.3). Every run was at 4 threads.
Trials ran one stage at a time in scratch folders; the layout run of
section 4 ran the flow of commit 8533beb from synthesis to GDS.

1 Macro clock leads
===================

1.1 Cause
---------

The tree stage now prints every branch that it tries for a macro. Run on
the release 2.1 placement, it gave the release 2.1 choices again. Before
any macro hung on the tree, the registers spanned 296.2 to 318.0 ps at SS
on placement estimates. Each macro took a feed buffer of its own, and four
of them (``u_slist_dq`` and banks 0, 1 and 3 of ``u_tbuf_inv``) hung on
one branch, ``clknet_2_1_0_clk``. Each feed pin (2.3 fF) slowed that
branch by about 4 ps, and its latest register,
``u_slist_dq.wdata_q[37]``, became the latest sink of the block and
reached 334.0 ps after the fourth. For ``u_tbuf_inv.u_bank2.u_ram``, the
third of the four, the stage printed::

  cts:   u_tbuf_inv.u_bank2.u_ram level 2 clknet_3_1__f_clk lead 3.0 ps, sinks 261.6 (u_slist_q.u_ram/clk) to 330.2 (u_slist_dq.wdata_q[37]$_DFF_P_/CLK)

Banks 0 and 1 led by 42.4 and 47.1 ps from the branch above it, but a
further feed pin there would have taken the latest register past 330.2 ps
and the sink window past its 70 ps. The stage therefore took the lower
branch, 3 ps ahead, and that bank took 169 hold cells at its inputs.

The SS skew of release 2.1 (71.3 ps, 63.8 in release 2.0) has the same
cause. In both releases the earliest sink is a macro and the latest a
register. The table gives the ends of the SS window in the clock reports.

================  ============================  ==============================  ====================
Release           Earliest sink                 Latest sink                     Registers alone
================  ============================  ==============================  ====================
2.0               253.3 ``u_slist_q.u_ram``     317.1 ``u_recon_out.skid[19]``  285.2 to 317.1 ps
2.1               255.6 ``u_slist_q.u_ram``     326.9 ``u_slist_dq.addr_q[6]``  284.4 to 326.9 ps
2.2               253.0 ``u_tbuf_inv.u_bank0``  325.4 ``u_array_v.u_files``     295.1 to 325.4 ps
================  ============================  ==============================  ====================

The early end stayed where the macro leads put it. The late end rose by
9.8 ps in release 2.1, at a register under the branch of the four feeds.

1.2 Trials
----------

Each trial ran the tree stage alone on a placement. Leads are against the
register that the stage measures, at SS on placement estimates, and from
T2 on they are read again once every macro hangs on the tree; T1 gives
them as chosen.

======  ==========================================================  ===============  ============
Trial   Tree stage                                                  Sink window      Leads
======  ==========================================================  ===============  ============
T1      release 2.1: a BUFx12f feed for each macro                  261.6 to 334.0   3.0 to 58.6
T2      one shared BUFx12f feed a branch                            267.3 to 322.1   25.5 to 46.9
T3      one shared BUFx24 feed a branch                             258.6 to 320.8   36.4 to 54.7
T4      as T3, BUFx24 macro buffers, new placement                  277.2 to 329.2   19.9 to 43.5
T5      as T4, with a delay buffer where it helps                   260.4 to 330.0   36.0 to 62.7
======  ==========================================================  ===============  ============

T1 to T3 ran on the release 2.1 placement, T4 and T5 on the release 2.2
placement, which differs because the placer reads the constraints and
these now hold the slew limit. Sharing kept the late end in place, but a
shared BUFx12f drove up to five macro buffers and lost lead (T2). The
BUFx24 has the same input load and twice the drive (T3). The BUFx12f
macro buffer drove the two clock pins of a bank with 60.8 to 62.4 ps of
slew on the routed release 2.1 block, over the new limit, so the macro
buffer became a BUFx24 too (T4). On the new placement a shared feed left
the four banks of ``u_tbuf_fwd`` only 19.9 to 23.6 ps ahead, because the
next branch up gave 69.9 to 78.4 ps and left the window. A BUFx12f delay
buffer beside the macro's buffer takes about 16 ps off a branch's lead,
and the stage now tries every branch with and without it (T5). The stage
keeps T5.

1.3 Leads and hold cells
------------------------

The table gives each macro's lead on the routed block from
``make macro-leads``: the macro's clock arrival against the mean of its
input registers (its wrapper's ``*_q`` registers), at SS and FF, and the
hold cells that serve only its inputs from ``make buffer-causes``.

============================  ==========  ==========  ==========  ==========  ==========  ==========
Macro                         2.1 SS, ps  2.1 FF, ps  2.1 cells   2.2 SS, ps  2.2 FF, ps  2.2 cells
============================  ==========  ==========  ==========  ==========  ==========  ==========
``u_slist_dq.u_ram``          44.8        27.6        0           41.4        19.5        7
``u_slist_q.u_ram``           50.3        27.4        36          45.1        20.2        97
``u_tbuf_fwd.u_bank0.u_ram``  43.9        23.2        76          44.8        18.0        126
``u_tbuf_fwd.u_bank1.u_ram``  36.4        20.1        77          44.0        17.8        97
``u_tbuf_fwd.u_bank2.u_ram``  40.5        21.6        100         45.7        19.6        84
``u_tbuf_fwd.u_bank3.u_ram``  41.2        21.5        10          58.9        26.1        7
``u_tbuf_inv.u_bank0.u_ram``  42.5        24.6        27          65.8        32.8        1
``u_tbuf_inv.u_bank1.u_ram``  49.8        28.7        1           35.0        15.6        80
``u_tbuf_inv.u_bank2.u_ram``  3.1         2.7         169         36.0        16.1        80
``u_tbuf_inv.u_bank3.u_ram``  44.6        24.7        20          33.7        14.2        38
total                                                 516                                 617
============================  ==========  ==========  ==========  ==========  ==========  ==========

Every macro now has its planned lead, at least 30 ps at SS. The hold
cells at the macro inputs still rose from 516 to 617. Hold is checked at
FF, where a lead is less than half its SS value, and the FF leads of
release 2.2 are 14 to 33 ps against 20 to 29 ps for the nine other macros
of release 2.1. Cells that clock the macro (BUFx24 feed and macro buffer)
shrink more from SS to FF than the branch wire that the registers see. The
stage chooses by the SS lead; choosing by the FF lead was not tried.

2 Setup behind the tree
=======================

2.1 Failing paths before repair
-------------------------------

``make setup-causes`` reads the scan-order stage, behind the tree and
before any repair, and splits each failing path at SS in ``func`` into
clock skew (launch less capture clock arrival, less the pessimism
removed), wire delay and cell delay. The worst classes of release 2.2, by
start and end unit:

===========================================  ====  ==========  =====  =====  =====
Class                                        Ends  Worst, ps   Skew   Wire   Cell
===========================================  ====  ==========  =====  =====  =====
``u_array_h.u_control`` to ``u_table``       137   -137.4      0.8%   4.0%   95.2%
``u_seq`` to ``u_array_v.u_files``           468   -113.3      3.6%   6.0%   90.3%
``u_array_v.u_control`` to ``u_table``       125   -110.9      2.7%   1.5%   95.8%
``u_array_v.u_control`` to ``u_output``      120   -105.1      2.0%   1.9%   96.1%
``u_array_h.u_control`` to ``u_point4``      28    -102.2      0.6%   0.7%   98.7%
within ``u_array_v``                         52    -94.1       1.5%   2.7%   95.7%
``u_quant.u_list`` to lane 2                 13    -83.0       1.4%   1.6%   97.0%
all 84 classes                               1869  -137.4      2.6%   3.3%   94.1%
===========================================  ====  ==========  =====  =====  =====

Release 2.1 gives the same picture: 1,717 failing endpoints, 2.8% skew,
3.6% wire and 93.7% cell delay over all of them. The paths are long logic
of the arrays and the quantizers, about 1,000 ps of cells in a 1,111 ps
period. At placement, with ideal clocks, 943 (2.1) and 875 (2.2)
endpoints failed, by up to 106.5 and 131.0 ps, and the tree adds its
skew and the 5% derates of the unshared branches, 28 to 30 ps on average.
No unit is placed so far from its neighbours that wire matters, and the
tree's skew is under a thirtieth of each path, so neither the tree's
targets nor the placement is the cause.

The release 2.1 layout record gives 2,102 failing endpoints before repair
for its layout run. The release 2.1 build's repair log and this report
both count 1,717 on that build, and 2,102 was not found again.

2.2 Repair trials
-----------------

The repair prints a table of its steps (``s`` sizes, ``b`` buffers, ``r``
rebuilds logic, ``f`` finishes, ``c`` changes a few cells). In release 2.1
the first sizing step took the worst slack from -129.1 to about -8 ps with
a few dozen endpoints left, and a buffering step then added over a
thousand buffers for those. The trials ran the repair stage alone, on the
scan-order stage of T3 (P1 to P4) or of the release 2.2 layout run (P5,
P6).

=====  ====================================================================  ========  ========  ==========
Trial  Setup repair                                                          Inserted  Removed   Slack, ps
=====  ====================================================================  ========  ========  ==========
P1     ``repair_timing -setup`` (release 2.1)                                1,609     470       +29.27
P2     ``-skip_buffering``, then a full pass                                 1,533     435       +31.97
P3     ``-sequence {size swap vt_swap unbuffer remap}``, then a full pass    0         0         +26.55
P4     ``-few_cells``                                                        0         0         -116.66
P5     as P3, release 2.2 placement                                          1,504     361       +28.09
P6     ``-skip_buffering -skip_gate_cloning -sequence {size vt_swap}``,      0         0         +23.70
       then a full pass
=====  ====================================================================  ========  ========  ==========

Slack is the stage's own worst setup slack after its hold repair. P2 and
P5 buffered in spite of their options: the repair's buffering step still
ran under ``-skip_buffering`` and under a sequence that holds pin swaps,
rebuilt logic and buffer removal. P3 added none only because its buffering
step was taken back. With sizes and threshold swaps alone (P6) the
finishing step closed the rest, and the full pass behind it found no
failing endpoint. The repair stage keeps P6.

On the release 2.2 layout run the repair on global routes then found one
endpoint at -5.9 ps, which its first sizing step mended, and its buffering
step still added 532 buffers for margin, lowering the worst slack from
+14.1 to +9.7 ps. The route stage now starts with the same sizing pass.

2.3 Cells added by setup repair
-------------------------------

==========================================  ===========  ===========
Figure                                      Release 2.1  Release 2.2
==========================================  ===========  ===========
failing endpoints before repair             1,717        1,869
worst slack before repair, ps               -129.1       -137.4
total negative slack before repair, ns      -63.8        -64.4
setup buffers inserted, tree stage          1,701        0
setup buffers removed, tree stage           545          0
setup buffers inserted, route stage         0            0
setup cells, final (``buffer-causes``)      1,671        72
cells resized by setup repair, tree stage   33,331       29,867
==========================================  ===========  ===========

The 72 cells are inverters of rebuilt logic from the full pass. Setup
repair now adds fewer cells than the 500 aimed at. The sizing pass turned
more cells to LVT (34,010 LVT against 31,449).

3 Clock-path slew
=================

The constraints limit clock-path slew to 60 ps (plan section 8.3). The
clock check now reads every tree pin, inputs and outputs. On the routed
release 2.1 block it failed at SS on the outputs of the eight bank macro
buffers (60.8 to 62.4 ps), which drive two clock pins of 25 fF each; the
old check read inputs only and reported 54.6 ps. With BUFx24 macro
buffers release 2.2 has, at its worst pin:

======  ====================================  ====================================
Corner  ``clk``                               ``clk_cfg``
======  ====================================  ====================================
SS      53.7 ps, a clock gate's CLK           38.9 ps, a register's CLK
TT      42.2 ps, a macro delay buffer's A     26.9 ps, a register's CLK
FF      42.4 ps, a macro delay buffer's A     21.3 ps, a register's CLK
======  ====================================  ====================================

Both modes give the same figures.

4 Layout run
============

The flow of commit 8533beb ran from synthesis, whose netlist came out
identical to release 2.1's, to GDS. The table gives its figures beside the
release 2.1 layout run. Timing is the ECO stage's own, setup at SS and hold
at FF; the buffer counts are from ``make buffer-causes``, the scan wire
from ``make scan-wire`` and the clocks from ``make check-clocks``.

==========================================  ============  ============
Figure                                      Release 2.1   Release 2.2
==========================================  ============  ============
setup, ``func`` SS, ps                      +29.78        +19.52
hold, ``func`` FF, ps                       +12.21        +10.42
setup, ``shift`` SS, ps                     +786.08       +776.73
hold, ``shift`` FF, ps                      +12.21        +10.42
global-route overflow, last pass, tracks    1             4
router violations                           0             0
total routed wire                           803,093 um    795,207 um
buffers and inverters, final                23,194        21,740
added by the layout                         6,109         4,655
clock tree buffers                          1,594         1,159
hold cells on scan paths                    551           572
hold cells at macro inputs                  516           617
other hold cells                            519           452
design repair buffers                       839           1,037
LVT and RVT instances, final                127,941       126,312
placed cells, taps aside                    120,389       118,760
scan flop-to-flop distance                  79.0 mm       79.2 mm
routed wire of nets reaching a scan input   199.0 mm      189.7 mm
SS insertion delay, ``clk``                 255.6-326.9   253.0-325.4
SS skew, ``clk``                            71.3          72.4
TT skew, ``clk``                            48.2          53.9
FF skew, ``clk``                            35.3          44.0
``clk_cfg`` SS insertion delay              302.3-311.7   314.2-317.1
worst clock-path slew, SS                   62.4          53.7
==========================================  ============  ============

The sign-off command then ran its ``slack``, ``electrical`` and
``clocks`` checks alone on this build (``--only``, 4 jobs) and passed all
three, with +30.4 ps of setup and +11.7 ps of hold (``setup_slack_ns`` and
``hold_slack_ns`` 0.030433 and 0.011672). The release 2.1 record run gave
+41.0 and +12.1 ps; the sizing-only repair keeps less setup slack in hand.

The release 2.1 slew is that of the new check on the release 2.1 block;
its own check read 54.6 ps at tree inputs. The skew is the macro lead of
section 1.1 on top of a register spread of 30.3 ps (42.5 in release 2.1),
and it stays under the 80 ps limit.

5 Unchecked
===========

The tree stage chooses a macro's branch by its SS lead on one register;
choosing by the FF lead, which sets the hold cells at the macro inputs,
was not tried. The 70 ps sink window and the 50 ps lead were not varied.
The repair options were judged on one placement each, and the placer's
default seed ran once. The layout's sign-off figures come from the record
run, not from these runs.
