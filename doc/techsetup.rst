.. ==========================================================================
.. techsetup.rst   SLVT-free ASAP7 technology set-up
.. ==========================================================================

==================================
SLVT-free ASAP7 technology set-up
==================================

The product drops the SLVT implant, so every block is built from LVT and RVT
cells alone. The set-up is a script, ``flow/kit/make_kit.tcl``, that copies
the views that synthesis and layout need from the installed ASAP7 kit into
``build/kit/`` at run time, and a check, ``flow/kit/check_vt.tcl``, that
fails when an SLVT cell name reaches a built view or a netlist. No kit file
is committed. ``make kit`` runs both, and the next blocks can take the two
scripts as they are.

1 Views
=======

The script writes the following views. The cell Liberty files are the kit's
NLDM files for the five cell groups (AO, INVBUF, OA, SEQ and SIMPLE).

===================  ==========================================================
View                 Content
===================  ==========================================================
``lib/ss/``          LVT and RVT Liberty at SS (0.63 V, 100 C)
``lib/tt/``          LVT and RVT Liberty at TT (0.70 V, 25 C)
``lib/ff/``          LVT and RVT Liberty at FF (0.77 V, 0 C)
``lib/macros/``      ``fakeregfile_128x64`` and ``fakeram_256x64``, typical only
``lef/``             technology LEF, L and R cell LEF, both macro LEFs
``gds/``             L and R cell GDS
``dont_use_*.txt``   cells barred in synthesis and in layout
``kit.tcl``          the same lists as Tcl variables (``::kit(...)``)
``kit.mk``           the same lists as make variables
===================  ==========================================================

The SLVT and SRAM-Vt files of the kit are never read. The macros ship one
typical Liberty view, which serves every corner, so their timing carries a
10% derate and figures that rest on them are estimates. Paths in
``kit.tcl`` are relative to the project root, where every tool is started.

2 Barred cells
==============

The dont-use patterns bar SLVT and SRAM-Vt names again, as a guard against
another view bringing them in, and the weak ``*xp*`` and ``*x1p*`` cells, as
in the stock platform. The sequential cells are barred by stage, as the
following table shows.

=================================================  ==========  ==============
Cells                                              Synthesis   Layout
=================================================  ==========  ==============
``*_SL``, ``*_SRAM``                               barred      barred
``*xp*``, ``*x1p*``                                barred      barred
``SDFL*``                                          barred      barred
``SDFH*``                                          barred      used
``DFFHQN*``                                        used        barred
``DFFHQx4``, ``DFFLQ*``, ``DHL*``, ``DLL*``        barred      barred
``DFFASRHQNx1``                                    used        barred
``ICGx1``                                          used        barred
``ICGx2`` and larger                               barred      barred
=================================================  ==========  ==============

Synthesis maps registers to ``DFFHQN``, which has an ``SDFH`` twin with the
same D, CLK and QN pins, and the layout flow swaps them after the floorplan.
From then on ``DFFHQN`` is barred, so that repair, clock tree and ECO can add
no plain flop. ``ICGx1`` is used only where the RTL's clock gate wrapper
instantiates it.

3 Check
=======

``tclsh flow/kit/check_vt.tcl PATH..`` reads every file under the paths
given (plain or gzip) and fails on a file named as an SLVT or SRAM-Vt view,
on any cell name that ends in ``_ASAP7_75t_SL`` or ``_ASAP7_75t_SRAM``, and
on a set of files in which no LVT or RVT name was found at all. The Makefile
runs it on ``build/kit/`` after ``make kit``, on the synthesized netlist and
on the placed DEF.
