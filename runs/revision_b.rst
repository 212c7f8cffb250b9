Revision B rounds
=================

Revision B makes STATUS bits 8 to 10 write-one-to-clear (the specification,
section Revision B). It is a functional ECO on the base's routed database:
``eco/revision_b.tcl`` finds the three old flag registers, the status
synchronizer bits and the STATUS read path by name, adds the event transfer
and the sticky bits as cells, and removes the synchronizer bits with the
logic that only they used. ``eco/revision_b_base.tcl`` runs it at
1.188 GHz with a repair held to data paths, and ``eco/revision_b_eco.tcl``
runs it at 1.2355 GHz followed by ``eco/round1.tcl``. Both go through the
released post-route stage (``make revision-b``, ``make revision-b-eco``).

Before any round, the edit was run on the placed base in a scratch session
and checked by ``signoff run --only equiv`` against the patched RTL's own
synthesis (pass) and by the scan shift through every chain of that netlist
(pass, chain 6 at 985 flops).

B1: first round at 1.188 GHz
----------------------------

B1 ran ``make revision-b`` on the base rebuilt in this checkout's build
folder (commit 102d261, base ``final.def`` and ``final.v`` equal to S14's
figures: setup +35.6 ps, hold +8.8 ps on the flow's report). Its core flops
were anchored at the commit handshake's acknowledge flop, next to the AHB
slave in the north-west.

::

   revision B: core flops join leaf clknet_leaf_36_core_clk_root_regs at u_config.acknowledge$_SDFFE_PN0P_
   revision B: hclk flops join leaf clknet_3_4__leaf_hclk_root_regs at u_registers.phase\[7\]$_SDFF_PN1_
   revision B: 59 cells added (12 flops), 6 flops removed, 7 gates swept
   [WARNING EST-0027] no estimated parasitics. Using wire load models.
   [INFO RSZ-0098] No setup violations found
   [INFO RSZ-0032] Inserted 1 hold buffers.
   [INFO DRT-0199]   Number of violations = 0.
   setup_wns_slow_after -24.6
   setup_failing_endpoints_after 2

The route was clean (0 violations, 101 nets routed again, 26 minutes of
detailed route at a 21.5 GB peak, 34 minutes for the round), but setup
failed by 24.6 ps on two endpoints. Both paths run from a pending bit (the
vector buffer's, in the east) to the launch gates at the commit handshake
and back to a pending bit's feedback, 115 um each way on an INVx1 and a
NAND3x1. The repair did not see it, because the new nets had no extracted
parasitics and the estimate fell back to wire-load models (EST-0027).

A sign-off of B1 (``signoff run signoff/hyrrokkin_mc_b.toml``) passed 27
checks, among them equiv, rtl, gatesim of the revision B bench on both
netlists, crossings, structure, power, ir, drc, lvs, clocks, coverage and
mutants. It failed slack (above), record (no recorded row yet) and frozen:
the frozen table excepted the two leaf nets, while the check reports the
tree's changes by flop (12 added, 6 removed), so the exception names matched
nothing. The touch figure was 0.13%.

The fix puts the core side of the transfer amid the three pending bits and
drives the launch with an INVx3, and the frozen tables list the added and
removed flops. The same edit on the base, legalized and timed with
placement parasitics in a scratch session, gave -26.8 ps for B1's placement
(against -24.6 ps routed) and +225 ps on the launch loop with the fix.

The two changed leaves, timed from the base's and B1's extraction (one
corner a session, ``scripts/leaf_timing.tcl``):

=================================  ======  =======  ===============  ===============  ===========
Leaf                               Corner  Sinks    Arrival, base    Arrival, B1      Slew (ps)
=================================  ======  =======  ===============  ===============  ===========
clknet_leaf_36_core_clk_root_regs  SS      20, 26   301.1 to 302.9   302.3 to 306.6   24.1, 30.1
clknet_leaf_36_core_clk_root_regs  FF      20, 26   196.0 to 197.9   196.5 to 200.9   15.3, 20.8
clknet_3_4__leaf_hclk_root_regs    SS      13, 17   114.7 to 115.8   115.8 to 117.1   16.0, 18.2
clknet_3_4__leaf_hclk_root_regs    FF      13, 17   68.9 to 70.1     69.5 to 70.9     10.4, 11.9
=================================  ======  =======  ===============  ===============  ===========

Arrivals are in ps from the clock port. The hclk leaf gains six flops and
loses two of the removed ones. Rerouting the whole leaf moved its arrivals
by at most 4.3 ps, and the slews stay far under the 60 ps limit.

B2: revision B at 1.188 GHz in S15
----------------------------------

B2 is the round that ``make signoff`` ran in S15 (commit a64efb4, clean
checkout, empty HOME) on S15's base, after the timing ECO E3 had routed.
The core flops now sit amid the pending bits.

::

   revision B: core flops join leaf clknet_leaf_86_core_clk_root_regs at u_setup.setup_occ_col_start\[4\]$_DFFE_PP_
   revision B: hclk flops join leaf clknet_3_4__leaf_hclk_root_regs at u_registers.phase\[7\]$_SDFF_PN1_
   revision B: 59 cells added (12 flops), 6 flops removed, 7 gates swept
   revision B: chain changes {scan_in[3]} 6 {scan_in[8]} 0
   [INFO RSZ-0098] No setup violations found
   [WARNING RSZ-0064] Unable to repair all hold checks within margin.
   [INFO RSZ-0032] Inserted 1 hold buffers.
   [INFO GRT-0009] rerouting 101 nets.
   [INFO DRT-0199]   Number of violations = 0.

The hold buffer went onto a scan input whose slack was under the round's
10 ps margin already in the base. The detailed route took 26 minutes at a
23.1 GB peak, and the round 33 minutes.

================================  ==============  ==============
Figure                            Base (S15)      B2
================================  ==============  ==============
Setup at SS (signoff)             +35.6 ps        +35.6 ps
Hold at FF (signoff)              +8.6 ps         +8.5 ps
Hold at SS (signoff)              +14.7 ps        +14.5 ps
Port skew at SS (limit 42.1 ps)   27.4 ps         27.2 ps
Clock-pin slew at TT (limit 60)   52.6 ps         52.9 ps
Power, IR drop VDD / VSS          143.3 mW,       143.3 mW,
                                  2.00% / 2.09%   2.00% / 2.09%
Cells added, removed              --              60, 13
Cells resized, moved              --              0, 0
Touch (``eco_touch``)             --              73 of 55,475 (0.13%)
Touch (signoff goal)              --              0.13%
Hold buffers                      1,521           1,522
SLVT share                        13.3% (7,207)   13.2% (7,207 of 54,412)
Scan chains                       979 to 980,     chain 3 at 986,
                                  hclk 144        hclk 144
================================  ==============  ==============

``signoff run signoff/hyrrokkin_mc_b.toml`` in S15 gave SIGNOFF PASS with
29 checks: equiv proved all 8,000 register next states and 98 outputs equal
to the patched RTL's synthesis, rtl and gatesim passed the revision B bench
on both netlists from four starts, crossings took the new transfer under its
two entries, frozen found no change but the 18 excepted flops, and the
touch goal read 0.13%. The project's own checks passed (``eco_touch``,
``grid_unchanged`` with 66,633 supply shapes equal, the floorplan check, the
scan shift through all nine chains and the reset simulation of the patched
RTL). The control mutants caught 19 of 20 on the patched copy, with
survivor 92 (see the verification plan, section Mutants).

The changed leaves, from the base's and B2's extraction:

=================================  ======  =======  ===============  ===============  ===========
Leaf                               Corner  Sinks    Arrival, base    Arrival, B2      Slew (ps)
=================================  ======  =======  ===============  ===============  ===========
clknet_leaf_86_core_clk_root_regs  SS      20, 26   303.7 to 304.8   303.7 to 310.9   23.9, 37.1
clknet_leaf_86_core_clk_root_regs  FF      20, 26   195.1 to 196.3   194.4 to 201.8   14.6, 29.4
clknet_3_4__leaf_hclk_root_regs    SS      13, 17   114.7 to 115.8   115.9 to 116.9   16.0, 18.2
clknet_3_4__leaf_hclk_root_regs    FF      13, 17   68.9 to 70.1     69.7 to 70.8     10.4, 11.9
=================================  ======  =======  ===============  ===============  ===========

The core leaf spreads by 7.2 ps at SS after its new branch, still inside
the sign-off figures above.

BE1: revision B at 1.2355 GHz in S15
------------------------------------

BE1 ran the same edit on S15's base, then ``repair_design`` and round 1 of
the ECO revision at 809.39 ps (``eco/revision_b_eco.tcl``). The edit placed
and connected exactly what B2's did. Round 1 then made the same moves as in
E3:

::

   [INFO RSZ-0094] Found 5 endpoints with setup violations.
   [INFO RSZ-0051] Resized 8 instances: 5 up, 0 up match, 0 down, 3 VT
   [WARNING RSZ-0062] Unable to repair all setup violations.
   [INFO RSZ-0032] Inserted 1 hold buffers.
   [INFO DRT-0199]   Number of violations = 0.

================================  ==============  ==============
Figure                            E3              BE1
================================  ==============  ==============
Setup at SS (signoff)             +7.6 ps         +7.6 ps
Hold at FF / SS (signoff)         +8.6 / +14.7    +8.4 / +14.3
Port skew at SS (limit 40.5 ps)   27.2 ps         27.3 ps
Clock-pin slew at TT (limit 60)   52.6 ps         52.8 ps
Power, IR drop VDD / VSS          147.0 mW,       147.0 mW,
                                  2.05% / 2.13%   2.05% / 2.13%
Cells added, removed, resized     0, 0, 7         60, 13, 7
Touch (``eco_touch``)             7 (0.01%)       80 of 55,475 (0.14%)
Touch (signoff goal)              0.01%           0.15%
Hold buffers                      1,521           1,522
SLVT share                        13.3%           13.2% (7,209 of 54,412)
================================  ==============  ==============

``signoff run signoff/hyrrokkin_mc_b_eco.toml`` gave SIGNOFF PASS with 29
checks, and the project's own checks passed. The detailed route took 31
minutes at a 23.4 GB peak, the round 40. The leaves at 809.39 ps:

=================================  ======  =====  ===============  ==========
Leaf                               Corner  Sinks  Arrival (ps)     Slew (ps)
=================================  ======  =====  ===============  ==========
clknet_leaf_86_core_clk_root_regs  SS      26     303.9 to 311.1   37.1
clknet_leaf_86_core_clk_root_regs  FF      26     194.6 to 202.0   29.5
clknet_3_4__leaf_hclk_root_regs    SS      17     115.9 to 116.9   18.2
clknet_3_4__leaf_hclk_root_regs    FF      17     69.7 to 70.8     11.9
=================================  ======  =====  ===============  ==========

Not checked: revision B's behaviour during video traffic (the bench checks it
once a case has finished), and the revision B mutants of the sticky and
pending bits, which no draw has hit (verification plan, section Revision B).
