Revision C: the compact outline
===============================

Revision C is revision B's RTL implemented again in a die of at most
22,400 um2, against 1.0's 28,018 um2 (the specification, section Revision
C). It has its own synthesis, floorplan, grid, placement, clock tree and
routing (``flow/hyrrokkin_mc_c``, ``flow/revision_c.mk``), closed at
1.188 GHz by the flow and at 1.2355 GHz by ``eco/round1.tcl`` on its routed
database. This record holds the evidence that set the outline, the trials,
and the runs.

Routing room in 1.0
-------------------

Before the outline was chosen we read the 1.0 global route by region.
``scripts/congestion_regions.tcl`` loads the base's ``grt.odb`` from the
release 1.1 run S15 (the placement after the global-route repair), routes it
again with the route stage's layer adjustments, and reads the router's own
usage map per gcell (usage over capacity, gcells over macros left out). Each
figure is the region's mean and its worst 5.4 um tile. The channels are the
gaps between a window's bank columns, found from the banks' positions; a tap
select is the box of the middle 80% of that window's tap-select registers.

::

   region                     box (um)                  cells  M2     M3     M4     M5     M6     M7
   prev window channel 0      10.5,2.2 23.5,69.4        34     68/85  74/94  44/74  61/93  45/73  44/65
   prev window channel 1      40.2,2.2 53.2,69.4        36     70/87  78/94  48/77  67/91  60/80  52/72
   next window channel 0      80.7,2.2 93.6,69.4        34     63/77  63/77  41/63  48/82  44/71  35/50
   next window channel 1      110.4,2.2 123.3,69.4      36     73/85  77/92  51/75  66/87  61/76  42/60
   vector channel             151.4,2.2 160.1,44.2      32     62/68  72/79  38/45  46/54  41/57  33/37
   prev tap select            14.1,42.7 66.4,76.7       41     73/91  59/89  45/71  46/83  46/77  42/69
   next tap select            115.1,11.3 171.1,71.5     40     74/100 70/94  46/100 52/96  51/76  36/52
   strip above the macros     2.2,69.4 169.0,80.2       48     80/89  51/68  50/80  31/37  37/57  32/38
   north strip                2.2,120.4 207.9,131.2     2      54/68  35/60  27/36  30/67  33/33  28/35
   east of the macros         171.0,2.2 207.9,69.4      47     76/89  59/85  35/55  34/48  34/47  30/40
   whole core                 2.2,2.2 207.9,131.2       38     72/92  55/94  41/93  38/91  39/80  34/72

The window channels have the least headroom. Their cells sit at only 34 to
36% density, but the read buses of the banks fill M3 and M5 to 91-94% in
their worst tiles. The strip above the macros, which takes the logic that
shrinks, runs M2 at 80% on average and M4 to 80% in its worst tile, with
M5 to M7 well below half. The north strip holds 2% cells. So the outline
can shrink in height, where the logic above the macros and the empty north
strip are, but the channels must keep 1.0's widths, and with them the 1.0
macro row (166.8 um) sets the least core width.

The usage figures count tracks that supply wires and macro obstructions
block, so a region without cells does not read zero (the north strip's M2
at 54% is mostly its rails). They compare regions and placements, not
absolute room.

Static drop by region
---------------------

C's grid is frozen for its 1.2355 GHz round, so its strap pitch was set for
that clock at floorplan. We took 1.0's drop map at the 1.2355 GHz workload
from ``signoff run --only power,ir`` on the base's S15 database with the ECO
configuration's constraints and workload (the ECO revision differs from the
base by eight resized cells and one hold buffer), 147.0 mW in all, of which
116.8 mW in the macros. ``scripts/ir_regions.py`` sorts the supply pins of
that map by region (macro row top at 69.36 um, east end at 171 um):

==========================  =====  ===============  ===============
Region                      Net    Mean drop (%)    Worst drop (%)
==========================  =====  ===============  ===============
Window banks                VDD    0.92             2.05
                            VSS    0.96             2.13
Channels and gaps           VDD    0.74             1.96
                            VSS    0.80             1.95
Strip above the macros      VDD    0.32             0.93
                            VSS    0.41             0.89
