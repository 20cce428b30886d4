.. ==========================================================================
.. layout_buffers.rst   Layout buffers and inverters by cause
.. ==========================================================================

=====================================
Layout buffers and inverters by cause
=====================================

Release 1.0 enters the floorplan with 18,181 buffers and inverters and
leaves the ECO stage with 31,807, so the layout adds 13,626. Sections 1
to 4 break that down and give the reductions tried on the release 1.0
design, and section 5 gives release 2. The figures
come from the release 1.0 build, the build folder that the record run
filled from empty on commit 15d7a95 and that the release run of commit
556c07d signed off unchanged. Its stage databases were read in place,
with the report written to a scratch folder outside the build::

  make buffer-causes IMPL=<release build> BUFFER_CAUSES=<scratch>/buffer_causes.rpt THREADS=2

``scripts/buffer_causes.tcl`` ran in the layout tool at 2 threads in 5 s
over the eleven stage databases from ``2_1_floorplan`` to ``5_2_eco``. It
counts every instance of the kit's BUF, HB, INV and CKINV cells. The
floorplan count equals that of the synthesized netlist, and the ECO count
equals that of ``final.v``. A count of the BUF and INV cells alone gives
31,753, which leaves out the 54 CKINVDC inverters of the final netlist.
41 of them were placed by the layout's repairs, and 13 are synthesized
inverters that a repair resized.

1 Rules
=======

Each cell is given a cause in the stage where it first appears, from its
name prefix and the repair steps that the stage script runs. The stage
scripts run the steps in the following table, which also gives the
prefixes of the cells that each stage added in this build.

====================  ================================================  =================================
Stage                 Steps that add buffers                            Prefixes added
====================  ================================================  =================================
``3_1_global_place``  repair inside timing-driven global placement      ``rebuffer``
``3_3_detail_place``  port buffers, design repair                       ``input``, ``output``, ``load``
``4_1_cts``           clock tree, macro clock buffers, setup and hold   ``clkbuf``, ``remap``, ``load``,
                                                                        ``hold``
``5_route``           design, setup and hold repair                     ``load``, ``remap``,
                                                                        ``rebuffer``, ``hold``
``5_2_eco``           design, setup and hold repair                     none
====================  ================================================  =================================

Two causes are judged from the nets as well. A hold cell counts at the
macro inputs when every load that it reaches, through any further buffers
and inverters of its chain, is a signal input of a macro. It counts at the
scan inputs when every such load is a scan input (``SI``). Any cell that a
repair puts on the tree of the ``scan_en`` port counts as the scan enable
tree, whichever step placed it. A ``clkbuf`` cell must drive a clock net.
A ``load`` buffer counts as design repair in a stage that runs it and as
setup repair in the clock tree stage, which has no design repair. The
script stops with a list of the cells where no rule applies, and none was
left in this build.

2 Count by cause
================

The table gives the count of each cause at the end of each stage. The
stages from the floorplan to the scan swap change no buffer or inverter,
and the scan stitch changes none either.

================================  =========  ======  ======  ======  ======  ======
Cause                             Floorplan  Global  Detail  Clock   Route   ECO
                                             place   place   tree
================================  =========  ======  ======  ======  ======  ======
synthesized netlist               18,181     17,482  17,482  17,331  17,136  17,136
repair in global placement        0          5,643   5,643   5,561   4,988   4,988
scan enable tree                  0          1,384   1,386   1,386   1,386   1,386
port buffers                      0          0       369     369     369     369
design repair                     0          0       10      10      16      16
setup repair                      0          0       0       139     793     793
clock tree                        0          0       0       1,555   1,555   1,555
hold at the macro inputs          0          0       0       864     1,049   1,049
hold at the scan inputs           0          0       0       2,779   3,943   3,943
other hold                        0          0       0       253     572     572
total                             18,181     24,509  24,890  30,247  31,807  31,807
================================  =========  ======  ======  ======  ======  ======

The next table gives the cells that each stage added and removed. A
removed synthesized cell is one that the placer's repair or setup repair
took out of the netlist.

====================  ======================================================  ======
Stage                 Added and removed                                       Net
====================  ======================================================  ======
global placement      +5,643 placement repair, +1,384 scan enable tree,       +6,328
                      -699 synthesized
