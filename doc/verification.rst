Verification
============

The testbench drives Hyrrokkin-MC as the video hub, the frame writer and
software would, and checks every output word against the bit-exact reference
model. The model in ``model/`` is written from the specification and turns a
grid of vectors and a configuration per frame into the vector link stream, the
boxes that the hub writes for every quad, and the expected output words.
``model/gen_cases.py`` writes these into ``tests/cases/``, and the bench reads
them with ``$readmemh``. Nothing in the bench looks inside the design.

Case files
----------

Each case is a folder with one hex value per line.

===============  ====================================================================
File             Contents
===============  ====================================================================
``meta.hex``     number of frames, vector nodes and quads
``frames.hex``   per frame: 15:0 frame number, 23:16 phase, 29:24 limit, 39:32 W,
                 56:48 H
``vectors.hex``  the 34-bit vector link stream of all frames
``quads.hex``    per quad: previous-frame origin x and y (16 bits signed each),
                 columns and lines of its box, the same for the next frame at bit
                 48, and bit 96 set for an accepted quad
``expect.hex``   128 output words per quad, in output order
===============  ====================================================================

The hub writes, for each quad and reference, the beats that cover the box
from the origin, with pixel data from a test image that both the model and
the bench compute. Component ``k`` of reference ``r`` (0 previous, 1 next) at
``(x, y)`` is, with ``X`` and ``Y`` the low 16 bits of ``x`` and ``y`` and all
arithmetic modulo 2^32::

    h = X * 40503 + Y * 32603 + ((X * Y) mod 65536) * 7 + k * 797 + r * 373
    value = ((h ^ (h >> 11)) >> 2) & 1023

The poison pixel is 0x15555555.

Runs
----

==================  ===========  ===================================================================
Run                 Case         What it shows
==================  ===========  ===================================================================
``workload``        workload     32 quads with boxes up to 22 x 22 at all alignments, hub at full
                                 speed, output always ready; prints ``FIGURE pixels_per_clock``;
                                 the first two grid rows taken within 4 (W + 1) + 2 W cycles
``basic``           basic        warped, fallback and fold-over quads, each check failing on one
                                 reference only, and the 21 x 21 shear quad of the second review;
                                 some quads' first beat in the cycle of its credit; then, after a
                                 core reset, a pass of ``fill_race``
``fill_race``       basic        hub at full speed, every quad's first beat in the cycle of its
                                 credit on the word that the freed quad reads last (below)
``phase``           phase        phase and limit change every frame, commits swept over -3 to +3
                                 cycles around a frame's first output word
``poison``          basic        every word outside a quad's box poisoned before its beats (R2)
``wide``            wide         boxes 24 to 32 wide at several alignments, 33 wide falls back (R3)
``nonaffine``       nonaffine    non-affine corners (R5), a 1 x 10 frame and a third frame, then
                                 56 one-quad frames at the fold-over threshold (below)
``backpressure``    workload     random ``pix_ready``, data held while stalled
``core_reset``      basic        ``core_rst_n`` alone at 16 cycles in mid-traffic, first-cycle beat
                                 and node not taken, initial credits, recommit and full rerun
``ahb_reset``       basic        ``hresetn`` alone in each hclk cycle of a commit, first-cycle
                                 transfer after it
``both_reset``      phase        both resets together from a random point
``bad_hub``         basic        a beat without a credit and a misplaced start-of-frame flag set
                                 their status flags, and later quads are still right. Then, after a
                                 core reset, an extra end-of-row flag on node 1 of a middle row, the
                                 flag of a last row one node early, and one a node late that is held
                                 back until setup has released that row. Each sets ``vec_framing``,
                                 the frames before it are right, and a clean pass follows
``commit``          basic        busy, ERROR on a second commit, late commits, register resets and
                                 clamping, undefined addresses
==================  ===========  ===================================================================

Each run ends with ``BENCH PASS`` and a watchdog ends a hung run. The runs
take under a second of simulated time each. Times are read from
``$realtime`` through a real variable, because Verilator truncates it to
whole nanoseconds inside a product. Before that was done, a 16-cycle core
reset of ``core_reset`` could be up to 1 ns short of its minimum length, and
the commits of ``phase`` were placed to the nanosecond.

