.. ==========================================================================
.. vt_report.rst   Vt report of the signed-off build
.. ==========================================================================

=========================
Vt report of the build
=========================

The Vt report counted the instances of each Vt class in the three netlists
of ``build/impl``, with the checkout at commit 70a5333. The build folder
records no commit of its own. Its netlists are dated 2026-12-24, 04:08
(``synth.v``), 04:39 (``placed.def``) and 04:43 (``final.v``). The set-up
was written afresh by the current ``flow/kit/make_kit.tcl`` into a separate
folder, and the report was written beside it, so that ``build/impl`` was
only read.

.. code-block:: shell

   make vt-report KIT=$PWD/build/kitwork/kit CHECKS=$PWD/build/kitwork/checks

The report gave the following counts, and no SLVT instance in any of the
three.

=============  ===========  ========  ========
Vt class       synthesized  placed    final
=============  ===========  ========  ========
LVT            27,686       36,200    38,853
RVT            90,390       96,285    100,757
SLVT           0            0         0
SRAM Vt        0            0         0
SRAM macros    10           10        10
no Vt class    0            0         0
unclassified   0            0         0
total          118,086      132,495   139,620
=============  ===========  ========  ========

The totals agree with the synthesis cell report (118,086 cells) and with
the DEF header (``COMPONENTS 132495``). The placed count includes 7,600 RVT
taps. The final netlist leaves out the fill cells, which the routed DEF
holds in both flavours (4 FILLER and FILLERxp5 masters, 586,621 instances)
and which the report did not count.

Before the run the report failed on the faulty cases, as it must.

.. code-block:: text

   vt_report: FAIL slvt: 1 SLVT instance, of INVx2_ASAP7_75t_SL
   vt_report: FAIL faults_v: statements not understood: 1, the first: always @(posedge a) n1 <= b
   vt_report: FAIL faults_v: 2 SRAM-Vt instances, of INVx2_ASAP7_75t_SRAM
   vt_report: FAIL faults_v: 2 unclassified instances, of NAND2x7_ASAP7_75t_R
   vt_report: FAIL faults_def: 3 components listed, 4 declared
   vt_report: FAIL faults_def: 1 SLVT instance, of DFFHQNx1_ASAP7_75t_SL
   vt_report: FAIL missing: cannot read tests/cases/vt_missing.v

The GDS and the routed DEF were not counted.
