Clock trees at two corners
==========================

The tree stage (``make cts``, 1.6 minutes on 8 threads) starts from the placed database of run b in the
placement repair record. It builds the trees of ``core_clk``, ``lnk_clk`` and ``hclk`` with skew bounded at
30 ps and the clock wire priced as M5, reads the SDC again with ``::clock_tree_built`` set so that every port
budget counts from the register nearest the mean arrival, then repairs setup at SS and hold at FF in one
session (10 ps hold margin) and legalizes. The 14 clock pins of the 12 macros are taken off their nets before
the tree and hung on the register trees after it. ``make clocks`` measures the result
(``scripts/clock_report.tcl``): the latency of every register, midway between early and late, against the
mean of its clock, the same for the macros and for the registers on port paths in mission mode, and the
slowest clock-pin edge.

Two things had to change before the figures made sense.

Port budgets. Once the SDC refers the ports to a register of the built tree, every input carries the core
tree's latency (about 540 ps at SS). The crossing bound of 1.25 ns ignores clock latency but not that, so
``scan_en`` into the ``lnk_clk`` and ``hclk`` flops missed by 224 ps, and 5,086 endpoints failed. The flow
leaves ``scan_en`` and ``test_mode`` free for hold repair of the shift paths, while sign-off holds them at 0 in
mission mode and times shift at 10 ns, so ``flow/corners.tcl`` now drops setup checks from those two pins and
keeps hold. ``core_rst_n`` through the reset bypass (free ``test_mode`` again) missed the same bound by 143 ps
before repair and met it after. No constraint file changed.

Macro clocks. Hung straight on the leaf net of the nearest register, a 25 fF macro pin and its wire made that
leaf 80 ps late, and with it the port registers on it (+86 ps). We tried three other hook-ups before the one
that stayed: a copy of the leaf buffer beside the macro, fed from the leaf's parent net, a buffer behind the
leaf, and one strong buffer beside the leaf buffer. The last one kept the tree even but left 75 um of
wire to the far pins, with an edge of 139 ps. Each macro pin now has a BUFx16f beside the leaf buffer nearest
to it, fed from that leaf's parent net, and pins further than 20 um from it get a second BUFx16f beside the
pin.

==============================  ========  ===========  ==========  ==========  ===========  ==============
Macro hook-up                   Setup SS  Register     Macros      Macro edge  Hold cells   Note
                                (ps)      skew SS      vs mean SS  (ps)
==============================  ========  ===========  ==========  ==========  ===========  ==============
leaf net of nearest register    8.8       about 100    +125        not read    18,570       leaves late
copy of leaf buffer, by macro   33.1      not read     +106        not read    16,261       branch late
buffer behind the leaf          22.4      39.8         +159        105         18,681       macros late
BUFx16f beside the leaf buffer  10.6      29.9         +56         139         15,189       slow edge
and a second one at far pins    33.6      29.3         +52         47.8        14,616       kept
==============================  ========  ===========  ==========  ==========  ===========  ==============

Figures of the kept run, before and after repair (the placement column has ideal clocks at SS only):

=====================  ==============  ==============  ==============
Figure                 Placed          Tree, before    Tree, repaired
=====================  ==============  ==============  ==============
cells                  139,478         142,060         156,722
utilization            42.22%          42.64%          43.88%
setup core_clk SS      -29.8           -51.7           33.6
setup lnk_clk SS       2040.9          2033.1          2038.0
setup hclk SS          1616.0          1587.8          1606.9
TNS SS                 -70.1           -114,079.8      0.0
hold core_clk FF       -5.2 (SS)       -46.4           9.7
hold lnk_clk FF                        -33.3           10.0
hold hclk FF                           2.8             10.0
SLVT share             4.15%           4.07%           5.15%
=====================  ==============  ==============  ==============

The TNS before repair is mostly the reset bypass. Hold repair added 14,616 buffers, nearly all on the scan
paths from one flop's output to the next one's scan input. Setup repair resized about 23,000 cells, many to
another threshold voltage. The clock report of the repaired tree reads::

    clock     corner  sinks  min_ps mean_ps  max_ps skew_ps macros macro_ps  ports  port_ps
    core_clk  slow    27739   482.3   496.5   511.7   29.3     12    +52.3   3984    +15.1
    core_clk  fast    27739   266.6   284.1   304.4   37.9     12    +35.8   3984    +20.1
    lnk_clk   slow     2091   252.1   255.1   258.2    6.1      0     +0.0    145     +1.4
    hclk      slow      360   201.0   203.3   204.8    3.8      0     +0.0    121     -2.3

Insertion delay is the mean arrival: 497, 255 and 203 ps at SS, 284, 140 and 108 ps at FF. Skew is the spread
of the register arrivals. The registers on port paths stay within 21 ps of the mean at both corners, against
the 30 ps we allow. The slowest clock-pin edge is 47.8 ps at SS. The two FIFO write clocks are not counted
under ``lnk_clk`` by the measuring script, and the macros are not sinks for the port rule.

The check of the constraints after the tree lists one unconstrained endpoint, ``htrans[0]``, which the RTL
leaves unread (its port has had no load since synthesis). The routed netlist, trees and repairs included, is
proved equal to the RTL (detailed route record). Not run: gating checks with propagated clocks and the
sign-off clock checks.