detail placement      +369 port buffers, +10 design repair, +2 scan enable    +381
                      tree
clock tree            +1,555 tree, +3,896 hold, +139 setup repair,            +5,357
                      -151 synthesized, -82 placement repair
route                 +1,668 hold, +678 setup repair, +8 design repair,       +1,560
                      -195 synthesized, -573 placement repair, -24 setup
                      repair, -2 design repair
ECO                   none                                                    0
====================  ======================================================  ======

The report ends with these lines::

  change from 2_1_floorplan to 5_2_eco: +13626
  PASS every buffer and inverter classified

3 Causes and what could reduce them
===================================

The following table summarizes each cause as a change against the
synthesized netlist. The sections below explain each row, and section 4
gives the reductions that were run.

================================  ========  ====================================================
Cause                             Change    Reduction
================================  ========  ====================================================
repair in global placement        +4,988    keep the placer's repair out of the netlist
hold at the scan inputs           +3,943    stitch the chains in clock order after the tree
clock tree                        +1,555    larger clock-gate groups
scan enable tree                  +1,386    a fanout tree of strong buffers
hold at the macro inputs          +1,049    clock the macros earlier within the skew target
setup repair                      +793      none needed, its net effect is -210
other hold                        +572      not broken down
port buffers                      +369      buffer only the ports that need it
design repair                     +16       none needed
synthesized cells removed         -1,045    \-
total                             +13,626   \-
================================  ========  ====================================================

3.1 Repair in global placement
------------------------------

Timing-driven global placement runs its own design repair and keeps the
result. It took out 699 synthesized buffers and inverters and put in 7,027
cells, 1,384 of them on the scan enable. Most of the rest buffer small
nets (3,095 driver nets carry four or fewer of these cells) and register
outputs of wide fan-out. Setup repair later removed 655 of them. OpenROAD's
``global_placement -keep_resize_below_overflow 0`` keeps the netlist as it
is, leaving the buffering to the design and setup repair of the later
stages, which buffer only where a limit or a path needs it. How many cells
that saves, and what it costs in setup slack, needs a run.

3.2 Hold at the scan inputs
---------------------------

3,943 hold buffers feed 3,440 of the 18,993 scan inputs. The chains are
stitched by position after the first global placement, before the tree
exists, so a hop can join two leaves or gate subtrees. The scan path from
one ``QN`` to the next ``SI`` is a short wire, and every picosecond by
which the capture flop is clocked later must be bought with delay.
Restitching each chain after the tree so that hops stay within a leaf,
and run from later- to earlier-clocked flops where they must cross, could
remove many of these buffers.

3.3 Clock tree
--------------

The tree holds 1,545 buffers of the tree builder and the ten macro clock
buffers. It drives 19,001 sinks through 1,450 leaf buffers, and the 2,300
clock gates split the registers into groups of about eight, each with a
branch of its own. Fewer, larger gate groups or a higher sink slew than the
60 ps aimed at would shrink it, at the cost of clock power or of the
typical-corner slew limit.

3.4 Scan enable tree
--------------------

The stage scripts leave ``scan_en`` free of case analysis, so the placer's
repair buffered it like a data net, with 1,000 buffers and 386 inverters of
small drive. A tree of strong buffers built for fan-out alone, at 64 loads
a leaf as the clock tree uses, would need about 350 cells, provided that
it meets the input budget of ``scan_en`` in shift mode.

3.5 Hold at the macro inputs
----------------------------

Every macro input needs 50 ps of hold at every corner. Section 8 of the
plan hangs each macro on its own clock buffer, fed where it clocks the
macro nearer to 10 ps ahead of its input registers, and ``flow/cts.tcl``
did that in release 1.0 (``macro_lead`` of 10 ps). So the flow clocked the
macros early, but by far less than their hold time. The tree stage printed
the leads that it chose::

  cts: u_tbuf_fwd.u_bank1.u_ram on clkbuf_macro_u_tbuf_fwd_u_bank1_u_ram from clknet_6_0__f_clk, -7.2 ps ahead of u_tbuf_fwd.u_bank1.wdata_q\[49\]$_DFF_P_
  cts: u_tbuf_inv.u_bank3.u_ram on clkbuf_macro_u_tbuf_inv_u_bank3_u_ram from clknet_4_1__f_clk, 26.5 ps ahead of u_tbuf_inv.u_bank3.wdata_q\[41\]$_DFF_P_

