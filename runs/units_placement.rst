.. ==========================================================================
.. units_placement.rst   Placed units against their planned regions
.. ==========================================================================

======================================
Placed units against planned regions
======================================

The floorplan of the architecture plan (section 7) sets the units from west
to east in the order of the data flow, but nothing in the flow holds a unit
to its region. This run measures where global and detailed placement put
each unit, on the placed database of commit 70a5333 (the build whose stage
stamps match that commit, with the layout flow of the signed-off commit
8680261), and tries one region in global placement.

Units and regions
=================

The netlist is flat. Synthesis keeps the hierarchy path only in the names of
registers, macros and a few kept cells (19,119 of 132,495 instances), so
``scripts/unit_report.tcl`` gives every other cell to a unit through its
connections. Each gate takes the unit that most of the registers it feeds
belong to, and cells that feed only ports take the unit of their drivers.
Scan inputs are left out, because the chains cross units. Only 11 cells stay
without a unit. The middle region is the span of the transpose banks with
the 10.8 um channel on each side (x 95.3 to 163.3 um), as the floorplan
script builds it. The north units are held only to the north half.

The report on the placed DEF gives the following figures for the main units.
Centroids are in um, and "in plan" is the share of a unit's cells whose
centre lies in its planned region.

============  ======  =======  ===========  ===============  =======
Unit          Plan    Cells    Centroid     x span of 90%    In plan
============  ======  =======  ===========  ===============  =======
u_array_h     west    45,010   42, 75       4.1 to 84.6      100%
u_array_v     east    45,167   216, 77      147.4 to 254.6   94%
u_tbuf_fwd    middle  5,154    107, 133     46.5 to 153.8    68%
u_tbuf_inv    middle  4,112    122, 36      88.5 to 163.9    82%
u_seq         middle  3,269    131, 105     81.3 to 177.6    76%
u_quant       east    8,576    120, 70      83.4 to 171.4    13%
u_dequant     east    7,240    133, 68      111.9 to 174.5   10%
u_resid_in    west    977      80, 65       1.4 to 97.0      93%
u_recon_out   west    1,840    72, 128      1.4 to 92.1      98%
u_coef_in     east    1,058    173, 88      131.2 to 257.2   65%
u_coef_out    east    1,147    176, 114     128.7 to 257.2   64%
============  ======  =======  ===========  ===============  =======

.. image:: ../doc/layout_units.png
   :width: 600

The arrays and the buffers sit where the plan puts them. The exception is
the quantizer and the dequantizer. They sit in the middle region between
the two bank rows, overlapping each other, rather than in the east. That is
where three of their four 64-bit buses end (quantizer to forward buffer,
quantizer to dequantizer, dequantizer to inverse buffer), and the plan
puts only about 2,400 um2 of cells (the buffers and the sequencer) into the
8,600 um2 of rows of the middle region. The east region already carries 6,600 um2 of ``u_array_v``, so
adding both units there would fill it to about 70% against a placement
density of 62%. Two further placements with other seeds (2 and 3) gave the
same arrangement, with 12% to 21% of either unit in the east.

Known-risk paths
================

The worst setup paths at placement, timed at SS with the placement
estimate of parasitics and ideal clocks, are given below. Length is the
Manhattan distance from the start to the end register and along the path's
cells. Where a row names both arrays, it gives the worse of the two.

============================================  ========  =========  ========
Path                                          Slack ps  Start-end  Along um
============================================  ========  =========  ========
``u_seq`` select into ``u_array_v`` store     -17.7     95.7       322.7
``u_array_h`` 4-point stage                   -12.8     38.6       62.9
quantizer list word to lane scale             -4.5      93.9       101.0
quantizer rounding multiply                   +3.3      24.9       32.0
coefficient select to digits, h and v         +48.7     30.2       67.8
coefficient digits to products, h and v       +22.8     5.9        32.1
forward column queue into ``u_array_v``       +240.2    98.2       132.9
inverse row queue into ``u_array_h``          +315.0    59.3       92.5
``u_array_v`` result into ``u_quant``         +165.7    97.6       203.4
============================================  ========  =========  ========

Of the 173 failing endpoints (-943.9 ps TNS), 163 are registers of the
``u_array_v`` line store, fed by the sequencer's column select (-884.2 ps).
Both ends sit in their planned regions, and the path spends its cycle in
about twenty gates of select logic, so its length comes from the fan-out of
the select and not from a misplaced unit. The half-perimeter of each
register's fan-out, followed through buffers and inverters, gives the
spread of the select and transpose nets.

