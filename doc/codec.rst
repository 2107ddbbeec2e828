Apure-DSC codec subset
======================

The slice engines decode a subset of VESA DSC 1.2a: 8 bits per component, RGB pictures coded as YCoCg-R, 4:4:4,
three substreams and block prediction. This document gives that subset exactly enough to build the engine
bit for bit. The Python model in ``model/dsc_codec.py`` implements it as an encoder and a separate decoder, and
where the text and the model differ, the model is the reference. We have no access to VESA's own model, so
conformance with it has not been checked, and several rules below are our own choice where we were not sure of
the normative detail. They are collected in `Departures from DSC 1.2a`_.

Slices and chunks
-----------------

A picture is 7680 pixels wide and is cut into four slice columns of 1920 pixels, one per engine. Each slice
column is divided into slices of ``slice_height`` lines, one above the other, and every slice is coded on its
own. A slice line
has 640 groups of three pixels.

The coded slice is one bit stream of exactly ``slice_height * chunk_size`` bytes. Chunk ``y`` of the slice is bytes
``y * chunk_size`` to ``(y + 1) * chunk_size - 1`` of that stream, and the link carries the four chunks of a picture
line in slice order. The chunk boundaries have no meaning to the decoder. The stream is read as a sequence of
48-bit mux words. Within the stream, bits are in order of significance inside each byte (bit 7 first), so the
first byte of a mux word holds its bits 47 to 40. Note that the rate buffer write port carries the first stream
byte in bits 7:0 of ``rb_wr_data``.

.. list-table:: Geometry
   :header-rows: 1

   * - Quantity
     - Value
   * - ``pic_width``, ``slice_width``
     - 7680, 1920 (fixed)
   * - ``groups_per_line``
     - 640
   * - ``bits_per_pixel`` (units of 1/16 bit)
     - 96, 104, 112, 120 or 128 (6.0 to 8.0 bpp in steps of 0.5)
   * - ``chunk_size`` (bytes)
     - ``1920 * bits_per_pixel / 128``, so 1440, 1560, 1680, 1800 or 1920
   * - ``slice_height``
     - 1 or more, and ``pic_height`` is a multiple of it
   * - Bits per group, ``bpg``
     - ``3 * bits_per_pixel / 16``, for example 21 at 7 bpp

Every allowed ``chunk_size`` is a multiple of 8 bytes and of 6 bytes, so a chunk holds a whole number of rate buffer
words and of mux words.

Samples
-------

The encoder converts each RGB pixel to YCoCg-R and the decoder converts back. Y has 8 bits and Co and Cg have
9 bits, stored with an offset of 256 so that every sample is unsigned. The line buffer keeps these 26 bits per
pixel.

.. code-block:: text

   co = R - B            t = B + (co >> 1)      cg = G - t        Y = t + (cg >> 1)
   Co = co + 256         Cg = cg + 256

   co = Co - 256         cg = Cg - 256
   t = Y - (cg >> 1)     G = cg + t             B = t - (co >> 1)  R = co + B
   R, G, B each clamped to 0..255

The shifts are arithmetic. A component's bit depth ``d`` is 8 for Y and 9 for Co and Cg, its range is 0 to
``2^d - 1`` and its midpoint is ``2^(d-1)`` (128 and 256).

Group syntax
------------

Each group of three pixels is coded as three units, one per substream: the Y unit, the Co unit and the Cg unit.
Each unit is a size prefix followed by three residuals, except in the history mode, where the units carry
indices. All fields are written most significant bit first.

.. list-table:: Unit syntax
   :header-rows: 1

   * - Unit
     - Normal group
     - History (ICH) group
   * - Y
     - flatness bits (0, 1 or 2), prefix, 3 residuals of ``size`` bits
     - flatness bits, escape prefix, index of pixel 0 (5 bits)
   * - Co
     - prefix, 3 residuals of ``size`` bits
     - index of pixel 1 (5 bits)
   * - Cg
     - prefix, 3 residuals of ``size`` bits
     - index of pixel 2 (5 bits)

Sizes and the prefix
~~~~~~~~~~~~~~~~~~~~

For each component the rate control gives a quantization level ``qlevel`` and an adjusted predicted size
``adj`` (see `Rate control`_). The largest size is ``max_size = d - qlevel``, so 8 - qlevel for Y and 9 - qlevel
for Co and Cg, and ``adj`` is always between 0 and ``max_size - 1``.

The unit's size is ``adj + delta``, and the prefix codes ``delta`` in unary as ``delta`` one bits followed by a
zero bit. The zero is left out when ``delta`` equals its largest value ``max_delta``. For Co and Cg,
``max_delta = max_size - adj``. For Y, ``max_delta = max_size - adj + 1``, and ``delta = max_delta`` is the history
escape. For example, with qlevel 2 and ``adj`` 3, the Y prefix ``110`` gives size 5, and ``1111`` (no zero) is the
escape, because ``max_size`` is 6.

