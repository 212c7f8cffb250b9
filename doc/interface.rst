Hyrrokkin-MC interface
======================

Hyrrokkin-MC talks to the video hub over the fill, vector and credit ports,
to the frame writer over the pixel port, and to software over AHB-Lite. All
core ports are sampled and driven on the rising edge of ``core_clk``, and the
AHB port on the rising edge of ``hclk``. The arithmetic that the hub repeats
is in the specification, section "Quad setup arithmetic".

Ports
-----

=====================  ===  =====  =====  ========================================================
Port                   Dir  Width  Clock  Function
=====================  ===  =====  =====  ========================================================
``core_clk``           in   1             core clock, 1.188 GHz
``core_rst_n``         in   1             core reset, active low, sampled by ``core_clk``
``hclk``               in   1             AHB clock, 400 MHz
``hresetn``            in   1      hclk   AHB reset, active low, deasserted synchronously
``prev_fill_valid``    in   1      core   fill beat for the previous-frame window
``prev_fill_last``     in   1      core   last beat of a slot
``prev_fill_addr``     in   9      core   slot, line pair, word column
``prev_fill_data``     in   120    core   four 30-bit pixels
``next_fill_*``        in          core   the same for the next-frame window
``vec_valid``          in   1      core   vector node valid
``vec_data``           in   34     core   vector node
``vec_ready``          out  1      core   vector node taken when valid and ready
``credit_prev``        out  1      core   one previous-frame slot freed per cycle high
``credit_next``        out  1      core   one next-frame slot freed per cycle high
``pix_valid``          out  1      core   output word valid
``pix_data``           out  60     core   lane 0 in bits 29:0, lane 1 in bits 59:30
``pix_ready``          in   1      core   output word taken when valid and ready
``ahb_hsel``           in   1      hclk   AHB-Lite slave select
``ahb_haddr``          in   12     hclk   byte address
``ahb_htrans``         in   2      hclk   transfer type
``ahb_hwrite``         in   1      hclk   write
``ahb_hsize``          in   3      hclk   size, ignored: every access is a word access
``ahb_hwdata``         in   32     hclk   write data
``ahb_hready``         in   1      hclk   bus ready
``ahb_hrdata``         out  32     hclk   read data
``ahb_hreadyout``      out  1      hclk   slave ready
``ahb_hresp``          out  1      hclk   response, 1 is ERROR
``scan_en``            in   1             scan shift enable, low in functional mode
``scan_in``            in   9             chain inputs: 0 to 7 core, 8 hclk
``scan_out``           out  9             chain outputs
=====================  ===  =====  =====  ========================================================

Vector node
~~~~~~~~~~~

=======  ==============================================
Bits     Field
=======  ==============================================
13:0     x vector, signed, 1/16 pixel
27:14    y vector, signed, 1/16 pixel
31:28    occlusion weight, 8 neutral
32       end of grid row (node ``W`` of a row)
33       start of frame (node 0 of row 0)
=======  ==============================================

Pixel
~~~~~

A pixel has three 10-bit components, component 0 in bits 9:0, 1 in 19:10 and
2 in 29:20. Output words leave in quad raster order, and inside a quad by row
pair, then by column: the word for row pair ``m`` and column ``i`` holds pixel
``(i, 2m)`` in bits 29:0 and ``(i, 2m + 1)`` in bits 59:30.

Registers
---------

Registers are 32 bits wide at word addresses. Every write is taken as a word
write whatever ``ahb_hsize`` says. Reads of undefined addresses return zero
and writes to them are ignored, both with an OKAY response.

======  ========  ======  ===========  ======================================================
Offset  Name      Access  Reset        Fields
======  ========  ======  ===========  ======================================================
0x00    ID        RO      0x4D430102   31:16 0x4D43, 15:8 version 1, 7:0 lanes
0x04    PHASE     RW      0x00000080   7:0 phase ``P``
0x08    GRID      RW      0x010E00F0   7:0 quads per row ``W``, 24:16 quad rows ``H``
0x0C    LIMIT     RW      0x00000020   5:0 footprint limit ``L``
0x10    COMMIT    RW      0x00000000   15:0 frame number ``F``; a write commits
0x14    STATUS    RO/W1C  0x00000001   see below
======  ========  ======  ===========  ======================================================

``W`` and ``H`` are stored as at least 1, and ``L`` is stored clamped to 17
to 32, so that a read returns the value in use. The staging registers PHASE,
GRID and LIMIT can be written at any time. A COMMIT write copies them, as they
stand after every earlier transfer, into the committed copy with ``F``.

STATUS
~~~~~~

=====  =============  ======  ================================================================
Bit    Name           Access  Meaning
=====  =============  ======  ================================================================
0      busy           RO      a commit is open; reads 1 until the handshake is idle after reset
1      configured     RO      the core has applied a commit since its last reset
2      late           RO      the last finished commit was applied late
3      discarded      RO      the last finished commit was discarded by a core reset
4      core_reset     W1C     the core has been reset since this bit was last cleared
8      prev_overrun   RO      a previous-frame beat was dropped since the last core reset
9      next_overrun   RO      a next-frame beat was dropped since the last core reset
10     vec_framing    RO      a vector flag was out of place since the last core reset
=====  =============  ======  ================================================================

Bits 1 and 8 to 10 are core levels seen through synchronizers, so they lag
the core by up to three hclk cycles. After ``hresetn``, bits 1 and 8 to 10
can read 0 until busy first reads 0. Bits 2 and 3 take a commit's result
when the hclk side sees the acknowledge, while busy still reads 1, and keep
it until the next commit's result. ``hresetn`` clears bits 2 to 4.