::

  group                  registers  mean  90%   max   widest
  coefficient select           122  10.1  17.6  87.8  u_array_v.sel_row[3][6]$_DFF_P_
  coefficient digits           415  22.7  39.7  91.2  u_array_v.g_group[0].u_table.digit_neg[11]$_SDFF_PP0_
  bank read registers          512  17.2  30.7  46.5  u_tbuf_fwd.u_bank0.rdata[25]$_DFFE_PP_
  transpose read queues        768   4.2   6.9  30.2  u_tbuf_inv.u_column_queue.entry[0][32]$_SDFFE_PP0P_
  quantizer multiply           140  21.2  42.1  46.7  u_quant.g_lane[1].u_lane.scale[2]$_DFFE_PP_

The placement figures depend more on the seed than on the units' places.
With the same netlist and flow, seeds 2 and 3 gave -4.1 and -23.4 ps WNS and
-12.5 and -124.3 ps TNS, and there the quantizer multiply and the 4-point
stage were the worst paths.

Region trial
============

A region was tried in global placement that held every cell named
``u_quant.*`` and ``u_dequant.*`` (1,960 registers and kept cells) to the
east region, with the unnamed gates left free. The global placer treats
every region as a fence, whatever its type (inclusive, exclusive or
suggested): other cells may not enter it. The rest of the design then had
76% of the remaining free area against 50% without the region, and the
placer raised the density with GPL-0302, which the flow stops at. With that
message allowed, placement ran to the end and gave the following figures.

=====================================  ==========  ============
Figure                                 No region   East region
=====================================  ==========  ============
WNS at placement                       -17.7 ps    -26.1 ps
TNS at placement                       -943.9 ps   -87.8 ps
``u_array_v`` in the east              94%         0%
``u_array_h`` in the west              100%        82%
``u_quant`` in the east                13%         10%
``u_dequant`` in the east              10%         17%
quantizer rounding multiply            +3.3 ps     -17.1 ps
failing endpoints in the quantizers    1           13
=====================================  ==========  ============

``u_array_v`` was pushed out of the east region into the south-west corner,
and only the quantizers' registers went east while their gates stayed in
the middle. The lower TNS is within the spread of the seeds above. The
region was rejected, and no region or guide is proposed for the flow.

A useful guide would need a fence that holds all of a unit's cells,
including the unnamed gates and the buffers that timing-driven placement
inserts, and that is sized to the unit's area. That needs the connection
rule of the report inside the flow. It was not tried, because the quantizer
paths at risk are short inside one lane and the units sit next to the
buffers they write.

Commands
========

The report and the picture were made on the placed DEF of the build, and
the trial and the seeds ran ``make place`` on a copy of the checkout with
its own build folder. Timing by unit came from ``find_timing_paths`` from
and to the registers of each unit and each group, in the router's shell on
the database of detailed placement after ``estimate_parasitics -placement``.

::

  DEF=build/impl/layout/placed.def REPORT=units.rpt CELLS=units.cells \
      openroad -exit scripts/unit_report.tcl
  $PYTHON_EXE flow/units_picture.py units.cells doc/layout_units.png
  make place

Release 2
=========

