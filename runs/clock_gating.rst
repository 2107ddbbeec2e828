Clock gating in synthesis
=========================

The netlist of the current RTL had 154,911 cells, and a quarter of them were AO32 hold multiplexers in
front of registers with an enable. With the locked ceiling of 100,000 cells, synthesis may give at most
150,000 (buffers and ties aside), so that netlist was over the size check.

Synthesis now turns every enable shared by 24 bits or more into a clock gate. Only ICGx1 in RVT may be
used, the cell that the ``clock_gate`` wrapper already instantiates, and every other ICG stays barred. The
RTL's own gates (engines, reorder staging, PPS registers) are kept as they are. Synthesis put in 1,042
gates for 20,296 register bits, and left 1,172 bits in small sets with their multiplexers. No gated enable
was late. Its own estimate of the layout misses the 1.25 ns clock by 31 ps.

The inferred gates come with SE tied low. The scan swap after the floorplan moves SE of each of them to
``scan_en`` (1,034 gates), so that every gated flop shifts. The RTL's 22 gates already have ``scan_en``
there.

==========================  ===========  ===========  ===========
Figure                      Before       Gated, a     Gated, b
==========================  ===========  ===========  ===========
cells                       154,911      132,659      133,036
buffers and ties            359          186          177
logic cells                 154,552      132,473      132,859
AO32 cells                  40,235       25,079       24,933
clock gates                 22           1,056        1,056
registers                   30,189       30,190       30,190
cell area (um2)             41,209.5     39,120.5     39,166.5
==========================  ===========  ===========  ===========

Runs a and b differ only in the RTL of the line buffer, the rate buffer and the slice engine, which changed
meanwhile. Both are under the ceiling with 17,000 cells to spare.

The equivalence check of the placed netlist against the RTL (``scan_en`` held at 0) is described in the
placement record, because it runs on that netlist. Not checked here: the clock tree behind the gates, which
is built after placement, and gating checks with a propagated clock.
