.. ==========================================================================
.. scan_first.rst   First scan-shift and reset simulation of the netlist
.. ==========================================================================

===========================================
First scan-shift and reset simulation
===========================================

The back end was built with ``make backend`` from commit aa21c19 in a folder
of its own, and ``make check-scan`` and ``make check-reset`` were run on its
final netlist (141,176 LVT and RVT instances, 18,993 of them scan flops, and
10 macros). The trace found eight chains, each from ``scan_in[n]`` to
``scan_out[n]``, that hold every scan flop. The reset check passed. The
scan-shift check failed on every chain.

1 Scan shift
============

Every chain gave an unknown ``scan_out`` in every checked cycle:

::

  scan_tb: chain 0 after edge 2374: scan_out x, expected 0
  scan_tb: chain 0   2374 flops    78 inverters   2377 bits checked  2377 mismatches
  scan_tb: chain 7   2375 flops   104 inverters   2376 bits checked  2376 mismatches
  SCAN FAIL

Following chain 5 flop by flop showed an unknown clock at each flop behind a
gate that synthesis had inferred. Of the 2,300 clock gates
of the netlist, 2,291 are inferred, and each has its test enable on a tie-low
cell, so in shift their registers are clocked only when the functional
enable happens to be high. Only the nine unit gates of the RTL take
``scan_en``.

The scan swap is to connect the test enable of every gate tied low to
``scan_en``, and section 4.4 of the plan now says so. This was tried on a
copy of the flow, whose scan swap reported
``scan_swap: 2291 clock gates take scan_en``, and the back end was rebuilt
from that stage on. All eight chains then shifted without a mismatch, and
the planted faults failed as they should. The change to the scan swap itself
is not yet in the flow, so ``make check-scan`` still fails on the committed
flow.

The table below gives each chain of both builds. The inverter count is that
of the inverters on the scan path outside the flops, which the placement and
repair put in and which differs between the builds.

=====  ======  ==============  ==============  ==============  ==============
Chain  Flops   Inverters       Mismatches      Inverters       Mismatches
               (as committed)  (as committed)  (gates open)    (gates open)
=====  ======  ==============  ==============  ==============  ==============
0      2,374   78              2,377           18              0
1      2,374   54              2,377           22              0
2      2,374   8               2,377           0               0
3      2,374   20              2,377           2               0
4      2,374   20              2,377           16              0
5      2,374   4               2,377           2               0
6      2,374   56              2,377           40              0
7      2,375   104             2,376           20              0
=====  ======  ==============  ==============  ==============  ==============

2 Reset
=======

Both resets were held for four edges from an unknown state and released
together. Every control output was known in both clock phases from edge 7
to edge 46 (1,280 samples, none unknown). With the reset of the register
behind ``coef_out_tvalid`` cut, the check failed with 158 unknown samples,
as it should.

3 Not run
=========

The sign-off command was not run on either build, because a full run of
another build was in progress and a second one would not have fitted in
memory. ``make signoff`` was checked with ``make -n`` only.
