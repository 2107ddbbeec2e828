A one-symbol packet in the clock of a PPS packet's SE
=====================================================

Under "PPS packet" in *Apure-DSC interfaces*, a secondary data packet with other header bytes is ignored without a
flag, packets may follow one another with no fill, and the last PPS packet of the blanking decides. On the RTL at
``86ddb85`` a good PPS packet was still lost when it ended with its SE in slot 0 of an ``lnk_sym`` word and a
one-symbol packet with other header bytes filled slots 1 to 3 of the same link clock (SS, the four header bytes,
SE). The frame raised ``pps_parity_error`` and was not decoded.

Cause and fix
-------------

The parser in ``rtl/link_rx.sv`` handles the four symbol times of a link clock in one pass and keeps one SE result
per clock (``sdp_good``), which the word pipeline uses one clock later to judge the length of the packet that it
runs. The short packet's SE in slot 3 overwrote the PPS packet's result from slot 0, so the pipeline found the good
packet too short when it checked its last word, raised the flag and cleared the held PPS.

The packet that the word pipeline runs is the one whose SS was the last SS of an earlier clock, so it is the only
packet that can be open when a clock begins, and the only one that can reach full length. The mend
(``769953b``) lets only an SE that comes before any SS of the clock set ``sdp_good``. A packet that begins in the
clock is judged on its own. If another SS follows in the same clock it is flagged there when it carries the PPS
header, and otherwise it enters the word pipeline, where no SE of its own is counted and its length fails. The
other records of a packet in the parser were read again for the same fault. ``ss_seen`` and ``ss_slot`` name the
last packet of the clock, which is the one that enters the pipeline, ``packet_header`` is cleared at every SS, and
``short_pps`` is only ever set.

The case
--------

``ppsend`` sends four one-line frames with two blanking lines, lanes unskewed. The good PPS packet starts one
symbol time later in each frame, so its SE falls in slot 0, 1, 2 and 3 of its link word, and a packet of SS, the
header bytes 00 20 7F 00 and SE follows it with no fill. The case generator reads the slots of both packets' SS
and SE back from the generated words and checks the packets' bytes. Every frame must be decoded on both ports,
count in ``FRAME_COUNT`` and leave ``pps_parity_error`` clear. The case joins the bench run ``+test=stream
+case=tu86,history,parity,truncated,ppsgap,ppslate,ppsshort,ppsend``.

Until now a stream run read ``pps_parity_error`` only in frames that must raise it, so a good frame that raised it
went unseen. The bench now reads the bit 100 link words into every frame of a stream run, compares it with the
frame's events in ``case.txt`` and clears it. Runs that enable the link late leave this to their own link-enable
checks, which need the bus alone and already require the bit clear. Every existing case passed the new check on
the RTL at ``86ddb85``, and a copy of ``parity`` with its first frame's event removed failed it.

Results
-------

On the RTL at ``86ddb85``, ``+test=stream +case=ppsend`` in the simulator gives::

    BENCH ERROR at 5778.130 ns: IRQ_STATUS pps_parity_error in link frame 0 read 00000002, expected 00000000 under mask 00000002
    BENCH ERROR at 12790.310 ns: dsi0 starts expected frame 0 at link word 2525, outside link frame 0 (words 1002 to 2502)
    BENCH ERROR at 12790.310 ns: dsi1 starts expected frame 0 at link word 2525, outside link frame 0 (words 1002 to 2502)
    BENCH ERROR at 40548.130 ns: FRAME_COUNT read 00000003, expected 00000004 under mask ffffffff
    BENCH FAIL 4 errors

Frame 0 is the slot-0 frame, and frames 1 to 3 came out exact. Sign-off's bench step failed the same run with the
same lines (``FAIL bench 16 of 17 items passed``). On ``769953b`` the stream run with ``ppsend`` gives::

    BENCH NOTE IRQ_STATUS 00000000 STATUS 0000000b FRAME_COUNT 4 REFUSED_COUNT 0 PPS 00011e00 00010780 06900070
    BENCH PASS

and ``signoff run signoff/apure_dsc.toml --only bench`` reads ``PASS bench 17 of 17 items passed``.

A wider probe, not committed, sent 64 one-line frames through the same bench. A good PPS packet ended in each of
the four slots and was followed, with no fill or after one fill symbol, by one or two packets whose bodies took one
to three symbol times, with other or PPS header bytes, or by a packet with other header bytes and then a second
good PPS packet. The model decided each frame's outcome and events.

======================================================  ====================  ====================
Check                                                   RTL at ``86ddb85``    Mended (``769953b``)
======================================================  ====================  ====================
``ppsend`` slots 1, 2, 3 (frames 1 to 3)                pass                  pass
``ppsend`` slot 0 (frame 0)                             dropped, flagged      decoded, no flag
``FRAME_COUNT`` after ``ppsend``                        3                     4
Probe, 64 frames                                        3 frames dropped,     pass
                                                        4 flagged wrongly
Runs passed in sign-off's bench step                    11 of 12              12 of 12
======================================================  ====================  ====================

In the probe the old RTL failed every pattern in which a packet with other header bytes began and ended in the
clock of the PPS packet's SE in slot 0, whatever followed it. Where a second good PPS packet followed, the frame
was decoded but flagged.

Not checked
-----------

The case has no lane skew, so the slots are those of aligned lanes only. The packets sit in the second blanking
line, never in the first active line's fill or next to BE. A packet of SS right before SE carries no header bytes
and *Apure-DSC interfaces* does not say whether it counts as a PPS packet, so it was not tried. The bench reads the
flag once per frame, so a flag raised after that point would be blamed on the next frame.
