.. ==========================================================================
.. worst_paths_r22.rst   Worst paths by class on the release 2.2 block
.. ==========================================================================

=============================================
Worst paths by class on the release 2.2 block
=============================================

``scripts/worst_paths.tcl`` (``make worst-paths``) ran on the ECO stage's
database of the release 2.2 layout run (Release 2.2 layout runs, section
4), in the layout tool's timer with its own extraction, at 4 threads. It
wrote 53 sections. The worst path of each class, in ps, beside release
2.1's (Worst paths by class on the release 2.1 block):

================================  ================  ================  ================  ================
Class                             Setup, SS,        Setup, SS,        Hold, FF,         Hold, FF,
                                  ``func``, 2.2     ``func``, 2.1     ``func``, 2.2     ``func``, 2.1
================================  ================  ================  ================  ================
register to register              +19.52            +29.78            +12.65            +12.21
``clk_cfg`` group                 +452.08           +481.59           +16.15            +15.23
``clk_cfg_out`` group             +881.40           +904.09           +14.05            +14.58
asynchronous                      +904.12           +893.56           +27.07            +34.92
into the macros                   +586.39           +427.45           +13.27            +15.43
out of the macros                 +811.01           +778.87           +145.24           +150.57
``resid_in_*`` inputs             +145.17           +137.58           +15.34            +15.40
``recon_out_*`` inputs            +160.56           +189.86           +31.07            +27.28
``coef_in_*`` inputs              +114.52           +97.24            +10.42            +17.52
``coef_out_*`` outputs            +191.97           +180.30           +73.13            +70.50
``cfg_*`` inputs                  +811.26           +786.27           +93.96            +103.20
clock gate enables                +111.89           +154.80           +54.39            +52.13
================================  ================  ================  ================  ================

Hold in ``shift`` at FF equals ``func`` in every class but the AXI4-Lite
ports, whose inputs keep +20.58 ps and outputs +56.69 ps there.

The worst setup path now lies in the quantizer's lane multiply::

  u_quant.g_lane[0].u_lane.magnitude[2]$_DFFE_PP_/QN -> u_quant.g_lane[0].u_lane.product_high[16]$_DFFE_PP_/D

Its largest step is a full adder of 95.6 ps. In release 2.1 the worst path
lay in ``u_array_v``'s 4-point stage. The worst hold path is a coefficient
input, ``coef_in_tdata[56]`` into ``u_coef_in.slot[0][83]``, at +10.42 ps
behind an input delay of 157.4 ps; the worst register-to-register hold is
a scan input in ``u_array_v.u_even``.

These are the layout tool's figures. The sign-off command's ``slack`` check
on the same build gave +30.4 ps of setup and +11.7 ps of hold (Release 2.2
layout runs, section 4). The record run, which is still to come, will give
the sign-off figures of the release.
