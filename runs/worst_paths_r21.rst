.. ==========================================================================
.. worst_paths_r21.rst   Worst paths by class on the release 2.1 block
.. ==========================================================================

=================================================
Worst paths by class on the release 2.1 block
=================================================

``scripts/worst_paths.tcl`` (``make worst-paths``) ran on the ECO stage's
database of the release 2.1 layout, whose routed DEF the record run of
commit 9739149 rebuilt byte for byte, in the layout tool's timer with its
own extraction, at 4 threads in 38 s. It wrote 53 sections. The worst path
of each class, in ps:

================================  ============  ============  ============
Class                             Setup, SS     Hold, FF      Hold, FF
                                  ``func``      ``func``      ``shift``
================================  ============  ============  ============
register to register              +29.78        +12.21        +12.21
``clk_cfg`` group                 +481.59       +15.23        \-
``clk_cfg_out`` group             +904.09       +14.58        \-
asynchronous                      +893.56       +34.92        +34.92
into the macros                   +427.45       +15.43        +15.43
out of the macros                 +778.87       +150.57       +150.57
``resid_in_*`` inputs, outputs    +137.58, +353.35  +15.40, +83.18  +15.40, +83.18
``recon_out_*`` inputs, outputs   +189.86, +291.01  +27.28, +64.54  +27.28, +64.54
``coef_in_*`` inputs, outputs     +97.24, +245.43   +17.52, +89.68  +17.52, +89.68
``coef_out_*`` inputs, outputs    +220.33, +180.30  +27.70, +70.50  +27.70, +70.50
``cfg_*`` inputs, outputs         +786.27, +904.09  +103.20, +14.58  +27.30, +53.33
clock gate enables                +154.80       +52.13        +52.13
================================  ============  ============  ============

The worst setup path runs inside ``u_array_v.u_point4`` from ``s1_r[3][4]``
to ``s2_y[1][23]``, as in the sign-off. The worst hold is a scan input at
FF, from ``u_array_v.u_point4.s2_y[3][0]`` to the ``SI`` of
``u_array_v.u_even.difference_ring[2][1][22]``, at +12.21 ps; the sign-off
read +12.1 ps on the same path. The macro inputs keep 15.4 ps of hold. The
sign-off extracts its own parasitics, so its figures differ from these by
up to about a picosecond.
