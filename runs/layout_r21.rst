.. ==========================================================================
.. layout_r21.rst   Release 2.1 layout runs
.. ==========================================================================

=======================
Release 2.1 layout runs
=======================

Release 2.1 keeps the netlist of the second freeze, the outline, the
macros, the pins and the grid of release 2.0, and changes the scan
structure of the layout as plan section 8.1 and 8.2 give: a designed tree
for ``scan_en`` (stage ``3_3_scan_enable``), a tree stage without repair,
the chains stitched again behind the tree (``4_2_scan_order``), and the
setup and hold repair in a stage of its own (``4_3_repair``). Every run
was at 4 threads.

1 Trials at placement and behind the tree
=========================================

The new stages were first run one at a time on the release 2.0
databases, in a scratch folder, from the global placement of release 2.0
on.

**Scan enable tree, halves.** Splitting the loads in halves until a group
held at most 64 gave 512 leaves of about 44 loads, and 585 buffers in all
(512, 64, 8 and 1). Groups of about equal size, as few as the limit
allows, gave 387 (353, 30, 3 and 1), which the stage keeps.

**Scan enable tree, root.** With the root buffer beside the north-edge
port, its net ran 242 um to the three top-level buffers, and the detailed
placement's design repair reported::

  [WARNING RSZ-9430] The slew limit, less the margin, is still not met at 13 driver(s) or their loads, such as scan_en_tree_root/Y.

The root's loads saw 339 ps of slew at SS on placement estimates. The
root now stands at the centre of the top level, like every other buffer
of the tree, and the port's own wire reaches it. The worst net of the
tree is then a top-level net of 11 loads over 193 um, with 173 ps of
slew, and design repair names no net of the tree.

**Scan order.** The order stage printed, on the release 2 tree::

  scan_order: as stitched, 3395 hops within a leaf, 8355 to an earlier leaf, 8294 to a later leaf (3.2 ps on average), 93961 um from flop to flop
  scan_order: ordered, 16516 hops within a leaf, 1805 to an earlier leaf, 1723 to a later leaf (0.9 ps on average), 79675 um from flop to flop

The repair stage behind it then added 349 hold cells on scan paths,
against 2,779 that the tree stage of release 2.0 added before routing.
This trial swept every band by turns from the north; the stage now makes
the last band run from south to north, so that both ends of a chain come
back towards the ports where the bands allow.

The stage's first runs failed twice on its own script. A bracket left the
chain's first net empty (``Wrong number or type of arguments for
overloaded function 'dbITerm_connect'``), and the stage first asked for the
fast scene's arrivals by setting the command scene, which the pin
property does not follow: ``arrival_max_rise`` is the latest over every
scene, the slow corner's under the late derate. The stage now says so and
orders by that arrival.

2 Layout run
============

The flow then ran from an empty stamp set to GDS, ECO stage included
(``make backend``, commit 1f26904's flow). The table gives its figures
beside release 2.0's layout run (Release 2 layout runs, run 3). Timing is
the ECO stage's own, on extracted wires, setup at SS and hold at FF.

==========================================  ============  ============
Figure                                      Release 2.0   Release 2.1
==========================================  ============  ============
setup, ``func`` SS, ps                      +32.85        +29.78
hold, ``func`` FF, ps                       +7.23         +12.21
setup, ``shift`` SS, ps                     +782.54       +786.08
hold, ``shift`` FF, ps                      +7.36         +12.21
global-route overflow, last pass, tracks    3             1
router violations                           0             0
buffers and inverters, final                26,182        23,194
added by the layout                         9,097         6,109
hold cells on scan paths                    4,121         551
cells added to ``scan_en`` by repair        654           0
scan flop-to-flop distance                  93.7 mm       79.0 mm
routed wire of nets reaching a scan input   216.9 mm      199.0 mm
LVT and RVT instances, final                130,992       127,941
==========================================  ============  ============

The buffer counts come from ``make buffer-causes`` and the scan wire from
``make scan-wire``, on the release 2.0 record build and on this one. The
routed wire counts a net that also feeds logic in full. The instance
counts include the 7,552 tap cells.

The order stage of this run printed::

  scan_order: 3042 leaves, 3536 runs of a leaf in a column, 70 bands of 3.0 ps, arrivals 296.2 to 334.5 ps
  scan_order: ordered, 16516 hops within a leaf, 1805 to an earlier leaf, 1723 to a later leaf (0.9 ps on average), 79887 um from flop to flop
  scan_order: 20052 flops in 8 chains of 2506, 2507, 2506, 2507, 2506, 2507, 2506, 2507, 8 buffers of the old order removed

The eight buffers that it removed relayed each chain's last flop to the
port buffer of its scan output, from the constant that the scan output
held before the first stitch.

The repair stage found 772 hold endpoints and added 1,019 hold cells, the
route stage 550 more, and the ECO stage none. 551 of them serve only scan
inputs after the ECO stage, against the plan's estimate of about 900.

Setup repair behind the tree added 1,701 buffers here, where the trial
of section 1 sized gates only and added 117. Both started from the same
worst slack (-129.1 ps); after the first sizing pass this run was left
with 106 failing endpoints against 14, and its buffering pass took them.
The two inputs differ only in the direction of each chain's last band,
which changes the wire on the outputs of those flops, and through them the
number of failing endpoints before repair (2,102 against 1,717). That
the repair then took such different routes is its own spread. It was not
pursued, since the block still ends 2,988 buffers and inverters under
release 2.0.

``make check-clocks`` on this run (ps):

===============================  ==============  ==============
Figure                           Release 2.0     Release 2.1
===============================  ==============  ==============
SS insertion delay, first-last   253.2-317.1     255.6-326.9
SS skew                          63.8            71.3
TT skew                          46.7            48.2
FF skew                          36.8            35.3
clock-path slew, SS              63.2            54.6
clock-path slew, TT              50.2            44.9
``clk_cfg`` SS insertion delay   302.7-304.9     302.3-311.7
===============================  ==============  ==============

The scan shift simulation (``make check-scan``) passed every chain with 0
mismatches, and the Vt, utilization and floorplan checks passed.

3 Unchecked
===========

The band width of 3 ps was the only one run; wider or narrower bands were
not tried. The placer's default seed ran once. The SS skew rose by 7.5 ps
on the new placement and stays under the 80 ps limit; its cause was not
traced.
