Third RTL freeze: the short PPS packet mend laid out
====================================================

The link receiver's mend for a one-symbol PPS packet whose SS, SE and the next packet's SS fall in one link clock
(``runs/short_pps_packet.rst``) changed ``rtl/link_rx.sv``, so the RTL was frozen again at commit ``78dff29``.
An ECO on the routed databases of the second freeze was not chosen. The mend adds a flop and a few gates to the
parser, and the flow lays both revisions out from the RTL in about 16 minutes on 8 threads, with the hold stage
that keeps the block's 10 ps. Both revisions were therefore laid out anew from the committed flow.

The new layouts
---------------

``make gds`` and then ``make gds REVISION=short`` built both revisions from commit ``48a5e08`` (RTL of ``78dff29``)
in 15 min 57 s. Synthesis gave 141,645 cells and 32,186 registers.

===================================  ======================  ======================
Flow figures, SS, extracted          Base                    Shortened
===================================  ======================  ======================
cells, routed                        170,732                 172,590
cell area                            25,473.9 um2            25,603.9 um2
utilization                          51.63%                  58.05%
SLVT share                           4.90%                   5.08%
global route overflow, last pass     1 track                 4 tracks
worst hold before ``5_3_hold``       -1.8 ps                 +3.1 ps
hold buffers of ``5_3_hold``         770                     952
worst setup, core_clk                +50.1 ps                +36.2 ps
worst hold after ``5_3_hold``        +13.0 ps                +13.0 ps
routing violations                   0                       0
===================================  ======================  ======================

The pin placer places the base's pins from the netlist, inside the regions that ``flow/pins.tcl`` gives each
group, so 394 of the 421 pins moved against the second freeze along their own edges (median 2.2 um, at most
21.7 um), and no pin changed edge. The pin order files were written again (``c3a1271``). ``make pin-check
REVISION=short`` found the 384 west, east and south pins identical to the base and the 37 north pins in order.

Timing checks before the whole run
----------------------------------

``signoff run --only parasitics,corners,slack`` on both layouts, side by side (about 16 minutes each) read:

==============================  ==========================  ==========================
Sign-off timing                 Base                        Shortened
==============================  ==========================  ==========================
worst setup                     +53.6 ps                    +43.2 ps
worst hold                      +8.5 ps at SS               +13.0 ps
==============================  ==========================  ==========================

The base's worst hold end is ``scan_in[5]`` into the first flop of its chain
(``g_engine[2].u_engine.u_rate_store.window[0][2]``), at +8.5 ps at SS and +10.8 ps at TT, where the flow read
+13.7 ps at SS. The input delay of ``scan_in[5]`` is set against the clock pin of the register nearest the mean
clock arrival, and the two timers chose different registers. The flow reads the SDC before its scenes and the
routed SPEF are loaded, and chose ``g_engine[0].u_engine.u_group_parser.group_bits[0]``, whose clock arrives at
484.4 ps at SS on the flow's extraction. Sign-off chooses per corner on its own extraction, and in its SS run took
``g_engine[3].u_engine.u_reconstruct.u_history.pixels[8][8]`` at 479.3 ps. Every input-port path launches 5.1 ps
earlier in sign-off, which is the difference on this path. A report of the path in the flow's hold-stage set-up
(a probe script, not committed) showed the flow's reference and +13.69 ps.

The specification's limit of 0 is met. The 10 ps goal is the shortened revision's alone, because that layout
tapes out, so the base was left as it is. Reading the SDC again once the SPEF is in would bring the flow's
reference closer to sign-off's. That is a change to the flow, which this freeze does not make.

Sign-off
--------

``SIGNOFF_ARGS=--record make signoff`` ran on commit ``c3a1271`` in a clean clone, with an empty build folder and
8 jobs for the sign-off command, and nothing else running beside it. It rebuilt both layouts (500 s and 437 s),
and the reset check, the floorplan, clock, scan and equivalence checks on both, the two pin order steps and the
pin comparison passed. The layouts it built are the ones above: the pin order files that it wrote from them equal
the committed ones.

The whole run of the shortened revision took 4,559 s::

    SIGNOFF PASS apure_dsc_short: 29 passed; not applicable: antenna, rebuilt, levels, faults, record
    slack hold/func/FF pass 0.012956 ns (at least 0), u_packetizer_0.g_slot[0].pack_word[5]$_DFF_P_/QN
                        to u_packetizer_0.g_slot[0].hold_data[29]$_DFF_P_/SI
    slack setup/func/SS pass 0.043231 ns (at least 0), g_engine[3].u_engine.u_reconstruct.prepare_above_left[17]$_DFFE_PP_/QN
                        to g_engine[3].u_engine.u_reconstruct.loop_slope_sign[2][1]$_DFFE_PP_/D
    goals hold_slack_ns pass 0.012956 (at least 0.01)
    ir drop/VSS pass 2.3157 % (at most 3), 14.6 mV at u_stream_fifo.u_fifo_low.u_macro (42.872, 34.528)
    frozen: ports, logic, pins, pin_order 0 changes each

The base's whole run took 4,503 s::

    SIGNOFF PASS apure_dsc: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record
    slack hold/func/SS pass 0.008512 ns (at least 0), scan_in[5] to g_engine[2].u_engine.u_rate_store.window[0][2]$_DFFE_PP_/SI
    slack setup/func/SS pass 0.053614 ns (at least 0), g_engine[1].u_engine.line[5]$_SDFFE_PP0P_/QN
                        to g_engine[1].u_engine.u_rate_control.range[3]$_DFFE_PP_/D
    ir drop/VSS pass 2.2754 % (at most 3), 14.3 mV at u_stream_fifo.u_fifo_low.u_macro (42.872, 34.528)

==============================  ==========================  ==========================
Sign-off figure                 Base                        Shortened
==============================  ==========================  ==========================
verdict                         PASS, 28 passed             PASS, 29 passed
worst setup, SS, func           +53.6 ps                    +43.2 ps
worst hold                      +8.5 ps at SS               +13.0 ps at FF
hold goal of 10 ps              not set for the base        +13.0 ps, met
power at SS, workload           75.96 mW                    76.29 mW
IR drop, VDD and VSS            1.98% and 2.28%             2.00% and 2.32%
port skew, core_clk, SS         22.7 ps                     31.8 ps
DRC deck, beyond stock rules    0 (73,693 stock markers)    0 (66,664 stock markers)
windows read by the DRC deck    188 of 936                  172 of 858
mutants, all and control        93.3% and 100%              93.3% and 100%
lines and branches covered      98.2% and 97.5%             98.2% and 97.5%
run time                        4,503 s                     4,559 s
==============================  ==========================  ==========================

Both mutant draws caught 28 of 30 and 20 of 20, with survivors 4 and 28, as before. The ``rtl`` check passed with
the note that 115 of 98,928 compare points rest on 20,000 random cycles rather than a proof. ``make signoff`` took
2 h 51 min and reported 16 steps passed and none failed. With ``--record`` both runs wrote their figures into
``runs/signoff.csv`` in place of those of ``035f2c7``.