Fill race
~~~~~~~~~

A slot is freed at its quad's last issue, and the hub may put the first beat
for the next quad in that slot on the fill port in the credit cycle itself.
The freed quad's last pair reads its bank words one cycle later, and the
window's write register puts that beat's write one edge after the read. A
read and a write of one word at one edge would reach the macro through
different clock pins, and the macro gives no order between them, so the bank
model stops the simulation with an error when they meet.

In ``fill_race`` the hub sends each quad's first beat in its credit cycle,
aimed at the word that holds lane 0's top-left tap of the freed quad's last
pair, pixel (15, 14). That tap always has a nonzero weight. The bench
computes the word from the freed quad's corner vectors, its frame's phase and
its origin in ``quads.hex``, with the stepped position of the specification,
so it still does not look inside the design. Where that word lies outside the
new quad's box, or the hub already holds the credit, the quad is filled as
usual. The run fails unless such a beat went out on both windows and both
slots. The sign-off allows twelve runs, so the run list carries the test as
the second pass of ``basic``, and ``+test=fill_race`` runs it alone.

Fold-over frames
~~~~~~~~~~~~~~~~

The last 56 frames of ``nonaffine`` hold one quad each, and in each quad a
single cross product ``zn`` of one reference decides the fold-over check. It
takes the values 0, +1, -1, +100, -100, +3000 and -3000 at every corner n of
both references. The other seven products are at least 4096 and the
footprint and lane checks pass, so a quad is accepted exactly when its
``zn`` is positive.

``model/gen_cases.py`` pulls corner ``K(n+1)`` onto the diagonal from
``K(n)`` to ``K(n+2)``, where ``zn`` is zero, and then slides it along that
diagonal until ``zn`` has its value. For a zero the term ``en.x * e(n+1).y``
is even, and for +1 it is odd. The hardware decides the check by comparing
the two terms of ``zn``, and a fault in the lowest bit of either term shows
only in such quads.

The pull is about 7.5 pixels on the chosen reference, and the other
reference moves the opposite way, scaled by the ratio of the two scales.
Previous-frame quads therefore run at phase 0x80 or 0xC0 and next-frame
quads at 0x40 or 0x80. At phase 0x40 a previous-frame quad would move 22.5
pixels out on the next frame and fail the footprint check. Every node has
occlusion weight 8, so the blend weight equals the phase and both
references reach the output.

Mutants
-------

The sign-off draws 30 mutants over all modules and 20 more in control logic,
and replaces a mutant that it proves to change no output. In runs
``base_mutants`` and ``base_final`` (release 1.0, default draw, the second
with the time fix above) all 30 and all 20 were caught, after two control
mutants had been replaced as proved equivalent.

One of those two was reported as a survivor by a run on a slower machine: the
reset of the length register of row slot 0 in the vector buffer held off
(``row_last[0]`` in ``mc_vector_buffer``). No test at the ports can catch it.
After a core reset the buffer starts with its write row and setup's top row
at slot 0 and no row ahead. Quad setup reads a quad only once a row is ahead
(specification, section "Vector buffer"), and the end-of-row flag that
completes the first row after the reset is also the one that writes slot 0's
length, so the end-of-row check never reads the old value. The end-of-frame
check reads the bottom row's length only when two rows are ahead, and fails
on the row count alone when they are not. The sign-off's own proof agrees. In
``base_mutants`` and ``base_final`` it showed the mutant equivalent in about
4 s of its 20 s limit.
When the proof ends without a verdict the mutant stays a survivor. That is
what happened on the slower machine, and on the revision B copy, whose larger
design takes the proof to its limit of eight time frames (runs ``b_full1``
and ``b_final3``). The bar of 14 of 20 control mutants allows for it, so we
list it here instead of adding a test that cannot catch it.

Known gaps
----------

These were found while writing and running the bench and are not covered
yet.

* The ``phase`` sweep is placed around each frame's first output word, not
  around quad setup's frame start, which comes up to three quads earlier.
