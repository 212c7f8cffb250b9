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
                                 some quads' first beat in the cycle of its credit
``phase``           phase        phase and limit change every frame, commits swept over -3 to +3
                                 cycles around a frame's first output word
``poison``          basic        every word outside a quad's box poisoned before its beats (R2)
``wide``            wide         boxes 24 to 32 wide at several alignments, 33 wide falls back (R3)
``nonaffine``       nonaffine    non-affine corners (R5), a 1 x 10 frame and a third frame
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
take under a second of simulated time each.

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
* The collision of a beat's write with the freed quad's last read is seen
  only through the output, so it rests on the macro model's read-before-write
  rule.
