First look at the shortened outline
===================================

A trial of the shortened outline, run beside the second whole sign-off run to learn what the revision will
meet. It is not the revision itself: the pins were placed afresh rather than kept, and no sign-off ran on it.

The netlist is the frozen synthesis of the base. The strip that the north neighbor takes is sized to raise the
base's utilization to 56%: the routed base of commit ``d425587`` holds 23,990.3 um2 of cells and 20,128.8 um2 of
macros, which at 56% ask 78,784 um2 of core, or 209.5 um at the base's width of 376 um. The command was::

    make gds BUILD=build/short CORE_HEIGHT=209.52 NUM_CORES=6

on the flow of commit ``9a319dd``, with six threads rather than the pinned eight, since the sign-off run held the
other cores. It took 13 min 32 s. The north macros follow the core's top edge, as ``flow/macros.tcl`` places them.

==========================  =================  =================
Figure                      Base (d425587)     Trial, 209.52 um
==========================  =================  =================
core                        376 x 235 um       376 x 209.5 um
cells, routed               159,471            162,559
cell area (um2)             23,990.3           24,239.2
utilization                 49.95%             56.32%
SLVT share                  5.22%              4.81%
setup core_clk, func SS     +8.5 ps            +28.6 ps
hold, worst scene           +8.4 ps            +7.6 ps
global route overflow       0                  0
router markers              0                  0
==========================  =================  =================

Setup is the flow's own figure on extracted wires. The tightest global-route cell was at 106% of what detailed
routing can fill, and M7 carried 2.6% of its tracks.

What the revision still needs: 413 of the 420 pins moved, because the pin script placed them afresh on the new
core. The revision must keep the west, east and south pins at the base's exact coordinates and the north pins in
their order, so it will read the pins from the base's DEF. It also needs its own sign-off configuration with the
bump sources of the shorter die, and a whole sign-off run.