``make units`` on the release 2 placement (commit 1127e2f, the outline of
the second freeze, placement without the placer's repair) gives the
following figures. The middle region now spans x 94.6 to 162.6 um.

============  ======  =======  ===========  ===============  =======
Unit          Plan    Cells    Centroid     x span of 90%    In plan
============  ======  =======  ===========  ===============  =======
u_array_h     west    43,155   43, 80       3.9 to 84.6      100%
u_array_v     east    42,658   214, 83      158.7 to 253.1   97%
u_tbuf_fwd    middle  3,990    116, 127     59.9 to 153.1    86%
u_tbuf_inv    middle  3,415    118, 34      84.5 to 155.5    81%
u_seq         middle  3,192    125, 97      80.0 to 163.6    82%
u_quant       east    7,334    139, 55      105.7 to 205.0   12%
u_dequant     east    7,143    114, 72      84.2 to 165.7    5%
u_resid_in    west    945      80, 63       1.4 to 96.4      93%
u_recon_out   west    1,175    77, 123      1.4 to 98.5      88%
u_coef_in     east    1,049    156, 80      124.5 to 255.7   10%
u_coef_out    east    1,101    156, 113     126.3 to 255.7   14%
============  ======  =======  ===========  ===============  =======

The arrays, the buffers and the sequencer sit in their regions, and the
quantizer and dequantizer sit in the middle as in release 1.0. The
coefficient ports moved west with them: their cells now centre at x 156 um,
at the middle region's east edge, where release 1.0 had them at 173 to
176 um, and only 10% and 14% lie in the east region. Their span still
reaches the east edge, where their pins are. Their timing was not broken
down by unit for release 2, and the sign-off passed with the coefficient
ports' worst setup at 103.8 ps in the layout tool's timer (Release 2 worst
paths by class, section 1).

Coefficient port units
======================

On the release 2 placement only 10% of ``u_coef_in`` and 14% of
``u_coef_out`` lay in the east region that the plan gave them. Their
registers sit in the east half of the middle region, beside the sequencer
and the forward buffer that they exchange data with, and only their port
buffers stand at the east edge, where the pins are. Because nothing in the
flow holds a unit to a region, the port paths were timed to see whether
the placer had traded port timing for that position.

The routed release 2 block was timed with ``scripts/port_paths.tcl`` on the
ECO stage's database and parasitics, the same database as in the Release 2
worst paths by class, in ``func`` mode with setup at SS and hold at FF.
Every coefficient input was timed to each register that it reaches and
every coefficient output from each register that drives it, which gives
488 paths for each check. The following table gives the worst path of each
group. Slack and delays are in ps and positions in um. Transport is the
delay of the wires, the port buffer and any repair buffers between the pin
and the register, and the distance is measured from the pin to the
register.

=========================  =====  ======  =========  ====  ==========  ========
Ports                      Check  Slack   Transport  Wire  Register x  Distance
=========================  =====  ======  =========  ====  ==========  ========
89 ``coef_in_*`` inputs    setup  103.80  133.3      17.4  155.5       123.2
89 ``coef_in_*`` inputs    hold   17.89   34.2       11.5  158.7       101.8
``coef_in_tready``         setup  280.76  83.2       17.8  151.3       109.6
``coef_in_tready``         hold   74.45   41.3       14.8  151.3       109.6
``coef_out_tready``        setup  225.06  74.9       23.9  156.4       106.3
``coef_out_tready``        hold   18.22   35.0       18.3  157.9       101.2
88 ``coef_out_*`` outputs  setup  179.02  105.6      31.4  154.3       102.8
88 ``coef_out_*`` outputs  hold   68.79   36.4       11.3  156.5       101.9
=========================  =====  ======  =========  ====  ==========  ========

The figures agree with the Release 2 worst paths by class. The worst setup
path is set by logic and not by distance. It runs from
``coef_in_tuser[20]`` through 225.9 ps of descriptor check logic and 87.8
ps of hold buffers to ``u_coef_in.err_desc``, and its wire and port buffer
take only 45.6 ps. The worst paths of each kind are::

  setup inputs   103.80  coef_in_tuser[20] -> u_coef_in.err_desc       wire 17.4  port buffer 28.2  x 155.5
                 144.47  coef_in_tuser[2]  -> u_coef_in.slot[0][2]     wire 21.1  port buffer 44.9  x 151.2
  hold inputs     17.89  coef_in_tdata[60] -> u_coef_in.slot[1][87]    wire 11.5  port buffer 22.8  x 158.7
                  18.05  coef_in_tdata[5]  -> u_coef_in.slot[0][32]    wire 15.8  port buffer 18.6  x 149.8
                  18.22  coef_out_tready   -> u_seq.u_status.coef_finished  wire 18.3  port buffer 16.7  x 157.9
  setup outputs  179.02  u_coef_out.egress[83]    -> coef_out_tdata[60]  wire 31.4  port buffer 74.2  x 154.3
                 186.40  u_coef_out.egress[84]    -> coef_out_tdata[61]  wire 30.1  port buffer 71.6  x 154.5
                 189.49  u_coef_out.egress_valid  -> coef_out_tvalid     wire 32.4  port buffer 72.5  x 154.5

The registers of the port paths lie at x 143.1 to 164.1 um in ``u_coef_in``
and x 145.4 to 161.8 um in ``u_coef_out``, 93 to 127 um from the pins. The
paths between the two units and the rest of the block are shorter, and the
tightest of them leave ``u_coef_in`` for the dequantizer
(``u_coef_in.read_slot`` to ``u_dequant.level_scale[4]``, +69.7 ps over 40
um, and ``u_coef_in.slot[0][20]`` to ``u_dequant.shift[4]``, +99.5 ps over
49 um). Every setup path into ``u_coef_in`` from another unit, and into or
out of ``u_coef_out``, has more than 200 ps.

Moving the units into the east region would gain setup that no port path
needs, and it would cost hold and the dequantizer path. At FF the wire alone
gives each input 10.5 to 26.1 ps of its hold slack. Without it, 56 of the 90
input ports would fall under the 15 ps hold margin of the clock tree and
routing stages, and 15 under the 6 ps margin of the ECO stage. Beside the
pins, ``u_coef_in.read_slot`` would stand about 110 um further from the
dequantizer, and the port wires cost 0.6 to 1.0 ps per um at SS, so the
+69.7 ps path would lose most or all of its slack. The region trial above
also showed that a region in global placement acts as a fence, and the east
region already holds ``u_array_v``, which that trial pushed out of it. The
plan was therefore changed to where the units are, and no region or guide
was added to the flow. Both units now belong to the east half of the middle
region up to the east edge of the core (x from 128.6 um), which the unit
report calls ``middle_east``.

The following table gives the units before and after the change, on the
same placement.

============  ===========  =======  ===========  =======
Unit          Plan before  In plan  Plan after   In plan
============  ===========  =======  ===========  =======
u_coef_in     east         10%      middle_east  89%
u_coef_out    east         14%      middle_east  96%
============  ===========  =======  ===========  =======

The 11% of ``u_coef_in`` outside the new region are its output counters
and coding-order position registers with their logic, at x 120 to 128 um
next to the dequantizer's scan.

The timing ran at 4 threads with the command that is now ``make port-paths``,
and the unit report and its fault case ran as below.
The paths between the units came from ``find_timing_paths`` from and to the
registers of each unit, in the layout tool's shell on the same database and
parasitics.

::

  make port-paths
  DEF=build/impl/layout/placed.def REPORT=units.rpt CELLS=units.cells \
      openroad -exit scripts/unit_report.tcl
  make check-units-faults

The east placement was not run, so its hold and setup figures above are
estimates from the measured wire delay. Hold in ``shift`` mode was not part
of this report. The Release 2 worst paths by class give 18.02 and 18.35 ps
for the coefficient inputs there. The picture of the units was not redrawn.

Release 2.1
===========

Release 2.1 keeps the netlist and the placement settings, and adds the scan
enable tree before detailed placement. ``make units`` and ``make
port-paths`` on its layout (the build of commit 444f6ed's flow) give
``u_coef_in`` 89% and ``u_coef_out`` 96% in ``middle_east``, with
centroids at x 156.0 and 156.1 um. The coefficient port paths keep
97.24 ps of setup and 17.52 ps of hold on the inputs, and 180.30 ps and
70.50 ps on the outputs, in ``func`` with setup at SS and hold at FF. The
other units lie within a percent of their release 2 figures, and
``u_quant`` and ``u_dequant`` still stand in the middle region, 12% and 5%
in the east.

Release 2.2
===========

The plan now puts ``u_quant`` and ``u_dequant`` in the middle region,
where the placer puts them, with their paths' slack as the reason (plan
section 7, ``make quant-paths``). On the release 2.2 placement (the layout
run of commit 8533beb's flow, whose global placement differs from release
2.1's because the constraints changed) ``make units`` passes with
``u_quant`` 88% and ``u_dequant`` 75% in the middle region, centroids at
x 138.9 and 113.5 um. ``u_coef_in`` and ``u_coef_out`` stand 89% and 96%
in ``middle_east``. ``u_slist_dq``, ``u_slist_q`` and ``u_tbuf_inv``
have the lowest shares in their regions, 74%, 75% and 78%. The picture of
the units was drawn again from this placement.

Not checked
===========

The trial was judged at placement only. It was neither global-routed nor
routed, so no overflow was measured, and its timing was not taken through
repair, the clock tree or sign-off. The assignment of unnamed cells to units
is a rule of the report, and it was not compared with a netlist that keeps
the hierarchy. The timing figures rest on the memories' typical view and are
estimates.
