Second RTL freeze: both revisions laid out anew
===============================================

The mends of ``runs/port_defects.rst`` changed the link receiver, the rate buffers and the DSI packetizers, so the
RTL was frozen again at commit ``c316ec9`` and both revisions were laid out from it with the committed flow. ECO 1
of release 1.1 worked on a routed database of the old netlist, so it no longer applies and is not built
(``eco/README.rst``). Its purpose, 10 ps of hold kept in the block for the top, moved into the flow as a stage of
its own.

Hold on the routed layout
-------------------------

Before the new RTL was laid out, two trials on the released RTL compared ways of keeping that margin. Repair aims
at 10 ps at the clock tree and at global route, and detailed routing then takes a few picoseconds from many ends
that sit at the margin. Raising the repair margin to 16 ps put 18,465 hold buffers in at the clock tree (4,650
cells more than a margin of 10), took the base to 50.42% and the shortened revision to 56.55%, and still left the
shortened revision at +4.0 ps after routing. The flow instead keeps the margin of 10 and adds ``flow/route_hold.tcl``
as stage ``5_3_hold``. It extracts the routed layout, puts one ``BUFx2_ASAP7_75t_R`` on the pin of every end still
under 13 ps in any mode and corner whose setup slack at SS is at least 60 ps, legalizes them with every routed cell
locked, and routes the touched nets again. On the released RTL it put 597 buffers on the base and 553 on the
shortened revision, with no routing violation, and raised hold after extraction from +8.4 to +13.0 ps and from
+1.8 to +12.9 ps. That is the method of ECO 1, with the ends found by the flow's own extraction instead of a
sign-off run.

The new layouts
---------------

``make gds REVISION=short`` built both revisions from the frozen RTL on 8 threads in about 12 minutes, in a
checkout whose RTL, constraints and flow were those of ``c316ec9``. Its build folder then served ``make signoff``
in the main checkout, where the content stamps found every stage up to date. Synthesis
gave 141,552 cells (buffers and ties aside) and 32,186 registers, against 132,647 and 30,694 before. The new rate
buffer adds about 1,800 cells per engine. The outlines stay as they were, because the base's die is bounded by the
specification and the north neighbour's strip does not change, so utilization rises.

===================================  ======================  ======================
Flow figures, SS, extracted          Base                    Shortened
===================================  ======================  ======================
cells, routed                        171,560                 171,693
cell area                            25,555.3 um2            25,499.0 um2
utilization                          51.72%                  57.92%
SLVT share                           4.23%                   6.24%
worst setup, core_clk                +15.2 ps                +41.1 ps
worst hold before ``5_3_hold``       +6.1 ps                 +2.6 ps
hold buffers of ``5_3_hold``         631                     684
worst hold after ``5_3_hold``        +13.0 ps                +12.8 ps
routing violations                   0                       0
===================================  ======================  ======================

Global routing of the shortened revision reported an overflow of one track on one gcell edge, which detailed
routing resolved. Scan stitching built the same 16 chains, now up to 2,459 flops on ``core_clk`` against the
limit of 2,500, and the scan check shifted all of them on both final netlists (2,715 shift cycles). The layout
netlists of both revisions were proved equivalent to the RTL.

The pin placer places the base's pins from the netlist, inside the regions that ``flow/pins.tcl`` gives each
group, so 396 of the 421 pins moved against release 1.1, along their own edges (median 2.5 um, at most 49.5 um).
The shortened revision keeps the new base's 384 west, east and south pins exactly and its 37 north pins in order.

Sign-off
--------

``SIGNOFF_ARGS=--record make signoff`` ran on commit ``b583954`` with the layouts above already built and 8 jobs for the sign-off
command. Beside it ran only simulations of 2 threads and, during the shortened revision's run, two timing runs of
one thread on its layout. The reset check, both
layouts, the floorplan, clock, scan and equivalence checks on both, and the pin comparison passed. The two pin
order steps failed, because ``doc/pins/`` still held the files of release 1.1, whose pins had other places. The
files were written again and committed in ``20414c0``, and ``make pin-order`` on both revisions then left them
unchanged.

