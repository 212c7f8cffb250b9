S20: the six revisions on the current RTL
=========================================

S20 builds and signs off the six revisions on the RTL with the window write
register (commit e4648ed), with the base's core size fixed at 1.0's and
clock-gate copies bounded to 30 um each way (commit a40252a), which S19 had
tried only through the clock tree. Every run named here started from a
clean checkout with no HOME.

First run, 1d0dd7b
------------------

``make signoff SIGNOFF_ARGS=--record`` in a clean checkout of 1d0dd7b,
started at 17:18 UTC. Commit 1d0dd7b emptied ``signoff/pending``, which is
no stage's input. A clean-clone CI run of the same commit passed in 12 min
32 s beside it.

Revision C and C at ECO
~~~~~~~~~~~~~~~~~~~~~~~

================  ==========  ==========  ============  ===============
C stage           Setup SS    At 809.39   Hold FF       Time
================  ==========  ==========  ============  ===============
Clock tree        +26.1 ps    -1.6 ps     +4.1 ps       221 s
Global route      +25.8 ps    --          +7.9 ps       0 overflow
Detailed route    --          --          --            1,836 s, 0 viol.
Post-route        +33.9 ps    --          +7.4 ps       3,127 s
C's round         --          +10.3 ps    +10.2 ps      3,259 s
================  ==========  ==========  ============  ===============

The tree figures differ from S19's (+26.7 ps, +1.4 ps at FF): the bound on
gate copies changes C's tree as well as the base's. The stage times include
waits on the route lock.

===================================  ==================  ==================  ==================
signoff, S20 (1d0dd7b)               C                   C at ECO            C in S19
===================================  ==================  ==================  ==================
Verdict                              PASS, 28            PASS, 29            PASS, 28 / 29
Setup at SS                          +34.2 ps            +10.3 ps            +30.8 / +10.1 ps
Hold at FF / SS                      +7.4 / +31.6 ps     +10.2 / +31.6 ps    +3.6 / +5.3 ps
Port skew, worst corner              35.0 ps             35.0 ps             29.2 / 29.7 ps
Clock-pin slew at TT                 41.6 ps             41.6 ps             48.9 ps
Drop, VDD / VSS                      2.01 / 2.11%        2.05 / 2.16%        2.01 / 2.11%
Power                                143.7 mW            147.4 mW            143.6 / 147.4 mW
Placed instances, utilization        55,344, 63.8%       55,346, 63.8%       55,273, 63.8%
Die                                  22,338 um2          22,338 um2          22,338 um2
SLVT share (floorplan check)         12.4%               12.4%               12.4%
Hold buffers                         1,570               1,572               1,518
Touch                                --                  14 (0.03%)          7 (0.01%)
Mutants, all and control             30/30, 19/20        30/30, 19/20        --
Coverage, lines and branches         100%, 100%          100%, 100%          --
===================================  ==================  ==================  ==================

C's round resized 12 cells and added 2 hold buffers (``eco_touch``: 14 of
55,362, 0.03%; signoff's touch goal 0.025%), and the grid (48,949 supply
shapes) is unchanged. Own checks failed on neither: floorplan check, scan
shift (9 chains, 1,809 bits), reset simulation, hold buffers, worst paths at
SS and FF, ``eco_touch`` and ``grid_unchanged``. Views of both were written
and read back by make.

.. figure:: images/revision_c_s20_layout.png
   :width: 100%

   Revision C's routed layout from this run, drawn by ``flow/image.py`` from
   its ``final.def`` by ``make`` in the checkout of 1d0dd7b.

The base
~~~~~~~~

The base's route waited 1,643 s for the lock behind C's. It routed clean,
and read SIGNOFF FAIL with 27 checks passing: 1.0's outline (28,018 um2)
and 56.8 ps of clock-pin slew at TT now pass, and slack fails on one hold
endpoint at FF, -0.7 ps from ``scan_in[0]`` to the SI pin of
``g_reference[1].u_window.write_odd[39]``, the head of scan chain 0 and one
of the window write registers. Its other figures: setup +36.4 ps, hold
+13.2 ps at SS, port skew 40.2 ps (at most 42.1), drop 2.00% on VDD and
2.10% on VSS, 144.2 mW, 55,207 instances at 50.6%, SLVT 13.9%, 1,583 hold
buffers.

