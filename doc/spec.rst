Hyrrokkin-MC specification
==========================

Hyrrokkin-MC is one slice of the motion compensation in an 8K120 frame-rate
converter. It takes a control grid of motion vectors and two reference frames,
warps each 16 x 16 output quad by bilinear interpolation of its four corner
vectors, filters both reference frames at the warped positions and blends them
into the interpolated frame. Two slices cover the 8K width, so one slice
produces 3840 x 4320 pixels a frame at two vertically adjacent pixels per core
clock (2.38 Gpixel/s at 1.188 GHz).

The block is closed flat in ASAP7. The top module is ``hyrrokkin_mc``. Ports,
registers and the rules that the video hub must follow are in the interface
document. This document gives the function bit-exactly, the pipeline, the
resets and the physical plan. The reference model in ``model/`` implements the
arithmetic below and is the golden source for every expected pixel in the
testbench.

Main sizes
----------

=========================  ============================================  ==========================================
Item                       Value                                         Derivation
=========================  ============================================  ==========================================
Lanes (``LANES``)          2                                             output rows per clock
Core period                841.75 ps (809.39 ps after the ECO)           8K120 pixel clock divided by four
Quad time                  128 cycles                                    256 pixels over two lanes
Grid row                   up to 256 nodes (241 at 8K)                   3840 / 16 + 1
Window                     8 banks of 128 x 64 bits per reference        two slots of 32 x 32 pixels, two a word
Fill beat                  2 x 2 pixels, at most 256 beats a slot        address: slot, line pair, word column
Output word                60 bits                                       two 30-bit pixels
Position                   20 bits signed, 12 fraction bits              window-relative
Macros                     16 fakeregfile_128x64, 2 fakeram7_256x34      windows, vector buffer
=========================  ============================================  ==========================================

Only ``LANES = 2`` is built and verified. The lane check below and the 4 x 4
read patch are written for two lanes.

Data flow
---------

Vectors enter the vector buffer. Quad setup reads the four corners of the next
quad, scales them by the frame phase, decides whether the quad is accepted or
falls back, and hands start positions and steps to the position generators.
The sequencer issues one pixel pair per cycle. For each reference, the
address generator turns the two lanes' positions into a 4 x 4 patch of bank
addresses, the window returns the patch, the tap select picks each lane's
2 x 2 taps, and the bilinear filter interpolates. The blender mixes the two
references and the output FIFO drives the pixel port. The hub fills the
windows through the fill ports and gets a credit for every slot that the
block frees.

Units
~~~~~

=====================  ======  ===============================================================
Unit                   Copies  Function
=====================  ======  ===============================================================
``mc_vector_buffer``   1       link skid buffer, two 256 x 34 node rows, row flow control
``mc_quad_setup``      1       corner scaling, checks, origins and stepping parameters
``mc_position_gen``    2 x 2   x and y accumulators per reference and lane, occlusion per lane
``mc_address_gen``     2       patch base, bank addresses, tap selects, weights
``mc_ref_window``      2       eight 128 x 64 macros, fill decode, slot states, credits
``mc_tap_select``      2       16:1 select of each lane's four taps, tap registers
``mc_bilinear``        2 x 2   four-tap filter per component
``mc_blend``           2       reference mix per lane and rounding
``mc_output_fifo``     1       16 words, drives the pixel port
``mc_sequencer``       1       quad start, issue, slot release
``mc_ahb_regs``        1       AHB-Lite slave with configuration and status
``mc_config_sync``     1       commit handshake into the core, status back to hclk
=====================  ======  ===============================================================

Wrappers hold every macro and special cell: ``mc_sram_1r1w``, ``mc_sram_1rw``,
``mc_clock_gate`` (ICG with test enable), ``mc_sync`` (two-flop synchronizer)
and ``mc_reset_sync``.

Frame and quad order
--------------------

A frame of the slice has ``W`` quads across and ``H`` quad rows (``W = 240``
and ``H = 270`` at 8K, both programmable for smaller frames). The grid has
``(W + 1) x (H + 1)`` nodes. Node ``(k, r)`` sits at output pixel
``(16k, 16r)``. Quad ``(qx, qy)`` has the corner nodes ``(qx, qy)``,
``(qx+1, qy)``, ``(qx, qy+1)`` and ``(qx+1, qy+1)``, called 00, 10, 01 and 11.
Quads are processed in raster order, ``q = qy * W + qx``, and quad ``q`` uses
window slot ``q mod 2`` of both windows. The count ``q`` runs on from frame
to frame, so slots alternate across frame boundaries too.

Inside a quad the output pixel ``(i, j)``, with column ``i`` and row ``j`` in
0 to 15, is at output position ``(16 qx + i, 16 qy + j)``. The quad is issued
as eight row pairs ``m`` = 0 to 7, each of 16 columns ``i`` = 0 to 15. Lane 0
computes pixel ``(i, 2m)`` and lane 1 pixel ``(i, 2m + 1)`` in the same cycle,
and they leave together in one output word.

Fixed-point formats
-------------------

