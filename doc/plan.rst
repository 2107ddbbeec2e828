Apure-DSC design plan
=====================

Apure-DSC is the display bridge of a headset chip. It takes the chip's DisplayPort 1.4a main stream from the
receiver PHY, decodes the VESA DSC 1.2a slices in it and drives two MIPI DSI-2 ports, one for each eye's panel.
The picture is 7680 x 3552 pixels at 100 Hz, made of two 3840-pixel panels side by side. The block is built flat
in ASAP7 at 800 MHz, with about 50,000 cells and 12 SRAMs.

Data moves from west to east. The link receiver on the west edge turns lane symbols into a byte stream and hands
it to the core clock through a two-clock FIFO. A chunk distributor gives each slice's bytes to its slice engine.
Four slice engines each decode one 1920-pixel slice column at one pixel per core clock. Two DSI packetizers on the
east edge put the pixels of two slices back into raster order and send them as DSI packets. Registers sit on an
AHB-Lite port on the south edge.

The codec subset that the engines decode is specified in the codec document (*Apure-DSC codec subset*), and
everything seen at the ports and registers in the interface document (*Apure-DSC interfaces*).

Names
-----

These names are used by the limits, the constraints, the scripts and the documents.

.. list-table::
   :header-rows: 1

   * - Item
     - Name
   * - Top module and the only level
     - ``apure_dsc``
   * - Sign-off configurations
     - ``signoff/apure_dsc.toml`` (base), ``signoff/apure_dsc_short.toml`` (shortened outline)
   * - Clocks (SDC name = port)
     - ``core_clk`` 800 MHz, ``lnk_clk`` 202.5 MHz, ``hclk`` 200 MHz
   * - Resets (active low)
     - ``core_rst_n`` and ``lnk_rst_n``, asynchronous at the pin; ``hresetn``, released on ``hclk``
   * - Modes
     - ``func``, and ``shift`` (scan shift, every clock at 100 MHz)
   * - Slice engines
     - ``NUM_ENGINES`` = 4

.. list-table:: Interfaces
   :header-rows: 1

   * - Interface
     - Edge
     - Ports
     - Clock
   * - Link
     - west
     - ``lnk_clk``, ``lnk_rst_n``, ``lnk_sym[143:0]``
     - ``lnk_clk``
   * - DSI port 0 (left eye), port 1 (right eye)
     - east
     - ``dsiN_data[63:0]``, ``dsiN_valid``, ``dsiN_last``, ``dsiN_keep[7:0]`` out, ``dsiN_ready`` in
     - ``core_clk``
   * - AHB-Lite slave
     - south
     - ``hclk``, ``hresetn``, ``hsel``, ``haddr[11:0]``, ``htrans[1:0]``, ``hwrite``, ``hsize[2:0]``, ``hready``,
       ``hwdata[31:0]`` in, ``hrdata[31:0]``, ``hreadyout``, ``hresp`` out
     - ``hclk``
   * - Core clock, test, interrupt
     - north
     - ``core_clk``, ``core_rst_n``, ``scan_en``, ``test_mode``, ``scan_in[15:0]``, ``scan_out[15:0]``, ``irq``
     - ``irq`` on ``hclk``

Rates
-----

Four HBR3 lanes carry 8.1 Gbit/s each, or 25.92 Gbit/s of payload after 8b/10b. That is 16 bytes per link clock
at 202.5 MHz. At 7 bits per pixel, 3.2 Gpix/s needs 22.4 Gbit/s, which is 86% of the link. Each engine makes one
pixel per core clock, so four engines give exactly 3.2 Gpix/s at 800 MHz.

.. list-table::
   :header-rows: 1

   * - Quantity
     - Value
   * - Chunk (one slice line of 1920 pixels at 7 bpp)
     - 1680 bytes
   * - Slice line time at one pixel per clock
     - 1920 core cycles (2.4 us)
   * - Chunk arrival at the full link rate
     - 105 link clocks, about 415 core cycles
   * - DSI port need (2 pixels per cycle at 24 bpp)
     - 48 of 64 bits per cycle, plus 6 bytes of header and CRC per 11,520-byte line

