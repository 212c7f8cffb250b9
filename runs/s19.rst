S19: the six revisions again, with the window write register
==============================================================

S19 builds and signs off the six revisions on RTL whose reference windows
register a fill beat once more before writing it. In release 1.2 and
earlier, a beat on the fill port in the cycle of a slot's credit was written
at the edge at which the freed quad's last pair read the same bank word,
through the macro's other clock pin. The macro's Liberty has no arc between
``rclk`` and ``wclk`` and the kit defines no read-during-write result, so
only the simulation model's nonblocking write made that read return the old
word.

Mend and test
-------------

Each window now registers the four pair enables, the bank address and the
120 data bits after the slot check (262 flops in both windows), so a beat
taken in the credit cycle is written one edge after the freed quad's last
read, and the last beat of a filling slot two edges ahead of the quad's first
read. Ports, the 6-cycle first-beat budget, the ``c + 10`` latency and full
rate at 22 x 22 are unchanged.

The bank model now stops the simulation on a read and a write of one word at
one edge. On the RTL before the mend it stopped the new ``fill_race`` pass
(word 28 of a previous-frame bank at 250.5 ns) and the existing ``basic``
run (word 35 of a next-frame bank at 248.0 ns). With a model whose read
returns the word being written instead, ``fill_race`` found 21 of 3,072
output words wrong, each of them word 127 of its quad. On the mended RTL the
twelve runs pass on the base and on revision B, and coverage and mutants
pass on both (control survivor 92, the reset of ``row_last[0]``). The scan
shift opens every clock gate while the chains drive the banks' enables and
addresses, so it compiles the model without the stop. A CI run of 7b500c6
from a clean checkout failed there, and the second start of S19 (a3bc3e5)
was stopped in synthesis for that fix.

Synthesis
---------

The first start of S19 (commit 3383c26) was stopped in its first detailed
route, once its clock-tree figures had been read.
ABC's flat mapping of the mended RTL left the filters' value registers with
49.0 ps of zero-wire slack at 809.39 ps (1.0: 80.1 ps), and the tree stage
read -3.0 ps at 841.75 ps and -34.4 ps at 809.39 ps (S13: +23.3 ps at
841.75 ps). That is the cause seen in revision C's trial CS1: in one ABC run
with the flat design, each cone is relaxed to the deepest cone's delay. With
the blend units mapped on their own (``synth_kept_modules {mc_blend*}`` in
the base's settings, which revision C sources), the zero-wire slack reads:

================  ==========  ==============  =================
Register group    1.0         mended, flat    mended, blend kept
================  ==========  ==============  =================
FIFO pixel        120.6 ps    107.9 ps        160.9 ps
blend             116.0 ps    112.4 ps        288.0 ps
filter            80.1 ps     49.0 ps         116.5 ps
core, worst       80.1 ps     49.0 ps         96.6 ps
cells             --          51,630          52,020
================  ==========  ==============  =================

Keeping the filters as well (53,978 cells) gained nothing more (98.6 ps).

Scan chain end
--------------

The base of 883a63b routed clean, but signoff's equiv found one register
whose next state differed from synthesis (``row_value_f1[1]`` of a filter
in the next-frame window), and the workload failed on the final netlist
(word 39, two bits of lane 1). A trace of that register's cone through each
stage's netlist showed the change in the clock-tree stage: an XNOR2 of the
filter took ``select_m[115]`` where synthesis has ``taps[131]``. Placement's
repair had put one buffer (``wire5930``) on ``taps[131]`` for the XNOR2 and
for the path to ``scan_out``, and when the chain was reordered by clock
arrival, the new chain end was joined by moving that buffer's input to the
new last flop. The reorder now follows the path back from the port only
while each net on it feeds nothing else, and moves that private part
(commit b91cfac). Revision C's chain ends were private: its clock-tree
database rebuilt with b91cfac's script from S19's placed database is S19's
byte for byte (``cts.odb`` SHA-256 75a0907b), and its equiv passed.

The base, the ECO round and both revision B rounds were therefore built
again from a clean checkout of b91cfac, while revision C and C at ECO
kept their S19 databases of 883a63b.

Revision C
----------

C and C at ECO come from a clean checkout of 883a63b (``make -k -j 6`` of
the flows and views, started at 10:26), with their verdicts from ``make
release-c SIGNOFF_ARGS=--record`` and ``make release-c-eco
SIGNOFF_ARGS=--record`` in that checkout, which ran only the own checks and
``signoff run``. Those runs took the bank model of f38634a, since the
first verdict of C failed gatesim from its start of all ones on the model's
stop before reset (0 of 24 items; every other check passed), and C at
ECO's took the empty pending list of b8fd455, since its first verdict failed
slack only on the row that it no longer needed.

================  ==========  ==========  ============  ===========
Stage             Setup SS    At 809.39   Hold FF       Time
================  ==========  ==========  ============  ===========
Clock tree        +26.7 ps    -1.5 ps     +1.4 ps       5 min
Global route      +29.0 ps    --          +9.4 ps       0 overflow
Detailed route    --          --          --            38 min, 0 viol.
Post-route        +30.8 ps    -0.5 ps     +3.4 ps       69 min (32 waiting)
C's round         --          +10.1 ps    +3.4 ps       60 min (26 waiting)
================  ==========  ==========  ============  ===========

===================================  ==============  ==============  ==============
signoff, S19                         C               C at ECO        C in S18
===================================  ==============  ==============  ==============
Verdict                              PASS, 28        PASS, 29        PASS / OPEN
Setup at SS                          +30.8 ps        +10.1 ps        +9.5 / -14.5 ps
Hold at FF / SS                      +3.6 / +5.3 ps  +3.6 / +5.3 ps  +6.8 / +22.3 ps
Port skew, worst corner              29.2 ps         29.7 ps         29.1 ps
Clock-pin slew at TT                 48.9 ps         48.9 ps         45.5 ps
Drop, VDD / VSS                      2.01 / 2.11%    2.05 / 2.16%    2.01 / 2.28%
Power                                143.6 mW        147.4 mW        143.6 mW
Placed instances, utilization        55,273, 63.8%   55,273, 63.8%   55,928, 63.6%
Synthesized cells                    52,412          52,412          50,934
SLVT share (floorplan check)         12.4%           12.4%           14.0%
Hold buffers                         1,518           1,518           1,605
Touch                                --              7 (0.01%)       0.09%
===================================  ==============  ==============  ==============

C's round resized seven cells and added none, and the grid (48,949 supply
shapes) and every frozen item are unchanged. Own checks failed on neither:
floorplan check, scan shift (9 chains, 1,809 bits), reset simulation, hold
buffers (1,516 of the 1,518 are HB4xp67_ASAP7_75t_R), worst paths at SS
and FF, ``eco_touch`` and ``grid_unchanged``. Views of both were written and
read back by make.

