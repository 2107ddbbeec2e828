Hold stage on sign-off's extraction
===================================

The whole run of the shortened revision on commit ``b583954`` read hold at +6.0 ps at FF on ``wd_in[58]`` of
engine 1's rate buffer, under the block's own goal of 10 ps (``runs/second_freeze.rst``). The hold stage of the
flow had timed the same path at +13.6 ps on its own extraction, so it left that end without a buffer.

Cause
-----

The clock paths of the two reports agreed within 1 ps. The data path was 8 ps slower in the flow, and most of
that came from the launch flop's output net, which carried 6.41 fF in the flow's extraction and 4.97 fF in
sign-off's. To tell the extraction from the timer, we read the run's own SPEF back into the layout tool on the
same database. The path then read +5.91 ps, against sign-off's +5.96 ps. The timers agree and the extractions do
not. Both the layout tool's plain extraction and its ``-for_timing`` mode read +13.6 ps.

Fix
---

``flow/extract_routed.tcl`` now extracts the routed DEF in the open timer, with the platform's rules file and
its cut resistances, which is how sign-off extracts the final layout. The hold stage reads that SPEF instead of
extracting the layout itself. Its aim (13 ps), setup guard (60 ps) and buffer (``BUFx2_ASAP7_75t_R``) are
unchanged. The hold stage's own DEF is extracted the same way, and ``flow/route_timing.tcl`` writes the stage's
figures from that SPEF, so the flow's figures after routing are now those that sign-off will see.

On sign-off's extraction the routed shortened revision had a hold violation before the stage, at -2.7 ps on
``wd_in[6]`` of the same rate buffer, where the flow's extraction had read +2.6 ps. The stage found 908 ends on
the base and 1,022 on the shortened revision, against 631 and 684 before, and routed them with no violation.

===================================  ======================  ======================
Flow figures, extracted              Base                    Shortened
===================================  ======================  ======================
worst hold before ``5_3_hold``, FF   +5.8 ps                 -2.7 ps
hold buffers of ``5_3_hold``         908 (631 before)        1,022 (684 before)
worst hold after ``5_3_hold``, FF    +12.8 ps                +12.9 ps
worst setup, core_clk, SS            +22.4 ps                +50.7 ps
cells, routed                        171,837                 172,031
cell area                            25,575.5 um2            25,523.7 um2
utilization                          51.75%                  57.95%
SLVT share                           4.22%                   6.23%
routing violations                   0                       0
===================================  ======================  ======================

The setup figures rose from +15.2 and +41.1 ps only because the stage's figures now rest on sign-off's
extraction. Sign-off's own setup figures did not move.

Sign-off
--------

Before the whole runs, ``signoff run --only parasitics,corners,slack`` on both new layouts (about 13 minutes each,
side by side) gave hold +12.5 ps on the base and +11.4 ps on the shortened revision, with setup +28.1 and +55.7 ps,
so the row of the hold goal was taken out of ``signoff/pending``.

``SIGNOFF_ARGS=--record make signoff`` on commit ``035f2c7`` then rebuilt both revisions, ran the own checks on both
and the two whole runs. It ended with 16 of 16 steps passed in 2 h 8 min (7,688 s of sign-off steps), and its
largest process held 26.5 GB. The layouts were those of the trials above, found up to date by their content stamps.

::

    SIGNOFF PASS apure_dsc_short: 29 passed; not applicable: antenna, rebuilt, levels, faults, record
    goals hold_slack_ns pass 0.01138 (at least 0.01)
    slack hold/func/FF pass 0.01138 ns (at least 0), lnk_sym[92] to u_link_rx.raw_word[92]$_DFF_P_/D
    SIGNOFF PASS apure_dsc: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record
    slack hold/func/FF pass 0.012499 ns (at least 0), hwdata[11] to u_ahb_regs.hrdata[11]$_DFFE_PP_/D

==============================  ==========================  ==========================
Sign-off figure                 Base                        Shortened
==============================  ==========================  ==========================
verdict                         PASS, 28 passed             PASS, 29 passed
worst setup, SS, func           +28.1 ps                    +55.7 ps
worst hold                      +12.5 ps at FF (+11.1)      +11.4 ps at FF (+6.0)
power at SS, workload           75.92 mW                    76.38 mW
IR drop, VDD and VSS            1.98% and 2.28%             2.00% and 2.31%
utilization                     51.75%                      57.95%
DRC deck, beyond stock rules    0 (74,074 stock markers)    0 (66,245 stock markers)
windows read by the DRC deck    188 of 936                  172 of 858
mutants, all and control        93.3% and 100%              93.3% and 100%
frozen, shortened revision      not applicable              0 changes to ports, logic, pins, pin order
run time                        3,812 s                     3,631 s
==============================  ==========================  ==========================

Figures in parentheses are those of the whole runs on ``b583954``. The worst hold ends at FF are now input ports
timed against their budgets, not paths inside the block. The mutant draw of both runs holds the directed case
``shortdelay`` and caught 28 of 30 and 20 of 20, with survivors 4 and 28. The own checks passed on both layouts:
floorplan, clocks, the scan shift through all 16 chains (2,715 shift cycles), equivalence with the RTL, pin order
equal to the committed files, and the pin comparison (384 identical, 37 north pins in order).