The stream carries one picture line's chunks in slice order, so engine ``e`` receives its bytes while the others
drain theirs. An engine starts its slice ``initial_dec_delay`` pixel times after its first bits arrive, as the DSC
rate model says, and then spends no cycle of its own between groups or lines. It waits only when its rate buffer
lacks the bits of the next group. The link has no back-pressure, so the decoder must keep up on average. At
3.2 Gpix/s it has 0.5% in hand over a stream at 86% of the link, and a single idle cycle per line would use all of
it. That is why the group and reconstruction loops below may never insert a bubble.

Units
-----

.. list-table::
   :header-rows: 1

   * - Unit
     - Clock
     - Function
   * - ``link_rx``
     - ``lnk_clk``
     - Descrambles each lane with its own LFSR, which every SR re-seeds, and ignores the stream until each lane
       has shown an SR. Deskews the four lanes on the BS and SR codes (up to 8 symbols of skew), finds frames and
       lines, strips transfer-unit fill and the padding after each line's chunks, and packs stream bytes into
       128-bit words. Captures the PPS from its secondary data packet and checks its parity.
   * - ``stream_fifo``
     - both
     - 128 x 128-bit two-clock FIFO in two ``fakeregfile_128x64`` macros (low and high halves), Gray pointers.
       Entries hold stream bytes only.
   * - ``frame_ctrl``
     - ``core_clk``
     - Core end of the frame handshakes. Decodes the PPS, accepts or refuses it, and starts and ends frames in
       the core.
   * - ``chunk_dist``
     - ``core_clk``
     - Cuts the stream into chunks of ``chunk_size`` bytes and writes chunk ``k`` of a line into engine ``k``'s
       rate buffer. Stalls while that buffer is full. Counts the frame's bytes against the PPS.
   * - ``slice_engine`` x 4
     - ``core_clk``
     - Rate buffer, substream demultiplexer, entropy decoders, rate control, predictors, indexed color history,
       reconstruction, line buffer, YCoCg-R to RGB. One pixel per clock.
   * - ``dsi_packetizer`` x 2
     - ``core_clk``
     - Port 0 takes engines 0 and 1, port 1 takes engines 2 and 3. Restores raster order through a reorder SRAM,
       sends Vsync Start and Hsync Start short packets and one RGB888 long packet per line with header ECC and
       payload CRC-16, as 64-bit words with valid/ready behind a skid buffer. With a line period set in
       ``DSI_TIMING`` it keeps a line-slot timer and sends one sync packet per slot through the vertical blanking,
       the Vsync Start after the front porch.
   * - ``ahb_regs``
     - ``hclk``
     - AHB-Lite slave for control, DSI settings and timing, PPS readback, status, interrupt and counters. Every
       output is registered, and ``hwdata`` is forwarded so that a read right after a write returns the new value.
       ``IRQ_STATUS`` lives here, so a W1C clears it at once, and the event words that the link and the core send
       over are ORed into it.

Frame protocol
~~~~~~~~~~~~~~

Frame boundaries never travel through the FIFO. Two four-phase handshakes carry them instead.

At the start of vertical blanking the link receiver raises frame end. The core ends the frame whatever state it
is in: it discards what is left in the FIFO, abandons unfinished slices, completes a DSI packet that has already
started (with zero pixels where data is missing) and acknowledges within a fixed number of cycles. It never waits
for stream data before it acknowledges. A frame whose byte count or slice ends differ from the PPS is flagged.

At the first active line, after this blanking's PPS packet has passed its parity check, the link receiver raises
frame start with the PPS held stable. It writes the frame's first FIFO word at least two link clocks later. The
core reads the FIFO only inside a frame that it has accepted. A PPS that the core refuses is acknowledged as
refused, and that frame's data is read and discarded at the link rate. A frame start that arrives while a
handshake is still open is dropped and flagged. Vertical blanking lasts over 600 line times in the product, so
the handshakes cost no throughput.

Slice engine
~~~~~~~~~~~~

The engine decodes DSC 1.2a with 8 bits per component, RGB input, 4:4:4 and three substreams. Native 4:2:0 and
4:2:2, and 10 or 12 bits per component, are refused by a PPS error. Inside the engine two loops are kept short.

The group loop runs once per group of three pixels, so it has three cycles. A group's bit count sets the buffer
fullness, which sets the next group's QP, quantization level and predicted size, which the prefix decoder needs
for the next group. We split it into three registered steps. There is no multicycle constraint anywhere.

