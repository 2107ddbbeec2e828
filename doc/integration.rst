Apure-DSC integration notes
===========================

Apure-DSC is the DisplayPort-to-DSI bridge of the headset chip. It takes the four-lane DisplayPort 1.4a main
stream from the receiver PHY on its west edge, decodes its compressed slices with four slice engines at 800 MHz,
and drives one MIPI DSI-2 port for each eye's panel on its east edge. The engines decode a subset of VESA DSC 1.2a
with departures of our own, which have not been checked against VESA's model (*Apure-DSC codec subset*, section
*Departures from DSC 1.2a*). A stream from a DSC 1.2a encoder will in general not decode, so the encoder at the
source must follow that subset. Registers sit on an AHB-Lite port
on the south edge, and the core clock, reset, test pins and interrupt use the north edge. The block is laid out
flat in the ASAP7 kit with 12 SRAM and register-file macros, and it has no level below it.

The chip team receives two revisions, built by make from the same RTL and scripts. The shortened revision gives
a strip of its north edge to the north neighbour and keeps everything else, and it is the one that tapes out. The
RTL was frozen a second time after five defects at the ports were mended (*Five defects at the ports*,
``runs/port_defects.rst``), and both revisions were laid out anew from it (*Second RTL freeze: both revisions laid
out anew*, ``runs/second_freeze.rst``). Releases 1.0 (commit ``83e200a``) and 1.1 (commit ``28072a2``, with ECO 1
on the shortened revision) hold the first RTL and are recorded in ``runs/release.rst`` and
``runs/release_1_1.rst``. The port behaviour, the
registers and the link framing are specified in *Apure-DSC interfaces*.

Outlines
--------

Both revisions have the same width and the same west, south and east edges. All coordinates in these notes are
those of the DEF and of the abstract LEF, whose origin is the lower left corner of its ``SIZE`` box. The die area
starts at (0.052, 0.160) um, so the abstract is that much larger than the die area in x and y.

.. list-table:: Outlines (routed DEFs of the fourth freeze)
   :header-rows: 1

   * - Item
     - Base
     - Shortened (tapes out)
   * - Core
     - 376.0 x 234.9 um, 870 rows, 88,322.9 um2
     - 376.0 x 209.52 um, 776 rows, 78,779.9 um2
   * - Die area
     - (0.052, 0.160) to (380.054, 239.060) um, 90,782.5 um2
     - (0.052, 0.160) to (380.054, 213.680) um, 81,138.0 um2
   * - Abstract ``SIZE``
     - 380.054 x 239.06 um
     - 380.054 x 213.68 um
   * - Utilization, routed
     - 51.72%
     - 58.00%

The base core was sized for 50% utilization at 1.6:1 and the shortened core for 56%, from the cells of the first
RTL freeze (23,990.3 um2 of routed cells and 20,128.8 um2 of macros). The mends before the second freeze added
about 1,800 cells to each rate buffer, so the same outlines now hold 51.72% and 58.00%. They stay as they were,
because the base's die is bounded by the specification and the north neighbour's strip has not changed. The
settings are in ``flow/config.mk``, and ``REVISION=short`` selects them.

.. list-table:: Sign-off (whole runs in ``SIGNOFF_ARGS=--release make signoff`` on commit ``ca2c782``)
   :header-rows: 1

   * - Figure
     - Base
     - Shortened (tapes out)
   * - Verdict
     - ``SIGNOFF PASS``, 29 checks passed and none failed
     - ``SIGNOFF PASS``, 30 checks passed and none failed
   * - Worst setup at SS, func, 5% OCV
     - +39.2 ps on ``core_clk``
     - +26.3 ps on ``core_clk``
   * - Worst hold, all modes and corners
     - +12.1 ps at FF (input ``lnk_sym[27]``)
     - +10.4 ps at FF (input ``scan_in[3]``)
   * - Power at SS, workload
     - 75.94 mW, of which 49.89 mW in the macros
     - 76.17 mW, of which 49.91 mW in the macros
   * - DRC deck
     - no marker beyond the rules that stock blocks break, on 188 of the die's 936 windows
     - no marker beyond the rules that stock blocks break, on 172 of the die's 858 windows