A size below ``max_size`` is a normal unit whose three residuals are ``size``-bit two's complement numbers, and a
size of 0 carries no residual bits (all three are 0). A size equal to ``max_size`` marks a midpoint (MPP) unit,
whose three residuals are ``max_size``-bit two's complement numbers against the midpoint predictor. MPP is decided
for each component on its own.

The longest unit is 36 bits (a Co or Cg MPP unit at qlevel 0 with ``adj`` 0: 9 prefix bits and 27 residual bits).
The longest Y unit is 35 bits.

Flatness bits
~~~~~~~~~~~~~

Groups 0, 4, 8 and so on of a line start supergroups of four groups. The first group of a supergroup carries
flatness bits at the head of its Y unit when both hold:

* there is a next supergroup in the line (group index ``g`` + 4 < 640), and
* the group's QP is between ``flatness_min_qp`` and ``flatness_max_qp``, inclusive.

The first bit is the flag. A flag of 1 says that the next supergroup is flat, and is followed by a type bit
(0 somewhat flat, 1 very flat). The indication is used at the first group of the next supergroup, where it
changes the QP as described under `Rate control`_. Indications never carry over into the next line.

History indices
~~~~~~~~~~~~~~~

In a history group the escape is followed by the index of pixel 0 in the Y unit, and the Co and Cg units hold only
the indices of pixels 1 and 2 (5 bits each, unsigned). Their meaning is given under `Indexed color history`_.

Unit bit count
~~~~~~~~~~~~~~

The group's bit count ``n`` is the sum of the three unit lengths, flatness bits included. It is what the rate
control sees.

Example
~~~~~~~

Take a slice of flat grey (R = G = B = 100, so Y = 100 and Co = Cg = 256) with the recommended PPS. At slice start
``M`` is 6144, which exceeds six thresholds, so range 6 gives qp 7: qlevel 3 for Y and 4 for Co and Cg, and
``max_size`` 5 for all three. ``adj`` is 0. Group 0 carries flatness bits because qp 7 lies between 3 and 12, and
the next supergroup is very flat, so they are ``11``.

Y has no line above and no left pixel, so pixel 0 is predicted by the midpoint 128. The residual -28 quantizes to
-3 and reconstructs to 104. Pixels 1 and 2 are predicted by their left neighbour 104, and their residual -4
quantizes to 0. The residuals (-3, 0, 0) need 3 bits, so the Y unit is ``11`` (flatness), ``1110`` (delta 3 of
``max_delta`` 6) and ``101 000 000``, 15 bits in all. Co and Cg have zero residuals and size 0, so each unit is a
single ``0``, and ``n`` is 17. The stream starts with the Y mux word, whose first byte is 0xFA.

Rate control
------------

Rate control runs once per group. Everything in it is known before the group's own prefix is decoded: the QP of
group ``k`` depends on the bits of groups up to ``k - 1`` only. The engine splits the update into three registered
steps (bit count to fullness, fullness to QP, QP to qlevel and adjusted sizes).

State
~~~~~

.. list-table::
   :header-rows: 1

   * - Variable
     - Units
     - At slice start
   * - ``M``, model fullness
     - 1/2048 bit, signed
     - ``initial_offset << 11``
   * - ``BF``, buffer fullness
     - 1/16 bit, signed
     - 0
   * - ``prev_qp``
     - 0 to 15
     - see below
   * - ``pred[c]``, predicted size and ``pred_ql[c]``, its qlevel, per component
     -
     - 0 and the qlevel of group 0
   * - flatness indication pending
     -
     - none

After group ``k`` of the slice (``k`` counts groups from the slice start, ``y`` is the line of group ``k``) with
``n`` bits, the state is updated as follows. Nothing is updated after the last group of the slice.

.. code-block:: text

   drain = clamp(3 * (k + 1) - initial_xmit_delay, 0, 3)        pixels drained during the group
   BF    = BF + 16 * n - bits_per_pixel * drain
   pad   = 1 if BF < 0 else 0
   BF    = BF + 768 * pad                                        one padding mux word of 48 bits
   line  = (first_line_bpg_offset << 11) if y == 0 else -nfl_bpg_offset
   M     = M + ((n + 48 * pad) << 11) - 384 * bits_per_pixel - line + slice_bpg_offset

Note that ``384 * bits_per_pixel`` is ``bpg`` in units of 1/2048 bit. ``nfl_bpg_offset`` and
``slice_bpg_offset`` are the PPS fields, which carry 11 fractional bits. With an accepted PPS and a stream from our
encoder, ``M`` stays within 28 bits and ``BF`` within 20 bits, both signed.

QP of a group
~~~~~~~~~~~~~

Before group ``k``, the range ``r`` (0 to 14) is the number of thresholds that ``M`` exceeds:
``r = count of i in 0..13 with M > rc_buf_thresh[i] << 11``. The range gives ``min_qp``, ``max_qp`` and
``bpg_offset`` (signed bits) from the PPS.

