# Hyrrokkin-MC

Hyrrokkin-MC is the mesh-warp motion-compensation slice of an 8K120
frame-rate converter. It warps each 16 x 16 output quad by bilinear
interpolation of the four corner vectors of a control grid, filters the
previous and next reference frames at the warped positions, and blends them
into the interpolated frame at two pixels per clock. It is implemented flat in
ASAP7 with 18 SRAM macros, for 1.188 GHz on the base revision and 1.2355 GHz
after a timing ECO. Revision B, a functional ECO on both, makes the core
flags in STATUS write-one-to-clear. Revision C is revision B implemented
again in a die 20% smaller, for a chip with less room on the video hub's
edge.

![Routed layout of run S20](doc/images/layout.png)

Routed layout of the base revision, drawn by `flow/image.py` from the
`final.def` of run S20 (checkout of c11e643) with the command of
`make build/hyrrokkin_mc/final.png`: wires on M3 to M7, cell outlines
behind them. The two reference windows (eight 128 x 64 register files each,
mirrored in pairs) sit above their fill pins on the south edge, the vector
buffer centre-east, and the logic above. Revision C's layout is in
`runs/s20.rst`.

## Sign-off (run S20)

Each reference window registers a fill beat once more before writing it,
so a beat taken in the credit cycle of a freed slot is written one edge
after the freed quad's last read (specification, section "Slot states"). In
release 1.2 (b3feef8) and earlier, that write and that read fell on one
edge, on the macro's two clock pins, whose order the macro does not define;
those releases must not be used with a hub that sends a slot's first beat
in its credit cycle. With that RTL the flow maps the blend units in an ABC
run of their own, the scan chain reorder keeps the path to each scan output
apart from functional loads, the base keeps 1.0's core size, clock-gate
copies are bounded to 30 um each way, and the post-route stage and the
rounds take a second hold pass for endpoints that the first leaves under
the margin. Run S20 (`runs/s20.rst`) builds and signs off the six
revisions.

| Revision | Core clock | Start | Checkout | `signoff run --record` (S20) |
|---|---|---|---|---|
| base | 1.188 GHz (841.75 ps) | the flow from RTL | c11e643 | SIGNOFF PASS, 28 checks |
| ECO (round E) | 1.2355 GHz (809.39 ps) | base, timing round 1 | c11e643 | SIGNOFF PASS, 29 checks |
| B | 1.188 GHz (841.75 ps) | base, functional round | c11e643 | SIGNOFF PASS, 29 checks |
| B at ECO | 1.2355 GHz (809.39 ps) | base, functional and timing round | c11e643 | SIGNOFF PASS, 29 checks |
| C | 1.188 GHz (841.75 ps) | C's own flow from revision B's RTL | 1d0dd7b | SIGNOFF PASS, 28 checks |
| C at ECO | 1.2355 GHz (809.39 ps) | C, C's own timing round | 1d0dd7b | SIGNOFF PASS, 29 checks |

Each verdict comes from `make release-NAME SIGNOFF_ARGS=--record` (or
`make signoff`) in a clean checkout with no HOME. Revision C's databases
come from a checkout of 1d0dd7b. The base of that checkout read SIGNOFF
FAIL on one hold endpoint at FF (-0.7 ps, `scan_in[0]` to the head of scan
chain 0), which the post-route stage's repair had left at -0.1 ps
(RSZ-0064) though the path has 229 ps of setup slack. Commit c11e643 adds
a second hold pass for such endpoints; the base from its post-route stage
on and its three rounds come from a checkout of c11e643, into which the
base's build folder of 1d0dd7b was copied, so make reused the stages up to
the detailed route, whose inputs c11e643 does not change. C was not
rebuilt at c11e643: its post-route stage ended the first hold pass at
+10.013 ps, above the 10 ps margin, where the second pass does nothing, and C's
round does not call it. `signoff/pending` is empty.

## Revision C

