Setup repair at placement
=========================

Placement now runs in three saved stages: timing-driven global placement (``3_2_global``), the electrical
and setup repair on estimated parasitics (``3_3_repair``), and detailed placement with the checks
(``3_4_place``). Each stage writes its database and a DEF. The netlist is the clock-gated one of the clock
gating record, with scan flops, the inferred gates on ``scan_en`` and 16 stitched chains. Timing is the
mission-mode SDC at SS with 5% derates and 40 ps of setup uncertainty on the core clock, ideal clocks and
placement parasitics. The flow from synthesis to the placed netlist takes 2 minutes on 8 threads.

The flow ran twice, because the slice engine's RTL changed in between (run b). Run a met the core clock
after repair. Run b is 29.8 ps short, within the 62 ps (5% of the period) that we accept at placement
before the clock tree, and the other two clocks are met by far.

==================  ==============  ==============  ==============  ==============
Figure              a, global       a, placed       b, global       b, placed
==================  ==============  ==============  ==============  ==============
cells               139,583         139,231         140,000         139,478
WNS core_clk (ps)   -140.0          6.5             -120.7          -29.8
WNS lnk_clk (ps)    2138.9          2143.2          2073.0          2040.9
WNS hclk (ps)       1661.6          1651.6          1578.7          1616.0
TNS (ps)            -920.8          0.0             -223.7          -70.1
hold WNS (ps)       -5.3            -5.3            -5.2            -5.2
utilization         42.3%           42.2%           42.3%           42.2%
SLVT share          4.5%            4.7%            4.6%            4.2%
==================  ==============  ==============  ==============  ==============

The placement before this change, without clock gates and without setup repair, had -129.7 ps and
-4,577 ps of TNS (first placement record). In run a the worst path before repair started at ``test_mode``,
which we leave free in the flow so that the reset bypass gets repaired too. The func mode of sign-off holds
it at 0. The repair of run b took 25 seconds. It found 6 failing endpoints, removed 2,904 buffers and
inserted 2,065, resized 21,439 cells (16,664 of them to another threshold voltage) and rebuilt 590 cones
of logic, and then stopped short of the clock. The stage report of the placed block reads::

    cells              139478
    cell_area_um2      22093.2
    utilization_pct    42.22
    slvt_pct           4.15
    wns_core_clk_ps    -29.83081
    wns_lnk_clk_ps     2040.929443
    wns_hclk_ps        1615.950439
    tns_ps             -70.1
    hold_wns_ps        -5.2

The worst paths of run b are below, with the number of cells on the path (the launching register
included) and the wire delay along it. Before repair the PPS registers of the frame control were the worst
start points, because their wires run to all four engines. Repair buffered them. What is left after repair
is logic inside the above context of engine 0, fed from the line buffer, so that is the place to pipeline.
The PPS decoder's own path and the reconstruction loop follow within 4 ps of the period.

======  =========================================  =======================================  ==========  =====  =========
Stage   Start                                      End                                      Slack (ps)  Cells  Wire (ps)
======  =========================================  =======================================  ==========  =====  =========
global  ``u_frame_ctrl.u_pps_decode.cfg[402]``     engine 3 ``adjusted_cg[0]``              -120.7      38     66.3
global  ``u_frame_ctrl.u_pps_decode.cfg[402]``     engine 3 ``max_size_chroma[2]``          -96.5       35     66.2
placed  engine 0 ``u_line_store.above_pixel[17]``  ``u_above_context.difference[0][6][9]``  -29.8       26     6.1
placed  engine 0 ``u_line_store.above_pixel[17]``  ``u_above_context.difference[0][6][8]``  -15.5       25     6.0
placed  ``u_frame_ctrl.pps_held[43]``              ``u_pps_decode.delay_bits_q[26]``        -4.0        26     4.9
placed  engine 2 ``prepare_above_center[17]``      ``loop_slope_dequantized[2][10]``        -3.4        39     2.6
======  =========================================  =======================================  ==========  =====  =========

The equivalence check proved the placed netlist of each run equal to the RTL with ``scan_en`` held at 0,
in about two minutes. It needed x in the reference to count as don't-care (the tools notes say why). With a
single AND gate of the netlist turned into an OR it gave no proof (exit 2) after its 20 minute budget, so it
fails there as it should. The early sign-off run on the placed DEF passed lock, placement (taps), sdc,
constrained and exceptions in 8 minutes.

Hold is not repaired at this stage, because that follows the clock tree. Not run: the clock tree, routing,
timing with propagated clocks and extracted parasitics, and a setup margin for the wires to come.

Run on the final RTL of this round
----------------------------------

After the rate buffer kept four units of the next slice's head (commit ``d620d20``), CI placed the block on a
clean clone (commit ``6a957f4``, run ``placed_final`` in the table). Global placement read -136.5 ps before repair,
and the placed and repaired block closes at -12.0 ps on core_clk with -12.0 ps of TNS, so a single endpoint is
short. That is inside the bar of 5% of the period, and the clock tree stage has so far gained setup on every run.

==================  ==============
Figure              Placed
==================  ==============
cells               139,304
WNS core_clk (ps)   -12.0
WNS lnk_clk (ps)    2055.8
WNS hclk (ps)       1567.9
TNS (ps)            -12.0
utilization         42.31%
SLVT share          4.51%
==================  ==============
