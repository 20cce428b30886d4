.. ==========================================================================
.. integration.rst   Notes for placing argon_tq in the codec core
.. ==========================================================================

=============================
Argon-TQ integration notes
=============================

Argon-TQ is delivered as one hard block, ``argon_tq``, for the VVC codec
core, which places two copies: one for an encode session and one for a
decode session. These notes give what the codec core needs beyond the
interface specification.

1 Views
=======

The block is handed over as the following views. ``make views`` builds them
into build/impl/views after ``make signoff`` has built the routed block.
None of them is committed, since each is rebuilt from this repository.

=====================  ============================================  =============================================
File                   Content                                       Checked against
=====================  ============================================  =============================================
argon_tq.gds           layout, the kit's LVT and RVT cells merged;   sign-off DRC and LVS of the release GDS
                       the memory macros are abstract
argon_tq.lef           abstract: outline, pins, obstructions,        the die, the plan's pin edges and layers, the
                       supply pins                                   M9 feed points (section 1.1)
argon_tq_ss.lib,       timing model at SS, TT and FF, one session    the block's own port timing at SS (section 1.3)
argon_tq_tt.lib,       a corner
argon_tq_ff.lib
argon_tq.v             final netlist with scan flops, clock gates    sign-off equivalence and netlist simulation,
                       and the layout's buffers                      the project's scan shift and reset checks
argon_tq.spef          parasitics of the routed block                sign-off parasitics check
argon_tq_func.sdc,     stand-alone constraints of each mode, every   the block's own constraints' worst setup and
argon_tq_shift.sdc     port budget a plain command                   hold, within 1 ps (section 1.2)
=====================  ============================================  =============================================

``make views`` built these views for release 2.0 on the build of the record
run, a clean clone of commit ab75a0d whose layout ``make signoff`` built
with ``--record``, and ran the checks of sections 1.1 to 1.3 on them. All
of them passed. The views did not rebuild the layout.

Timing views are written in one session per corner, because a session with
several corners loaded gives the fast view the slow corner's delays. They
are written from the functional constraints without the input drive, which
the model would otherwise count into every arc from an input. The
technology set-up that removes every SLVT cell is described in the
technology set-up note and is shared with the next blocks of the product.

1.1 Abstract check
------------------

The abstract is written by the router with every occupied layer blocked
over the whole die. ``make views`` then holds it to the floorplan settings,
the final netlist and the feed points of sign-off, and fails on any of the
following faults:

- a SIZE other than the die, 257.040 x 160.65 um;
- a port of the netlist without a pin, a pin that is no port, or a pin of
  the wrong direction;
- a pin on another edge or layer than section 2 gives, or outside the
  middle 60% of its edge (the scan ports must be on M7);
- a layer from M1 to M7 that the obstructions and pins do not cover over
  the whole die;
- a missing VDD or VSS pin, one that is not USE POWER or USE GROUND, or a
  feed point of sign-off that no M9 shape of its net covers out to the die
  edge.

On the routed block (database SHA-256 63626eb1) the check passed with all
500 pins, obstructions on M1 to M9, and the supply pins on all 94 VDD and
94 VSS feed points. The router writes each supply pin as the full length of
its M9 straps, with short M8 stubs on the west and east edges, so no pin
had to be added to the abstract. Note that M8 and M9 are blocked over the
die as well. The codec core's straps must therefore stop at the block's
edge, where its mesh meets the ends of the block's M9 straps.

Before the abstract is judged, the check runs on a faulty abstract kept
with the test cases and must report each of its seven planted faults, for
example ``check_lef: FAIL pin: coef_in_tvalid on the west edge, the plan
has east``.

1.2 Hand-off constraints
------------------------

The block's own constraints count each port budget from the mean clock
arrival at the port registers (section 4). They take that reference from a
procedure of the sign-off command, which picks the flop nearest the mean in
each corner's session and gives it to the budget commands as
``-reference_pin``. The hand-off SDC of each mode sources no file, defines
no procedure and names every object, so any SDC reader takes it as it is.
``make views`` writes it from the constraints as the timer holds them on
the routed block, with the port lists grouped by bus.

