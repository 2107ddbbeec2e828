Static IR drop on the first whole sign-off run
==============================================

The ``ir`` check of the whole sign-off run on commit ``0fa8422`` (``runs/final_pass.rst``) failed on both rails,
with 75.5 mW of cell and macro power at SS and the bump model's 40 VDD and 28 VSS source points::

    fail drop/VDD: 13.531 % (at most 3), 85.2 mV at u_stream_fifo.u_fifo_low.u_macro (42.872, 34.912)
    fail drop/VSS: 15.339 % (at most 3), 96.6 mV at u_stream_fifo.u_fifo_low.u_macro (42.872, 34.528)

The report's voltage files show where. Over 20 um tiles the worst VSS drop is 30 to 60 mV across the whole west
third of the block, and 10 to 20 mV elsewhere. VDD is better, 5 to 15 mV, with hot spots at the FIFO macros and
beside the south macros. 65,478 of 425,011 VSS terminals and 10,588 VDD terminals lie over 18.9 mV. The average
drop is 13.3 mV on VSS and 7.3 mV on VDD.

Cause. The M8 straps, which run the same way as the rails, are drawn in pieces: each is cut 50 nm clear of the
other net's via stacks, and those stacks stand at every crossing with an M9 strap of the other net, every 10 um.
So M8 carries no current along a row, and each M9 strap is fed only by the bumps that sit on it, one strap in
five, and through the rails from its neighbours. VSS has fewer bumps on this die (its array is offset by 25 um
in both directions, so it misses the die's edges), which is why VSS is the worse rail. The plan's estimate of
about 40 mW of cell power was also low by almost half.

What was tried. Drawing each M8 strap whole, with a hole 50 nm clear around each of the other net's stack pads,
kept the strap continuous along its row. The router then left 972 markers on M8 (762 minimum step, 210 spacing):
a 1.6 um wide strap counts as wide metal, and a hole 0.14 um tall inside it breaks the wide-metal spacing. That
variant was not kept and its sign-off was not run, so this record is its only trace.

The change kept. Each M8 strap became a set of ribbons under 0.5 um tall (which take the 40 nm spacing), laid in
the bands that the other net's stack pads leave free at 50 nm clearance, so that every ribbon runs unbroken
across the core, and the M8 to M9 cuts sit on the ribbons (commit ``af0e475``). The flow routed it with no router
marker, and ``signoff --only lvs`` passed 7 of 7 on it. ``signoff --only ir``::

    PASS  drop/VDD   2.88 % (18.1 mV worst, 2.8 mV average)
    fail drop/VSS: 3.4314 % (at most 3), 21.6 mV at u_stream_fifo.u_fifo_low.u_macro (42.872, 34.528)

=====================  ==============  ==============
Figure                 M8 in pieces    M8 ribbons
=====================  ==============  ==============
VDD worst drop         85.2 mV         18.1 mV
VSS worst drop         96.6 mV         21.6 mV
VDD average drop       7.3 mV          2.8 mV
VSS average drop       13.3 mV         4.3 mV
router markers         0               0
=====================  ==============  ==============

VSS is still 2.7 mV over its limit, at the FIFO macros in the link band, where the VSS bumps are farthest apart
(their array misses the die's west edge). The remaining miss stands in ``signoff/pending``. Wider M9 straps and
more cuts from M9 into the FIFO macros' bars are the next things to try there.
