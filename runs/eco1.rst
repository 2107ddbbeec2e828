ECO 1 on the shortened revision
===============================

The shortened revision of release 1.0 (commit ``83e200a``) signed off with +5.1 ps of hold at SS on
``scan_in[5]`` and +7.6 ps at FF, while the flow had aimed at 10 ps at the clock tree and at global route. ECO 1
restores 10 ps on the routed database, with and without the top's feedthrough wires (*ECO 1: hold margin of the
shortened revision*, ``eco/README.rst``). It took two builds.

Where the margin went
---------------------

The release run's timing tables had 24 ends under 10 ps at FF and one at SS, and 371 under 12 ps in some mode and
corner: 350 scan inputs fed straight from the previous flop, ``scan_in[5]`` into its chain's first flop, 17 link
symbol inputs into their first registers, and three write-data pins of engine 0's rate buffer. The flow's own
timing of the scan input path, on the global routes and then on the routed and extracted database, shows where
``scan_in[5]`` lost its margin:

=====================================  ==================  ==================
SS, func, flow timing                  Global route        Routed, extracted
=====================================  ==================  ==================
reference register (mean arrival)      505.7 ps            465.0 ps
capture flop's clock pin               598.7 ps            554.2 ps
data path, pin to SI                   130.5 ps            106.0 ps
last inverter and its wire             69.4 ps             51.5 ps
hold slack                             +23.7 ps            +1.8 ps
=====================================  ==================  ==================

The clock moved as one, and the data path lost 24.5 ps, because global routing had priced the wires of the scan
input well above what detailed routing made of them. Sign-off read +5.1 ps on the same path. The other ends sat
just above the 10 ps that repair aimed at, with no cell in their paths to absorb a few picoseconds of change.

Build 1: the ends of the release run
------------------------------------

``scripts/eco_hold_ends.py`` wrote the 371 ends under 12 ps from the release run's six timing tables. Its check
was seen to fail on a folder with no tables. ``make gds REVISION=short ECO=eco1`` (commit ``f992baf``) ran
``eco/eco1.tcl`` on the shortened revision's ``5_2_route`` database in 1.5 minutes on 8 threads: 371
``BUFx2_ASAP7_75t_R`` at their pins, legalized with every start cell locked (eight moved over 12 rows, the farthest
7.7 um), then detailed routing of the 742 touched nets, clean after four iterations in 5 s.