Because sign-off picks the flop afresh at each corner, the hand-off SDC
names one flop for all corners: the one whose early and late arrival lie
nearest those of the sign-off flop at every corner. Both modes take the
same flop, ``u_array_v.u_files.u_fold.word3[0][10]$_DFFE_PP_``, which
lies within 0.835 ps of the sign-off flop at each corner. The following
table gives the flop that sign-off takes at each corner and the early and
late clock arrival at the hand-off flop.

======  ======================================================  ==========  ==========
Corner  Flop taken by sign-off                                  Early, ps   Late, ps
======  ======================================================  ==========  ==========
SS      ``u_tbuf_inv.u_transpose.line[3][60]$_SDFFE_PP0P_``     253.236     301.381
TT      ``u_array_h.u_files.u_fold.word3[3][3]$_DFFE_PP_``      189.283     223.343
FF      ``u_array_v.u_files.top[5][2][13]$_DFFE_PP_``           153.096     179.683
======  ======================================================  ==========  ==========

For each mode and corner the routed block is timed twice in a fresh
session, once with the block's own constraints and once with the hand-off
SDC. ``make views`` fails unless the hand-off SDC is read without a warning
or error, the constraints that the timer reads back are the same apart from
the reference flop, and the worst setup and hold slack agree within 1 ps.
The results of the run on database 63626eb1 are as follows.

=====  ======  ==============  ==============  ==============  ==============
Mode   Corner  Setup, own ps   Setup, SDC ps   Hold, own ps    Hold, SDC ps
=====  ======  ==============  ==============  ==============  ==============
func   SS      33.178          33.178          25.081          24.263
func   TT      251.781         251.680         16.851          17.027
func   FF      328.497         328.983         10.123          10.123
shift  SS      827.762         828.598         25.081          24.263
shift  TT      878.090         878.191         16.851          17.027
shift  FF      905.213         904.727         10.123          10.123
=====  ======  ==============  ==============  ==============  ==============

Every difference comes from the reference flop. These sessions read the
router's parasitics, while sign-off extracts its own, so their slacks are
close to sign-off's but not the same. The comparison is first run on a
faulty pair of sessions kept with the test cases (a warning while reading,
a hold slack 2.272 ps apart and a budget left out) and must fail on each.

1.3 Timing models against the block
-----------------------------------

The Liberty models are written by the router. At SS each port's figure in
the model was compared with the block's own timing of that port on the
routed layout, in the sign-off timer and under the constraints that the
models are written from. The setup of an input is its path to the first
register less the capture clock's insertion delay, plus the register's
setup time. The clock-to-output of an output is its delay from ``clk``.
Both count from the ``clk`` port without uncertainty, at a slew of 0 on
``clk`` and the inputs and a load of 4 fF. The model's delay arcs are taken with the late derate
of 1.05, as a timer applies it to them, while its setup arcs already hold
the derate. The AXI4-Lite figures count from the arrival of ``clk_cfg_out``
at its pin, through the model's arc from ``clk`` to ``clk_cfg_out`` and the
block's own arrival there. The table gives each interface's port of the
largest block figure, and the range of the differences over all its ports.

=============  ======  ========================  ==========  ==========  ==========  ================  ==========
Interface      Kind    Port                      Model, ps   Block, ps   Diff, ps    Diff range, ps    CRPR, ps
=============  ======  ========================  ==========  ==========  ==========  ================  ==========
``resid_in``   input   ``resid_in_tuser[6]``     262.92      262.69      0.23        0.03 to 13.18     0
``resid_in``   output  ``resid_in_tready``       576.53      576.86      -0.33       -0.33             0
``recon_out``  input   ``recon_out_tready``      129.10      120.19      8.91        8.91              0
``recon_out``  output  ``recon_out_tdata[34]``   609.85      610.25      -0.40       -0.95 to -0.17    0
``coef_in``    input   ``coef_in_tuser[20]``     178.96      168.28      10.68       -0.55 to 10.68    0
``coef_in``    output  ``coef_in_tready``        538.29      538.64      -0.35       -0.35             0
``coef_out``   input   ``coef_out_tready``       8.49        8.30        0.19        0.19              0
``coef_out``   output  ``coef_out_tdata[60]``    589.72      590.23      -0.51       -1.04 to -0.18    0
``cfg``        input   ``cfg_awaddr[15]``        398.12      398.88      -0.75       -0.79 to -0.19    31.37
``cfg``        output  ``cfg_wready``            337.35      336.69      0.66        -1.75 to 2.28     40.17
scan, shift    input   ``scan_in[1]``            -24.22      -24.24      0.02        0.02 to 0.08      0
scan, shift    output  ``scan_out[6]``           500.12      501.45      -1.32       -1.32 to -0.09    0
=============  ======  ========================  ==========  ==========  ==========  ================  ==========