For group 0 of the slice, ``qp = max_qp``. For every later group, ``n`` is the bit count of group ``k - 1``,
``y`` is the line of group ``k - 1``, and:

.. code-block:: text

   target = (384 * bits_per_pixel + (bpg_offset << 11) + line - slice_bpg_offset) >> 11
   if   n < target - rc_tgt_offset_lo:  qp = prev_qp - 1
   elif n > target + rc_tgt_offset_hi:  qp = prev_qp + min((n - target) >> 1, limit)
   else:                                qp = prev_qp
   qp = min(max(qp, min_qp), max_qp)

``line`` is the same term as in the state update, ``>>`` is an arithmetic shift (rounding down), and ``limit`` is
``rc_quant_incr_limit0`` when group ``k - 1`` is in line 0 of the slice and ``rc_quant_incr_limit1`` otherwise.
Because ``bpg_offset << 11`` is a whole number of bits, ``target`` equals ``bpg_offset`` plus a base that changes
only with the line, which the engine can prepare ahead.

Then, in this order:

#. If group ``k`` is the first group of a supergroup and the previous supergroup signalled it flat, ``qp`` becomes
   1 when very flat, and ``max(qp - 4, 0)`` when somewhat flat. The indication is then consumed.
#. If ``r`` is 14, ``qp`` becomes ``max_qp`` of range 14 (overflow protection).
#. ``prev_qp = qp``.

The flatness bits of group ``k`` (if present) are decided with this final ``qp``. Every ``max_qp`` in the PPS is
at most 15, so ``qp`` stays between 0 and 15.

Quantization levels
~~~~~~~~~~~~~~~~~~~

.. list-table::
   :header-rows: 1
   :stub-columns: 1

   * - qp
     - 0
     - 1
     - 2
     - 3
     - 4
     - 5
     - 6
     - 7
     - 8
     - 9
     - 10
     - 11
     - 12
     - 13
     - 14
     - 15
   * - Y qlevel
     - 0
     - 0
     - 1
     - 1
     - 2
     - 2
     - 3
     - 3
     - 4
     - 4
     - 5
     - 5
     - 6
     - 6
     - 7
     - 7
   * - Co, Cg qlevel
     - 0
     - 1
     - 1
     - 2
     - 2
     - 3
     - 3
     - 4
     - 4
     - 5
     - 5
     - 6
     - 6
     - 7
     - 7
     - 8

At qp 15 every component has ``max_size`` 1, so a normal group costs at most 15 bits plus flatness bits, which is
below ``bpg`` at every accepted rate. The encoder never takes a history group that costs more than the normal one,
and so range 14 always pulls the model back.

Predicted size
~~~~~~~~~~~~~~

For group ``k`` and component ``c``, with the group's qlevel ``ql``:

.. code-block:: text

   adj[c] = clamp(pred[c] + pred_ql[c] - ql, 0, max_size - 1)

After the group, ``pred_ql[c] = ql``, and ``pred[c]`` becomes ``adj[c]`` after a history group, or else

.. code-block:: text

   pred[c] = (s0 + s1 + 2 * s2 + 2) >> 2

where ``s0``, ``s1``, ``s2`` are the sizes needed by the three decoded residuals of the unit (normal or MPP): 0 for
a residual of 0, and otherwise the fewest bits of two's complement that hold it (1 for -1, 2 for 1 and for -2,
3 for 2, 3, -3 and -4, and so on). Predicted sizes run on across lines and are only reset at slice start.

Substream multiplexing
----------------------

The decoder keeps a funnel shifter for each substream (Y, Co, Cg) and pulls mux words from the rate buffer on
request. The encoder places the mux words in the stream in exactly the order in which the decoder will request
them, so the decoder never needs to know which substream a word belongs to.

Decoder request model
~~~~~~~~~~~~~~~~~~~~~

At slice start the decoder takes three words, for Y, Co and Cg in that order, so each shifter holds 48 bits.
After decoding group ``k`` (except the last group of the slice) it:

#. removes each unit's bits from its shifter,
#. takes one word for each substream, in the order Y, Co, Cg, whose shifter now holds fewer than 36 bits,
#. skips one word (the padding word) when the rate control update gave ``pad = 1``.

A shifter therefore never holds more than 35 + 48 = 83 bits, and never less than 36 bits before a group is decoded,
which is enough for the longest unit. The padding word holds zeros and is dropped without entering a shifter.

When the slice's last group has been decoded, the rest of the slice's bytes are zero fill. The decoder drops them
and the next slice starts at the next multiple of ``slice_height * chunk_size`` bytes.

Encoder ordering
~~~~~~~~~~~~~~~~