Hold margin for the top
~~~~~~~~~~~~~~~~~~~~~~~

Flat timing at a top has read hold inside a block 4 to 6 ps worse than the block alone, so the block aims to keep
10 ps itself. The flow puts hold buffers on the routed layout wherever it reads under 13 ps, timed on the same
extraction as sign-off's (``flow/route_hold.tcl``). Sign-off then read +10.4 ps at FF on the shortened revision,
which tapes out, on the input ``scan_in[3]``, because it refers the input delays to another register than the
flow does (``runs/third_freeze.rst``). With the top's feedthrough wires on every reserved track it read +11.7 ps
(below). Hold at the top therefore stays met as long as flat timing reads our ends no more than 10 ps worse than
we do. The base reads +12.1 ps, and +9.0 ps with the feedthrough wires. Only the shortened revision is held to
the 10 ps.

Pins
----

The block has 421 signal pins and the VDD and VSS pins. West and east pins are M4 shapes 0.084 um deep and 0.024 um
wide, and north and south pins are M5 shapes of the same size turned, except ``core_clk``, which is 0.4 um deep.
West and east pins stay below y = 160 um so that they keep their places in the shortened outline. The pin placer
places each group's pins inside its region from the netlist, so every RTL freeze moves pins along their own
edges. The fourth freeze moved 394 of the 421 pins against the third (median 2.1 um, at most 37.9 um), the third
had moved 394 against the second, and the second 396 against releases 1.0 and 1.1. ``doc/pins/`` holds the current places, and the top must take
them from there.

.. list-table:: Pins of the base (``doc/pins/apure_dsc.csv``)
   :header-rows: 1

   * - Edge
     - Layer
     - Pins
     - Ports
     - Place along the edge (um)
   * - West
     - M4
     - 146
     - ``lnk_clk``, ``lnk_rst_n``, ``lnk_sym[143:0]``
     - y 66.892 to 118.156 (``lnk_clk`` at 85.708)
   * - East
     - M4
     - 75
     - DSI port 0 (``dsi0_*``)
     - y 76.972 to 84.076
   * - East
     - M4
     - 75
     - DSI port 1 (``dsi1_*``)
     - y 14.860 to 25.516
   * - South
     - M5
     - 88
     - ``hclk``, ``hresetn`` and the AHB-Lite slave ports
     - x 74.176 to 95.872 (``hclk`` at 74.176), and ``htrans[0]``, which the block does not read, alone at 4.960
   * - North
     - M5
     - 37
     - ``core_clk``, ``core_rst_n``, ``irq``, ``scan_en``, ``test_mode``, ``scan_in[15:0]``, ``scan_out[15:0]``
     - x 55.744 to 145.600, and ``core_clk`` at 190.048

The shortened revision reads its pins from the base's routed DEF. West, east and south pins keep their exact
shapes and coordinates. North pins keep their x and their depth below the edge, so all 37 move down with the
edge by 25.38 um and keep their order.

The pin order of each revision is written by ``scripts/pin_order.py`` from that revision's routed DEF, as
``doc/pins/apure_dsc.csv`` for the base and ``doc/pins/apure_dsc_short.csv`` for the shortened revision
(``make pin-order``). ``make signoff`` writes both again and fails if either differs from the committed file.
Each has one row per pin bit, with these columns:

.. list-table:: Columns of the pin order files
   :header-rows: 1

   * - Column
     - Content
   * - ``pin``
     - port name with its bit (``lnk_sym[0]``)
   * - ``edge``
     - ``west``, ``east``, ``south`` or ``north``
   * - ``order``
     - position along the edge from 1, counted from south to north on the west and east edges and from west to
       east on the south and north edges
   * - ``layer``
     - ``M4`` or ``M5``
   * - ``x_um``, ``y_um``
     - centre of the pin shape in um, in the DEF's coordinates

