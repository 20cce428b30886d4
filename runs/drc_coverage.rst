.. ==========================================================================
.. drc_coverage.rst   DRC windows judged over several draws
.. ==========================================================================

==============================
DRC windows over several draws
==============================

The sign-off DRC runs the kit's deck on a fifth of the die's 442 windows of
about 10 x 10 um (26 columns by 17 rows), 89 a draw. Sections 1 and 2 give
release 1.0, section 3 release 2.0 and section 4 release 2.1. Further draws were run
on the release layout with ``--seed``, each into a folder of its own, and
``scripts/drc_windows.py`` found the window of each draw's clipped GDS from
the extent of its vias and counted the distinct windows.

.. code-block:: shell

   signoff run signoff/argon_tq.toml --only drc --seed N -j 6 --out build/drc/seedN
   $PYTHON_EXE scripts/drc_windows.py --gds build/impl/layout/final.gds \
       build/impl/signoff/release build/drc/seed3 ... build/drc/seed145

The further draws read the GDS built from the same routed DEF as the
release build (section 2). The release run's own draw read the release GDS.
A draw took 10 to 12 minutes at 6 cores and 5.4 GB, and 20 to 30 minutes
at 3 cores beside other draws.

1 Draws
=======

Every counted draw ran the deck's 258 rules and found no marker outside the
rules that stock blocks break too. The table gives the windows new to each
draw, in the order counted.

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
seed 14    pass      0        6     377  
seed 16    pass      0        5     382  
seed 48    pass      0        5     387  
seed 88    pass      0        4     391  
seed 134   pass      0        5     396  
seed 145   pass      0        4     400  
=========  ========  =======  ====  =====

The release run's own draw and seventeen further draws judged 400 of the
442 windows (90.5%) with no marker, and the script passed at its bar of
90%.

The draws do not cover the die evenly. Windows over the memories, along the
north and south edges, were drawn least, and after seed 13 a draw chosen at
random added 0 to 5 windows not yet judged. From seed 14 on, draws were
therefore chosen by their windows. A draw was started for each seed in
turn. Once the command had clipped its 89 windows, and before the deck ran,
its windows were compared with those already judged. The draw ran on only
if it added at least 5 new windows, later at least 4 and then 3, and was
stopped otherwise. Of the 78 seeds started between 14 and 154, the six in
the table ran to the end. The other 72 were stopped and are not counted:
61 after their windows were compared (10 added no window, 15 one, 19 two,
14 three and 3 four), and 11 when the selection was restarted with a lower
bar, before their windows were clipped. This choice of seeds changes only
which windows are judged, not how. Each counted draw is a whole run of the
sign-off DRC, and it is rebuilt by its command line above.

The 42 windows that no draw judged, as (column, row) from the south-west
corner, are not checked:

::

  (0,16) (1,16) (2,0) (2,16) (3,0) (3,16) (4,0) (7,7) (8,0) (9,0)
  (10,13) (10,16) (11,0) (11,1) (11,2) (11,3) (11,14) (11,15) (11,16) (13,3)
  (14,0) (14,2) (14,13) (14,14) (14,15) (16,0) (17,0) (17,2) (17,3) (17,13)
  (17,14) (17,15) (17,16) (18,0) (18,14) (18,16) (22,0) (23,0) (24,15) (24,16)
  (25,14) (25,15)

The script fails when a draw folder has no report or no window, when a
window holds no via, when two files of one draw map to one window, when a
draw found a marker, and when less than the given share was judged. It was
seen to fail on an empty folder (``has no report.json``), on two windows of
one draw that first mapped to one index, and on an earlier coverage of 371
windows (``83.9% of the windows judged, under 90%``).

2 Release layout
================

The further draws read the GDS of the routed DEF signed off at commit
8680261. The record run of commit 15d7a95, whose build the release run of
commit 556c07d judged, wrote a byte-identical routed DEF, so the draws
judged the release layout. The release run's draw read the release GDS
itself, and its windows equal those of the first release run of commit
2d3e745.

3 Release 2.0
=============

