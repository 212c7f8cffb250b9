Closure of the base revision, S11 to S13
=========================================

S11, S12 and S13 are ``make signoff`` from clean checkouts (of 1cb828c,
08b408e and 20cae54) on eight threads: synthesis, floorplan, scan,
placement, the trees, global and detailed routing, the post-route stage
(from S12 on), the GDS, the project's own checks on the routed design and
the whole ``signoff run`` in both modes at both corners. The experiments X1
to X4 rebuilt only the clock tree on S11's or S12's placed database.

Hold buffers
------------

S10 carried about 11,800 hold buffers. We split them by the pin that each
one delays (``scripts/hold_buffers.tcl``) on the databases of the earlier
tree experiments, and found three causes.

* Every hold buffer was a BUFx2_ASAP7_75t_R. Repair takes its hold cells
  from the least leaky threshold only, and we had freed the HB delay cells
  of LVT alone, so they were never offered. With the HB cells of every
  threshold freed, repair uses HB4xp67_ASAP7_75t_R, about four times the
  delay of a BUFx2 at the fast corner.
* Shift paths (2,265 to 2,943 buffers) ran between chain neighbours on
  different leaf nets. Once the tree exists, each chain is now reordered
  by fast-corner clock arrival, in 6 ps bins from the latest to the
  earliest, with each leaf net's flops together. Membership, the
  synchronizer pairs and the chain ends stay as stitched at placement.
* Window write data (about 1,500 buffers) met macros clocked with the
  registers, which hold their inputs for 50 ps. Each macro clock is now
  moved up the tree until it leads the register mean by 60 ps at the slow
  corner.

The global-route repair of S11 kept a 20 ps hold margin and put in 4,033
more buffers, 3,457 of them on shift paths, where 10 ps were enough. From
S12 on, global route keeps the tree's 10 ps, and the post-route stage
repairs what the routed clock moves on extracted parasitics.

=====================  ======  ======  =====  =====  =====  =====  ======
Database               All     Shift   Flop   Macro  Logic  Mixed  Cell
=====================  ======  ======  =====  =====  =====  =====  ======
31d14ba tree (exp.)    6,001   2,639   3,072 with the rest         BUFx2
S11 tree               1,484   145     771    449    62     57     HB4
S11 global route       5,517   3,602   881    469    121    444    HB4
S12 routed             1,515   199     957    153    70     136    HB4
=====================  ======  ======  =====  =====  =====  =====  ======

S8 had about 3,900 and S10 about 11,800. S12's post-route stage added 41
more. S12's detailed route took seven passes (10,244, 1,752, 1,449, 30, 6, 6
and 0 violations), against 53 in S10.

Insertion delay
---------------

The root buffers were placed at their pins, but the repair at the tree
moved them to the core's centre, so the ``core_clk`` port's own weak driver
(a BUFx2 in the SDC) took a 100 um wire: 132 ps and 212 ps of slew at the
slow corner, ahead of every register. They are now legalized at their pins
and locked. The register mean at the slow corner fell from 362 ps to 300 ps
at the tree and was 277 ps at S12's sign-off (215 ps at TT, 181 ps at FF).

Where the insertion goes, from the flow's report on S12's final database
and its extracted parasitics at the slow corner, for a free register at the
median arrival (254 ps) and a gated one (275 ps):

=====================================  ===================  ===================
Stage                                  Free register (ps)   Gated register (ps)
=====================================  ===================  ===================
port driver and pin wire               6                    9
root BUFx16f at the pin                22                   25
junction of the register tree          60                   --
H-tree levels                          5 x 23 to 29 (134)   3 levels, 78 + 36 + 35
leaf BUFx12                            32                   53
gate copy ICGx5                        --                   37
=====================================  ===================  ===================

The builder makes one tree for the registers and one for the gate copies
and joins them under the root with a buffer of its own (the 60 ps junction),
which balances the gate tree's extra leaf and gate delay. The first gate-tree
level carries the window gates that were moved up for the macros' lead
(12 loads, 54 fF), hence its 78 ps.

The H-tree levels take 23 to 37 ps each over the core's 206 x 129 um. We
tried a 40 um cluster diameter (X2) and ``-balance_levels``
(X3): both gave exactly S11's tree (275 to 344 ps at the slow corner, about
1,480 hold buffers), so these options change nothing here. Moving late leaves up the tree (X1) loaded
the trunk nets and widened the spread to 273 to 442 ps, so that was dropped.

Clocks
------

S8 failed port skew (70.4 ps against 42.1 ps) and clock-pin slew (77.5 ps at
TT against 60 ps), both from gate copies lifted onto trunk nets. With the
copies on their leaf nets (31d14ba) and the changes above, S12's sign-off
gives:

