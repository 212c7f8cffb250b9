Worst paths of the signed-off revisions
=======================================

The sign-off figures give each revision's worst slack but not the paths
behind it. ``scripts/worst_paths.tcl`` loads a revision's final database
with its extracted SPEF at one corner, reads the functional SDC at a given
core period, and writes the worst setup paths (SS) or hold paths (FF) as a
plain table. For each path it gives the logic depth (cells after the
launching register or macro, buffers included) and splits the data delay
into macro clock-to-output, cell and wire delay, plus the port's input delay
and driver for a path from a pin. Skew is the capture clock's latency at the
end point less the launch clock's latency at the start point, with the
reconvergence credit. A line of the timing report that the script does not
recognize, a pin that is not in the database, a SPEF that does not match the
database, an SDC period other than the one asked for, or delays that do not
add up to the arrival time stop it with an error.

It is driven by the environment, so the revision B databases can be timed
the same way::

   PATHS_ODB=build/hyrrokkin_mc/final.odb PATHS_SPEF=build/hyrrokkin_mc/final.spef \
   PATHS_SDC=constraints/hyrrokkin_mc_func.sdc PATHS_PERIOD=841.75 PATHS_CORNER=SS \
   PATHS_REPORT=base_SS.txt openroad -exit -no_init -threads 4 scripts/worst_paths.tcl

``PATHS_CORNER=FF`` reports hold, ``PATHS_CHECK`` overrides that, and
``PATHS_COUNT`` (default 5) sets the number of paths. For the ECO revision
``PATHS_SDC`` is ``eco/hyrrokkin_mc_func.sdc`` and ``PATHS_PERIOD`` 809.39.

Base revision at 1.188 GHz
--------------------------

The database is the base's final database of release 1.0 (5c60274, rebuilt
in ``build/hyrrokkin_mc``), whose own final stage gave the figures of S14:
setup +35.6 ps, hold +8.8 ps, and +4.2 ps at the ECO period. Both sessions
ran in 37 s on four threads. The worst slacks equal signoff's in S14 (+35.6
ps at SS, +8.6 ps at FF); the flow's 8.8 ps comes from its two-corner
session, in which the port budgets take their reference register at both
corners at once.

Setup at SS (times in ps):

==  =====  =====  =====  =====  ====  ====  ======  =======  =====
#   Slack  Depth  Macro  Cell   Wire  Port  Launch  Capture  Skew
==  =====  =====  =====  =====  ====  ====  ======  =======  =====
1   35.6   17     0      721.7  18.5  0     320.9   261.8    -24.3
2   37.6   21     0      693.2  29.8  0     304.3   266.0    -17.1
3   39.4   19     0      687.1  46.1  0     320.9   264.8    -25.1
4   39.4   20     0      685.7  39.7  0     302.6   269.1    -12.4
5   40.0   16     0      722.9  16.8  0     300.3   263.7    -6.1
==  =====  =====  =====  =====  ====  ====  ======  =======  =====

==  ==============================================  ===============================================================
#   Start point                                     End point
==  ==============================================  ===============================================================
1   ``g_reference[0].u_taps.taps[65]``              ``g_reference[0].g_lane[0].u_filter.component_filter[0].row_value_f1[26]/D``
2   ``g_reference[0].g_lane[0].u_filter``           ``g_reference[0].g_lane[0].u_filter.value[26]/D``
    ``.fraction_y_f1[2]``
3   ``g_reference[1].u_taps.fractions[0]``          ``g_reference[1].g_lane[0].u_filter.component_filter[0].row_value_f1[12]/D``
4   ``g_reference[0].g_lane[1].u_filter``           ``g_reference[0].g_lane[1].u_filter.value[12]/D``
    ``.fraction_y_f1[1]``
5   ``g_reference[0].u_taps.fractions[3]``          ``g_reference[0].g_lane[0].u_filter.component_filter[2].row_value_f1[13]/D``
==  ==============================================  ===============================================================

All five are filter arithmetic: the F1 stage (tap registers through the
horizontal interpolation and its carry-save tree) and the F2 stage (vertical
interpolation and rounding). They are 16 to 21 cells deep, and wire is only
2 to 6% of the data delay. The capture registers sit on a later part of the
tree than the tap registers, so the skew costs 6 to 25 ps.

Hold at FF:

==  =====  =====  =====  ====  ====  ====  ======  =======  ====
#   Slack  Depth  Macro  Cell  Wire  Port  Launch  Capture  Skew
==  =====  =====  =====  ====  ====  ====  ======  =======  ====
1   8.6    1      0      22.9  21.1  1.0   169.1   197.4    28.3
2   10.0   0      0      37.4  0.8   0     184.5   219.0    13.9
3   10.1   2      0      55.7  0.2   4.1   169.1   204.1    35.0
4   10.1   1      0      38.0  0.1   0     184.3   218.3    13.3
5   10.2   0      0      33.2  0.3   0     167.9   200.2    9.8
==  =====  =====  =====  ====  ====  ====  ======  =======  ====

==  =====================================================  ======================================================
#   Start point                                            End point
==  =====================================================  ======================================================
1   ``scan_in[5]``                                         ``u_setup.st1_c[19]/SI``
2   ``g_position[0].u_prev_position.axis_step[1]``         ``g_position[0].u_prev_position.axis_step[0]``
    ``.row_pair_step[16]``                                 ``.row_ahead[4]/SI``
