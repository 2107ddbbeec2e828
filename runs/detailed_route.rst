Detailed route
==============

The global route of the global route record had no overflow and 27.9 ps of setup slack, so we ran the detailed
router on it (``make route``, 8 threads, with a two-hour limit that it did not need). The route takes
31 seconds and the whole stage one minute. The stage writes the database, the DEF and the netlist before
extraction, then times the block on extracted parasitics at SS and FF.

Timing holds up. Setup at SS gained 1.4 ps over the global routes, and hold at FF lost up to 6 ps but stays
positive everywhere. Skew and the port registers stay within the limits of the clock tree record.

=====================  ==============  ==============  ==============
Figure                 Global routes   Routed, first   Routed, grid
                                                       mended
=====================  ==============  ==============  ==============
cells                  160,106         160,106         160,106
utilization            44.17%          44.17%          44.17%
setup core_clk SS      27.9            29.3            29.3
setup lnk_clk SS       2029.4          2053.8          2053.8
setup hclk SS          1616.3          1627.4          1627.4
TNS SS                 0.0             0.0             0.0
hold core_clk FF       10.0            8.4             8.4
hold lnk_clk FF        11.3            10.9            10.9
hold hclk FF           12.5            6.4             6.4
wire (um)              1,264,034       958,430         958,430
router markers                         13,065          637
=====================  ==============  ==============  ==============

::

    clock     corner  sinks  min_ps mean_ps  max_ps skew_ps macros macro_ps  ports  port_ps
    core_clk  slow    27739   420.7   445.3   470.1   49.3     12    +56.2   3984    -24.6
    core_clk  fast    27739   234.6   252.0   264.4   29.8     12    +31.9   3984    -14.8
    lnk_clk   slow     2091   230.7   234.1   238.3    7.6      0     +0.0    145     +1.2
    hclk      slow      360   181.3   183.3   185.7    4.5      0     +0.0    121     +1.9

Supply grid. The first route ended with 13,065 markers, and 12,428 of them were in the M8 straps and V8 cuts
that the floorplan draws, with 170 shorts between VDD and VSS. At (64.2, 168.2) um, for example, a VSS strap
ran from x = 54.98 to 64.77 um straight over a VDD via stack at x = 64.28 um beside line buffer 0. Each strap
was cut only 0.1 um either side of the other net's M9 strap centres, so the stacks beside a macro halo, which
stand off that centre, sat under the strap, and the others were 6 nm from its ends where the kit asks for 40.
``flow/pdn.tcl`` now cuts each strap 50 nm clear of the other net's actual stack pads, joins its own pads
that stick out, and keeps its M8 to M9 cuts off the stack's cuts. Checked on the floorplan alone, the grid
has no marker left. Placement, the tree and the routes came out the same as before, figure for figure.

FIFO pins. The 637 markers left are all signal, and 634 of them sit at x = 38.7 um, on the pins of both FIFO
register files (``fakeregfile_128x64``)::

     markers  nets               kind               layer
         262  signal             Metal Spacing      M4
         156  signal and supply  Short              M4
         106  signal and supply  Metal Spacing      M4
         102  signal and supply  Lef58EolKeepOut    M4
    signal markers by x (um): 30-40: 634, 240-250: 3

Their pins are 24 nm squares on M4 at the macro's edge, 24 nm from the macro's own supply bars, and the
macro's M4 obstruction leaves the first 0.1 um of the edge open. The router lands a via on each pin from M5,
and the M4 patch of that via reaches east into a bar, as on ``rdata_out[0]`` of the low FIFO, which touches
VSS. Keeping vias inside the pins and spreading wires off the tracks changed nothing, and an M4 blockage over
the open strip doubled the count (each tried on the same global routes). The other three markers are dead
ends on one net at (243.2, 106.6) um.

The routed netlist is proved equal to the RTL (``make equivalence EQ_NETLIST=build/apure_dsc/5_2_route.v``,
2 minutes), and ``make ci-flow`` and ``make check-floorplan`` pass with the mended grid. The routed netlist
did not change with the grid. Not run: fill, the sign-off checks and the DRC deck. The FIFO pins need another
way in, likely a register-file abstract of our own with room between pins and bars, before a clean route
can be judged.