=================  ========================  ==============================================
Quantity           Format                    Note
=================  ========================  ==============================================
Node vector        14 bits signed            unit 1/16 pixel, range -512 to +511.94 pixels
Occlusion weight   4 bits unsigned           8 is neutral
Phase ``P``        8 bits unsigned           output time = ``P / 256`` between the frames
Scaled vector      22 bits signed            unit ``u`` = 1/4096 pixel
Position           20 bits signed            12 fraction bits, window-relative
Pixel              3 x 10 bits               component 0 in bits 9:0
Filter result      14 bits unsigned          10 integer and 4 fraction bits
=================  ========================  ==============================================

Every shift below is arithmetic (floor for negative values), and all
arithmetic is exact over the integers unless a width is given.

Quad setup arithmetic
---------------------

The hub repeats this section bit-exactly to decide which beats it writes, so
any change here is an interface change. It is evaluated for each reference
``r``, previous (``prev``) and next (``next``), with the configuration that is
applied to the quad's frame (phase ``P`` and footprint limit ``L``).

Scaling
~~~~~~~

The scale is ``s = -P`` for the previous frame and ``s = 256 - P`` for the next
frame. Each corner vector component ``v`` becomes ``d = v * s``, in units of
``u``. The product is exact, because 1/16 pixel times 1/256 is 1/4096 pixel.

For each axis the bilinear coefficients are::

    a = d00
    b = d10 - d00
    c = d01 - d00
    e = d11 - d10 - d01 + d00

Stepped position
~~~~~~~~~~~~~~~~

The absolute position of output pixel ``(i, j)`` in the reference frame, in
units of ``u``, is::

    Xq = 16 * qx * 4096
    Yq = 16 * qy * 4096

    px(i, j) = ((16 * (Xq + ax) + j * cx + 8) >> 4)
             + i * ((2^20 + 16 * bx + j * ex + 128) >> 8)

    py(i, j) = ((16 * (Yq + ay) + j * (2^16 + cy) + 8) >> 4)
             + i * ((16 * by + j * ey + 128) >> 8)

This is what the position generators compute. The row start carries four
more fraction bits than the position (unit ``u / 16``), and the column step
eight more (unit ``u / 256``). Both are rounded once, as shown, so the
position accumulator itself stays at 20 bits. Compared with the exact
bilinear value ``16 qx + i + (a + b i/16 + c j/16 + e i j/256) / 4096``, every
stepped position is within 8 ``u`` (1/512 pixel).

The four corner pixels of the quad are ``K0 = (0, 0)``, ``K1 = (15, 0)``,
``K2 = (15, 15)`` and ``K3 = (0, 15)``.

Warped box W
~~~~~~~~~~~~

The warped tap box is found from the corner pixels with a guard of 16 ``u``,
which covers the stepping error of every inner pixel, so that each tap of
every pixel lies inside the box::

    wx_lo = (min px(Kn) - 16) >> 12
    wx_hi = ((max px(Kn) + 16) >> 12) + 1
    wy_lo = (min py(Kn) - 16) >> 12
    wy_hi = ((max py(Kn) + 16) >> 12) + 1

W spans ``wx_hi - wx_lo + 1`` columns and ``wy_hi - wy_lo + 1`` lines.

Translated box T
~~~~~~~~~~~~~~~~

The mean vector is ``m = (d00 + d10 + d01 + d11 + 2) >> 2`` for each axis.
Translated by it, pixel ``(i, j)`` sits at ``(Xq + mx + 4096 i, Yq + my + 4096
j)``, and its tap box is always 17 x 17 pixels::

    tx_lo = (Xq + mx) >> 12        tx_hi = tx_lo + 16
    ty_lo = (Yq + my) >> 12        ty_hi = ty_lo + 16

Checks
~~~~~~

A quad is accepted when all three checks pass on both references. Otherwise
it falls back on both references.

Footprint
    W spans at most ``L`` columns and at most ``L`` lines. ``L`` is the
    footprint limit register, 17 to 32, and 32 after reset. Because of the
    guard and the right-hand tap, even an undistorted quad has an 18 x 18 box,
    so a limit of 17 makes every quad fall back.

Fold-over
    The corner pixels are taken at 1/16 pixel, ``kn = (px(Kn) >> 8,
    py(Kn) >> 8)``. With the edges ``en = k(n+1 mod 4) - kn``, each cross
    product ``zn = en.x * e(n+1).y - en.y * e(n+1).x`` must be greater than
    zero, for n = 0 to 3. The undistorted quad gives ``zn = 240 * 240``. A
    quad whose corners are not in clockwise order on the screen (y down), or
    whose outline is concave or degenerate, fails. Whenever the footprint
    check passes, every edge component lies in -511 to +511, so the hardware
    computes this check at 11 bits and its result only matters then.