The two files must agree row for row, except that every north pin's y is lower in the shortened one by the
shift above.

Reserved M7 tracks
------------------

Every third M7 track across the whole die is kept free for the top's feedthroughs from the receiver PHY to the
north neighbour. M7 tracks run north to south, 0.064 um apart, and the first is at x = 0.068 um. The reserved
ones are therefore at x = 0.068 + 0.192 k um for k = 0 to 1979, which is 1980 tracks from 0.068 to 380.036 um.
Each is covered by a routing blockage one M7 wire wide (0.032 um) over the full height of the die, for example
``LAYER M7 RECT ( 52 160 ) ( 84 239060 )`` for the first one in the base DEF (1000 units per um). The two tracks
between reserved ones carry our signals, and the via stacks of the power grid put their M7 pads on those two
only. The shortened revision has the same x edges and reserves the same tracks over its shorter height, as the
trial of that outline showed (*First look at the shortened outline*).

Two things about these tracks need care at the top. The abstract LEF of ``make views`` obstructs every other layer
over the whole block, but covers M7 with 1,979 strips that stop 0.048 um short of each reserved track's centre
(half a wire and one spacing), so the top's router can use every reserved track and no other. The GDS has no layer
for routing blockages, so there the tracks show only as empty.

Our own sign-off sees the tracks empty. ``make feedthrough-timing`` times a copy of the routed layout with one
minimum-width M7 wire on every reserved track over the die's full height, extracted with our wires (*Timing with
the top's feedthroughs*, ``runs/feedthrough_timing.rst``). On the shortened revision of commit ``ca2c782`` the
wires added 5.10 pF to our nets in all, setup at SS read +22.3 ps (+26.3 ps without), and hold at FF read
+11.7 ps (+10.4 ps without) on a scan input of ``g_engine[3].u_engine.u_rate_store``, so the block keeps its own
10 ps with the wires too. The capacitance counts as to ground, so crosstalk from
feedthroughs that switch against our wires is not in these figures.

Power
-----

Signals use M1 to M7, and the supply grid uses M1 and M2 rails (0.018 um wide, on every row) and straps on M8 and
M9. M9 is the pin layer, so the abstract's VDD and VSS pins are the M9 straps. Every M9 strap drops a via stack
onto each rail and each macro supply bar of the same net that it crosses. M8 runs the same way as the rails, and
each M8 strap is a set of ribbons under 0.5 um tall that run unbroken across the core between the other net's
stacks. The strap pitch is 52 reserved-track periods, and each M9 strap is centred between the two free tracks of
a period, which keeps its stacks off the reserved tracks.

.. list-table:: Straps (``flow/pdn.tcl`` with ``STRAP_WIDTH`` and ``STRAP_PITCH``, base DEF of ``d425587``)
   :header-rows: 1

   * - Layer
     - Direction
     - Width
     - Pitch per net
     - VDD centres
     - VSS centres
     - Extent in the base
   * - M9
     - north to south
     - 3.2 um
     - 9.984 um
     - x = 4.964 + 9.984 k, 38 straps
     - x = 9.956 + 9.984 k, 37 straps
     - y 2.151 to 237.069
   * - M8
     - west to east
     - 3.2 um
     - 9.984 um
     - y = 4.160 + 9.984 k, 24 straps
     - y = 9.152 + 9.984 k, 23 straps
     - x 2.052 to 378.054, the core width

The shortened revision has the same M9 x places and the same M8 offsets, with its straps ending at its lower core
edge.

