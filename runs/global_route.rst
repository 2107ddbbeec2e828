Global route
============

The global route (``make groute``, half a minute on 8 threads) starts from the repaired tree of the clock tree
record. Signals use M2 to M7, where the floorplan's blockages already take every third M7 track, and the clock
trunks keep to M5 and M6, the layers the tree was priced on. The lower layers give up more of their capacity for
pin access. The kit has no antenna rules, so the antenna check finds nothing and no repair is made. Timing then
runs on global-route parasitics at SS and FF, setup and hold are repaired with the routes updated
incrementally, and the cells are legalized again.

The first route, with 30% taken off M3, ended with one track of overflow on one M3 edge, at (152.8, 61.2) um in
the channel of engine 2 between its line buffer and its rate buffer. With 25% off M3 the route has no overflow.
The tightest spot stays in that channel, at 113% of what the detailed router can fill over 2.3 um, and 0.1% of
the die is above 100%.

=====  ==========  ============  ============
Layer  Adjustment  Usage, first  Usage, kept
=====  ==========  ============  ============
M2     40%         9.83%         9.82%
M3     30%, 25%    18.16%        16.66%
M4     20%         17.84%        17.85%
M5     15%         11.57%        11.54%
M6     15%         12.78%        12.76%
M7     10%         1.66%         1.64%
=====  ==========  ============  ============

Total usage is 12.6%, with 1,264,034 um of routes. Setup did not move between placement parasitics and global
routes, and hold lost up to 10 ps, which the repair put back with 3,436 more buffers.

=====================  ==============  ==============  ==============
Figure                 Tree            Routes          Routes, repaired
=====================  ==============  ==============  ==============
cells                  156,722         156,722         160,106
utilization            43.88%          43.88%          44.17%
setup core_clk SS      33.6            27.9            27.9
setup lnk_clk SS       2038.0          2029.4          2029.4
setup hclk SS          1606.9          1616.3          1616.3
TNS SS                 0.0             0.0             0.0
hold core_clk FF       9.7             -0.7            10.0
hold lnk_clk FF        10.0            8.2             11.3
hold hclk FF           10.0            2.5             12.5
overflow (tracks)                      0               0
=====================  ==============  ==============  ==============

With route parasitics the clock report (``make clocks CLOCK_STAGE=5_1_grt``) reads::

    clock     corner  sinks  min_ps mean_ps  max_ps skew_ps macros macro_ps  ports  port_ps
    core_clk  slow    27739   468.3   488.2   514.3   46.0     12    +58.5   3984    +20.6
    core_clk  fast    27739   257.9   276.4   292.8   34.9     12    +31.9   3984    -16.0
    lnk_clk   slow     2091   247.8   251.6   255.9    8.1      0     +0.0    145     +2.0
    hclk      slow      360   199.0   201.7   203.6    4.6      0     +0.0    121     -2.7

The congestion was read from the router's usage table and its list of crowded edges, not from a picture.
