First placement of the RTL
==========================

Flow: floorplan 400 x 250 um, scan swap (34,275 flops), first global placement, stitching by location into
16 chains, timing-driven global placement, ``repair_design``, detailed placement (``make place``, 1.5 minutes
on 8 threads). Timing is the mission-mode SDC at SS with 5% derates (10% on the memories), scan_en and
test_mode left free, placement parasitics, ideal clocks.

==================  ===========  ===========
Figure              Run 1        Run 2
==================  ===========  ===========
cells               179,675      164,345
WNS core_clk (ps)   -55.8        -129.7
WNS lnk_clk (ps)    2235.2       2109.4
WNS hclk (ps)       1621.2       1691.2
TNS (ps)            -2165.9      -4577.3
hold WNS (ps)       -5.3         -5.3
utilization         47.3%        44.8%
SLVT share          4.5%         2.9%
==================  ===========  ===========

Run 2 is the same flow on a later state of the RTL, which had changed meanwhile. No repair_timing ran yet,
so the core clock's miss is what the clock tree and setup repair start from. The paths are in
``build/apure_dsc/reports/3_2_place.paths.rpt``.

The floorplan check passes nine of ten items. Scan chains fail: the twelve core chains hold about 2,310
flops each against the limit of 1,000, because the RTL has about 31,700 core flops (see the first synthesis
record). No chain leaves its domain and none ends on a synchronizer's first stage.

The check was also run with wrong settings (every second M7 track reserved, a pin limit of 100 um, signals up
to M8), and failed pin sides, routing layers and reserved tracks, as it should::

    FAIL pin_sides              45 misplaced {lnk_rst_n at y 108.46} ...
    FAIL routing_layers         signals M2-M8, supply straps on M1 M2 M8 M9
    FAIL reserved_tracks        3156 reserved, 2104 unblocked, 98970 supply shapes on or beside one
    6 passed, 4 failed, 0 skipped

Not run yet: the equivalence check on this netlist, the early sign-off run, routing and its DRC.
