.. ==========================================================================
.. techsetup.rst   SLVT-free ASAP7 technology set-up
.. ==========================================================================

==================================
SLVT-free ASAP7 technology set-up
==================================

The product drops the SLVT implant, so every block of it is built from the
LVT and RVT cells of the ASAP7 kit alone. The technology set-up is the
folder of views that synthesis and layout read, written at run time from
the installed kit by ``flow/kit/make_kit.tcl`` and checked by
``flow/kit/check_vt.tcl``. No kit file is committed. The set-up is handed
over with this block, and the next blocks of the product build their own
copy with the same two scripts.

1 Building the set-up
=====================

``make kit`` writes the set-up into ``build/kit``, where the flow of this
block reads it. ``make kit KIT=FOLDER`` writes it into any other folder,
for example the build folder of another block given as an absolute path.
The written files name only the set-up folder and the installed kit, so the
folder can be moved or copied after it is written. The Makefile keeps a
content stamp beside the folder (``FOLDER.sum``), and the set-up is written
again only when one of the two scripts changes.

The script reads the kit from ``$FLOW_HOME/platforms/asap7`` and stops on
the first missing file. It deletes the output folder first, so no view of
an earlier run can remain. After it, the check must pass on the whole
folder, or ``make kit`` fails.

The macros are named by the block. Without names the script takes the two
of this block, and another block names its own.

.. code-block:: shell

   make kit KIT=$HOME/next_block/build/kit
   tclsh flow/kit/make_kit.tcl $HOME/next_block/build/kit fakeram_256x128 fakeregfile_64x64

2 Views read from the kit
=========================

2.1 Liberty
-----------

Each corner takes the kit's NLDM Liberty of the five cell groups in the LVT
and RVT flavours, ten files per corner. The corners are given in the table
below.

======  ======  ===========  =====================================================
Corner  Supply  Temperature  Use
======  ======  ===========  =====================================================
SS      0.63 V  100 C        synthesis, placement, setup sign-off
TT      0.70 V  25 C         typical timing view
FF      0.77 V  0 C          hold sign-off
======  ======  ===========  =====================================================

The file of one group, flavour and corner is
``lib/NLDM/asap7sc7p5t_GROUP_VT_CORNER_nldm_DATE.lib``, compressed for
most groups. The groups and their dates are listed below.

=======  =========  ====================================================
Group    Date       Content
=======  =========  ====================================================
AO       211120     AND-OR and AND-OR-invert gates
INVBUF   220122     inverters, buffers, clock inverters, hold buffers
OA       211120     OR-AND and OR-AND-invert gates
SEQ      220123     flops, scan flops, latches, clock gates
SIMPLE   211120     NAND, NOR, AND, OR, XOR, adders, tie cells
=======  =========  ====================================================

The kit holds a later RVT view of the SIMPLE group at FF (date 250407). The
set-up keeps the 211120 view, so that all corners and both flavours come
from one release.

2.2 Physical views and macros
-----------------------------

The set-up reads the following further files from the kit.

=============================================  ==============================================
Kit file                                       Content
=============================================  ==============================================
``lef/asap7_tech_1x_201209.lef``               layers, vias, site ``asap7sc7p5t``
``lef/asap7sc7p5t_28_L_1x_220121a.lef``        LVT cell abstracts, 212 cells
``lef/asap7sc7p5t_28_R_1x_220121a.lef``        RVT cell abstracts, 212 cells
``gds/asap7sc7p5t_28_L_220121a.gds``           LVT cell layouts
``gds/asap7sc7p5t_28_R_220121a.gds``           RVT cell layouts
``lib/NLDM/MACRO.lib``, ``lef/MACRO.lef``      each macro named by the block
=============================================  ==============================================

The SLVT (``_SL``) and SRAM-Vt (``_SRAM``) Liberty, LEF and GDS files of the
kit are never read, nor the placeholder flop views marked ``FAKE``. The LEF
holds ten physical cells (taps, fill and decoupling cells) that have no
Liberty view. The macros of this block, ``fakeregfile_128x64`` and
``fakeram_256x64``, ship one typical view at 0.70 V and 25 C, which serves
every corner. The constraints give their arcs twice the cell derate, and
figures that rest on them are estimates.

