S18: release 1.2, the six revisions from one make signoff
==========================================================

S18 is ``make signoff SIGNOFF_ARGS="--record --release"`` from a clean
checkout of commit b3feef8, with an empty HOME and ``../shared`` beside it,
on the 15-core, 47 GB machine. It started at 20:17 UTC, half an hour into
its session. One make ran the six pipelines of S17 (``runs/s17.rst``): the
base's and C's flows side by side, then the ECO round (E), the two revision
B rounds (B, BE) and C's own round (CE), each with its own checks, sign-off
and views, the detailed routes taking turns on the route lock. Nothing else
ran beside its routes but the sign-off runs listed below, one at a time.

Sign-off arguments
------------------

signoff refuses ``--record`` and ``--release`` in one run::

   SIGNOFF ERROR: CI and releases compare figures with the record; write it in a run of your own

so every pipeline's ``signoff run`` in the make stopped at once with that
error (exit 2), while its flow or round, its own checks and its views ran
as usual. The sign-off of each revision was then made by its own make
target, ``make release-NAME SIGNOFF_ARGS=--record``, in the same checkout
and build folder, once the make's pipeline for it had ended. Every stage key
matched, so those makes ran only the own checks again and ``signoff run``.
``signoff run --release`` followed for each revision, with an ``--out`` of
its own. At most one sign-off run went beside a detailed route.

Time line
---------

Times from each folder's ``runtimes.txt`` and the route lock's messages.

==============================  ==========  ==============================================
Step                            Minutes     Notes
==============================  ==========  ==============================================
Base: synthesis to clock tree   14          C's beside it (16)
Base: route                     32          the lock's first holder
C: route                        61          25 of them waiting on the lock
Base: post-route stage          64          29 waiting
C: post-route stage             66          30 waiting
E round                         61          28 waiting
C's own round                   60          24 waiting
B round                         70          29 waiting
BE round                        38          0 waiting
==============================  ==========  ==============================================

The make ended at 01:10 after 4 hours 53 minutes (``/usr/bin/time``:
exit 2, from the refused sign-off arguments; 457% of a core on average,
23.7 GB the largest process). The routes held the lock one after another
from 20:35 to about 01:00, with no two at once. The base's final database was written at 22:07, C's at
22:40, E's at 23:10, C at ECO's at 23:42 and B's at 00:20.

Released revisions rebuilt
--------------------------

The base's ``final.def``, ``final.v`` and ``final.odb`` have the SHA-256 of
S15 and S16 (d2ff718b, adcf42a5, 84e01aea), and C's ``final.def`` and
``final.v`` those of CR1 and S17 (4cc9898a, b25e0d62). C's round made
exactly S17's changes (25 cells added, 24 resized, 227 nets routed again,
0 violations in one pass) with S17's slack. ``runs/signoff.csv`` after the
``--record`` runs equals the committed file.

Results
-------

===========  ===========  ==========================================  ==========================
Revision     Period       ``make release-NAME --record`` (S18)        ``signoff run --release``
===========  ===========  ==========================================  ==========================
base         841.75 ps    SIGNOFF PASS, 28 checks                     SIGNOFF PASS, 29 checks
ECO (E)      809.39 ps    SIGNOFF PASS, 29 checks                     SIGNOFF PASS, 30 checks
B            841.75 ps    SIGNOFF PASS, 29 checks                     SIGNOFF PASS, 30 checks
B at ECO     809.39 ps    SIGNOFF PASS, 29 checks                     SIGNOFF PASS, 30 checks
C            841.75 ps    SIGNOFF PASS, 28 checks                     SIGNOFF PASS, 29 checks
C at ECO     809.39 ps    SIGNOFF OPEN, 28 pass, slack open           SIGNOFF FAIL, 29 pass,
                                                                          slack
===========  ===========  ==========================================  ==========================

``record`` is not applicable in the ``--record`` runs (they write it) and
is judged in the ``--release`` runs, which is the one check more there.
Own checks failed: none, on any of the six (floorplan check, scan shift,
reset simulation, hold buffers, worst paths at SS and FF, and
``eco_touch`` and ``grid_unchanged`` on the rounds). Views were written by
the first make for all six, every Liberty read back clean.

===================================  =========  =========  =========  =========  ===========  =============
Figure                               Base       E          B          B at ECO   C            C at ECO
===================================  =========  =========  =========  =========  ===========  =============
Setup at SS (ps)                     +35.6      +7.6       +35.6      +7.6       +9.5         -14.5
Hold at FF / SS (ps)                 +8.6       +8.6       +8.5       +8.4       +6.8         +10.0
                                     / +14.7    / +14.7    / +14.5    / +14.3    / +22.3      / +21.7
Port skew, worst corner (ps)         27.4       27.2       27.2       27.3       29.1         27.9
Clock-pin slew at TT (ps)            52.6       52.6       52.9       52.8       45.5         45.5
Drop, worst rail                     2.09%      2.13%      2.09%      2.13%      2.28%        2.36%
Power (mW)                           143.3      147.0      143.3      147.0      143.6        147.3
Routed instances                     55,457     55,457     55,504     55,504     55,928       55,953
Touch                                --         0.01%      0.13%      0.15%      --           0.09%
===================================  =========  =========  =========  =========  ===========  =============

Every figure equals S17's (and S15's for the base, E, B and B at ECO); C
at ECO fails only its open item under the release bars, as in S17. The
last ``--release`` run ended at 02:20, 6 hours 3 minutes after the make
began: 4 hours 53 minutes of make, then the verdict and ``--release`` runs,
at most one beside a detailed route and three otherwise.

Memory
------

A sampler of the machine's used memory every 30 s read at most 39.0 GB of
47 (22:51, the base's sign-off beside C's post-route detailed route and
the pipelines' checks). The largest single process was a detailed route
at 23.7 GB.