* ``ahb_reset`` does not sweep the acknowledge phase of a commit that waits
  for its frame.
* The words of a badly framed frame and of the frames after it are not
  compared, because the specification does not define them.
* A row whose end-of-row flag has not come when setup releases it is not
  checked on its own. In the late-flag pass the flag is already set by then.
* The link rate check allows one node every two cycles and a setup read of
  every quad of the first row, so it is loose. It catches a setup that holds
  the buffer for 40 cycles only because the workload grid is eight quads wide.
* ``fill_race`` aims each credit-cycle beat at one word of the freed quad's
  last pair, the one holding lane 0's top-left tap. Collisions at the pair's
  other words are met only where the shuffled order of other runs puts them.

Revision B bench
----------------

The revision B bench is the release 1.0 bench with ``eco/revision_b_tb.patch``
applied. ``scripts/revision_copy.sh`` applies it together with the RTL patch
to a copy of ``rtl/``, ``tb/`` and ``design.json``, and
``signoff/hyrrokkin_mc_b.toml`` runs that copy. It has the same twelve runs,
and the release 1.0 checks stay in, with the ID register now expected to
read 0x4D430202. The one exception is the commit for frame 2 in ``commit``,
which is now made late (see below).

Events
~~~~~~

The revision B checks run once a run's case has finished. The hub and the
frame writer are then quiet, and every event comes from the bench at a core
edge that it chooses.

=======  =============================================================  ==============================
Bit      Source                                                         Event edge
=======  =============================================================  ==============================
8, 9     a beat to slot 0 of the window after one beat with ``last``    the edge after the one at
         has made it FULL (no quad follows, so every later beat to it   which the beat is sampled
         is dropped)
10       a start-of-frame node at the start of a row, then more         1 to 3 cycles after the node
         start-of-frame nodes, each of them misplaced                   is taken
=======  =============================================================  ==============================

The specification does not say in which cycle a taken node is written, so
the bench allows one to three cycles, with quad setup idle and the link
buffer empty. Bit 10 is therefore checked against the arrival edges of that
range, while bits 8 and 9 are checked to the edge.

Software in the bench reads STATUS back to back, one read per hclk cycle,
and each read is compared with the bits as they stand at the edge that ends
its address phase. With no transfer open, an event's bits are set at the
third hclk edge after the launch, which is the core edge after the event
edge. The bench works out that edge from the two clocks and expects the bit
to change exactly there. When the launch coincides with an hclk edge, the
simulator may order the two clocks either way, so the second hclk edge after
the launch is accepted as well. A W1C clears at the end of its data phase,
and an arrival at that same edge leaves the bit set. An event during an open
transfer must arrive in the next transfer, which sets its bits more than
4 Tc + 4 Th and at most 6 Tc + 6 Th after the open one.

Revision B runs
~~~~~~~~~~~~~~~

==================  ==========================================================================
Run                 Revision B checks
==================  ==========================================================================
``bad_hub``         B1: a W1C of bit 8, 9 or 10 alone, with one event in each core cycle from
                    12 before to 40 after the first core edge after the write's data phase
                    (159 writes, 4 hclk cycles before to 40 core cycles after). The other two
                    bits are set and must stay set. An event that arrives before the end of
                    the data phase is cleared, and one that arrives at or after it reads as
                    set from its arrival on. Then 27 trials of events during an open
                    transfer: a dropped beat, then another kind 0 to 26 cycles later (the other
                    window, or a framing event every third trial) and, from 1 cycle on, the
                    same kind again.
                    The first bit is cleared as soon as it arrives, and both later events must
                    come in the next transfer.
``ahb_reset``       B4 for ``hresetn``, held low for two hclk cycles and falling at each hclk
                    edge from 5 before to 9 after the edge at which an event's bits would be
                    set, with bit 10 set beforehand. A reset low at that edge or at an earlier
                    one after the launch must have the bits set at the third hclk edge at
                    which ``hresetn`` is high, a later reset clears them for good, and a reset
                    before the launch leaves the usual arrival. In the first nine steps a
                    second event at the launch edge waits in the core and must be reported
                    after the reset. The first transfer after each reset is a STATUS read,
                    which must show busy until the acknowledge is seen low, and nothing
                    arrives in the 30 ns after a final W1C.