Logic above the macros      VDD    0.12             0.57
                            VSS    0.14             0.63
East of the macros          VDD    0.20             0.73
                            VSS    0.24             0.70
==========================  =====  ===============  ===============

The drop is set by the window macros, 3 mW each at the bottom of the grid,
not by the logic. C keeps the macros' power and their place against the
south edge, and the M8 and M9 straps that feed them run the die's full
height at the same 21.6 um pitch, so we expect the windows at about 2.1 to
2.2%. The logic outside the macros carries about 1.5 times 1.0's power
density in C. Scaling its worst drop by that gives about 0.95% (0.63 x 1.5),
and 1.4% in the strip above the macros, both far inside 3%. So C keeps 1.0's
pitches on every layer (M5 and M6 at 5.4 um, M7 at 10.8 um, M8 and M9 at
21.6 um), and ``flow/hyrrokkin_mc_c/pdn.tcl`` says why.

Outline and arrangement trials
------------------------------

Each trial is C's synthesis through placement (and the clock tree where
given) in a folder of its own (``make c-trial TRIAL=name``, settings in
``flow/hyrrokkin_mc_c/trials``), then ``scripts/congestion_regions.tcl`` on
the placed database. The usage maps below are of that global route, all
layers together (``scripts/congestion_image.py``, dark blue empty to red
full), next to the placement drawn by ``flow/image.py``. Slack is the flow's
own at the slow corner: after placement with ideal clocks, and after the
clock tree's repair with propagated clocks.

=====  ====================================  ========  =========  =========  ========  ========
Trial  Outline and arrangement               Die um2   Placement  Tree       Channel   Global
                                                       WNS (ps)   WNS (ps)   cells     route
=====  ====================================  ========  =========  =========  ========  ========
CP1    183.708 x 114.48 um core, 1.0 row,    22,338    -63.9      -14.8      37-42%    23.2%,
       placer free in the channels                                                     0 ovfl
CP2    CP1 with channel cells capped         22,338    -239.0     --         16%       34.4%,
       (soft blockage, 40%)                                                            0 ovfl
CP3    CP2 with window gaps of 5.4 um        22,338    -226.4     stopped    14-18%    30.0%,
                                                                                       0 ovfl
CP4    181.44 x 106.92 um core (1.70:1),     20,664    -81.7      +4.9 (a)   18-19%    27.5%,
       capped as CP2                                                                   0 ovfl
CP5    CP1 with window gaps of 5.4 um        22,338    -46.2      -1.3 (a)   35-43%    23.4%,
                                                                                       0 ovfl
CP6    CP1 at placement density 0.80         22,338    -70.7      -17.0 (b)  41-48%    23.6%,
       (0.72 elsewhere)                                                                0 ovfl
=====  ====================================  ========  =========  =========  ========  ========

(a) the repair's own last line: the clock-tree stage of CP4 and CP5 stopped
in its reports after the repair, because the stage's script was edited
while they ran, and their trees were not kept. (b) with the gate tree
balance below. CP3 was stopped in its tree once CP2's placement was read.

Every trial routes globally without overflow, so no arrangement was ruled
out by the map alone. Capping the channels (CP2, CP3) pushed the window
address and position logic, which wants to sit at the banks' address pins,
out of the channels and into the strip above the macros and the north
strip (the north strip's M2 to M4 went from 71/48/38% to 87/65/58% on
average), and the position accumulator then missed by 239 ps. The placer's own choice of
about 40% channel density (CP1, a few points over 1.0's 34 to 36%) leaves
the channels' M3 and M5 where 1.0 had them (up to 93 to 95% in a tile), so
the cap bought nothing. Narrower window gaps (CP5) shortened the wires into
the output FIFO and gained 13 ps at the tree. A higher density (CP6) lost
time.

CP4 is the smallest outline we tried. The macro row and the pixel pin run
fix the core's width at 181.4 um at least, and at 106.92 um of height the
core reaches 1.70:1, the edge of the specification's about 1.6:1. Its global
route had no overflow and its tree repair ended at +4.9 ps, so the map does
not stop it. It was not routed, because only one outline could go through
detailed routing in this round, and C's goal outline was taken.

The arrangement that went on is CP1's with the gate tree balance (run CR1
below). CP5's narrower gaps were the better placement, but its tree was lost
to the script edit, and by the time it could have run again CR1 was routing.

