Router's full-chip check on the 1.0 base
=========================================

OpenROAD's detailed router has its own design-rule checker, which it runs on
every worker while it routes, and which ``drt::check_drc`` runs over a whole
database. On S8's routed base that command reported 596 items where the
router had reported none, and it had not been run on the released database.
We ran it once on the base's final database of release 1.0 (5c60274, rebuilt
in ``build/hyrrokkin_mc`` with S14's figures), on a copy in a folder of its
own::

   DRC_ODB=final.odb DRC_MARKERS=markers.rpt DRC_SUMMARY=summary.txt \
   openroad -exit -no_init -threads 4 scripts/drt_check.tcl

``scripts/drt_check.tcl`` runs the check over the die, keeps the markers in
the router's own format, and sorts them by rule, layer and place: within a
macro's 2 um halo, within 1 um of the die edge, on a supply net, on a clock
net, on a block pin, on a cell pin, or else plain routing. The router gives
some markers as a box and again as its two edges, so markers of one class
with the same nets and touching boxes count as one spot. The check took 4
minutes and 32.5 GB, more than a detailed route (about 22 GB), so it must
not run beside one. A check in eight tiles with ``-box`` took 13 GB but lost
80 markers within a few um of the tile edges (545 of 625 on the route
stage's database), so the script checks the whole die at once.

The router itself had reported no violation on this database: the route
stage's report is empty and the post-route stage's pass ended with 0.

Result
------

.. code-block:: text

   drt::check_drc on .../final.odb
   markers 625, spots 365

=====================  ======  =======  =======  =====
Rule                   Layer   Place    Markers  Spots
=====================  ======  =======  =======  =====
Lef58EolKeepOut        M2      clock    6        2
Lef58EolKeepOut        M2      routing  282      96
Lef58EolKeepOut        M3      routing  86       47
Lef58EolKeepOut        M4      routing  30       10
Lef58EolKeepOut        M5      routing  15       7
Lef58EolKeepOut        M6      routing  3        1
Lef58SpacingEndOfLine  M2-M6   routing  37       37
Corner Spacing         M2      clock    4        4
Corner Spacing         M2      routing  15       15
Corner Spacing         M3      clock    1        1
Corner Spacing         M3      macro    2        2
Corner Spacing         M3      routing  20       20
Corner Spacing         M4      routing  6        6
Corner Spacing         M5      routing  2        2
Corner Spacing         M6      macro    1        1
Metal Spacing          M1, M2  clock    4        3
Metal Spacing          M2-M6   routing  106      106
Min Width              M3      routing  5        5
=====================  ======  =======  =======  =====

No marker lies on a supply net, on a block pin or at the die edge. The same
625 markers, box for box, are found on the route stage's database, so the
post-route stage added none. S8's 596 came from an earlier flow.

Checking the spots against the kit's deck
-----------------------------------------

To see which markers the sign-off deck would report, the kit's KLayout deck
(``asap7.lydrc`` of the platform) was run on windows of the base's final GDS
reaching 1 um beyond each marker (480 distinct boxes), 39 minutes on four
cores. A deck marker on a metal rule of the same layer within 2 nm of a
router marker counts as seen. The window edges add width and area markers of
their own, which is why only the deck's markers next to a router marker
count. The shapes around at
least one spot of each class were read from the DEF with the kit's LEFs.

=================================  =======  ==============================  ===============
Class                              Markers  Deck at the spot                Verdict
=================================  =======  ==============================  ===============
One net, at its own via pads       571      nothing                         not a violation
Corner facing a side, M2 to M4     44       nothing                         not a violation
Macro pin abstracts                3        nothing (macros have no GDS)    not a violation
Wire ends on adjacent M4 and M5    7        M4.S.5 (5), M5.S.5 (2)          real
tracks, 1 nm of parallel run
=================================  =======  ==============================  ===============

**One net.** 571 markers name a single net. They sit where a short jog
carries two vias, and mark the gap between the via pads' rectangles, which
the wire itself fills. For example ``bank_data[341]`` on M2 at (13.163,
39.870) is a 54 nm jog from 13.140 to 13.194 um with a VIA23 pad ending at
13.163 and a VIA12 pad starting at 13.171. The 8 nm between them is covered
by the jog, so the merged metal has no line end and no gap there, and the
deck reports nothing. 64 of them are on window read-bus nets (``bank_data``)
beside the window macros, and the two M1 markers lie in a notch of the CLK
pin shape of an SDFHx1 flop, where its clock wire lands. The same spot often appears under several rules
(end-of-line keep-out, metal spacing, min width). These are artifacts of
the check.

**Corner facing a side.** 44 markers between two nets on M2 and M3 (and
one on M4) flag a wire's convex corner against a neighbour on the adjacent
track that runs on past the corner. For example ``_05008_`` ends at x =
35.460 um at 18 nm above ``_18698_``, which continues to 35.424 um. That is
side spacing at the 18 nm minimum, and the deck's corner-to-corner rule
(M2.S.6, 20 nm) does not apply, since the corners do not face each other.
Five of these are on clock nets.

**Macro abstracts.** Two markers on M3 are at the pins of the vector macro
``u_vectors.g_bank[0].u_row.u_macro`` (``addr_in[1]``, ``addr_in[3]`` and
the macro's clock), where the ``addr_in[3]`` pin shape leaves a 3 nm sliver
off the track, and one on M6 is a corner facing a side above a window
macro. The fake SRAMs have no layout, so the deck can see none of them, and
the wires themselves are clean.

**Wire ends on adjacent tracks.** Seven corner-spacing markers on M4 and M5
are wire ends on adjacent tracks that overlap by 1 nm. For example on M4,
``net5437`` ends at x = 46.396 um and ``net5482`` begins at 46.395 um on the
next track, 24 nm away. The deck reports M4.S.5 (parallel run length of two
M4 on adjacent tracks at least 44 nm) on exactly those edges, and M5.S.5 at
the two M5 spots (``net5946`` against ``bank_data[996]`` at (119.688,
21.227), and ``net5798`` against ``bank_data[857]``). These are real
violations of the kit's rules. The technology LEF gives the router no
parallel-run rule on M4 to M7, and M4.S.5 and M5.S.5 are among the rules
that stock ASAP7 blocks also break, so signoff's drc accepts them. They
stand in the released database.

The deck also reports V5.M6.AUX.2 at the V5 vias under the M5 and M6
markers, but it does so at every single-cut V5 via in the windows (1,143
times), whether or not the router marked it.

Not checked
-----------

The ECO revision was not checked, since its database was not built, and the
seven real spots were not traced to the router pass that left them. The deck
run on windows does not replace signoff's drc: it checked only the 480
windows around the markers. Only one spot or a few of each class were read
from the DEF shape by shape.
