First pass to GDS on the final RTL of this round
=================  =======  =======  =======  ==============
Figure             Placed   Tree     Routed   Routed, filled
=================  =======  =======  =======  ==============
cells              139,304  156,614  160,064  160,064
utilization        42.31%   43.98%   44.28%   44.28%
SLVT share         4.51%    5.25%    5.49%    5.49%
setup core_clk SS  -12.0    +2.7     +41.8
setup lnk_clk SS   +2055.8  +2047.7  +2030.9
setup hclk SS      +1567.9  +1557.2  +1595.5
hold core_clk FF            +9.5     -1.6
hold lnk_clk FF                      +11.3
hold hclk FF                         +5.6
router markers                       0        0
=================  =======  =======  =======  ==============

Hold at FF misses by 1.6 ps on core_clk after routing (TNS -1.6 ps), where the tree stage had +9.5 ps on
estimated wires. The failing paths were not read yet. The planned fix is an ECO on the routed database that pads
those endpoints, as a scripted stage; it was not run in this round.

Not run here: the sign-off DRC deck, LVS, IR drop, power and gate-level simulation. The sign-off timing group ran
on this layout, and its result is in the sign-off timing record.
