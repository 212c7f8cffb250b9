Release run S14 and ECO round E2
================================

S14 is ``make signoff SIGNOFF_ARGS=--record`` from a clean checkout of
5c60274, with an empty HOME, on eight threads. It built the base revision,
ran the project's own checks and the base's ``signoff run``, built the ECO
revision from the base's final database (round E2, ``eco/round1.tcl``
through the post-route stage), ran the ECO's own checks and its ``signoff
run``, and wrote the hand-off views of both revisions. It ended with exit
status 0 after 125 minutes:

.. code-block:: text

   SIGNOFF PASS hyrrokkin_mc: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record
   SIGNOFF PASS hyrrokkin_mc_eco: 29 passed; not applicable: antenna, rebuilt, levels, faults, record
   own checks and sign-off failed: none

=====================================  ==========  ==============================
Step                                   Time        Ended
=====================================  ==========  ==============================
base flow to GDS                       66 min      synth 88 s, floorplan 42 s,
                                                   place 237 s, cts 232 s,
                                                   route 1,641 s, post-route
                                                   1,667 s, final 81 s
own checks on the routed base          2 min       floorplan, scan shift, reset
base ``signoff run``                   10 min      SIGNOFF PASS
ECO round E2 (post-route stage)        28 min      1,657 s
ECO final, GDS, own checks, scan       3 min
ECO ``signoff run``                    10 min      SIGNOFF PASS
views of both revisions                6 min       base 168 s in six sessions
=====================================  ==========  ==============================

Reproducibility
---------------

The flow files are unchanged from S13's checkout (20cae54); the commits
between changed the Makefile's view and ECO targets, the ECO configuration
and documents. S14's base ``final.def`` and ``final.v`` are byte for byte
those of S13, and E2's ``final.def`` is byte for byte E1's, so every figure
of S13 and E1 stands for S14 and E2. ``--record`` wrote ``runs/signoff.csv``
with no change.

The ECO's final stage ran once (its log and its done record are written at
14:51 and the ``eco-views`` target at 15:03 to 15:09 left them alone). The
second run of that stage seen in S13 came from the first ``eco-views``
target, which called make with the ECO's build folder as ``BUILD_DIR``, so
that the round's key was computed against that folder's own base keys; the
target no longer calls make.

The base revision
-----------------

.. code-block:: text

   check_floorplan: clean (build/hyrrokkin_mc/final.odb)
   SLVT 7207 of 54365 logic cells, 13.3% (allowed 25%)
   scan_shift: PASS, 9 chains, 1809 bits shifted through
   reset_xcheck: PASS, 6 control outputs known after reset
   drop/VDD  pass  2.0027 % (at most 3), 14 mV at g_reference[0].u_window.bank_pair[2].u_bank_odd.u_macro (36.02, 52.704)
   drop/VSS  pass  2.0891 % (at most 3), 14.6 mV at g_reference[1].u_window.bank_pair[1].u_bank_even.u_macro (97.82, 18.72)