3   ``prev_fill_data[115]``                                ``g_reference[0].u_window.beat_data[115]/D``
4   ``g_position[0].u_prev_position.axis_step[1]``         ``g_position[0].u_prev_position.axis_step[1]``
    ``.next_col_pair_step[17]``                            ``.col_pair_step[17]/D``
5   ``u_setup.work_edge[2][35]``                           ``u_setup.work_edge[3][16]/SI``
==  =====================================================  ======================================================

Three of the five end on a scan input. The functional SDC holds
``scan_en`` low, but the flops' hold checks on SI are not conditional, so the
chain links are timed in the functional mode too. The other two are a fill
pin with its zero minimum input delay and a one-cell register transfer in
the position stepping. Every one is later-clock capture (10 to 35 ps of
skew) against very little data delay.

Other revisions in S15
----------------------

The other three revisions were timed the same way from S15's final
databases (commit a64efb4): the ECO revision (round E3) and revision B at
1.2355 GHz (round BE1) at 809.39 ps with ``eco/hyrrokkin_mc_func.sdc``, and
revision B at 1.188 GHz (round B2) at 841.75 ps. The worst setup paths at SS
(slack, depth, cell and wire delay in ps):

========  ===================================  =================================================
Revision  Five worst setup paths               Families
========  ===================================  =================================================
E3        7.6, 10.4, 10.4, 11.6, 12.3          F2 filter (1, 2, 4), blend B1 (3), F1 filter (5);
                                               depth 13 to 23, wire 3 to 9% of the data delay
B2        35.6, 37.6, 39.4, 40.0, 41.7         the base's paths 1 to 5 in the same order, with
                                               their figures within 0.2 ps
BE1       7.6, 10.4, 10.4, 12.3, 13.2          E3's paths, within 0.2 ps; the fifth is another
                                               F1 path
========  ===================================  =================================================

At 809.39 ps the worst path is F2 filter arithmetic
(``g_reference[0].g_lane[0].u_filter.fraction_y_f1[3]`` to ``value[26]``, 23
cells, 692.4 ps of cell and 29.3 ps of wire delay, -17.0 ps of skew), which
round 1 sized from +4.2 to +7.6 ps. No revision B path is among the worst:
the event transfer's launch loop, the only new core path of any length, has
over 200 ps of slack.

Hold at FF is the base's on every revision: 8.6 ps (E3), 8.5 ps (B2) and
8.4 ps (BE1) on ``scan_in[5]`` to ``u_setup.st1_c[19]/SI``, followed by the
same position-stepping, fill-pin and scan-input paths at 10.0 to 10.2 ps.
B2 and BE1 lose 0.1 to 0.2 ps there in the clock arrivals at both ends.

What limits a faster speed grade
--------------------------------

A register-to-register path loses 0.97 ps of slack for every picosecond
taken off the period, because the setup uncertainty is 3% of the period. A
path from a fill, vector or credit pin loses only 0.57 ps, and one at the
pixel port 0.47 ps, since the outside share of the port budget shrinks with
the period. Hold is independent of the period. The table takes the worst
path of each family from a run of the 3,000 worst setup end points of the
base at SS (56 s) and from single-family reports in the same setting, and
divides its slack by that rate. A run of the base at 785 ps confirmed the
rate: path 1 then had -19.4 ps, as predicted.

=========================================  ==========  ========  =============
Family (end point)                         Slack (ps)  ps / ps   Fails below
=========================================  ==========  ========  =============
F1 filter (``row_value_f1``)               35.6        0.97      805.0 ps
F2 filter (``u_filter.value``)             37.6        0.97      803.0 ps
Blend B1 (``sum_b1``, ``carry_b1``)        41.8        0.97      798.7 ps
Quad setup (``u_setup``)                   47.0        0.97      793.3 ps
Position stepping (``axis_step``)          56.5        0.97      783.5 ps
Blend B2 into the output FIFO              55.4        0.97      784.6 ps
Position accumulator (``position``)        62.9        0.97      776.9 ps
``pix_ready`` into the FIFO (port 50%)     53.2        0.47      728.6 ps
Vector link input (port 40%)               113.4       0.57      642.8 ps
Macro address and write pins               211.4       0.97      623.8 ps
Fill inputs (port 40%)                     153.8       0.57      571.9 ps
Window macro read and 16:1 tap select      282.3       0.97      550.7 ps
Pixel outputs (port 50%)                   142.9       0.47      537.7 ps
=========================================  ==========  ========  =============

The filter and blend arithmetic limits the block. F1 fails first at about
805 ps (1.242 GHz) on the base layout, and F2, B1 and quad setup follow
within 12 ps of period, so a faster grade needs more than sizing: the F1 and
F2 carry-save trees would have to be split across a stage, or the tap
registers placed closer to the filters, which costs latency and an RTL
change. The risks named in the requirements are not the limit. The macro
read with the 16:1 tap select (three cells after the macro) keeps 282 ps,
because the window macros' clocks lead the registers by about 60 ps, and the
position accumulator keeps 63 ps. The port budgets scale with the period and
bind only well below 730 ps. Hold stays at +8.6 ps at any period, but its
worst paths are chain links and fill pins that a setup repair of the filters
does not touch.

The macro read figure rests on the macros' typical-only Liberty with its
10% derate, so it is an estimate.

Not checked
-----------

The ECO revision's own database was not timed, because it was not built.
No path was timed at TT, and only the functional mode was run. The family
table comes from the 3,000 worst end points (slack up to 226 ps) and from one
report for each listed family, so a family that is not listed and has more
than 226 ps of slack was not looked at.