The flow also reads these files in place from the kit folder named by
``::kit(platform)``: ``setRC.tcl`` (wire parasitics), ``openRoad/make_tracks.tcl``
(routing tracks), ``rcx_patterns.rules`` (extraction), ``KLayout/asap7.lyt``
(GDS merge) and ``verilog/stdcell`` (cell models for netlist simulation).

3 Written set-up
================

The set-up folder holds 43 files. Liberty is written uncompressed.

========================  =======================================================
File                      Content
========================  =======================================================
``lib/ss/``               10 cell Liberty files at SS, LVT and RVT
``lib/tt/``               10 cell Liberty files at TT
``lib/ff/``               10 cell Liberty files at FF
``lib/macros/``           macro Liberty, one file per macro
``lef/``                  technology LEF, LVT and RVT cell LEF, macro LEF
``gds/``                  LVT and RVT cell GDS
``dont_use_synth.txt``    barred cell patterns in synthesis, one a line
``dont_use_layout.txt``   barred cell patterns in layout, one a line
``kit.tcl``               Tcl index of the views and lists
``kit.mk``                make index of the views and lists
========================  =======================================================

``kit.tcl`` must be sourced from its file, because it finds its folder with
``info script``. It sets the variables below, all paths absolute.

===========================  ==================================================
Variable                     Value
===========================  ==================================================
``::kit(root)``              the set-up folder
``::kit(lib,ss)``            cell Liberty at SS, likewise ``lib,tt`` and ``lib,ff``
``::kit(lib,macros)``        macro Liberty
``::kit(lef,tech)``          technology LEF
``::kit(lef,cells)``         LVT and RVT cell LEF
``::kit(lef,macros)``        macro LEF
``::kit(gds,cells)``         LVT and RVT cell GDS
``::kit(macros)``            macro names
``::kit(dont_use,synth)``    barred patterns in synthesis
``::kit(dont_use,layout)``   barred patterns in layout
``::kit(site)``              ``asap7sc7p5t``
``::kit(tap)``               ``TAPCELL_ASAP7_75t_R``
``::kit(tie)``               ``TIEHIx1_ASAP7_75t_R H TIELOx1_ASAP7_75t_R L``
``::kit(platform)``          kit folder for the files of section 2.2
===========================  ==================================================

``kit.mk`` finds its folder from ``MAKEFILE_LIST`` when it is included. It
sets the variables below.

=========================  ==================================================
Variable                   Value
=========================  ==================================================
``KIT_ROOT``               the set-up folder
``KIT_LIB_SS``             cell Liberty at SS, likewise ``KIT_LIB_TT`` and ``KIT_LIB_FF``
``KIT_LIB_MACROS``         macro Liberty
``KIT_LEF``                technology LEF first, then cell and macro LEF
``KIT_GDS``                LVT and RVT cell GDS
``KIT_MACROS``             macro names
``KIT_DONT_USE_SYNTH``     barred patterns in synthesis
``KIT_DONT_USE_LAYOUT``    barred patterns in layout
``KIT_PLATFORM``           kit folder for the files of section 2.2
=========================  ==================================================

The patterns hold ``*`` and ``[2-9]``, so they must be quoted where a shell
would expand them.

4 Use in a block
================

Every step of this block reads the set-up from ``build/kit``. The flow
scripts name that folder, so the block's own flow runs with the default
``KIT``, and another value serves only to write a set-up for another block.
The use in each step is given below.