The post-route stage's ``repair_timing -hold`` had left that endpoint at
-0.1 ps (RSZ-0064), and the ECO round's repair, which had started on this
base, inserted nothing on it either. The path has 229 ps of setup slack
at SS. A probe on the base's routed database, in a build folder of its own,
ran the stage's repair and then ``repair_timing -hold
-allow_setup_violations``: that put one HB4 on the path (+60.3 ps at FF on
placement parasitics) and left the worst setup slack at +37.3 ps. Commit
c11e643 adds that second pass to the post-route stage, timing round 1 and
revision B's round, run only for endpoints still under the margin. The
ECO round of 1d0dd7b was stopped in its wait for the route lock, and the
revision B rounds, which follow it, had not started.

Revision C's post-route stage ended its first hold pass at +10.013 ps,
above the 10 ps margin, so the second pass finds nothing to do there, and C's round does
not call it. C and C at ECO were not rebuilt at c11e643; their verdicts are
those of 1d0dd7b.

Second run, c11e643
-------------------

``make -k -j 4 release-base release-eco release-b release-b-eco
SIGNOFF_ARGS=--record`` in a clean checkout of c11e643, started at 19:50
UTC, into which the base's build folder of the first run was copied. Every
stage is keyed on the content of its inputs, and c11e643 changes none of
the inputs of synthesis, floorplan, placement, clock tree or detailed
route, so make reused those and ran the base's post-route stage and
everything after it again.

The base
~~~~~~~~

================  ==========  ==========  ============  ===============
Base stage        Setup SS    At 809.39   Hold FF       Time
================  ==========  ==========  ============  ===============
Clock tree        +21.9 ps    -9.4 ps     -3.5 ps       210 s (run 1)
Global route      +23.8 ps    --          +10.0 ps      0 overflow
Detailed route    --          --          --            3,294 s, 0 viol.
Routed, RC        +37.3 ps    --          -0.9 ps       --
Post-route        +36.4 ps    --          +10.0 ps      1,850 s
ECO round (E)     --          +10.9 ps    +10.1 ps      1,766 s
================  ==========  ==========  ============  ===============

The detailed route's time includes 1,643 s of waiting for the lock. The
post-route stage's first hold pass inserted 50 buffers and left
``g_reference[1].u_window.write_odd[39]/SI`` at -0.1 ps (RSZ-0064); the
second pass took that endpoint alone and put one HB4 on it (worst hold
slack +10.1 ps on its estimate), and the stage's figures after the route read +10.0 ps at
FF with no failing endpoint. The ECO round resized two cells and needed no
hold buffer.

===================================  ==================  ==================  ==================
signoff, S20 (c11e643)               Base                ECO (E)             Base in S19
===================================  ==================  ==================  ==================
Verdict                              PASS, 28            PASS, 29            OPEN, 26 pass
Setup at SS                          +36.4 ps            +10.9 ps            +38.0 ps
Hold at FF / SS                      +10.0 / +28.1 ps    +10.1 / +28.1 ps    +7.6 / +19.1 ps
Port skew, worst corner              40.2 ps (42.1)      40.1 ps (40.5)      31.2 ps
Clock-pin slew at TT                 56.8 ps             56.8 ps             65.5 ps
Drop, VDD / VSS                      2.00 / 2.10%        2.05 / 2.14%        2.08 / 2.12%
Power                                144.2 mW            147.9 mW            144.1 mW
Placed instances, utilization        55,208, 50.6%       55,208, 50.6%       55,161, 50.1%
Die                                  28,018 um2          28,018 um2          28,247 um2
SLVT share (floorplan check)         13.9%               13.9%               14.4%
Hold buffers                         1,584               1,584               1,503
Touch                                --                  2 (0.00%)           --
Mutants, all and control             30/30, 20/20        30/30, 20/20        30/30, 20/20
Coverage, lines and branches         100%, 100%          100%, 100%          --
===================================  ==================  ==================  ==================

