Apure-DSC interfaces
====================

This document gives everything that can be seen at the block's ports and registers. A testbench written from it
alone must be able to tell a correct block from a faulty one. The design itself is described in the design plan
(*Apure-DSC design plan*) and the coded stream in the codec document (*Apure-DSC codec subset*).

Ports
-----

.. list-table::
   :header-rows: 1

   * - Port
     - Dir
     - Width
     - Clock
     - Description
   * - ``core_clk``
     - in
     - 1
     -
     - core clock, 800 MHz
   * - ``core_rst_n``
     - in
     - 1
     - async
     - core reset, active low, at least 15 ns, taken through a two-flop synchronizer on ``core_clk``
   * - ``lnk_clk``
     - in
     - 1
     -
     - link clock, 202.5 MHz
   * - ``lnk_rst_n``
     - in
     - 1
     - async
     - link reset, active low, at least 15 ns, taken through a two-flop synchronizer on ``lnk_clk``
   * - ``lnk_sym``
     - in
     - 144
     - ``lnk_clk``
     - four lanes of four decoded symbols, sampled on every ``lnk_clk`` edge
   * - ``dsi0_data``, ``dsi1_data``
     - out
     - 64
     - ``core_clk``
     - packet bytes, byte 0 in bits 7:0
   * - ``dsi0_keep``, ``dsi1_keep``
     - out
     - 8
     - ``core_clk``
     - byte valid; only a packet's last word may be partial. Bytes whose ``keep`` bit is 0 are 0
   * - ``dsi0_last``, ``dsi1_last``
     - out
     - 1
     - ``core_clk``
     - last word of a packet
   * - ``dsi0_valid``, ``dsi1_valid``
     - out
     - 1
     - ``core_clk``
     - word valid, 0 while the core is in reset
   * - ``dsi0_ready``, ``dsi1_ready``
     - in
     - 1
     - ``core_clk``
     - the DSI adapter takes the word
   * - ``hclk``
     - in
     - 1
     -
     - AHB-Lite clock, 200 MHz
   * - ``hresetn``
     - in
     - 1
     - ``hclk``
     - AHB-Lite reset, active low, used as a synchronous reset without a synchronizer, so it must be released
       synchronously to ``hclk``
   * - ``hsel``, ``haddr[11:0]``, ``htrans[1:0]``, ``hwrite``, ``hsize[2:0]``, ``hready``, ``hwdata[31:0]``
     - in
     -
     - ``hclk``
     - AHB-Lite slave inputs
   * - ``hrdata[31:0]``, ``hreadyout``, ``hresp``
     - out
     -
     - ``hclk``
     - AHB-Lite slave outputs, ``hrdata`` from a flop and 0 while ``hresetn`` is low, ``hreadyout`` tied to 1
       and ``hresp`` to 0
   * - ``irq``
     - out
     - 1
     - ``hclk``
     - level interrupt from a flop, 0 while ``hresetn`` is low
   * - ``scan_en``, ``test_mode``
     - in
     - 1
     -
     - scan shift enable, test mode; both 0 in functional operation
   * - ``scan_in``, ``scan_out``
     - in, out
     - 16
     -
     - scan chains 0 to 11 on ``core_clk``, 12 to 14 on ``lnk_clk`` and 15 on ``hclk``. The RTL ties
       ``scan_out`` to 0. Once the chains are stitched, each ``scan_out`` shows the last flop of its chain, also
       in functional operation, where it carries no meaning

Link symbol bus
---------------

``lnk_sym`` carries lane ``l`` (0 to 3), symbol ``s`` (0 to 3, 0 first in time) in bits ``[36*l + 9*s +: 9]``.
Bit 8 of a symbol is set for a control (K) code. The PHY has already decoded 8b/10b, but the data symbols are
still scrambled, and the block descrambles them as described under Scrambling below.

