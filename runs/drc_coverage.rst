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

The further draws read the GDS built from the routed DEF of the signed-off
layout (commit 8680261), and the release run's draw the release GDS
(section 2). Each draw took 10 to 12 minutes at 6 cores and 5.4
GB.

1 Draws
=======

Every draw ran the deck's 258 rules and found no marker outside the rules
that stock blocks break too. The table gives the windows new to each draw.

=========  ========  =======  ====  =====
Draw       Verdict   Markers  New   Total
=========  ========  =======  ====  =====
release    pass      0        89    89
seed 3     pass      0        70    159
seed 4     pass      0        51    210
seed 5     pass      0        36    246
seed 6     pass      0        33    279
seed 7     pass      0        25    304
seed 8     pass      0        20    324
seed 9     pass      0        17    341
seed 10    pass      0        14    355
seed 11    pass      0        6     361
seed 12    pass      0        6     367
seed 13    pass      0        4     371
=========  ========  =======  ====  =====

The release run's own draw and the eleven further draws judged 371 of the
442 windows (83.9%) with no marker. That is short of 90%. The draws do not cover the die evenly: the later ones found
few new windows, and the edge rows 0 and 16 were drawn least. The 71
windows that no draw judged, as (column, row) from the south-west corner,
are not checked:

::

  (0,7) (0,16) (1,8) (1,16) (2,0) (2,15) (2,16) (3,0) (3,16) (4,0)
  (7,7) (8,0) (9,0) (9,8) (9,16) (10,4) (10,13) (10,15) (10,16) (11,0)
  (11,1) (11,2) (11,3) (11,12) (11,14) (11,15) (11,16) (12,0) (12,2) (13,1)
  (13,3) (13,15) (14,0) (14,1) (14,2) (14,13) (14,14) (14,15) (15,15) (16,0)
  (17,0) (17,2) (17,3) (17,9) (17,13) (17,14) (17,15) (17,16) (18,0) (18,1)
  (18,14) (18,15) (18,16) (19,0) (19,10) (20,5) (20,14) (21,7) (22,0) (22,9)
  (22,16) (23,0) (23,16) (24,13) (24,14) (24,15) (24,16) (25,7) (25,10) (25,14)
  (25,15)

The script fails when a draw folder has no report or no window, when a
window holds no via, when two files of one draw map to one window, when a
draw found a marker, and when less than the given share was judged. It was
seen to fail on an empty folder (``has no report.json``), on two windows of
one draw that first mapped to one index, and on this coverage (``83.9% of
the windows judged, under 90%``).

2 Release layout
================

The further draws ran before the release build, on the GDS of the same
routed DEF. The release build of commit 2d3e745 wrote a byte-identical
routed DEF, so the draws judged the release layout. The release draw read
the release GDS itself.
