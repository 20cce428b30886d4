.. ==========================================================================
.. route_first.rst   First clock tree and routing of the full-size block
.. ==========================================================================

=========================================
First clock tree and routing of the block
=========================================

``make cts route`` was run on commit d029792, from the placement of that
commit (115,177 synthesized cells, 2,300 clock gates, core 254.99 x
158.49 um). Both stages ran at 4 threads, the clock tree in 117 s and the
routing in 108 s.

1 Clock tree
============

The first tree, built with the RVT ICGx1 gates of the netlist, reached the
registers at the slow corner in 332 to 378 ps after routing, over the
350 ps target. The gates drive whole unit subtrees, and the tree builder
padded the ungated branches to match them. The clock tree stage now gives
every gate the LVT ICGx2 of the same pins before the tree is built. The
macro buffers were also fed at the leaf level, which clocked the far banks
last of all, and each is now fed one level higher where that brings the
macro nearer to 10 ps ahead of its input registers.

The figures below are the late arrivals at the slow corner, from the
project's clock check on extracted parasitics. The left column comes from
an earlier netlist of 117,028 cells (commit 92b4e2d with RTL edits that had
not landed), the right one from the layout of section 2 that routed.

==========================  ====================  ====================
Item                        RVT ICGx1, leaf feed  LVT ICGx2, chosen feed
==========================  ====================  ====================
``clk`` insertion delay     332 to 378 ps         292 to 330 ps
``clk`` skew                46 ps                 38 ps
``clk_cfg`` insertion       347 to 356 ps         313 to 318 ps
hold buffers of the tree    5,945                 3,385
==========================  ====================  ====================

2 Routing
=========

The detailed route did not close, and the stage failed its end check::

  [WARNING DRT-9910] 240 violations are left after 4 rounds; this layout does not close.
  Check route_violations: fail, 240 violation(s) of design rules

Every violation lay within 0.6 um of a bank's pin edge, on nets into the
bank, most of them on M4 (spacing, end-of-line and corner rules against the
bank's own M4 supply pins, which end 48 nm inside its edge). The bank pins are
24 nm squares on M4 under an M3 obstruction of the whole bank. Where an M5
track crosses a pin column, the router reaches the pins by vias from M5,
whose M4 ends break the rules against those supply pins. Which bank failed
followed the position of its pins against the M3 and M5 tracks, as
placements with the banks moved by a few nm showed. The earlier netlist is
the one of section 1.

========================================  =====================  ======================  ==========
Netlist and bank placement                M5 on the pin columns  Violations at           Violations
========================================  =====================  ======================  ==========
d029792, as committed                     east bank of pair 1    east bank of pair 1     240
earlier netlist, as its floorplan placed  both banks of pair 1   pair 1, east of pair 2  1,697
earlier netlist, M3 on every column       none                   east banks              315
earlier netlist, pairs moved a few nm     west bank of pair 1    west bank of pair 1     44
d029792, M5 kept off every column         none                   none                    0
========================================  =====================  ======================  ==========

The fix belongs to the floorplan, which has to place each bank pair so that
no M5 track, and preferably no M3 track, crosses a pin column. With the pairs
moved by -2 to +14 nm to that end, outside the committed scripts, the same
netlist routed with no violation and passed the stage's end checks. The
project's checks then gave, on that layout:

=========================================  ===============================
Check                                      Result
=========================================  ===============================
clock insertion, skew (SS, TT, FF; both    pass, as in section 1
modes)
Vt count of the routed netlist             48,273 LVT, 90,658 RVT, no SLVT
utilization of the scan netlist            54.02%
worst setup slack, SS, ``func``            +20.6 ps
worst hold slack, FF, ``func``             +8.2 ps
worst hold slack, ``shift``                -14.0 ps at ``clk_cfg_out``
=========================================  ===============================

The shift-mode hold miss is on the forwarded clock port, which the shift
constraints hold to a data output delay. No buffer on a data path can
repair it, and the sign-off command's slack check did not count it.

3 Sign-off on the routed layout
===============================

``signoff run --only placement,macros,grid,routing,drc,lvs,slack,clocks,electrical``
was run on the layout with the moved banks (42 minutes, 33 GB at most), and
every one of these checks passed::

  PASS  routing      6 of 6 items passed
  PASS  drc          3 of 3 items passed
  PASS  slack        48 of 48 items passed
  PASS  clocks       13 of 13 items passed
  figures: cell_area_um2=19789 setup_slack_ns=0.030575 hold_slack_ns=0.010262

The drc check ran the deck on 89 of the die's 442 windows, as it does on a
die of this size. The function, logic, power, drop and project checks were
not run.

4 With the floorplan fix
========================

The floorplan now moves each bank pair off the M3 and M5 tracks at its pin
edges. ``make place cts route finish gds check-backend`` on commit bad8c5f
(118,076 synthesized cells) routed with no violation, in 50 s of placement,
164 s of clock tree, 105 s of routing, 22 s of finish and 70 s of GDS merge.
The project's checks passed, with the following figures at the slow corner:

=========================================  ===============================
Item                                       Value
=========================================  ===============================
``clk`` insertion delay, skew              296 to 336 ps, 39 ps
``clk_cfg`` insertion delay, skew          311 to 318 ps, 7 ps
worst setup slack, extracted, ``func``     +20.2 ps
Vt count of the routed netlist             41,137 LVT, 100,039 RVT, no SLVT
utilization of the scan netlist            53.96%
=========================================  ===============================

The picture in the README comes from this layout. The sign-off command was
not run on it.
