Hyrrokkin-MC integration notes
==============================

Hyrrokkin-MC is one motion-compensation slice of the 8K120 frame-rate
converter, hardened flat in ASAP7 as a block of 210.06 x 133.38 um with 18
SRAM macros inside. The chip has two slices. Each slice exchanges fill,
vector and credit traffic with the video hub along its south edge, sends
output words to the frame writer from the east end of that edge, and is
configured over AHB-Lite from its west edge. Its function and port protocol are in the
specification (Hyrrokkin-MC specification) and the interface document
(Hyrrokkin-MC interface).

Views
-----

Each revision has its own folder of views under the build tree, with the
same file names in each: ``build/hyrrokkin_mc/views/`` for the base,
``build/hyrrokkin_mc_eco/views/`` for the ECO revision, and
``build/hyrrokkin_mc_b/views/`` and ``build/hyrrokkin_mc_b_eco/views/`` for
revision B at the two clocks.

==========================  ===========================================================================
File                        Contents
==========================  ===========================================================================
``hyrrokkin_mc.lef``        abstract: outline, signal pins on M4 and M5, supply pins on M9, obstructions
``hyrrokkin_mc_SS.lib``     timing model at SS (0.63 V, 100 C), library ``hyrrokkin_mc_SS``
``hyrrokkin_mc_TT.lib``     timing model at TT (0.70 V, 25 C), library ``hyrrokkin_mc_TT``
``hyrrokkin_mc_FF.lib``     timing model at FF (0.77 V, 0 C), library ``hyrrokkin_mc_FF``
``hyrrokkin_mc.v``          routed netlist without fillers and taps
``hyrrokkin_mc_SS.spef``    extracted parasitics to use with the SS model
``hyrrokkin_mc_TT.spef``    extracted parasitics to use with the TT model
``hyrrokkin_mc_FF.spef``    extracted parasitics to use with the FF model
``hyrrokkin_mc_func.sdc``   functional constraints as signed off
``hyrrokkin_mc_shift.sdc``  scan shift constraints as signed off
``hyrrokkin_mc.gds``        layout
==========================  ===========================================================================

The cell is ``hyrrokkin_mc`` in every Liberty file, and its area is that of
the die, 28,018 um2 (210.06 x 133.38 um). write_timing_model gives the area
of the cells inside and ends that line without its semicolon, so the views
step rewrites the attribute from the database's die box. Each model is
written in an OpenROAD session that has only its own corner's libraries
loaded, because with several corners loaded the fast model gets the slow
clock-to-output and hides hold misses at the top. A quick way to check that
the right file is loaded is the clock-to-output of ``pix_valid`` into the
smallest load of its table (1.44 fF), which falls by about a third from SS to
FF.

``make views`` then reads each model back in a fresh OpenROAD session
(``scripts/check_liberty.tcl``) and stops on any reader warning or error, on
any statement without its semicolon (OpenSTA itself accepts one), and on an
area other than the abstract's. It also times each model against the flat
block, as described under "Models against the flat block" below.

The kit's extraction rules hold a single interconnect model, so the three
SPEF files are one extraction of the routed block, copied under each
corner's name; interconnect corners beyond that model are not available.

The SDC files are written by ``write_sdc`` from the block's own constraints,
so they name the block's ports and leaf pins, with numbers in ps and fF. The
port budgets count from a register clock pin near the mean clock arrival
(``-reference_pin``), which keeps them right at every corner.

Revisions and rebuilding
------------------------

The base revision closes core at 1.188 GHz (841.75 ps). The ECO revision
re-closes the same routed database at 1.2355 GHz (809.39 ps) by timing ECO.
The ECO keeps the macros, pins, outline, power grid and clock-tree structure.
It may size, swap, buffer and move cells and resize leaf clock buffers. The
LEF is therefore the same for both revisions, while the Liberty, netlist,
SPEF, SDC and GDS differ. A chip timed at 1.2355 GHz must use the ECO
revision's views, since the base revision does not meet that period.