Base and its rounds
-------------------

The base, the ECO round and both revision B rounds were built from a clean
checkout of b91cfac (started at 13:20: the base's flow and views, then the
ECO round first on the route lock, then both revision B rounds), with their
verdicts from ``make release-NAME SIGNOFF_ARGS=--record`` in that checkout.

================  ==========  ==========  ============  ====================
Base stage        Setup SS    At 809.39   Hold FF       Time
================  ==========  ==========  ============  ====================
Clock tree        +9.2 ps     -22.2 ps    +8.4 ps       3 min
Global route      +20.2 ps    --          +10.1 ps      0 overflow (19.1%)
Detailed route    --          --          --            33 min, 0 viol.
Post-route        +38.0 ps    +6.6 ps     +7.6 ps       33 min
ECO round (E)     --          +10.9 ps    +9.8 ps       34 min
================  ==========  ==========  ============  ====================

The base reads SIGNOFF OPEN: 26 checks pass, equiv among them, and two
fail, both now listed in ``signoff/pending``:

* goals: the die is 28,247 um2 against 28,050. The floorplan sized the
  core from the synthesized area at 48% utilization, and the mended
  netlist with the blend mapped on its own is larger than 1.0's.
* clocks: clock-pin slew at TT is 65.5 ps on 7 of 8,241 registers against
  60 ps. One clock-gate copy (``u_ahead_gate.u_icg_copy6`` of the
  previous-frame position generator) drove 15 registers over 33 x 44 um,
  since the copies were split by count alone.

Commit a40252a keeps 1.0's core size for the base and bounds each gate
copy to 30 um each way. Its trial through the clock tree, in a build folder
of its own, gives 1.0's outline, 201 gate copies in place of 159 and at most
55.1 ps of clock-pin slew at TT on placement parasitics (the S19 base on
the same estimate: 63.0 ps, 5 pins over 60), with +21.9 ps of setup at
841.75 ps. It has not been routed, so the base and its rounds are not
signed off at the end of S19.

Other base figures: setup +38.0 ps, hold +7.6 ps at FF and +19.1 ps at SS,
port skew 31.2 ps, drop 2.08% on VDD and 2.12% on VSS, 144.1 mW, 55,161
placed instances at 50.1%, SLVT 14.4%, 1,503 hold buffers, mutants 30 of 30
and 20 of 20.

The ECO round (E) reads SIGNOFF OPEN with 27 checks passing and the same
two items open, which it takes from the base's outline and frozen tree:
setup +10.9 ps at 809.39 ps, hold +10.1 ps at FF and +19.4 ps at SS, port
skew 31.0 ps, drop 2.15% on VDD and 2.19% on VSS, 147.9 mW, 21 of 55,179
instances touched (0.04%: 19 resized, 2 added), SLVT 14.4%.

Time line and memory
--------------------

================================  ==============================================
Step                              Time (UTC)
================================  ==============================================
C's flow and round (883a63b)      10:26 to 13:33, routes 38, 69 and 60 min with
                                  waits of 0, 32 and 26 min on the route lock
C and C at ECO verdicts           13:00 to 14:17, with the reruns above
Base of 883a63b stopped           13:20, after its equiv failure
Base flow (b91cfac)               13:20 to 14:44, routes 33 and 33 min
ECO round (E)                     14:44 to 15:19
Revision B round                  14:47 to after 16:25, two lock sessions
Base and E verdicts               15:10 to 15:57
================================  ==============================================

Revision B (its functional round on the base) reads SIGNOFF OPEN with 27
checks passing and the base's two items open: setup +37.7 ps, hold
+10.1 ps at FF and +19.7 ps at SS, 55,210 instances, equiv against the
patched RTL's synthesis and rtl against revision B's RTL passing, own
checks failing on none. Its verdict ended at 17:03.

Revision B at ECO was not rebuilt: its round follows B's on the route lock,
and the run ended first. A sampler of used memory every 30 s read at most
43.6 GB of 47 (15:37, revision B's detailed route beside the base's and
E's sign-off runs and trial BF1's placement).
