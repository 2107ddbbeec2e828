A one-symbol PPS packet in slot 0
=================================

The link receiver parses the four symbol times of each ``lnk_clk`` word together. Under "PPS packet" in
*Apure-DSC interfaces*, a packet whose SE does not come right after its 42nd symbol time is discarded and flagged
(``pps_parity_error``), the last PPS packet of the blanking decides, and packets may follow one another with no
fill. A packet that holds only the four PPS header bytes therefore has to drop its frame, even after a good
PPS packet. On the RTL at ``24d0196`` it did so in three of the four slots of a link word, and not in slot 0.

The case
--------

``ppsshort`` sends eight one-line frames with two blanking lines each, lanes unskewed. Frames 0, 2, 4 and 6 carry
a good PPS packet at symbol time 8 (SE at 51), then after 4 to 7 fill symbols a packet of SS, the header bytes
00 10 7F 00 and SE, and at once a packet with header 00 20 7F 00. The short packet's SS falls in slot 1, 2, 3 and
0 of its link word in frames 0, 2, 4 and 6. The case generator reads the slot back from the ``lnk_sym`` words and
checks that SE and the next SS follow with no fill. In slot 0 the next SS lands in the same link clock. Each of
these frames must raise ``pps_parity_error`` and produce no DSI output, and frames 1, 3, 5 and 7 are good frames
that must decode, so ``FRAME_COUNT`` must end at 4.

The case joins the bench run ``+test=stream +case=tu86,history,parity,truncated,ppsgap,ppslate,ppsshort``. Three
changes to the testbench were needed to judge it:

* A stream run now clears ``pps_parity_error`` once the frame before has been judged, and reads it back 100 link
  words into each frame that must raise it. Before, a flag from one frame covered a frame that missed it.
* ``FRAME_COUNT`` is also checked when some frames are dropped, since a dropped frame never reaches the core.
* Carriage return is compared as ``8'h0D``. The standard has no ``\r`` string escape, and the simulator read it
  as the letter r, so every ``case.txt`` value ending in r lost that letter. The ``parity`` case failed in the
  simulator for that reason alone (``unknown event name pps_parity_erro``), while sign-off's bench passed it.

Results
-------

On the RTL at ``24d0196``, ``+test=stream +case=ppsshort`` in the simulator gives::

    BENCH ERROR at 49825.310 ns: dsi0 starts expected frame 3 at link word 10025, outside link frame 7 (words 11502 to 13505)
    BENCH ERROR at 49825.310 ns: dsi1 starts expected frame 3 at link word 10025, outside link frame 7 (words 11502 to 13505)
    BENCH ERROR at 50213.130 ns: IRQ_STATUS pps_parity_error in link frame 6 read 00000000, expected 00000002 under mask 00000002
    BENCH ERROR at 70168.130 ns: IRQ_STATUS read 00000000, expected 00000002 under mask 000000ff
    BENCH ERROR at 70168.130 ns: FRAME_COUNT read 00000005, expected 00000004 under mask ffffffff
    BENCH FAIL 5 errors

Every error is frame 6, the slot-0 frame. It was decoded with the first packet's PPS, both ports sent it from
link word 10025 on, and it counted in ``FRAME_COUNT``. Frames 0, 2 and 4 raised the flag and sent nothing, and
the good frames before frame 6 came out exact. ``signoff run signoff/apure_dsc.toml --only bench`` failed the
same run with the same five lines, and passed the other eleven.

The parser kept one SS per ``lnk_clk`` cycle, so a second SS in the same cycle overwrote the first and the short
packet never entered the PPS word pipeline. The mended ``rtl/link_rx.sv`` (``78dff29``) marks a packet with the
PPS header as short when another SS comes in the clock in which it began, and raises the flag and clears the held
PPS one clock later. With it the case gives::

    BENCH NOTE IRQ_STATUS 00000002 STATUS 0000000b FRAME_COUNT 4 REFUSED_COUNT 0 PPS 00011e00 00010780 06900070
    BENCH PASS

and sign-off's bench step reads ``PASS  bench        17 of 17 items passed, 25 s``.

======================================================  ====================  ====================
Check                                                   RTL at ``24d0196``    Mended (``78dff29``)
======================================================  ====================  ====================
``ppsshort`` slots 1, 2, 3 (frames 0, 2, 4)             pass                  pass
``ppsshort`` slot 0 (frame 6)                           decoded, no flag      dropped, flagged
``FRAME_COUNT`` after ``ppsshort``                      5                     4
Stream run with ``ppsshort`` appended                   fail, 5 errors        pass
Runs passed in sign-off's bench step                    11 of 12              12 of 12
Simulation time of the 12 runs (``rtl_simulation_s``)   18.7 s                15.6 s
======================================================  ====================  ====================

The ``ppsshort`` run alone took about 2 s of wall time in the simulator, build included.

Not checked
-----------

The mutant and coverage steps of sign-off were not run. The case has no lane skew, so it covers the slot of the
SS only where all four lanes agree. A packet with no bytes at all (SS right before SE) carries no header, and
*Apure-DSC interfaces* does not say whether it counts as a PPS packet, so it was not tried.
