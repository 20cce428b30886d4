.. ==========================================================================
.. layout_r2.rst   Release 2 layout runs
.. ==========================================================================

=====================
Release 2 layout runs
=====================

Release 2 was laid out from the scan netlist of the second freeze (plan
section 1.1). Synthesis gave 114,169 cells with the ten macros. The
floorplan stage derived the outline from 18,155.3 um2 of cells and
3,651.6 um2 of macros at 54% and 1.6:1 on whole sites and rows, which gives
a core of 254.880 x 158.49 um and a die of 257.040 x 160.65 um
(41,294 um2, against 41,816 um2 for release 1.0). The macro arrangement,
the region rules, the pin rules and the strap pitch are release 1.0's, and
the supply feed points were written again from the routed block
(``make power-sources``, 94 on each rail).

Three runs took the block to GDS, each from an empty build folder or from
the first stage that its change touched, at 4 threads. Each ran the ECO
stage, and none had anything left for it to repair.

1 Runs
======

The following table gives the three runs. The figures are the ECO stage's
own, on extracted wires, with setup at SS and hold at FF.

==================================  ==========  ==========  ==========
Figure                              Run 1       Run 2       Run 3
==================================  ==========  ==========  ==========
delay buffers at ``clk_cfg_out``    0           3           3
repair inside global placement      yes         yes         no
setup, ``func`` SS, ps              +29.26      +31.55      +32.85
hold, ``func`` FF, ps               +10.69      +9.78       +7.23
hold, ``shift`` FF, ps              -15.38      +9.78       +7.36
router violations                   0           0           0
global-route overflow, tracks       \-          3           3
buffers and inverters, final        \-          28,108      26,182
LVT and RVT instances, final        \-          133,080     130,992
==================================  ==========  ==========  ==========

The instance counts include the 7,552 tap cells. A dash marks a figure that
was not taken for that run.

2 Forwarded clock port
======================

Run 1 missed shift-mode hold at ``clk_cfg_out`` by 15.4 ps. The port's data
is the clock, and in ``shift`` every output carries a minimum output delay
of 0 against the reference register's clock, so the port needs its edge
to arrive later than that register's. Hold repair puts no cell on a clock
net, and release 1.0 passed only because the sign-off timer chose another
reference register (Worst paths by class on the routed block, section 4).

The tree stage now places delay buffers (BUFx2, RVT) in front of the port
buffer, one at a time, until the port has 15 ps of shift hold on placement
estimates. It printed::

  cts: clk_cfg_out shift hold -11.86 ps, cfg_* outputs func hold 36.58 ps, 0 delay buffers
  cts: clk_cfg_out shift hold -0.43 ps, cfg_* outputs func hold 23.49 ps, 1 delay buffers
  cts: clk_cfg_out shift hold 10.52 ps, cfg_* outputs func hold 11.05 ps, 2 delay buffers
  cts: clk_cfg_out shift hold 21.42 ps, cfg_* outputs func hold -1.33 ps, 3 delay buffers

The later edge moves the reference of the AXI4-Lite outputs too, so their
``func`` hold falls by the same amount. The normal hold repair of the tree
stage mends them, and the routed block keeps 14.5 ps on ``cfg_rdata`` at
FF.

3 Placement without repair
==========================

Release 1.0 had dropped global placement without its own repair because
the forwarded clock port then missed shift hold by 26 ps (Layout buffers
and inverters by cause, section 4.7). With the port's delay buffers in
place, run 3 keeps the synthesized netlist through global placement
(``-keep_resize_below_overflow 0``) and leaves the buffering to design
repair after the stitch and to setup repair after the tree. It takes
1,926 buffers and inverters off the block and gains 1.3 ps of setup.
Hold at FF falls by 2.6 ps and stays above the ECO stage's 6 ps margin.
The clock tree became smaller in skew and slew, as the following table
gives for ``clk`` from ``make check-clocks`` (ps).

===============================  ==============  ==============
Figure                           Run 2           Run 3
===============================  ==============  ==============
SS insertion delay, first-last   248.6-321.0     253.2-317.1
SS skew                          72.3            63.8
TT skew                          55.3            46.7
FF skew                          48.5            36.8
clock-path slew, SS              70.3            63.2
clock-path slew, TT              63.3            50.2
``clk_cfg`` SS insertion delay   306.5-310.3     302.7-304.9
===============================  ==============  ==============

Run 3 is the release 2 layout, and commit 1127e2f holds its flow.

4 Sign-off on run 3
===================

The sign-off command judged the routed block of run 3 in a partial run of
its layout checks (``signoff run signoff/argon_tq.toml --only
slack,ir,routing,drc,clocks,size -j 4``) on the build of commit 1127e2f.
All six passed::

  PASS  size         2 of 2 items passed, 43 s
  PASS  slack        48 of 48 items passed, 1158 s
  PASS  clocks       13 of 13 items passed, 2407 s
  PASS  ir           2 of 2 items passed, 2856 s
  PASS  routing      6 of 6 items passed, 3025 s
  PASS  drc          3 of 3 items passed, 3220 s

The following table gives its figures beside release 1.0's record.

================================  ==============  ==============
Figure                            Release 1.0     Release 2
================================  ==============  ==============
die                               41,816 um2      41,294 um2
synthesized cells                 118,076         114,169
setup, worst                      +42.3 ps        +43.3 ps
hold, worst                       +8.0 ps         +7.2 ps
IR drop, VDD and VSS              1.79%, 1.58%    1.89%, 1.78%
clock-path slew at TT             25.4 ps         25.7 ps
wire length                       924,547 um      816,624 um
router violations, DRC            0, 0            0, 0
================================  ==============  ==============

The worst setup path is ``u_array_h.u_point4.s1_r[1][1]`` to
``s2_y[0][25]``, as in the router's timing. The worst hold is now the
address of ``u_slist_dq.u_ram`` at FF, at +7.2 ps, and the forwarded clock
port keeps +40.6 ps of shift hold at FF, against +8.0 ps in release 1.0.
The IR drop peaks at the clock buffer of ``u_tbuf_inv.u_bank1.u_ram``.

5 Unchecked
===========

Each run used the placer's default seed once, so the spread between draws
is unknown. Run 1's buffer counts and its clock figures were not taken.
The scan enable tree of release 1.0's trials was not built again for
release 2.