Sign-off fed each rail from the top's bump array, one bump every 50 um in x and y. VDD bumps sit at
x = 25 + 50 i and y = 25 + 50 j um, and VSS bumps 25 um further in both x and y, at x = 50 + 50 i and
y = 50 + 50 j um. Each bump is one ideal source point on the nearest M9 strap of the same net, at the
bump's y. For example, the VDD bump at (25, 25) feeds the strap at x = 24.932 um. The base die holds 40
VDD and 28 VSS bumps. The shortened revision keeps the same grid in die coordinates and drops the bumps outside
its die, which is the VDD row at y = 225 um, so it has 32 VDD and 28 VSS bumps. ``scripts/bump_sources.py`` writes
the source points of each revision's sign-off configuration from its floorplan DEF. If the top's bumps land
elsewhere on the block, our IR figures no longer hold and must be measured again with the real points.

The specification allows a static drop of 3% of the supply on each rail at SS, which is 18.9 mV at 0.63 V. In the
whole runs in ``make signoff`` on commit ``ca2c782`` the base used 1.98% (12.5 mV) on VDD and 2.27% (14.3 mV) on
VSS, and the shortened revision 2.00% (12.6 mV) on VDD and 2.31% (14.6 mV) on VSS, at the lower FIFO register file near (42.9, 34.9) um. These figures
take the bumps as ideal sources, so the drop in the top's own grid, bumps and package adds to them. The 3% is our
share of the chip's budget, not a margin that the top may spend.

Clocks
------

The three functional clocks are asynchronous to one another. In scan shift the tester drives all three clock
ports at 100 MHz in phase.

.. list-table:: Clocks
   :header-rows: 1

   * - Clock
     - Frequency
     - Pin
     - Source at the top
     - Logic it clocks
   * - ``core_clk``
     - 800 MHz (1.25 ns)
     - north edge, middle
     - the chip's core clock
     - chunk distributor, slice engines, DSI packetizers, frame control, FIFO read side
   * - ``lnk_clk``
     - 202.5 MHz (4.938 ns)
     - west edge
     - the clock that launches ``lnk_sym`` at the receiver PHY
     - link receiver, FIFO write side
   * - ``hclk``
     - 200 MHz (5 ns)
     - south edge
     - the AHB-Lite fabric's clock
     - registers, ``irq``

Each clock has a separate tree inside the block, and the macros' clock pins hang on buffers beside the
register tree's leaves.

.. list-table:: Clock arrival at the registers of the base (``make clocks CLOCK_STAGE=6_final`` in ``make signoff`` on ``ca2c782``, extracted)
   :header-rows: 1

   * - Clock
     - Registers
     - Mean arrival at SS
     - Skew at SS
     - Mean arrival at FF
     - Port registers from the mean at SS
   * - ``core_clk``
     - 29,500
     - 548.2 ps
     - 96.0 ps
     - 288.4 ps
     - within 31.2 ps
   * - ``lnk_clk``
     - 2,336
     - 275.4 ps
     - 17.9 ps
     - 144.3 ps
     - within 5.5 ps
   * - ``hclk``
     - 350
     - 168.4 ps
     - 10.2 ps
     - 88.6 ps
     - within 5.5 ps

The shortened revision builds its trees again. Its ``make clocks CLOCK_STAGE=6_final`` in the same command gives a
mean ``core_clk`` arrival of 506.7 ps at SS and 268.2 ps at FF with 69.9 ps of skew at SS, ``lnk_clk`` 221.7 ps
and ``hclk`` 168.6 ps. Its port registers lie within 26.8 ps of the mean at SS, the furthest being
``u_packetizer_1.dsi_valid``, and sign-off's port skew on ``core_clk`` is 27.9 ps against its limit of 62.5 ps.

Every port budget below counts from the clock edge at the register nearest the clock's mean arrival, not at the
clock pin. The top must therefore clock the logic that faces our ports later than our clock pins by the mean
arrival above, or take that delay out of its budget.

Crossings
~~~~~~~~~