``core_reset``      B4 for ``core_rst_n``, held low for 16 cycles and falling at a random point
                    of each core cycle from 4 before to 26 after an event edge. Bits 8 to 10
                    may be set before the pin falls only once the transfer has set them, and
                    must read 0 from the third hclk edge after the fourth core edge after the
                    pin falls. An event 9 cycles after the pin rises (the earliest at which the
                    hub can fill a slot and drop a beat) must arrive more than Tc + 2 Th after
                    its edge, at most 3 Th after a launch that comes at most 3 Th + 3 Tc after
                    the core leaves reset, and only once.
``both_reset``      B4 with both resets from one hclk edge, six times, at a random point from
                    2 hclk cycles before to 30 core cycles after an event, with ``hresetn`` low
                    for 2 to 8 hclk cycles and ``core_rst_n`` for 16 to 40 core cycles. Bits 8
                    to 10 must read 0 from the first cycle after ``hresetn`` until the event
                    after the core reset, which is checked as in ``core_reset``.
``commit``          ID 0x4D430202. A W1C with zeros in bits 8 to 10, a W1C of each bit alone
                    while the others are set, three W1C writes back to back, and the same W1C
                    twice followed by zeros. A W1C in the cycle after a COMMIT and one in the
                    cycle before, each on a core just reset, with the COMMIT taken and applied
                    and bit 4 kept. A W1C of bits 8 to 10 leaves bit 4, and a W1C of bit 4
                    leaves bits 8 to 10. For release 1.0 behaviour, the commit for frame 2 is
                    made 1024 frames in the past and must serve frame 2 late, two reads of
                    each staging register with another one's data still on the bus return
                    its own value, and a COMMIT for a frame 1024 ahead stays open. A COMMIT
                    then gets ERROR, and a PHASE write or a COMMIT presented in the first
                    ERROR cycle and cancelled in the second is not taken.
``workload``        As in release 1.0, at full rate (its ``FIGURE`` lines). It also checks that
                    node ``qx`` of grid row ``qy + 2`` is taken before quad ``(qx + 1, qy)``
                    starts, since quad setup has finished with that node by then.
``backpressure``    As in release 1.0, with a 40-cycle stall of ``pix_ready`` every 173
                    cycles, so that the output FIFO fills up at every position.
==================  ==========================================================================

The checks of ``workload`` and ``backpressure`` and the release 1.0 checks
of ``commit`` were added for survivors of the seeded mutant draws below. The
release 1.0 bench does not have them.

Results of the revision B bench
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

Each row is one ``signoff run signoff/hyrrokkin_mc_b.toml``, named by its
output folder, on the copy that ``scripts/revision_copy.sh`` wrote into
``build/hyrrokkin_mc_b/src``. The runs up to ``b_bench`` used ``-j 4`` and
the later ones ``-j 3``. A seeded draw is ``--only mutants --seed N``. The
mutant figures are caught of 30 over all modules and caught of 20 in control
logic.

===============  ================================  ===============================================
Run              Checks                            Result
===============  ================================  ===============================================
``b_full1``      design, bench, coverage, mutants  first revision B bench: 12 of 12 runs pass,
                                                   100% of lines and branches, mutants 30 and 19
                                                   (the row-length reset of section Mutants)
``b_seed2``      mutants, seed 2                   27 and 19
``b_seed2b``     mutants, seed 2                   27 and 20, after the link check of
                                                   ``workload``
``b_seed3b``     mutants, seed 3                   29 and 19
``b_seed4``      mutants, seed 4                   28 and 20
``b_seed5``      mutants, seed 5                   27 and 17
``b_seed5c``     mutants, seed 5                   28 and 17, after the commit 1024 frames late
``b_seed6``      mutants, seed 6                   28 and 19
``b_seed6b``     mutants, seed 6                   28 and 20, after the busy check after
                                                   ``hresetn``