The whole run of the shortened revision took 5,294 s::

    FAIL  goals        3 of 4 items passed, 0 s
            fail hold_slack_ns: 0.005959 (at least 0.01)
    SIGNOFF FAIL apure_dsc_short (not signed off): 28 passed; failed: goals; not applicable: antenna, rebuilt, levels, faults, record

    slack hold/func/FF pass 0.005959 ns (at least 0), g_engine[1].u_engine.u_rate_store.hold_data[0][58]$_DFFE_PP_/QN
                        to g_engine[1].u_engine.u_rate_buffer.u_macro/wd_in[58]
    slack setup/func/SS pass 0.055665 ns (at least 0), g_engine[3].u_engine.line[14]$_SDFFE_PP0P_/QN to
                        g_engine[3].u_engine.u_rate_control.range[3]$_DFFE_PP_/D
    ir drop/VSS pass 2.3132 % (at most 3), 14.6 mV at u_stream_fifo.u_fifo_low.u_macro (42.872, 34.528)
    frozen: ports, pins, pin_order, logic 0 changes each

The hold goal of 10 ps is the block's own, kept for flat timing at the top. ``scripts/eco_hold_ends.py`` on the
run's timing tables lists 77 ends under 12 ps and two under 10, both write-data pins of engine 1's rate buffer
(``wd_in[58]`` at +6.0 ps and ``wd_in[52]`` at +9.0 ps at FF). The flow times the worst of them at +13.6 ps on its
own extraction of the same layout. The clock paths agree within 1 ps. The data path is 8 ps slower in the flow,
because the launch flop's output net carries 6.41 fF there and 4.97 fF in sign-off's extraction, so the hold stage
saw no end under its aim of 13 ps. A trial of the layout tool's extraction with coupling capacitance read the same
path at -13.9 ps, so neither of its modes stands in for sign-off's on this path. The miss is listed in
``signoff/pending``.

==============================  ==========================  ==========================
Sign-off figure                 Base                        Shortened
==============================  ==========================  ==========================
verdict                         PASS, 28 passed             FAIL (goals), 28 passed
worst setup, SS, func           +28.1 ps                    +55.7 ps
worst hold                      +11.1 ps at FF              +6.0 ps at FF
power at SS, workload           75.91 mW                    76.38 mW
IR drop, VDD and VSS            1.98% and 2.28%             2.00% and 2.31%
DRC deck, beyond stock rules    0 (74,072 stock markers)    0 (66,226 stock markers)
windows read by the DRC deck    188 of 936                  172 of 858
mutants, all and control        93.3% and 95.0%             93.3% and 95.0%
run time                        5,067 s                     5,294 s
==============================  ==========================  ==========================

The base's whole run then ended::

    SIGNOFF PASS apure_dsc: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record
    slack hold/func/FF pass 0.011121 ns (at least 0), g_engine[2].u_engine.u_reconstruct.loop_slope_dequantized[2][10]$_DFFE_PP_/QN
                        to g_engine[2].u_engine.u_reconstruct.loop_dequantized[1][6]$_DFFE_PP_/SI
    ir drop/VSS pass 2.2765 % (at most 3), 14.3 mV at u_stream_fifo.u_fifo_low.u_macro (42.872, 34.528)

``make signoff`` took 2 h 58 min (10,703 s of steps) and its largest process held 26.1 GB. It reported 13 steps
passed and 3 failed: the two pin order steps and the shortened revision's whole run. With ``--record`` both runs
wrote their figures into ``runs/signoff.csv`` in place of release 1.1's. Both mutant draws caught 28 of 30 and
19 of 20, with survivors 4, 28 and 100. The directed case ``shortdelay`` was added afterwards for survivor 100
(``05ded28``). It fails with that mutant applied by hand, and the mutant check in CI on ``05ded28`` caught 28 of 30 and 20 of 20, with survivors 4 and 28. No whole run has used it yet.

What was not run on these layouts: the feedthrough timing (``make feedthrough-timing``), any DRC draw beyond the
one in each whole run, and a ``make signoff`` under the release bars.

Next
----

The shortened revision needed its 10 ps back on the ends that sign-off read lower than the flow. The hold stage now
times the routed layout on sign-off's own extraction, and both revisions passed their whole runs on commit
``035f2c7`` (``runs/hold_extraction.rst``).
