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