Lane spread
    The two lanes of a column are one row apart. For ``i`` = 0 and 15::

        Dx(i) = 16 * cx + i * ex
        Dy(i) = 2^20 + 16 * cy + i * ey

    must satisfy ``|Dx(i)| <= 2^20 - 4096`` and ``|Dy(i)| <= 2^21 - 4096``.
    ``Dx / 256`` is the exact lane difference in ``u``, and the stepped lanes
    differ from it by less than 16 ``u``. A passing quad therefore has lanes
    whose integer positions differ by at most one column and two lines, so
    both lanes' 2 x 2 taps lie in one 4 x 4 patch whose left column is even.
    The check keeps the sign, so a quad turned by 90 or 180 degrees can pass,
    with lane 1 above or left of lane 0 and negative steps.

Window origin and stepping parameters
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

For an accepted quad the origin of each reference's window is W's top-left
pixel ``(wx_lo, wy_lo)`` and the stepping uses the warped coefficients.

A fallback quad uses T's top-left pixel ``(tx_lo, ty_lo)`` as origin and the
mean vector as a pure translation: ``a = m`` and ``b = c = e = 0`` on both
axes and both references.

The window-relative position is the absolute one less ``4096 * origin``, and
the formulas above hold for it with ``Xq + ax`` replaced by ``Xq + ax -
4096 * ox`` (and the same for y). Every position of an accepted or fallback
quad lies in ``[0, 32)`` pixels, and every tap column and line in 0 to 31.

Occlusion and blend weight
~~~~~~~~~~~~~~~~~~~~~~~~~~

The occlusion weight is interpolated exactly, in units of 1/256::

    O(i, j) = (16 - i)(16 - j) o00 + i (16 - j) o10 + (16 - i) j o01 + i j o11

and the blend weight of the next frame, 0 to 256, is::

    alpha = clamp(P + 2 * (O >> 4) - 256, 0, 256)

so a neutral weight of 8 mixes the frames by phase alone, 0 takes the
previous frame only, and 15 leans toward the next frame. The phase ``P`` is
the one applied to the quad's frame, and it travels with the quad to the
blender. Fallback does not change the occlusion weights.

Pixel arithmetic
----------------

Taps and weights
~~~~~~~~~~~~~~~~

For a window-relative position ``(x, y)`` the integer tap is ``xi = x >> 12``,
``yi = y >> 12`` and the fraction is ``fx = (x >> 8) & 15``, ``fy = (y >> 8) &
15``. The taps are ``t00 = (xi, yi)``, ``t10 = (xi + 1, yi)``, ``t01 = (xi, yi +
1)`` and ``t11 = (xi + 1, yi + 1)`` with the weights::

    w00 = (16 - fx)(16 - fy)    w10 = fx (16 - fy)
    w01 = (16 - fx) fy          w11 = fx fy

A tap whose weight is zero may be read from any slot word, because it does not
change the result.

Bilinear filter
~~~~~~~~~~~~~~~

For each component ``k`` of 0 to 2::

    F = (w00 t00 + w10 t10 + w01 t01 + w11 t11 + 8) >> 4

``F`` has 10 integer and 4 fraction bits and at most 16368.

Blend
~~~~~

With ``Fp`` and ``Fn`` from the previous and next frames::

    pixel = min((((256 - alpha) * Fp + alpha * Fn + 2048) >> 12), 1023)

The hardware computes both as linear interpolations, which are equal to the
sums above over the integers. For a fraction ``f`` of n bits, ``(2^n - f) p +
f q`` is ``p`` plus one row per bit of ``f``, and each row holds ``q`` where the
bit is set and ``p`` where it is not, shifted by the bit's weight. So the
filter is::

    H0 = 16 t00 + fx (t10 - t00)        H1 = 16 t01 + fx (t11 - t01)
    F  = (16 H0 + fy (H1 - H0) + 8) >> 4

with H0 and H1 registered between F1 and F2, and the blend is the same with
the 9-bit ``alpha`` (``alpha = 256`` selects ``Fn`` in every row). Each stage
compresses its select rows in one carry-save tree with one carry-propagate
adder at the end, in the manner of the regular reduction in "A Regularly
Structured Parallel Multiplier with Low-power Non-binary-logic Counter
Circuits" (VLSI Design, 2001), section 1. Rows of 2:1 selects need no sign
handling and have about a third of the partial products of the four 9-bit
weights. The final ``min`` never acts, because ``F`` is at most 16368, so the
hardware has no clamp.

Reference windows
-----------------

A window holds two slots of 32 x 32 pixels in eight 128 x 64 banks. A 64-bit
word holds two horizontally adjacent pixels: the left (even column) one in
bits 29:0 and the right one in 59:30. Bits 63:60 are written as zero. Pixel
``(x, y)`` of slot ``s`` is in bank ``4c + r``, with ``c = (x >> 1) & 1`` and
``r = y & 3``, at word address ``{s, y[4:2], x[4:2]}``.

A 4 x 4 patch whose left column ``bx`` is even touches every bank once. The
patch base of a cycle is ``bx = min(xi0, xi1) & ~1`` and ``by = min(yi0,
yi1)`` over the two lanes. Bank ``(c, r)`` is read at the patch's column
``bx + 2((c - (bx >> 1)) mod 2)`` and line ``by + ((r - by) mod 4)``. Columns
and lines beyond 31 wrap inside the slot. They are never used, because every
used tap lies inside the window.

Fill
~~~~

