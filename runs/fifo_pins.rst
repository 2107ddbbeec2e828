Register-file pins
==================

The detailed route record left 637 router markers, 634 of them on the pins of the two FIFO register files
(``fakeregfile_128x64``) at x = 38.7 um. Each pin is a 24 nm M4 square on the macro's west edge, and the
macro's M4 supply bars start 24 nm east of it. The bars are 96 nm wide, so the kit asks for 72 nm between a
bar and any other M4 shape.

Cause. We sorted the 420 signal pins of both macros by the way the router had entered them. Every pin it
entered with a V4 via from M5 had a marker, and almost no pin it entered on M4 from the west did::

    pins by access    via from M5: 262, all marked    M4 from the west: 158, 2 marked

A V4 via has an M4 enclosure 46 nm wide, twice the pin, so on a pin it always ends 13 nm from a bar or
65 nm from the macro's M4 obstruction. The router used a via wherever the net reached the pin from above.
That includes every net whose loads all lie east of the macro (67 pins on the low FIFO and 55 on the high
one), which crosses the macro on M5 and M6. It also explains why keeping vias inside the pins changed
nothing, since no V4 via fits inside one. The pins are on the M4 tracks, so the way in from the west is
always open.

Fix. ``flow/route_detail.tcl`` now puts a V4 obstruction over the pin column of each macro named in
``VIA_BARRED_MACROS`` (x = 38.692 to 38.716 um, over the height of the pins), before the detailed route. A
net that leaves eastward now comes down to M4 in the link band and enters its pin from the west. Neither
the macro's LEF nor the global routes changed. We judged two obstructions on the global routes of the
global route record (``5_1_grt.odb``, 8 threads, the stage's own route settings) before changing the flow:

==================================  ===========  ===========  ==============
Cure, on the same global routes     Markers      At the pins  Record
==================================  ===========  ===========  ==============
none                                637          634          detailed route
vias kept inside pins (M4)          637          634          detailed route
wires spread off the tracks         637          634          detailed route
M4 blockage over the open strip     about twice  not split    detailed route
M5 blockage over the pin column     4            4            this one
V4 obstruction over the pin column  0            0            this one, kept
==================================  ===========  ===========  ==============

The M5 blockage left two pins that still took a via. With the V4 obstruction in the flow, ``make route``
(one minute, 8 threads) ended clean. The flow prints the two obstructions::

    barred V4 over the pins of u_stream_fifo.u_fifo_high.u_macro: 38692 53632 38716 85144
    barred V4 over the pins of u_stream_fifo.u_fifo_low.u_macro: 38692 18016 38716 49528

The router's last iteration left no violation, its wiring check found no open, dead end or ring, and
``reports/5_2_route.drc.rpt`` is empty.

=====================  ==============  =================
Figure                 Routed, before  Routed, V4 barred
=====================  ==============  =================
router markers         637             0
setup core_clk SS      29.3            29.8
setup lnk_clk SS       2053.8          2053.1
setup hclk SS          1627.4          1626.9
TNS SS                 0.0             0.0
hold core_clk FF       8.4             8.5
hold lnk_clk FF        10.9            10.9
hold hclk FF           6.4             6.4
wire (um)              958,430         958,480
=====================  ==============  =================

Timing is on extracted parasitics, as in the detailed route record. The routed netlist is the netlist of the
global routes, unchanged by the route.

Dead ends. The three other markers were on net ``_117087_`` (driven by ``_220327_``, 22 loads) at
(243.2, 106.6) um. The old route had an M3 stub there that ended at y = 106.588 um, and an M4 wire from the
stub's end to x = 243.442 um with no via to it, so the M4 piece hung loose. The new route has neither, and
the net is whole. It looks like a leftover of the router's last repair pass, so the dead-end count is
worth a look after any later route.

The sign-off routing check on the filled block found no rule violation either (fill and GDS record). Not
checked: the DRC deck and LVS on the GDS.
