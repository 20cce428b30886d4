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

The block is handed over as the following views, all built by
``make views`` from this repository into build/impl/views.

===============  ===========================================================
View             Content
===============  ===========================================================
GDS              layout merged from the kit's LVT and RVT cells; the memory macros are abstract
LEF              abstract with pins, obstructions and supply pins
Liberty          timing model at SS, TT and FF, one view per corner
Netlist          final Verilog netlist with scan flops and clock gates
SPEF             parasitics of the routed block
SDC              constraints of the modes ``func`` and ``shift``
===============  ===========================================================

Timing views are written in one session per corner, because a session with
several corners loaded gives the fast view the slow corner's delays. They
are written from the functional constraints without the input drive, which
the model would otherwise count into every arc from an input. The
technology set-up that removes every SLVT cell is described in the
technology set-up note and is shared with the next blocks of the product.

2 Placement in the core
=======================

The outline is a 1.6:1 landscape rectangle. The residual input and
reconstruction output are on the west edge, facing the prediction blocks.
Both coefficient streams are on the east edge, facing entropy coding. The
AXI4-Lite port, ``clk``, ``clk_cfg_out``, the resets and the scan ports are on
the north edge. Signals use M1 to M7. M8 and M9 carry the supplies only, and
the codec core's M8 and M9 mesh continues across the block. The supply is
taken at the ends of the block's M9 straps on its edges.

3 Clocks
========

``clk`` is the only clock input. The configuration clock is made inside the
block and leaves on ``clk_cfg_out``, which clocks the configuration master,
so the AXI4-Lite port is timed against ``clk_cfg_out`` at the pin. The
block's insertion delay is at most 350 ps from ``clk`` to every register and
macro and at most 420 ps to the configuration registers, so that the codec
core can balance it with the prediction and entropy blocks.

4 Port budgets
==============

Each port's budget is the share of the 1,111 ps period (2,222 ps for the
AXI4-Lite port) that the outside logic may use, counted from the mean clock
arrival at the block's port registers. The budgets are as follows.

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
output depends combinationally on an input.

5 Resets
========

Both resets are asynchronous at the pins and are synchronized inside. The
block reset ``rst_n`` must be low for at least 4 ``clk`` cycles while ``clk``
runs. It stops ``clk_cfg_out``, abandons every unit in flight, and the ports
accept again from the eighth ``clk`` edge after its release (interface
specification, section 2.2). The configuration reset ``rst_cfg_n`` may be
applied alone while the engine works. The stream neighbours must tolerate a
unit cut short by a block reset, which ends without TLAST.

6 Power
=======

The supply is one domain, VDD and VSS. The static drop is held to 2% per
rail within the block, with 4 mW per transpose bank and 5 mW per
scaling-list macro. The codec core's own drop comes on top, so the block's
share of the product's drop budget is its figure alone.

7 Test
======

In scan mode (``scan_mode`` = 1) ``clk_cfg`` follows ``clk``, and every
register but the reset synchronizers is on one of eight chains from
``scan_in[n]`` to ``scan_out[n]``, shifted at 10 ns with ``scan_en`` = 1.
Each chain stage inverts, because the kit's scan flop has only an inverted
output.