The following table sets each macro's lead beside its hold buffers in the
final netlist.

============================  ==========  ============
Macro                         Lead, ps    Hold cells
============================  ==========  ============
``u_tbuf_fwd.u_bank0.u_ram``  25.9        90
``u_tbuf_fwd.u_bank1.u_ram``  -7.2        193
``u_tbuf_fwd.u_bank2.u_ram``  -8.8        191
``u_tbuf_fwd.u_bank3.u_ram``  23.2        64
``u_tbuf_inv.u_bank0.u_ram``  22.5        60
``u_tbuf_inv.u_bank1.u_ram``  24.8        103
``u_tbuf_inv.u_bank2.u_ram``  23.3        95
``u_tbuf_inv.u_bank3.u_ram``  26.5        64
``u_slist_q.u_ram``           -6.0        176
``u_slist_dq.u_ram``          -2.3        13
total                         \-          1,049
============================  ==========  ============

The three macros clocked behind their registers carry 560 of the 1,049
cells, 187 each, against 79 for the banks clocked about 25 ps ahead. The
lead is measured at the slow corner on placement estimates against one
register, and ``u_slist_dq.u_ram`` shows that the data paths matter too.
The release build has 36.8 ps of ``clk`` skew at SS against the 80 ps
target, with the macros among the sinks. That leaves room for a lead of a
few tens of picoseconds, and how much of it stays within the target at
every corner needs the clock check on a built tree. The cost falls on
setup into the macros and hold out of them, which the worst-path record
of an earlier build gives 597 ps and 167 ps of slack.

3.6 Setup repair, other hold, ports and design repair
-----------------------------------------------------

Setup repair added 817 cells and removed 24 of its own, 2 of design
repair, 655 of the placer's and 346 synthesized ones, so it leaves the
count 210 lower. The 572 other hold cells reach register data pins and
logic, or a mix of loads, and were not broken down further. The 369 port
buffers sit on every input and output. The 16 design repair buffers mended
slew and nets near their limits after detailed placement and global
routing.
Design repair also added 100 tie cells, which are not counted here, and
the scan swap and stitch removed tie cells only.

4 Reductions tried on the release 1.0 design
============================================

The RTL of this branch is that of release 1.0. The flow rebuilt it at 4
threads from an empty build folder, and the baseline matched the release
build exactly. Synthesis gave 118,076 cells, the layout added the 13,626
buffers and inverters of section 2 cause by cause, and the ECO stage read
30.75 ps of setup at SS and 11.11 ps of hold at FF in ``func`` with no
router violation. Each reduction was then run alone from the baseline's
own databases up to the stage where it acts, and the three together
through the ECO stage.

4.1 Method
----------

Counts come from ``scripts/buffer_causes.tcl``, through ``make
buffer-causes`` where a run reached the ECO stage and directly on the
databases that existed where it stopped earlier. A run judged at global
route had its global-route database written by a scratch copy of
``flow/route.tcl`` cut before the detailed route. On the baseline that
database gave the same 31,807 cells as the ECO database.

Timing is the worst slack in each of the four scenes after the repair of
the stage, on placement estimates after the tree and on global-route
estimates at global route. Routed figures are the ECO stage's own, on
extracted wires. Setup is read at SS in ``func`` and hold at FF in
``func``. Shift-mode hold is given apart, because its worst end in every
run was the forwarded clock port ``clk_cfg_out``. The clock figures of
routed runs come from ``make check-clocks``. After the tree they come from
the same reports on placement estimates, which read the baseline's SS skew
0.6 ps lower and its latest sink 10 ps later than the routed block.

4.2 Settings changed
--------------------