A fill beat carries a 2 x 2 block: slot ``s = addr[8]``, line pair ``p =
addr[7:4]`` and word column ``cw = addr[3:0]``. Its data holds the pixels
``(2cw, 2p)``, ``(2cw + 1, 2p)``, ``(2cw, 2p + 1)`` and ``(2cw + 1, 2p + 1)`` in
bits 29:0, 59:30, 89:60 and 119:90. A beat writes two banks at the same
address: line ``2p`` into bank ``4 (cw & 1) + 2 (p & 1)`` and line ``2p + 1``
into the next bank. Slot pixel ``(x, y)`` holds reference pixel ``(ox + x, oy
+ y)`` of that quad's origin.

For each quad and reference the hub writes exactly the beats that cover the
box, W for an accepted quad and T for a fallback quad, relative to the
origin: word columns 0 to ``(hi_x - lo_x) >> 1`` and line pairs 0 to ``(hi_y -
lo_y) >> 1``. A 22 x 22 box takes 121 beats at any alignment and T takes 81.
The last beat carries ``last``. Beats within a slot may come in any order.

Slot states
~~~~~~~~~~~

Each slot of each window is FREE, FILLING, FULL or IN_USE. A beat to a FREE
slot makes it FILLING, a beat with ``last`` makes it FULL, the sequencer makes
it IN_USE at the quad's first issue and FREE again at the quad's last issue.
Each release sends a credit on that window's credit port in the next cycle. A
beat to a FULL or IN_USE slot is dropped and sets the window's overrun flag.

A taken beat is written into the banks two cycles after it is registered at
the pins. A beat on the port in the cycle of the credit is therefore written
one edge after the freed quad's last read, and no bank word is ever written
and read at the same edge.

Pipeline
--------

A pixel pair issued in cycle ``t`` goes through these stages:

=====  =====  ===============================================================
Cycle  Stage  Work
=====  =====  ===============================================================
t      I      issue, the position and occlusion accumulators hold the pixel
t+1    A      patch base, bank addresses, tap selects, weights, blend weight
t+2    M      address registers beside the macros drive the macro pins
t+3    R      macro read (218 ps clock to output), 16:1 tap select, tap registers
t+4    F1     horizontal interpolation, carry-save tree and add
t+5    F2     vertical interpolation and rounding
t+6    B1     blend select rows and carry-save tree
t+7    B2     final add and rounding, FIFO write
=====  =====  ===============================================================

The word is in the output FIFO from cycle ``t + 8``. When the FIFO is empty
it is on ``pix_data`` with ``pix_valid`` high in that same cycle. The FIFO
holds 16 words, and the sequencer issues only while the FIFO has room for
every pair in flight, so no stage upstream of the FIFO ever stalls. The
sequencer issues a pair only while fewer than 15 words are in the FIFO and
the pipeline, so at most 15 words wait while ``pix_ready`` is low.

A quad starts in the first cycle in which its setup is done, its slot is FULL
in both windows and the FIFO has room. The block inserts no cycle between
quads. When the last beat of the later window is on the fill port in cycle
``c`` and everything else is ready, the quad's first word is on ``pix_data``
in cycle ``c + 10``: the beat is registered at the end of ``c``, the slot is
made FULL at the end of ``c + 1``, and the quad issues in ``c + 2``. The beat
is written at the end of ``c + 2``, two edges ahead of the quad's first read.

Quad setup prepares quad ``q + 1`` while quad ``q`` is interpolated and needs
at most 48 cycles once both rows of corner vectors are in the buffer.

Full rate
~~~~~~~~~

A quad lasts 128 cycles. With slot ``q mod 2`` freed at the last issue of quad
``q``, the hub has until quad ``q + 1`` ends to fill quad ``q + 2``. If the
hub presents the first beat at most 6 cycles after the cycle in which the
credit is high, and one beat every cycle after that, boxes of up to 22 x 22
(121 beats) run at full rate: the last beat is then on the port by cycle 127
after the credit, and the quad issues two cycles later. The footprint limit
``L`` can be set to 22 to guarantee full rate at the cost of more fallback
quads.

Vector buffer
-------------

Nodes arrive on the vector link in raster order, ``W + 1`` nodes a row with
the end-of-row flag on the last, ``H + 1`` rows a frame with the
start-of-frame flag on the first node. Grid rows alternate between the two
256 x 34 memories in arrival order, across frames too, and node ``k`` is
stored at address ``k``.

Quad setup reads the corners of quad ``(qx, qy)`` in two cycles: node ``qx``
of both rows, then node ``qx + 1``. The memories have one port, so a setup read
wins and a link write waits a cycle. The link buffer has two entries behind a
registered ``vec_ready``, so it takes at most two nodes in three cycles, far
more than the grid needs (``W + 1`` nodes a quad row).

Let ``d`` be the number of rows that the writer is ahead of quad setup's top
row, and ``n`` the number of top-row nodes that setup has finished with. A
link node ``k`` may be written when ``d <= 1``, or ``d = 2`` and ``k < n``.
Setup may read quad ``(qx, qy)`` when ``d >= 2``, or ``d = 1`` and node
``qx + 1`` of the bottom row has been written. After reading quad ``qx``,
``n = qx + 1``, and after the last quad of a row all nodes are released and
``d`` falls by one, or by two after the last quad row of a frame, whose bottom
row no later quad uses.