The reconstruction loop runs once per pixel and has one cycle. The left neighbor passes through the median
predictor, the residual add, the clamp and the mode select. Everything else is computed at least a cycle ahead
and registered: the above pixels and their filtered values, the dequantized residual, the block prediction
vector and its pixel (at least three pixels back), the midpoint base and the history candidate. The history's
move-to-front update for pixel ``n`` is applied to the registered history of pixel ``n-1`` beside the loop, and
only the left pixel enters its final select.

Each substream has a funnel shifter fed by 48-bit mux words. The three shifters are the widest logic in the
engine, and the floorplan gives them room next to the rate buffer.

Memories
--------

.. list-table::
   :header-rows: 1

   * - Macro
     - Count
     - Size (um)
     - Use
   * - ``fakeregfile_128x64``
     - 2
     - 8.36 x 33.6
     - stream FIFO, written on ``lnk_clk``, read on ``core_clk``
   * - ``fakeram_256x64``
     - 4
     - 16.72 x 42.0
     - rate buffer, one per engine, continued into the line buffer's spare words
   * - ``fakeram7_256x256``
     - 4
     - 33.25 x 84.0
     - previous reconstructed line, one per engine
   * - ``fakeram7_256x256``
     - 2
     - 33.25 x 84.0
     - raster reorder, one per DSI packetizer

Every macro sits behind a wrapper module (``regfile_128x64``, ``sram_256x64``, ``sram_256x256``). All are
single-port except the FIFO's register file. The kit has no usable model of ``fakeregfile_128x64``, so we keep
our own behavioral models of all three for simulation. All three have a typical timing view only, so sign-off
derates them by 10%, and every figure that rests on them is an estimate.

Line buffer
~~~~~~~~~~~

A pixel takes 26 bits (Y 8, Co 9, Cg 9), so a 256-bit word holds 9 pixels and a 1920-pixel line takes 214 words.
One read and one write every nine cycles fit the single port. The above line is read two words ahead into
registers, so the reconstruction loop never sees the SRAM's clock-to-output.

Rate buffer
~~~~~~~~~~~

A DSC decoder needs ``rc_bits`` of buffer, where

``rc_bits = rc_model_size - initial_offset + initial_xmit_delay * bpp + groups_per_line * first_line_bpg_offset``.

For the recommended 8 bpc parameters at 7 bpp on 1920-pixel slices (``rc_model_size`` 8192, ``initial_offset``
6144, ``initial_xmit_delay`` 586, ``first_line_bpg_offset`` 12, 640 groups per line) this is 2048 + 4102 + 7680 =
13,830 bits, about 1730 bytes. A chunk that arrives at the full link rate comes about 1320 bytes ahead of the rate
model, because it lands in 415 cycles and is drained over 1920. A cycle model of one engine peaks near ``rc_bits``
plus three quarters of a chunk, about 2990 bytes, or 3200 with ``first_line_bpg_offset`` 15. The 256x64 holds 2048
bytes, so each engine's rate buffer continues into words 214 to 255 of its own line buffer (42 words of 32 bytes,
1344 bytes), for 3392 bytes in all. The ring runs in blocks of eight 8-byte units. In the first 42 blocks four
units lie in the 256x64 and four in one line-buffer word, so that word is read while the decoder's fetch takes the
four units in front of it. The line-buffer port then sees under 0.4 accesses per cycle. The codec document derives
which PPS values fit, and a PPS is refused by its ``rc_bits`` plus the arrival lead, not by ``rc_model_size``. On
the 256x64 the fetch comes first, then the staging write, then the loader that reads the next slice's first 40
bytes while the current slice runs. While the port is busy, ``chunk_dist`` waits and the FIFO absorbs the stream.

Reorder buffer
~~~~~~~~~~~~~~

A word holds 10 pixels of 24 bits, so the reorder buffer holds 2560 pixels. The second slice of a line is stored
while the first one is sent. At the nominal stagger of one chunk the peak is about 1500 pixels. The stagger
depends on the picture, though. With one engine's lag at 0 and the other's at ``initial_dec_delay`` less a chunk
time, the peak is about 2350 pixels. The two engines then fill the remaining 210 pixels in about 105 cycles of
``ready`` low, after which they stall and the rate buffers and the FIFO take up the stream. We therefore state a
``ready``-low budget of 100 core cycles per line that loses no data at the worst stagger. Longer stalls are
absorbed by the rate buffers while they have room, but that depends on the picture and is not promised.

