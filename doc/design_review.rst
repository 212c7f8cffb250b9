Design review
=============

The plan was reviewed twice by reading it against the requirements, with a
concrete failing case for each finding. R1 to R11 come from the first review
and S1 to S5 from the second. B1 to B4 come from a review of revision B,
the functional ECO that makes the core flags in STATUS write-one-to-clear,
against the released design, and C1 to C5 from a review of revision C, the
block in a compact outline. The table keeps the case, the fix that went into
the specification, and the test or run that covers it. Bench runs are named by
their ``+test`` argument.

====  ===============================================================  ========  =================================================================  ================================================
Case  Failing case                                                     Severity  Fix or reason for none                                             Test or run
====  ===============================================================  ========  =================================================================  ================================================
R1    Beats of four pixels on one line need 132 to 154 beats for a     serious   Beats are 2 x 2 pixels and the origin is the box's top-left        ``workload`` (FIGURE pixels_per_clock against
      22 x 22 footprint in a 128-cycle quad.                                     pixel, so 22 x 22 takes 121 beats. The hub has 6 cycles from       the 0.99 goal)
                                                                                 credit to first beat.
R2    A fallback quad reads pixels that a hub writing only the warped  serious   The hub repeats the quad setup arithmetic and writes box W for     ``poison`` (every word outside the box is
      taps never wrote.                                                          an accepted quad and box T for a fallback quad.                    poisoned); model test of taps inside boxes
R3    An origin at the mean minus 8, rounded to 4, rejects footprints  serious   The origin is the box's top-left pixel.                            ``wide`` (boxes 24 to 33 wide at several
      up to 32 wide that fit.                                                                                                                       alignments)
R4    One applied phase serves two frames at a frame boundary, and     serious   The phase travels with each quad, and a commit names the frame     ``phase`` (phase every frame, commit swept over
      the hub and the block can switch a frame apart.                            from which it applies.                                             -3 to +3 cycles around a frame start)
R5    Eight fraction bits lose the cross term and leave seams.         serious   12 fraction bits in the position, with wider row and column        model test of stepped against exact positions;
                                                                                 step accumulators rounded once.                                    ``nonaffine``
R6    A transfer in the first cycle after reset is lost, and credits   serious   ``hresetn`` resets the AHB slave directly. The block sends one     ``core_reset``, ``ahb_reset``, ``both_reset``
      are never returned after a core reset alone.                               credit per slot after its reset.
R7    ``hresetn`` during the handshake lets the core apply a mix of    serious   The committed copy has no reset and changes only while no commit   ``ahb_reset`` (reset in each hclk cycle of the
      old and cleared values.                                                    is open.                                                           handshake)
R8    Macro power at 3.2 mW per toggling clock pin is three times the  serious   Write clocks are gated per bank pair and read clocks per window.   first routed database: power and IR run
      plan's first figure.                                                       The grid is sized from sign-off's power figure.
R9    31.4 ps less period after the ECO fails every endpoint within    serious   The base is repaired with about 30 ps of margin and timed at the   timing of each routed base at 0.80939 ns
      that margin.                                                               ECO period.
R10   The size limit of 100,000 cells is twice the plan.               serious   None. It is a ceiling at twice the estimate, and the outline from  cell count at first synthesis in the runs table
                                                                                 48% utilization holds the area.
R11   The register file has 210 signal pins, not 211.                  minor     Corrected.                                                         none
S1    A 22 x 22 warped footprint whose union with the translated box   serious   The footprint, fold-over and lane checks are all in the shared     model test of the example quad; ``workload``
      is 24 x 22 needs 132 beats and runs at 92%.                                arithmetic. The hub writes W or T, never their union.              defined by box W
S2    The initial credits arrive while the hub's counters are still    serious   Credits come 20 to 24 cycles after ``core_rst_n`` rises, and the   ``core_reset`` (hub counters leave reset through
      in reset and are lost, so the block hangs.                                 hub's counters must leave reset within 16.                         their own delay)
S3    After a core reset the hub's fills and the frame writer stay a   serious   The hub and frame writer restart at a frame's first quad, and the  ``core_reset`` (whole case checked after the
      few quads ahead of the block for ever.                                     block discards vectors until a start-of-frame flag.                reset)
