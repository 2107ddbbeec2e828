Five defects at the ports
=========================

Stimulus at the ports, within what the interface and codec documents allow, found five cases in which the
released RTL (frozen at ``f645e2e``) broke their rules. Three of them lost whole frames or lines. Each now has a
directed case from the model in ``tests/cases/`` that failed on the released RTL and passes on the mended one, and
the RTL was frozen again after the mends. This record gives the failing lines, the causes and the fixes. The new
layout is recorded in ``runs/second_freeze.rst``.

PPS packets close together or close to the BE
---------------------------------------------

``ppsgap`` sends 12 one-line frames, each with a good PPS packet whose SE is at symbol time 51, followed after 0 to
7 fill symbols by a packet with header 00 20 7F 00 (frames 0 to 7) or by a second good PPS (frames 8 to 11).
``ppslate`` sends 14 frames whose good PPS packet ends 5 to 11 symbol times before the first active line's BE,
right before the BS or in the first active line's own fill. On the released RTL::

    case ppsgap:  IRQ_STATUS read 00000002, expected 00000000
                  FRAME_COUNT read 00000004, expected 0000000c
    case ppslate: stalled: link word 22504 of 22504, dsi0 at word 0 of 20202 (0 transfers)
                  FRAME_COUNT read 00000000, expected 0000000e

Run as 26 single-frame cases, every frame failed: ``ppsgap`` frames 0 to 7 raised ``pps_parity_error`` and were
not decoded, frames 8 to 11 were decoded with the flag raised, and no ``ppslate`` frame was decoded.

The length check read the parser's end-of-packet flag at the packet's last word, two link cycles after the SE, and
the next packet's SS had already cleared it. The parser now marks an SE that comes after exactly 42 symbol times,
and the mark travels with the packet's words to the check. A packet cut short by the next SS is checked as well,
and fails. The frame start was decided at the BE from a pass flag that the packet's first word clears and its last
word's check sets again, two to three link cycles after the SE. The BE now opens the start and the decision comes
two link clocks later. The line's first bytes are held one 128-bit stage longer meanwhile, so ``fs_req`` still
leads the frame's first FIFO word by two link clocks.

Engines that waited for stored words
------------------------------------

``latestart`` sends three one-line slices at 6 bpp with ``initial_dec_delay`` 2189, lines every 1920 core
cycles, so the next slice's first bytes arrive while a slice still waits to start. ``ringread`` sends 40 lines of
8-line slices at 8 bpp, whose rate buffers reach the line-buffer part of the ring. On the released RTL::

    latestart: dsi0 line 1 of frame 0 ended 1925 cycles after the line before, expected at most 1921
               IRQ_STATUS read 00000020, expected 00000000
    ringread:  IRQ_STATUS read 00000020, expected 00000000

A slice's head words were captured only when no other slice was waiting to start. Otherwise the slice started from
an empty fetch window and lost 4 to 5 cycles, each of which raised ``rate_buffer_error``. In a 300-line frame the
backlog filled the FIFO. The window also stopped prefetching at 24 bytes, so after a three-word group a read from
the line-buffer part, queued behind a staging write, came a cycle late.

The ring now runs in blocks of eight 8-byte units, four in the 256x64 and four in one line-buffer word, so a
line-buffer word is read while the fetch takes the four units in front of it. The window holds 48 bytes and takes
a unit every cycle from either part. A loader reads every slice's first 40 bytes into a head while the slice
before runs, and the window takes the head at the jump. A steady worst group (three words, then a padding word)
takes 24 bytes in three cycles, which the fetch refills, so each group finds at least 25 bytes.

A throwaway stress bench of the rate buffer with the real line buffer port, outside the project, ran 1,020 random
and 15 targeted runs with no wait on a stored word. The released RTL failed each of its first 120 runs.

The first line's wait for a far DSI slot
----------------------------------------

``longslot`` sets ``line_period`` 6000 and ``front_porch`` 1, and starts a 4-line frame about 300 cycles after a
blanking Hsync Start. On the released RTL::

    longslot:  dsi0 first line's Hsync Start 4904 cycles after the frame's start, expected at most 1152
               IRQ_STATUS read 00000021 (fifo_overflow, rate_buffer_error); FRAME_COUNT 1 of 2

The first line waited for its slot with no bound while the link went on. It now waits at most 1024 core cycles
after the frame start. Two engines make at most 2,248 pixels in that time plus the ready-low budget, short of the
reorder buffer's 2,560. The bench also applies the rule to the existing ``blanking`` case, whose first lines had
waited up to 2,034 cycles.

Figures
-------

=========================================  ============================  ============================
Bench, ``signoff run --only bench``        Released RTL                  Mended RTL
=========================================  ============================  ============================
runs passed                                10 of 12 with the new cases   12 of 12
``ppsgap``, ``ppslate``                    fail                          pass
``latestart``, ``ringread``, ``longslot``  fail                          pass
existing ``blanking`` under the new rule   fail                          pass
pixel rate of both ports                   3.2 Gpix/s                    3.2 Gpix/s
=========================================  ============================  ============================

The mended figures come from the run on the integrated RTL (``design`` 14 of 14, ``bench`` 17 of 17 items in
36 s). CI on a clean clone of ``b583954`` then passed all 12 of its checks in 12 min 52 s: coverage 98.19% of lines
and 97.46% of branches, and the mutant draw caught 28 of 30 and 19 of 20 in control logic. The survivors are 4 and
28, as before, and 100, new with the mended rate buffer (``fetch_exhausted`` of engine 3 stuck at 0). The size
check counted 141,552 cells (at most 150,000, buffers and ties aside) and 32,186 registers.

What is left
------------

* A packet of one symbol time with the PPS header, whose SS, SE and the next SS all fall in one link clock, is
  still not flagged, because two packet starts in one clock collapse into one. No real source sends it.
* An engine still waits for a padding mux word to arrive before it skips it, which the model does not, and each
  such cycle raises ``rate_buffer_error``. It was not seen in any test picture.
* A slice starts about five cycles after its first 40 bytes are stored, which is later than the rate model when
  ``initial_dec_delay`` is below about 15 cycles. Lines keep 1920 cycles and no event is raised.
* The 6.5 bpp variant of the slow slice start (``initial_dec_delay`` 1892 with the BE moving from line to line)
  passed in throwaway runs but has no case of its own.
* The bridge model's engine still takes two cycles at each slice start, against the codec document's rule. Only
  its buffer estimates use it.