The encoder codes the whole slice into three substream bit strings and runs the same request model on the unit
lengths. Each request for substream ``s`` emits the next 48 bits of that substream (zero bits past its end), each
pad emits 48 zero bits, and the words go into the stream in request order. The stream is then filled with zero
bytes to ``slice_height * chunk_size``. The rate control keeps the stream within that size (see
`Rate buffer and the accept rule`_), and the model raises an error if a slice does not fit.

Prediction
----------

Each component is predicted on its own. In a normal group the predictor of each component is:

* the midpoint predictor when that component's unit is MPP,
* otherwise the block predictor when block prediction is selected for the group,
* otherwise MMAP.

``A[x]`` below is the reconstructed sample of the same component in the line above, within the slice, and
``R[x]`` is the reconstructed sample in the current line. Line 0 of a slice has no line above.

MMAP
~~~~

The above line is filtered and then limited by the group's qlevel, so that the filter never moves a value by more
than half a quantization step:

.. code-block:: text

   filt(x)  = (A[x-1] + 2 * A[x] + A[x+1] + 2) >> 2        A[-1] = A[0], A[1920] = A[1919]
   h        = (1 << qlevel) >> 1
   blend(x) = A[x] + clamp(filt(x) - A[x], -h, h)

For pixel ``x`` with ``a = R[x-1]``, ``b = blend(x)`` and ``c = blend(x-1)``:

.. list-table::
   :header-rows: 1

   * - Position
     - Prediction
   * - line 0 of the slice, x = 0
     - midpoint ``2^(d-1)``
   * - line 0 of the slice, x > 0
     - ``a``
   * - later lines, x = 0
     - ``b``
   * - later lines, x > 0
     - ``clamp(a + b - c, min(a, b), max(a, b))``

The left neighbour is the pixel just reconstructed, so the median, residual add, clamp and mode select form the
one-cycle reconstruction loop. The blended values are ready well ahead.

Block prediction
~~~~~~~~~~~~~~~~

Block prediction copies the sample ``-v`` pixels to the left in the current line, with ``v`` from -3 to -10, so its
source is at least three pixels back. The vector and the decision to use it are found from the line above only,
so the decoder gets them without any bits and ahead of time. For the group starting at ``x0 = 3 * g`` on a line
other than line 0, and only when ``block_pred_enable`` is 1:

.. code-block:: text

   for v in -3, -4, ..., -10 with x0 + v >= 0:
       sad[v] = sum over i = 0..2 and the three components of |A[x0+i] - A[x0+i+v]|
   sad_left = sum over i = 0..2 and the three components of |A[x0+i] - A[x0+i-1]|
   v_best   = the v with the smallest sad[v], the first in the order above on a tie
   use block prediction when some v exists and sad[v_best] < sad_left

The prediction of pixel ``x0 + i`` is then ``R[x0 + i + v_best]``. Group 0 of a line never uses block prediction,
and group 1 can use only ``v = -3``.

Midpoint prediction
~~~~~~~~~~~~~~~~~~~

The midpoint predictor is the constant ``2^(d-1)`` for all three pixels of the group.

Reconstruction
~~~~~~~~~~~~~~

A residual ``q`` is dequantized as ``q << qlevel`` and the sample is

.. code-block:: text

   R[x] = clamp(prediction + (q << qlevel), 0, 2^d - 1)

The encoder quantizes a residual ``e`` as ``(e + o) >> qlevel`` for ``e >= 0`` and ``-((o - e) >> qlevel)`` for
``e < 0``, with ``o = ((1 << qlevel) >> 1) - 1`` (0 at qlevel 0). For an MPP unit it then clamps the result to the
range of ``max_size`` bits. After the three components of a pixel are reconstructed, the pixel enters the history
and the line buffer, and it is converted to RGB for output.

Indexed color history
---------------------

The history holds 32 pixels (Y, Co, Cg) with a valid bit each. It is cleared (all entries invalid, values 0) at the
start of every line. After every pixel of every group, whatever its mode, the pixel is moved to the front:

* if it equals a valid entry ``j`` (all three components), entries 0 to ``j - 1`` move down by one and the pixel
  becomes entry 0,
* otherwise entries 0 to 30 move down by one, entry 31 is dropped and the pixel becomes entry 0 (valid).

Valid entries are never equal to each other, so at most one entry matches. The left pixel at column 0 and an
invalid entry are invalid candidates.

In a history group, the index of the pixel at ``x`` selects from a candidate list. Its first element (index 0) is
the left pixel ``R[x-1]``, and the elements after it are the history entries as they stood before the left pixel
was moved to the front. The engine keeps that list in a register, so the left pixel is the only late input of
the final select, and the compare against it runs beside the loop to prepare the next list.

.. list-table::
   :header-rows: 1

   * - Index
     - Line 0 of the slice
     - Later lines
   * - 0
     - left pixel
     - left pixel
   * - 1 to 24
     - entries 0 to 23
     - entries 0 to 23
   * - 25 to 31
     - entries 24 to 30
     - the line above at column ``clamp(x0 - 2 + index - 25, 0, 1919)``

