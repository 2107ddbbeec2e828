Survivor 4: engine 1 keeps its gate closed after a clear
========================================================

The mutant removes ``!rb_wr_ready`` from ``pipeline_busy`` in ``g_engine[1].u_engine`` (``rtl/slice_engine.sv``
line 531). We conclude that no legal stream, judged by a check drawn from *Apure-DSC interfaces* and
*Apure-DSC codec subset*, can tell it from the design. No bench or case file was changed.

What the mutant changes
-----------------------

``wr_ready`` is a flop in ``rate_buffer.sv`` (line 277), cleared by ``!rst_n || clear``, and ``clear`` is
``frame_start || frame_end``. In the design the missing term keeps ``clock_enable`` (``slice_engine.sv`` line 42) high for one more
cycle after the clear, so ``wr_ready`` is back at 1 long before the frame's first word reaches engine 1. With the
mutant the gate closes with ``wr_ready`` at 0. The first ``rb_wr_valid`` of the frame opens it again, and the
first unit is taken one cycle late. Engine 1's marker push, the ``marker_delay`` count of ``initial_dec_delay``,
``slice_due`` and ``slice_begin`` all move by that one cycle. This happens once per frame and once after a core
reset.

A stop with ``wr_ready`` low can only follow a clear or a reset. The flop is recomputed in every cycle in which the gate is
open, so it is low at a stop only if ``allocated`` is at 424 with no marker, no active read and an empty
hold buffer. That state refuses the next slice's first unit in the design as well, and both versions flag the
same ``overflow``.

Nothing else moves. ``chunk_dist`` parks the stalled half in engine 1's two-entry queue, loses one cycle and
catches up within one 128-bit word, since it moves 16 bytes in 2 core cycles while the link delivers 16 bytes per
3.95 core cycles. Engines 0, 2 and 3 keep their cycles.

What the mutant looks like at the ports
----------------------------------------

We applied the mutant to engine 1 alone in a scratch copy of the RTL, and bound a probe into the bench to log DSI
transfers and each engine's ``allocated``. Neither is kept in the repository. Case ``basic`` (``+test=stream +case=basic``) gives:

.. list-table::
   :header-rows: 1

   * - Quantity
     - Design
     - Mutant
   * - engine 1 first write, ``rb_wr_ready``
     - cycle 6651, 1
     - cycle 6651, 0
   * - engine 1 ``slice_begin``
     - 7129
     - 7130
   * - engines 0, 2, 3 ``slice_begin``
     - 6751, 7544, 7958
     - same
   * - dsi0 transfers at another cycle
     - 0 of 2885
     - 1191 of 2885
   * - end of dsi0 line 0 long packet
     - 9408
     - 9455
   * - end of dsi0 line 1 long packet
     - 11328
     - 11328
   * - dsi0 and dsi1 words, dsi1 cycles
     - reference
     - identical

The 47-cycle gap on line 0 comes from the reorder SRAM's single port. Engine 1's writes now fall on another phase
against the reader, and the port drops ``valid`` for one cycle in every 20 while it sends the stored second slice.
Every word, ``keep`` and ``last`` is the same, and ``valid`` never falls without a transfer.

Why no legal stream shows it
----------------------------

*Timing at the ports.* The interface document leaves the delay from the link to the DSI ports unspecified
("It follows the rate model and the engines' stagger"). The AXI-Stream rules allow a cycle without ``valid``.
The blanking slots are measured from the port's own last packet and its own sync transfers, so they move with it.
The frame-end rules (16,384 cycles, the handshake closing within 160 cycles) leave windows of up to 160 cycles
that the document does not pin down. A check that catches a one-cycle shift of engine 1, or the 47-cycle late end of
one line, would have to take its expected cycles from this RTL.

*Rate buffer overflow.* ``rate_buffer_error`` from engine 1 needs ``allocated`` at 424 units (3392 bytes) with a
write waiting (``overflow``, ``rate_buffer.sv`` line 489). The mutant starts engine 1's reads one cycle later against unchanged
writes, and at most one unit is fetched per cycle, so ``allocated`` can be higher by at most one unit. The design
keeps about four units below the codec document's ``rate_buffer()`` model, because the window fetches mux words
before their group starts. We ran the largest accepted 8-line PPS (``rc_bits`` 16079) with the fill-then-drain
column on engine 1 and noise on the others, at shorter line periods. The case files came from the repository's
case generator, called by a scratch script, and are not kept.

.. list-table::
   :header-rows: 1

   * - Line period (link clocks)
     - Codec model peak (bytes)
     - Engine 1 peak, design (units)
     - Engine 1 peak, mutant (units)
     - Result, both
   * - 486 (1920 cycles)
     - 3306
     - 410
     - 410
     - pass
   * - 483
     - 3378
     - 420
     - 420
     - pass
   * - 482
     - 3408
     - 422
     - 422
     - pass
   * - 481
     - 3426
     - 424
     - 424
     - ``rate_buffer_error`` (``overflow`` high 9 and 10 cycles)

The sign-off command's own mutated bench (from ``signoff run --only mutants`` on commit ``b96889c``'s RTL, with
``+signoff_mutant=4``) gives the same results on these cases as our copy: pass at 483 and 482, and
``rate_buffer_error`` at 481 with and without the mutant.

A stream on which the design stays at 424 units while the mutant overflows lies between 482 and 481 link clocks.
The codec model already overflows there (3408 bytes or more against 3392). The accept rule keeps 64 bytes below
3392 for what the model leaves out, and the codec document says that faster lines can only be sent for a bounded
number of lines. No document promises that such a stream decodes, so a test that demanded it would check the RTL's
fetch-ahead depth and not the specification. At the nominal line rate engine 1 peaks at 410 units, 14 units
below the bound, and the mutant adds nothing there.

*Back-pressure.* The 100-cycle ``ready``-low budget is far below what the rate buffers absorb (the ``flatbusy``
case's model survives 2099 cycles), so the slower catch-up on line 0 cannot turn into a ``fifo_overflow``.

Survivor 4 therefore stays listed, answered by this argument rather than by a test. It changes only when engine 1's
pixels come out, never which pixels. The same mutant run caught 28 of 30 mutants over all modules and 18 of 20 in
control logic, with survivors 4, 28, 102 and 104, as before.