Every output agrees within 3 ps, and so does every input but 58, of which
49 are ``resid_in`` ports, 8 ``coef_in`` ports and one is
``recon_out_tready``. The differences above 5 ps have the following causes,
and each leaves the model pessimistic.

- On those 58 inputs the model asks for up to 13.18 ps more setup than the
  block. On release 1.0's layout the paths examined passed through AO32x1
  cells with two inputs tied to one net (A2 with A3, or B1 with B2), for
  which the router adds a delay for inputs that switch together and the
  sign-off timer does not. The release 2 paths were not examined again.
- Sign-off credits the AXI4-Lite paths with the clock reconvergence of the
  tree that ``clk_cfg_out`` shares with the configuration registers
  (CRPR column). A model cannot carry that credit, so the codec core sees
  these paths up to 40.17 ps tighter than sign-off does.

The models are written in the functional mode. The scan rows compare them
with the block in shift mode, and ``scan_en``, which the functional mode
holds at 0, has no arc in the model. Its shift timing is given by the
hand-off SDC of mode ``shift``. Hold was not compared. ``make views`` fails
when a model figure lies more than 5 ps below the block's, which would let
the codec core pass a path that the block fails, and lists larger
pessimistic differences in its report. It first runs the comparison on a
faulty model kept with the test cases, which must fail for a setup 14 ps
below the block's, a missing arc and an unreadable line.

2 Placement in the core
=======================

The die is 257.040 x 160.65 um, a 1.6:1 landscape rectangle. Signals use M1
to M7. M8 and M9 carry the supplies only. The LEF obstructs every layer
over the block, so the codec core's M8 and M9 straps stop at the block's
edge and meet the ends of its M9 straps there (section 7). Pins alternate between two layers along
each edge, as the following table shows.

=======  ==========  ========================================================================  ======
Edge     Layers      Interfaces                                                                Pins
=======  ==========  ========================================================================  ======
west     M4, M6      residual input ``resid_in_*``, reconstruction output ``recon_out_*``      179
east     M4, M6      coefficient input ``coef_in_*``, coefficient output ``coef_out_*``        179
north    M5, M7      AXI4-Lite ``cfg_*``, ``clk``, ``clk_cfg_out``, ``rst_n``, ``rst_cfg_n``,  143
                     ``scan_en``, ``scan_mode``, ``scan_in``, ``scan_out``
south    none
=======  ==========  ========================================================================  ======

The west edge faces prediction and the east edge faces entropy coding.

3 Clocks
========

``clk`` is the only clock input. The configuration clock ``clk_cfg`` is
``clk`` divided by two inside the block by an integrated clock gate, and
leaves on ``clk_cfg_out``, which clocks the configuration master. The
AXI4-Lite port is therefore timed against ``clk_cfg_out`` at the pin.

The codec core balances its own tree against the insertion delays in the
next table, measured at SS on the routed block by the project's clock check
(record run of release 2.0, commit ab75a0d).

==========================  ================  ===============  ==========
Clock, to                   Limit             Measured         Skew
==========================  ================  ===============  ==========
``clk``, registers, macros  350 ps            253.2 to 317.1   63.8 ps
``clk_cfg``, registers      420 ps            302.7 to 304.9   2.2 ps
==========================  ================  ===============  ==========

The block's smallest hold margin is +7.2 ps at FF, on the address input of
the scaling-list memory ``u_slist_dq.u_ram``. The output ports keep +13.2
ps of hold against ``clk_cfg_out`` in ``func`` and +40.6 ps in ``shift`` at
FF, because three delay buffers ahead of the ``clk_cfg_out`` port buffer
forward its edge after the reference register's. Hold inside a block can
read 4 to 6 ps worse when it is timed flat in the core, so the codec core
should time the AXI4-Lite interface flat.

