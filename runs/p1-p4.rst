Trial netlist to placement, runs P1 to P4
=========================================

P1: first synthesis of the whole RTL
------------------------------------

The RTL of commit 72e1f5f, run through the flow scripts as they stood just
before commit b067bd4, gave 68,007 cells against the planned 50,000 (R10 of
the design review):

.. code-block:: text

   cells            68007
   flops             8617
   clock_gates         55
   macros              18

The four bilinear filters were 22,800 of them and the two blenders 8,100,
each summing four (or two) full 9-bit weight products per component. P1's
placed report showed only ``scan_en`` paths of an earlier flow setting at the
top, so it gave no register-to-register figure, but the filters' trees were
the deepest logic in the netlist.

We rewrote both as linear interpolations in which every fraction bit selects
one of two taps for a carry-save row (commit 3681ad2). The sum is the same
integer, so the model and every expected word stay as they were, and the
bench passes with identical cycle counts. The position generators also stopped
adding the bias in their load cycle, which took a 140 ps path from quad setup
out of the way.

P3: placement after the rewrite
-------------------------------

At commit 5afc346 synthesis gave 54,487 cells (SLVT 16.7%), and placement
left -39.7 ps, TNS -1063.7 ps. The worst path still started at the registered
weights:

.. code-block:: text

   g_reference[0].u_taps.weights[27]$_DFF_P_/QN (SDFHx1_ASAP7_75t_L)    66.4
   _51624_/Y (AND4x2_ASAP7_75t_SL)                                     121.9
   _51625_/Y (MAJx2_ASAP7_75t_SL)                                      161.0
   _51628_/Y (XNOR2x1_ASAP7_75t_SL)                                    205.2
   place6740/Y (BUFx6f_ASAP7_75t_L)                                    245.6
   place6739/Y (BUFx6f_ASAP7_75t_L)                                    280.6
   ...
   component_filter[2].row_value_f1[12]$_DFF_P_/D                      828.3
   slack (VIOLATED)                                                    -39.7

The filter rebuilt ``fx`` and ``fy`` from the weights, which cost 150 ps and
a fanout tree before the first select row.

P4: fractions instead of weights
--------------------------------

Commit 9d0e862 carries the 4-bit fractions from the address generator
through the tap select, so the select rows start from a register. The weight
products are gone too.

=====================  ========  ========
Figure                 P3        P4
=====================  ========  ========
Cells                  54,487    51,755
Flops                  8,110     7,978
SLVT share             16.7%     15.5%
WNS                    -39.7 ps  -17.6 ps
TNS                    -1063.7   -97.2 ps
Failing endpoints      many      5
=====================  ========  ========

On P4's netlist, signoff's size check counts 48,581 logic cells (51,737 with
buffers and ties) and 7,978 registers, against 50,000 planned.

P4's worst path is now the F2 stage, from ``fraction_y_f1`` (27 loads behind
one buffer) to the filter result, which itself drives 15.8 fF toward the
blender:

.. code-block:: text

   u_filter.fraction_y_f1[0]$_DFF_P_/QN (SDFHx1_ASAP7_75t_L)     87.3
   place6508/Y (BUFx5_ASAP7_75t_L)                              147.0
   ...
   _57426_/Y (XNOR2x2_ASAP7_75t_SL)                             768.2
   u_filter.value[12]$_DFF_P_/D                                 790.7
   library setup time                                           -43.5
   slack (VIOLATED)                                             -17.6

The floorplan check passed on P4's placed database: utilization 49.0%
(48.0% at floorplan), core 205.74 x 129.06 um (1.59:1), 18 macros, 471 pins
on their planned edges and in the written order, routing layers up to M7,
eight core chains of 979 or 980 flops and one hclk chain of 144.

Not run yet: timing repair, the clock tree, routing, and every sign-off check
past the early run. The hold, overflow and DRC columns stay empty until then.
Placement took 327 s on four threads, synthesis 94 s and the floorplan 46 s.