Revision B is the same block with STATUS bits 8 to 10 write-one-to-clear
and the ID version at 2 (interface document, section "Revision B
registers"). It is a functional ECO on the base's routed database at each
clock: twelve flops and their logic are added, six synchronizer flops go,
and macros, pins, outline, grid and the rest of the clock tree are kept.
Software tells the revisions apart by the ID register (0x4D430102 in
release 1.0, 0x4D430202 in revision B), and the ports and their timing are
the same.

==========  ====================================  =====================  ================================
Revision    Views                                 Core period            Rebuilt by
==========  ====================================  =====================  ================================
base        ``build/hyrrokkin_mc/views/``         841.75 ps, 1.188 GHz   ``make views``
ECO         ``build/hyrrokkin_mc_eco/views/``     809.39 ps, 1.2355 GHz  ``make eco-views``
B           ``build/hyrrokkin_mc_b/views/``       841.75 ps, 1.188 GHz   ``make revision-b-views``
B at ECO    ``build/hyrrokkin_mc_b_eco/views/``   809.39 ps, 1.2355 GHz  ``make revision-b-eco-views``
==========  ====================================  =====================  ================================

Every target starts from the revision's final database and parasitics. Each
corner's model, the abstract with the netlist, and each mode's SDC are
written in OpenROAD sessions of their own.

Placement and pins
------------------

The block is placed unrotated (R0), with its south edge along the hub. Its
origin should lie on a multiple of 0.048 um in both directions, so that the
pins stay on the kit's M4 and M5 tracks. The abstract obstructs M1 to M8
over the whole block, so the top routes nothing across it below M9. M9 holds
only the block's supply pins and is not obstructed.

Every signal pin sits on the die edge. South pins are on M5 and are 0.024 um
wide and 0.192 um deep, west pins are on M4 and are 0.192 um deep and
0.024 um wide. The north and east edges have no signal pins. Positions are
pin centres in um from the block's lower-left corner, as the abstract gives
them. Pins and outline are frozen, so these hold for both revisions.

=====  ==========================  ====  =====  ======================
Edge   Ports                       Pins  Layer  Centre (um)
=====  ==========================  ====  =====  ======================
south  ``prev_fill_data[0:59]``    60    M5     x = 10.620 to 21.372
south  ``prev_fill_valid``         1     M5     x = 21.564
south  ``prev_fill_last``          1     M5     x = 21.756
south  ``prev_fill_addr[0:8]``     9     M5     x = 21.948 to 23.388
south  ``prev_fill_data[60:119]``  60    M5     x = 40.332 to 53.052
south  ``next_fill_data[0:59]``    60    M5     x = 80.748 to 91.548
south  ``next_fill_valid``         1     M5     x = 91.740
south  ``next_fill_last``          1     M5     x = 91.884
south  ``next_fill_addr[0:8]``     9     M5     x = 92.076 to 93.564
south  ``next_fill_data[60:119]``  60    M5     x = 110.460 to 123.228
south  ``vec_valid``               1     M5     x = 151.548
south  ``vec_data[0:33]``          34    M5     x = 151.788 to 159.708
south  ``vec_ready``               1     M5     x = 159.948
south  ``credit_prev``             1     M5     x = 174.636
south  ``credit_next``             1     M5     x = 175.164
south  ``pix_valid``               1     M5     x = 175.692
south  ``pix_ready``               1     M5     x = 176.220
south  ``pix_data[0:59]``          60    M5     x = 176.748 to 207.660
west   ``ahb_hsel``                1     M4     y = 131.004
west   ``ahb_htrans[0:1]``         2     M4     y = 130.524 to 130.044
west   ``ahb_hwrite``              1     M4     y = 129.564
west   ``ahb_hsize[0:2]``          3     M4     y = 129.132 to 128.172
west   ``ahb_hready``              1     M4     y = 127.692
west   ``ahb_haddr[0:11]``         12    M4     y = 127.260 to 122.076
west   ``ahb_hwdata[0:31]``        32    M4     y = 121.596 to 107.100
west   ``ahb_hrdata[0:31]``        32    M4     y = 106.620 to 92.124
west   ``ahb_hreadyout``           1     M4     y = 91.644
west   ``ahb_hresp``               1     M4     y = 91.164
west   ``core_clk``                1     M4     y = 90.684
west   ``core_rst_n``              1     M4     y = 90.252
west   ``hclk``                    1     M4     y = 89.772
west   ``hresetn``                 1     M4     y = 89.292
west   ``scan_en``                 1     M4     y = 88.812
west   ``scan_in[0:8]``            9     M4     y = 88.380 to 84.588
west   ``scan_out[0:8]``           9     M4     y = 84.156 to 80.412
=====  ==========================  ====  =====  ======================

South pins run west to east and west pins north to south, in the hub's port
order, so the hub's own pins can face the block one for one. Each window's
fill pins sit under the channel between its banks, and the vector pins under
the channel between the two vector memories, so no pin wire inside the block
crosses a macro. Pins that share a span are spread evenly over it and
snapped to the track, about 0.18 to 0.24 um apart under the windows and the
vector buffer, 0.52 um apart at the pixel port and 0.47 um apart on the west
edge.

Supplies and IR drop
--------------------

The supplies are VDD and VSS. Each is one pin of ten straps on M9, 1.6 um
wide, from y = 2.151 um to y = 131.229 um. The left edges of the VSS straps
are at x = 3.36 + 21.6k um and those of VDD at x = 6.56 + 21.6k um
(k = 0 to 9). M9 is the kit's top layer, so the top joins the block on M9
itself, with its own M9 straps lined up on the pins. In a trial top
built from this abstract, pdngen ended its M9 straps 2 um short of the
block's pins at both ends, so the top's own script has to draw the last
pieces of each strap onto the pins.

Static IR drop inside the block is limited to 3% of the supply on each rail
(21 mV at 0.7 V), measured by signoff from the M9 pins to the cells at the
power of the block's workload run, with 3 mW added for each window memory
and 0.5 mW for each vector memory. The chip's drop from its bumps to these
pins adds to it, so the chip's own budget for the grid down to the block
must leave room for the block's 3%.

==========  ============  ======================  ==========  ==========  =====
Revision    Core period   Power (macros)          VDD drop    VSS drop    Run
==========  ============  ======================  ==========  ==========  =====
base        841.75 ps     143.3 mW (114.2 mW)     2.00%       2.09%       S14
ECO         809.39 ps     147.0 mW (116.8 mW)     2.05%       2.13%       E2
==========  ============  ======================  ==========  ==========  =====

Both figures are estimates, because the macros' power comes from
typical-only models and a fixed allowance per macro. The worst drop is at
the window memories. The grid is the same in both revisions: M1 and M2
rails on the rows, M5 and M6 straps across the core and the memories' M4
supply pins, M7 straps of 0.544 um every 10.8 um, and the M8 and M9 straps
that carry the pins (the specification, section "Power").

Revision C
----------

Revision C is revision B in a smaller block: 188.028 x 118.8 um (22,338 um2)
in place of 210.06 x 133.38 um, with the same ports, port order, pin edges,
layers and pin sizes, the same supplies and grid layers, and revision B's
registers and ID (0x4D430202). It is a separate implementation, so its
views are its own and none of 1.0's views serve it. Both its revisions,
1.188 GHz and 1.2355 GHz, are signed off (run S19).

==========  ====================================  =====================  ================================
Revision    Views                                 Core period            Rebuilt by
==========  ====================================  =====================  ================================
C           ``build/hyrrokkin_mc_c/views/``       841.75 ps, 1.188 GHz   ``make revision-c-views``
C at ECO    ``build/hyrrokkin_mc_c_eco/views/``   809.39 ps, 1.2355 GHz  ``make revision-c-eco-views``
==========  ====================================  =====================  ================================

The windows' fill pins and the vector pins lie where they lie in 1.0,
since C keeps 1.0's macro row from the same west core edge. The credit and
pixel pins move west and closer together, and the west pins move down with
the lower north edge:

=====  ==========================  ====  =====  ======================
Edge   Ports                       Pins  Layer  Centre (um)
=====  ==========================  ====  =====  ======================
south  ``prev_fill_data[0:59]``    60    M5     x = 10.620 to 21.372
south  ``prev_fill_valid``         1     M5     x = 21.564
south  ``prev_fill_last``          1     M5     x = 21.756
south  ``prev_fill_addr[0:8]``     9     M5     x = 21.948 to 23.388
south  ``prev_fill_data[60:119]``  60    M5     x = 40.332 to 53.052
south  ``next_fill_data[0:59]``    60    M5     x = 80.748 to 91.548
south  ``next_fill_valid``         1     M5     x = 91.740
south  ``next_fill_last``          1     M5     x = 91.884
south  ``next_fill_addr[0:8]``     9     M5     x = 92.076 to 93.564
south  ``next_fill_data[60:119]``  60    M5     x = 110.460 to 123.228
south  ``vec_valid``               1     M5     x = 151.548
south  ``vec_data[0:33]``          34    M5     x = 151.788 to 159.708
south  ``vec_ready``               1     M5     x = 159.948
south  ``credit_prev``             1     M5     x = 174.492
south  ``credit_next``             1     M5     x = 174.636
south  ``pix_valid``               1     M5     x = 174.828
south  ``pix_ready``               1     M5     x = 175.020
south  ``pix_data[0:59]``          60    M5     x = 175.212 to 185.772
west   ``ahb_hsel``                1     M4     y = 116.460
west   ``ahb_htrans[0:1]``         2     M4     y = 116.124 to 115.788
west   ``ahb_hwrite``              1     M4     y = 115.452
west   ``ahb_hsize[0:2]``          3     M4     y = 115.116 to 114.444
west   ``ahb_hready``              1     M4     y = 114.108
west   ``ahb_haddr[0:11]``         12    M4     y = 113.772 to 110.124
west   ``ahb_hwdata[0:31]``        32    M4     y = 109.788 to 99.420
west   ``ahb_hrdata[0:31]``        32    M4     y = 99.084 to 88.716
west   ``ahb_hreadyout``           1     M4     y = 88.380
west   ``ahb_hresp``               1     M4     y = 88.044
west   ``core_clk``                1     M4     y = 87.708
west   ``core_rst_n``              1     M4     y = 87.372
west   ``hclk``                    1     M4     y = 87.036
west   ``hresetn``                 1     M4     y = 86.700
west   ``scan_en``                 1     M4     y = 86.364
west   ``scan_in[0:8]``            9     M4     y = 86.028 to 83.340
west   ``scan_out[0:8]``           9     M4     y = 83.004 to 80.316
=====  ==========================  ====  =====  ======================

VDD and VSS are each one pin of nine M9 straps, 1.6 um wide, from
y = 2.151 um to y = 116.649 um, with left edges at x = 3.36 + 21.6k um
(VSS) and 6.56 + 21.6k um (VDD) for k = 0 to 8, the 1.0 pattern cut at
the narrower die. signoff reads 2.01% on VDD and 2.11% on VSS at
143.6 mW, and 2.05% and 2.16% at 147.4 mW at 1.2355 GHz (S19), both worsts
at window banks. Clocks, resets and port budgets are as for 1.0 and
revision B. The model comparison of S19's views
(``build/hyrrokkin_mc_c/model_compare/model_compare.txt``) shows the same
pattern as 1.0's: apart from the ``reset`` group, whose input setup the
model reads 62 to 157 ps better as it does for 1.0, the models are at most
43 ps optimistic on inputs and output hold and at most 21 ps pessimistic on
output setup.

Clocks
------

============  ========  ===================================  ======================================
Clock         Port      Period                               Note
============  ========  ===================================  ======================================
``core``      core_clk  841.75 ps (base), 809.39 ps (ECO)    pixel clock of 8K120 divided by four
``hclk``      hclk      2.5 ns                               AHB fabric clock, asynchronous to core
============  ========  ===================================  ======================================

Each clock port drives one BUFx16f beside its pin, and an H-tree below it
reaches the registers and macros. The Liberty models carry each clock's
insertion delay as ``min_clock_tree_path`` and ``max_clock_tree_path``
arcs, and every clock-to-output and setup or hold arc already includes the
tree, so a top that balances its own registers on the block's port paths
should aim at the mean arrival below.

The figures below are those of the signed-off base (run S14, which
rebuilt S13's database byte for byte). The means are
signoff's, with the 5% derates. The ranges come from the views sessions of
the same database, which read each corner alone and leave the derates out.
The ECO revision keeps the tree, and its means at SS differ by under 1 ps.

=====================================  ===============  ===============  ===============
Insertion delay (ps)                   SS               TT               FF
=====================================  ===============  ===============  ===============
core, register arrival mean            281.4            218.4            183.5
core, register arrival min - max       241.4 - 298.2    185.7 - 236.5    154.8 - 204.1
hclk, register arrival mean            107.2            80.2             65.3
hclk, register arrival min - max       91.0 - 97.8      69.1 - 74.0      56.5 - 60.9
=====================================  ===============  ===============  ===============

Port budgets
------------

Every budget counts from the mean clock arrival at the block's registers. An
input's maximum is the share of the period that the top may use from its
launching clock edge to the block's pin, and its minimum of 0 means that the
top must not change an input before that edge reaches the block's registers.
Outputs are the same seen from the other side. Sign-off assumed a
BUFx2_ASAP7_75t_R driving every input and the loads below on the outputs.

==================================================  =====  ==================  ==========  ==============
Ports                                               Clock  Outside (max)       Load (fF)   Reason
==================================================  =====  ==================  ==========  ==============
``prev_fill_*``, ``next_fill_*``, ``vec_valid``,    core   40% (336.7 ps;      4           hub abuts the
``vec_data``, ``vec_ready``, ``credit_*``                  323.8 ps ECO)                   south edge
``pix_valid``, ``pix_data``, ``pix_ready``          core   50% (420.9 ps;      10          frame writer
                                                           404.7 ps ECO)                   across a channel
``scan_in[7:0]``, ``scan_out[7:0]``                 core   50% (420.9 ps;      4
                                                           404.7 ps ECO)
``ahb_*``, ``hresetn``                              hclk   55% (1375 ps)       10
``scan_in[8]``, ``scan_out[8]``                     hclk   50% (1250 ps)       4
``core_rst_n``                                      core   one core period,    --
                                                           no hold check
==================================================  =====  ==================  ==========  ==============

In scan shift both clocks run at 100 MHz with ``scan_en`` high, and every
port has 50% of the 10 ns period on its own clock.

Resets
------

Both resets are active low, and every flop behind them has a synchronous
reset or none. The clocks must therefore run while a reset is held. The
lengths and sequences below are those of the specification, section
"Resets".

==============  =====================  =================  =====================================================
Reset           Minimum length         Release            Block leaves reset
==============  =====================  =================  =====================================================
``core_rst_n``  16 core cycles         asynchronous       4 core cycles after the pin rises (two-flop
                                                          synchronizer and two distribution stages)
``hresetn``     2 hclk cycles          synchronous to     at once: the transfer in the first cycle after
                                       hclk               reset is taken
==============  =====================  =================  =====================================================

``core_rst_n`` may assert at any time. The core's reset acts at the fifth
core edge after the pin falls. From that edge until the core leaves reset,
four cycles after the pin rises, ``vec_ready``, ``pix_valid`` and both
credits are low, and nodes and beats sampled at it or later are ignored. The block sends its two initial credits on each
credit port 20 to 24 core cycles after the pin rises, so the hub's credit
counters, which ``core_rst_n`` also resets, must be out of reset within 16
core cycles. The hub's vector and fill sequences and the frame writer
restart at the first quad of a frame.

The two resets can be released in either order, and each domain can be
reset alone while the other runs. A commit written before ``core_rst_n``
rises is discarded, and one written more than three core cycles after the
rise is taken as usual. In between either can happen, and STATUS shows
which. At power-up software should therefore write its first commit more
than three core cycles after ``core_rst_n`` has been released. The cases where the two resets
meet traffic are listed in the interface document, section "Where requests
meet".

SRAM views
----------

The window and vector memories (16 fakeregfile_128x64 and 2
fakeram7_256x34) have only a typical Liberty view. The block is timed with
that view at every corner under a 10% cell-delay derate (0.90 early, 1.10
late), so its SS and FF models rest on typical memory timing, and every
figure that depends on the memories is an estimate. No port path passes
through a memory, because the fill, vector, credit and pixel ports are
registered next to their pins and the AHB slave has no memory. The caveat
therefore concerns the block's internal paths, not the model's arcs. The
memories need 50 ps of hold on their inputs at every corner, and their
clocks are moved ahead of the registers inside the block to give it.

Timing model limits
-------------------

The models are written without input drivers, because write_timing_model
counts an input's driving cell into every arc of that input (about 38 ps on
a clock-to-output at TT), and the top adds its own driver.

The arcs leave out the block's 5% early and late derates. write_timing_model
does not apply them, and a model written with every derate set to 1 is the
same file. The top's own derates therefore apply to the clock-to-output arcs,
but not to the setup and hold arcs, which fold in the block's clock tree and
input paths underated. Each output also has a single clock-to-output table,
which serves hold as well as setup.

The models are functional only. ``scan_en`` is held low in them and has no
arc, so scan shift at the top is timed flat with the netlist, the SPEF and
the shift SDC. ``ahb_hrdata[25]``, ``[28]``, ``[29]`` and ``[31]`` are tied
low inside the block and have no arc. The unread inputs (``ahb_haddr[1:0]``,
``ahb_hsize``, ``ahb_htrans[0]`` and ``ahb_hwdata[31:25]``) have no arc
either. ``core_rst_n`` has a setup arc to ``core_clk`` and no hold arc.

Hold across the boundary is best confirmed by flat timing, which the models
cannot replace. For a flat run, read the block's netlist with the top's, and
the block's SPEF with ``read_spef -path`` and the block's instance name.

Models against the flat block
-----------------------------

``make views`` checks each model against the block it stands for
(``scripts/compare_model.tcl``). A generated wrapper instances
``hyrrokkin_mc`` as one cell from the abstract and the corner's model, with
ports of the same names, and is timed under the functional SDC with its
input drivers and loads. The flat block is timed from its final database and
SPEF under the same SDC. Every corner and every side has a session of its
own, and the worst slack of each port group is compared. The stage fails
when either side gives no figure for a group that has ports in that
direction. It adds about two minutes to the views, and its report is
``model_compare/model_compare.txt`` in the revision's build folder.

The wrapper has no registers for ``-reference_pin``, so on both sides the
budgets count from the clock port edge, with the clocks propagated after the
SDC is read. Input hold slack is therefore negative by about the block's
insertion delay, and output setup slack is low by the same amount. Counting
from the register at the mean arrival, as sign-off does, moves the flat and
the model figure of a row alike. The groups are the SDC's interfaces:
``prev_fill_*``, ``next_fill_*``, ``vec_*``, ``credit_*``, ``pix_*``,
``ahb_*``, ``scan_*``, and ``reset`` for ``core_rst_n`` and ``hresetn``.

The figures below are those of the base revision at 841.75 ps, from a
rebuild of release 1.0's flow, constraints and RTL (5c60274), compared at
checkout 464d9f7, where those files are unchanged. In the release 1.1 run
S15 (a64efb4) the stage compared all four revisions, and every group's
model-minus-flat difference, ``reset`` aside, stayed within -21.9 to +38.0
ps on each of them, the base's range below.

Worst slack in ps, with budgets counted from the clock port edge:

==========  =============  ========  ========  ========  ========  ========  ========
Group       Check           SS flat  SS model   TT flat  TT model   FF flat  FF model
==========  =============  ========  ========  ========  ========  ========  ========
prev_fill   input setup       471.3     497.3     510.0     528.7     529.5     544.2
prev_fill   input hold       -207.9    -188.4    -174.8    -159.4    -159.0    -145.6
next_fill   input setup       458.0     483.6     499.7     518.3     522.0     536.6
next_fill   input hold       -201.3    -179.4    -171.0    -154.9    -155.5    -141.6
vec         input setup       417.6     448.7     468.3     490.1     496.3     508.0
vec         input hold       -192.0    -170.2    -159.2    -143.3    -145.2    -131.3
vec         output setup      -22.2     -26.8     107.6     104.3     181.3     178.8
vec         output hold       419.1     445.1     310.2     329.8     248.7     264.0
credit      output setup      -53.3     -57.9      85.0      81.7     163.8     161.0
credit      output hold       419.6     445.3     310.4     329.7     247.6     262.4
pix         input setup       357.4     384.0     392.9     412.7     407.6     423.9
pix         input hold       -216.0    -191.3    -176.7    -158.7    -154.3    -140.1
pix         output setup     -161.3    -183.2     -13.9     -28.2      69.5      59.1
pix         output hold       376.8     414.8     281.4     309.1     227.8     249.0
ahb         input setup       556.1     591.3     724.8     747.8     814.6     831.0
ahb         input hold        -55.7     -42.8     -46.8     -38.2     -46.6     -40.2
ahb         output setup      765.0     743.7     848.0     833.7     896.0     885.7
ahb         output hold       202.6     232.2     145.1     166.4     112.1     128.0
scan        input setup       415.0     437.1     412.8     430.3     414.0     428.6
scan        input hold       -243.8    -221.8    -189.4    -173.4    -160.5    -147.4
scan        output setup     -232.9    -236.4     -73.6     -76.8      16.6      13.9
scan        output hold       219.6     234.4     154.8     165.8     117.9     125.9
reset       input setup       784.7     841.0     802.9     910.4     811.9     939.7
reset       input hold        -44.8     -32.1     -36.5     -27.7     -36.0     -29.0
==========  =============  ========  ========  ========  ========  ========  ========

The differences have three causes.

- Inputs: the model is optimistic in setup and hold alike, by 13 to 35 ps at
  SS, 9 to 23 ps at TT and 6 to 16 ps at FF. Its setup and hold arcs carry
  the block's clock tree and input paths without the 5% derates, which the
  top cannot add to a timing check. With every derate set to 1 on both sides,
  ``prev_fill_data[17]`` agreed with the flat block within 0.6 ps in setup
  and ``prev_fill_data[115]`` within 0.3 ps in hold at SS.
- Outputs: setup is 3 to 22 ps pessimistic and hold 15 to 38 ps optimistic at
  SS (3 to 14 and 11 to 28 ps at TT, 3 to 10 and 8 to 21 ps at FF). The single clock-to-output table lies above the flat block's late path
  (``pix_data[19]`` at SS, without derates: 542.5 ps in the model, 521.5 ps
  flat), and hold uses that same table, while the flat block's early path of
  ``pix_data[7]`` is 30 ps shorter than its late one. The cause of the higher
  late value has not been isolated.
- ``core_rst_n``: the SDC bounds it with a ``set_max_delay`` that ignores
  clock latency, while its model arc is a setup check that folds the block's
  clock tree in, so the two figures (56 to 128 ps apart) do not measure the
  same thing. ``core_rst_n`` only enters the reset synchronizer.

At the top, the model's output setup can be used as it is. Input setup and
all hold checks need the margins above, or flat timing.