4 Port budgets
==============

Each port's budget is the share of the 1,111 ps period (2,222 ps for the
AXI4-Lite port) that the outside logic may use. The budget counts from the
mean clock arrival at the block's registers of that clock, for the stream
ports ``clk`` and for the AXI4-Lite port ``clk_cfg_out``. The minimum input
and output delays are 0 ps.

=======================  ==========  ==========
Interface                Input       Output
=======================  ==========  ==========
``resid_in_``            400 ps      400 ps
``recon_out_``           450 ps      450 ps
``coef_in_``             500 ps      500 ps
``coef_out_``            550 ps      550 ps
``cfg_``                 1,000 ps    1,000 ps
scan, mode ``shift``     40%         40%
=======================  ==========  ==========

Every stream and AXI4-Lite port is registered at the block's edge, and no
output depends combinationally on an input. The inputs are driven by a
BUFx2 of the RVT library and each output drives 4 fF.

5 Resets
========

Both resets are asynchronous at the pins and are synchronized on ``clk``
inside, so ``clk`` must run during and after each reset. The minimum length
of either reset is 4 ``clk`` cycles, counted as rising edges of ``clk`` at
which the input is low. After the block reset ``rst_n`` is released, the
events follow the ``clk`` edges as the next table shows, with edge 1 the
first at which ``rst_n`` is sampled high (interface specification, section
2.2).

=====  ===============================================================
Edge   Event
=====  ===============================================================
2      block reset flag released
4      first rising edge of ``clk_cfg_out``
6      configuration domain leaves reset
7      core leaves reset
9      earliest stream port transfer
10     earliest AXI4-Lite port transfer
=====  ===============================================================

The block reset stops ``clk_cfg_out`` and abandons every unit in flight.
An output unit cut short by it ends without TLAST, so the stream neighbours
must tolerate that. The configuration reset ``rst_cfg_n`` may be applied
alone while the engine works. It resets the AXI4-Lite slave and the CONFIG
register and does not disturb the core or ``clk_cfg_out``.

6 Scan
======

In scan mode (``scan_mode`` = 1) ``clk_cfg`` follows ``clk``. Every
register but the reset synchronizers is on one of eight chains from
``scan_in[n]`` to ``scan_out[n]``, of 2,506 or 2,507 flops. Shift runs at
10 ns (100 MHz) with ``scan_mode`` = 1 and ``scan_en`` = 1, under the
constraints of mode ``shift``. Each chain stage inverts, because the kit's
scan flop has only an inverted output, so a chain passes a pattern inverted
once per flop. The project's scan check shifts a pattern through all eight
chains of the final netlist.

7 Power
=======

The supply is one domain, VDD and VSS at 0.63 V (SS) to 0.77 V (FF). The
block is fed at the ends of its M9 straps on the north and south edges,
where the codec core's mesh meets the block: 47 points per rail on each
edge, 94 per rail in all, at a pitch of 5.4 um, listed in the sign-off
configuration's power table. The block's static drop, measured from those
points, is 1.89% on VDD and 1.78% on VSS against a limit of 2% per rail
(sign-off, record run of release 2.0). The drops
of the levels add, so the codec core must keep its own drop to those points
within the product's budget less the block's share of up to 2%.

The drop was computed at the bench's workload with 116.1 mW in the block,
86.9 mW of it in the memories. Each transpose bank is taken at 4 mW and each
scaling-list memory at 5 mW, as the specification sets.

8 Estimates
===========

The memories have a typical timing view only, and no layout. The following
figures rest on those views and are estimates:

- every setup and hold figure of a path into or out of a memory, timed with
  a 10% derate on the memory arcs;
- the memory arcs inside the Liberty models;
- the block's power and the memories' share of it;
- the static IR drop, which rests on the memory powers above;
- the GDS, in which the memories are abstract.

9 Release 2.1
=============

Release 2.1 has a new layout of the same netlist, outline, pins, grid and
feed points (Argon-TQ release notes, section 3). ``make views`` built and
checked every view again on the build of its record run, a clean clone of
commit 9739149, and all checks passed. Sections 1 to 8 give release 2.0's
figures; the following replace them for release 2.1.