The release 2.0 layout has the same grid of 26 by 17 windows on its
smaller die. The release run of commit 211d906 judged its own draw, and
further draws ran on the build of commit 1127e2f, whose routed DEF the
record run of release 2.0 rebuilt byte for byte. Seeds 3 to 11 ran as
plain seeds, at 3 or 4 cores each beside other draws. Seeds 200 and up
were chosen by ``scripts/drc_screen.py``, which starts a draw for each seed
in turn, compares its clipped windows with those already judged, and stops
it unless it adds at least a given number::

  $PYTHON_EXE scripts/drc_screen.py --gds build/impl/layout/final.gds --out build/drc \
      --seeds 202:400 --min-new 5 --jobs 3 --parallel 4 <counted draw folders>

A first screen with a bar of 4 windows kept seeds 200 and 201, and a second
with a bar of 5 kept 205, 210, 217 and 222 and stopped 29 others. The
screens were stopped when the session's time ran short. Every counted draw
ran the deck's 258 rules and found no marker outside the rules that stock
blocks break too. The following table gives the windows new to each draw.

=========  ========  =======  ====  =====
Draw       Verdict   Markers  New   Total
=========  ========  =======  ====  =====
release    pass      0        89    89
seed 3     pass      0        73    162
seed 4     pass      0        49    211
seed 5     pass      0        32    243
seed 6     pass      0        30    273
seed 7     pass      0        26    299
seed 8     pass      0        15    314
seed 9     pass      0        14    328
seed 10    pass      0        11    339
seed 11    pass      0        7     346
seed 200   pass      0        5     351
seed 201   pass      0        6     357
seed 205   pass      0        7     364
seed 210   pass      0        5     369
seed 217   pass      0        6     375
seed 222   pass      0        5     380
=========  ========  =======  ====  =====

The draws judged 380 of the 442 windows (86.0%) with no marker, and
``scripts/drc_windows.py`` failed at its bar::

  drc_windows: FAIL 86.0% of the windows judged, under 90%

Release 2.0 therefore misses the 90% goal for DRC windows by 18 windows,
and the miss stands in the pending list. The 62 windows that no draw
judged are not checked:

::

  (0,2) (0,14) (0,15) (0,16) (1,1) (1,16) (2,0) (2,1) (2,16) (3,0)
  (3,1) (3,16) (4,0) (5,0) (6,10) (7,7) (8,16) (9,0) (9,15) (9,16)
  (10,16) (11,0) (11,1) (11,2) (11,3) (11,15) (11,16) (12,0) (14,0) (14,1)
  (14,2) (14,15) (14,16) (15,3) (15,15) (16,0) (16,1) (16,2) (16,3) (17,0)
  (17,2) (17,3) (17,13) (17,14) (17,15) (17,16) (18,0) (18,16) (19,16) (20,9)
  (20,15) (20,16) (21,16) (22,0) (22,16) (23,0) (23,16) (24,0) (24,1) (24,16)
  (25,0) (25,1)

As in release 1.0, most of them lie along the north and south edges,
over the memories and the pin rows. The screening script was seen to fail
on a missing GDS (``drc_screen: FAIL no GDS nothing.gds``) and on a
counted folder without a report. Its stops of a draw whose window files
map to fewer windows, or that clips nothing within its time limit, were
not exercised.

4 Release 2.1
=============

Release 2.1 has a new layout (Release 2.1 layout runs), so release 2.0's
draws do not carry over. Its die and window grid are those of release 2.0,
and a draw of the default seed on the new layout clipped 88 of the same 89
windows as release 2.0's, so a seed picks about the same windows on either
layout.

The record run of commit 9739149 judged its own draw: the deck ran its 258
rules on 89 windows and found no marker outside the 15 rules that stock
blocks break too (138,099 markers there, not judged). ``drc_windows.py``
on that draw gives::

  drc_windows: FAIL 20.1% of the windows judged, under 90%