The macro lead changes ``flow/cts.tcl`` and is kept. ``macro_lead`` goes
from 10 to 50 ps, the feed may come from four branches above the leaf of
the macro's input registers in place of two, and a branch is taken only
while the clock sinks stay within 70 ps (``macro_skew``). A second
BUFx12f beside the branch's driver feeds the macro's own buffer, which
adds ten tree cells. The lead then came to between 36.5 and 56.7 ps,
against -8.8 to 26.5 ps before. Three earlier forms were dropped at the
tree stage. With one buffer beside the macro and no skew bound, 161 hold
cells were left at the macros, but the SS skew came to 82.6 ps and failed
the clock check. With one buffer and a bound of 65 or 70 ps, the macro's
wire on a higher branch slowed the registers of that branch by up to
16 ps, so five macros stayed near their old lead and 365 hold cells were
left. With the one buffer beside the branch's driver, its long wire to
the macro ate the lead, and the tree stage added 4,984 hold cells.

The scan enable tree changes ``flow/global_place.tcl`` and
``flow/detail_place.tcl`` and is dropped. Global placement holds
``scan_en`` at 0 by case analysis and sets it dont_touch, so that the
placer's repair leaves it. After the port buffers, the detailed placement
splits the 21,292 loads into groups across their longer side and builds
a tree of BUFx12f RVT buffers at the centre of each group, 64 loads to a
leaf and 12 to a buffer above, 364 cells in three levels. The tree is
then set dont_touch, because in the first run of all three together the
setup repair behind the clock tree took it apart and rebuilt it from
1,056 small buffers. The run of the tree alone came before that and kept
its 364 cells by chance, with 4 cells of design repair. Case analysis alone still
let the placer string 946 cells in up to 17 levels. With 64 loads to
every buffer, design repair added 91 buffers against the slew limit on
the upper nets. In shift mode ``scan_en`` kept 5,180 ps of setup and
120 ps of hold at FF after the tree.

Global placement without its own repair
(``-keep_resize_below_overflow 0``) changes ``flow/global_place.tcl`` and
is dropped. The netlist leaves global placement as synthesized, and
design repair after the stitch (1,913 cells) and setup repair after the
tree (2,160 cells) buffer where a limit or a path asks for it.

4.3 Count by cause
------------------

The following table gives each cause before and after. The baseline, the
macro lead and the three together are counted after the ECO stage, and
the two placement changes alone at global route, which held the same
count as the ECO stage in the baseline.

================================  ========  ======  =========  ==========  ===========
Cause                             Baseline  Macro   Scan       No placer   All three
                                            lead    enable     repair
                                                    tree
================================  ========  ======  =========  ==========  ===========
synthesized netlist               17,136    17,341  17,076     17,683      17,598
repair in global placement        4,988     5,565   5,340      0           0
scan enable tree                  1,386     1,386   368        995         364
port buffers                      369       369     371        491         491
design repair                     16        11      17         1,723       1,572
setup repair                      793       132     660        2,160       2,097
clock tree                        1,555     1,565   1,527      1,488       1,685
hold at the macro inputs          1,049     314     919        1,312       415
hold at the scan inputs           3,943     4,067   3,935      3,544       3,669
other hold                        572       609     680        545         373
total                             31,807    31,359  30,893     29,941      28,264
change against the baseline       \-        -448    -914       -1,866      -3,543
================================  ========  ======  =========  ==========  ===========

The macro lead takes 735 cells off the macro inputs. Its net gain is only
448, because the route stage's setup repair found nothing to do and left
577 more of the placer's cells and 205 more synthesized ones in place, and
because hold at the scan inputs rose by 124 with the wider skew. The
following table gives each macro's lead and hold cells before and after.

============================  ==========  ==========  ==========  ==========
Macro                         Lead, ps    Lead, ps    Hold cells  Hold cells
                              before      after       before      after
============================  ==========  ==========  ==========  ==========
``u_tbuf_fwd.u_bank0.u_ram``  25.9        40.0        90          79
``u_tbuf_fwd.u_bank1.u_ram``  -7.2        44.7        193         75
``u_tbuf_fwd.u_bank2.u_ram``  -8.8        45.4        191         63
``u_tbuf_fwd.u_bank3.u_ram``  23.2        48.6        64          15
``u_tbuf_inv.u_bank0.u_ram``  22.5        46.0        60          0
``u_tbuf_inv.u_bank1.u_ram``  24.8        41.5        103         8
``u_tbuf_inv.u_bank2.u_ram``  23.3        37.7        95          21
``u_tbuf_inv.u_bank3.u_ram``  26.5        36.5        64          36
``u_slist_q.u_ram``           -6.0        56.7        176         17
``u_slist_dq.u_ram``          -2.3        47.5        13          0
total                         \-          \-          1,049       314
============================  ==========  ==========  ==========  ==========