``x0`` is the first column of the group, so the seven pixels above are the same for all three pixels of a group.
For example, when the group's previous pixel was black and the entry list was (white, red, black), index 0 and
index 3 both give black, index 1 white and index 2 red. The list after black moved to the front is
(black, white, red), and that is what the next pixel's indices 1 to 3 reach.

An index that selects an invalid candidate does not occur in a stream from our encoder. The decoder then uses
the value 0 in all three components, and the engine flags a decode error.

Timing of a slice in the decoder
--------------------------------

The decoder starts a slice ``initial_dec_delay`` core cycles after the first byte of the slice's first chunk is
written into its rate buffer, 4 to 6 cycles after the slice's first 40 bytes are in its rate buffer, or when it has
finished the previous slice, whichever is latest. The second bound comes from the head loader, which reads those 40
bytes one 8-byte unit per cycle behind their writes, so the figure depends on how closely they arrive. It decides
only when ``initial_dec_delay`` is below about 12. Once started, the decoder decodes one pixel per cycle and never
spends a cycle of its own between groups, lines or slices. It waits only when the mux words requested before the
next group have not yet arrived, and each such cycle raises ``rate_buffer_error``. Because the engine decodes one
pixel per core clock and the picture line takes 1920 core cycles, the ``initial_dec_delay`` of the DSC rate model
holds in core cycles.

Rate buffer and the accept rule
-------------------------------

The rate control keeps ``M`` at or below ``rc_model_size`` (the top range forces qp 15, where a group costs less
than ``bpg``), and the padding words keep ``BF`` at or above 0. With ``M`` bounded, ``BF`` never exceeds
``rbs_min`` below, and with bits arriving at a constant ``bits_per_pixel`` the decoder then holds at most
``rc_bits``, as in the DSC rate model:

.. code-block:: text

   rbs_min = rc_model_size - initial_offset + ceil(initial_xmit_delay * bits_per_pixel / 16)
             + 640 * first_line_bpg_offset
   rc_bits = floor((initial_xmit_delay + initial_dec_delay) * bits_per_pixel / 16)

For a PPS made by the DSC formulas, ``initial_dec_delay = ceil(16 * rbs_min / bits_per_pixel) - initial_xmit_delay``,
so ``rc_bits`` is DSC's own value. The engine computes it from the two delays, which needs no divider. It is also
what the engine really sees, since the decoder starts ``initial_dec_delay`` after its first bits whatever the
other fields say.

The engine's buffer must hold more than ``rc_bits``, because a chunk arrives at the full link rate of 16 bytes per
link clock (4.05 bytes per core cycle), far faster than it is decoded. By the time a chunk is in, the constant-rate
model would have received only the part of it that arrives in that time at one chunk per 1920-cycle line. The
difference is the arrival lead:

.. code-block:: text

   lead = chunk_size - floor(chunk_size^2 / 7776)      bytes, 7776 = 4.05 * 1920

For example, a 1680-byte chunk arrives in 415 cycles, while the constant-rate model receives 362 bytes in that
time, so the lead is 1318 bytes. A PPS is accepted only when ``rbs_min <= rc_bits`` (the decoder would otherwise
start too early and run out of bits) and

.. code-block:: text

   ceil(rc_bits / 8) + lead + 64 <= 3392

The rate buffer holds 3392 bytes: the 2048 bytes of the 256x64 and words 214 to 255 of the line buffer (1344
bytes). The 64 bytes are a margin for what the model below leaves out, such as the staging of writes in the engine.

.. list-table:: Largest accepted ``rc_bits`` and ``first_line_bpg_offset``, other fields as recommended
   :header-rows: 1

   * - bpp
     - ``chunk_size``
     - lead (bytes)
     - largest ``rc_bits``
     - recommended ``rc_bits``
     - largest ``first_line_bpg_offset``
   * - 6.0
     - 1440
     - 1174
     - 17232
     - 13830
     - 17
   * - 6.5
     - 1560
     - 1248
     - 16640
     - 13832
     - 16
   * - 7.0
     - 1680
     - 1318
     - 16080
     - 13832
     - 15
   * - 7.5
     - 1800
     - 1384
     - 15552
     - 13837
     - 14
   * - 8.0
     - 1920
     - 1446
     - 15056
     - 13824
     - 13

At 7 bpp the recommended parameters give ``rc_bits`` 13832 and are accepted with 281 bytes to spare.
``first_line_bpg_offset`` 15 gives 15750 and is accepted, while 16 gives 16394 and is refused. Note that the DSC
formula for ``first_line_bpg_offset`` gives 14 for slices of 31 lines or more and 15 from 42 lines on, so the
recommended PPS of such slices is refused at 8 bpp (from 31 lines) and at 7.5 bpp (from 42 lines).