.. figure:: images/revision_c_base_usage.png

   Release 1.0's global route (S15), all layers: the channels' lower halves
   carry the banks' read buses.

.. figure:: images/revision_c_cp1_place.png

   CP1 placement.

.. figure:: images/revision_c_cp1_usage.png

   CP1 global route.

.. figure:: images/revision_c_cp2_place.png

   CP2 placement: capped channels, logic pushed up and north.

.. figure:: images/revision_c_cp2_usage.png

   CP2 global route.

.. figure:: images/revision_c_cp3_place.png

   CP3 placement.

.. figure:: images/revision_c_cp3_usage.png

   CP3 global route.

.. figure:: images/revision_c_cp4_place.png

   CP4 placement, the smallest outline.

.. figure:: images/revision_c_cp4_usage.png

   CP4 global route.

.. figure:: images/revision_c_cp5_place.png

   CP5 placement, window gaps of 5.4 um.

.. figure:: images/revision_c_cp5_usage.png

   CP5 global route.

.. figure:: images/revision_c_cp6_place.png

   CP6 placement at density 0.80.

.. figure:: images/revision_c_cp6_usage.png

   CP6 global route.

CR1: C through the flow at 1.188 GHz
------------------------------------

CR1 is ``make revision-c`` in the working build folder with the flow of
commit 22fda0d (CP1's arrangement and the gate tree balance), followed by
``make release-c``: views, the project's own checks and
``signoff run signoff/hyrrokkin_mc_c.toml``. The base rebuild described
below ran beside it, and the two detailed routes took turns on the route
lock (CR1's first waited 862 s).

The tree's first run stopped at -14.8 ps on the blend's carry into the
output FIFO. The FIFO's entries are gated, and their copies hung close to
the root while the register tree's trunk had grown, so they captured 100 ps
after the blend launched instead of together with it. The gate tree balance
put one buffer ahead of the gate tree (gated mean 294.7 ps to 321.0 ps,
free mean 316.8 ps), and the tree's repair then reached +7.0 ps. A second
step that delayed each early gate copy on its own (19, then 9, then 2
copies) tightened the gated spread to 304 to 350 ps but left setup at
+6.6 ps, so it was not kept.

::

   gate tree balance: gated mean 294.7 ps, free mean 318.9 ps
   gate tree balance: clkbuf_0_core_clk_root_balance1 ahead of clkbuf_0_core_clk_root
   gate tree balance: gated mean 321.0 ps, free mean 316.8 ps
   [INFO DRT-0199]   Number of violations = 0.
   route lock taken after 862 s of waiting

======================  =========  =========  ==========  ===========  =======
Stage                   Setup SS   Hold FF    Overflow    Router       Time
======================  =========  =========  ==========  ===========  =======
Clock tree              +7.0 ps    +5.1 ps    --          --           8 min
Global route            -8.2 ps    +10.0 ps   0 (24.5%)   --           --
Detailed route          --         --         --          0 viol.      55 min
Post-route (77 added)   +9.5 ps    +7.8 ps    --          0 viol.      33 min
Sign-off                +9.5 ps    +6.8 ps    --          0            --
======================  =========  =========  ==========  ===========  =======

Detailed routing peaked at 20.6 GB. signoff passed 28 checks and failed
only record, since C had no recorded row yet: slack +9.5 ps at SS (the
blend's carry into the pixel output register), hold +6.8 ps at FF and
+22.3 ps at SS, port skew 27.7 ps against 42.1 ps, clock-pin slew 45.5 ps,
drop 2.01% on VDD (at a window bank) and 2.28% on VSS (at the register
tree's trunk buffer), 143.6 mW, 55,928 placed cells at 63.6%, 0 router
violations, drc and lvs passing, equiv against C's own synthesis and rtl
against revision B's RTL passing, gatesim of the revision B bench on the
final netlist passing. Own checks: the floorplan check (63.6%, SLVT 14.0%,
outline, pins, layers, nine chains), scan shift through all chains (1,809
bits), the four-state reset simulation, 1,605 hold buffers, and the worst
paths at SS and FF all passed.

The drop came out close to the estimate: the window banks at 2.01% (2.05%
in 1.0 at 1.2355 GHz), and the VSS worst moved from the windows to the
register trunk buffer in the middle of the die, 2.28%.

C's margin is 26 ps below the base's +35.6 ps, and the cause is its
synthesis rather than its floorplan. With no wires at all, C's netlist
(revision B's RTL through the same script) leaves 61.7 ps on the worst F1
filter path and 153.5 ps into the FIFO, against 114.2 ps and 196.7 ps for
1.0's netlist. ABC maps the whole flat design at once, so revision B's few
changed registers change its choices everywhere, and here they came out as
longer ripple chains (MAJx2) in the filter and blend sums. A tighter ABC
delay target (809.39 and 780 ps in place of 841.75) gave the same netlist,
so the target is not what sets these chains.

.. figure:: images/revision_c_cr1_layout.png

   CR1's routed layout, drawn from its ``final.def``.

CE1: round 1 on C at 1.2355 GHz
-------------------------------

CE1 is ``make revision-c-eco`` on CR1's final database (``eco/round1.tcl``
as it stands, through the released post-route stage), then
``make release-c-eco``: views, ``eco-checks`` against CR1, scan shift, reset
simulation, hold buffers, worst paths and ``signoff run
signoff/hyrrokkin_mc_c_eco.toml``. Round 1 finds every cell it touches by
query (clock nets by signal type, their drivers by pin direction), so it
needed no change for C. The round took 35 minutes, its detailed route 26
minutes at a 20.1 GB peak with 0 violations.

::

   worst slack max -21.9
   [INFO RSZ-0094] Found 48 endpoints with setup violations.
   [INFO RSZ-0051] Resized 70 instances: 4 up, 0 up match, 0 down, 66 VT
   [WARNING RSZ-0062] Unable to repair all setup violations.
   [INFO RSZ-0032] Inserted 23 hold buffers.
   worst slack max -21.9

signoff passed 28 checks and failed slack and record: setup -21.8 ps at SS
on 16 of 17,490 endpoints (TNS -126.4 ps), every one from the blend's carry
register ``carry_b1`` into the output FIFO's entries and its pixel
register. Frozen held (pins, order, outline, logic, clock tree, M8, V8 and
M9 all unchanged against CR1), touch 93 of 55,946 instances (0.17%),
grid unchanged (48,949 supply shapes), hold +10.0 ps at FF, port skew
27.9 ps against 40.5 ps, slew 45.5 ps, drop 2.06% and 2.36%, 147.3 mW.

The worst path spends 709 ps in 22 cells of the blend's ripple carry, all
SLVT already, and its capture clock, behind the FIFO's gates, arrives 47.5
ps before the launch (``worst_paths_SS.txt``). Sizing and threshold swaps
cannot shorten a chain that is already fast-threshold, so round 1 gained
nothing on it; its 66 swaps only cut the total negative slack.

This is the first attempt at C's 1.2355 GHz target, and it stays in
``signoff/pending`` with its figure until a later round passes.

C's own round (trial CT1)
-------------------------

Delaying the FIFO's gate copies would be a clock tree change, and the
frozen table holds C's tree as routed, so the second attempt works on the
data side. The blend's sum is a chain of ``MAJ`` gates, whose three inputs
are alike but not equally fast, and the late carry often sits on the slow
pin. Round 1 skips pin swaps and gate cloning so that every change is a new,
resized or moved cell. The frozen logic check allows both, and the
post-route stage already routes again every net whose pins changed, so C
gets a round of its own, ``eco/revision_c_round.tcl``, which is round 1
with those two moves allowed. Rebuffering stays out, and a variant with it
stopped on CR1's database with the same RSZ-0074 as in the ECO revision's
rounds.

CT1 is ``scripts/round_estimate.tcl`` with C's round on CR1's
``final.odb``, read with the extraction that CE1's post-route stage wrote of
that database (``post_route_before.spef``) and the ECO constraints. It runs
the round's repair and stops before the detailed route. Round 1's estimate
made the same way had matched CE1's signoff figure within 0.1 ps. The
variant with rebuffering was run once by hand in the same setting.

::

   Iter | Resized | Cloned | Pin swaps |  WNS
      0 |       0 |      0 |         0 | -21.927
     10 |       0 |      0 |         9 |  -8.471
     80 |       4 |      0 |        35 |   1.020
    130 |      13 |      1 |        49 |   6.668
   [INFO RSZ-0051] Resized 24 instances: 2 up, 0 up match, 0 down, 22 VT
   [INFO RSZ-0043] Swapped pins on 52 instances.
   [INFO RSZ-0049] Cloned 1 instances.
   [INFO RSZ-0032] Inserted 23 hold buffers.
   worst slack max 7.0
   worst slack min 10.0

The first nine swaps took 13 ps off the worst path. In the release run S17
the same round read -14.5 ps after its detailed route, because the
estimate had kept the swapped nets' old wires (``runs/s17.rst``).

C's synthesis of the blend (trial CS1)
--------------------------------------

The third attempt goes to the cause that the paths show: C's synthesis
maps the blend's final sum (``sum_b1 + carry_b1``, the carry-save tree's
two rows) as a ripple chain of majority gates. ``flow/synth.tcl`` maps the
whole flat design in one ABC run, whose ``&nf`` maps every cone for the best
delay that the design as a whole allows and then recovers area. The bound
is set by the design's deepest cone, so the blend's sum, shallower than
that cone, is relaxed into a ripple chain. The ABC script takes no delay
target for its mapping, which is why a tighter ``-D`` gave the same netlist
(CR1 above).

Trial CS1 (``flow/hyrrokkin_mc_c/trials/blend_kept.tcl``) keeps the blend
units as modules through synthesis (``synth_kept_modules``, a new block
setting that ``flow/synth.tcl`` reads; no shipping revision sets it), maps
them in an ABC run of their own with LVT and RVT only, maps the rest as
before, and flattens once mapped. With no setting the script takes the same
path as before: the base's ``synth.v`` from it has the SHA-256 of the
base's (e236b618). A pattern that names no module stops synthesis
(``mc_blendx*`` was tried and stopped it).

Zero-wire slack at 809.39 ps (``scripts/zero_wire_paths.tcl`` on each
``synth.v``, SS, no wires), worst setup slack of the core clock by
register group:

===================  ==========  ==========  ==========
Group                1.0's base  C (CR1)     C, CS1
===================  ==========  ==========  ==========
FIFO pixel register  120.6 ps    80.5 ps     139.6 ps
blend registers      116.0 ps    84.5 ps     239.7 ps
filter registers     80.1 ps     30.3 ps     139.1 ps
whole core clock     80.1 ps     18.4 ps     103.4 ps
cells                --          50,952      51,767
SLVT share           --          12.6%       17.1%
===================  ==========  ==========  ==========

The filters gain as well, though they are still mapped with the rest: with
the blend's tree out of the flat run, the deepest cone there is shallower,
and so is the bound. Kept with the filters as well, the blends and filters
took 2,387 more cells than CR1's synthesis (4.7%); mapped with all three
thresholds, the blend alone took the SLVT share to 22.1%. CS1 keeps the
blend only, with 815 more cells (1.6%).

CS1 then ran C's floorplan, placement and clock tree stages with C's
settings in a folder of its own, and the global-route usage by region
(``scripts/congestion_regions.tcl``) on its tree database. Figures are the
tree stage's own (``cts_summary.txt``):

==========================  ==============  ==============
At the clock-tree stage     C (CR1)         C, CS1
==========================  ==============  ==============
setup at 841.75 ps          +7.0 ps         +30.0 ps
setup at 809.39 ps          -24.4 ps        -1.3 ps
TNS at 809.39 ps            -416.8 ps       -4.4 ps
hold at FF                  +5.1 ps         -19.3 ps
hold buffers                1,446           1,429
design area, utilization    13,332 um2,     13,267 um2,
                            63%             63%
global route                --              24.1%, 0 ovfl
==========================  ==============  ==============

At the ECO period CS1 is 23 ps better than CR1 at this stage, and better
than 1.0's base at its own tree (-8.1 ps). Its hold at FF is on the vector
port's link registers (``vec_data`` to ``u_vectors.link_data``), whose
clock arrives 60 ps after the port's budget: the tree repair had ended at
+10.0 ps, and the miss appears only after its legalization. The route
stage repairs hold again; whether it meets this one is not shown, because
CS1 was not routed.

After the release run's last round, CS1 went on in its own folder through
C's route, post-route and final stages (the same scripts, the shared
route lock, 8 threads) and into C's own round, from 01:42. The flow's own
figures, on its extraction:

==========================  ==============  ==============
Routed, before any round    C (CR1, S18)    C, CS1
==========================  ==============  ==============
global route, 841.75 ps     -8.2 ps         +29.0 ps
route: router violations    0               0 (one pass
                                            ended at 1)
post-route, 841.75 ps       +9.5 ps         +31.4 ps
hold at FF, post-route      +7.8 ps         +6.6 ps
final, 809.39 ps            -21.9 ps,       0 failing
                            15 failing      endpoints
==========================  ==============  ==============

So CS1 meets 1.2355 GHz after the route on the flow's extraction before
any round, where CR1 missed by 21.9 ps; its vector-port hold miss at the
tree was met by the route stage's repair (+3.5 ps after the global route,
+6.6 ps after the post-route stage). C's own round on it
(``eco/revision_c_round.tcl``, 02:49 to 03:20) gave 5 cells a faster
threshold (0.01% touched), routed clean in one pass, and read setup +10.5
ps and hold +7.0 ps at 809.39 ps after its route, against -14.5 ps for C's
round on CR1. signoff of CS1 at either period, its own checks and its views
have not run; CS1 is not signed off, and C's configurations stay on CR1's
synthesis until it is.

.. figure:: images/revision_c_cs1_place.png

   CS1 placement (``flow/image.py``).

.. figure:: images/revision_c_cs1_usage.png

   CS1 global route, all layers (``scripts/congestion_image.py``).

The released revisions
----------------------

C's flow shares the base's stage rules and scripts, so the base was rebuilt
with ``make final`` from a clean checkout of commit e87d734 (the opening
comments cut to one line, the route lock, the block folder taken from the
settings file, the outline setting, the partial-blockage removal before
legalization and the gate tree balance, none of which the base's settings
enable), with an empty HOME, beside CR1. Its ``final.def`` and ``final.v``
have S15's SHA-256 (d2ff718b and adcf42a5), and its flow report reads
setup +35.6 ps and hold +8.8 ps as S14 and S15 did (run S16 in the runs
table). Its detailed route
waited 963 s for CR1's on the route lock. The later changes to the gate tree
balance sit inside the block that only C's settings enable. The ECO, B and
B at ECO rounds were not rebuilt in this round; their scripts did not
change apart from opening comments, and the release run compares them.

Release run length
------------------

S15 took 222 minutes for four revisions, and its rounds ran one after
another because each detailed route peaks at 21 to 23 GB (the router's
full-chip check at 32.5 GB) on a 47 GB machine. Its base route stage took
34 minutes and its post-route stage 35, of which 27 and 26 were detailed
routing; the rounds took 33 to 40 minutes, about 26 of them routing. With
C, ``make signoff`` now runs six pipelines in one make, C's flow beside the
base's, and only the detailed routes and the full-chip check take turns,
on the lock in ``flow/route_lock.tcl`` that make names in ``ROUTE_LOCK``.
The lock was seen working in this round: CR1's route waited 862 s for S16's
and S16's post-route 963 s for CE1's, and no two routes overlapped.

Eight detailed routes of about 24 to 32 minutes each (base route and
post-route, C's route and post-route, and the E, B, B at ECO and C rounds)
make about 3.6 hours in turn, plus about 25 minutes of the base's stages
before its first route and 40 minutes of checks, sign-off and views after
the last, so we expect about 4.7 hours. That is an estimate from these
runs, not a measured release run; release 1.2's run is to start in a
session's first half hour, and if it does not end within about five hours
C's pipelines move to ``make signoff-c`` in a second clean run of the same
commit.
