Fourth RTL freeze: the PPS end slot mend laid out
=================================================

The link receiver's mend for a PPS packet whose SE shares its link clock with a one-symbol packet
(``runs/pps_end_slot.rst``) changed ``rtl/link_rx.sv``, so the RTL was frozen again at commit ``769953b``. As at
the third freeze, both revisions were laid out anew by the committed flow rather than changed by an ECO. The mend
changes one condition in the parser, and the flow lays out both revisions in under 15 minutes with the hold stage
that keeps the block's 10 ps.

The new layouts
---------------

``make gds`` and then ``make gds REVISION=short`` built both revisions from commit ``769953b`` in 13 min 45 s on
8 threads. Synthesis gave 141,242 cells in its own count (141,645 at the third freeze) and the same 32,186
registers. The mapping differs throughout the netlist, not only in the link receiver, so the placement and the
worst paths moved too.

===================================  ======================  ======================
Flow figures, SS, extracted          Base                    Shortened
===================================  ======================  ======================
cells, routed                        171,532                 172,810
cell area                            25,554.2 um2            25,562.5 um2
utilization                          51.72%                  58.00%
SLVT share                           4.35%                   4.79%
global route overflow, last pass     1 track                 2 tracks
worst hold before ``5_3_hold``       +9.3 ps                 +8.1 ps
hold buffers of ``5_3_hold``         734                     1,183
worst setup, core_clk                +39.0 ps                +25.5 ps
worst hold after ``5_3_hold``        +13.0 ps                +12.9 ps
routed wire length                   1,028,852 um            1,066,427 um
routing violations                   0                       0
===================================  ======================  ======================

Against the third freeze the worst setup fell by 11 ps on both revisions, and the wire length by 1.3%.

The pin placer moved 394 of the base's 421 pins against the third freeze, along their own edges (median 2.1 um,
at most 37.9 um), and no pin changed edge. The pin order files were written again (``89c68ed``), and ``make
pin-check REVISION=short`` found the 384 west, east and south pins identical to the base and the 37 north pins in
order.

Timing checks before the whole run
----------------------------------

``signoff run --only parasitics,corners,slack`` on both layouts, side by side with 6 jobs each (14 minutes each),
read:

==============================  ==========================  ==========================
Sign-off timing                 Base                        Shortened
==============================  ==========================  ==========================
worst setup                     +39.2 ps                    +26.3 ps
worst hold                      +12.1 ps at FF              +10.4 ps at FF
==============================  ==========================  ==========================

The shortened revision's worst hold end is ``scan_in[3]`` into the scan input of
``g_engine[2].u_engine.u_line_store.ahead_word[38]``, at +10.4 ps at FF, +10.9 ps at SS and +14.3 ps at TT. It is
an input port path, which sign-off launches a few picoseconds earlier than the flow, because the two timers refer
the input delays to different registers near the mean clock arrival (``runs/third_freeze.rst``). The block's goal
of 10 ps holds with 0.4 ps to spare. The base's worst hold is ``lnk_sym[27]`` into ``u_link_rx.raw_word[27]`` at
+12.1 ps at FF, so the base now also keeps the 10 ps, which it did not at the third freeze.

The worst setup paths are the same kind as before: the shortened revision's runs from
``prepare_above_left[17]`` to ``loop_slope_dequantized[2][11]`` in engine 2's reconstruction, the base's from the
PPS decoder's ``cfg[490]`` to engine 0's rate control.

Sign-off
--------

``SIGNOFF_ARGS=--release make signoff`` ran under ``/usr/bin/time -v`` on commit ``ca2c782`` in a clean clone, with
an empty build folder and 8 jobs for the sign-off command, and nothing else running beside it. It rebuilt both
layouts (451 s and 471 s), and the reset check, the floorplan, clock, scan and equivalence checks on both, the two
pin order steps and the pin comparison passed. The pin order files that it wrote equal the committed ones, and the
cell counts, utilization and wire lengths below equal those of ``make gds`` on ``769953b``. The MD5 sums of the
routed DEFs were ``650d42fd09857c7ef864361ac5c3bd55`` (base) and ``a99e770d36e20a4adb0111e97edf29c4``
(shortened).

With ``--release`` each whole run also holds its figures to those that ``runs/signoff.csv`` records, which are
still those of commit ``c3a1271``, within 2% (25 ps for slacks). The ``record`` check passed on both.

