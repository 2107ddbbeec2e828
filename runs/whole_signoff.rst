Whole sign-off runs on the routed block
========================================

Two whole runs of ``signoff run signoff/apure_dsc.toml`` on the routed GDS, in both modes (``func`` and ``shift``)
at SS, TT and FF. The first ran on the layout of commit ``a8c4869`` and reached its verdict; its IR drop led to the
wider straps of commit ``d425587``, on whose layout the second ran. The RTL is the frozen one of commit ``f645e2e``
in both.

Run 1: the layout of ``a8c4869``
--------------------------------

``make gds`` rebuilt the block in an empty build folder in 10 min 18 s on 8 threads (synthesis included, largest
process 5.8 GB). The layout is the one recorded as ``reset_port_buffers`` in ``runs/runs.csv``: 159,326 cells,
routed setup +15.6 ps and hold +6.9 ps in the flow, and no router marker.

``signoff run signoff/apure_dsc.toml -j 8 --out build/signoff_full`` then ran with no other whole run beside it;
for part of the time the build of the wider straps below and its ``--only ir,lvs`` run shared the machine. It took
1 h 57 min, and its largest process held 24.6 GB. With 8 jobs the DRC deck ran its 188 windows in about 1.5 to 2
minutes each, several at a time, so the eight minutes a window of the first attempt (``runs/final_pass.rst``) came
from two jobs shared with every other check. The verdict and the lines that did not pass::

    FAIL  drc          3 of 4 items passed, 6480 s
            fail pending/*: nothing fails under the pending row apure_dsc:drc: remove the row
            note: the deck ran on 188 of the die's 936 windows; --seed draws others
            note: 73899 markers lie in 15 rules that stock blocks break too, and are not judged
    OPEN  ir           1 of 2 items passed, 4291 s
            fail drop/VSS: 3.43 % (at most 3), 21.6 mV at u_stream_fifo.u_fifo_low.u_macro (42.872, 34.528)
    ERROR record       0 of 1 items passed, 0 s
            error run: runs/signoff.csv has no row for apure_dsc: run once with --record, and commit it
    SIGNOFF FAIL apure_dsc (not signed off): 26 passed; failed: drc, record; open: ir; not applicable: frozen,
    antenna, rebuilt, levels, faults

Every other check passed: lock, size, bench (17 items), design, structure, placement, coverage, grid, equiv,
crossings, lvs, electrical (13, port buffers included), parasitics, slack (36), corners, power, macros, gatesim
(24), exceptions, constrained, clocks (22), sdc, rtl, mutants, routing and goals. ``levels`` had nothing to judge
(no macro is a netlist), and neither had ``faults`` (none is listed).

The DRC deck marked no rule beyond those that stock blocks break. The markers of the first attempt's partial run in
``GCUT.AUX.1``, ``M4.W.5`` and the short-wire rules lay on the edges of its windows: the flow's deck, run here on a
20 um clip around two of them, marked neither place; its markers of those rules lay on the clip's own edges. The
rule with a blank name is the deck's ``M1.S.2``, whose name the deck leaves blank; this run's list counts its
markers under ``M1.S.2``, a stock rule. The pending row of ``drc`` therefore no longer applied, and ``record``
failed because no figures had been recorded yet.

Figures of the run, from its ``report.json``:

========================  ==================================================================
Figure                    Value
========================  ==================================================================
worst setup, func SS      +26.3 ps (core_clk, in the pixel reconstruction loop)
worst hold, func FF       +4.9 ps (a rate-buffer SRAM's write data)
shift mode setup, SS      +990 ps
port register skew, SS    26.8 ps on core_clk (at most 62.5), 10.6 ps hclk, 5.8 ps lnk_clk
clock slew, TT            32.8 ps (at most 60)
power, workload, func SS  75.39 mW (macros 49.82 mW)
cells placed, cell area   159,326 and 23,702.7 um2 (macros 20,128.8 um2), 49.96% of the core
wire length, vias         969,403 um, 1,550,493
IR drop, SS               VDD 2.88%, VSS 3.43% (21.6 mV)
DRC                       0 markers beyond stock rules; 73,899 in 15 stock rules
========================  ==================================================================

Where the VSS drop lies
-----------------------

The run's drop map (``ir/VSS.voltage.csv`` and ``ir/VSS.current.csv``) puts the worst point on the terminal of the
lower FIFO register file, at 21.6 mV. The standard cells to its left read up to 15.0 mV, those to its right up to
8.6 mV, so 6 to 13 mV lie in the mesh between the macro and the nearest VSS bump (49.9, 50.0), and the rest in the
macro's own connection. That connection is one M9 VSS strap over the macro, with one single-cut stack onto each of
its 44 VSS bars. Each bar carries about 0.13 mA to its stack: 46 ohm of cuts from V4 to V8 give about 6 mV, and 3
um of bar about 2 mV.

The straps were therefore widened from 1.6 to 3.2 um on M8 and M9, which halves the mesh's resistance. Their
centres stay where they were, so every stack keeps its place between the free M7 tracks; at first the centres moved
with the width, a strap overhung the register file's edge, and the partial-overlap stacks that the grid script
removes beside reserved tracks left the macro's VDD open (stopped by the flow's supply connectivity check at
detailed placement). The M8 to M9 cut columns grow with the strap, from 3 to 6 on each side of the stack.

Built from the working tree of commit ``d425587`` (``make gds BUILD=build/ir_try``, 10 min 57 s on 8 threads), the
layout routes with no router marker: 159,471 cells, 49.95% utilization, 5.22% SLVT, routed setup +8.5 ps and hold
+8.4 ps in the flow. ``signoff run --only ir,lvs`` on it::

    PASS  lvs          7 of 7 items passed, 724 s
    drop/VDD: 1.9783 % (at most 3), 12.5 mV at u_stream_fifo.u_fifo_low.u_macro (42.872, 34.912)
    drop/VSS: 2.2698 % (at most 3), 14.3 mV at u_stream_fifo.u_fifo_low.u_macro (42.872, 34.528)

The ``ir`` check itself failed in that run only on the pending row of ``drop/VSS``, which no longer applied, and
the list was emptied.

Run 2: the layout of ``d425587``
--------------------------------

``signoff run signoff/apure_dsc.toml --record -j 8 -D build=build/ir_try --out build/signoff_full2`` ran on the
layout above, which the flow of commit ``d425587`` builds (the content stamps of every stage equal those of a build
of that commit; the thread count is pinned at 8), with the pending list empty (commit ``6851a7a``). For part of the
time the trial of the shortened outline (``runs/short_outline_trial.rst``) and a CI run on a clean clone shared the
machine. It took 1 h 42 min, and its largest process held 29.4 GB. The last checks of its log, and the verdict::

    PASS  ir           2 of 2 items passed, 4590 s
    PASS  drc          3 of 3 items passed, 5808 s
            note: the deck ran on 188 of the die's 936 windows; --seed draws others
            note: 72987 markers lie in 15 rules that stock blocks break too, and are not judged
    PASS  routing      6 of 6 items passed, 6072 s
    N/A   record       14 figures were written to runs/signoff.csv, not compared
    SIGNOFF PASS apure_dsc: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record

All 28 checks that had something to judge passed: lock, design, bench, coverage, mutants, gatesim, size, equiv,
rtl, structure, crossings, placement, macros, grid, routing, power, ir, drc, lvs, corners, parasitics, slack,
clocks, electrical, sdc, constrained, exceptions and goals. ``runs/signoff.csv`` holds the figures that it
recorded, against which later runs are compared.

A clean clone of commit ``3a4dc97`` (whose flow equals ``d425587``'s) rebuilt the layout with ``make gds`` in
8 min 39 s: its ``6_final.def`` and ``6_final.v`` are byte for byte those of the layout signed off here. On the
same layout ``make check-floorplan`` passed 10 of 10 (longest chain 2,349 of 2,500), ``make scan-check`` shifted
all 16 chains (2,605 shift cycles), ``make equivalence`` found the final netlist equivalent to the RTL with
``scan_en`` at 0, and ``make clocks CLOCK_STAGE=6_final`` gave core_clk 83.7 ps of skew over 28,181 sinks at SS,
with the port registers within 25.3 ps of the mean.

===========================  ===================================================================
Figure                       Value
===========================  ===================================================================
worst setup, func SS         +28.5 ps (core_clk, in an engine's above-context distance)
setup, func TT and FF        +359.8 ps and +506.9 ps
worst hold, all scenes       +5.6 ps at FF (``hwdata[10]`` into ``hrdata[10]``'s register)
shift mode setup, SS         +984.8 ps
port register skew, func SS  26.1 ps on core_clk (at most 62.5), 10.3 ps hclk, 5.7 ps lnk_clk
clock slew, TT               32.4 ps (at most 60)
IR drop, SS                  VDD 1.98% (12.5 mV), VSS 2.27% (14.3 mV), both at the lower FIFO
power, workload, func SS     75.24 mW (macros 49.82 mW)
cells placed, cell area      159,471 and 23,696.3 um2 (macros 20,128.8 um2), 49.95% of the core
wire length, vias            967,773 um, 1,538,647
DRC                          0 markers beyond stock rules; 72,987 in 15 stock rules, 188 windows
routing                      0 opens in 166,948 signal nets, 0 shorts, 0 rule violations
pixel rate (goal)            3.2 Gpix/s
===========================  ===================================================================

Paths through the SRAMs and register files, and the power and IR drop, are estimates: the macros' timing views are
typical only, and their power is what their Liberty and the specification's per-macro figures give.

The outline from the routed cells
---------------------------------

The flow's routed stage of this layout (``reports/5_2_route.rpt``, before fill and decap) holds 23,990.3 um2 of
standard cells, taps included, and 20,128.8 um2 of macros: 44,119.1 um2 in all. At 50% utilization that asks a core
of 88,238 um2, which at 1.6:1 is 375.7 x 234.8 um. The core in use is 376 x 235 um on the row and site grid, and
the die, with its 2 um margin, 380.1 x 239.1 um.