Every crossing between the clocks goes through a two-flop synchronizer or a word held stable by a four-phase
handshake. Both SDCs bound each direction between two clocks with ``set_max_delay 1250 -ignore_clock_latency``
and drop its hold check with ``set_false_path -hold``. The SDCs define no clock groups. In the func mode no path
through our pins runs from one clock to another, so the crossings are closed inside the block by sign-off. In scan
shift, ``scan_en`` and ``test_mode`` are timed on ``core_clk`` and reach the registers of all three clocks, so
those pin paths fall under the same bound.

.. list-table:: Crossings (sign-off configuration, ``[[crossing]]`` entries)
   :header-rows: 1

   * - Crossing
     - Direction
     - Scheme
   * - ``core_rst_n``, ``lnk_rst_n``
     - pin into the domain it resets
     - two-flop reset synchronizer, bounded like a crossing and without hold check
   * - Reset state of each domain and its acknowledge
     - between all three domains
     - level, synchronized, held until acknowledged
   * - FIFO pointers
     - link to core and back
     - Gray code, two-flop synchronizers, with the stream words in the two-clock FIFO register files
   * - Frame end, and frame start with the PPS bytes
     - link to core and back
     - four-phase request and acknowledge, PPS held while the request is up
   * - Configuration
     - ``hclk`` to core and to link
     - four-phase request and acknowledge, word held while the request is up
   * - Counters and status snapshot
     - core to ``hclk``
     - four-phase request and acknowledge, values held while the acknowledge is up
   * - Events
     - core and link to ``hclk``
     - four-phase request and acknowledge, pending bits held while the request is up

Resets and test mode
--------------------