4.4 Timing by stage
-------------------

The following table gives the worst slack in ps after each stage. The
placement rows are the stage scripts' own figures, in ``func`` at SS with
ideal clocks. A dash marks a stage that the run did not reach or that was
not measured.

==============================  ==========  ==========  ==========  ==========  ==========
Stage and check                 Baseline    Macro       Scan        No placer   All three
                                            lead        enable      repair
                                                        tree
==============================  ==========  ==========  ==========  ==========  ==========
global placement, setup SS      -1.09       -1.09       -28.72      -115,580    -532.51
detailed placement, setup SS    -17.73      -17.73      -45.60      -172.12     -192.21
tree, setup SS                  11.35       24.31       18.73       20.53       27.82
tree, hold FF                   15.00       14.24       11.82       15.00       14.96
tree, shift hold SS             -7.07       5.78        -14.96      -12.86      -22.30
tree, shift hold FF             -6.60       1.15        -14.61      -17.64      -25.24
global route, setup SS          24.66       16.47       13.30       17.55       26.00
global route, hold FF           15.00       \-          15.01       15.00       15.03
global route, shift hold SS     -10.20      \-          -18.62      -12.40      -25.70
global route, shift hold FF     -8.38       \-          -18.29      -17.09      -28.48
ECO, setup SS                   30.75       17.20       \-          \-          30.99
ECO, hold FF                    11.11       11.46       \-          \-          12.22
ECO, shift hold SS              -6.21       5.14        \-          \-          -26.39
ECO, shift hold FF              -6.25       0.62        \-          \-          -25.80
router violations               0           0           \-          \-          0
==============================  ==========  ==========  ==========  ==========  ==========

The setup at global route and after the ECO stage depends on whether the
global-route repair runs at all. In the baseline it started at -3.9 ps,
resized 28,585 cells and ended at +24.1 ps. Every other run reached global
route with positive setup slack, and ``repair_timing -setup`` then changes
nothing. That is why the macro lead, better by 13 ps after the tree, ends
13.5 ps worse after the ECO stage, and why the placement changes read 7 to
11 ps worse at global route. The macro lead's figure at global route is
the route stage's own, from the start of its setup repair, and its other
global-route figures were not taken. The global placement without repair reports
setup slacks of up to -115 ns, from nets such as ``scan_en`` that stay
unbuffered until the detailed placement.

Every run moves the shift-mode hold at ``clk_cfg_out``. Its data is the
clock itself, which reaches the port through an early branch of the tree,
and its minimum output delay counts from the register nearest the mean
clock arrival. The ECO stage cannot repair it. In the baseline it missed
by 6.25 ps in this timer and passed by 7.98 ps in sign-off (Worst paths
by class on the routed block, section 4). The macro lead brought it to
+0.6 ps, while the placement changes took it 8 to 20 ps further down.

4.5 Clock figures
-----------------

The following table gives ``clk`` at SS, in ps. Limits are 350 ps of
insertion delay and 80 ps of skew.

===========================  ======================  ======================
Run                          Tree, estimated         Routed
                             (first, last, skew)     (first, last, skew)
===========================  ======================  ======================
baseline                     301.7, 337.9, 36.2      291.0, 327.9, 36.8
macro lead                   272.5, 333.6, 61.1      261.7, 325.6, 63.9
scan enable tree             292.4, 360.4, 67.9      \-
no placer repair             311.8, 344.3, 32.6      \-
all three                    277.4, 346.3, 68.9      267.2, 341.1, 73.9
===========================  ======================  ======================

The routed skew of the macro lead is 47.9 ps at TT and 40.0 ps at FF, and
``make check-clocks`` passed for it and for the three together. The scan
enable tree alone went over the insertion limit in the estimate, at the
bank ``u_tbuf_fwd.u_bank1.u_ram``, which the old 10 ps lead clocked last
of all on that placement. It was not routed.