=======================  ================================================  ===================================================
Step                     Files                                             Set-up read
=======================  ================================================  ===================================================
synthesis                ``tools/synth.tcl``                               ``lib,ss`` with ``dont_use,synth``, ``lib,macros``, ``tie``
floorplan                ``flow/floorplan.tcl``                            ``lef,tech``, ``lef,cells``, ``lef,macros``, ``site``, ``platform``
layout stages            ``flow/stage.tcl``, ``flow/corners.tcl``          ``lib,ss``, ``lib,ff``, ``lib,macros``, ``dont_use,layout``, ``platform``
extraction, views        ``flow/finish.tcl``, ``flow/views.tcl``           ``lib,*`` per corner, ``platform``
GDS merge                ``flow/backend.mk``                               ``KIT_LEF``, ``KIT_GDS``
equivalence              ``tools/equiv.sh``                                ``lib,ss``, ``lib,macros``
netlist simulation       ``tests/scan/cell_models.tcl``                    ``platform``
project checks           ``scripts/*.tcl``                                 LEF and Liberty as above
=======================  ================================================  ===================================================

The layout stages apply ``set_dont_use`` to each layout pattern that
matches a loaded cell, so the same list holds in placement repair, clock
tree, routing repair and ECO. The content stamps of synthesis and of the
layout stages include ``kit.tcl``, so a change of the set-up reruns them.

5 Barred cells
==============

The set-up bars cells by stage, as the following table shows.

=====================================  ============  ============  ==============================================
Cells                                  Synthesis     Layout        Reason
=====================================  ============  ============  ==============================================
``*_SL``                               barred        barred        SLVT, dropped from the product
``*_SRAM``                             barred        barred        SRAM-Vt, neither LVT nor RVT
``*xp*``, ``*x1p*``                    barred        barred        weak drive, barred in the stock platform too
``SDFH*``                              barred        used          scan flops come from the scan swap
``SDFL*``                              barred        barred        negative-edge scan flop
``DFFHQN*``                            used          barred        no plain flop after the scan swap
``DFFASRHQN*``                         used          barred        no scan twin, set by the reset circuit
``DFFHQx4``                            barred        barred        Q output, no scan twin
``DFFLQ*``, ``DFFLQN*``                barred        barred        negative edge
``DHLx*``, ``DLLx*``                   barred        barred        latches
``ICGx1``                              used          barred        the clock gate of the RTL wrappers
``ICGx2`` and larger                   barred        barred        sized by the clock tree stage alone
=====================================  ============  ============  ==============================================

Synthesis maps every register to ``DFFHQN``, because ``SDFH`` is its scan
twin with the same ``D``, ``CLK`` and ``QN`` pins, and the layout swaps
them after the floorplan. ``DFFHQx4`` has a ``Q`` pin, which no scan flop
of the kit has. The one ``DFFASRHQNx1`` holds the configuration reset flag
(``u_rst_cfg``) and stays outside the scan chains.

The weak pattern ``*xp*`` also bars the hold buffers ``HB1xp67`` to
``HB4xp67``, so hold repair cannot use them. Fill cells
(``FILLER``, ``FILLERxp5``), taps (``TAPCELL``) and tie cells (``TIEHIx1``,
``TIELOx1``) are named by the flow, fill in both flavours and taps and ties
in RVT, so the patterns do not apply to them. The decoupling cells
are never placed.

The clock tree stage swaps each existing clock gate to ``ICGx2_ASAP7_75t_L``
by name. The layout pattern ``ICG*`` keeps repair from adding or resizing
gates but does not stop that swap. The tree itself uses the LVT buffers
``BUFx4`` and larger, and the stage fails if a pattern bars one of them.

6 Checks
========

``tclsh flow/kit/check_vt.tcl PATH..`` reads every file under the paths
given (plain or gzip) and fails on a file named as an SLVT or SRAM-Vt view,
on any cell name that ends in ``_ASAP7_75t_SL`` or ``_ASAP7_75t_SRAM``, and
on a set of files in which no LVT or RVT name was found at all. ``make kit``
runs it on the set-up, synthesis on its netlist, and ``make check-vt`` on
the set-up, the synthesized netlist and the placed DEF.

``make vt-report`` counts the instances of each Vt class in the synthesized
netlist, the placed DEF and the final netlist of the last build. It reads
the set-up's LEF for the cells and macros it knows. The classes are given
below.

================  ========  ===========================================================
Class             Verdict   Cells
================  ========  ===========================================================
LVT, RVT          pass      names ending in ``_L`` or ``_R`` that the cell LEF holds
SLVT              fail      names ending in ``_ASAP7_75t_SL``
SRAM Vt           fail      names ending in ``_ASAP7_75t_SRAM``
SRAM macros       pass      macros of the set-up
no Vt class       pass      cells of the cell LEF without a Vt tag
unclassified      fail      any other cell
================  ========  ===========================================================

The report also fails on an input that cannot be read, a statement or
component line that it does not understand, a DEF whose component count
differs from its header, a netlist with no top module or no instance, and
an input without any LVT or RVT instance. A hierarchical netlist is counted
flat from its one top module. Before each run the report must fail on the
faulty cases ``tests/cases/vt_slvt.v``, ``vt_faults.v`` and ``vt_faults.def``
and on a missing file, with the expected line for each planted fault.
The report is written to ``build/impl/checks/vt_report.txt``.