After ``core_rst_n``, and until the block is configured, ``vec_ready`` is low.
Once configured, the block discards nodes up to the first one that carries
the start-of-frame flag. A start-of-frame flag on any node but the first of a
row sets the vector framing flag when the node is written. A grid row whose
end-of-row flag is not on node ``W`` sets it when quad setup releases the row,
so an early, an extra or a missing flag are all caught there. The buffer keeps
its row and node counts as the flags give them.

Configuration and frames
------------------------

Software writes the phase, grid and limit registers and then writes a frame
number ``F`` to the commit register. The hclk side copies the registers into
a committed copy, which has no reset and changes only while no commit is open,
and raises a request. The core captures the whole copy when it sees the
request and applies it at the first quad of frame ``F``. It then acknowledges,
with a result of applied or late. The commit stays busy from the write until
the acknowledge has been seen and dropped. A commit written while busy gets an
AHB ERROR response and changes nothing.

The core counts frames as quad setup starts quad (0, 0), which can happen as
soon as the fourth quad before it has issued its last pair, while three quads
and up to 15 more words lie ahead of the frame's first output word. A commit
for frame ``F`` must therefore be captured by the core before quad setup
starts that frame, or it is late. A frame number ``F`` is in the past when
``(current - F) mod 2^16`` is 1 to 32767, where current is the number of the
next frame to start. Such a commit is applied at the next frame start, and the
result is late.

After ``core_rst_n`` the core is not configured. The first commit that it
captures is applied at once, sets the frame count to ``F`` and makes the core
configured. ``vec_ready`` then rises. A commit written before ``core_rst_n``
rises is discarded: the core acknowledges it with the result discarded and
without applying it. One written more than three core cycles after the rise is
taken as usual. In between either can happen, and STATUS shows which. Software
sees the core reset flag, and commits the configuration again for the frame
from which the hub restarts.

An ``hresetn`` alone drops the request. A commit that the core has captured
but not yet applied is then cancelled, so the core keeps the configuration
that it had. Software cannot read whether a commit that ``hresetn`` met was
applied or cancelled. After ``hresetn`` it commits the configuration again,
and the hub relies on it from that commit's frame.

Resets
------

Both resets are active low, and every flop has a synchronous reset or none.

``core_rst_n`` may assert at any time. It passes through a two-flop
synchronizer and two distribution stages, so the core leaves reset four cycles
after the pin rises. It must be held low for at least 16 core cycles. The
core's reset acts at the fifth core edge after the pin falls. From that edge
until the core leaves reset ``vec_ready``, ``pix_valid`` and both credits are
low, and nodes and beats sampled at it or later are ignored. The block sends
its two initial credits on each credit port no earlier than 20 and no later
than 24 core cycles after the pin rises, counting the cycle that starts at the
first core edge after the rise as cycle 1, so the hub's credit counters, which
``core_rst_n`` also resets, must be out of reset within 16 cycles. A core
reset restarts the block at the first quad of a frame, so the hub's vector and
fill sequences and the frame writer must restart there too.

``hresetn`` deasserts synchronously to hclk, as AMBA systems provide, and
resets the AHB slave directly, so the transfer in the first cycle after
reset is taken. It must be held low for at least 2 hclk cycles. After it, a
commit stays busy until the core's acknowledge is seen low, which takes two
to three hclk cycles. Nothing on the core side changes, except that an open
commit is cancelled as described above.

Each domain can be reset alone while the other runs on. The core's
configuration status and error flags reach hclk through two-flop
synchronizers as levels. The commit request and the committed copy reach the
core through the handshake.

Revision B
----------

Revision B is the block with software clear of the three core flags in
STATUS: previous-frame overrun (bit 8), next-frame overrun (bit 9) and vector
framing (bit 10). In release 1.0 these bits were core levels that only a core
reset cleared, so software that had handled an overrun could not see the
next one without stopping the video. In revision B they are sticky bits in
the hclk domain, set by events that the core sends across, and cleared by a
STATUS write with a one in their place. The ID register's version field
reads 2. Everything else, ports and timing included, is as in release 1.0,
and the reference model, which covers the pixel arithmetic and no
registers, serves both. Revision B is built as a functional ECO on the
routed databases of both shipping clocks, 1.188 GHz and 1.2355 GHz.

Events
~~~~~~

An event is a fill beat dropped by the previous-frame window (bit 8) or by
the next-frame window (bit 9), or a misplaced vector flag (bit 10), as the
sections "Reference windows" and "Vector buffer" define them. Each window and
the vector buffer keep a pending bit, which the event sets at the core edge
that ends the cycle in which it happens. For a dropped beat that is the edge
after the one at which the beat is sampled at the port, since a beat is
checked against the slot state in the cycle after it is on the port.

The three pending bits cross to hclk in a four-phase transfer, in the same
pattern as the commit handshake:

