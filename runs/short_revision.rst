Shortened revision
==================

The revision that tapes out keeps the base's netlist, width and west, east and south edges, and gives the north
neighbor a strip of 25.38 um: 776 rows (209.52 um) of core for 56% utilization, as ``doc/plan.rst`` derives it.
``make gds REVISION=short`` builds it from the base's synthesized netlist, scan order and routed pins, on 8 threads.
Three layouts decided something: the trial of ``runs/short_outline_trial.rst``, whose pins were placed afresh, and
the two builds below.

Build 1: pins and scan order kept
---------------------------------

The flow of commit ``055edb3`` read every signal pin from the base's routed DEF and stitched the chains in the
base's order. The base was rebuilt first with the changed scripts, and its ``6_final.def`` and ``6_final.v`` came
out byte-identical to the signed-off layout of ``d425587``. The revision routed with no overflow and no router
marker, and the pin comparison passed::

    pins from build/apure_dsc/6_final.def: 384 kept in place, 37 moved 25.38 um down with the north edge
    PIN CHECK PASS: 384 west, east and south pins identical, 37 north pins in order

Before this build we read the trial's congestion. Its tightest global-route cell, at 106% of what detailed routing
can fill, lay at (234.9, 157.5) um beside the pin face of the second north line buffer, and no cell of the 41.5 um
gap between the north and south 256x256 macros was above 100%. With the base's pins the tightest cell was 95%, at
(143.7, 50.3) um. The floorplan therefore got no blockage or density limit for the gap.

``signoff run signoff/apure_dsc_short.toml --only frozen,goals,placement,macros`` then failed on the netlist::

    FAIL  frozen       4 of 5 items passed, 450 s
            fail logic: 23314 changes: g_engine[0].u_engine.emit_left[0] (its logic differs from
            g_engine[0].u_engine.u_clock_gate.u_icg.GCLK, remap13941.Y and 2 more on), ... and 23309 more
            note: pins: frozen.except allows 37 changes

Setup repair had rebuilt 3,185 cones of logic (the ``remap`` cells), and the base's own repair had rebuilt 1,533
others. Neither set is a size, buffer, clone or pin swap, so the revision's logic was no longer the base's. The
placement and macros checks passed, and the die took 81,138 um2 of the goal's 81,200. (``goals`` stopped on the
throughput figure, which only the bench gives.)

Build 2: repairs that keep the logic
------------------------------------

Commits ``7465849`` and ``cb617d6`` limit the revision's setup repair to sizes, buffers, clones and pin swaps, and
start ``[frozen]`` at the base's layout after scan stitching (its ``3_1_scan`` DEF), the last point before any
repair. The revision was rebuilt from its placement repair on.

=============================  =================  =================  =================
Flow figure                    Base (d425587)     Build 1            Build 2
=============================  =================  =================  =================
core                           376 x 235 um       376 x 209.52 um    376 x 209.52 um
cells, routed                  159,471            162,011            161,576
cell area (um2)                23,990.3           24,162.4           24,071.9
utilization                    49.95%             56.22%             56.11%
SLVT share                     5.22%              5.24%              5.68%
setup core_clk, func SS        +8.5 ps            +30.8 ps           +16.6 ps
hold, worst scene              +8.4 ps            +7.9 ps            +1.8 ps
rebuilt cones (remap cells)    1,533              3,185              0
tightest global-route cell     96%                95%                94%
router markers                 0                  0                  0
=============================  =================  =================  =================

The frozen check then passed all five items: ports, logic, pin shapes (with the 37 north pins excepted), pin order,
and no listed exception left unused. Against the base after scan stitching, 29,769 cells were added, 828 removed
and 43,782 resized, all of them buffers, sizes, clones or pin swaps. The run of
``--only slack,electrical,clocks,corners,parasitics`` then gave, at SS with 5% OCV:

