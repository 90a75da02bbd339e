Hungerford-TNR interface
========================

Hungerford-TNR takes raw Bayer pixels of one ISP pipe, filters each 2x2 quad with a
3x3 kernel that a small network predicts, and blends the result with the previous
fused frame at the quad's motion vector. This page gives everything that you can
see at the ports and registers. The reference model in ``model/`` computes exactly
the function written here.

Frames and streams
------------------

A stripe is 512 pixels wide. A frame is ``FRAME_HEIGHT`` block rows of 16 pixel
rows, so it has ``8 * FRAME_HEIGHT`` quad rows of 256 quads. Quad (k, c) holds
pixel rows 2k and 2k+1 and pixel columns 2c and 2c+1. Its four pixels are named
by position: 0 is top left, 1 top right, 2 bottom left and 3 bottom right.

Three input streams and one output stream make up a frame.

.. list-table::
   :header-rows: 1

   * - stream
     - transfers in a frame
     - order
     - start marker
   * - raw
     - ``16 * FRAME_HEIGHT * 512`` pixels of 12 bits
     - pixel rows from the top, pixels from the left
     - ``raw_sof`` on the first pixel
   * - motion vectors
     - ``32 * FRAME_HEIGHT`` vectors of 8 bits
     - block rows from the top, 32 vectors from the left
     - ``mv_sof`` on the first vector
   * - history
     - ``8 * FRAME_HEIGHT * 256`` quads of 48 bits
     - quad rows from the top, quads from the left
     - ``hist_sof`` on the first quad
   * - fused
     - ``16 * FRAME_HEIGHT * 512`` pixels of 12 bits
     - quads in raster order, each as positions 0, 1, 2, 3
     - ``fused_sof`` on the first pixel

Every frame consumes one complete history frame, whether history is enabled or
not. The history stream is the previous fused frame, which the stripe DMA returns,
but the block does not check that. Frames follow each other with no gap in any
stream. Within a stream the start markers are ignored: frame boundaries follow
the active ``FRAME_HEIGHT``. The markers are read only after a core reset.

Ports
-----

Every handshake is valid/ready: a transfer takes place on a rising edge of its
clock at which both are high. A source must hold its data and valid until the
transfer, and the block never makes ready depend combinationally on valid. Every
port that starts or ends a transfer is registered inside the block.

.. list-table::
   :header-rows: 1

   * - port
     - direction
     - width
     - clock
     - function
   * - ``clk``
     - in
     - 1
     -
     - core clock, 889 ps; ``clk`` must run with a period of at most 2 ns while ``pclk`` runs at 10 ns, and neither clock may stop in ``func``
   * - ``rst_n``
     - in
     - 1
     - asynchronous
     - core reset, active low
   * - ``raw_valid``, ``raw_ready``
     - in, out
     - 1
     - clk
     - raw pixel handshake
   * - ``raw_sof``
     - in
     - 1
     - clk
     - first pixel of a frame
   * - ``raw_data``
     - in
     - 12
     - clk
     - raw pixel, unsigned
   * - ``mv_valid``, ``mv_ready``
     - in, out
     - 1
     - clk
     - motion-vector handshake
   * - ``mv_sof``
     - in
     - 1
     - clk
     - first vector of a frame
   * - ``mv_data``
     - in
     - 8
     - clk
     - vector: dx in bits 3:0, dy in bits 7:4, two's complement, in quads
   * - ``hist_valid``, ``hist_ready``
     - in, out
     - 1
     - clk
     - history handshake
   * - ``hist_sof``
     - in
     - 1
     - clk
     - first history quad of a frame
   * - ``hist_data``
     - in
     - 48
     - clk
     - history quad, position n in bits 12n+11 to 12n
   * - ``fused_valid``, ``fused_ready``
     - out, in
     - 1
     - clk
     - fused pixel handshake
   * - ``fused_sof``
     - out
     - 1
     - clk
     - first fused pixel of a frame
   * - ``fused_data``
     - out
     - 12
     - clk
     - fused pixel, unsigned
   * - ``pclk``
     - in
     - 1
     -
     - APB clock, 10 ns, asynchronous to ``clk``; ``clk`` must run with a period of at most 2 ns while ``pclk`` runs at 10 ns, and neither clock may stop in ``func``
   * - ``presetn``
     - in
     - 1
     - asynchronous
     - APB reset, active low
   * - ``apb_sel``, ``apb_enable``, ``apb_write``
     - in
     - 1
     - pclk
     - APB control
   * - ``apb_addr``
     - in
     - 12
     - pclk
     - byte address; bits 1:0 are ignored
   * - ``apb_wdata``, ``apb_rdata``
     - in, out
     - 32
     - pclk
     - APB data
   * - ``apb_ready``, ``apb_slverr``
     - out
     - 1
     - pclk
     - APB completion and error
   * - ``scan_en``
     - in
     - 1
     -
     - scan shift enable, held low in functional operation
   * - ``scan_in``, ``scan_out``
     - in, out
     - 8
     -
     - scan chains (``scan_out`` is low in the RTL and driven by the chains after layout)

