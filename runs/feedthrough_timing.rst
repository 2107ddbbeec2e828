Timing with the top's feedthroughs
==================================

The top runs its feedthroughs from the receiver PHY to the north neighbour on every third M7 track over our
block, and every M7 wire of ours lies beside one of those tracks. Our sign-off had seen the tracks empty. Here the
sign-off command's timing checks ran on copies of the routed layout that hold one minimum-width M7 wire (0.032 um)
on each of the 1,980 reserved tracks (x = 0.068 + 0.192 k um) over the die's full height, extracted together with
our own wires. ``make feedthrough-timing`` writes the copy with ``scripts/feedthrough_def.py``, times it with
``signoff run ... --only parasitics,corners,slack -D build=... --out ...``, and compares it with the layout's own
whole sign-off run with ``scripts/feedthrough_compare.py``. Setup is at SS with 5% OCV on all
three clocks, and hold at SS, TT and FF, in both modes.

Making the command read the wires
---------------------------------

Three forms of the copy were tried on the layout of release 1.0 (commit ``83e200a``), in this order.

1. Each wire as a net with no pin. Extraction ran, but the timer stopped at the first feedthrough in the
   parasitics file (``[ERROR STA-1670] .../parasitics/SS.spef line 9488029, syntax error``), because a net
   without pins has an empty connection list there.
2. Each wire as a special net. The DEF reader refused ``SHAPE FEEDTHRU``, and with ``SHAPE STRIPE`` extraction
   read the wires but took them as no neighbour of ours: 2,140,909 coupling capacitors and 150.29 pF on our nets,
   exactly as without them. That run was stopped.
3. Each wire as a net with an input pin at its north end, where it leaves the block. Extraction wrote 2,161,191
   coupling capacitors, and our nets carried 4.48 pF more in all, over 0.1 fF more on 4,929 nets. This is the form
   that ``scripts/feedthrough_def.py`` writes.

The third form adds 1,980 input ports, which only the copy has. They drive nothing, so no path starts there.

Release 1.0, the shortened revision before ECO 1
------------------------------------------------

Without the wires: the release run (``runs/release.rst``). With them: the copy of the same ``6_final.def``, timed
with ``--only timing`` and stopped after its slack tables were written, before the constraint audit. Slacks are in
ps, and the last column counts the ends of each clock that lose more than 5 ps.

=====  ======  ========  ======================  ====================  ================
Mode   Corner  Clock     Setup without / with    Hold without / with   Ends -5 ps setup
                                                                        / hold
=====  ======  ========  ======================  ====================  ================
func   SS      core_clk  +30.1 / +21.6           +5.1 / +24.1          6,997 / 318
func   SS      lnk_clk   +2205.1 / +2194.9       +33.2 / +33.1         504 / 0
func   SS      hclk      +1666.7 / +1669.7       +33.8 / +36.9         2 / 0
func   TT      core_clk  +350.6 / +344.6         +8.0 / +16.9          4,432 / 98
func   FF      core_clk  +506.0 / +494.4         +7.6 / +8.2           2,916 / 2
func   FF      lnk_clk   +2493.5 / +2491.5       +10.0 / +9.7          53 / 0
func   FF      hclk      +2018.0 / +2016.5       +11.7 / +11.6         9 / 0
shift  SS      core_clk  +4888.8 / +4878.4       +5.1 / +24.1          9,251 / 311
shift  FF      core_clk  +5371.5 / +5356.8       +7.6 / +8.2           5,598 / 2
=====  ======  ========  ======================  ====================  ================

Setup and hold stayed met everywhere. The worst setup path at SS moved to another path and lost 8.5 ps of its
margin. The feedthroughs slow whatever runs on M7, so most hold slacks grew. ``scan_in[5]``'s long wire is one of
those, and its end went from +5.1 to +24.1 ps. Hold fell by more than 5 ps where a capture clock's leaf net has M7
wire (1,224 clock nets gained capacitance, ``clknet_leaf_9_core_clk`` most, by 5.7 fF). At SS in the func mode
those are 556 ends, 309 of them in engine 3, 89 in the frame control and 53 in DSI packetizer 1, and the lowest of
them kept +31.1 ps.

The worst setup path with the wires runs from ``g_engine[3].u_engine.line[8]`` to
``g_engine[3].u_engine.u_rate_control.range[3]`` (+21.6 ps). Two of its nets lie beside a reserved track:
``net2636`` went from 3.81 to 5.68 fF and ``_068869_`` from 5.49 to 6.14 fF. No net of ours gained more than 9.3 fF (``scan_out[15]``).

The layout after ECO 1
----------------------

Build 1 of ECO 1 had buffered the 371 ends under 12 ps of the release run. With the wires it read:

=====  ======  ========  ======================  ====================  ================
Mode   Corner  Clock     Setup without / with    Hold without / with   Ends -5 ps setup
                                                                        / hold