Revision C has revision B's function and ports in a die of 188.028 x
118.8 um (22,338 um2, 20.3% below 1.0's 28,018 um2, within the
specification's 22,400 um2), implemented again from revision B's RTL
(`flow/hyrrokkin_mc_c`, `flow/revision_c.mk`). The outline was set from a
reading of 1.0's global route by region, which showed the window channels
full and the logic above the macros with room, so C keeps 1.0's macro row
and channels and shrinks the logic region (`runs/revision_c.rst`, with six
placement trials).

C's synthesis maps the blend units in an ABC run of their own, as the
base's does, because in one run with the flat design ABC relaxed the
blend's sums into ripple chains of majority gates. C then closes 1.188 GHz
at +34.2 ps and 1.2355 GHz at +10.3 ps after C's own round
(`eco/revision_c_round.tcl`, which resized 12 cells and added 2 hold
buffers), both signed off in S20. The earlier attempts on C's flat synthesis, which left C at 1.2355 GHz
14.5 ps short, and the trials are recorded in `runs/revision_c.rst`.

## Targets

Figures are signoff's own from run S20 (checkout of c11e643, on the RTL
with the window write register) unless the last column names a script.
Release 1.2's figures (S15, read again in S18) are in `runs/s15.rst` and
`runs/s18.rst`.

| Target | Specified | Base | ECO | B | B at ECO | Measured by |
|---|---|---|---|---|---|---|
| Setup at SS, 5% OCV, 3% uncertainty | met | +36.4 ps | +10.9 ps | +36.7 ps | +10.9 ps | slack |
| Hold, 8 ps uncertainty | met at FF and SS | +10.0 / +28.1 ps | +10.1 / +28.1 ps | +10.1 / +28.1 ps | +10.1 / +28.1 ps | slack |
| Port skew | at most 5% of the period | 40.2 ps (42.1) | 40.1 ps (40.5) | 40.0 ps (42.1) | 40.1 ps (40.5) | clocks |
| Clock-pin slew at TT | at most 60 ps | 56.8 ps | 56.8 ps | 56.8 ps | 56.8 ps | clocks |
| Static IR drop, VDD / VSS | at most 3% per rail | 2.00 / 2.10% | 2.05 / 2.14% | 2.00 / 2.10% | 2.05 / 2.14% | ir |
| ECO touch | at most 4% of instances | -- | 2 (0.00%) | 74 (0.13%) | 76 (0.14%) | `scripts/eco_touch.tcl` |
| Frozen macros, pins, outline, grid, tree | unchanged | -- | 0 changes | 0 changes but the 18 added and removed flops | same as B | frozen, `scripts/grid_unchanged.tcl` |
| SLVT share | at most 25% | 13.9% | 13.9% | 13.9% | 13.9% | `scripts/check_floorplan.tcl` |
| Full-rate share | at least 0.99 | 1.00 | 1.00 | 1.00 | 1.00 | bench |
| Size | about 50,000 cells | 48,983 logic cells | same netlist | 49,329 (patched RTL) | same netlist | size |
| Macros | 16 + 2 | 16 fakeregfile_128x64, 2 fakeram7_256x34 | same | same | same | macros |
| Outline | die at most 28,050 um2, about 1.6:1, long edge south | 210.06 x 133.38 um (28,018 um2), core 1.59:1 | same | same | same | placement, goals |
| Signal layers | M1 to M7 | M2 to M7 signals, M4 to M7 clocks | same | same | same | routing |
| DRC, LVS | clean | 0 router violations, drc and lvs pass | same | same | same | drc, lvs, routing |

ECO touch counts instances against the base's 55,226 (fillers and taps
aside). The revision B rounds add 60 cells (12 flops, 47 gates and one hold
buffer) and remove 14 (6 flops, the 6 gates that only fed them and 2 of
placement's buffers on their nets); B at ECO also resizes round 1's two
cells. signoff's own touch goal reads 0.134% and 0.138%. signoff's drc
draws its own sample of windows. The memories have typical-only Liberty
views, so every figure that depends on them is an estimate (see the
integration notes, section "SRAM views").

### Targets of revision C

Figures are signoff's from S20 (C's checkout of 1d0dd7b) unless the last
column names a script. Release 1.0's figure from S15 is given for
comparison.