Rate buffer model
~~~~~~~~~~~~~~~~~

``rate_buffer()`` in the model follows one engine through a slice column. Chunk ``y`` starts to arrive at core
cycle ``1920 * y`` and is written in 8-byte words as the link delivers them (``floor(t * 81 / 20)`` bytes after
``t`` cycles). The slice starts by the timing rule above. Group ``k`` starts 3 cycles after group ``k - 1``, or
later if the mux words that it needs have not all arrived, and the words requested after a group leave the buffer
when the next group starts. The rest of a slice's bytes leave when its last group ends. The peak is taken just
before words leave.

We ran it on a slice column of two 8-line slices, each with four lines of noise (the model fills, and the decoder's
buffer runs nearly empty) and then four flat lines (the model empties, padding words appear, and the decoder's
buffer fills):

.. list-table:: Rate buffer of one engine, 8-line slices
   :header-rows: 1

   * - PPS
     - ``rc_bits``
     - Peak (bytes)
     - ``ceil(rc_bits / 8) + lead``
     - Waiting cycles
     - Fewest bytes ahead of need
   * - recommended, 7 bpp
     - 13832
     - 3024
     - 3047
     - 0
     - 96
   * - ``first_line_bpg_offset`` 15
     - 15750
     - 3264
     - 3287
     - 0
     - 78
   * - largest accepted (``initial_dec_delay`` 1711)
     - 16079
     - 3306
     - 3328
     - 0
     - 354
   * - ``first_line_bpg_offset`` 20 (refused)
     - 18956
     - 3666
     - 3688
     - 0
     - 270

The largest accepted PPS differs from the recommended one only in ``initial_dec_delay``, so it carries the same
stream and starts the decoder 321 cycles later. The peak comes about 23 bytes under ``ceil(rc_bits / 8) + lead``,
because the decoder takes mux words before it needs their bits. No run waited for bits, and the refused PPS
overflows the 3392 bytes. When the lines arrive 1% faster than the engine's 1920 cycles, the decoder falls behind
by 19 cycles a line and the peak grows by about 15 bytes a line (3270 bytes after 16 lines at the recommended
values), so such a stream can only be sent for a bounded number of lines.

A PPS is also refused when any of these holds. The reason string of ``pps_supported`` names the first one found.

.. list-table:: Refusal rules
   :header-rows: 1

   * - Field
     - Accepted
   * - ``dsc_version``
     - 0x12 (DSC 1.2)
   * - ``bits_per_component``
     - 8
   * - ``convert_rgb``
     - 1
   * - ``native_420``, ``native_422``, ``simple_422``, ``vbr_enable``
     - 0
   * - ``pic_width``, ``slice_width``
     - 7680, 1920
   * - ``bits_per_pixel``
     - 96, 104, 112, 120 or 128
   * - ``chunk_size``
     - ``1920 * bits_per_pixel / 128``
   * - ``slice_height``, ``pic_height``
     - ``slice_height`` at least 1 and ``pic_height`` a multiple of it
   * - ``range_max_qp`` (all 15)
     - at most 15
   * - ``rc_bits``
     - the rule above

Rates below 6 bpp are refused because a group at qp 15 may then cost more than the rate model drains, and rates
above 8 bpp do not fit the link at 3.2 Gpix/s.

Picture parameter set
---------------------

The PPS is the standard 128-byte DSC PPS, and multi-byte fields are big-endian. The engine uses the fields marked
yes, checks those marked check against the refusal rules, and ignores the rest.

