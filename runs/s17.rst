S17: release 1.2, the six revisions from one make signoff
==========================================================

S17 is ``make signoff SIGNOFF_ARGS=--record`` from a clean checkout of
commit e0d44bf, with an empty HOME and ``../shared`` beside it, on the
15-core, 47 GB machine. One make ran a pipeline for each of the six
revisions: the base's flow and C's flow side by side, then the ECO round
(E), the two revision B rounds (B, BE) and C's own round at 1.2355 GHz (CE),
each followed by its own checks, sign-off and views. Detailed routes took
turns on the route lock. It started at 13:52 UTC.

A first start of the same run on commit 22fd29f (11:49 UTC) was stopped by
hand after two hours, with the base signed off and C in its post-route
stage, because C's own round (trial CT1 in the revision C record) was ready
and the release had to carry it.

Time line
---------

The first make ran from 13:52 to 18:07 (255 minutes). Times are from
each folder's ``runtimes.txt`` and the route lock's messages.

==============================  ==========  ==============================================
Step                            Minutes     Notes
==============================  ==========  ==============================================
Base: synthesis to clock tree   10          C's ran beside it (12 minutes)
Base: route                     29          the lock's first holder
C: route                        61          23 of them waiting on the lock
Base: post-route stage          71          31 waiting
C: post-route stage             72          33 waiting
E round                         69          30 waiting
C's own round                   72          35 waiting; routed clean in one pass
B round                         --          killed for memory in its detailed route
B round, second make            40          18:10 to 18:50, 0 router violations
==============================  ==========  ==============================================

Six detailed routes took turns, and each waited 23 to 35 minutes for the
one before it. The base's sign-off and views ended at 15:46, C's at 16:57,
E's at 17:37 and C at ECO's at 18:07.

Results
-------

===========  ===========  ==========================================  ==========================
Revision     Period       ``make signoff`` (S17)                      ``signoff run --release``
===========  ===========  ==========================================  ==========================
base         841.75 ps    SIGNOFF PASS, 28 checks                     stopped (memory)
ECO (E)      809.39 ps    SIGNOFF PASS, 29 checks                     stopped (memory)
B            841.75 ps    route killed; second make                   not run
B at ECO     809.39 ps    not reached; second make                    not run
C            841.75 ps    SIGNOFF PASS, 28 checks                     SIGNOFF PASS, 29 checks
C at ECO     809.39 ps    SIGNOFF OPEN, 28 pass, slack open           SIGNOFF FAIL, 29 pass,
                                                                          slack
===========  ===========  ==========================================  ==========================

Own checks failed: none on the base, E, C or C at ECO (floorplan check,
scan shift, reset simulation, hold buffers, worst paths at SS and FF, and
``eco_touch`` and ``grid_unchanged`` on the rounds). Views were written for
all four and every Liberty read back clean.

===================================  =========  =========  ===========  =============
Figure                               Base       E          C            C at ECO
===================================  =========  =========  ===========  =============
Setup at SS (ps)                     +35.6      +7.6       +9.5         -14.5
Hold at FF / SS (ps)                 +8.6       +8.6       +6.8         +10.0
                                     / +14.7    / +14.7    / +22.3      / +21.7
Port skew, core, worst corner (ps)   27.4       27.2       29.1         27.9
Drop, worst rail                     2.09%      2.13%      2.28%        2.36%
Power (mW)                           143.3      147.0      143.6        147.3
Routed instances                     55,457     55,457     55,928       55,953
Touch                                --         0.01%      --           0.09%
===================================  =========  =========  ===========  =============

After the first make, the ``--release`` runs of the base, E and C were
started beside B's detailed route. The kernel killed the router (20 GB
resident) for memory. C's ``--release`` run had ended with SIGNOFF PASS (29 checks);
the base's and E's were stopped by hand to give the second make room.
C at ECO's ``--release`` run, made during B's second route, failed only
slack, the open item, which the release bars do not let stand.