1. When no transfer is open and a pending bit is set, the core copies the
   three pending bits into an in-flight mask, clears them and raises its
   request, all at one core edge (the launch). An event at the launch edge
   itself stays pending for the next transfer.
2. The request passes a two-flop synchronizer into hclk. At the hclk edge
   after the one at which the synchronized request is first seen high, the
   hclk side ORs the in-flight mask into the sticky bits and raises its
   acknowledge. With no transfer open, the bits are therefore set at the
   third hclk edge after the launch.
3. The acknowledge passes a two-flop synchronizer into the core, and the
   core drops its request at the core edge after it first sees the
   acknowledge high.
4. The hclk side drops the acknowledge at the hclk edge after it first sees
   the request low, and the transfer is closed once the core sees the
   acknowledge low. The next launch can come at the core edge after that.

The in-flight mask changes only at a launch, while no request is open, and
hclk reads it only after it has seen the request, so the mask needs no
synchronizer. Events that happen during an open transfer wait in the pending
bits, and several events of one kind merge into one bit. A clear never
crosses to the core.

Latency
~~~~~~~

Let ``Th`` be the hclk period and ``Tc`` the core period. A synchronizer
sees a change at its second edge, and the first edge comes up to one period
after the change, so each crossing takes more than two and at most three
periods of the receiving clock.

============================  ==========================  ==========================
Step                          Shortest                    Longest
============================  ==========================  ==========================
Event edge to launch          ``Tc``                      ``Tc`` when idle
Launch to bits set            more than ``2 Th``          ``3 Th``
Bits set to request low       more than ``2 Tc``          ``3 Tc``
Request low to acknowledge    more than ``2 Th``          ``3 Th``
low
Acknowledge low to next       more than ``2 Tc``          ``3 Tc``
launch
============================  ==========================  ==========================

With no transfer open, the bits are set more than ``Tc + 2 Th`` and at most
``Tc + 3 Th`` after the event edge. The worst case is an event at a launch
edge: it waits for the whole transfer, at most ``6 Th + 6 Tc``, and then for
its own launch to bits set, at most ``3 Th``. So every event sets its bit at
most ``9 Th + 6 Tc`` after its event edge, which is 27.6 ns at 1.188 GHz and
27.4 ns at 1.2355 GHz (11 hclk cycles). A STATUS read returns the bit as set
when its address phase ends at or after the edge at which the bit is set.

Software clear
~~~~~~~~~~~~~~

A STATUS write clears each of bits 8 to 10 that has a one in the write data,
at the end of its data phase, and zeros leave a bit alone. Bit 4 keeps its
own write-one-to-clear meaning, and the other bits ignore writes. When an
event's transfer sets a bit at the same hclk edge at which a write clears
it, the bit stays set.

An event that happened in the core shortly before a write can arrive after
the write and set the bit again. Such an event has its event edge at most
``9 Th + 6 Tc`` before the edge that ends the write's data phase (11 hclk
cycles and 6 core cycles, 27.6 ns at 1.188 GHz), or at most ``Tc + 3 Th``
before it when no transfer was open. An event less than ``Tc + 2 Th`` before
that edge always sets the bit after the write. A read right after a write
returns the cleared value unless such an event has arrived. Software that
clears a bit and wants to know whether the core is still dropping beats
reads STATUS again after 28 ns.

Resets in revision B
~~~~~~~~~~~~~~~~~~~~

The bits still mean "since the last core reset", and the minimum reset
lengths of release 1.0 stand.

``core_rst_n`` clears the pending bits and the core side of the transfer:
the request falls. The acknowledge synchronizer has no reset and keeps
following the hclk side. An acknowledge that the reset cut short falls at
most ``3 Th`` after the request, and the core sees it low ``3 Tc`` later
(9.9 ns in all), which the shortest core reset of 16 core cycles (12.9 ns at
1.2355 GHz) outlasts. The core therefore never opens a transfer that the
hclk side could take for the one before. The hclk side clears bits 8 to 10 at
every hclk edge at which it sees the core in reset (the same synchronized
reset level that sets bit 4), and that clear wins over an arriving transfer.
Every event before a core reset, pending or in flight, is therefore dropped
with the bits, whatever cycle of a transfer the reset meets. The bits read 0
from the third hclk edge after the core's internal reset asserts (four core
edges after the pin falls) until an event after the reset arrives. Before
that edge, a transfer still in flight can set its bit for a few cycles.

``hresetn`` clears bits 8 to 10 and the hclk side of the transfer (the
request synchronizer and the acknowledge). The core side goes on:

* If ``hresetn`` is low at the hclk edge at which a transfer's bits would be
  set, or at any earlier edge of that transfer, the request is still high
  when the reset ends. The transfer is taken again, and its bits are set at
  the third hclk edge at which ``hresetn`` is high. The event is reported
  once, after the reset.
* If ``hresetn`` falls after that edge, the bits that the transfer set are
  cleared with every other bit, and the event is dropped. The core drops its
  request at most ``3 Tc`` after the acknowledge rises, which is well before
  a reset of at least two hclk cycles ends, so the transfer is never taken a
  second time.