Flow control and throughput
---------------------------

With every source always valid and the sink always ready, the block accepts one
raw pixel every clock and delivers one fused pixel every clock, apart from the
clocks that a commit costs at a frame end (about 40). In that steady state the
line buffer absorbs at least 450 clocks of stall on the fused port, or of late
vectors or history, before ``raw_ready`` falls. Stalls and commits draw on the
same 450 clocks, which the line buffer regains only while the raw source pauses.
The history port accepts up to one quad a clock while its band has room, so it
runs ahead again after a stall. The vector port accepts the vectors of block row
b+1 once the first quad of block row b has been issued.

A quad is issued only when its neighbours, its vectors and its history are in
the block. The following deadlines keep ``raw_ready`` high. If they are missed,
the line buffer first absorbs at least 450 clocks of delay, then ``raw_ready``
falls until they are met, and nothing is lost.

* The 32 vectors of block row b must have arrived within 1,540 clocks after
  the first raw pixel of block row b.
* History quad row k+1 (or the frame's last quad row) must be complete before quad
  row k can be issued, that is within 1,540 clocks after quad row k starts to
  arrive on the raw port.

A source that computes vectors from the same frame's raw pixels must therefore
not wait for more than the first two pixel rows of a block row.

Data path
---------

Each quad (k, c) of a frame is processed with the settings of the active bank.
Notation: ``X(k, c, n)`` is raw pixel n of quad (k, c), and ``Q(k, c)`` means the
quad at row ``min(max(k, 0), K - 1)`` and column ``min(max(c, 0), 255)``, where
``K = 8 * FRAME_HEIGHT``. Edges are thus replicated.

Warped history
~~~~~~~~~~~~~~

The vector of quad (k, c) is vector ``c / 8`` of block row ``k / 8`` (integer
division). Each field is saturated to -1, 0 or +1. The warped history quad
``H(k, c)`` is history quad ``Q(k + dy, c + dx)`` of the history frame. When
``HIST_ENABLE`` is 0 the current quad ``X(k, c)`` is used in place of
``H(k, c)`` everywhere below, and the history data are read and ignored.

Network
~~~~~~~

The eight inputs are the four current pixels and then the four warped history
pixels, each converted to INT8 as ``a = (x >> 4) - 128``.

``rshr(v, s)`` is the arithmetic right shift with round half up,
``(v + 2^(s-1)) >> s`` for s > 0 and v for s = 0, computed without overflow.

.. list-table::
   :header-rows: 1

   * - step
     - value
   * - hidden accumulator j (0 to 7)
     - ``acc1[j] = B1[j] + sum over i of W1[8j + i] * a[i]``
   * - hidden activation
     - ``h[j] = max(0, clamp(rshr(acc1[j], HIDDEN_SHIFT), -128, 127))``
   * - output accumulator m (0 to 4)
     - ``acc2[m] = B2[m] + sum over j of W2[8m + j] * h[j]``
   * - coefficients m = 0 to 3 (Q0.8)
     - ``coef[m] = clamp(rshr(acc2[m], COEF_SHIFT), 0, 255)``
   * - blend weight (Q0.6)
     - ``w = clamp(rshr(acc2[4] - g, BLEND_SHIFT), 0, 63)``

Weights are signed 8-bit and biases signed 16-bit. Every accumulator fits 24 bits,
so the order of the multiply-accumulates does not change the result. The ghost
term g is defined under Ghost state. The coefficients are, in order, the centre
``c0``, the horizontal pair ``ch``, the vertical pair ``cv`` and the four corners
``cc``.

Kernel apply
~~~~~~~~~~~~

Pixel n of quad (k, c) is filtered over the same position n of the eight
surrounding quads:

* ``num = c0 * X(k,c) + ch * (X(k,c-1) + X(k,c+1)) + cv * (X(k-1,c) + X(k+1,c)) + cc * (X(k-1,c-1) + X(k-1,c+1) + X(k+1,c-1) + X(k+1,c+1))``
* ``S = c0 + 2 * ch + 2 * cv + 4 * cc``

All X here are taken through ``Q`` at position n. If S is 0 the filtered pixel F
is ``X(k, c, n)``. Otherwise, with ``e`` the position of the leading one of S
(0 to 11), ``t = (S << 6) >> e`` lies in 64 to 127, the reciprocal
``R = RECIPROCAL[t - 64]`` is read in Q1.12 from a 64-entry ROM with
``RECIPROCAL[i] = floor(2^18 / (64 + i) + 1/2)``, and
``F = min(4095, (num * R + 2^(11 + e)) >> (12 + e))``.

Temporal blend
~~~~~~~~~~~~~~

With H the warped history pixel at position n,
``fused = clamp(F + rshr(w * (H - F), 6), 0, 4095)``.

Ghost state
~~~~~~~~~~~

A 16-bit integrator runs over the fused pixels of a frame in output order. For
pixel p (0 from the frame's first pixel):

* ``s[p] = (abs(fused[p] - H[p]) * GHOST_GAIN) >> 4``
* ``G[p + 1] = clamp(G[p] + s[p] - GHOST_LEAK, 0, 65535)``, with ``G[0] = 0``

The quad whose first pixel is p takes the ghost term ``g = G[p - 13] >> GHOST_SHIFT``
for p of 16 and more, and ``g = 0`` for the first four quads of the frame. This is
the 13-pixel feedback of the design, and it holds whatever the stalls.

Registers
---------

The registers sit in the ``pclk`` domain. Every setting that the core reads is in
the shadow bank, and the core works from an active copy of it. Writing COMMIT
requests a copy of the whole shadow bank into the active bank, which takes place
between two frames. Offsets are byte addresses. Reserved bits read as zero.

.. list-table::
   :header-rows: 1

   * - offset
     - name
     - bits
     - reset
     - access
     - function
   * - 0x000
     - CONTROL
     - 0
     - 0
     - shadow
     - ``HIST_ENABLE``
   * - 0x004
     - FRAME_HEIGHT
     - 7:0
     - 1
     - shadow
     - block rows in a frame, 1 to 255; a write whose bits 7:0 are 0 is refused
   * - 0x008
     - SHIFTS
     - 15:0
     - 0
     - shadow
     - ``HIDDEN_SHIFT`` 3:0, ``COEF_SHIFT`` 7:4, ``BLEND_SHIFT`` 11:8, ``GHOST_SHIFT`` 15:12
   * - 0x00C
     - GHOST
     - 31:0
     - 0
     - shadow
     - ``GHOST_GAIN`` 7:0, ``GHOST_LEAK`` 31:16 (15:8 reserved)
   * - 0x010
     - COMMIT
     - 0
     - 0
     - write 1 to request, read pending
     - commit request
   * - 0x014
     - STATUS
     - 2:0
     - 0
     - read only
     - ``VECTOR_WAIT`` 0, ``HISTORY_WAIT`` 1, ``GHOST_SATURATED`` 2
   * - 0x018
     - FRAME_COUNT
     - 7:0
     - 0
     - read only
     - frames whose last fused pixel has been delivered, modulo 256
   * - 0x100 to 0x13C
     - W1
     - 31:0
     - 0
     - shadow
     - layer 1 weights, four a word
   * - 0x140 to 0x164
     - W2
     - 31:0
     - 0
     - shadow
     - layer 2 weights, four a word
   * - 0x180 to 0x19C
     - B1
     - 15:0
     - 0
     - shadow
     - layer 1 biases, one a word
   * - 0x1A0 to 0x1B0
     - B2
     - 15:0
     - 0
     - shadow
     - layer 2 biases, one a word

Weight word w of W1 holds ``W1[4w]`` in bits 7:0 up to ``W1[4w + 3]`` in bits
31:24, and W2 is packed alike. B1 word j holds ``B1[j]`` and B2 word m holds
``B2[m]``. The defaults give zero coefficients and a zero blend weight, so a block
that was never programmed passes the centre pixel through.

``VECTOR_WAIT`` and ``HISTORY_WAIT`` are set when a quad could not be issued
because its vectors or its history had not arrived, and stay set until a core
reset. A quad waits for its history even in a frame with history disabled, so
``HISTORY_WAIT`` can be set then too. FRAME_COUNT returns to 0 at a core reset.
It crosses into the ``pclk`` domain in Gray code, so a read may lag the core by a
few clocks. A FRAME_COUNT read whose access cycle starts at e3 after a core reset
(section Ghost saturation status) can return any value.

Ghost saturation status
~~~~~~~~~~~~~~~~~~~~~~~

``GHOST_SATURATED`` is set when an update of the ghost-state integrator is
clamped at the top, that is when ``G[p] + s[p] - GHOST_LEAK`` exceeds 65535 for
some pixel p of any frame (section Ghost state). While the integrator is held
at 65535 the blend weight stays at its floor and the frame loses its temporal
filtering, so tuning software can poll the bit. An update that lands exactly on
65535, or one that is clamped at 0, does not set it. Like the wait bits, it
stays set until a core reset, and an APB reset leaves it as it is. Release 1.0
reads the bit as 0.

The update for pixel p lands on the ``clk`` edge that writes pixel p + 2 into the
output FIFO, so it always lands before pixel p + 2 is transferred on ``fused``.
The update for one of the last two pixels of a frame lands within three ``clk``
edges after the transfer of the frame's last pixel. Call that transfer (pixel
p + 2, or the frame's last pixel) the event. A STATUS read returns the bit as 1
if its access cycle starts at or after the fourth rising ``pclk`` edge that
follows the third rising ``clk`` edge after the event. At the nominal clocks that
is at most 43 ns after the event. No bound can be counted from the transfer of
pixel p itself. The update waits for the pipeline to move two steps, and when p
is the third or fourth pixel of its quad, a quad that cannot be issued (its
vectors, history or raw rows have not arrived) holds it off for as long as that
lasts. A stall on ``fused`` alone does not, because the output FIFO takes the
next pixels.

A core reset clears the bit on the ``clk`` edge at which the reset starts to act,
the third rising ``clk`` edge after ``rst_n`` falls (call it C). The ``pclk`` side
still holds the old value for a while. With e1 the first rising ``pclk`` edge
after C and e2, e3, e4 the ones that follow:

.. list-table::
   :header-rows: 1

   * - read whose access cycle starts
     - returns
   * - at e2 or earlier
     - the value before the reset
   * - at e3
     - either value
   * - at e4 or later
     - 0, until the next clamped update

A read in the first ``pclk`` cycle after ``rst_n`` rises (its setup cycle starts
at the first rising ``pclk`` edge after the rise) therefore returns 0 after a
core reset with ``rst_n`` low for at least three ``clk`` periods plus two ``pclk``
periods (22.7 ns at the nominal clocks). After a shorter reset it can still
return the old value, and it does whenever no rising ``pclk`` edge falls between
C and the rise of ``rst_n``. For example, with ``rst_n`` low for five ``clk``
periods the first read returns 1 after a saturated frame unless a ``pclk`` edge
falls in the last two of those periods.

An APB reset alone does not change the bit. A read that waits out the APB reset,
or starts in the first ``pclk`` cycle after it, returns the bit as it stands.

APB transfers
~~~~~~~~~~~~~

Every transfer completes in its first access cycle, with ``apb_ready`` high and
no wait state, except during an APB reset. A write takes effect at the end of the
access cycle. ``apb_slverr`` is high with ``apb_ready`` in these cases, and such a
write changes nothing:

* an address that is not in the table (a read returns zero);
* a write to STATUS or FRAME_COUNT;
* a write to the shadow bank or to COMMIT while a commit is pending;
* a write to FRAME_HEIGHT whose bits 7:0 are 0.

A write of 0 to COMMIT does nothing, and is an error only while a commit is
pending. ``apb_rdata`` and
``apb_slverr`` are defined only while ``apb_ready`` is high, and ``fused_data``
and ``fused_sof`` only while ``fused_valid`` is high.

Commit
~~~~~~

A write of 1 to COMMIT bit 0 raises the request, and COMMIT reads 1 until the
copy has been made and acknowledged. The shadow bank is frozen meanwhile. The
core takes the request at the first point where the last quad of a frame has been
issued and no quad of the next frame has. It then lets the pipeline empty,
copies the whole shadow bank in one clock and issues the next frame with the new
settings. The same point is reached at once when the block is idle, after a core
reset among others, so settings committed before the streams start apply to the
first frame. To be sure of that, poll COMMIT until it reads 0 before starting the
streams. A commit costs about 40 clocks at the frame end that takes it.

Where requests meet
-------------------

.. list-table::
   :header-rows: 1

   * - requests
     - outcome
   * - APB write to the shadow bank while a commit is pending
     - refused with ``apb_slverr``; the shadow bank keeps its value
   * - COMMIT written after the first fused pixel of a frame has been transferred
       and before its last raw pixel has
     - the current frame finishes with the old settings; the next one uses the new
   * - COMMIT written at any other time (from the transfer of a frame's last raw
       pixel to that of the next frame's first fused pixel)
     - the copy is made at that frame end or at the next one; the order is free,
       and COMMIT reads 1 until it is made
   * - history write and warped read of one history macro
     - cannot meet: a history row is written only after its last reader has been
       issued, and quad row k is issued only once history row k+1 is complete
   * - line-buffer write and read of one macro
     - both take place, on different clocks of the four-clock slot; no data is lost
   * - clamped ghost update and core reset on one ``clk`` edge
     - the reset wins: the update is discarded and ``GHOST_SATURATED`` ends 0
   * - clamped ghost update before the core reset acts
     - the bit is set and then cleared at C (section Ghost saturation status)
   * - STATUS read while a core reset clears ``GHOST_SATURATED``
     - see the table in section Ghost saturation status
   * - core reset alone
     - see Resets
   * - APB reset alone
     - see Resets

Resets
------

Each reset is synchronised inside the block, and its domain's clock must run
while it is asserted and for three clocks after it is released. A pulse that
spans no rising edge of its clock is lost. A pulse that spans one rising edge or
more resets its domain fully. The edges at which each port follows a reset are
given below, once per port.

**Core reset alone** (``rst_n`` low). The pipeline, the buffer pointers, the
vector buffer, the ghost state and the output FIFO are cleared. ``raw_ready``,
``mv_ready``, ``hist_ready`` and ``fused_valid`` are held low from the third
rising ``clk`` edge after ``rst_n`` falls, and the three ready outputs until the
third rising edge after it rises, so an input transfer completes on the fourth
edge after the rise at the earliest. The active bank returns to its defaults and
keeps them until the next commit. The APB side keeps its registers, and a
pending commit is taken as soon as the reset has ended. After the reset each
input port accepts and discards transfers until one that carries its start
marker, which becomes the first transfer of a frame. All three sources must
therefore abandon their streams at a core reset and restart at the first
transfer of the same frame. A source that does not restart leaves the ports a
frame apart for good.

**APB reset alone** (``presetn`` low). A pending commit is withdrawn first, and
the shadow bank returns to its defaults two ``pclk`` cycles later. The core goes
on with its active bank. If the core had already taken the request, the active
bank holds the complete shadow bank as it was before the reset, never a mix.
Software should commit again after an APB reset if it cannot tell whether the
commit was made.

``apb_ready`` is held low from the second rising ``pclk`` edge after ``presetn``
falls until the fifth rising edge after it rises. A transfer whose access phase
starts in that time waits, and it completes on the sixth rising ``pclk`` edge
after ``presetn`` rises, whatever the length of the reset. Its response is
formed after the shadow bank has been cleared and after the acknowledge of the
withdrawn commit has returned low. A read of the shadow bank therefore returns
the defaults, COMMIT reads 0, and a write to the shadow bank or to COMMIT is not
refused for a pending commit. The acknowledge falls within four ``clk`` periods
of the withdrawal, which is inside one ``pclk`` period for every allowed ``clk``.
A transfer whose access phase starts one edge earlier completes on the next
edge as usual, before the shadow bank is cleared.