==========================  ==========================================================================
Sign-off figure             Build 2
==========================  ==========================================================================
setup, func SS              +30.1 ps
hold, func and shift SS     +5.1 ps (``scan_in[5]`` into the first flop of chain 5)
hold, func FF               +7.6 ps
setup, shift SS             +991.8 ps
==========================  ==========================================================================

The worst hold is a scan input into the SI pin of its chain's first flop, which sits on a late branch of the
core tree (89 ps after the mean arrival that the port budgets refer to). The flow read it as +17.9 ps at global
route and +1.8 ps once routed, so the detailed route cost this path 16 ps. Sign-off reads it as +5.1 ps.

The whole run
-------------

``make signoff`` then ran as one command on a clean clone of commit ``4098991`` with ``SIGNOFF_ARGS=--record``
and nothing else on the machine. It rebuilt both revisions to GDS (base 590 s, shortened 537 s, both byte for
byte the layouts above), passed every own check on both, and ran ``signoff run signoff/apure_dsc_short.toml -j 8
--record`` in 7,216 s::

    PASS  frozen       5 of 5 items passed, 1075 s
            note: pins: frozen.except allows 37 changes
    PASS  ir           2 of 2 items passed, 3408 s
            note: static, with ideal supplies: VDD at the 32 points of power.sources; VSS at the 28 points of
            power.sources
    PASS  drc          3 of 3 items passed, 5710 s
            note: the deck ran on 172 of the die's 858 windows; --seed draws others
            note: 65970 markers lie in 15 rules that stock blocks break too, and are not judged
    PASS  routing      6 of 6 items passed, 7148 s
    PASS  goals        3 of 3 items passed, 0 s
    SIGNOFF PASS apure_dsc_short: 29 passed; not applicable: antenna, rebuilt, levels, faults, record

``record`` wrote the revision's first 14 figures into ``runs/signoff.csv`` rather than comparing them.

==========================  ==================================  ==================================
Sign-off figure             Base (whole run 2, d425587)         Shortened (make signoff, 4098991)
==========================  ==================================  ==================================
setup, func SS              +28.5 ps                            +30.1 ps (engine 3, rate control)
hold, worst                 +5.6 ps (FF, ``hwdata[10]``)        +5.1 ps (SS, ``scan_in[5]`` to SI)
setup, shift SS             +984.8 ps                           +991.8 ps
port skew, core_clk, SS     26.1 ps (at most 62.5)              36.3 ps (``u_packetizer_0.dsi_valid``)
clock slew, TT              32.4 ps                             33.6 ps
IR drop, VDD                1.98% (12.5 mV)                     2.00% (12.6 mV)
IR drop, VSS                2.27% (14.3 mV)                     2.30% (14.5 mV)
power, workload, SS         75.24 mW                            75.52 mW
die area                    90,782.5 um2 (goal 91,000)          81,138.0 um2 (goal 81,200)
utilization                 49.95%                              56.11%
cells placed                159,471                             161,576
wire length                 967,773 um                          1,001,689 um
DRC                         0 beyond stock, 188 windows         0 beyond stock, 172 windows
routing                     0 opens, shorts or violations       0 opens, shorts or violations
==========================  ==================================  ==================================

Both rails' worst drop stays at the lower FIFO register file near (42.9, 34.9) um, which the VDD row that the
strip removed, 190 um away, hardly fed. The drop rose by 0.03 points on VSS. The own checks of ``make signoff``
on the revision: floorplan 10 of 10 (53.7% of the core at placement, aspect 1.79, longest chain 2,349), clock
report (core_clk 72.5 ps of skew at SS, port registers within 40.3 ps of the mean), scan shift through all 16
chains (2,605 cycles), equivalence with the RTL (EQUIVALENT), pin order equal to the committed file, and the pin
comparison with the base (384 identical, 37 north pins in order).

Not run on this revision: the hand-off views went through ``make views REVISION=short`` on the same layout, and
``make views-pin-check`` passed on them, but no sign-off check reads the views.
