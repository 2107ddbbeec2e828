ECO 1: hold margin of the shortened revision
============================================

ECO 1 belongs to release 1.1 (commit ``28072a2``), where ``make gds REVISION=short ECO=eco1`` builds it and
``signoff/apure_dsc_short_eco1.toml`` judges it. The RTL has been frozen again since, and both revisions are
laid out anew with a hold margin of their own, so the build no longer runs ECO 1. Its script, its list of ends
and its sign-off configuration (``eco/apure_dsc_short_eco1.toml``) stay here as they ran at that commit. The
text below describes them there.

The shortened revision of release 1.0 (commit ``83e200a``) signed off with a worst hold slack of +5.1 ps, on
``scan_in[5]`` at SS. Flat timing at the top has read hold inside a block 4 to 6 ps worse than the block alone, so
we keep 10 ps in the block. ECO 1 adds hold buffers to the routed database of that revision and leaves everything
else as it stands, so that every hold end keeps 10 ps with and without the top's feedthrough wires on the
reserved M7 tracks. Its layout is the one that tapes out.

How it is built
---------------

``make gds REVISION=short ECO=eco1`` builds the shortened revision as before (its layout is byte for byte the one
of release 1.0), then runs ``eco/eco1.tcl`` on a copy of its routed database (``5_2_route``, before fill) in
``build/apure_dsc_short_eco1``:

1. Each end in ``eco/eco1_hold_ends.tsv`` gets one ``BUFx2_ASAP7_75t_R`` on its own pin, placed at the pin. An end
   whose setup slack at SS is under 60 ps would be left as it is and reported. None is.
2. Every cell of the start is locked while the new buffers are legalized, so only the buffers move into free sites.
3. The nets that lost a pin are stripped of their wires. Incremental global routing and detailed routing then wire
   them and the new nets. The router may move a neighbouring wire to make room, so the frozen check counted 827
   nets rerouted in build 2, the 412 new ones included.
4. Fill is laid again, the supplies are connected, and the database, DEF, netlist and GDS are written as
   ``6_final``.

The RTL, the netlist and the scripts of the shortened revision are not changed. ``signoff/apure_dsc_short_eco1.toml``
judges the result with the same limits, a hold goal of 10 ps and the outline goal of the shortened revision. Its
``[frozen]`` table starts at the routed start database and keeps ports, logic, pins, pin order, outline, clock tree
and placement, so no start cell may move or go.

The ends
--------

``eco/eco1_hold_ends.tsv`` lists every end of the start that sign-off timed under 12 ps of hold in any mode at SS,
TT or FF, either in the whole run of release 1.0 or with the feedthrough wires added (``make feedthrough-timing``).
It was written from the two runs' timing tables, each folder named for its run, with::

    python3 scripts/eco_hold_ends.py 12 "..." release_1_0/timing release_1_0_feedthroughs/timing > eco/eco1_hold_ends.tsv

The aim of 12 ps keeps 2 ps over the goal for the wires that the ECO moves. The list has 412 ends:

============================================  =====  ==============================================
Ends                                          Count  Worst hold at sign-off, either run
============================================  =====  ==============================================
Scan inputs fed by the previous flop           389    +8.2 ps at FF, with the feedthroughs
``scan_in[5]`` into its chain's first flop    1      +5.1 ps at SS, without them
Data inputs of link input registers           18     +10.6 ps at FF (``lnk_sym[56]``)
Write data of engine 0's rate buffer          3      +8.0 ps at FF (``wd_in[37]``)
``core_rst_n`` into its synchronizer          1      +9.5 ps at FF in shift, with the feedthroughs
============================================  =====  ==============================================

The feedthroughs add capacitance to whatever of ours runs on M7. That slows most data paths, but where a capture
clock's leaf net has M7 wire it makes the clock later and takes hold away, by up to 17 ps at SS. With the wires,
213 ends fell under 12 ps that had more without them.

The flow's hold repair aims at 10 ps at the clock tree and at global route, on estimated wires. At global route
it left the worst end of each clock at 10.1 to 12.9 ps at FF, so many ends sat just above the margin. Detailed
routing and sign-off's extraction then moved each of them by a few picoseconds either way, and 24 fell below
10 ps at FF. A scan hop from one flop's output to the next flop's scan input has no cell in its path, so a shift
of a few picoseconds in the leaf clocks or the wire goes straight into its slack.

``scan_in[5]`` lost more. Its input delay counts from the mean arrival of ``core_clk`` at the registers, and its
first flop hangs two clock gates deep in engine 2, on a leaf 85 ps after that mean at SS. Only the input buffer and
two inverters of the scan input's path stand against that late clock. In the flow's own timing at SS, this end had
+23.7 ps on the global routes and +1.8 ps once routed and extracted (sign-off read +5.1 ps). The clock moved
almost as one, with the reference register 40.7 ps and the flop 44.5 ps earlier, but the data path from the pin to
the flop shrank from 130.5 to 106.0 ps, most of it in the last inverter and its wire (69.4 to 51.5 ps). Global
routing had priced that wire well above what detailed routing made of it.

Running it on another layout
----------------------------

The list belongs to the start database of release 1.0. If that database changes, its whole sign-off run must be
repeated and the list written again from it before the ECO is rebuilt.

Result
------

The whole sign-off run of ``apure_dsc_short_eco1`` on this layout ended in ``SIGNOFF PASS`` with 29 checks, the
frozen check against the start included (``runs/eco1.rst``). Setup stays at +30.1 ps at SS, and the worst hold is
+12.0 ps at FF, +17.7 ps at TT and +23.2 ps at SS. With the feedthrough wires, setup is +21.6 ps and hold +12.0 ps
(``runs/feedthrough_timing.rst``).