.. code-block:: text

   port_skew/func/SS/core  pass  0.02873 ns (at most 0.042087), u_config.captured[34]$_DFF_P_/CLK at 0.3062, mean 0.2775; 0 of 388 port registers over
   slew/func/TT            pass  52.967 ps (at most 60), g_position[0].u_prev_position.axis_step[1].column_step[0]$_DFF_P_/CLK; 0 of 7978 pins over

The port skew of 28.7 ps is also within the 40.4 ps that the ECO period
allows, since the tree is frozen for the ECO revision.

IR drop
-------

On S8's grid the window macros dropped 3.20% (VDD) and 3.15% (VSS). The
macros' supply comes up through M5 and M6 straps (5.4 um pitch), and the
next M7 strap, which joins M6 to the M8 and M9 straps, was up to 10.8 um
away along a 0.288 um M6 strap. The M7 straps now repeat every 10.8 um
instead of 21.6 um, one pair under each M9 pair and one midway, which takes
a second M7 track pair in every 21.6 um from signals. S12's sign-off:

.. code-block:: text

   drop/VDD  pass  2.0027 % (at most 3), 14 mV at g_reference[0].u_window.bank_pair[2].u_bank_odd.u_macro (36.02, 52.704)
   drop/VSS  pass  2.0891 % (at most 3), 14.6 mV at g_reference[1].u_window.bank_pair[1].u_bank_even.u_macro (97.82, 18.72)

for 143.3 mW on the workload run. At 1.2355 GHz the macro clock power and
the logic's switching scale with frequency, about 4% more current, which we
estimate at 2.2% of drop on each rail.

Detailed routing
----------------

The router now stops after 30 passes and its remaining violations are
listed by rule, layer and place in the route log. S10's stall came with
11,800 hold buffers, and none of the later runs came near the bound: S12
took seven passes, and its post-route stage six.

Post-route stage
----------------

``flow/post_route.tcl`` runs between route and final. It takes the fillers
out, extracts the routed database in a child session, repairs setup, hold
and slew on those parasitics at both corners, legalizes only new and
resized cells (every other cell is held FIRM), destroys the wires of the
nets whose pins were added, removed or moved, routes them again
incrementally with a bounded detailed route, puts the fillers back, and
extracts the result again for its figures. A net that the router reports
without pin access (DRT-1231) loses its wires too, and the route runs again.

The earlier attempt (d6c7f20) extracted the database in the session that
then routed it. Extraction rewrites every signal wire and drops the router's
patches (102,009 on S8's base), and the router then found 1.5 million
violations. On a 20 x 20 um box of S8's base, ``drt::check_drc`` found 13
markers as routed and 29,366 after extraction.

On S8's routed base the stage took hold at the fast corner from -9.1 ps (57
endpoints) to -0.1 ps with 470 added cells (0.72%) and 939 nets routed
again, clean after six router passes in 34 minutes on four threads. In S12:

=========================  ========  ========
Figure (extracted)         Before    After
=========================  ========  ========
Setup WNS at SS            +26.2 ps  +33.4 ps
Hold WNS at FF             +0.6 ps   +1.0 ps
Slew violations            5         0
Cells added, resized                 42, 1
Nets routed again                    88
Router passes                        116, 29, 29, 1, 1, 0
=========================  ========  ========

Rebuilds
--------

Every stage of the Makefile is now keyed on the content of its inputs. A key
file holds the hash of each input file, of the settings (period, tool
versions, thread counts) and of the previous stage's key, and a stage's
outputs depend on that key alone. A key equal to the stage's last finished
run is dated 1970, so a build folder restored under a new checkout reuses
every stage whose inputs are unchanged, and a changed input redoes its
stage and every later one. This was tried with synthesis, floorplan and
placement runs: touching every source file or copying the build folder with
new dates redid nothing, a comment added to ``flow/floorplan.tcl`` redid
floorplan and placement only, a new ``CORE_PERIOD`` redid everything from
synthesis, and a floorplan that failed after writing its database left no
finished record, so the stage ran again.

S11 and S12
-----------

S11 was killed by the kernel for memory in its detailed route (pass 2 at
1,527 violations), while S12's route and another router session ran beside
it. Its tree and global-route figures above stand.

S12 ended in SIGNOFF FAIL with 24 checks passing, among them slack for
setup (+33.4 ps at SS), clocks, electrical, ir, drc, lvs and routing. The
electrical, clocks and ir items failed only because their pending rows no
longer matched a failure. The one miss was hold at SS in both modes:

.. code-block:: text

   fail hold/func/SS: -5.2e-05 ns (at least 0), scan_in[5] to u_setup.step[2]$_SDFFE_PN0P_/SI; 1 of 17429 endpoints miss

The reordered chains started at their latest clock bin, so every scan
input met a register about 50 ps after the register mean that its port
budget counts from. From 20cae54 each chain starts at the bin of the mean,
runs down to the earliest, and then takes the later bins from the latest
down. Each chain then has one hop from an early to a late register, which
the tree's hold repair buffers.