4.6 Run time
------------

Each stage ran at 4 threads while other work shared the machine. The
following table gives the wall time of each stage in seconds.

=================  ==============  ===================  =====  ====
Run                Placement       Tree                 Route  ECO
=================  ==============  ===================  =====  ====
baseline           41 (from 2_1)   217                  143    49
macro lead         \-              193                  101    53
scan enable tree   25 (from 3_1)   160                  \-     \-
no placer repair   \-              166 (from 3_1 on)    \-     \-
all three          29 (from 3_1)   189                  100    43
=================  ==============  ===================  =====  ====

The 166 s of the run without placer repair cover its placement and tree
together. Its setup repair after the tree took 86 s, against 151 s in the
baseline.

4.7 What is kept
----------------

Only the macro lead is kept. After the tree, where it acts, it gains
13 ps of setup, loses 0.8 ps of FF hold and passes the clock check with
63.9 ps of routed skew. After the ECO stage it takes 448 buffers off the
block, and 735 off the macro inputs. The sign-off command's slack check
(``--only slack -j 2``, 1,081 s) passed its routed layout::

  PASS  slack        48 of 48 items passed, 1081 s
  figures: period_ns=1.111 setup_slack_ns=0.029862 hold_slack_ns=0.011996

That is 29.9 ps of setup and 12.0 ps of hold, against 42.3 ps and 8.0 ps
for the release 1.0 layout.

The scan enable tree and the placement without repair are dropped.
Alone, each reads worse at global route than the baseline by more than a
few picoseconds, and each takes the shift-mode hold at ``clk_cfg_out``
2 to 10 ps lower. Together with the macro lead they take 3,543 buffers
off the block, meet setup (30.99 ps) and FF hold (12.22 ps) after the
ECO stage and pass the clock check, but the forwarded clock port then
misses shift-mode hold by 26 ps in this timer. They can follow once that
port has its own delay, for example a buffer ahead of its port buffer as
Worst paths by class on the routed block, section 4, proposes, checked
against the AXI4-Lite budgets that count from the same pin.

4.8 Hold at the scan inputs
---------------------------

This cause was analysed and not changed. On the baseline's tree, 15,014
of the 18,985 hops from flop to flop join flops on different leaf clock
nets, and they carry 2,762 of the 2,782 hold cells on those hops after
the tree. The 3,971 hops within one leaf carry 20. The cells follow the
clock difference only loosely. Hops whose capture flop is clocked 0 to
5 ps after the launch flop at FF carry 1,568 cells in 7,084 hops, and
those clocked earlier still carry 775 in 7,478, since the derate on the
unshared branches and the 15 ps margin count there too.

Restitching after the tree would therefore pay for itself. It would need
a step in ``flow/cts.tcl`` between the tree and hold repair that keeps
each chain's flops and length, orders them so that flops of one leaf net
stand together, in the order that ``flow/scan_stitch.tcl`` gave them, and
moves the scan output's port buffer to the new last flop. The chains must
then pass ``make check-scan`` again on ``final.v``. The step and a scan
simulation of its chains were left for lack of time, so it is not
implemented.

4.9 Not tried
-------------

Larger clock-gate groups, fewer port buffers and the other hold cells
were not tried. The sign-off command ran only its slack check, and only
on the kept layout, so its reading of ``clk_cfg_out`` after all three
changes is unknown. The typical corner is not in the flow's timing. Each
setting ran once, on the placer's default seed, so the spread between
draws is unknown. At global route only the route stage's own setup
figure was read for the macro lead. The scan shift and reset simulations
and the equivalence check were not rerun, because the kept change adds
only clock buffers.

Two runs failed the clock check on placement estimates, the first macro
lead (82.6 ps of skew) and the scan enable tree alone (360.4 ps of
insertion delay), and neither was routed. Every scratch timing session
ended with the layout tool's own verdict of fail, for the hold at
``clk_cfg_out`` and, after the tree, for 8 pins over the slew limit on
placement estimates, which the routed ECO stage of the same runs did not
show.

5 Release 2
===========