Released revisions rebuilt
--------------------------

The base's ``final.def`` and ``final.v`` have S15's SHA-256 (d2ff718b and
adcf42a5), and its ``final.odb`` the same SHA-256 as run S16's (84e01aea).
C's ``final.def`` and ``final.v`` equal CR1's (4cc9898a and b25e0d62), so
every C figure at 1.188 GHz is CR1's. S15 kept no checksum of the E, B and
BE databases, so those three are compared by the figures that S15 and S17
wrote to ``runs/signoff.csv`` with ``--record``.

``runs/signoff.csv`` after S17's ``--record`` differs from the committed
one only in C at ECO's rows (the new round). Every recorded figure of the
base and E equals S15's, and every figure of C equals CR1's.

C at 1.2355 GHz
---------------

C's own round made in S17 what CT1 predicted before the route (24 cells
resized, 52 pins swapped, 1 cell cloned, 23 hold buffers), and the detailed
route came out clean in one pass. After the route, though, setup reads
-14.5 ps on 10 endpoints, not +7.0 ps.

::

   setup_wns_slow_before -21.9
   cells_added 25
   cells_resized 24
   nets_rerouted 227
   route_pass_1 0 violations
   setup_wns_slow_after -14.5
   setup_tns_slow_after -69.1
   hold_wns_fast_after 10.0

The estimate kept each swapped net's old wires in its extraction, and a
swap moves the late carry to another pin, whose new wire the estimate did
not see. Round 1's changes are sizes and thresholds, which keep every wire,
so its estimate had matched. The worst path is still the blend's carry,
now from ``sum_b1[3]``: 17 ``MAJx2`` SLVT gates of 27 to 42 ps each, and a
capture clock 76 ps ahead of the launch.

::

   333.0  333.0   clock network delay (propagated)
    66.0  399.0 v g_blend[0].u_blend.sum_b1[3]$_DFF_P_/QN (SDFHx1_ASAP7_75t_L)
    27.8  453.8 v _60251_/Y (MAJx2_ASAP7_75t_SL)
    ...
    27.2  937.2 v _67398_/Y (MAJx2_ASAP7_75t_SL)
    46.0  983.2 ^ _67399_/Y (XNOR2x2_ASAP7_75t_SL)
   1061.7   data arrival time
   256.8 1066.2   clock network delay (propagated)
   -14.5   slack (VIOLATED)

This is the second attempt at C's 1.2355 GHz target. It gained 7.3 ps and
is the best routed database, so the miss stays in ``signoff/pending`` with
this figure. The third attempt is C's synthesis of the sums, which
ABC maps as ripple chains of majority gates. It needs C's flow from
synthesis again and was not run in this session.

Memory
------

A sampler of the machine's used memory every 30 s read at most 45.8 GB of
47 (17:23, C's round routing beside C's ``--release`` run and E's sign-off).
Each detailed route held 20 to 22 GB. The OOM kill came between samples,
with three ``--release`` runs and C at ECO's sign-off beside B's route.
The route lock keeps routes apart but not the sign-off runs, so a release
must not start extra sign-off runs while a route holds the lock.

Revision B, second make
-----------------------

``make -k -j 2 release-b release-b-eco SIGNOFF_ARGS=--record`` in the same
checkout and build folder, from 18:10. Every stage key of the base
matched, so only the two revision B pipelines ran. B's round routed clean
in one pass with setup +35.6 ps and hold +8.6 ps on the flow's
extraction, as in S15, and its own checks (floorplan, scan shift, reset
simulation, hold buffers, ``eco_touch``, ``grid_unchanged``) passed. Its
sign-off gave SIGNOFF PASS, 29 checks. The B at ECO round was still
running when this record was written, so its verdict is not in it.

What was not checked
--------------------

The E, B and BE databases were not compared byte for byte with S15's,
because S15 kept no checksum of them.