All three resets are active low. Each must be held for at least 15 ns with every clock running, because the
flops use synchronous resets (the kit's scan flops have no asynchronous reset). ``core_rst_n`` and ``lnk_rst_n``
are asynchronous at the pin and pass through a two-flop synchronizer in their own domain. ``hresetn`` must be
released synchronously to ``hclk``, as AMBA requires, because the ``hclk`` domain uses it directly as its
synchronous reset. It is timed as an AHB-Lite input.

The resets may come in any order, and any one may come alone. A domain in reset is carried as a level to the
other two, and it comes up again only after both have seen it go down, so both ends of every crossing leave
reset together. At power-up the top can assert all three together and release them in any order. After
``hresetn``, ``CTRL`` reads 0, so nothing is decoded until software sets ``core_enable`` and ``link_enable``. The
link receiver then waits for an SR on every lane.

With ``test_mode`` high, the reset synchronizers are bypassed and the FIFO macros are held disabled. Scan leaves
both ends of every crossing in arbitrary states, so test mode must be left with all three resets asserted
together. We leave it in this order:

1. Take ``scan_en`` low.
2. Assert ``core_rst_n``, ``lnk_rst_n`` and ``hresetn`` with all clocks running.
3. After at least two cycles of ``core_clk`` and of ``lnk_clk``, take ``test_mode`` low.
4. Keep the resets asserted for at least 15 ns more, then release them.

Step 3 waits because each synchronizer samples its pin like data. If ``test_mode`` falls before both stages have
taken the asserted pin, that domain's reset can drop for a cycle while the stages still hold what scan left in
them.

Port budgets
------------

``constraints/apure_dsc.func.sdc`` carries the func mode and ``constraints/apure_dsc.shift.sdc`` scan shift.
All minimum delays are 0. Sign-off drives every input with ``BUFx2_ASAP7_75t_L``, and every input goes into a
port buffer inside the block. Setup uncertainty is 40 ps on ``core_clk`` and 150 ps on the other clocks and in
shift, and hold uncertainty is 8 ps. Timing is at SS (0.63 V, 100 C) with 5% OCV, and hold is
checked at FF as well.

.. list-table:: Func mode budgets (the delay outside the block, of the clock period)
   :header-rows: 1

   * - Ports
     - Clock
     - Input delay
     - Output delay
     - Load
   * - ``lnk_sym[143:0]``
     - ``lnk_clk``
     - 2.2 ns of 4.938 ns
     -
     -
   * - ``dsi0_ready``, ``dsi1_ready``
     - ``core_clk``
     - 500 ps of 1.25 ns
     -
     -
   * - ``dsi0_*``, ``dsi1_*`` outputs
     - ``core_clk``
     -
     - 550 ps of 1.25 ns
     - 4 fF
   * - AHB-Lite inputs, ``hresetn`` included
     - ``hclk``
     - 2.5 ns of 5 ns
     -
     -
   * - ``hrdata``, ``hreadyout``, ``hresp``, ``irq``
     - ``hclk``
     -
     - 2.5 ns of 5 ns
     - 10 fF
   * - ``scan_en``, ``test_mode`` (held at 0)
     - ``core_clk``
     - 500 ps
     -
     -
   * - ``scan_in``, ``scan_out`` of chains 0 to 11
     - ``core_clk``
     - 500 ps
     - 500 ps
     - 10 fF
   * - ``scan_in``, ``scan_out`` of chains 12 to 14
     - ``lnk_clk``
     - 1,976 ps
     - 1,976 ps
     - 10 fF
   * - ``scan_in``, ``scan_out`` of chain 15
     - ``hclk``
     - 2 ns
     - 2 ns
     - 10 fF
   * - ``core_rst_n``, ``lnk_rst_n``
     - its own
     - 0, then at most 1.25 ns to the synchronizer
     -
     -

In shift mode every port has 4 ns of the 10 ns period outside the block, and every output sees 10 fF. The reset
pins reach the registers through the bypass there, so the tester drives them like data.

.. list-table:: Shift mode budgets
   :header-rows: 1

   * - Clock
     - Inputs
     - Outputs
   * - ``core_clk``
     - ``core_rst_n``, ``dsi0_ready``, ``dsi1_ready``, ``scan_en``, ``test_mode``, ``scan_in`` of chains 0 to 11
     - ``dsi0_*``, ``dsi1_*``, ``scan_out`` of chains 0 to 11
   * - ``lnk_clk``
     - ``lnk_rst_n``, ``lnk_sym``, ``scan_in`` of chains 12 to 14
     - ``scan_out`` of chains 12 to 14
   * - ``hclk``
     - AHB-Lite inputs with ``hresetn``, ``scan_in[15]``
     - ``hrdata``, ``hreadyout``, ``hresp``, ``irq``, ``scan_out[15]``

Both SDCs source ``/opt/signoff/sdc.tcl`` for ``at_mean_arrival``, which refers each port delay to the register
nearest the clock's mean arrival. A top that reads them needs that file or a replacement for that procedure.

Scan
----

The block has 16 scan chains, each within one clock domain and balanced within it. Chains 0 to 11 are on
``core_clk``, 12 to 14 on ``lnk_clk`` and 15 on ``hclk``. Chain ``n`` runs from ``scan_in[n]`` to
``scan_out[n]``. ``scan_en`` selects shift and also opens every clock gate. The kit's scan flops have only an
inverted output, so a chain with an odd count of inversions returns each bit inverted.

.. list-table:: Scan chains (``make scan-check`` on the base's final netlist in ``make signoff`` on ``ca2c782``)
   :header-rows: 1

   * - Chain
     - Clock
     - Flops
     - Returns inverted
   * - 0, 3, 6, 9
     - ``core_clk``
     - 2,459 each
     - yes
   * - 1, 2, 4, 5, 7, 8, 10, 11
     - ``core_clk``
     - 2,458 each
     - no
   * - 12, 13
     - ``lnk_clk``
     - 779 each
     - yes
   * - 14
     - ``lnk_clk``
     - 778
     - no
   * - 15
     - ``hclk``
     - 350
     - no

That is 32,186 flops in all. The longest chain takes 2,459 shift cycles to load, 24.6 us at 100 MHz. The check
shifted patterns through all 16 chains for 2,715 cycles and every chain passed. The order of every chain, flop by
flop, is in ``scan_chains.txt`` of the layout build (``build/apure_dsc/scan_chains.txt`` for the base), which is
not committed. The shortened revision stitches that same order (``SCAN_ORDER`` in ``flow/config.mk``), and its
scan check in the same command shifted all 16 chains for 2,715 cycles on its final netlist.

Views
-----

``make views`` writes the hand-off views of the base into ``build/apure_dsc/views``, and ``make views
REVISION=short`` those of the shortened revision into ``build/apure_dsc_short/views``. The shortened build
makes the base layout first if it is missing, because it takes the base's netlist, pins and scan order. The
Liberty model and SPEF of each corner are written by a separate tool run, with only that corner's libraries
loaded (``flow/views.tcl``), since a session with several corners loaded gives the fast model the slow
corner's delays and so hides hold misses at the top. On the shortened revision of commit ``ca2c782`` the models
give 656.6 ps at SS and 333.9 ps at FF from ``core_clk`` to ``dsi0_valid`` (rising, smallest input slew and load).
Both commands were run on the layouts that ``make signoff`` built in a clean clone of commit ``ca2c782``, and
``make views-pin-check REVISION=short`` found the shortened revision's abstract
with its 384 west, east and south pins identical to the base's and its 37 north pins in order. On the first RTL
in release 1.0 (*Release 1.0*) the views of a clean checkout were compared with those of the working build and
were the same apart from the date stamps inside the GDS. That comparison has not been repeated since.

.. list-table:: Hand-off views
   :header-rows: 1

   * - File
     - Content
   * - ``apure_dsc.gds``
     - the final layout with the standard cells merged in. The three macro masters are empty cells, because the
       kit has no layout for them.
   * - ``apure_dsc.lef``
     - abstract with the signal pins and the M9 supply pins, every layer but M7 obstructed over the die, and M7
       obstructed except along the reserved tracks
   * - ``apure_dsc.v``
     - netlist of the final layout
   * - ``apure_dsc.func.sdc``, ``apure_dsc.shift.sdc``
     - the two modes' constraints as signed off
   * - ``apure_dsc.func.views.sdc``
     - the func SDC without ``set_driving_cell``, which the models are written from, because the top drives our
       pins with its own cells
   * - ``apure_dsc_slow.lib``, ``apure_dsc_fast.lib``
     - Liberty timing models of the func mode at SS and at FF
   * - ``apure_dsc_slow.spef``, ``apure_dsc_fast.spef``
     - extracted parasitics. The kit has one extraction corner, so both files hold the same values.

What the timing models leave out
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The model writer leaves out every path exception written with ``-through`` or ``-to``, and it warns that the
model may then be too tight. In the func SDC these are the twelve crossing exceptions, a ``set_max_delay 1250
-ignore_clock_latency`` and a ``set_false_path -hold`` from each clock to each other clock. Without them the model
would time the paths they cover as ordinary paths, which is tighter than sign-off. Those paths all run from a
register on one clock to a register on another, however, and a Liberty model keeps only paths that touch a port.
We timed every input against the registers of the other two clocks and every output against theirs, at SS on the
layout of ``d425587``, and found no such path. Every arc of the model relates to the one clock its port is
budgeted on, so in this block the dropped exceptions tighten no arc, and at the top the crossings stay inside
the block. The two reset exceptions name only ``-from`` and stay in the model, which therefore has setup arcs
and no hold arcs on ``core_rst_n`` and ``lnk_rst_n``.

The models are written after the extracted SPEF of their corner has been read back, so they carry the wires.
On the base layout the SS model gives 607 ps from ``core_clk`` to ``dsi0_valid`` (rising, no input slew, smallest
load), against 389 ps in models written before this was fixed.

The models describe the func mode only. ``scan_en`` and ``test_mode`` are held at 0 there and have no arcs,
``hreadyout`` and ``hresp`` are constant, and ``htrans[0]`` is not read. Scan shift at the top is timed from the
netlist, the SPEF and ``apure_dsc.shift.sdc``.