=====  ======  ========  ======================  ====================  ================
func   SS      core_clk  +30.1 / +21.6           +23.2 / +24.1         6,987 / 324
func   FF      core_clk  +506.0 / +494.5         +12.0 / +10.6         2,911 / 2
func   FF      lnk_clk   +2492.9 / +2491.7       +12.0 / +11.8         53 / 0
shift  FF      core_clk  +5371.5 / +5356.9       +12.0 / +9.6          5,571 / 2
=====  ======  ========  ======================  ====================  ================

The shift mode at FF missed the ECO's 10 ps goal on ``core_rst_n`` into its reset synchronizer (+9.6 ps), and the
func mode kept only +10.6 ps. Build 2 took its list from both runs of the start, with and without the wires
(``runs/eco1.rst``), and buffered 412 ends. With the wires it reads:

=====  ======  ========  ======================  ====================  ================
Mode   Corner  Clock     Setup without / with    Hold without / with   Ends -5 ps setup
                                                                        / hold
=====  ======  ========  ======================  ====================  ================
func   SS      core_clk  +30.1 / +21.6           +23.2 / +24.1         6,987 / 317
func   SS      lnk_clk   +2205.1 / +2194.9       +35.7 / +35.5         504 / 0
func   SS      hclk      +1666.7 / +1669.7       +33.8 / +36.9         2 / 0
func   TT      core_clk  +350.6 / +344.6         +17.7 / +18.1         4,431 / 97
func   FF      core_clk  +505.5 / +494.5         +12.0 / +12.0         2,911 / 2
func   FF      lnk_clk   +2492.7 / +2491.7       +12.1 / +12.1         53 / 0
func   FF      hclk      +2018.0 / +2016.5       +12.4 / +12.4         9 / 0
shift  SS      core_clk  +4888.9 / +4878.1       +23.2 / +24.1         9,254 / 310
shift  FF      core_clk  +5371.0 / +5356.8       +12.0 / +12.0         5,530 / 2
=====  ======  ========  ======================  ====================  ================

Without the wires the figures are those of the ECO's whole sign-off run (``runs/eco1.rst``); with them, ``signoff
run signoff/apure_dsc_short_eco1.toml --only parasitics,corners,slack`` on the copy ended with slack 36 of 36
items passed (``setup_slack_ns=0.021647 hold_slack_ns=0.011997``). Every mode keeps at least +12.0 ps of hold at
SS, TT and FF with the wires and without them, and setup at SS keeps +21.6 ps. The wires add the same 4.48 pF to
our nets as before the ECO, over 0.1 fF on 4,928 nets, and the worst setup path and its two nets beside a reserved
track are the same as on release 1.0. No end misses a target with the wires present, so nothing was resized or
moved off a track beside the feedthroughs.

The layouts of commit ``035f2c7``
---------------------------------

``make feedthrough-timing`` ran on both revisions after their whole runs in ``make signoff`` on commit ``035f2c7``
(about 15 minutes each). Without the wires the figures are those whole runs.

=========  =====  ======  ========  ======================  ====================  ================
Revision   Mode   Corner  Clock     Setup without / with    Hold without / with   Ends -5 ps setup
                                                                                  / hold
=========  =====  ======  ========  ======================  ====================  ================
shortened  func   SS      core_clk  +55.7 / +50.7           +21.2 / +25.7         9,642 / 730
shortened  func   FF      core_clk  +466.4 / +456.1         +12.9 / +8.8          5,816 / 92
shortened  func   FF      lnk_clk   +2493.7 / +2492.6       +11.4 / +10.5         214 / 0
shortened  shift  FF      core_clk  +5330.0 / +5319.8       +12.9 / +8.8          5,594 / 92
base       func   SS      core_clk  +28.1 / +30.3           +27.2 / +26.9         6,360 / 279
base       func   FF      core_clk  +469.0 / +466.7         +12.8 / +12.5         4,300 / 52
base       func   FF      hclk      +1978.9 / +1978.1       +12.5 / +12.0         1 / 0
=========  =====  ======  ========  ======================  ====================  ================

The wires add 5.47 pF to the shortened revision's nets (over 0.1 fF on 5,353 nets) and 4.83 pF to the base's. Both
revisions meet every limit of the specification with the wires present. The shortened revision then reads hold at
FF under the block's own goal of 10 ps on four ends, all scan inputs of ``u_packetizer_0``'s slot registers
(``g_slot[1].hold_data[222]`` at +8.8 ps, the others from +9.6 to +9.8 ps). The hold stage works on the layout
without the wires, so it does not see these ends. The base keeps +12.0 ps.

The layouts of commit ``c3a1271``
---------------------------------

The third RTL freeze laid both revisions out anew (``runs/third_freeze.rst``). ``make feedthrough-timing`` ran on
both after their whole runs in ``make signoff`` on commit ``c3a1271`` (about 15 minutes each, the shortened
revision's beside the base's whole run).