Clocks, resets and crossings
----------------------------

The three clocks are asynchronous to one another. Every crossing goes through a synchronizer wrapper
(``sync_bits``) and is bounded by ``set_max_delay -ignore_clock_latency`` of 1.25 ns with
``set_false_path -hold``. There are no clock groups.

.. list-table::
   :header-rows: 1

   * - Crossing
     - Scheme
   * - FIFO pointers
     - Gray code, two-flop synchronizers
   * - Frame end, frame start with the PPS
     - four-phase request and acknowledge, PPS held while the request is up
   * - Configuration, ``hclk`` to core and link
     - four-phase request and acknowledge, applied at a frame boundary
   * - Events to ``hclk``
     - pending bits in the source domain, moved as a held word by four-phase request and acknowledge
   * - Counters to ``hclk``
     - request and acknowledge snapshot
   * - Each domain's reset state to the other domains
     - level, synchronized, held until acknowledged

Flip-flops use synchronous reset, because the kit's scan flops have no asynchronous reset. Clocks must run while
a reset is held. ``core_rst_n`` and ``lnk_rst_n`` are asynchronous and pass through a two-flop reset synchronizer
in their own domain. ``hresetn`` is released synchronously to ``hclk``, as AMBA requires, so the ``hclk`` domain
uses it directly and it is timed as an AHB-Lite input. A reset must be held for at least 15 ns, which is three
periods of the slowest clock.

A reset of one domain alone puts that domain in its reset state and is carried as a level to the other two.
Each domain has an ``up`` level that drops in the first cycle of its reset. It rises again only after every other
domain has reported, through its own synchronizer, that it has seen the domain go down. Every crossing end is held
in reset while its own domain or the domain at its other end is not up. Both ends of every crossing that a reset
touches (FIFO pointers, handshakes, the PPS hold) are therefore reset together, and neither side leaves that
state until both have entered it. The other domains abandon the frame in progress, and the link receiver waits
for the next frame start. After a core or link reset the ``hclk`` side sends the whole configuration again. No
port accepts a transfer while the logic behind it is in reset. The interface document gives the behavior at each
port for each reset.

Test
----

Full scan with 16 chains, each within one clock domain (12 on ``core_clk``, 3 on ``lnk_clk``, 1 on ``hclk``),
balanced within each domain, of at most 2,500 flops each. The plan first allowed 1,000 flops, but the RTL holds
27,999 flops on ``core_clk`` (each engine keeps its rate buffer's staging words, the line buffer's read-ahead and
the history in flops), so a core chain holds 2,334 flops and takes 24 us to shift at 100 MHz. The split is fixed
before the base revision, because the north pins keep their order in the shortened outline. In shift mode the
tester drives all three clock ports at 100 MHz in phase. ``scan_en`` selects shift, and ``test_mode`` bypasses the
reset synchronizers and holds the FIFO macros' enables off. Leaving test mode requires all three resets asserted
together, because scan leaves both ends of every crossing in arbitrary states. No chain ends on a synchronizer's
first stage. Clock gates are the kit's ICG cells behind the ``clock_gate`` wrapper, whose test enable is
``scan_en``. Each engine, the reorder buffers' staging registers and the PPS registers are gated in the RTL.
Synthesis also turns every register enable that loads 24 bits or more into an ICG cell, which removes the hold
multiplexer in front of each of those flops, and the scan step ties the test enable of those gates to ``scan_en``
as well.

Floorplan
---------

.. list-table::
   :header-rows: 1

   * - Area
     - um2
   * - Macros (2 x 281, 4 x 702, 6 x 2793)
     - 20,129
   * - Standard cells after routing, first estimate for 50,000 cells
     - 9,000 to 11,000
   * - Core at 50% utilization, first estimate
     - about 60,000
   * - Standard cells with scan and taps, before the clock tree, at about 134,000 cells (estimate)
     - about 21,400
   * - Core of the first layout passes (400 x 250 um)
     - 100,000, about 42% utilization