.. list-table:: Control codes
   :header-rows: 1

   * - Code
     - Symbol
     - Meaning
   * - BS
     - ``0x1BC`` (K28.5)
     - blanking start
   * - BE
     - ``0x1FB`` (K27.7)
     - blanking end, active data follows
   * - SS
     - ``0x15C`` (K28.2)
     - secondary data packet start
   * - SE
     - ``0x1FD`` (K29.7)
     - secondary data packet end
   * - FS
     - ``0x1FE`` (K30.7)
     - fill start
   * - FE
     - ``0x1F7`` (K23.7)
     - fill end
   * - SR
     - ``0x11C`` (K28.0)
     - scrambler reset, sent in place of BS

Every control code is sent on all four lanes in the same symbol time. Stream byte ``i`` of a line travels on lane
``i % 4``, so one symbol time carries four bytes. A lane can arrive up to 8 symbol times later than another, and
the receiver aligns the lanes on BS and SR. After alignment it acts on lane 0's symbol, and a control code that
differs between lanes raises ``lane_skew_error``.

The receiver measures the skew again at every line start. A lane whose BS or SR comes more than 8 symbol times
after another's, or not at all, raises ``lane_skew_error``, and so does a skew that differs from the one measured
at the previous line start. Both count as a lost stream, and so does a gap of 8191 ``lnk_clk`` cycles (40.4 us)
without BS or SR once the lanes are aligned. A lost stream ends the frame in progress as a vertical blanking would,
and the next frame needs a PPS packet of its own. After a skew above 8 symbol times or a gap, the receiver aligns
again on the next line start whose skew is within 8.

Each line starts with BS (or SR), then VB-ID, Mvid (0x00) and Maud (0x00) on every lane. Bit 0 of VB-ID is set in a
vertical blanking line and bit 6 is always set (compressed stream). The receiver reads only bit 0 of VB-ID.
Blanking fill (0x00 data symbols), an optional PPS packet and more fill follow, then BE. An active line's data
follows BE in transfer units of 64 symbol times. A transfer unit holds ``N`` data symbol times and, when ``N`` is
below 64, an FS, ``62 - N`` fill symbols and an FE. ``N`` is at most 62, or exactly 64. The next BS ends the line's
active region, and may cut the last transfer unit short.

A frame is a run of vertical blanking lines followed by active lines. The first BS with VB-ID bit 0 set after an
active line starts the vertical blanking that ends the frame. Each active line carries exactly
``4 * chunk_size`` bytes of stream, the four chunks of that picture line in slice order. Any further data symbols
before the next BS are padding and are dropped.

Scrambling
~~~~~~~~~~

Each lane has its own scrambler, the one of DisplayPort 1.x: a 16-bit LFSR with G(X) = X^16 + X^5 + X^4 + X^3 + 1
and seed 0xFFFF. The LFSR advances 8 serial steps for every symbol on its lane, data or control. A data symbol's
byte is XORed with the 8 output bits of its steps, the first output bit into byte bit 0. Control symbols are not
XORed, and bit 8 is never touched, so scrambling cannot turn data into a control code or the reverse.

SR resets its lane's LFSR to the seed and does not advance it, so the symbol right after SR is descrambled with the
first 8 output bits from the seed. As a check, 16 data bytes of 0x00 right after SR arrive as
FF 17 C0 14 B2 E7 02 82 72 6E 28 A6 BE 6D BF 8D, the figure in the scrambling appendix of the PCI Express Base
Specification 2.1, which uses the same polynomial and seed.

The source sends SR in place of BS at the first line start after the link comes up and at every 512th line start
after that. The receiver treats SR exactly like BS for the line start and for lane deskew, and re-seeds on every
SR whatever its spacing.

The descramblers are not aligned after ``lnk_rst_n`` or while ``CTRL.link_enable`` is 0. The receiver ignores the
stream, so it starts no frame and raises no ``pps_parity_error``, until it has seen an SR on every lane after the
reset and after ``link_enable`` was last set. From then on SR only re-seeds. The lane skew is checked from the
first line start on, so ``lane_skew_error`` can be raised before that SR while ``link_enable`` is 1. Scrambling
cannot be turned off, because no control for that is built.

PPS packet
~~~~~~~~~~

