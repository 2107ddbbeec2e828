Hold in both modes, port buffers and the base outline
=====================================================

Two layout runs on the RTL of commit ``d620d20``, both with the flow of commit ``8d48278``. The stages behind the
clock tree now time the func and shift modes at SS and FF as four scenes, and placement repair buffers every input
port. The first run kept the working outline of 400 x 250 um. The second fixed the base outline from the first
run's routed area.

The sign-off timing record had hold 6.4 ps short in func at SS (``scan_in[5]`` into a chain) and 34.1 ps short in
shift (``lnk_rst_n`` into its synchronizer), because the flow timed one mode and repaired hold at FF only. With all
four scenes in the repair, the routed block of the first run met hold by 4.6 ps or more everywhere.

The first run gave 24,037 um2 of routed standard cells (taps included, fill and decap left out) and the macros take
20,129 um2. At 50% utilization that is a core of 88,330 um2, which at 1.6:1 is 376 x 235 um (die 380 x 239 um with
the 2 um margin). The x places of the macros stretch with the core's width, which at 376 um left 6 um between the
two south rate buffers and 9.5 um between engine 3's line buffer and the second reorder buffer. The strip of rows
between the first pair lay between two VDD straps, so 328 cell pins were cut off from VDD and the placed check
stopped. Both pairs now abut, facing apart.

=======================  ==============  ==============
Figure                   400 x 250 um    376 x 235 um
=======================  ==============  ==============
cells, routed            160,627         161,956
cell area, routed        24,037 um2      24,116 um2
utilization, routed      44.16%          50.09%
SLVT share               4.14%           6.99%
setup core_clk, func SS  +18.5 ps        +39.3 ps
hold, worst scene        +4.6 ps         +9.2 ps
router markers           0               0
=======================  ==============  ==============

The floorplan check passed on the placed block at 376 x 235 um: 47.9% utilization, 1.60:1, no cell in a halo, no
north and south 256x256 macros in one x range, pins on their sides, the reserved M7 tracks blocked, and chains of
at most 2,334 flops. The bump model's source points in the sign-off configuration were regenerated for the new die
by ``scripts/bump_sources.py``. No sign-off check ran on the 376 x 235 um layout in this record.