=========  =====  ======  ========  ======================  ====================  ================
Revision   Mode   Corner  Clock     Setup without / with    Hold without / with   Ends -5 ps setup
                                                                                  / hold
=========  =====  ======  ========  ======================  ====================  ================
shortened  func   SS      core_clk  +43.2 / +43.2           +22.2 / +23.8         8,755 / 482
shortened  func   FF      core_clk  +487.3 / +486.3         +13.0 / +11.3         3,605 / 2
shortened  func   FF      lnk_clk   +2485.4 / +2485.5       +13.0 / +12.8         155 / 0
shortened  shift  FF      core_clk  +5381.9 / +5375.0       +13.0 / +11.3         3,977 / 2
base       func   SS      core_clk  +53.6 / +36.7           +8.5 / +25.6          7,103 / 175
base       func   FF      core_clk  +495.4 / +467.4         +12.1 / +11.5         2,930 / 7
base       func   TT      core_clk  +370.4 / +366.2         +10.8 / +20.6         4,556 / 9
=========  =====  ======  ========  ======================  ====================  ================

The wires add 5.31 pF to the shortened revision's nets (over 0.1 fF on 5,337 nets) and 4.62 pF (over 0.1 fF on 4,851 nets) to the base's.
The shortened revision now keeps the block's own 10 ps with the wires present: its worst hold end at FF reads
+11.3 ps (``u_packetizer_0.next_block[17][1]``, a scan input), against +8.8 ps on the layout of ``035f2c7``.
On the base the wires take setup at SS from +53.6 to +36.7 ps, on a path from ``u_packetizer_0.free_count[5]``
into its reorder buffer's write data, whose launch net gains 5.74 fF beside a reserved track. Hold at SS rises
from +8.5 to +25.6 ps. The copy with the wires is timed in a run of its own on its own extraction, and the input
delays of ``scan_in`` follow the register that each run takes as reference (``runs/third_freeze.rst``). Which
register that run took was not read out. The base's worst hold with the wires is +11.5 ps at FF.

The layouts of commit ``ca2c782``
---------------------------------

The fourth RTL freeze laid both revisions out anew (``runs/fourth_freeze.rst``). ``make feedthrough-timing`` and
``make feedthrough-timing REVISION=short`` ran side by side, with 6 jobs each, after the whole runs in
``SIGNOFF_ARGS=--release make signoff`` on commit ``ca2c782`` in the same clean clone (about 15 minutes each).

=========  =====  ======  ========  ======================  ====================  ================
Revision   Mode   Corner  Clock     Setup without / with    Hold without / with   Ends -5 ps setup
                                                                                  / hold
=========  =====  ======  ========  ======================  ====================  ================
shortened  func   SS      core_clk  +26.3 / +22.3           +10.9 / +23.9         6,964 / 193
shortened  func   FF      core_clk  +487.6 / +479.4         +10.4 / +11.7         3,712 / 5
shortened  func   FF      lnk_clk   +2491.6 / +2491.8       +13.0 / +13.0         306 / 0
shortened  shift  FF      core_clk  +5370.9 / +5366.4       +10.4 / +11.7         3,077 / 5
base       func   SS      core_clk  +39.2 / +37.4           +20.0 / +20.0         6,637 / 135
base       func   FF      core_clk  +487.8 / +464.2         +12.8 / +9.0          3,866 / 49
base       func   FF      lnk_clk   +2487.2 / +2487.4       +12.1 / +12.4         122 / 0
=========  =====  ======  ========  ======================  ====================  ================

The wires add 5.10 pF to the shortened revision's nets (over 0.1 fF on 5,347 nets) and 4.71 pF (over 0.1 fF on
4,750 nets) to the base's. Both revisions meet every limit of the specification with the wires present.

The shortened revision keeps the block's own 10 ps with the wires: its worst hold end at FF reads +11.7 ps, on
``g_engine[3].u_engine.u_rate_store.head_data[151]``'s scan input. Its worst hold end without the wires,
``scan_in[3]``, is an input port path whose input delay each run refers to the register that it takes as
reference near the mean clock arrival, and the copy with the wires is timed on its own extraction, so that end
does not keep its figure between the two runs. Its worst setup path with the wires runs from
``g_engine[0].u_engine.u_group_parser.group_bits[0]`` into engine 0's rate control (+22.3 ps), with three nets
beside a reserved track, the most loaded by 2.37 fF.

On the base the worst hold end at FF falls from +12.8 to +9.0 ps, on the scan input of
``u_frame_ctrl.pps_readback[94]``, so with the wires the base does not keep the 10 ps that only the shortened
revision is held to. Setup at SS keeps +37.4 ps on the same path as without the wires.

What this leaves out
--------------------

The wires are held at no potential and switch at no time, so the capacitance counts as to ground at both corners,
as it does between our own nets. Crosstalk delay and noise from feedthroughs that switch against our wires are
not in it. The extraction corner is the kit's only one.
