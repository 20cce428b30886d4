.. ==========================================================================
.. drc_coverage.rst   DRC windows judged over several draws
.. ==========================================================================

==============================
DRC windows over several draws
==============================

The sign-off DRC runs the kit's deck on a fifth of the die's 442 windows of
about 10 x 10 um (26 columns by 17 rows), 89 a draw. Further draws were run
on the release layout with ``--seed``, each into a folder of its own, and
``scripts/drc_windows.py`` found the window of each draw's clipped GDS from
the extent of its vias and counted the distinct windows.

.. code-block:: shell

   signoff run signoff/argon_tq.toml --only drc --seed N -j 6 --out build/drc/seedN
   $PYTHON_EXE scripts/drc_windows.py --gds build/impl/layout/final.gds build/drc/seed3 ... build/drc/seed13

The draws read the GDS built from the routed DEF of the signed-off layout
(commit 8680261). The release build of commit 2d3e745 wrote a byte-identical
routed DEF (section 2). Each draw took 10 to 12 minutes at 6 cores and 5.4
GB.

1 Draws
=======

Every draw ran the deck's 258 rules and found no marker outside the rules
that stock blocks break too. The table gives the windows new to each draw.

=========  ========  =======  ====  =====
Draw       Verdict   Markers  New   Total
=========  ========  =======  ====  =====
seed 3     pass      0        89    89
seed 4     pass      0        70    159
seed 5     pass      0        44    203
seed 6     pass      0        39    242
seed 7     pass      0        31    273
seed 8     pass      0        23    296
seed 9     pass      0        20    316
seed 10    pass      0        20    336
seed 11    pass      0        9     345
seed 12    pass      0        10    355
seed 13    pass      0        6     361
=========  ========  =======  ====  =====

Eleven draws judged 361 of the 442 windows (81.7%) with no marker. That is
short of 90%. The draws do not cover the die evenly: the later ones found
few new windows, and the edge rows 0 and 16 were drawn least. The 81
windows that no draw judged, as (column, row) from the south-west corner,
are not checked:

::

  (0,0) (0,7) (0,16) (1,8) (1,16) (2,0) (2,15) (2,16) (3,0) (3,16)
  (4,0) (5,7) (7,7) (8,0) (8,8) (9,0) (9,8) (9,16) (10,2) (10,4)
  (10,13) (10,15) (10,16) (11,0) (11,1) (11,2) (11,3) (11,12) (11,14) (11,15)
  (11,16) (12,0) (12,2) (13,1) (13,3) (13,13) (13,15) (14,0) (14,1) (14,2)
  (14,13) (14,14) (14,15) (15,2) (15,13) (15,15) (16,0) (16,13) (17,0) (17,2)
  (17,3) (17,9) (17,13) (17,14) (17,15) (17,16) (18,0) (18,1) (18,14) (18,15)
  (18,16) (19,0) (19,10) (20,2) (20,5) (20,14) (21,0) (21,7) (22,0) (22,9)
  (22,16) (23,0) (23,16) (24,13) (24,14) (24,15) (24,16) (25,7) (25,10) (25,14)
  (25,15)

The script fails when a draw folder has no report or no window, when a
window holds no via, when two files of one draw map to one window, when a
draw found a marker, and when less than the given share was judged. It was
seen to fail on an empty folder (``has no report.json``), on two windows of
one draw that first mapped to one index, and on this coverage (``81.7% of
the windows judged, under 90%``).

2 Release layout
================

The draws were run before the release build. Their layout is the release
layout only if the release build writes the same routed DEF, which section
2 of the release run record checks.