- **Abstract.** ``check_lef: PASS``, 500 pins, obstructions on M1 to M7,
  and the supply pins at every one of the 94 feed points on each rail.
- **Hand-off constraints.** Both modes count from
  ``u_array_h.u_output.write_lane[0][8]$_DFF_P_``, within 0.288 ps of the
  sign-off flop at each corner, and every mode and corner agrees with the
  block's own constraints within 1 ps::

    mode   corner setup_signoff setup_handoff      gap hold_signoff hold_handoff      gap
    func   ss           30.108       30.108    0.000       37.971       38.077    0.106
    func   tt          245.897      246.074    0.177       22.590       22.590    0.000
    func   ff          324.024      324.045    0.021       12.217       12.217    0.000
    shift  ss          827.807      827.519   -0.288       37.971       38.077    0.106
    shift  tt          874.521      874.343   -0.178       22.590       22.590    0.000
    shift  ff          899.547      899.524   -0.023       12.217       12.217    0.000

- **Timing models.** ``compare_models: PASS``, 486 ports, none below the
  block's figure by more than 5 ps, 60 above it by more.
- **Clocks.** ``clk`` reaches its registers and macros at SS in 255.6 to
  326.9 ps (limit 350 ps) with 71.3 ps of skew, and ``clk_cfg`` its
  registers in 302.3 to 311.7 ps (limit 420 ps) with 9.4 ps.
- **Hold.** The smallest hold margin is +12.1 ps at FF, on a scan input
  inside ``u_array_v``. The output ports keep +12.8 ps of hold against
  ``clk_cfg_out`` in ``func`` and +44.2 ps in ``shift`` at FF.
- **Scan.** The ports, the chain lengths (2,506 or 2,507 flops) and the
  shift conditions are unchanged. Behind the clock tree each chain is
  stitched again within its column, by clock leaf and in falling order of
  clock arrival, so the order of the flops in a chain differs from release
  2.0's; a tester takes it from the final netlist. ``scan_en`` drives a
  tree of 387 buffers, about 400 ps deep at SS, and keeps 5,281 ps of
  setup and 99.5 ps of hold in ``shift``.
- **Power.** 116.1 mW at the workload, and a static drop of 1.89% on VDD
  and 1.79% on VSS from the same 94 points per rail (sign-off, record run
  of release 2.1).

10 Release 2.3
==============

Release 2.3 changes the netlist: ``resid_in`` holds 16 beats, and the mode
rule of the interface specification (section 4.4) holds across mode changes
and configuration resets. The outline, pins, grid, feed points, scan ports
and constraints are release 2.1's. Its record run, on a clean clone of
commit 53b5ee5, passed the sign-off and every project check (Argon-TQ
release notes, section 1). ``make views`` then built and checked every view
on that run's build, and all checks passed. The following replace the
figures of section 9 for release 2.3.

- **Abstract.** ``check_lef: PASS``, 500 pins, obstructions on M1 to M7,
  and the supply pins at every one of the 94 feed points on each rail.
- **Hand-off constraints.** Both modes count from
  ``u_tbuf_fwd.block_data[107]$_SDFFE_PP0P_``, within 0.271 ps of the
  sign-off flop, and every mode and corner agrees with the block's own
  constraints within 1 ps (``compare_sdc: PASS``, 6 pairs).
- **Timing models.** ``compare_models: PASS``, 486 ports, none below the
  block's figure by more than 5 ps, 43 above it by more.

- **Clocks.** ``clk`` reaches its registers and macros at SS in 254.0 to
  321.5 ps with 67.5 ps of skew, and ``clk_cfg`` its registers in 307.6 to
  313.4 ps with 5.9 ps. The worst clock-path slew is 58.2 ps at SS.
- **Hold.** The smallest hold margin is +12.0 ps at FF.
- **Scan.** Eight chains of 2,665 or 2,666 flops, stitched as in release
  2.1.
- **Power.** 117.4 mW at the workload, and a static drop of 1.75% on VDD
  and 1.55% on VSS from the same 94 points per rail.