Utilization is the area of the standard cells (taps included, fill and decap excluded) plus the macros, over the
core area, on the routed database. That is the flow's and sign-off's own definition. The plan started from a core
of 310 x 194 um (1.6:1, long side east-west) with a die 2 um larger on each side. The first synthesis gave 3.4
times the estimated cell count (see Sizing), and that core was 72.5% full before taps and scan, so the core is now
400 x 250 um, still 1.6:1. That core lands near 42% utilization, so it is only a working outline. The base outline
is fixed once the first full pass gives the routed cell area, at 50% utilization (about 365 x 228 um if the routed
cells take 21,400 um2), and the shortened outline's strip is then derived from the base's measured utilization.

.. list-table::
   :header-rows: 1

   * - Region
     - Place
     - Macros
   * - Link receiver, FIFO
     - west band, x below 45 um
     - FIFO macros at the band's east side, pins facing west
   * - Chunk distributor
     - west center
     -
   * - Engines 0 and 1
     - north half, x 50 to 230 um
     - line buffers against the north edge, rate buffers beside them
   * - Engines 2 and 3
     - south half
     - line buffers against the south edge
   * - Packetizer 0, packetizer 1
     - north-east, south-east
     - reorder buffers against the north and south edges
   * - Registers
     - south center, by the AHB pins
     -

Each macro's pins are on its left edge on M4, so each is turned (R0 or MY) to face its own unit's logic, and it
is placed flush with a core edge so that no short row goes without taps. No x range holds both a north-edge and a
south-edge 256x256. In the first outline the shortened core would have been about 173 um high, and two 84 um macros
in one column would have left no channel. In the grown outline it is about 223 um high, and the rule keeps the
engines' logic from being squeezed into a 55 um gap between two macros. West and east pins stay below y = 160 um so
that they keep their coordinates in the shortened outline.
DSI port 0 sits above DSI port 1 on the east edge. ``core_clk`` enters at the middle of the north edge, close to
the middle of the four engines. Every third M7 track across the whole block is kept free for the top's
feedthroughs from the receiver PHY to the north neighbor. The floorplan script draws that routing blockage, and CI
checks it.

Power
-----

Signals use M1 to M7. Power straps are on M8 and M9. Below M8 the grid is the M1 and M2 rails and the via stacks
that join them. M8 runs the same way as the rails, so only an M8 strap that lies right over a rail of its own net
can reach it. Every M9 strap therefore drops a via stack onto each rail of its net that it crosses, with the
stacks' M7 pads kept off the reserved tracks. The top feeds VDD and VSS from its bump array, which sign-off models
as source points on our M9 straps at a 50 um pitch for each rail.

Static IR drop must stay within 3% of the supply on each rail at the slow corner, which is 18.9 mV at 0.63 V. The
simulated power has 3.0 mW added for each 256x256, 1.5 mW for each 256x64 and 1.0 mW for each FIFO macro (26 mW in
all). M8 and M9 are thin in this kit (about 0.4 ohm per square), so the pitch matters more than the layer. With
about 40 mW of cell power, M9 straps at 50 um would lose 13 mV in the rails alone. We plan M9 and M8 straps at 10
um or less for each net, about 2 um wide, and split the budget as about 2 mV in rails and stacks, 6 mV in the mesh
and the rest around the macros. The straps as built are 3.2 um wide at 9.984 um for each net: at 1.6 um the whole
sign-off run put VSS at 3.43%, with the worst point on a FIFO register file, whose 44 supply bars each hang on one
single-cut stack (``runs/whole_signoff.rst``). At the chip level the top's own drop adds to ours, so the 3% is our
share of the chip's budget, not a margin we may hand on.

Timing budgets
--------------

All minimum delays are 0. Inputs are driven by ``BUFx2_ASAP7_75t_L``. Outputs see 4 fF on the DSI ports and
10 fF elsewhere.

.. list-table::
   :header-rows: 1

   * - Ports
     - Mode
     - Budget
   * - ``lnk_sym``
     - func
     - input 2.2 ns of 4.938 ns
   * - ``dsi0_*``, ``dsi1_*``
     - func
     - output 550 ps, ``ready`` input 500 ps, of 1.25 ns
   * - AHB-Lite, ``hresetn`` included
     - func
     - input and output 2.5 ns of 5 ns
   * - ``irq``
     - func
     - output 2.5 ns on ``hclk``
   * - ``scan_*``, ``test_mode``
     - func
     - 40% of the clock they are timed to
   * - every port
     - shift
     - input and output 4 ns of 10 ns

