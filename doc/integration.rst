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

=====================  ============================================  ======================================================
File                   Content                                       Checked against
=====================  ============================================  ======================================================
argon_tq.gds           layout, the kit's LVT and RVT cells merged;   sign-off DRC and LVS of the same GDS
                       the memory macros are abstract
argon_tq.lef           abstract: outline, pins, obstructions,        the die, the plan's pin edges and layers, the M9 feed
                       supply pins                                   points (section 1.1)
argon_tq_ss.lib,       timing model at SS, TT and FF, one session    the block's own port timing on the routed layout
argon_tq_tt.lib,       a corner                                      (section 1.3)
argon_tq_ff.lib
argon_tq.v             final netlist with scan flops, clock gates    sign-off equivalence, netlist simulation and scan
                       and the layout's buffers                      shift
argon_tq.spef          parasitics of the routed block                sign-off parasitics check
argon_tq_func.sdc,     stand-alone constraints of each mode, with    the sign-off worst setup and hold, within 1 ps
argon_tq_shift.sdc     every port budget as a plain command          (section 1.2)
=====================  ============================================  ======================================================

Timing views are written in one session per corner, because a session with
several corners loaded gives the fast view the slow corner's delays. They
are written from the functional constraints without the input drive, which
the model would otherwise count into every arc from an input. The
technology set-up that removes every SLVT cell is described in the
technology set-up note and is shared with the next blocks of the product.

2 Placement in the core
=======================

The die is 258.552 x 161.73 um, a 1.6:1 landscape rectangle. Signals use M1
to M7. M8 and M9 carry the supplies only, and the codec core's M8 and M9
mesh continues across the block. Pins alternate between two layers along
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
(run of commit 8680261, the same layout as the release).

==========================  ================  ===============  ==========
Clock, to                   Limit             Measured         Skew
==========================  ================  ===============  ==========
``clk``, registers, macros  350 ps            291.0 to 327.9   36.8 ps
``clk_cfg``, registers      420 ps            305.8 to 313.2   7.5 ps
==========================  ================  ===============  ==========

The hold margin of the output ports against ``clk_cfg_out`` in shift mode
is the block's smallest, +8.0 ps at FF. Hold inside a block can read 4 to 6
ps worse when it is timed flat in the core, so the codec core should time
that interface flat.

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
8      earliest port transfer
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
``scan_in[n]`` to ``scan_out[n]``, of 2,374 or 2,375 flops. Shift runs at
10 ns (100 MHz) with ``scan_mode`` = 1 and ``scan_en`` = 1, under the
constraints of mode ``shift``. Each chain stage inverts, because the kit's
scan flop has only an inverted output, so a chain passes a pattern inverted
once per flop. The project's scan check shifts a pattern through all eight
chains of the final netlist.

7 Power
=======

The supply is one domain, VDD and VSS at 0.63 V (SS) to 0.77 V (FF). The
block is fed at the ends of its M9 straps on the north and south edges,
where the codec core's mesh meets the block: 48 points per rail at a pitch
of 5.4 um, listed in the sign-off configuration's power table. The block's
static drop, measured from those points, is 1.79% on VDD and 1.58% on VSS
against a limit of 2% per rail (sign-off, run of commit 8680261). The drops
of the levels add, so the codec core must keep its own drop to those points
within the product's budget less the block's share of up to 2%.

The drop was computed at the bench's workload with 115.7 mW in the block,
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