* A core that is waiting for the acknowledge to fall sees it low after the
  reset and closes the transfer. Events still pending are reported after the
  reset in the usual way.

With both resets together, every bit and both sides of the transfer are
cleared, and the block starts idle. Neither reset can leave the transfer
hung, and no event is reported twice.

Clocks and modes
----------------

========  =========  ==================================  =========================================
Clock     Port       Period                              Logic
========  =========  ==================================  =========================================
``core``  core_clk   841.75 ps, 809.39 ps after the ECO  everything but the AHB slave
``hclk``  hclk       2.5 ns                              AHB slave and its side of the handshake
========  =========  ==================================  =========================================

The two clocks are asynchronous. The crossings are the commit handshake
(request, acknowledge, result and committed copy) and the status levels, and
in revision B also the event transfer (its request, acknowledge and
in-flight mask).

The modes are ``func``, with both clocks at speed, and ``shift``, with both
clocks at 100 MHz and ``scan_en`` high. Every flop is a scan flop. Chains are
kept per clock domain: eight core chains and one hclk chain, stitched by
placement, on ``scan_in[8:0]`` and ``scan_out[8:0]``. ``scan_en`` drives the
test enable of every clock gate. The window macros' write clocks are gated by
each bank pair's write enable and their read clocks by the window's read
enable, and register groups with a common enable are gated too.

Clock trees
-----------

Each clock port drives one BUFx16f, which is placed beside its pin and locked
there, and the tree builder puts an H-tree of BUFx12 below it, with leaf
clusters of up to 20 sinks within 60 um. Clock wires run on M4 to M7 and are
estimated on M5, and the upper half of each tree carries a double-width,
double-spacing rule. Left free, the root buffer was moved to the tree's
centre, and the port's own driver then took a 100 um wire, which put 132 ps
and 212 ps of slew ahead of every register at the slow corner.

The clock gates are not left as the RTL has them. A gate that drives more
registers than one leaf buffer would is copied, and every copy is an ICGx5
that drives at most 16 nearby registers with no buffer in between. The tree
builder takes each copy as a sink whose insertion delay is the copy's own, so
gated and free registers arrive together.

The macros' clock pins are kept out of the tree while it is built and then
hung on it. The window macros' read and write clocks come from their gates
through one BUFx16f for each bank pair, and the vector macros take a BUFx16f
of their own. The macros hold their inputs for 50 ps, so each macro clock is
then moved up the tree until it leads the register mean by about 60 ps at the
slow corner (a window's gate, or a vector macro's buffer, is hung on an
earlier tree net). Their write data then needs no hold buffers, and their
reads gain the same time.

Once the tree exists, each scan chain is reordered by clock arrival. The
chain keeps its flops, its synchronizer pairs and its ends, but visits them
in bins of 6 ps of fast-corner arrival from the latest to the earliest, each
bin in serpentine bands and each leaf net's flops together. Every shift path
then runs from a later or equal clock to an earlier one and needs no hold
buffer.

Hold repair may use the delay cells HB1xp67 to HB4xp67 of every threshold,
which the flow frees for it, and takes its hold cells from the least leaky
threshold only. It picks HB4xp67_ASAP7_75t_R: in run S19, 1,479 of the
base's 1,503 hold buffers and 1,516 of revision C's 1,518 are that cell,
and the rest are BUFx2 and BUFx4 buffers. The tree and global route repair hold with 10 ps of margin. What the
routed clock then moves is repaired after detailed routing, on extracted
parasitics at both corners, by the post-route stage.

The tree structure is frozen for the ECO revision, which may only resize
leaf clock buffers. As signed off in run S13, core registers arrive at 281 ps
at SS, 218 ps at TT and 183 ps at FF on average, hclk registers at 107, 80
and 65 ps, the port registers of core lie within 27.4 ps of the mean and the
clock-pin slew is at most 52.6 ps at TT. The routed block carries 1,521 hold
buffers, 214 of them on shift paths.

Timing budget
-------------

At the slow corner (SS, 0.63 V, 100 C, 5% OCV) the usable core period is
841.75 ps less 25.25 ps of setup uncertainty, or 816.5 ps. The macros have
only a typical view and take a 10% derate, which makes their read 240 ps. The
R stage therefore has about 550 ps for the read bus, the 16:1 select and the
tap register's setup.

Fill, vector and credit ports have 40% of the period outside the block and
60% inside, and the pixel port 50% each. Each of these ports is registered
next to its pins. The AHB port has 55% of the hclk period outside and 45%
inside. Hold uses 8 ps of uncertainty at the fast corner.

At 1.2355 GHz the usable period falls to 785.1 ps, 31.4 ps less. The base
revision therefore repairs setup with about 30 ps of margin and keeps its
SLVT share near 15%.

Floorplan
---------