The release 2 netlist enters the floorplan with 17,085 buffers and
inverters, 1,096 fewer than release 1.0. Two layouts of it were counted
with ``make buffer-causes`` at 2 threads. Both clock the macros early as
section 4.2 keeps, and both carry the forwarded clock port's delay buffers
(cause ``port_clk``), which the tree stage adds until ``clk_cfg_out`` has
15 ps of shift hold (Release 2 layout runs, section 2). Run 2 kept the
placer's repair, and run 3, the release 2 layout, places without it. With
the port's own delay in place, the shift hold at ``clk_cfg_out`` that had
stopped the placement change in section 4.7 no longer depends on it.

The following table gives each cause after the ECO stage, beside release
1.0 before and after the macro lead of section 4.

================================  ========  ========  ==========  ==========
Cause                             1.0       1.0,      Release 2,  Release 2,
                                  baseline  macro     run 2       run 3
                                            lead
================================  ========  ========  ==========  ==========
synthesized netlist               17,136    17,341    15,882      16,774
repair in global placement        4,988     5,565     3,183       0
scan enable tree                  1,386     1,386     1,213       654
port buffers                      369       369       323         491
design repair                     16        11        3           1,153
setup repair                      793       132       1,165       710
clock tree                        1,555     1,565     1,207       1,557
forwarded clock delay             0         0         3           3
hold at the macro inputs          1,049     314       583         297
hold at the scan inputs           3,943     4,067     4,193       4,121
other hold                        572       609       353         422
total                             31,807    31,359    28,108      26,182
added by the layout               13,626    13,178    11,023      9,097
================================  ========  ========  ==========  ==========

The layout of release 2 adds 9,097 cells against 13,626 for release 1.0,
and the final netlist holds 5,625 fewer buffers and inverters. Of that,
1,096 come from the smaller synthesized netlist and the rest from the
layout. The stages of run 3 added and removed cells as the next table
gives.

====================  ======================================================  ======
Stage                 Added and removed                                       Net
====================  ======================================================  ======
global placement      none                                                    0
detail placement      +491 port buffers, +1,039 design repair, +651 scan      +2,181
                      enable tree
clock tree            +1,557 tree, +3,624 hold, +192 setup repair, +3         +5,209
                      forwarded clock delay, -167 synthesized
route                 +1,216 hold, +536 setup repair, +131 design repair,     +1,707
                      +3 scan enable tree, -144 synthesized, -17 design
                      repair, -18 setup repair
ECO                   none                                                    0
====================  ======================================================  ======

Placement without the placer's repair removes the 3,183 cells that run 2
kept from it. Design repair after the stitch puts 1,153 back where a slew,
capacitance or fanout limit needs them, and it buffers ``scan_en`` with
654 cells in place of 1,213. The clock tree grew by 350 cells on the
different placement, while its SS skew fell from 72.3 to 63.8 ps.

Hold at the macro inputs stays low because the tree stage clocked every
macro 40 to 55 ps ahead of its input registers. The following table gives
the lead that the tree stage of run 3 printed and the hold cells of each
macro in the final netlist.

============================  ==========  ============
Macro                         Lead, ps    Hold cells
============================  ==========  ============
``u_tbuf_fwd.u_bank0.u_ram``  45.1        76
``u_tbuf_fwd.u_bank1.u_ram``  47.9        64
``u_tbuf_fwd.u_bank2.u_ram``  52.0        9
``u_tbuf_fwd.u_bank3.u_ram``  45.9        8
``u_tbuf_inv.u_bank0.u_ram``  40.4        47
``u_tbuf_inv.u_bank1.u_ram``  43.4        23
``u_tbuf_inv.u_bank2.u_ram``  43.0        36
``u_tbuf_inv.u_bank3.u_ram``  44.8        22
``u_slist_q.u_ram``           54.6        10
``u_slist_dq.u_ram``          45.0        2
total                         \-          297
============================  ==========  ============

Hold at the scan inputs is now the largest cause, 4,121 cells or 45% of
what the layout adds. Section 4.8 gives the restitch that would reduce it,
which is still not built. The scan enable tree of section 4.2 was not
built again either.

6 Release 2.1
=============