| Target | Specified | C (S20) | C at ECO (S20) | 1.0 (S15) | Measured by |
|---|---|---|---|---|---|
| Die area | at most 22,400 um2, about 1.6:1, long edge south | 22,338 um2, 188.028 x 118.8 um, core 1.60:1 | same | 28,018 um2 | goals, placement |
| Setup at SS, 5% OCV, 3% uncertainty | met | +34.2 ps | +10.3 ps | +35.6 / +7.6 ps | slack |
| Hold at FF / SS | met | +7.4 / +31.6 ps | +10.2 / +31.6 ps | +8.6 / +14.7 ps | slack |
| Port skew, worst corner | at most 5% of the period | 35.0 ps (42.1) | 35.0 ps (40.5) | 27.4 ps | clocks |
| Clock-pin slew at TT | at most 60 ps | 41.6 ps | 41.6 ps | 52.6 ps | clocks |
| Static IR drop, VDD / VSS | at most 3% per rail | 2.01 / 2.11% | 2.05 / 2.16% | 2.00 / 2.09% | ir |
| SLVT share | at most 25% | 12.4% | 12.4% | 13.3% | `scripts/check_floorplan.tcl` |
| ECO touch | at most 4% of instances | -- | 14 of 55,362 (0.03%) | 0.01% | `scripts/eco_touch.tcl` |
| Frozen pins, outline, logic, grid, tree, M8 to M9 | unchanged against C's routed database | -- | 0 changes; 48,949 supply shapes equal | -- | frozen, `scripts/grid_unchanged.tcl` |
| Full-rate share | at least 0.99 | 1.00 | 1.00 | 1.00 | bench |
| Placed instances, utilization | (own figures) | 55,344, 63.8% | 55,346, 63.8% | 55,457, 50.3% | placement |
| Hold buffers | (own figure) | 1,570 | 1,572 | 1,521 | `scripts/hold_buffers.tcl` |
| Power | (own figure) | 143.7 mW (macros 114.3) | 147.4 mW (116.8) | 143.3 mW | power |

C's round resized 12 cells and added 2 hold buffers.

## Other figures

These are the project's own aims and the sign-off bars, not targets of the
specification, from S20 like the targets above.

| Figure | Base | ECO | B | B at ECO | Measured by |
|---|---|---|---|---|---|
| Power (workload at the period) | 144.2 mW (macros 114.2) | 147.9 mW (116.7) | 144.2 mW (114.2) | 148.0 mW (116.7) | signoff power |
| Routed instances | 55,208 | 55,208 | 55,254 | 55,254 | signoff placement |
| Utilization | 50.6% | 50.6% | 50.6% | 50.6% | signoff placement |
| Hold buffers (S8 had about 3,900) | 1,584 | 1,584 | 1,585 | 1,585 | `scripts/hold_buffers.tcl` |
| Scan shift | 9 chains, 1,809 bits | same | chain 3 at 1,018 flops | same as B | `scripts/scan_shift.sh` |
| Coverage (bar 90%) | 100% lines and branches | same RTL | 100% and 100% | same RTL | signoff coverage |
| Mutants (bars 85% and 70%) | 30 of 30, 20 of 20 | same RTL | 30 of 30, 19 of 20 | same RTL | signoff mutants |
| Worst setup path family | position step | F1 filter | position step | F1 filter | `scripts/worst_paths.tcl` |

The worst setup paths were read by `scripts/worst_paths.tcl` at SS on
each S20 final database (five paths each): the position step
(`u_sequencer.pixel[1]` to a column step of the previous-frame position
generator) leads at 1.188 GHz with the F1 filter 3.9 to 4.2 ps behind, and at
1.2355 GHz the F1 filter leads with the position step 1.5 to 1.8 ps
behind. No hold paths were read with it in S20.

Control mutant 92 (the reset of `row_last[0]` held off) cannot change any
output: the row length it keeps is always written again before a check
reads it (the verification plan, section Mutants). signoff proved it
equivalent on the base in S15, so the control draw reads 20 of 20; its
proof on the patched copy stops undecided, so it stays a survivor there
(19 of 20), as it did on the base in a run on a slower machine of the same
kind. Revision B's new logic was not in the default mutant draw; five
seeded draws hit nine mutants of the event transfer and caught all nine.
Case `nonaffine` now holds one-quad frames at the fold-over threshold (one
edge cross product of 0, 1, 100 or 3000 of either sign on each corner of
both references), and the five fold-over mutants of quad setup, which had
survived four of five seeded draws, are caught in every draw that holds
them (verification plan, runs `b_fold2` to `b_fold6`).

## Hand-off views

