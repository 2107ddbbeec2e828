Final RTL to GDS and the first whole sign-off run
=================================================

``make signoff`` ran in a clean clone of commit ``0fa8422`` with an empty home folder: the four-state reset
check, the layout to GDS (9 minutes on 8 threads), the floorplan check, the clock report on the filled layout
with extracted wires, the scan shift simulation and the equivalence check on the final netlist, then the whole
sign-off run in both modes. The RTL is the frozen one of commit ``f645e2e``. The layout is the same, cell for cell
and slack for slack, as a run of the same commit in another build folder, because the thread count is pinned.

Layout
------

==========================  ========  ========  ========  ========
Figure                      Placed    Tree      Global    Routed
==========================  ========  ========  ========  ========
cells                       139,733   157,906   161,223   161,223
cell area (um2)             22,258    23,838    24,116    24,116
utilization                 47.99%    49.78%    50.09%    50.09%
SLVT share                  5.04%     4.62%     5.96%     5.96%
setup core_clk, func SS     -0.6      +4.2      +14.7     +17.2
setup lnk_clk, func SS      +2058.6   +2153.6   +2123.3   +2131.1
setup hclk, func SS         +1597.9   +1621.5   +1615.0   +1633.6
worst hold, four scenes               +10.0     +10.0     +8.1
==========================  ========  ========  ========  ========

Setup is in ps at SS with 5% OCV, ideal clocks before the tree and extracted wires after routing. The core is
376 x 235 um, and global routing had no overflow. The router left no marker.

The routed standard cells take 24,116 um2 (taps included, fill and decap left out) and the macros 20,129 um2.
At 50% utilization and 1.6:1 that asks a core of 376.0 x 235.0 um, the outline in use (die 380.1 x 239.1 um).

Own checks
----------

================  ==================================================================================
Check             Result
================  ==================================================================================
reset             no control output unknown in 2000 core cycles after reset
floorplan         10 of 10: 48.0% placed, 1.60:1, SLVT 5.0%, no cell in a halo, macros and pins on their
                  sides, 1980 reserved M7 tracks blocked, longest chain 2,349 of 2,500
scan              16 of 16 chains shift on the final netlist (2,605 shift cycles)
equivalence       EQUIVALENT, final netlist against the RTL with ``scan_en`` at 0
================  ==================================================================================

The clock report at SS, on extracted wires (``make clocks CLOCK_STAGE=6_final``)::

    clock     corner  sinks  min_ps mean_ps  max_ps skew_ps macros macro_ps  ports  port_ps
    core_clk  func_slow  28181   472.2   506.3   547.1   75.0     12    +62.4    153    -32.2
    core_clk  func_fast  28181   253.2   267.6   278.5   25.4     12    +33.5    153    -13.4
    lnk_clk   func_slow   2163   211.5   224.8   235.4   23.9      0     +0.0    145     -3.6
    hclk      func_slow    350   136.6   146.4   152.8   16.1      0     +0.0    129     -9.7

The port registers of ``core_clk`` lie within 32.2 ps of the mean arrival at SS. The SRAMs are clocked 62 ps
after the mean at SS, on their buffers beside the register tree's leaves.

Sign-off
--------

The whole run started at 06:40 with two jobs. At 09:55, after 3 h 15 min, the system killed it for want of
memory (its own process held 17.4 GB, and two other sign-off runs had been started beside it), so it never
printed a verdict. These checks had finished by then::

    PASS  lock         2 of 2 items passed
    N/A   frozen       the configuration freezes nothing
    N/A   rebuilt      no [[rebuilt]] view is listed
    N/A   antenna      the kit has no antenna rules
    PASS  design       14 of 14 items passed
    PASS  size         2 of 2 items passed
    PASS  structure    7 of 7 items passed
    PASS  grid         7 of 7 items passed
    PASS  placement    4 of 4 items passed
    PASS  equiv        6 of 6 items passed
    PASS  lvs          7 of 7 items passed
    PASS  crossings    13 of 13 items passed
    PASS  macros       15 of 15 items passed
    PASS  power        5 of 5 items passed
    PASS  coverage     3 of 3 items passed
    OPEN  electrical   12 of 13 items passed
            fail port_buffers: 1 ports meet logic with no buffer or pad between: lnk_rst_n
    PASS  parasitics   3 of 3 items passed
    FAIL  slack        36 of 37 items passed
            fail pending/hold/*: nothing fails under the pending row apure_dsc:slack:hold/*: remove the row
    PASS  corners      11 of 11 items passed
    PASS  bench        17 of 17 items passed
    FAIL  ir           0 of 2 items passed
            fail drop/VDD: 13.531 % (at most 3), 85.2 mV at u_stream_fifo.u_fifo_low.u_macro (42.872, 34.912)
            fail drop/VSS: 15.339 % (at most 3), 96.6 mV at u_stream_fifo.u_fifo_low.u_macro (42.872, 34.528)
    PASS  rtl          7 of 7 items passed

Setup and hold are met in both modes at SS, TT and FF; the slack check fails only on its own stale pending row.
The worst slacks by clock, in ns, from the check's reports:

=====  ======  =================================  ==================================
Mode   Corner  Setup (core, link, fabric)          Hold (core, link, fabric)
=====  ======  =================================  ==================================
func   SS      +0.0291, +2.1781, +1.6427           +0.0219, +0.0341, +0.0292
func   FF      +0.4811, +2.4949, +2.0047           +0.0040, +0.0104, +0.0092
shift  SS      +4.9417, +5.4075, +5.1427           +0.0219, +0.0341, +0.0292
shift  FF      +5.3758, +5.6313, +5.5047           +0.0040, +0.0104, +0.0092
=====  ======  =================================  ==================================

Paths through the SRAMs and the register file are estimates, because their timing views are typical only.

Not finished: ``drc``, ``routing``, ``gatesim``, ``clocks``, ``sdc``, ``constrained``, ``exceptions``,
``levels``, ``goals`` and ``faults``. The KLayout deck of ``drc`` runs on a fifth of the die's 10 um windows
(188 of them) and had finished 21 in 2 h 45 min on two jobs, about eight minutes a window, so it cannot end within
a working session at this rate. In those 21 windows the deck marked these rules that stock blocks do not break
(counts of markers): a rule with a blank name 1004, ``GCUT.AUX.1`` 73, ``M4.W.5`` 18, ``M3.A.1`` 5, ``M2.A.1`` 2,
``M5.W.5`` 2, and ``M2.W.1``, ``M2.S.2``, ``M2.S.6`` and ``M3.W.1`` one each. Sign-off had not judged them. The
router itself reported no marker. ``GCUT.AUX.1`` lines up in columns a few um long, and the others are single
short wires of the router's own.

The missing port buffer of ``lnk_rst_n`` was first put down to a later repair, and commit ``fee51af`` made every
port buffer dont_touch. A sign-off run of ``electrical`` and ``slack`` on that layout still found ``lnk_rst_n``
unbuffered: ``buffer_ports`` had skipped both reset pins, because the reset bypass gates that they feed
are dont_touch. The flow now releases those gates for that one step, and all 217 inputs get a buffer. That run's
slack check passed every timing item again. The IR drop and the grid change that followed are recorded in
``runs/ir_drop.rst``.