The outline is a rectangle of about 1.6:1 with the long edge south, sized for
48% utilization of cells and macros over the core. The first estimate is
6,500 um2 of cells and 5,250 um2 of macros, which gives about 24,500 um2, or
198 x 124 um. The outline is fixed at RTL freeze from the synthesized area.
Release 1.0's RTL, from which the outline was fixed, synthesized to 7,502 um2
of cells (with scan flops) and 5,244 um2 of macros, 12,746 um2 in all, so the
core is 205.74 x 129.06 um (26,553 um2, 1.59:1, long edge south) and the die,
with a 2.16 um margin, 210.06 x 133.38 um.

All fill, vector, credit and pixel pins are on the south edge, west to east
in the hub's order: previous-frame fill, next-frame fill, vector link, slot
credits, pixel output. AHB, clocks, resets and scan are on the west edge. The
north and east edges have no signal pins.

=============================  ==============================================================
Region                         Contents
=============================  ==============================================================
South-west                     previous-frame window: eight macros in two rows of four, above its fill pins
South, centre-west             next-frame window, the same, above its fill pins
Channels and window tops       fill and bank address registers in the pin channels, tap select above each window
Above the windows              filters, position and address generators between the windows
South, centre-east             vector buffer macros above the vector pins, quad setup above them
South-east                     blender and output FIFO above the pixel pins
North-west                     AHB slave and the configuration handshake
=============================  ==============================================================

Power
-----

The supplies are VDD and VSS. M1 and M2 rails follow the rows, M5 and M6
straps cross the core and the macros' M4 supply pins, and M8 and M9 straps
carry the block's supply pins. M6 and M8 both run east to west, so narrow M7
straps (0.544 um every 10.8 um) join them. At 21.6 um the M6 run to the next
M7 strap gave 3.2% of drop at the window macros. The grid is frozen for the
ECO revision. As signed off in run S13 it drops 2.00% on VDD and 2.09% on
VSS for 143.3 mW, and 2.05% and 2.13% for 147.0 mW in the ECO revision at
1.2355 GHz (round E1). Signals use M1 to M7. Sign-off adds 3 mW to
each window macro and 0.5 mW to each vector macro on top of their Liberty
power. The static drop limit is 3% per rail, 21 mV at 0.7 V.

Revision C
----------

Revision C is revision B in a smaller outline, for a chip with less room on
the video hub's edge. Its function, ports, registers, latencies and port
budgets are revision B's, and so are its limits, apart from the die. It is
implemented again from revision B's RTL (its own synthesis, floorplan, grid,
placement, clock tree and routing), closed at 1.188 GHz by the flow and at
1.2355 GHz by a timing round on its routed database. Releases 1.0 and 1.1
stay as they are.

The die is 188.028 x 118.8 um (22,338 um2, 20.3% below 1.0's 28,018 um2)
and the core 183.708 x 114.48 um (1.60:1), with 1.0's 2.16 um margin. The
cells and macros fill 61% of the core at floorplan.

We read 1.0's global route by region before choosing this. The window
channels were the fullest regions (M3 and M5 up to 94% of their tracks in a
5.4 um tile), while the logic above the macros and the empty north strip had
room. C therefore keeps 1.0's macro row as it is (two windows of four
two-high bank columns with 12.96 um channels, 10.8 um gaps, the vector pair
with its 8.64 um channel, 166.8 um in all), flush with the south and west
core edges, and takes the area from the logic above it, which has 47.3 um
of height in place of 61.9. The row leaves 16.9 um east of the vector pair
for the output FIFO and the pixel pins.

=============================  ==============================================================
Region                         Contents
=============================  ==============================================================
South, west to east            1.0's macro row: previous window, next window, vector pair
South-east, 16.9 um wide       output FIFO and blender above the credit and pixel pins
Above the macros, 47.3 um      filters, tap selects, position and address generators, quad setup
North-west                     AHB slave and the configuration handshake
=============================  ==============================================================

Pins keep 1.0's edges, order, layers and sizes, and each run stays under its
channel. The credit and pixel run is 11.5 um long in place of 33.6, so its
pins are 0.18 to 0.19 um apart, above the 0.144 um that the floorplan
allows. The integration notes give every pin's place.

The grid has 1.0's layers and pitches. We estimated C's static drop region
by region from 1.0's drop map at the 1.2355 GHz workload. The window macros
set the worst drop (2.13% in 1.0), and C keeps their power and their place
on the grid. The logic outside the macros drops at most 0.63% in 1.0 and
carries about 1.5 times the power density in C, about 1%. No pitch had to
change for 3%.

The clock tree has 1.0's structure. In C's placement the register tree's
trunk came out slower than in 1.0, and the gated registers arrived 24 ps
before the free ones on average at the slow corner, so the flow balances the
gate tree against the register tree after the build with a buffer at the
gate tree's root (gated and free means within 12 ps). The nine scan chains
follow 1.0's rules.

C's timing round at 1.2355 GHz is the ECO revision's round 1 with pin swaps
and gate cloning allowed (``eco/revision_c_round.tcl``). C's own synthesis
maps the blend's and the filters' sums as long chains of SLVT majority
gates, which sizing and threshold swaps cannot speed up, while moving the
late carry to each gate's fastest input can. Like round 1, it holds the
clock tree and the grid as routed and adds no rebuffering.
