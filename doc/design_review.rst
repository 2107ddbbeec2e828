Design review
=============

The plan was reviewed before any design work by reviewers who had no part in it and were given only the
requirements and the plan. Each finding below was shown with a failing case. The plan now carries every fix, and no
requirement was eased. Rows R12 onwards were found later in this project and reviewed the same way, R17 to R19 by a second reading of the plan and the requirements. The last
column names the testbench run (``+test=NAME``), model check or sign-off check that covers the row. A row whose
run does not pass yet is marked *open* there, with the run's state in the README.

.. list-table::
   :header-rows: 1
   :widths: 4 30 8 30 28

   * - ID
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - R1
     - The recommended 8 bpc parameters need ``rc_bits`` of 13,830 bits, and a chunk arriving at the link rate
       comes 1320 bytes ahead of the rate model. One engine peaks near 2990 bytes (3200 with
       ``first_line_bpg_offset`` 15), more than the 2048-byte 256x64. A refusal rule on ``rc_model_size`` refused
       every standard PPS, and starting at the first chunk underflowed in line 0.
     - serious
     - The rate buffer continues into words 214 to 255 of the line buffer (3392 bytes in all). A PPS is accepted
       or refused by ``rc_bits`` plus the arrival lead. An engine starts at ``initial_dec_delay``.
     - ``+test=rclimit`` (largest accepted ``rc_bits``, an 8-line slice whose rate model fills then empties, and
       a PPS just over it that must be refused); the codec model's rate-buffer peak check
   * - R2
     - ``ready`` held low fills the buffers, the link drops a word, a chunk is short, and the core waits for bytes
       that only come after it acknowledges; every later frame is lost. Fill read as data, a bit error and a
       refused PPS end the same way.
     - serious
     - Separate four-phase frame-end and frame-start handshakes. Frame end completes unconditionally in a bounded
       time (see R12), a refused PPS is acknowledged as refused and its frame discarded, and byte count and slice
       ends are checked against the PPS.
     - ``+test=truncated``, ``+test=refused``, ``+test=overflow``, each followed by a good frame that must match
   * - R3
     - A link reset mid-frame reads as a new request, a core reset restarts the read pointer at 0 while the write
       pointer stands at 200, a core reset after an even number of configuration updates leaves stale settings,
       and a 2.5 ns reset pulse can be missed in another domain.
     - serious
     - Each domain's reset state is carried as a level and held until acknowledged. Both ends of each touched
       crossing reset together and neither leaves until both have entered. Handshakes are four-phase. The
       ``hclk`` side resends the configuration. Resets last at least 15 ns. Leaving test mode needs all three
       resets.
     - ``+test=reset`` (each domain alone in mid-traffic, an access in the first cycle after each reset, and a
       bit-exact next frame)
   * - R4
     - With a two-flop synchronizer on ``hresetn``, a write in the first ``hclk`` cycle after reset is completed
       with OKAY while the registers are still in reset, so it is lost.
     - serious
     - The ``hclk`` domain uses ``hresetn`` directly as its synchronous reset, and it is timed as an AHB-Lite
       input. Other domains take it through synchronizers.
     - ``+test=reset`` (write and read back in the first ``hclk`` cycle after ``hresetn`` rises)
   * - R5
     - The link has no back-pressure. At the full link rate the buffers fill within five lines; at the fastest
       lossless rate the figure measures only the bench's own feed, and one idle engine cycle per line gives
       3.198.
     - serious
     - The workload sends lines 1% faster than the engines' line time for a bounded number of lines, with
       ``ready`` high. The figure is measured from line start to line start at both ports. An overflow flag fails
       the run.
     - ``+test=workload`` and its ``FIGURE gpix_per_s``, held to the locked goal of 3.2
   * - R6
     - Rails on M1 and M2 run the same way as M8, so a row that no M8 strap covers hangs on M9 stacks alone. At the
       50 um feed pitch the rails lose 13 mV and a single-cut stack 6 mV more, 19 mV against 18.9 mV.
     - serious
     - Every M9 strap drops a stack onto each rail of its net that it crosses, with the stacks' M7 pads off the
       reserved tracks. M8 and M9 straps at 10 um or less for each net, about 2 um wide; built at 3.2 um wide
       and 9.984 um for each net, since 1.6 um left VSS at 3.43%.
     - sign-off ``ir`` at the slow corner with the bump model as sources (``runs/whole_signoff.rst``); the
       floorplan check for stacks on reserved M7 tracks
   * - R7
     - Two overflow events within one ``hclk`` period flip a toggle twice, so ``hclk`` sees none and ``irq`` stays
       low during data loss.
     - minor
     - Events are held in their own domain until ``hclk`` has taken them, so none is lost between two ``hclk``
       edges. The present scheme is the one of R19.
     - ``+test=regs`` (back-to-back events, a clear that meets a new event)
   * - R8
     - A budget on ``lnk_*`` would ask an input delay of 2.2 ns of ``lnk_rst_n``, which an asynchronous input
       bounded at 1.25 ns cannot have.
     - minor
     - The locked budget names ``lnk_sym`` only. ``lnk_rst_n`` and ``core_rst_n`` stay asynchronous with
       synchronizers.
     - sign-off ``sdc`` and ``constrained``
   * - R9
     - With 8000 cells per engine and 10,000 for the rest, a rule that picks the count nearest 50,000 cells picks
       five engines, and the fifth has no slice.
     - minor
     - ``NUM_ENGINES`` is fixed at 4 by the function. The first synthesis corrects the planned cell count only.
     - the first synthesis record in ``runs/``
   * - R10
     - Engines wait for bits, so their lags depend on the picture. With a flat slice beside a busy one the reorder
       buffer holds 2036 to 2350 of 2560 pixels when a line ends, and ``ready`` can stay low only 105 to 262 cycles.
     - minor
     - The plan derives the margin from the worst stagger, and the interface document states a ``ready``-low
       budget of 100 core cycles per line.
     - ``+test=flatbusy`` (flat slice beside a busy one, ``ready`` low for the stated budget, no loss)
   * - R11
     - A write to CTRL followed at once by a read of CTRL returns the old value, because the read data is sampled
       before the register takes the write. A W1C followed by a status read loses the clear the same way.
     - minor
     - A read of the register written in the previous data phase forwards ``hwdata``, and the interface document
       states it.
     - ``+test=regs`` (back-to-back write and read of every writable register and of the W1C status)
   * - R12
     - Vertical blanking starts right after the last active line's bytes, while the FIFO and the engines still
       hold that line. A frame end that discards at once cuts the last lines of every frame.
     - serious
     - Frame end first drains the frame's own data, and ends when every line has been sent or after 16,384 core
       cycles, whichever is first. The FIFO is then discarded and the handshake closed within 160 cycles, and a
       started packet is completed with zeros at the port's own pace. The next frame start must come 17,000
       cycles after the frame end. A link reset during the drain loses the FIFO's words, which the interface
       states.
     - every run that compares whole frames, and ``+test=stream +case=parity,truncated`` for the time-out path.
       A second reading of the plan found the same case again (a 7 bpp frame whose engine 3 has not begun its
       last line when the frame end comes). In ``+test=workload`` the frame end comes one link word after the
       last byte, and port 1 still sends the whole frame 4.3 us later with no event raised
   * - R13
     - The first synthesis gave 168,858 cells (33,571 in each engine) against the planned 50,000 and the sign-off
       ceiling of 150,000. 37,000 of them are hold multiplexers in front of enabled flops. The 310 x 194 um core
       was 72.5% full before taps and scan.
     - serious
     - Synthesis turns every register enable of 24 bits or more into an ICG cell, and the scan step ties the test
       enable of those gates to ``scan_en``. The core grows to 400 x 250 um (still 1.6:1), to be fixed from the
       first routed cell area. ``NUM_ENGINES`` stays 4.
     - sign-off ``size``; the synthesis records in ``runs/``; the floorplan check of utilization
   * - R14
     - The RTL holds 27,999 flops on ``core_clk`` (30,450 in all), so 12 chains of at most 1,000 flops cannot
       hold them.
     - serious
     - Chains of at most 2,500 flops, balanced within each clock domain, with the split of 12, 3 and 1 kept. A core
       chain holds 2,334 flops and takes 24 us to shift at 100 MHz. A second look counted 31,700 flops on
       ``core_clk`` and asked for 13 core chains, but that count held every domain's flops. The split is fixed
       before the base revision, because the north pins keep their order in the shortened outline.
     - the floorplan check of chains (length and balance); the scan shift simulation through every chain
   * - R15
     - With synthesis clock gating, scan flops and taps the standard cells take about 21,400 um2, so the 400 x 250
       um core lands near 42% utilization. The plan's 50% and the shortened outline's strip, which is derived from
       it, would both be wrong.
     - minor
     - The 400 x 250 um core is a working outline only. The base outline is fixed at 50% from the first routed
       cell area, and the strip from the base's measured utilization. The first routed pass gave 24,037 um2 of
       cells, so the base core is 376 x 235 um.
     - the floorplan check of utilization on the first routed base and on the shortened outline
   * - R16
     - After ``hresetn``, ``CTRL`` is 0, so the link ignores the stream and every PPS is refused, while the
       interface promised that the next frame with a good PPS decodes exactly after any reset.
     - minor
     - The interface states that after ``hresetn`` the promise holds from the first frame boundary after software
       writes ``CTRL`` again.
     - ``+test=bus_reset`` (rewrites ``CTRL`` in the first cycle after ``hresetn`` and checks the next frame)
   * - R17
     - The DSI ports run in video mode, where a panel counts sync and back-porch lines, each opened by a sync
       packet, between Vsync Start and the first pixel line. The core sent Vsync Start only where a frame began,
       about one line time before the pixels, and then nothing for about 600 line times. A panel set for 8
       back-porch lines loses or misplaces the top of the picture.
     - serious
     - A ``DSI_TIMING`` register gives the line period in core cycles and the front porch in lines. After a
       frame's last packet each port sends one Hsync Start per line period, the Vsync Start after the front
       porch, and Hsync Starts until the next frame's first line, which goes in a line slot. Software sets the
       front porch so that the panel's back porch follows from the link's blanking. A line period of 0 keeps the
       old packets.
     - ``+test=stream`` runs with ``+case=...,blanking`` at line periods of 1975, 1200 (random ``ready``) and
       5200 (Vsync Start at the frame start), which check the porch count and every slot to the cycle; the unit
       testbench ``dsi_blanking_tb``
   * - R18
     - DisplayPort scrambles data before 8b/10b, and the plan had no unit descramble it. With scrambled symbols
       from the PHY every byte is wrong, the PPS parity check fails and no frame ever starts, while the project's
       own unscrambled streams pass every test. Every 512th blanking start also comes as SR, which the receiver
       did not accept.
     - serious
     - The PHY delivers scrambled symbols. Each lane is descrambled ahead of deskew with the DisplayPort 1.x
       LFSR, which SR re-seeds, and SR counts as a line start. The receiver ignores the stream until every lane
       has seen an SR. Every case is scrambled and starts with SR.
     - every bench run (scrambled cases), ``tu86`` with SR every 3 lines and lane skew; the model's self test
       and the unit testbench ``lane_descrambler_tb`` with the published check value; the alignment gate in the
       bench
   * - R19
     - The sticky flag sat in the source domain and a clear from ``hclk`` took two to three source cycles to
       reach it. An error 5 ns after a completed clear found the flag set, changed nothing, and was then erased,
       so an event after the clear was never reported.
     - minor
     - ``IRQ_STATUS`` is held on ``hclk``, where a clear acts at once and an event in the same cycle wins. Each
       domain keeps pending bits and moves them by a four-phase request with the bits held. An event after the
       clear's data phase sets the bit again within 12 ``hclk`` cycles and 9 of its own clock.
     - ``+test=events`` (clears timed 1 to 16 cycles before the next event, and core and link resets that must
       leave ``IRQ_STATUS`` alone); the unit testbench ``event_transfer_tb``