The die goal (1.0's outline) and the clock-pin slew, open in S19, pass.
The worst clock-pin slew and the worst port skew are both at
``u_fifo.level[1]``, whose clock arrives 40 ps after the mean of the port
registers at SS; against the ECO period's bar of 40.5 ps that leaves
0.4 ps. Own checks failed on neither: floorplan check, scan shift (9
chains, 1,809 bits), reset simulation (base), hold buffers, and on the
round ``eco_touch`` (2 of 55,226) and ``grid_unchanged`` (66,633
supply shapes equal). Views of both were written and read back by make.

Revision B
~~~~~~~~~~

Revision B's round (``eco/revision_b_base.tcl`` on the base's final
database) read SIGNOFF PASS with 29 checks: setup +36.7 ps, hold +10.1 ps
at FF and +28.1 ps at SS, port skew 40.0 ps, clock-pin slew 56.8 ps, drop
2.00% on VDD and 2.10% on VSS, 144.2 mW, 55,254 instances at 50.6%.
equiv proved 8,263 register next states and 98 outputs equal to the
patched RTL's synthesis, and rtl 8,735 next states and 98 outputs equal to
revision B's RTL; mutants 30 of 30 and 19 of 20 (control survivor 92, as
before), coverage 100% of lines and branches. The round added 60 cells and
removed 14 (``eco_touch``: 74 of 55,226, 0.13%), the grid is unchanged
(66,633 supply shapes), and its own checks failed on none: floorplan check
(SLVT 13.9%), scan shift (9 chains, 1,809 bits, chain 3 at 1,018 flops),
hold buffers (1,585). The round's hold repair took one endpoint up to the
margin and left none under it, so the second pass did not run.

Revision B at ECO
~~~~~~~~~~~~~~~~~

Revision B at ECO (``eco/revision_b_eco.tcl``: revision B's change and
round 1 on the base's final database) read SIGNOFF PASS with 29 checks:
setup +10.9 ps at 809.39 ps, hold +10.1 ps at FF and +28.1 ps at SS, port
skew 40.1 ps (at most 40.5), clock-pin slew 56.8 ps, drop 2.05% on VDD and
2.14% on VSS, 148.0 mW, 55,254 instances at 50.6%. equiv and rtl proved
the same counts as on revision B; mutants 30 of 30 and 19 of 20, coverage
100% of lines and branches. The round added B's 60 cells, removed its 14
and resized 2 (``eco_touch``: 76 of 55,226, 0.14%; signoff's touch goal
0.138%), the grid is unchanged, and its own checks failed on none.

Time line and memory
--------------------

================================  ==============================================
Step                              Time (UTC)
================================  ==============================================
First run (1d0dd7b)               17:18 to 20:15 (2 h 57 min): C's flow, the
                                  base's flow, C's round; the base's sign-off
                                  ended at 19:47 in SIGNOFF FAIL
ECO round of 1d0dd7b stopped      19:40, waiting for the route lock
Second run (c11e643)              19:50 to 22:16 (2 h 26 min): the base's
                                  post-route stage and on, E, B and B at ECO
Base, E, B and B at ECO verdicts  20:51, 21:24, 21:45, 22:16
================================  ==============================================

A sampler of used memory every 30 s, from 17:31 to the end of both runs,
read at most 38.7 GB of 47 (20:59, while revision B's round and the ECO
revision's views and sign-off ran).

Worst setup paths
-----------------

``scripts/worst_paths.tcl`` at SS on each final database of the second
run (five paths each, by hand in that checkout, with each revision's
period and functional SDC):

=============  ========  ==============================================
Revision       Slack     Worst paths, in order
=============  ========  ==============================================
Base           +36.4 ps  position step, then F1 filter at +40.6 to +44.7
ECO (E)        +10.9 ps  F1 filter, F1, position step at +12.7, F1, F1
B              +36.7 ps  position step, then F1 filter at +40.6 to +44.1
B at ECO       +10.9 ps  F1 filter, F1, position step at +12.4, F1, F1
=============  ========  ==============================================

The position step runs from ``u_sequencer.pixel[1]`` to
``g_position[1].u_prev_position.axis_step[1].column_step[0]``, the F1
filter paths from the tap fractions to ``row_value_f1``. No hold paths
were read with the script in S20.