Sign-off's timing of build 1 (``--only timing``, stopped once its slack tables were written) gave hold +23.2 ps at
SS, +17.7 at TT and +12.0 at FF in both modes, setup unchanged at +30.1 ps, and ``frozen`` passed all seven items.
The same layout with the feedthrough wires (*Timing with the top's feedthroughs*) read +9.6 ps in shift at FF, on
``core_rst_n`` into its reset synchronizer, and +10.6 ps in func at FF. The wires take hold from ends whose capture
leaf has M7 wire, and 213 ends fell under 12 ps with them that had more without, so the list was short of the goal.

A first whole sign-off run of build 1 was started with ``--record`` while the feedthrough timing and two DRC draws
ran beside it. After 61 minutes, with 17 checks passed and none failed, the kernel's out-of-memory killer stopped
its main process at 23.3 GB. That run judged nothing to the end. Whole runs went alone on the machine from then on.

Build 2: both runs' ends
------------------------

``eco/eco1_hold_ends.tsv`` was written again from the release run and from the feedthrough timing of release 1.0
together: 412 ends under 12 ps in either (389 scan inputs, ``scan_in[5]``, 18 link symbol inputs, three rate-buffer
write-data pins and ``core_rst_n`` into its synchronizer). Every end had over 420 ps of setup slack at SS, so none
was held back by the 60 ps guard. The ECO script was unchanged apart from making its reports folder, which a
build into an empty folder had lacked. Build 2 placed 412 buffers (eight again moved over 12 rows, at most 7.7 um),
and detailed routing of the touched nets ended with no marker in 4 s. A rebuild of the ECO into an empty folder
gave the same ``5_3_eco1`` and ``6_final`` DEFs and netlist byte for byte.

=======================  ==================  ================  ================
Flow figure              Start, release 1.0  Build 1           Build 2
=======================  ==================  ================  ================
cells, routed            161,576             161,947           161,988
cell area                24,071.9 um2        24,099.0 um2      24,102.0 um2
utilization              56.11%              56.14%            56.14%
setup core_clk, func SS  +16.6 ps            +16.5 ps          +16.5 ps
hold core_clk, SS / FF   +1.8 / +6.9 ps      +22.3 / +11.3 ps  +22.3 / +11.3 ps
hold lnk_clk, FF         +10.5 ps            +11.4 ps          +11.4 ps
router markers           0                   0                 0
=======================  ==================  ================  ================

The whole sign-off run of build 2, ``signoff run signoff/apure_dsc_short_eco1.toml -j 8 --record``, ran alone on
the machine on the layout of commit ``4b1ffb2``. It took 2 h 2 min, and its largest process held 25.7 GB
(``/usr/bin/time -v``).

.. code-block:: text

   PASS  frozen       7 of 7 items passed, 937 s
   PASS  slack        36 of 36 items passed, 3007 s
   PASS  ir           2 of 2 items passed, 4097 s
   PASS  drc          3 of 3 items passed, 5402 s
   PASS  routing      6 of 6 items passed, 7254 s
   PASS  goals        4 of 4 items passed, 0 s
   N/A   record       14 figures were written to runs/signoff.csv, not compared
   figures: ... die_area_um2=81138 ... power_mw=75.527 period_ns=1.25 setup_slack_ns=0.030109 hold_slack_ns=0.011995
   SIGNOFF PASS apure_dsc_short_eco1: 29 passed; not applicable: antenna, rebuilt, levels, faults, record

``runs/signoff.csv`` had no row for this configuration, hence ``--record``; the next whole run compares with them.
The goals read die 81,138 um2 (at most 81,200) and hold 11.995 ps (at least 10). ``frozen`` counted 412 cells
added and none removed, resized or moved, and 827 nets rerouted. The drc check read 172 of the die's 858 windows.

=================================  ===========================  ===========================
Sign-off figure                    Shortened, release 1.0       After ECO 1 (build 2)
=================================  ===========================  ===========================
setup, worst (func, SS)            +30.1 ps                     +30.1 ps
hold, SS / TT / FF                 +5.1 / +8.0 / +7.6 ps        +23.2 / +17.7 / +12.0 ps
port skew, core_clk at SS          36.3 ps                      36.3 ps
IR drop, VDD / VSS                 2.00% / 2.30%                2.00% / 2.30%
power at SS                        75.52 mW                     75.53 mW
wire length                        1,001,690 um                 1,002,037 um
placed cells                       161,576                      161,988
=================================  ===========================  ===========================

The own checks on build 2's layout passed: floorplan and scan targets 10 of 10 (the utilization item now compares
in whole percent, and failed on the same layout with a bound of 55%), clock report within 0.1 ps of the start's
(core_clk skew 72.6 ps at SS against 72.5, port registers within 40.3 ps of the mean), 16 of 16 chains shifting for
2,605 cycles on the final netlist, ``EQUIVALENT`` with the RTL, pin order equal to the shortened revision's, and
384 pins identical to the base's with 37 north pins in order.

Two more DRC draws
------------------

The drc check reads a drawn sample of 172 of the die's 858 windows on each run. Two more draws ran on the layout
after ECO 1 that the release 1.1 run built (``runs/release_1_1.rst``), side by side and after that run had ended,
each with its own output folder::

    signoff run signoff/apure_dsc_short_eco1.toml --only drc --seed 1 --out build/so_eco1_drc_s1 -j 6
    signoff run signoff/apure_dsc_short_eco1.toml --only drc --seed 2 --out build/so_eco1_drc_s2 -j 6

=====================  ========  =================  ==============================  ===========
Draw                   Windows   Result             Markers in the stock rules      Run time
=====================  ========  =================  ==============================  ===========
standard (release)     172       3 of 3 passed      65,972                          in the run
seed 1                 172       3 of 3 passed      66,210                          37 min
seed 2                 172       3 of 3 passed      64,870                          36 min
=====================  ========  =================  ==============================  ===========

Each draw found no marker beyond the 15 rules that stock blocks break too, and the GDS matched the database in
wires and cells. Each run's largest process held 5.8 GB. The command reports how many windows a draw read but not
which, and every window's GDS is the whole die, so how far the three draws overlap was not counted: together they
read at most 516 of the 858 windows.