S4    After a core reset alone, commits name frame numbers that the    serious   The core is unconfigured after its reset. The first commit is      ``core_reset`` (core_reset and discarded flags,
      core will not reach for thousands of frames.                               applied at once and sets the frame count, an open commit is        recommit)
                                                                                 discarded, and ``vec_ready`` stays low until configured.
S5    A second commit before the first is applied has no defined       serious   One commit may be open. A commit written while busy gets an AHB    ``commit``
      outcome.                                                                   ERROR response and changes nothing.
B1    A clear sent to the core erases events that follow it: a beat    serious   The sticky bits live in hclk and a W1C clears them there. Core     revision B ``bad_hub`` (W1C of each bit with
      dropped 1 ns after a W1C of bit 8 is erased when the core                  events cross in a four-phase transfer from pending bits, so an     an event in each core cycle from 4 hclk cycles
      applies the clear some cycles later.                                       event is reported late at most once and never lost.                before to 40 core cycles after)
B2    A new flop on the nearest leaf can land behind a clock gate and  minor     New flops join ungated leaf nets of their clock only, found by     signoff equiv of both revision B rounds;
      is then clocked only on a commit's load cycle.                             tracing each leaf to its clock port.                               gatesim of the revision B bench on their
                                                                                                                                                    netlists
B3    The post-route stage routes every net whose pins changed again,  minor     Each new flop is stitched just ahead of a flop of its own leaf.    sign-off of both revision B rounds (slack,
      clock leaves included, so a new sink moves a whole leaf's                  The two changed leaves are routed again, since the released        clocks); scan shift of their netlists; hold
      arrivals, and stitching by place can break the chain order.                post-route stage is kept as it is, and timed again at both         buffers and leaf timing in their run records
                                                                                 corners.
B4    The outcome of ``hresetn`` during an open event transfer was     minor     Each reset alone, in each cycle of a transfer, has one stated      revision B ``ahb_reset``, ``core_reset`` and
      left undecided.                                                            outcome in the specification, section Revision B.                  ``both_reset``
C1    Revision C's outline rested on the average routing use of the    serious   The outline is set after the 1.0 global route is read by region.   region table of S15's global route and of each C
      1.0 global route, which counts the empty north strip, while the            The channels were the fullest (M3 and M5 up to 94% in a tile), so  placement (runs CP1 to CP6, record of revision
      window channels and tap selects, which set 1.0's 48%, were                 C keeps 1.0's macro row and channel widths and shrinks the logic   C); C's routed sign-off
      never measured.                                                            above the macros.
C2    Revision C adds a whole flow, a round and two sign-offs to the   serious   Detailed routes and the router's full-chip check take turns on a   stage times and peak memory of the release 1.2
      release run, and two detailed routes at once take 44 of 47 GB.             machine-wide lock that make names, and the other stages overlap    run in its record
                                                                                 them.
C3    If C were proved only against its own synthesis, a synthesis     minor     C's configurations take revision B's patched RTL as their design,  signoff rtl and equiv on ``hyrrokkin_mc_c`` and
      fault in revision B's new logic would sit on both sides of the             so rtl proves each final netlist against the RTL and equiv         ``hyrrokkin_mc_c_eco``; gatesim of the revision
      proof.                                                                     against C's own synthesis.                                         B bench
C4    Scaling 1.0's drop over the whole die misses that the logic      serious   The drop is estimated region by region from 1.0's map at the       IR estimate by region in the record of revision
      outside the macro row gets about 1.5 times the power density,              1.2355 GHz workload. The windows set the worst drop and C keeps    C; signoff ir on both C configurations
      on a grid that is frozen for the 1.2355 GHz round.                         them, and the logic's 0.63% becomes about 1%, so C keeps 1.0's
                                                                                 strap pitches.
C5    The plan's power section listed straps on M5 and M6 only, while  minor     The specification names the grid as built, M7 included, and C      C's floorplan check of layers; signoff grid on
      the built grid has M7 straps too.                                          uses the same layer structure.                                     both C configurations
====  ===============================================================  ========  =================================================================  ================================================