`make views`, `make eco-views`, `make revision-b-views` and
`make revision-b-eco-views` write each revision's views from its own final
database into `build/<revision>/views/`: LEF abstract (signal pins on M4 and
M5, supply pins on M9, obstructions), Liberty at SS, TT and FF (one OpenROAD
session a corner, from the functional SDC without input drivers, with the
die's area), the routed netlist, SPEF under each corner's name (the kit has
one extraction model), the SDC of both modes and the GDS. The stage reads
each Liberty back in a fresh session and fails on any reader warning or a
statement without its semicolon, and times each model against the flat
block at its corner (`model_compare/model_compare.txt`). The four
released revisions have the same pins. `make revision-c-views` and
`make revision-c-eco-views` do the same for revision C, whose outline and
pin places differ; S20 wrote and read back the views of both. `doc/integration.rst` gives pins, clocks,
resets, port budgets, supplies, the model comparison and rebuilding.

## Known limitations

- `pix_ready` paths into the output FIFO bind both setup and hold; at a
  30 ps setup margin their hold could not be met in run S8. Both pass with
  margin in S15.
- The router's full-chip check on the 1.0 base gave 625 markers. 618 are
  artifacts of the check, and 7 are 1 nm wire-end overlaps on adjacent M4
  and M5 tracks that the kit's deck reports under M4.S.5 and M5.S.5, a class
  that stock ASAP7 blocks also carry and that signoff's drc accepts. They
  are not fixed in 1.1, since the released flow is kept as it is
  (`runs/drt_check.rst`).
- The Liberty models leave out the block's 5% derates, so they are 6 to
  35 ps optimistic on inputs and output hold; each output has one
  clock-to-output table for setup and hold (integration notes, section
  "Models against the flat block"). The tied-low `ahb_hrdata` bits have no
  arc.
- The shift SDC's reference registers are chosen at SS.
- Round 1's setup margin (10 ps) is not reached on the flow's own
  extraction (+7.6 ps), so repair_timing warns (RSZ-0062) in E3 and BE1;
  signoff's slack equals that figure.
- The post-route stage routes every net whose pins changed again, so each
  revision B round reroutes the two leaf nets that gain flops; the core
  leaf's arrivals spread by 7.2 ps at SS (`runs/revision_b.rst`).
- The revision B bench checks the event transfer once a case has finished,
  not during video traffic, and no mutant draw has hit the sticky bits in
  `mc_ahb_regs` or the pending bits (verification plan). These stay open.
- The bank model's stop on a read and a write of one word at one edge is
  armed once both enables have been low together, and the scan shift
  builds the model without it. `fill_race` aims at one word of the freed
  quad's last pair (verification plan).
- The base's worst port skew and clock-pin slew are both at one FIFO
  register (`u_fifo.level[1]`), whose clock arrives 40 ps after the mean of
  the port registers at SS: 40.2 ps against 42.1 at 1.188 GHz, and 40.1 ps
  against 40.5 at 1.2355 GHz, 0.4 ps of margin (S20).
- The post-route stage's second hold pass may trade setup for hold; in S20
  it took one endpoint, with 229 ps of setup slack, and left setup as it was.
- The smallest outline tried for C (20,664 um2, core 1.70:1) routed
  globally without overflow but was not carried to detailed routing.

## RTL and revision B

The RTL is release 1.0's (9d0e862) with one change, the window write
register of e4648ed. Release 1.0's synthesized netlist, from which the
floorplan was sized, has 7,502 um2 of cells (scan flops included) and 5,244 um2 of macros,
12,746 um2 in all, so at 48% utilization the core is 205.74 x 129.06 um
(26,553 um2, 1.59:1, long edge south) and the die 210.06 x 133.38 um.
Revision B changes the RTL and testbench by patches (`eco/revision_b_rtl.patch`,
`eco/revision_b_tb.patch`) that `scripts/revision_copy.sh` applies to a copy
in `build/hyrrokkin_mc_b/src`, whose own synthesis is the reference for the
revision's equivalence check. `eco/revision_b.tcl` makes the same change on
the routed base by query.

## Sign-off

In S15, `signoff run` ended in SIGNOFF PASS on each of the four
revisions of release 1.1: lock, design,
bench, coverage, mutants, gatesim, size, equiv, rtl, structure, crossings,
placement, macros, grid, routing, power, ir, drc, lvs, corners, parasitics,
slack, clocks, electrical, sdc, constrained, exceptions and goals, and
frozen on the three rounds. The `--release` runs add the record check
against `runs/signoff.csv`. For revision B, equiv proved all 8,000 register
next states and 98 outputs of each round equal to the patched RTL's
synthesis, and rtl and gatesim ran the revision B bench on the netlists.
The project's own checks passed on all four: the floorplan check
(utilization, SLVT share, pins, keep-outs, chains and layers), hold
buffers, and the shift through every chain of the routed netlist; on the
base and revision B the four-state reset simulation, and on the rounds
`eco_touch` and `grid_unchanged`. Each of the project's own checks has been
seen failing on a bad input (records in `runs/`).

The grid and the clock-tree structure are frozen for the rounds (see the
specification's Clock trees and Power sections). `signoff/pending` is
empty. The current sign-off is recorded in `runs/s20.rst`, S19's in
`runs/s19.rst`, release 1.1's
run in `runs/s15.rst`, release 1.2's in `runs/s17.rst` and
`runs/s18.rst`, revision C in `runs/revision_c.rst`, revision B's rounds in
`runs/revision_b.rst`, the worst paths in `runs/worst_paths.rst`, and the
runs table is `runs/runs.rst`.

## Tools

The project needs the machine's `signoff` command, which is its sign-off, and
Yosys (with read_slang), OpenROAD, Verilator, Icarus Verilog, KLayout, GNU make,
patch, rsync and Python 3 with its standard library. The ASAP7 platform is
read from `$FLOW_HOME/platforms/asap7`; no kit file is copied into the
repository.

## Test command

```
.ci/run
```

It runs `make ci`: the reference model's tests and a check that the committed
cases equal the generator's output, synthesis, floorplan and placement with
the floorplan check, `signoff run --early` on the placed database,
`signoff run --only lock,design,bench,coverage,mutants` on the base, the
four-state reset simulation and the scan shift through every chain of the
placed netlist (`scripts/`), `signoff run --only
design,bench,coverage,mutants` on revision B's patched copy, and revision
C's synthesis and placement with its floorplan check and `signoff run
--early`. The four parts run side by side. Clean-clone runs of eb5f9d6,
aec7c2c and 1d0dd7b, with no HOME, took 12.1, 15.7 and 12.5 minutes while
routes and sign-off runs shared the machine.

`make signoff` runs one pipeline for each of the six revisions in a single
make: the base's flow to GDS (synthesis, floorplan, placement, clock tree,
routing, the post-route ECO stage, final views) with its own checks,
`signoff run` and views; the timing round (`eco/round1.tcl` through the
post-route stage) with its checks, sign-off and views; the two revision B
rounds (`eco/revision_b_base.tcl`, `eco/revision_b_eco.tcl`) likewise; and
revision C's own flow beside the base's, then C's own round (`make
signoff-c` runs C's two alone). Detailed routes and the router's full-chip
check take turns on a machine-wide lock (`ROUTE_LOCK`, held by flock around
the route itself), because each takes 20 to 33 GB, and every other stage
overlaps them. Every stage is keyed on the content of its inputs, so a kept
build folder reuses what has not changed. From a clean checkout S15 took 222
minutes for the four revisions of release 1.1: 80 of base flow, 33, 33 and
40 for the three rounds, and 36 for the last revision's checks, sign-off
and views. In S20, `make signoff` of 1d0dd7b took 177 minutes to C's and
C at ECO's verdicts, and the base from its post-route stage on with its
three rounds took 146 minutes (`runs/s20.rst`). C's flow took 106 minutes to its final database in CR1 (55 of
them in routing, 14 of which waiting on the lock) and its round 35.

## Layout of the repository

| Folder | Contents |
|---|---|
| `doc/` | specification, interface, design review, verification plan, integration notes |
| `rtl/` | SystemVerilog RTL, one module per file, top `hyrrokkin_mc` |
| `models/` | simulation models of the two macros and of the clock gate |
| `model/` | bit-exact Python reference model, its tests and the case generator |
| `tests/cases/` | bench cases written by `model/gen_cases.py` |
| `tb/` | self-checking top-level testbench |
| `constraints/` | SDC for the `func` and `shift` modes |
| `flow/` | Yosys and OpenROAD flow, block floorplan, pin order, power grid and clock tree; revision C's settings, floorplan, grid, trials and make rules |
| `scripts/` | floorplan, scan shift and reset checks, ECO touch and grid checks, hold-buffer, leaf and worst-path reports, Liberty read-back and model comparison, global-route usage and drop by region, revision copy, stage keys |
| `eco/` | timing ECO round, revision B's patches, edit scripts and make rules, the ECO revision's functional SDC |
| `signoff/` | sign-off configurations of the six revisions, the limits and the pending list |
| `runs/` | runs table, run records and the recorded sign-off figures |