``b_seed5d``     mutants, seed 5                   28 and 19, after the second read of each
                                                   staging register and the cancelled COMMIT
``b_final3``     design, bench, coverage, mutants  12 of 12 runs pass in 1.0 s of simulation,
                                                   ``pixels_per_clock`` 2.0, 100% of lines and
                                                   branches, mutants 30 and 19 (the row-length
                                                   reset of section Mutants)
``b_bench``      design, bench                     12 of 12 runs pass on the final patch
``bench_b``      design, bench                     12 of 12 runs pass with the fold-over frames
                                                   (``nonaffine`` has 78 quads in 59 frames)
``b_fold2``      mutants, seed 2                   28 and 20, after the fold-over frames
``b_fold3``      mutants, seed 3                   29 and 19
``b_fold4``      mutants, seed 4                   29 and 20
``b_fold5``      mutants, seed 5                   30 and 20
``b_fold6``      mutants, seed 6                   29 and 20
===============  ================================  ===============================================

The default draw holds no mutant of the new logic, so seeds 2 to 6 were run
until some were drawn. Nine mutants of the event transfer in
``mc_config_sync`` came up (request and acknowledge registers and their
reset values, the request synchronizer and the launch condition), and all of
them were caught, mostly by ``commit``, ``both_reset`` and ``wide``. No draw
held a mutant of the sticky bits in ``mc_ahb_regs`` or of the pending bits in
the windows and the vector buffer. Those lines and branches are all reached.

The ``b_fold`` rows repeat the five draws after the fold-over frames were
added to ``nonaffine``. Every fold-over mutant is now caught by
``nonaffine``: ``fold_first[0]`` stuck at 0 (seed 2), ``fold_b[5]`` (seed
4), ``fold_first[0]`` stuck at 1 and ``fold_a[1]`` (seed 5) and
``corner_k[16]`` (seed 6). The same run also catches the inverted condition
under which quad setup takes the frame height (seed 5). With that condition
inverted, the height is loaded in the frame-start cycle, while the previous
frame's configuration still stands, and not in step 0. A frame of one quad
flags its end in step 1 of that quad, so the first one-quad frame, which
follows a frame of two quad rows, misses its frame end and the output goes
wrong from the next quad on.
The release 1.0 bench passes with the new cases as well (run ``bench``, 12
of 12 runs on ``rtl/``). Coverage and the default draw were not run again.

Known gaps in the revision B bench
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The bench files and revision B's bench patch are held at their release 1.1
content while revision C is built, because that work pushes area, so the
gaps below that need bench changes stay open until then. New cases from the
generator are allowed meanwhile.

* The cycle in which a taken node is written is not specified, so bit 10 is
  checked against three possible event edges.
* The specification gives the clear after a core reset from the moment the
  core enters reset. The bench takes that as the fourth core edge after the
  pin falls, which is the latest that the reset synchronizer allows.
* The rule that the core treats the acknowledge as high after a core reset
  is not exercised. At the minimum reset length the hclk side has already
  dropped its acknowledge when the core leaves reset: the request falls
  within five cycles of the pin and the acknowledge at most 3 Th later,
  about 11.7 ns after the pin falls, while the core leaves reset 20 cycles,
  16.8 ns, after it.
* The revision B checks run with the video stopped. Events during traffic
  are covered only by the release 1.0 ``bad_hub`` checks.
* Several events of one kind in one transfer can only be seen as one bit.
* Survivors that remain in the seeded draws (runs ``b_fold2`` to
  ``b_fold6``) are the entry clock-gate enables of the output FIFO (entries
  7 and 10), the write clock-gate enable of one bank, a freed slot put in
  another state than FREE, the reset of all four row lengths and
  ``quad_x[1]``. We take these as equivalent. A spurious entry load hits
  only a free entry, since the long stalls of ``backpressure`` fill the FIFO
  at every position without a wrong word. The bank's macro keeps its own
  write enable, so an extra write clock writes nothing. The freed slot still
  takes beats, as a FILLING slot does. The row lengths are covered by
  section Mutants, and the quad position cancels out of every
  window-relative quantity.
