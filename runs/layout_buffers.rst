.. ==========================================================================
.. layout_buffers.rst   Layout buffers and inverters by cause
.. ==========================================================================

=====================================
Layout buffers and inverters by cause
=====================================

Release 1.0 enters the floorplan with 18,181 buffers and inverters and
leaves the ECO stage with 31,807, so the layout adds 13,626. The figures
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

================================  =========  ======  ======  ======  ======  ======  =============
Cause                             Floorplan  Global  Detail  Clock   Route   ECO     Release 2
                                             place   place   tree
================================  =========  ======  ======  ======  ======  ======  =============
synthesized netlist               18,181     17,482  17,482  17,331  17,136  17,136  not measured
repair in global placement        0          5,643   5,643   5,561   4,988   4,988   not measured
scan enable tree                  0          1,384   1,386   1,386   1,386   1,386   not measured
port buffers                      0          0       369     369     369     369     not measured
design repair                     0          0       10      10      16      16      not measured
setup repair                      0          0       0       139     793     793     not measured
clock tree                        0          0       0       1,555   1,555   1,555   not measured
hold at the macro inputs          0          0       0       864     1,049   1,049   not measured
hold at the scan inputs           0          0       0       2,779   3,943   3,943   not measured
other hold                        0          0       0       253     572     572     not measured
total                             18,181     24,509  24,890  30,247  31,807  31,807  not measured
================================  =========  ======  ======  ======  ======  ======  =============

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
synthesized netlist. The sections below explain each row.

================================  ========  ====================================================
Cause                             Change    Reduction, none of it tried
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
does that today (``macro_lead`` of 10 ps). So the flow clocks the macros
early, but by far less than their hold time. The tree stage printed the
leads that it chose::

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

4 Release 2
===========

Release 2 is not yet measured. Its figures go into the last column of the
table in section 2, from ``make buffer-causes`` on the release 2 build.

5 Unchecked
===========

The reductions of section 3 are estimates, and none was run. The script
judges each cell by its name prefix and stage, so a repair of a later
stage that reused a prefix in another sense would be misjudged. Its stop on
a missing database was seen with ``4_1_cts.odb`` left out::

  buffer_causes: FAIL 1 missing stage databases: <scratch>/no_cts/layout/4_1_cts.odb

Its stop on unclassified cells was seen with the global placement left
out of the list, where it named all 7,027 placer cells and failed. The
target was not run on a build of the current branch, which has no build
yet.