The whole run of the shortened revision took 4,648 s::

    SIGNOFF PASS apure_dsc_short: 30 passed; not applicable: antenna, rebuilt, levels, faults
    slack setup/func/SS pass 0.026348 ns (at least 0), g_engine[2].u_engine.u_reconstruct.prepare_above_left[17]$_DFFE_PP_/QN
                        to g_engine[2].u_engine.u_reconstruct.loop_slope_dequantized[2][11]$_DFFE_PP_/D
    slack hold/func/FF pass 0.010421 ns (at least 0), scan_in[3] to g_engine[2].u_engine.u_line_store.ahead_word[38]$_DFFE_PP_/SI
    goals hold_slack_ns pass 0.010421 (at least 0.01)
    ir drop/VSS pass 2.3111 % (at most 3), 14.6 mV at u_stream_fifo.u_fifo_low.u_macro (42.872, 34.528)
    record setup_slack_ns pass 0.026348, recorded as 0.043231 (within 0.025)

The base's whole run took 4,899 s::

    SIGNOFF PASS apure_dsc: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
    slack setup/func/SS pass 0.039224 ns (at least 0), u_frame_ctrl.u_pps_decode.cfg[490]$_SDFF_PP0_/QN
                        to g_engine[0].u_engine.u_rate_control.range[2]$_DFFE_PP_/D
    slack hold/func/FF pass 0.012098 ns (at least 0), lnk_sym[27] to u_link_rx.raw_word[27]$_DFF_P_/D
    ir drop/VSS pass 2.2737 % (at most 3), 14.3 mV at u_stream_fifo.u_fifo_low.u_macro (42.872, 34.528)
    record setup_slack_ns pass 0.039224, recorded as 0.053614 (within 0.025)

==============================  ==========================  ==========================
Sign-off figure                 Base                        Shortened
==============================  ==========================  ==========================
verdict                         PASS, 29 passed             PASS, 30 passed
worst setup, SS, func           +39.2 ps                    +26.3 ps
worst hold                      +12.1 ps at FF              +10.4 ps at FF
hold goal of 10 ps              not set for the base        +10.4 ps, met
power at SS, workload           75.94 mW                    76.17 mW
IR drop, VDD and VSS            1.98% and 2.27%             2.00% and 2.31%
port skew, core_clk, SS         30.0 ps                     27.9 ps
DRC deck, beyond stock rules    0 (73,785 stock markers)    0 (66,338 stock markers)
windows read by the DRC deck    188 of 936                  172 of 858
cells after synthesis           141,020 (141,230 in all)    the same netlist
utilization, routed             51.72%                      58.00%
routed wire length              1,028,852 um                1,066,427 um
mutants, all and control        93.3% and 100%              93.3% and 100%
lines and branches covered      98.2% and 97.5%             98.2% and 97.5%
run time                        4,899 s                     4,648 s
==============================  ==========================  ==========================

Both mutant draws caught 28 of 30 and 20 of 20, with survivors 4 and 28, as at the third freeze. The ``rtl``
check passed with the note that 113 (base) and 121 (shortened) of 98,928 compare points rest on 20,000 random
cycles rather than a proof. ``make signoff`` took 2 h 58 min 56 s of wall time, with a largest resident set of
26.9 GB, and reported 16 steps passed and none failed.

The shortened revision's hold margin over the block's goal is 0.4 ps, on an input port path whose input delay
sign-off refers to another register than the flow does (``runs/third_freeze.rst``). The goal is met, and the
margin is thin: any change to the layout needs the same whole run again before it is taken as met.

This release run is release 1.2, and the shortened revision as built at commit ``ca2c782`` is the layout that
tapes out.

After the release run
---------------------

In the same clean clone, ``make feedthrough-timing`` on both revisions (``runs/feedthrough_timing.rst``) read
+22.3 ps of setup and +11.7 ps of hold at FF on the shortened revision with a wire on every reserved M7 track, and
+37.4 ps and +9.0 ps on the base. ``make views`` and ``make views REVISION=short`` wrote the hand-off views of
both layouts without an error, each corner's model in a session of its own, and ``make views-pin-check
REVISION=short`` found the 384 west, east and south pins of the two abstracts identical and the 37 north pins in
order. The build ran no layout stage again for these: the routed DEFs kept the MD5 sums above.