Further draws were started on the same build before the record run: the
default seed, plain seeds 3, 4 and 5, and seeds 223 and 224 under
``scripts/drc_screen.py`` with a bar of 4 windows, counted against release
2.0's draws as the windows they would add. The screen stopped 223 and 224,
which added 2 windows each, and the plain draws were stopped unfinished,
after about 15 minutes, to leave the machine to the record run. None of
them is counted. A draw runs the deck on 89 windows, which took 7.8 hours
of window runs in the record run, up to 1,532 s for one window; the
session's time went to two record runs, the first lost to the
out-of-memory kill of the RTL reader, and the release run. Release 2.1
therefore misses the 90% goal with 89 of 442 windows judged, and the miss
stands in the pending list.


5 Release 2.2
=============

Release 2.2 has a new layout again (Release 2.2 layout runs), so the draws
of section 4 do not carry over. Every draw below ran on the GDS of the
layout run of commit 8533beb's flow. The build of commit 1e166c1 gave the
same routed DEF byte for byte and a GDS that differs from it only in the
date fields of the library and structure headers (204 records), so the
draws hold for it and for any rebuild of that flow. The draws ran at 4 to
6 jobs, two to four side by side, and took 21 to 28 minutes each.

Section 4 gave 7.8 hours of window runs for the release 2.1 record run's
draw. That figure counted each window from the moment its command was
written, so it held the time spent waiting for a free job; the process
times of the same draw add up to 4,885 s, at most 74 s for one window
(Tool run times of the release 2.1 record run).

The default seed, which the record run draws again, and plain seed 3 ran
first. ``scripts/drc_screen.py`` then chose the others, with a bar of new
windows lowered as the judged windows grew: 55 (seeds 4 to 7, none kept),
44 (seeds 8 to 14), 38 (15 to 25), 28 (26 to 38), 20 (39 to 49), 12 (50 to
75) and 8 (76 to 88). Of the 85 seeds started, the eight in the table ran
to the end and are counted; the others were stopped once their windows
were clipped and compared, or when the selection was restarted with a
lower bar. Every counted draw ran the deck's 258 rules and found no marker
outside the 13 to 15 rules that stock blocks break too (137,705 to 140,617
markers there, not judged).

=========  ========  =======  ====  =====
Draw       Verdict   Markers  New   Total
=========  ========  =======  ====  =====
default    pass      0        89    89
seed 3     pass      0        73    162
seed 8     pass      0        49    211
seed 17    pass      0        42    253
seed 26    pass      0        31    284
seed 39    pass      0        23    307
seed 50    pass      0        18    325
seed 57    pass      0        12    337
seed 76    pass      0        8     345
seed 81    pass      0        8     353
=========  ========  =======  ====  =====

``drc_windows.py`` on the ten draws gives::

  judged 353 of 442 windows (79.9%)
  drc_windows: FAIL 79.9% of the windows judged, under 90%

The 89 windows not judged lie mostly along the south and north edges,
many of them under the banks and the scaling-list memories, which the
draws pick least; after seed 57 a draw added 2 to 12 windows. Release 2.2 therefore
misses the 90% goal with 353 of 442 windows judged, and the miss stands in
the pending list with its figure.

6 Release 2.3
=============

Release 2.3 has a new layout (Release 2.3 RTL mends and layout run), so the
draws of section 5 do not carry over. The record run's default draw and
plain seeds 3, 8 and 17, the first three seeds that the screening of
section 5 kept, ran on the GDS of the record run's build (commit 53b5ee5).
The three extra draws ran at 3 jobs each, side by side with a CI run and
``make views``, and took 1,454 to 1,500 s. Every draw ran the deck's 258
rules and found no marker outside the 13 to 15 rules that stock blocks
break too (138,528 to 142,256 markers there, not judged).

=========  ========  =======  ====  =====
Draw       Verdict   Markers  New   Total
=========  ========  =======  ====  =====
default    pass      0        89    89
seed 3     pass      0        74    163
seed 8     pass      0        55    218
seed 17    pass      0        43    261
=========  ========  =======  ====  =====

``drc_windows.py`` on the four draws gives::

  judged 261 of 442 windows (59.0%)
  drc_windows: FAIL 59.0% of the windows judged, under 90%

The seeds add about the windows that they added on release 2.2's layout
(73, 49 and 42 there). The other six seeds of section 5 were not run on
release 2.3, so its miss of the 90% goal stands in the pending list with
this figure.