==================================  ==============
Figure (signoff unless named)       S14
==================================  ==============
Setup at SS                         +35.6 ps
Hold at FF, at SS                   +8.6 ps, +14.7 ps
Port skew, core                     27.4 ps
Clock-pin slew at TT                52.6 ps
Register mean, core, SS/TT/FF       281/218/183 ps
Power (workload), macros            143.3 mW, 114.2 mW
Drop, VDD and VSS                   2.00%, 2.09%
Die                                 28,018 um2
Utilization                         50.3%
Router violations, drc              0, 0
Hold buffers (scripts)              1,521 (214 on shift paths)
At 809.39 ps (flow's extraction)    +4.2 ps, 0 failing endpoints
==================================  ==============

ECO round E2 at 1.2355 GHz
--------------------------

The round reads the base's final database, times it at 809.39 ps on the
post-route stage's own extraction at both corners, holds every clock net and
clock driver, and repairs setup with a 10 ps margin by sizing and Vt swaps
only, then hold with a 10 ps margin. The base met the ECO period on that
extraction by +4.2 ps, so the margin found five endpoints to work on. The
tool's own lines:

.. code-block:: text

   [INFO RSZ-0094] Found 5 endpoints with setup violations.
   [INFO RSZ-0051] Resized 8 instances: 5 up, 0 up match, 0 down, 3 VT
   [WARNING RSZ-0062] Unable to repair all setup violations.
   [WARNING RSZ-0064] Unable to repair all hold checks within margin.

The warnings are about the 10 ps margins: setup ended at +7.6 ps and hold at
+8.7 ps on that extraction, with no failing endpoint. Eight resize moves left
seven instances with a different master, against the base database:

==================  ======================================================
Kind                Instances
==================  ======================================================
Vt swap only        3: XNOR2x2 R to SL, two AO21x1 R to SL
size up only        3: BUFx2 to BUFx3, BUFx4f to BUFx6f (moved one row on
                    legalization), BUFx3 to BUFx6f, all SL
size up and Vt      1: AO21x1 SL to AO21x2 L
added, removed      0
==================  ======================================================

The stage rerouted 20 nets of its own count (signoff's frozen check counts
35 rerouted nets, 7 resized cells and 1 moved) in one bounded detailed-route
pass with 0 violations, and refilled the rows around the changed cells.

.. code-block:: text

   touched 7 of 55475, 0.01% (limit 4%)
   grid_unchanged: pass, 66633 supply shapes equal
   SLVT 7209 of 54365 logic cells, 13.3% (allowed 25%)
   scan_shift: PASS, 9 chains, 1809 bits shifted through
   frozen: pins, pin_order, outline, logic, clock_tree, layer/M8, layer/V8, layer/M9: 0 changes
   drop/VDD  pass  2.0466 % (at most 3), 14.3 mV at g_reference[0].u_window.bank_pair[2].u_bank_odd.u_macro (36.02, 52.704)
   drop/VSS  pass  2.1349 % (at most 3), 14.9 mV at g_reference[1].u_window.bank_pair[1].u_bank_even.u_macro (97.82, 18.72)

=================================  ====================  ====================
Figure                             Base at 809.39 ps     E2
=================================  ====================  ====================
Setup at SS (flow's extraction)    +4.2 ps               +7.6 ps
Hold at FF (flow's extraction)     +8.8 ps               +8.7 ps
Setup at SS (signoff)              --                    +7.6 ps
Hold at FF, at SS (signoff)        --                    +8.6 ps, +14.7 ps
Port skew, core (signoff)          27.4 ps (base)        27.2 ps
Clock-pin slew at TT (signoff)     52.6 ps (base)        52.6 ps
Touched instances                  --                    7 of 55,475 (0.01%)
SLVT share                         13.3% (7,207)         13.3% (7,209)
Power (workload at the period)     143.3 mW (base)       147.0 mW
Drop, VDD and VSS                  2.00%, 2.09% (base)   2.05%, 2.13%
=================================  ====================  ====================

The base at 809.39 ps was not run through signoff, so its signoff column is
empty; its power and drop are at the base period.

Hand-off views
--------------

Both revisions' views were written by make in S14 from their final
databases: the LEF abstract, Liberty at SS, TT and FF (one OpenROAD session
a corner, from the functional SDC without input drivers), the netlist, the
SPEF under each corner's name, the SDC of both modes and the GDS. They are
in ``build/hyrrokkin_mc/views/`` and ``build/hyrrokkin_mc_eco/views/``.

The abstract is the same file in both revisions, and S14's base abstract
and clock reports equal S13's.

Release runs
------------

``signoff run --release`` on both configurations in S14's checkout, each
with its own ``--out``, after ``make signoff`` had ended:

.. code-block:: text

   PASS  record       18 of 18 items passed, 0 s
   SIGNOFF PASS hyrrokkin_mc: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
   PASS  frozen       8 of 8 items passed, 192 s
   PASS  record       19 of 19 items passed, 0 s
   SIGNOFF PASS hyrrokkin_mc_eco: 30 passed; not applicable: antenna, rebuilt, levels, faults

Release 1.0 is commit 5c60274, the commit that S14 built.