.. list-table::
   :header-rows: 1

   * - Byte
     - Bits
     - Field
     - Used by the engine
   * - 0
     - 7:4, 3:0
     - ``dsc_version`` major, minor
     - check
   * - 1
     - 7:0
     - ``pps_identifier``
     -
   * - 3
     - 7:4, 3:0
     - ``bits_per_component``, ``line_buf_depth``
     - check
   * - 4
     - 5
     - ``block_pred_enable``
     - yes
   * - 4
     - 4, 3, 2
     - ``convert_rgb``, ``simple_422``, ``vbr_enable``
     - check
   * - 4, 5
     - 1:0 of 4, 7:0 of 5
     - ``bits_per_pixel`` (10 bits)
     - yes
   * - 6-7, 8-9
     -
     - ``pic_height``, ``pic_width``
     - yes
   * - 10-11, 12-13
     -
     - ``slice_height``, ``slice_width``
     - yes
   * - 14-15
     -
     - ``chunk_size``
     - yes
   * - 16-17
     - 9:0
     - ``initial_xmit_delay``
     - yes
   * - 18-19
     -
     - ``initial_dec_delay``
     - yes
   * - 21
     - 5:0
     - ``initial_scale_value``
     -
   * - 22-23
     -
     - ``scale_increment_interval``
     -
   * - 24-25
     - 11:0
     - ``scale_decrement_interval``
     -
   * - 27
     - 4:0
     - ``first_line_bpg_offset``
     - yes
   * - 28-29
     -
     - ``nfl_bpg_offset``
     - yes
   * - 30-31
     -
     - ``slice_bpg_offset``
     - yes
   * - 32-33
     -
     - ``initial_offset``
     - yes
   * - 34-35
     -
     - ``final_offset``
     -
   * - 36, 37
     - 4:0
     - ``flatness_min_qp``, ``flatness_max_qp``
     - yes
   * - 38-39
     -
     - ``rc_model_size``
     - check
   * - 40
     - 3:0
     - ``rc_edge_factor``
     -
   * - 41, 42
     - 4:0
     - ``rc_quant_incr_limit0``, ``rc_quant_incr_limit1``
     - yes
   * - 43
     - 7:4, 3:0
     - ``rc_tgt_offset_hi``, ``rc_tgt_offset_lo``
     - yes
   * - 44-57
     -
     - ``rc_buf_thresh[0..13]``, each the threshold divided by 64
     - yes
   * - 58-87
     - 15:11, 10:6, 5:0
     - range ``i`` (0 to 14) in bytes ``58 + 2i``: ``min_qp``, ``max_qp``, ``bpg_offset`` (6-bit two's complement)
     - yes
   * - 88
     - 1, 0
     - ``native_420``, ``native_422``
     - check

Bytes 2, 20, 26 and 89 to 127 are zero in our PPS and are ignored. ``rc_model_size`` and ``initial_offset``
enter only the accept rule and ``M`` at slice start.

Recommended parameters
~~~~~~~~~~~~~~~~~~~~~~

These are the DSC recommended values for 8 bpc at 8 bpp with the transmit delay scaled to 7 bpp. The derived
fields follow the DSC formulas, with ``num_extra_mux_bits = 3 * (48 + 36 - 2) = 246`` lowered until
``slice_height * chunk_size * 8 - num_extra_mux_bits`` is a multiple of 48.

.. list-table::
   :header-rows: 1

   * - Field
     - Value
   * - ``bits_per_pixel``
     - 112 (7 bpp)
   * - ``initial_xmit_delay``
     - ``ceil(4096 * 16 / bits_per_pixel)``, 586
   * - ``initial_offset``, ``rc_model_size``
     - 6144, 8192
   * - ``first_line_bpg_offset``
     - ``12 + floor(9 * min(34, slice_height - 8) / 100)`` from 8 lines, else ``2 * (slice_height - 1)``, so 12
       for 8-line slices
   * - ``nfl_bpg_offset``
     - ``ceil((first_line_bpg_offset << 11) / (slice_height - 1))``, 0 for one-line slices
   * - ``slice_bpg_offset``
     - ``ceil(((rc_model_size - initial_offset + num_extra_mux_bits) << 11) / (640 * slice_height))``
   * - ``initial_dec_delay``
     - ``ceil(16 * rbs_min / bits_per_pixel) - initial_xmit_delay``, 1390
   * - ``final_offset``
     - ``rc_model_size - ((initial_xmit_delay * bits_per_pixel + 8) >> 4) + num_extra_mux_bits``
   * - ``initial_scale_value``
     - ``(rc_model_size << 3) / (rc_model_size - initial_offset)``, 32
   * - ``flatness_min_qp``, ``flatness_max_qp``
     - 3, 12
   * - ``rc_edge_factor``, ``rc_quant_incr_limit0``, ``rc_quant_incr_limit1``
     - 6, 11, 11
   * - ``rc_tgt_offset_hi``, ``rc_tgt_offset_lo``
     - 3, 3
   * - ``rc_buf_thresh``
     - 896, 1792, 2688, 3584, 4480, 5376, 6272, 6720, 7168, 7616, 7744, 7872, 8000, 8064
   * - ``min_qp`` of ranges 0 to 14
     - 0, 0, 1, 1, 3, 3, 3, 3, 3, 3, 5, 5, 5, 7, 13
   * - ``max_qp``
     - 4, 4, 5, 6, 7, 7, 7, 8, 9, 10, 11, 12, 13, 13, 15
   * - ``bpg_offset``
     - 2, 0, 0, -2, -4, -6, -8, -8, -8, -10, -10, -12, -12, -12, -12

The scale fields are filled by the DSC formulas for completeness. The engine does not use them.

Encoder decisions
-----------------

The engine never makes these choices, but the model's streams depend on them, so we note them here.

* A normal unit uses the smallest size that holds all three quantized residuals, but not less than ``adj``. If that
  size reaches ``max_size``, the unit is MPP.
* A group goes to the history when every pixel finds a valid candidate whose error in every component is at most
  ``(1 << qlevel) >> 1``, and the history group costs no more bits than the normal group. Each pixel takes the
  candidate with the smallest sum of absolute errors, the lowest index on a tie.
* The flatness flag looks at the 12 pixels of the next supergroup and the pixel before it. When the range
  (largest less smallest) of every component is at most 2 the supergroup is very flat, and when it is at most 16
  it is somewhat flat.
* A group is starved when its normal coding, plus 3 bits for every group left in the slice, plus 310 bits, would
  take the slice past its ``slice_height * chunk_size`` bytes. A starved group sends zero residuals at size
  ``adj`` and never uses the history. With the recommended parameters this happens only for PPS values that the
  DSC formulas would not give, such as ``first_line_bpg_offset`` 12 on a one-line slice. The only test picture that
  starves is that of the ``shortdelay`` case, whose ``slice_bpg_offset`` of 100 is far below the formula's 903.

Outside starved groups, every reconstructed sample is within ``2^qlevel - 1`` of the original (0 at qlevel 0),
where ``qlevel`` is that of its own group and component. The MPP clamp is what can take the error past half a
step. Because the rate control holds the slice within its bytes, a starved group is a safety net of the encoder
and not part of the syntax.

Departures from DSC 1.2a
------------------------

The subset keeps the structure of DSC 1.2a (groups, DSU-VLC units, three substreams of 48-bit mux words, MMAP,
block prediction, MPP, a 32-entry history, the DSC rate model and PPS), but we wrote the following rules
ourselves. A stream from a DSC 1.2a encoder will in general not decode correctly with them.

#. Rate control uses our own QP update, target and increment limits. The scale values and
   ``rc_edge_factor`` are not used, and ``final_offset`` is carried but not used.
#. Buffer underflow is prevented by whole padding mux words that the decoder skips, decided from ``BF``.
#. The quantization level tables for qp 0 to 15 are our own, with qp 15 giving ``max_size`` 1 in every
   component.
#. The unary prefix, the history escape as the largest Y prefix, and the placement of the three history indices
   in the three substreams are our own coding.
#. The flatness indication, its QP effect (very flat to qp 1, somewhat flat down by 4) and the supergroup rules
   are our own.
#. MMAP uses the left pixel as reconstructed (a per-pixel median), not the group's left pixel plus earlier
   residuals.
#. Block prediction decides from the above line only, with our SAD rule, and sends no bits.
#. The midpoint predictor is the plain midpoint, without the left pixel's low bits.
#. The history is cleared at every line start and updated by value match after every pixel. Index 0 is the left
   pixel and the other indices reach the list as it stood before the left pixel entered it. The seven above
   entries are the pixels at ``x0 - 2`` to ``x0 + 4``.
#. The predicted size formula and its qlevel adjustment follow DSC in form, but are reset only at slice start.
#. The mux request threshold is 36 bits and the first requests at slice start take one word per substream.
#. ``make_pps`` takes ``first_line_bpg_offset`` from the slice height with the formula in the table of
   recommended parameters, which we believe to be the DSC 1.2 one (rounding down).
#. The accept rule limits ``rc_bits`` and the arrival lead to the engine's 3392-byte rate buffer, which is
   smaller than a general DSC decoder would have.

The reference model
-------------------

``model/dsc_codec.py`` is written for Python 3.11 with numpy. Pictures are arrays of height x width x 3 (R, G, B).

.. list-table::
   :header-rows: 1

   * - Function
     - Result
   * - ``make_pps(**fields)``
     - 128-byte PPS with the recommended values, the given fields replaced and the derived fields recomputed
       (unless given)
   * - ``parse_pps(pps)``, ``pps_supported(pps)``
     - dictionary of fields, and (accepted, reason)
   * - ``encode_slice(pixels, pps)``, ``decode_slice(chunks, pps)``
     - list of ``slice_height`` chunks, and the slice pixels
   * - ``encode_frame(picture, pps)``, ``decode_frame(chunks, pps)``
     - chunks as lines x 4 slices, and the picture
   * - ``rate_buffer(chunks, pps, line_cycles=1920)``
     - peak occupancy, waiting cycles and slice start times of one engine, for the chunks of one slice column
   * - ``group_bits(chunks, pps)``
     - bits that leave the rate buffer as each group of a slice starts (lines x 640)
   * - ``encode_slice_detail``, ``decode_slice_detail``
     - the same with the reconstructed YCoCg planes, qlevels, mode counts and the decoder's word trace

``python3 -m model.dsc_codec --selftest`` encodes and decodes test pictures and prints the rate buffer peaks.
``python3 -m model.dsc_codec --dump FOLDER`` writes one slice of a test picture for an engine testbench:
``pps.hex`` (one byte a line), ``stream.hex`` (one 64-bit rate buffer word a line, first stream byte in bits 7:0),
``pixels.hex`` (one RGB pixel a line, R in bits 23:16) and ``groups.txt`` (the decoder's state at the start of every
group: qp, qlevels, ``adj``, flatness bits, sizes or history indices, MPP units, the predictor, unit bits, ``M``,
``BF`` and mux words taken).