S13: the base signed off
------------------------

S13 is ``make signoff`` from a clean checkout of 20cae54. Its flow took 75
minutes (route 30, post-route 31), and the base's ``signoff run`` 10.

.. code-block:: text

   SIGNOFF PASS hyrrokkin_mc: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record
   check_floorplan: clean (build/hyrrokkin_mc/final.odb)
   scan_shift: PASS, 9 chains, 1809 bits shifted through
   reset_xcheck: PASS, 6 control outputs known after reset

==============================  ===============  ===============
Figure                          S12              S13
==============================  ===============  ===============
Setup at SS (signoff)           +33.4 ps         +35.6 ps
Hold at FF (signoff)            +1.1 ps          +8.6 ps
Hold at SS (signoff)            -0.05 ps         +14.7 ps
Port skew, core, SS             28.7 ps          27.4 ps
Clock-pin slew at TT            53.0 ps          52.6 ps
Register mean, core, SS/TT/FF   277/215/181 ps   281/218/183 ps
Clock skew (signoff)            53.2 ps          56.8 ps
hclk mean, SS/TT/FF             107/80/65 ps     107/80/65 ps
Drop, VDD and VSS               2.00%, 2.09%     2.00%, 2.09%
Power (workload)                143.3 mW         143.3 mW
Hold buffers                    1,556            1,521 (214 shift)
Router passes                   7                8
Post-route cells added          42               53
At 809.39 ps (flow's RCX)       +2.0 ps          +4.2 ps
SLVT share                      --               13.3%
==============================  ===============  ===============

The chains now start at the mean bin, so each has one hop from its earliest
to its latest registers (``cts_chains.txt`` counts one or two hops to a later
bin a chain, against 16 to 148 before the reorder), and the tree's repair
buffered those.

ECO round E1 at 1.2355 GHz
--------------------------

The same ``make signoff`` built the ECO revision from S13's final database:
``eco/round1.tcl`` through the post-route stage at 809.39 ps, with every
clock net and clock driver held. On the flow's own extraction the base
already met the ECO period by +4.2 ps, so the round only resized seven
cells and routed their nets again.

.. code-block:: text

   touched 7 of 55475, 0.01% (limit 4%)
   grid_unchanged: pass, 66633 supply shapes equal
   SLVT 7209 of 54365 logic cells, 13.3% (allowed 25%)
   SIGNOFF FAIL hyrrokkin_mc_eco (not signed off): 27 passed; failed: power, ir  (in make signoff)

======================  ============  ============
Figure                  Base at ECO   E1
======================  ============  ============
Setup at SS (signoff)   --            +7.6 ps
Setup at SS (flow RCX)  +4.2 ps       +7.6 ps
Hold at FF (signoff)    --            +8.6 ps
Hold at SS (signoff)    --            +14.7 ps
Port skew, core, SS     --            27.2 ps
Cells resized, moved                  7, 1 (signoff's frozen figures)
frozen                                pins, pin order, outline, logic, clock tree, M8 to M9 unchanged
======================  ============  ============

Power and ir failed because the configuration ran the power workload at the
bench's default period while the ECO mode signs off at 809.39 ps:

.. code-block:: text

   fail period/core_clk: the workload test=workload,seed=1 runs core_clk at 0.842 ns, and the mode func signs it off at 0.80939 ns

The ECO configuration now passes the period to the bench
(``test=workload,seed=1 +period_ns=0.80939``). With it, a whole ``signoff
run`` of the ECO configuration on E1's database passed:

.. code-block:: text

   drop/VDD  pass  2.0466 % (at most 3), 14.3 mV at g_reference[0].u_window.bank_pair[2].u_bank_odd.u_macro (36.02, 52.704)
   drop/VSS  pass  2.1349 % (at most 3), 14.9 mV at g_reference[1].u_window.bank_pair[1].u_bank_even.u_macro (97.82, 18.72)
   SIGNOFF PASS hyrrokkin_mc_eco: 29 passed; not applicable: antenna, rebuilt, levels, faults, record

for 147.0 mW (116.8 mW in the macros) on the workload at 809.39 ps.

The first ``eco-views`` target called the views target with the ECO's build
folder, whose keys chain back to synthesis, so it began to rebuild the whole
flow there. It was stopped, and ``eco-views`` now writes the ECO revision's
views from its own final database in the same sessions as the base's.
The ECO's final stage also reran once on an unchanged database because its
key named a different round key than the one recorded; the cause was not
found.

Release runs
------------

``signoff run --release`` on both configurations, on S13's and E1's
databases, with the configurations of 434e040:

.. code-block:: text

   SIGNOFF PASS hyrrokkin_mc: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
   SIGNOFF PASS hyrrokkin_mc_eco: 30 passed; not applicable: antenna, rebuilt, levels, faults

A clean ``make signoff`` that builds both revisions with that ECO
configuration has not run yet.