Setup uncertainty is 40 ps on ``core_clk`` and 150 ps on the other clocks and in shift mode. Hold uncertainty is
8 ps. Timing is at SS, 0.63 V, 100 C, with 5% OCV, and hold is checked at FF too. The DSI outputs leave straight
from flops and ``ready`` goes into a skid buffer, so the 660 ps and 710 ps left inside the block carry only wire
and buffers. The SLVT share stays at or below 28% of cells.

Sizing
------

The requirements allow 3 to 5 slice engines. Three cannot reach the panel rate at 0.8 Gpix/s each. With five,
either the fifth engine has no slice (the picture has four 1920-pixel slices), or a 1536-pixel slice crosses the
boundary between the panels, and the block needs 14 SRAMs. The function therefore fixes ``NUM_ENGINES`` at 4. The
first synthesis counts one engine and the rest of the block. If the total is far from 50,000 cells, the planned
count is corrected, never the design. It gave 168,858 cells, of which 33,571 in each engine, with 37,000 hold
multiplexers in front of enabled flops. Synthesis clock gating removes most of those multiplexers and brings the
block to about 134,000 cells, under the sign-off ceiling of 150,000. The record is in ``runs/``.

Shortened outline
-----------------

After the base revision signs off, the north neighbor takes a strip off our north edge, sized to bring utilization
to 56%. The netlist stays frozen. Placement, clock tree and routing are redone, the west, east and south pins keep
their exact coordinates, and the north pins keep their order. Every target holds. This revision is the one that
tapes out, so the base floorplan is built to make it easy (the pin and macro-column rules above), and the scripts
take the outline as a parameter from the first run.

The strip is sized from the routed base. Its cells (23,990.3 um2, taps included) and macros (20,128.8 um2) at 56%
need 78,784 um2 of core, which at the base's width of 376 um is 209.5 um. We take 776 rows (209.52 um), so the core
loses 25.38 um and the die becomes 380.0 x 213.5 um. ``make gds REVISION=short`` builds it with the same scripts:

* The revision starts from the base's synthesized netlist and keeps the base's scan chain order, so the 16
  chains hold the same flops in the same sequence.
* Every signal pin is read from the base's routed DEF. West, east and south pins land on exactly the same shapes,
  because the die keeps those three edges. North pins keep their x and move down 25.38 um with the edge.
* The north macros follow the new edge. The gap between the north and the south 256x256 macros shrinks from 66.9
  to 41.5 um. A trial of this outline routed with no global-route overflow, and its tightest cell (106% of what
  detailed routing can fill) lay beside the pins of a north line buffer, not in that gap, so the floorplan adds no
  blockage there.
* Setup repair may only size, buffer, clone gates and swap like pins. It rebuilds no cone of logic, so the
  revision's logic stays that of the base after scan stitching.

``signoff/apure_dsc_short.toml`` includes the same limits and adds an outline goal (die at most 81,200 um2), a
``[frozen]`` table that holds ports, logic, pin shapes and pin order to the base after scan stitching (north pin
shapes excepted), and the bump sources of the shorter die. The chip's bump array does not move with the strip, so
the revision keeps the base's 50 um grid in die coordinates and loses the VDD row at y = 225 um, leaving 32 VDD and
28 VSS bumps.

Verification
------------

The codec and bridge models in ``model/`` come before the RTL. The model contains an encoder for the supported
subset, so that it can make streams from test pictures, and the link framing that turns them into ``lnk_sym``
words. Its outputs are committed in ``tests/cases/`` with the generator. The testbench reads them and compares
every DSI packet. It has at most twelve runs under 40 s together. Pictures are 7680 pixels wide with short slices,
so that every engine and both ports run in each test. The workload run keeps ``ready`` high and sends the stream
with a line period 1% shorter than the engines' line time, for a bounded number of lines that the FIFO can absorb,
so that the engines and not the link set the rate. It prints ``FIGURE gpix_per_s``, the pixel rate of both DSI
ports together from the start of a line to the start of a later line in steady state. The sign-off goal is at
least 3.2, which only engines that run back to back across lines can reach. An overflow flag in that run fails it.

Conformance with VESA's own DSC model cannot be checked here, because that model is not on this machine. The
project's model is the reference.