Revision B registers
~~~~~~~~~~~~~~~~~~~~

Revision B differs from release 1.0 only in the ID version and in STATUS
bits 8 to 10. The specification, section "Revision B", gives the event
transfer behind these bits and its timing.

======  ======  ======  ===========  ======================================================
Offset  Name    Access  Reset        Change in revision B
======  ======  ======  ===========  ======================================================
0x00    ID      RO      0x4D430202   15:8 version 2
0x14    STATUS  RO/W1C  0x00000001   bits 8 to 10 are write-one-to-clear
======  ======  ======  ===========  ======================================================

=====  =============  ======  ================================================================
Bit    Name           Access  Meaning in revision B
=====  =============  ======  ================================================================
8      prev_overrun   W1C     a previous-frame beat was dropped since this bit was last cleared
9      next_overrun   W1C     a next-frame beat was dropped since this bit was last cleared
10     vec_framing    W1C     a vector flag was out of place since this bit was last cleared
=====  =============  ======  ================================================================

A write with a one in bit 8, 9 or 10 clears that bit at the end of its data
phase, and a zero leaves it alone. Each event sets its bit at most 27.6 ns
(11 hclk cycles and 6 core cycles) after it happens in the core, and more
than one core and two hclk cycles after. Bits 8 to 10 read 0 while the hclk
side sees the core in reset and after ``hresetn``, and no event from before
a core reset sets them again. ``hresetn`` clears bits 2 to 4 and 8 to 10.

AHB transfers
~~~~~~~~~~~~~

The slave is always ready (``ahb_hreadyout`` high) except in the first cycle
of an ERROR response. A transfer is taken when ``ahb_hsel``, ``ahb_htrans[1]``
and ``ahb_hready`` are high. Writes take effect at the end of their data
phase, and a read returns the value after every earlier write. A COMMIT write
while busy gets the two-cycle ERROR response (``ahb_hresp`` high in both,
``ahb_hreadyout`` low in the first) and changes nothing.

Rules for the hub
-----------------

Vectors
    The hub sends nodes in raster order from the first node of a frame, with
    the flags in place. After ``core_rst_n`` it starts again at a frame's
    first node.

Credits and fill
    The hub starts from zero credits, and ``core_rst_n`` resets its credit
    counters, which must be out of reset within 16 core cycles of the pin
    rising. Each cycle in which ``credit_prev`` or ``credit_next`` is high
    returns one slot of that window. The hub sends a quad's beats only after
    it holds a credit for that window, and writes slot ``q mod 2`` for quad
    ``q``, counted from the first quad after reset. For each quad and
    reference it writes the beats of box W, or of box T for a fallback quad,
    as the specification defines, the last one with ``last``. For full rate
    at boxes up to 22 x 22 it presents the first beat at most 6 cycles after
    the cycle in which the credit is high, and then one beat a cycle. After a core reset it restarts its
    fill sequence at the first quad of the frame from which it sends vectors.

Configuration
    The hub uses the same phase and footprint limit for each frame as the
    block, which it learns from software together with the frame number of
    each commit.

Where requests meet
-------------------

==============================================  ========================================================================
Case                                            Outcome
==============================================  ========================================================================
Fill beat to a slot in the cycle it is freed    A beat is checked against the slot state in the cycle after it is on the
                                                port. A beat on the port in the cycle of the credit pulse, or later, is
                                                taken. It is written one edge after the freed quad's last read, so that
                                                read returns the freed quad's own word.
Fill beat to a FULL or IN_USE slot              Dropped, and the window's overrun flag is set.
Fill beat while the core is in reset            Ignored.
Beats of both windows in one cycle              Both are taken; the windows are independent.
Link write and setup read on the vector buffer  The setup read wins. The node waits in the link buffer, and ``vec_ready``
                                                falls when the buffer is full.
Vector node before the first start of frame     Taken and discarded.
AHB write to a staging register and COMMIT      A COMMIT captures the staging registers as written by every earlier
                                                transfer, including the one just before it.
COMMIT while a commit is open                   ERROR response, and the open commit is not changed.
Commit for a frame already passed               Applied at the next frame start, result late.
Commit written around a core reset              A commit written before ``core_rst_n`` rises is acknowledged without
                                                applying, result discarded. One written more than three core cycles
                                                after the rise is taken as usual. In between either can happen, and
                                                STATUS shows which.
``hresetn`` with a captured, unapplied commit   The commit is cancelled and the core keeps its configuration.
``hresetn`` and ``core_rst_n`` together         Both domains restart; the core is not configured and the commit is idle.
AHB transfer in the first cycle after reset     Taken.
Revision B: W1C and an arrival at one edge      The bit stays set.
Revision B: event shortly before a W1C          Reported after the write, setting the bit again, if its event edge
                                                is less than ``9 Th + 6 Tc`` before the end of the write's data phase
                                                and it had not yet arrived.
Revision B: events during an open transfer      Kept pending in the core and sent in the next transfer, merged by kind.
Revision B: W1C with zeros in bits 8 to 10      Those bits are unchanged.
Revision B: ``core_rst_n`` in a transfer        Every event before the reset is dropped. Bits 8 to 10 read 0 until an
                                                event after the reset arrives. The transfer never hangs.
Revision B: ``hresetn`` before bits are set     The transfer is taken again after the reset, and its bits are set at
                                                the third hclk edge at which ``hresetn`` is high.
Revision B: ``hresetn`` after bits are set      The bits are cleared and the transfer's events are dropped. Pending
                                                events are reported after the reset.
Revision B: both resets together                Bits 8 to 10 are 0 and the transfer is idle.
==============================================  ========================================================================