The picture parameter set travels in a secondary data packet in the fill of a vertical blanking line, or of the
frame's first active line before its BE. It is laid out as follows. SS, then the header bytes HB0 = 0x00, HB1 =
0x10, HB2 = 0x7F, HB3 = 0x00, then one parity byte equal to the XOR of the four header bytes, then the 128 PPS
bytes in 32 groups of four, each group followed by its parity byte (the XOR of the group). That is 165 bytes,
padded with 0x00 to 168, then SE. The bytes are striped across the lanes like stream data. A packet with any parity
byte wrong, or whose SE does not come right after its 42nd symbol time, is discarded and flagged
(``pps_parity_error``). A secondary data packet with other header bytes is ignored without a flag, whatever its
parity bytes and length. The 128 PPS bytes follow the DSC PPS layout given in the codec document.

A frame starts only if a PPS packet passed its parity check in the vertical blanking before it (up to the BE of
the frame's first active line). A packet counts even when its SE comes right before that BE, and packets may
follow one another with no fill between them. When the blanking holds more than one PPS packet the last one
decides, so a failing packet after a good one leaves the frame without a PPS. A frame that has no good PPS in its
blanking is not decoded: its data is dropped at the link, and no event is raised for it.

PPS acceptance
~~~~~~~~~~~~~~

The core accepts a PPS only when its copy of ``CTRL.core_enable`` is 1 and the PPS is inside the supported subset,
as the codec document states (8 bpc, RGB, 4:4:4, picture width 7680, slice width 1920, the listed bit rates, and
``rc_bits`` within the rate buffer). A refused frame counts in ``REFUSED_COUNT`` and produces no DSI output. Its
data is read from the FIFO and discarded at the link rate. ``pps_refused`` is raised for a PPS outside the subset
whatever ``core_enable`` is. A frame refused only because ``core_enable`` is 0 raises no event. A refused PPS
leaves the ``PPS_*`` registers as they were.

DSI ports
---------

Each port is an AXI-Stream style source. ``valid`` never falls without a transfer, except at a core reset, and
``data``, ``keep`` and ``last`` are held while ``valid`` is high and ``ready`` is low. A transfer happens on a
``core_clk`` edge with both high. Every output comes straight from a flop.

Port 0 carries the left panel (slices 0 and 1, picture columns 0 to 3839) and port 1 the right panel (slices 2
and 3, columns 3840 to 7679). For each frame a port sends:

1. a Vsync Start short packet (data type 0x01), then
2. for every picture line, a Hsync Start short packet (data type 0x21) followed by one long packet of packed
   RGB888 pixels (data type 0x3E) with the line's 3840 pixels.

The two ports run on their own, and the order of one port's words against the other's is not defined. They are
fed from one FIFO, so a port held off long enough stalls the other port too. The core ends each frame for both
ports together, as described under Frame end.

.. list-table:: Packet bytes
   :header-rows: 1

   * - Packet
     - Bytes
   * - Short
     - DI, 0x00, 0x00, ECC (one word, ``keep`` 0x0F)
   * - Long
     - DI, WC low, WC high, ECC, 11,520 payload bytes (R, G, B for each pixel from left to right), CRC low,
       CRC high

DI is ``(vc << 6) | data_type`` with ``vc`` from ``DSI_CFG`` for that port, as latched at the frame's start.
Blanking packets carry the ``vc`` of the frame before them. WC is 11,520 (0x2D00). The ECC is the MIPI DSI 6-bit
Hamming code over the 24 header bits, with bits 7:6 of the ECC byte zero. The CRC is the MIPI DSI checksum:
polynomial x^16 + x^12 + x^5 + 1 processed LSB first (0x8408 reflected), initial value 0xFFFF, no final inversion.
A long packet is 11,526 bytes, so it takes 1441 words and its last word has ``keep`` 0x3F. ``last`` is set on the
final word of every packet.

Blanking
~~~~~~~~

With ``DSI_TIMING.line_period`` at 0, its reset value, a port sends nothing between frames, and each frame's
packets start with the Vsync Start right before the first line's Hsync Start.

With a nonzero ``line_period`` a port keeps sending sync packets through the vertical blanking, one in each line
slot. Active lines go as before, each line's Hsync Start following the previous line's long packet after at most
one idle cycle. Blanking starts when the frame's last packet is done, whether all its lines were sent or the last
packet was completed with zeros at frame end. A line slot comes ``line_period`` core cycles after the previous one,
which is the cycle in which the previous Hsync Start or Vsync Start was transferred. If that time has passed when
blanking starts, or falls in the cycle right after the frame's last word, the first blanking packet follows that
word after at most one idle cycle. While ``ready`` is low a slot waits, and the later slots count from its actual
transfer. A ``line_period`` from 1 to 5 gives slots 6 cycles apart.

The first ``front_porch`` blanking slots carry an Hsync Start and the next one the Vsync Start. Every later slot
carries an Hsync Start until the next frame's first line, which goes (its Hsync Start and long packet) in the first
slot after both its frame start has been seen and the Vsync Start has been sent. If a frame starts before its Vsync
Start has been sent, because the front porch is longer than the link's blanking or because it is the first frame
after a reset, the Vsync Start is sent at once and the first line follows it directly, as with ``line_period`` 0. A
Vsync Start sent at once belongs to the new frame and carries its ``vc``. After the last frame the port goes on
sending blanking packets. A port sees a frame start at most 100 core cycles after the BE of the frame's first
active line reaches ``lnk_sym``.

A frame's first line waits for its line slot at most 1024 core cycles after the port has seen the frame start. If
its slot has not come by then, the first line's Hsync Start goes next, as soon as the port is idle and ``ready``
allows, and the line slots after the frame count from the Hsync Starts as usual. Because the link cannot be held
off, the bound is set so that the pixels made during the wait and the ready-low budget under Back-pressure fit in
the port's reorder buffer.

For example, with ``line_period`` 1975, ``front_porch`` 2 and ``ready`` high, take a frame whose last Hsync Start
was transferred in cycle 0 and whose last long packet ends with a word in cycle 2498. The port sends Hsync Starts
in cycles 2500 and 4475 and the Vsync Start in cycle 6450. If the next frame starts in cycle 9500, an Hsync Start
goes in cycle 8425, and the first line's Hsync Start goes in the slot of cycle 10,400. If the frame starts in
cycle 9000 instead, that slot would come after the 1024 cycles of the wait, so the first line's Hsync Start goes in
cycle 10,024.

Back-pressure
~~~~~~~~~~~~~

The port can hold ``ready`` low at any time. A port stalls its two engines only when its reorder buffer is full,
and the stall backs up into the rate buffers and the FIFO, which then holds up the other port's engines as well.
``ready`` may be held low for up to 100 core cycles in each line time at the worst engine stagger without loss of
data. A longer or more frequent stall can fill the FIFO, after which link data is dropped and ``fifo_overflow`` is
raised. The link sees the FIFO's read pointer up to 3 ``lnk_clk`` cycles late, so it can still drop a word in the
cycles after the core has made room. The frame in which data was lost is decoded from wrong bits and its output is
not defined, but its packets are complete and well formed, and the next frame with a good PPS decodes exactly.

Frame end
~~~~~~~~~

Vertical blanking starts right after the last active line's bytes, while the FIFO and the engines still hold that
line. The core therefore first decodes and sends the data of the frame that it has already received. It ends the
frame when both ports have sent every line, or 16,384 core cycles (20.48 us) after it saw the frame end,
whichever comes first. At that point the core discards what is left in the FIFO and closes the frame-end
handshake, within 160 cycles. A long packet that is still open is then completed with zero pixels at the port's
own pace, and ``dsi_abort`` is raised. Lines whose long packet has not started are not sent, although the Hsync
Start of the first of them may already be out. The next frame's packets follow on the same port, so a Vsync
Start never overtakes the end of the previous frame. A frame whose bytes all arrive and whose ports are not held
off is always sent in full. A refused frame has no lines to send, so the core ends it as soon as it
sees its frame end. A frame with fewer or more stream bytes than its PPS gives raises ``frame_mismatch``, and
``dsi_abort`` as well when a long packet is still open at its end. A frame with extra bytes is sent in full, and
the extra bytes are dropped. A frame ended at the time limit raises ``frame_mismatch`` as well.

The link decides a frame start two ``lnk_clk`` cycles after it sees the BE of the frame's first active line, so
that a PPS packet right before that BE has been checked. It drops the start, and raises ``frame_start_dropped``,
only when a frame handshake with the core is still open at that decision, or when a frame-start handshake was
open while the frame's PPS packet arrived. The frame-end handshake closes at most 16,600 core cycles (20.75 us)
after the link sees the vertical blanking start, so a frame start that comes 17,000 core cycles or more after it
is always taken, which the product's vertical blanking of over 600 line times always allows. When the drain ends
early, because every line has been sent, an earlier start is taken too. A start dropped at the link is not a
refusal, so it neither raises ``pps_refused`` nor counts in ``REFUSED_COUNT``. The core has a check of its own for
a start that reaches it while a frame is still open. Such a start would end that frame (counted in
``FRAME_COUNT``), count in ``REFUSED_COUNT`` and raise ``frame_start_dropped``, but the link's handshake order
keeps it from happening.

The delay from the link to the DSI ports is not specified. It follows the rate model and the engines' stagger.

Registers
---------

The AHB-Lite slave has zero wait states (``hreadyout`` is 1) and always answers OKAY (``hresp`` 0). A transfer acts
when ``hsel``, ``hready`` and ``htrans[1]`` (NONSEQ or SEQ) are high in its address phase. Byte and halfword writes
change only their own byte lanes. Unmapped addresses read as 0 and ignore writes, and writes to RO registers are
ignored. Bits outside the listed fields read as 0 and ignore writes. Read data is registered at the end of the
address phase. A read of the register that the previous transfer wrote returns the value just written, because
``hwdata`` is forwarded.

The Domain column names the clock domain in which a register acts or from which its value comes. Registers of
the core and the link cross by handshake, with the delays given below the tables.

.. list-table:: Register map
   :header-rows: 1

   * - Offset
     - Name
     - Access
     - Reset
     - Domain
     - Fields
   * - 0x000
     - ID
     - RO
     - 0x4453_4301
     - ``hclk``
     - block identification
   * - 0x004
     - CTRL
     - RW
     - 0
     - core, link
     - [0] ``core_enable``: PPS accepted only while 1. [1] ``link_enable``: the link receiver ignores the stream
       while 0
   * - 0x008
     - DSI_CFG
     - RW
     - 0
     - core
     - [1:0] ``vc0``, [5:4] ``vc1``: virtual channel of port 0 and port 1
   * - 0x00C
     - STATUS
     - RO
     - 0
     - core, link
     - [0] ``core_up``, [1] ``link_up``: that domain is out of reset and coupled to the others. [2]
       ``frame_active``: the core has accepted a frame and not yet ended it. [3] ``pps_valid``: a PPS has been
       accepted since the core reset. A reset of another domain alone leaves bit 0 or bit 1 at 1
   * - 0x010
     - IRQ_STATUS
     - W1C
     - 0
     - ``hclk``
     - event bits, below
   * - 0x014
     - IRQ_ENABLE
     - RW
     - 0
     - ``hclk``
     - one enable per event bit
   * - 0x018
     - SCRATCH
     - RW
     - 0
     - ``hclk``
     - free for software
   * - 0x01C
     - DSI_TIMING
     - RW
     - 0
     - core
     - [15:0] ``line_period``: core cycles from one DSI line slot to the next, 0 for no blanking packets.
       [23:16] ``front_porch``: blanking lines before the Vsync Start
   * - 0x020
     - FRAME_COUNT
     - RO
     - 0
     - core
     - accepted frames that the core has ended since the core reset. A frame abandoned by a link reset is not
       counted
   * - 0x024
     - REFUSED_COUNT
     - RO
     - 0
     - core
     - frames refused since the core reset, for their PPS or for ``core_enable`` 0
   * - 0x030
     - PPS_PIC
     - RO
     - 0
     - core
     - [15:0] ``pic_width``, [31:16] ``pic_height`` of the last accepted PPS
   * - 0x034
     - PPS_SLICE
     - RO
     - 0
     - core
     - [15:0] ``slice_width``, [31:16] ``slice_height``
   * - 0x038
     - PPS_RATE
     - RO
     - 0
     - core
     - [9:0] ``bits_per_pixel`` (1/16 bpp), [31:16] ``chunk_size``

.. list-table:: Event bits of IRQ_STATUS and IRQ_ENABLE
   :header-rows: 1

   * - Bit
     - Event
     - Domain
     - Set when
   * - 0
     - ``fifo_overflow``
     - link
     - a stream word was dropped because the FIFO was full
   * - 1
     - ``pps_parity_error``
     - link
     - a PPS packet failed a parity check or its length
   * - 2
     - ``pps_refused``
     - core
     - the core refused a PPS outside the supported subset
   * - 3
     - ``frame_start_dropped``
     - link or core
     - a frame start came while a handshake was still open
   * - 4
     - ``frame_mismatch``
     - core
     - a frame ended with more or fewer stream bytes than its PPS gives, or at the time limit before both ports
       had sent every line
   * - 5
     - ``rate_buffer_error``
     - core
     - a rate buffer was full while the chunk distributor had a word for it, an engine waited for mux words that
       had not yet arrived (each such cycle), or an engine found a code that the codec subset does not allow (for
       example a history index to an entry that is not valid yet). A wait counts whatever its cause, so a stream
       slower than the rate model (transfer units below 64, missing bytes, lines slower than 1920 core cycles)
       raises it too
   * - 6
     - ``lane_skew_error``
     - link
     - the lanes' BS or SR codes were more than 8 symbol times apart, the skew changed from one line start to
       the next, or a control code differed between lanes
   * - 7
     - ``dsi_abort``
     - core
     - a DSI packet was completed with zero pixels at frame end

An event sets its bit and the bit stays set until software writes 1 to it. ``irq`` is the registered OR of
``IRQ_STATUS & IRQ_ENABLE``, so it follows a change of either one ``hclk`` cycle late and is still high in the
cycle after the data phase of the write that clears the last enabled bit. The bits of ``IRQ_STATUS`` are flops
in the ``hclk`` domain, and a W1C write clears them at the end of its data phase. The link and the core each keep
a pending bit per event and pass them to ``hclk`` in batches. Whenever its crossing is idle and a bit is pending,
the domain copies the pending bits into a hold register, clears them and raises a request. ``hclk`` ORs the held
bits into ``IRQ_STATUS`` and acknowledges, and the four-phase handshake then returns to idle. An event in the
cycle in which the hold register is loaded stays pending for the next batch. The link raises none of its events
while its copy of ``link_enable`` is 0.

An event that arrives in ``hclk`` in the same cycle as a clear of its bit leaves the bit set. An event that
happens after the data phase of the clear has ended always sets the bit again, within 12 ``hclk`` cycles plus
9 cycles of its own domain's clock. That bound covers a batch that has just left without the event, the rest of
its handshake, and the next batch, with one cycle of phase at each synchronizer. An event that happens earlier
may or may not survive the clear. Two events of one kind in quick succession set the bit once, and neither is
lost. A read of ``IRQ_STATUS`` shows the bits as they stand before the end of its address phase, with a clear in
that cycle applied, so a batch that arrives in that same cycle shows only in the next read.

``CTRL``, ``DSI_CFG`` and ``DSI_TIMING`` are held on ``hclk`` and copied to the core (``link_enable`` to the
link) by a four-phase handshake. A transfer starts whenever a register differs from the value last sent, and once
more after every reset of either end. With the crossing idle, a written value reaches the other side within
2 ``hclk`` cycles plus 4 cycles of the receiving clock after the write's data phase. A write that finds a
transfer under way is sent after it, at most 8 ``hclk`` cycles plus 10 cycles of the receiving clock after its
data phase. Writes that come faster than that are merged, and only the last value arrives.

The core takes the new values only while no frame is open, from the close of a frame-end handshake to the next
frame start, so a write during a frame applies to the next one. The ports latch ``vc``, ``line_period`` and
``front_porch`` at each frame start, and the blanking after a frame keeps that frame's values. The link takes a
new ``link_enable`` only outside a frame, from the BS that starts a vertical blanking up to the first active
line, or at once while it ignores the stream.

``FRAME_COUNT``, ``REFUSED_COUNT``, the ``PPS_*`` registers and ``STATUS`` bits 2 and 3 come from one snapshot,
which the core takes in a single cycle and the bus side requests again as soon as the previous one is done. A
read returns values that the core held at most 6 ``core_clk`` plus 9 ``hclk`` cycles (52.5 ns) before the end of
its address phase. Registers read in separate transfers can come from different snapshots. ``STATUS`` bits 0 and
1 pass through synchronizers of their own.

Resets
------

Every reset must last at least 15 ns, and all clocks must run while it is held.

.. list-table:: Behavior of each reset alone
   :header-rows: 1

   * - Reset
     - Link port
     - DSI ports
     - AHB port
   * - ``core_rst_n``
     - the link drops its data and starts no frame until the core is up again. The frame in progress is not
       resumed, and the next frame needs a PPS packet that arrives after the core is up
     - ``valid`` falls within four ``core_clk`` cycles after ``core_rst_n`` falls and stays 0 until the first frame
       after the reset. A packet in progress is abandoned
     - works throughout. Core-owned registers (STATUS bits 0, 2, 3, FRAME_COUNT, REFUSED_COUNT, PPS_*) read
       their reset values while the core is down, and the configuration is sent again after. IRQ_STATUS keeps its
       bits, and core events that have not reached it yet may be lost
   * - ``lnk_rst_n``
     - ignored while in reset and then until an SR has been seen on every lane. The link waits for the next frame
       start. An SR in the first 32 ``lnk_clk`` cycles after ``lnk_rst_n`` rises may be missed, and may raise
       ``lane_skew_error``
     - the core ends the frame in progress as soon as it sees the link down, without the drain of a frame end.
       The words in the FIFO and the engines are lost, an open long packet is completed with zeros and raises
       ``dsi_abort``, and the later lines are not sent. ``frame_mismatch`` is raised unless every word of the
       frame had been read, and the frame does not count in ``FRAME_COUNT``
     - works throughout. STATUS bit 1 reads 0 while the link is down, and the configuration is sent again after.
       IRQ_STATUS keeps its bits, and link events that have not reached it yet may be lost
   * - ``hresetn``
     - the frame in progress is received in full. The link takes ``link_enable`` as 0 as soon as it is outside a
       frame, unless CTRL has been written again by then. A frame that starts while the reset's ``CTRL`` value of 0
       is still crossing is either ignored by the link or refused by the core and counted in ``REFUSED_COUNT``.
       Which one is not defined. Link events that have not reached IRQ_STATUS are lost
     - the frame in progress is sent in full, and the blanking after it keeps that frame's settings. Core events
       that have not reached IRQ_STATUS are lost
     - the RW registers and IRQ_STATUS return to their reset values, and transfers are ignored while ``hresetn``
       is low. FRAME_COUNT, REFUSED_COUNT, PPS_* and STATUS bits 2 and 3 read 0 until the crossing to the core
       is up again, and then show the core's values, which the bus reset does not clear. A transfer in the first
       cycle after ``hresetn`` rises acts normally

A reset of one domain resets both ends of every crossing that it touches, and those ends stay in reset until
both domains are up. After a core or link reset, the first frame whose vertical blanking starts after the
reset has ended and that has a good PPS is decoded exactly. After a link reset the PPS must also come after the
first SR that follows the reset, because the receiver ignores the stream until then. A vertical blanking of over
512 lines always holds an SR, so at worst the promise moves on by one frame. After ``hresetn``, ``CTRL`` is 0.
Unless software writes it again before the link is next outside a frame, the link then ignores the stream. The
same promise then holds from the first vertical blanking that starts after ``CTRL`` is written again and after
the next SR.

Test mode
~~~~~~~~~

With ``test_mode`` high the reset synchronizers are bypassed and the FIFO macros are held disabled. ``scan_en``
selects scan shift. Leaving test mode requires ``core_rst_n``, ``lnk_rst_n`` and ``hresetn`` to be asserted
together, because scan leaves both ends of every crossing in arbitrary states.