Release 2.1 removes the two scan causes of section 5 (plan section 8.1 and
8.2): ``scan_en`` gets a designed tree of 387 BUFx12f before detailed
placement, dont_touch, and the chains are stitched again behind the tree,
by leaf net and in falling order of clock arrival, before the tree's
repair. ``make buffer-causes`` now counts the designed tree as
``scan_tree`` and any cell that a repair adds behind the ``scan_en`` port
as ``scan_en``; the new stages ``3_3_scan_enable``, ``4_2_scan_order`` and
``4_3_repair`` are in its list. The following table gives each cause after
the ECO stage, beside release 2.0 (section 5, run 3). The layout run is
Release 2.1 layout runs, section 2.

================================  ============  ============
Cause                             Release 2.0   Release 2.1
================================  ============  ============
synthesized netlist               16,774        16,624
repair in global placement        0             0
designed scan enable tree         \-            387
scan enable, by repair            654           0
port buffers                      491           490
design repair                     1,153         839
setup repair                      710           1,671
clock tree                        1,557         1,594
forwarded clock delay             3             3
hold at the macro inputs          297           516
hold at the scan inputs           4,121         551
other hold                        422           519
total                             26,182        23,194
added by the layout               9,097         6,109
================================  ============  ============

Hold at the scan inputs falls from 4,121 to 551 cells, within the target
of 1,000, and no repair adds a cell to ``scan_en``. The stages added cells
as follows.

====================  ======================================================  ======
Stage                 Added and removed                                       Net
====================  ======================================================  ======
scan enable           +387 scan enable tree                                   +387
detail placement      +490 port buffers, +941 design repair                   +1,431
clock tree            +1,594 tree, +3 forwarded clock delay                   +1,597
scan order            -8 synthesized relays of the scan outputs              -8
repair                +1,671 setup, +467 macro hold, +310 scan hold,          +2,151
                      +259 other hold, -453 synthesized, -103 design repair
route                 +49 macro hold, +241 scan hold, +260 other hold,        +551
                      +1 design repair
ECO                   none                                                    0
====================  ======================================================  ======

Setup repair behind the tree added 1,671 cells, against 710 in release
2.0, and hold at the macro inputs rose from 297 to 516. The order of the
chains changes the load on the flops' outputs, and the setup repair took a
different route through the same start (Release 2.1 layout runs, section
2); a trial of an earlier order added 117 setup cells. The macro hold cells
follow the macro clock leads that the tree stage chose again. Eight macros
lead their input registers by 39 to 59 ps as before, but
``u_tbuf_fwd.u_bank1.u_ram`` by 32.8 ps and ``u_tbuf_inv.u_bank2.u_ram``
by only 3.0 ps, and that macro alone takes 169 hold cells. Why the stage
found no better branch for it within its 70 ps sink window was not
traced.

The other figures of the layout are:

==========================================  ============  ============
Figure                                      Release 2.0   Release 2.1
==========================================  ============  ============
scan flop-to-flop distance                  93.7 mm       79.0 mm
routed wire of nets reaching a scan input   216.9 mm      199.0 mm
global-route overflow, last pass, tracks    3             1
setup / hold, ``func``, ps                  +32.85 / +7.23   +29.78 / +12.21
setup / hold, ``shift``, ps                 +782.54 / +7.36  +786.08 / +12.21
==========================================  ============  ============

The scan wire is from ``make scan-wire``, which follows each chain from
its port and counts a net that also feeds logic in full; it was seen to
fail on the unrouted repair-stage database (``scan_wire: FAIL 20608 nets
on the chains have no routed wire``). Timing is the ECO stage's own,
setup at SS and hold at FF.

7 Unchecked
===========

Section 4 gives what was run and left unchecked there, and the other
reductions of section 3 remain estimates. The script
judges each cell by its name prefix and stage, so a repair of a later
stage that reused a prefix in another sense would be misjudged. Its stop on
a missing database was seen with ``4_1_cts.odb`` left out::

  buffer_causes: FAIL 1 missing stage databases: <scratch>/no_cts/layout/4_1_cts.odb

Its stop on unclassified cells was seen with the global placement left
out of the list, where it named all 7,027 placer cells and failed.
