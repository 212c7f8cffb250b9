S15: release 1.1, the four revisions from one make signoff
==========================================================

S15 is ``make signoff SIGNOFF_ARGS=--record`` from a clean checkout of
commit a64efb4, with an empty HOME and ``../shared`` beside it, on a
15-core machine. It rebuilt the base, then ran one pipeline a revision in a
single make: the base's own checks, sign-off and views; the timing ECO round
E3 at 1.2355 GHz; revision B at 1.188 GHz (round B2); and revision B at
1.2355 GHz (round BE1, the functional change followed by round 1). The three
rounds took turns, because each detailed route peaks at 21 to 23 GB. It
started at 00:47 and its last pipeline ended at 04:29.

Two earlier starts of the same run were stopped by hand after the base's
synthesis and placement: the first when round B1 showed the setup miss of
the launch loop, the second when B1's sign-off showed the frozen table's
exceptions by leaf net (both in the revision B record). Neither reached a
round.

Time line
---------

==============================  ==========  ======================================
Step                            Minutes     Ends
==============================  ==========  ======================================
Base: synthesis to placement    8           ``synth``, ``floorplan``, ``place``
Base: clock tree, route         38          0 router violations
Base: post-route stage, final   34          02:04
E3 round (with its final)       33          02:40
B2 round                        33          03:13
BE1 round                       40          03:53
Last sign-off and views         36          04:29
==============================  ==========  ======================================

The base's own checks, sign-off and views ran beside E3's round, and each
later pipeline's beside the next round.

Results
-------

===========  ===========  =========================================  ======================
Revision     Period       ``make signoff`` (S15)                     ``signoff run --release``
===========  ===========  =========================================  ======================
base         841.75 ps    SIGNOFF PASS, 28 checks                    SIGNOFF PASS, 29 checks
ECO (E3)     809.39 ps    SIGNOFF PASS, 29 checks                    SIGNOFF PASS, 30 checks
B (B2)       841.75 ps    SIGNOFF PASS, 29 checks                    SIGNOFF PASS, 30 checks
B at ECO     809.39 ps    SIGNOFF PASS, 29 checks                                   SIGNOFF PASS, 30 checks
(BE1)
===========  ===========  =========================================  ======================

Own checks failed: none, on any revision. The base's ``final.def`` and
``final.v`` have the same SHA-256 as a rebuild of the same flow in this
checkout's build folder earlier in the day (d2ff718b and adcf42a5), and
every base and E3 figure equals S14's and E2's.

===================================  =========  =========  =========  =========
Figure                               Base       E3         B2         BE1
===================================  =========  =========  =========  =========
Setup at SS (ps)                     +35.6      +7.6       +35.6      +7.6
Hold at FF / SS (ps)                 +8.6       +8.6       +8.5       +8.4
                                     / +14.7    / +14.7    / +14.5    / +14.3
Port skew at SS (ps)                 27.4       27.2       27.2       27.3
Clock-pin slew at TT (ps)            52.6       52.6       52.9       52.8
Power (mW)                           143.3      147.0      143.3      147.0
IR drop VDD / VSS                    2.00% /    2.05% /    2.00% /    2.05% /
                                     2.09%      2.13%      2.09%      2.13%
Cells added / removed / resized      --         0/0/7      60/13/0    60/13/7
Touch (``eco_touch``)                --         0.01%      0.13%      0.14%
SLVT share                           13.3%      13.3%      13.2%      13.2%
Hold buffers                         1,521      1,521      1,522      1,522
Scan chain lengths                   979 to     as base    chain 3    chain 3
                                     980, 144              986        986
Control mutants caught               20 of 20   20 of 20   19 of 20   19 of 20
===================================  =========  =========  =========  =========

``--record`` added the rows of ``hyrrokkin_mc_b`` and ``hyrrokkin_mc_b_eco``
to ``runs/signoff.csv`` and left the others as they were. The ``--release``
runs ran in S15's checkout, each with its own output folder, after its
revision's pipeline.

Tool lines of the rounds
------------------------

E3 repeated E2: ``RSZ-0094`` five endpoints inside the 10 ps margin,
``RSZ-0051`` eight resize moves (five up, three threshold swaps),
``RSZ-0062`` for the margin not reached, setup +4.2 to +7.6 ps. BE1's
round 1 gave the same lines after revision B's edit:

::

   revision B: 59 cells added (12 flops), 6 flops removed, 7 gates swept
   [INFO RSZ-0094] Found 5 endpoints with setup violations.
   [INFO RSZ-0051] Resized 8 instances: 5 up, 0 up match, 0 down, 3 VT
   [WARNING RSZ-0062] Unable to repair all setup violations.
   [INFO RSZ-0032] Inserted 1 hold buffers.
   setup_wns_slow_after 7.6
   hold_wns_fast_after 8.7

B2's lines and the changed leaves of both revision B rounds are in the
revision B record.
