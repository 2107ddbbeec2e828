"""Writes the testbench cases under tests/cases/: link words in, expected DSI words out."""
import argparse
import contextlib
import hashlib
import shutil
from dataclasses import dataclass, field
from pathlib import Path

import numpy as np

from model import bridge, dp_link, dsi
from model import dsc_codec as codec

ORIGIN = "made by model/make_cases.py"
WIDTH = 7680
READY_LOW_BUDGET = 100
LONG_PACKET_WORDS = 1441

# A port's Hsync Start goes this many words before the line's first pixels.
LINE_HEAD_WORDS = 2

# The model's port timing is an estimate, so a frame must start one line period or this many cycles, whichever is
# less, after the latest Vsync Start that the model allows.
VSYNC_LEAD_MARGIN = 1024

# PPS packet bit flipped after its parity was computed
FLIPPED_BIT = 8 * (5 + 5 * 3 + 1) + 2

# header of a secondary data packet that is not a PPS, and the symbol times of a packet from SS to SE
OTHER_SDP_HEADER = bytes([0x00, 0x20, 0x7F, 0x00])
PACKET_SYMBOLS = dp_link.SDP_BYTES // dp_link.LANES + 2
SHORT_PACKET_SYMBOLS = len(dp_link.SDP_HEADER) // dp_link.LANES + 2

# PPS format fields, each with a value that the bridge refuses while every other field is good
UNSUPPORTED_FORMATS = (("vbr_enable", 1), ("simple_422", 1), ("native_422", 1), ("native_420", 1), ("convert_rgb", 0),
                       ("dsc_version_minor", 1))

# The event table has no bit of its own for a decode error, so we expect it on rate_buffer_error.
DECODE_ERROR_EVENT = "rate_buffer_error"


# pictures, lines x 7680 x (R, G, B)

def texture(height, seed):
    rng = np.random.default_rng(seed)
    y, x = np.mgrid[0:height, 0:WIDTH]
    red = (x * 255 // (WIDTH - 1) + 17 * y) % 256
    green = 128 + 100 * np.sin(x / 97.0 + y / 3.0)
    blue = (x // 64 % 2) * 160 + rng.integers(0, 24, (height, WIDTH))
    return np.clip(np.stack([red, green, blue], axis=-1), 0, 255).astype(np.uint8)


def noise(height, seed):
    return np.random.default_rng(seed).integers(0, 256, (height, WIDTH, 3), dtype=np.uint8)


def flat(height, color):
    return np.broadcast_to(np.array(color, dtype=np.uint8), (height, WIDTH, 3)).copy()


def columns(*parts):
    """Joins four slice-wide pictures side by side."""
    width = WIDTH // 4
    return np.concatenate([part[:, index * width:(index + 1) * width] for index, part in enumerate(parts)], axis=1)


# case description

@dataclass
class FrameSpec:
    pps: bytes
    picture: np.ndarray | None
    outcome: str = "decoded"
    send_pps: bool = True
    pps_flip_bit: int | None = None
    cut_bytes: int = 0
    vblank: int = 3
    pps_line: int = 1
    seed: int = 0
    bad_pps_line: int | None = None
    start_held: bool = False
    invalid_history: tuple | None = None
    decode_errors: int = 0
    pps_symbol: int | None = None
    next_packet: tuple | None = None
    short_packet: tuple | None = None
    end_slot: int | None = None
    first_blank: int | None = None

    def events(self):
        """Events raised by this frame's blanking and start, and by its decode errors."""
        found = set()
        if self.pps_flip_bit is not None or self.bad_pps_line is not None or self.short_packet is not None:
            found.add("pps_parity_error")
        if self.start_held:
            found.add("frame_start_dropped")
        elif self.outcome == "refused":
            found.add("pps_refused")
        elif self.outcome == "mismatch":
            found.add("frame_mismatch")
        if self.decode_errors:
            found.add(DECODE_ERROR_EVENT)
        return found


@dataclass
class Case:
    name: str
    note: str
    framing: dp_link.Framing
    frames: list
    tail: int = 3
    vc: tuple = (0, 0)
    events: set = field(default_factory=set)
    events_allowed: set = field(default_factory=set)
    workload: bool = False
    ready_low: bool = False
    hold_after: int | None = None
    dsi_line_period: int = 0
    dsi_front_porch: int = 0
    line_pace: bool = False
    slot_wait: bool = False


@contextlib.contextmanager
def invalid_history_group(line):
    """Makes the encoder send one history group whose last index selects an invalid entry.

    The group is the first one in the given slice line that starts with exactly 18 valid entries. Its first two
    pixels repeat entries, so the list keeps 18 entries, and the third pixel asks for index 19 (entry 18).
    """
    normal = codec.encode_group
    state = dict(line=-1, done=False)

    def forced(original, current, context, history, x0, qlevels, adjusted, flat_text, vector, starved=False):
        if x0 == 0 and not starved:
            state["line"] += 1
        if starved or state["done"] or state["line"] != line or len(history.entries) != 18 or not history.before:
            return normal(original, current, context, history, x0, qlevels, adjusted, flat_text, vector, starved)
        state["done"] = True
        above = context.above_pixels(x0) if context.above is not None else None
        trial = history.copy()
        pixels = []
        for index, want_valid in ((1, True), (0, True), (19, False)):
            pixel, valid = trial.lookup(index, above)
            assert valid == want_valid, f"index {index} at x {x0 + len(pixels)}"
            trial.update(pixel)
            pixels.append(pixel)
        for i, pixel in enumerate(pixels):
            for c in range(3):
                current[c][x0 + i] = pixel[c]
        escape = codec.DEPTH[0] - qlevels[0] - adjusted[0] + 1
        units = [flat_text + "1" * escape + format(1, "05b"), format(0, "05b"), format(19, "05b")]
        return units, None, pixels, [False] * 3

    codec.encode_group = forced
    try:
        yield state
    finally:
        codec.encode_group = normal


def line_packets(spec, index, framing):
    """(SS symbol time, body) of the packets in line index of a frame, counting its blanking lines and then its
    first active line. next_packet is (fill symbol times, body) of a packet right behind the PPS packet.
    short_packet is (fill symbol times, lnk_sym slot) of a PPS packet of header bytes alone, which goes between
    the two."""
    if index == spec.bad_pps_line:
        return ((framing.sdp_start, dp_link.sdp_packet(spec.pps, FLIPPED_BIT)),)
    if not spec.send_pps or index != spec.pps_line:
        return ()
    start = framing.sdp_start if spec.pps_symbol is None else spec.pps_symbol
    packets = [(start, dp_link.sdp_packet(spec.pps, spec.pps_flip_bit))]
    follow = start + PACKET_SYMBOLS
    if spec.short_packet is not None:
        follow += spec.short_packet[0]
        packets.append((follow, dp_link.SDP_HEADER))
        follow += SHORT_PACKET_SYMBOLS
    if spec.next_packet is not None:
        gap, body = spec.next_packet
        packets.append((follow + gap, body))
    return tuple(packets)


def frame_chunks(spec):
    fields = codec.parse_pps(spec.pps)

    # a refused frame is discarded, so random bytes do
    if spec.picture is None:
        rng = np.random.default_rng(spec.seed)
        return [[rng.integers(0, 256, fields["chunk_size"], dtype=np.uint8).tobytes() for _ in range(4)]
                for _ in range(fields["pic_height"])]
    chunks = codec.encode_frame(spec.picture, spec.pps)
    if spec.invalid_history is None:
        return chunks

    # one slice coded again with the faulty group
    column, line = spec.invalid_history
    height = fields["slice_height"]
    top = line - line % height
    block = spec.picture[top:top + height, column * codec.SLICE_WIDTH:(column + 1) * codec.SLICE_WIDTH]
    with invalid_history_group(line - top) as state:
        slice_chunks = codec.encode_slice(block, fields)
    assert state["done"], "no group starts with 18 history entries"
    for y, chunk in enumerate(slice_chunks):
        chunks[top + y][column] = chunk
    return chunks


def decode_errors(chunks, pps):
    fields = codec.parse_pps(pps)
    height = fields["slice_height"]
    errors = 0
    for top in range(0, fields["pic_height"], height):
        for column in range(4):
            errors += codec.decode_slice_detail([chunks[top + y][column] for y in range(height)], fields)[2]
    return errors


def build(case):
    """Returns (link words, expected port words, link word span of each frame's active lines)."""
    lines = []
    pictures = []
    spans = []
    for spec in case.frames:
        chunks = frame_chunks(spec)
        spec.decode_errors = decode_errors(chunks, spec.pps) if spec.invalid_history else 0
        for index in range(spec.vblank):
            lines.append(dp_link.Line(vblank=True, packets=line_packets(spec, index, case.framing)))
        first = len(lines)
        for index, line_chunks in enumerate(chunks):
            data = b"".join(line_chunks)
            length = None
            if spec.cut_bytes and index == len(chunks) - 1:
                data = data[:-spec.cut_bytes]
                length = case.framing.cut_length(len(data))
            line = dp_link.Line(vblank=False, data=data, length=length)
            if index == 0:
                line.packets = line_packets(spec, spec.vblank, case.framing)
                line.blank = spec.first_blank
            lines.append(line)
        spans.append((first, len(lines)))

        # expected ports, straight from the decoder. A held frame's start is dropped at the link, and its PPS is
        # one the core would refuse, so that the model sends nothing for it either.
        accepted, _ = codec.pps_supported(spec.pps)
        if (spec.outcome == "refused" or spec.start_held) == accepted:
            raise ValueError(f"{case.name}: PPS acceptance does not match outcome {spec.outcome}")
        if spec.outcome == "decoded":
            pictures.append(np.asarray(codec.decode_frame(chunks, spec.pps), dtype=np.uint8))
    lines += [dp_link.Line(vblank=True) for _ in range(case.tail)]
    expected = tuple(dsi.port_words([picture[:, port * bridge.PORT_PIXELS:(port + 1) * bridge.PORT_PIXELS]
                                     for picture in pictures], case.vc[port], case.dsi_line_period,
                                    case.dsi_front_porch) for port in range(2))

    # line starts in symbol times, then in link words
    starts = np.cumsum([case.framing.lead_in] + [line.length or case.framing.line_symbols for line in lines])
    words = dp_link.frame_stream(case.framing, lines)
    checks = (("short PPS packets' SS", dp_link.SDP_HEADER, {0: dp_link.SS, 2: dp_link.SE, 3: dp_link.SS}, 0,
               [spec.short_packet[1] for spec in case.frames if spec.short_packet is not None]),
              ("PPS packets' SE before a one-symbol packet", OTHER_SDP_HEADER,
               {-PACKET_SYMBOLS: dp_link.SS, -1: dp_link.SE, 0: dp_link.SS, 2: dp_link.SE}, -1,
               [spec.end_slot for spec in case.frames if spec.end_slot is not None]))
    for what, body, codes, anchor, wanted in checks:
        slots = packet_slots(case, lines, starts, words, body, codes, anchor)
        assert slots == wanted, f"{case.name}: {what} in lnk_sym slots {slots}, wanted {wanted}"
    starts //= dp_link.SYMBOLS_PER_CLOCK
    spans = [(int(starts[first]), int(starts[end])) for first, end in spans]
    return words, expected, spans


def packet_slots(case, lines, starts, words, body, codes, anchor=0):
    """Slot in its lnk_sym word of the symbol anchor symbol times after the SS of every packet that carries body,
    read back from the words. The control codes at the offsets in codes, counted from the same SS, and the
    descrambled bytes of the packet must be as given."""
    if not any(packet == body for line in lines for _, packet in line.packets):
        return []
    if any(case.framing.skew):
        raise ValueError(f"{case.name}: a packet's slot needs lane skew 0")
    symbols = dp_link.words_to_symbols(words)
    plain = dp_link.descramble(symbols)
    slots = []
    for line, start in zip(lines, starts):
        for time, packet in line.packets:
            if packet != body:
                continue
            position = int(start) + time
            for offset, code in codes.items():
                assert (symbols[position + offset] == code).all(), \
                    f"{case.name}: symbol {position + offset} is not {code:#x}, {offset} from the SS at {position}"
            read = plain[position + 1:position + 1 + len(body) // dp_link.LANES].astype(np.uint8).tobytes()
            assert read == body, f"{case.name}: packet at symbol {position} carries {read.hex()}"
            slots.append((position + anchor) % dp_link.SYMBOLS_PER_CLOCK)
    return slots


def core_cycles(link_clocks):
    return int(np.ceil(link_clocks * bridge.CORE_MHZ / bridge.LINK_MHZ))


def dsi_line_period(link_period):
    return round(link_period * bridge.CORE_MHZ / bridge.LINK_MHZ)


def vsync_lead(case, frames, models):
    """Smallest gap in core cycles from the latest Vsync Start that the model allows to the next frame's start.

    A frame's last long packet takes at least 1441 cycles from its Hsync Start, so the first blanking slot comes
    at most line_period - 1441 cycles after the last pixel. The Vsync Start follows front_porch slots later.
    """
    period = case.dsi_line_period
    gaps = []
    for frame, following, model in zip(frames, frames[1:], models):
        vsync = model["end"] + max(0, period - LONG_PACKET_WORDS) + case.dsi_front_porch * period
        start = core_cycles(following.lines[0].be_time // dp_link.SYMBOLS_PER_CLOCK)
        gaps.append(start - vsync)
    return min(gaps)


def line_cycles_max(frame):
    """Widest spacing of an engine's line starts in the codec's rate model, plus one cycle for the phase of the link
    words against the core clock."""
    fields = codec.parse_pps(frame.pps)
    chunk_size = fields["chunk_size"]
    height = fields["slice_height"]
    widest = codec.LINE_CYCLES
    for column in range(4):
        chunks = [bytes(line.data[column * chunk_size:(column + 1) * chunk_size]) for line in frame.lines]
        result = codec.rate_buffer(chunks, frame.pps)
        assert result["stall_cycles"] == 0, f"slice column {column} waits for bits in the rate model"
        starts = result["starts"]
        for start, following in zip(starts, starts[1:]):
            widest = max(widest, following - start - (height - 1) * codec.LINE_CYCLES)
    return widest + 1


def first_line_waits(case, decoded, models):
    """Each port's wait for the first line of every frame after the first, by the slot rule with its limit and
    without it, and the model's FIFO with each wait."""
    rows = []
    for frame, following, model in zip(decoded, decoded[1:], models):
        start = core_cycles(following.lines[0].be_time // dp_link.SYMBOLS_PER_CLOCK)
        limited, unlimited = [], []
        for port in range(2):
            timing = (model["port_line_start"][port][-1] - LINE_HEAD_WORDS, model["port_line_end"][port][-1],
                      case.dsi_line_period, case.dsi_front_porch, start)
            limited.append(dsi.sync_schedule(*timing)[-1][0])
            unlimited.append(dsi.sync_schedule(*timing, wait=None)[-1][0])
        held = bridge.buffer_model(following, first_line=limited)
        assert not held["fifo_overflow"], f"{case.name}: FIFO overflow with the first line's wait limited"
        late = bridge.buffer_model(following, first_line=unlimited)
        assert late["fifo_overflow"], f"{case.name}: the first line's slot comes too early to fill the FIFO"
        rows.append(("model_first_line_wait_cycles", " ".join(str(cycle - start) for cycle in limited)))
        rows.append(("model_slot_wait_cycles", " ".join(str(cycle - start) for cycle in unlimited)))
        rows.append(("model_fifo_peak_words_at_slot", late["fifo_peak_words"]))
    return rows


def largest_ready_low(frame, after_pixels):
    """Longest dsi0 ready-low after that many pixels that the model survives without a FIFO overflow."""
    low, high = 0, 20000
    while high - low > 8:
        middle = (low + high) // 2
        if bridge.buffer_model(frame, ready_low=(after_pixels, middle))["fifo_overflow"]:
            high = middle
        else:
            low = middle
    return low, high


def summary(case, words, expected, spans):
    frames, events, ports, lines = bridge.run(words, case.vc, case.dsi_line_period, case.dsi_front_porch)
    assert ports[0] == expected[0] and ports[1] == expected[1], f"{case.name}: model mismatch"
    outcomes = [frame.outcome for frame in frames]
    wanted = ["refused" if spec.start_held else spec.outcome for spec in case.frames
              if spec.outcome != "dropped" or spec.start_held]
    assert outcomes == wanted, f"{case.name}: frames {outcomes}, wanted {wanted}"

    # the bridge model knows neither held starts nor decode errors
    frame_events = [spec.events() for spec in case.frames]
    if any(spec.start_held for spec in case.frames):
        events.add("frame_start_dropped")
        if not any(spec.outcome == "refused" for spec in case.frames):
            events.discard("pps_refused")
    if any(spec.decode_errors for spec in case.frames):
        events.add(DECODE_ERROR_EVENT)
    assert case.events == events == set().union(*frame_events), f"{case.name}: events {events}"

    rows = [("case", case.name), ("made_by", "model/make_cases.py"), ("codec", "model/dsc_codec.py"),
            ("note", case.note), ("link_words", len(words)),
            ("core_cycles", core_cycles(len(words)) + 4000),
            ("line_period_link_clocks", case.framing.period), ("tu_data_symbols", case.framing.tu_data),
            ("lane_skew", " ".join(str(value) for value in case.framing.skew)),
            ("sr_interval_lines", case.framing.sr_interval),
            ("frames", len(case.frames)), ("frames_decoded", outcomes.count("decoded")),
            ("frames_refused", outcomes.count("refused")), ("vc0", case.vc[0]), ("vc1", case.vc[1]),
            ("dsi0_words", len(expected[0])), ("dsi1_words", len(expected[1])),
            ("ready_low_budget", READY_LOW_BUDGET)]
    for number, spec in enumerate(case.frames):
        fields = codec.parse_pps(spec.pps)
        rows.append((f"frame{number}", f"{spec.outcome} lines {fields['pic_height']} "
                     f"slice_height {fields['slice_height']} bits_per_pixel {fields['bits_per_pixel']} "
                     f"chunk_size {fields['chunk_size']} active_link_words {spans[number][0]} {spans[number][1]}"))
        rows.append((f"frame{number}_events", " ".join(sorted(frame_events[number])) or "none"))
    skipped = [str(number) for number, spec in enumerate(case.frames) if spec.outcome == "mismatch"]
    rows.append(("uncompared_frames", " ".join(skipped) or "none"))
    rows.append(("events", " ".join(sorted(case.events)) or "none"))
    rows.append(("events_allowed", " ".join(sorted(case.events_allowed)) or "none"))
    if case.hold_after is not None:
        rows.append(("ready_hold_after_frame", case.hold_after))
    if case.dsi_line_period:
        rows.append(("dsi_line_period", case.dsi_line_period))
        rows.append(("dsi_front_porch", case.dsi_front_porch))

    # buffer peaks of the decoded frames
    decoded = [frame for frame in frames if frame.outcome == "decoded"]
    models = [bridge.buffer_model(frame) for frame in decoded]
    if models:
        rows.append(("fifo_peak_words", max(model["fifo_peak_words"] for model in models)))
        rows.append(("rate_buffer_peak_bytes", max(max(model["rate_buffer_peak_bytes"]) for model in models)))
        rows.append(("reorder_peak_pixels", max(max(model["reorder_peak_pixels"]) for model in models)))
        assert not any(model["fifo_overflow"] for model in models), f"{case.name}: FIFO overflow in the model"

        # frame end reaches the core before the last line is out
        rows.append(("model_last_pixel_after_frame_end",
                     max(model["end"] - model["frame_end"] for model in models)))
    if case.dsi_line_period:
        # the next frame must start well after its Vsync Start, or the expected packets depend on timing
        assert outcomes == ["decoded"] * len(outcomes), f"{case.name}: blanking needs decoded frames only"
        lead = vsync_lead(case, decoded, models)
        assert lead >= min(case.dsi_line_period, VSYNC_LEAD_MARGIN), \
            f"{case.name}: frame starts {lead} cycles after its Vsync Start"
        rows.append(("model_vsync_lead_cycles", lead))
    if case.line_pace:
        rows.append(("port_line_cycles_max", max(line_cycles_max(frame) for frame in decoded)))
    if case.slot_wait:
        rows += first_line_waits(case, decoded, models)
    if case.workload:
        model = models[0]
        starts = model["line_start"][0]
        rows.append(("engine_line_cycles", " ".join(str(b - a) for a, b in zip(starts, starts[1:]))))
    if case.ready_low:
        # first slice of line 0 sent: the reorder buffer holds the second one
        pixels = codec.SLICE_WIDTH
        after_words = 2 + (4 + 3 * pixels) // 8
        no_loss, overflow = largest_ready_low(decoded[0], pixels)
        rows.append(("ready_low_after_dsi0_words", after_words))
        rows.append(("model_ready_low_no_loss", no_loss))
        rows.append(("model_ready_low_overflow", overflow))
    return rows


def cases():
    make = codec.make_pps
    framing = dp_link.Framing(period=500)
    workload_period = 481
    workload_framing = dp_link.Framing(period=workload_period, blank_symbols=8,
                                       tu_data=dp_link.fill_for(6720, workload_period, 8))
    rc_accepted, rc_over = codec.largest_accepted(slice_height=8, pic_height=8)
    delays = {name: codec.parse_pps(rc_over)[name] for name in ("initial_xmit_delay", "initial_dec_delay")}
    rc_refused = make(slice_height=2, pic_height=2, **delays)
    refused_line = make(slice_height=1, pic_height=1, bits_per_component=10)
    reseed_interval = 3
    blanking_lines = 6
    front_porch = 2
    line_pps = make(slice_height=1, pic_height=1)
    other_packet = dp_link.sdp_packet(make(slice_height=1, pic_height=1, bits_per_pixel=96), header=OTHER_SDP_HEADER)

    # The formula's initial_scale_value does not fit its 6 bits this close to rc_model_size, and the engine does not
    # use it.
    short_delay = make(bits_per_pixel=96, slice_height=1, pic_height=3, initial_offset=8150, first_line_bpg_offset=0,
                       initial_dec_delay=13, slice_bpg_offset=100, initial_scale_value=32)
    return [
        Case("basic", "one frame of one 2-line slice, no fill, no skew", framing,
             [FrameSpec(make(slice_height=2, pic_height=2), texture(2, 1))]),
        Case("tu86", "two 2-line slices in transfer units of 55 data symbols (86% of the link), lane skew 8 0 5 2, "
             "each line's last transfer unit cut by BS inside its fill, and SR in place of BS every "
             f"{reseed_interval} lines instead of every {dp_link.SR_INTERVAL} (shortened for the test) so that "
             "the descramblers re-seed at the frame's first line and inside the frame",
             dp_link.Framing(period=500, tu_data=55, skew=(8, 0, 5, 2), blank_symbols=20,
                             sr_interval=reseed_interval),
             [FrameSpec(make(slice_height=2, pic_height=4), texture(4, 2))]),
        Case("workload", f"two 8-line slices, lines every {workload_period} link clocks (1% faster than 1920 core "
             "cycles), dsi ready high", workload_framing,
             [FrameSpec(make(slice_height=8, pic_height=16), texture(16, 3))], workload=True),
        Case("flatbusy", "busy slices 0 and 3 beside flat slices 1 and 2, one 4-line slice", framing,
             [FrameSpec(make(slice_height=4, pic_height=4),
                        columns(noise(4, 4), flat(4, (40, 80, 120)), flat(4, (200, 30, 60)), noise(4, 5)))],
             ready_low=True),
        Case("ppschange", "a 2-line frame at 7 bpp, then a 3-line frame at 6 bpp, virtual channels 1 and 2", framing,
             [FrameSpec(make(slice_height=2, pic_height=2), texture(2, 6)),
              FrameSpec(make(slice_height=3, pic_height=3, bits_per_pixel=96), texture(3, 7))], vc=(1, 2)),
        Case("refused", "a frame at 10 bits per component (refused, data discarded), then a good frame", framing,
             [FrameSpec(make(slice_height=2, pic_height=2, bits_per_component=10), None, "refused", seed=8),
              FrameSpec(make(slice_height=2, pic_height=2), texture(2, 9))], events={"pps_refused"}),
        Case("formats", "one-line frames whose PPS differs from a good one in one format field that the bridge does "
             "not take: " + ", ".join(f"{name} {value}" for name, value in UNSUPPORTED_FORMATS) + " (each refused, "
             "data discarded), then a good frame", framing,
             [FrameSpec(make(slice_height=1, pic_height=1, **{name: value}), None, "refused", seed=120 + number)
              for number, (name, value) in enumerate(UNSUPPORTED_FORMATS)]
             + [FrameSpec(line_pps, texture(1, 130))], events={"pps_refused"}),
        Case("rclimit", f"an 8-line slice at the largest accepted rc_bits ({rc_bits(rc_accepted)}) whose rate model "
             f"fills and drains, then a 2-line frame just over it ({rc_bits(rc_refused)}, refused), lines every "
             "486 link clocks (1920 core cycles) with no fill", dp_link.Framing(period=486),
             [FrameSpec(rc_accepted, columns(*[np.tile(codec.full_then_empty(8, seed), (1, 4, 1))
                                               for seed in range(20, 24)])),
              FrameSpec(rc_refused, None, "refused", seed=11)], events={"pps_refused"}),
        Case("truncated", "a frame whose last line is 16 bytes short (engine 3's last chunk), then a good frame",
             framing,
             [FrameSpec(make(slice_height=2, pic_height=2), texture(2, 12), "mismatch", cut_bytes=16),
              FrameSpec(make(slice_height=2, pic_height=2), texture(2, 13), vblank=10)],
             events={"frame_mismatch"}, events_allowed={"rate_buffer_error", "dsi_abort"}),
        Case("overflow", "the flat-beside-busy frame, during which the bench holds port 0 not ready long enough to "
             "overflow the FIFO, then a basic frame after ten blanking lines that must decode exactly", framing,
             [FrameSpec(make(slice_height=4, pic_height=4),
                        columns(noise(4, 4), flat(4, (40, 80, 120)), flat(4, (200, 30, 60)), noise(4, 5))),
              FrameSpec(make(slice_height=2, pic_height=2), texture(2, 1), vblank=10)]),
        Case("parity", "a PPS with one flipped bit (frame dropped), a good frame, a frame with no PPS (dropped)",
             framing,
             [FrameSpec(make(slice_height=2, pic_height=2), texture(2, 14), "dropped", pps_flip_bit=FLIPPED_BIT),
              FrameSpec(make(slice_height=2, pic_height=2), texture(2, 15)),
              FrameSpec(make(slice_height=2, pic_height=2), texture(2, 16), "dropped", send_pps=False)],
             events={"pps_parity_error"}),
        Case("tall", "one 33-line frame of one slice, lines every 486 link clocks (1920 core cycles)",
             dp_link.Framing(period=486),
             [FrameSpec(make(slice_height=33, pic_height=33), texture(33, 17))]),
        Case("slicestart", "three 2-line slices of noise in each column, lines every 486 link clocks (1920 core "
             "cycles), so that every engine starts its next slice as soon as the last one ends",
             dp_link.Framing(period=486), [FrameSpec(make(slice_height=2, pic_height=6), noise(6, 24))]),
        Case("ppsgap", "one-line frames with two blanking lines, whose PPS packet at symbol time 8 is followed after "
             "0 to 7 fill symbols by a packet with header bytes 00 20 7F 00 (ignored), and then after 0 to 3 fill "
             "symbols by a second good PPS packet", framing,
             [FrameSpec(line_pps, texture(1, 50 + gap), vblank=2, next_packet=(gap, other_packet)) for gap in range(8)]
             + [FrameSpec(line_pps, texture(1, 58 + gap), vblank=2, next_packet=(gap, dp_link.sdp_packet(line_pps)))
                for gap in range(4)]),
        Case("ppsshort", "one-line frames with two blanking lines. In every other frame the good PPS packet at symbol "
             "time 8 is followed after 4 to 7 fill symbols by a PPS packet of the four header bytes alone (one symbol "
             "time, so it fails the length check and the frame is dropped), and at once by a packet with header bytes "
             "00 20 7F 00. The short packet's SS is in slot 1, 2, 3 and then 0 of its lnk_sym word, so in the last "
             "one the next packet's SS comes in the same link clock. Each such frame is followed by a good frame "
             "with its good PPS alone", framing,
             [spec for slot in (1, 2, 3, 0)
              for spec in (FrameSpec(line_pps, texture(1, 100 + slot), "dropped", vblank=2,
                                     short_packet=(4 + slot, slot), next_packet=(0, other_packet)),
                           FrameSpec(line_pps, texture(1, 104 + slot), vblank=2))],
             events={"pps_parity_error"}),
        Case("ppsend", "one-line frames with two blanking lines, whose good PPS packet ends with its SE in slot 0, 1, 2 "
             "and then 3 of its lnk_sym word and is followed at once by a packet of one symbol time with header bytes "
             "00 20 7F 00 (ignored), then by fill and BE. In the first frame the one-symbol packet's SS, header bytes "
             "and SE fill the rest of the link clock that holds the PPS packet's SE. Every frame must be decoded "
             "and raise no event", framing,
             [FrameSpec(line_pps, texture(1, 110 + slot), vblank=2, pps_symbol=framing.sdp_start + 1 + slot,
                        next_packet=(0, OTHER_SDP_HEADER), end_slot=slot) for slot in range(4)]),
        Case("ppslate", "one-line frames with two blanking lines, whose PPS packet ends 5 to 11 symbol times before "
             "the first active line's BE: right before the BS with that BE at symbol time 4 to 10, 2 to 4 symbol "
             "times before the BS with the BE at 4, and in the first active line's own fill 5 to 8 symbol times "
             "before its BE", framing,
             [FrameSpec(line_pps, texture(1, 70 + distance), vblank=2, pps_symbol=framing.line_symbols - PACKET_SYMBOLS,
                        first_blank=distance) for distance in range(5, 12)]
             + [FrameSpec(line_pps, texture(1, 80 + distance), vblank=2, first_blank=5,
                          pps_symbol=framing.line_symbols - (distance - 4) - (PACKET_SYMBOLS - 1))
                for distance in range(6, 9)]
             + [FrameSpec(line_pps, texture(1, 90 + distance), vblank=2, pps_line=2,
                          first_blank=framing.sdp_start + PACKET_SYMBOLS + distance) for distance in range(5, 9)]),
        Case("history", "a 2-line frame whose slice 1 line 1 has a history group that selects an invalid entry "
             "after two repeated pixels, with 18 entries in the list", framing,
             [FrameSpec(make(slice_height=2, pic_height=2), texture(2, 18), invalid_history=(1, 1))],
             events={DECODE_ERROR_EVENT}),
        Case("events", "three 1-line frames each with a bad PPS packet and then a refused one, a good frame, a frame "
             "whose start comes while the bench holds both ports after the good frame (start dropped), and a good "
             "frame", framing,
             [FrameSpec(refused_line, None, "refused", bad_pps_line=1, pps_line=2, seed=30 + number)
              for number in range(3)]
             + [FrameSpec(make(slice_height=2, pic_height=2), texture(2, 19)),
                FrameSpec(make(slice_height=2, pic_height=2, bits_per_component=10), None, "dropped", start_held=True,
                          seed=33),
                FrameSpec(make(slice_height=2, pic_height=2), texture(2, 20), vblank=5)],
             hold_after=3, events={"pps_parity_error", "pps_refused", "frame_start_dropped"}),
        Case("blanking", f"frames of 2, 1 and 2 lines with DSI line slots every {dsi_line_period(framing.period)} "
             f"core cycles (the link's {framing.period} link clocks) and a front porch of {front_porch} lines, and "
             f"{blanking_lines} blanking lines on the link before the second and third frames, so that each frame "
             "starts about two slots after its Vsync Start", framing,
             [FrameSpec(make(slice_height=2, pic_height=2), texture(2, 40)),
              FrameSpec(make(slice_height=1, pic_height=1), texture(1, 41), vblank=blanking_lines),
              FrameSpec(make(slice_height=2, pic_height=2), texture(2, 42), vblank=blanking_lines)],
             dsi_line_period=dsi_line_period(framing.period), dsi_front_porch=front_porch),
        Case("latestart", "three one-line slices at 6 bpp with initial_dec_delay 2189, the largest accepted, and lines "
             "every 486 link clocks (1920 core cycles) in transfer units of 64, so that each slice's first bytes "
             "arrive while the slice before still waits to start. The engines must run back to back, so the ports' "
             "long packets end at most port_line_cycles_max cycles apart, and no event is raised",
             dp_link.Framing(period=486),
             [FrameSpec(codec.largest_accepted(bits_per_pixel=96, slice_height=1, pic_height=3)[0], texture(3, 90))],
             line_pace=True),
        Case("ringread", "five 8-line slices of the ramp test picture at 8 bpp with the recommended PPS, lines every "
             "486 link clocks (1920 core cycles) in transfer units of 64. Over the frame each engine reads mux words "
             "from every part of its rate buffer, the words in the line buffer included, while chunk writes and "
             "line buffer accesses share that port. The rate model never waits for bits, so no event is raised",
             dp_link.Framing(period=486),
             [FrameSpec(make(bits_per_pixel=128, slice_height=8, pic_height=40), codec.test_pictures(40)["ramp"])],
             line_pace=True),
        Case("longslot", "a 2-line frame, then 10 blanking lines and a frame of one 4-line slice at 8 bpp, with DSI "
             "line slots every 6000 core cycles and a front porch of 1 line. The first frame's initial_dec_delay of "
             "1200 places the second frame's start right after the blanking Hsync Start that follows the Vsync "
             "Start, so the first line's slot is about 4800 cycles away on port 0 and 5600 on port 1 "
             "(model_slot_wait_cycles), and the model's FIFO overflows if it waits for it. The first line must go "
             "within 1024 cycles (FIRST_LINE_WAIT) of the port seeing the frame start, every long packet must be "
             "exact and no event is raised. The bench counts from the BS of the first active line and allows 128 "
             "more cycles for the link and the crossing. The number of blanking Hsync Starts before the first line "
             "is left free", dp_link.Framing(period=486),
             [FrameSpec(make(slice_height=2, pic_height=2, initial_dec_delay=1200), texture(2, 91)),
              FrameSpec(make(bits_per_pixel=128, slice_height=4, pic_height=4), texture(4, 92), vblank=10)],
             dsi_line_period=6000, dsi_front_porch=1, slot_wait=True),
        Case("shortdelay", "three one-line slices of noise at 6 bpp with initial_dec_delay 13, initial_offset 8150, "
             "first_line_bpg_offset 0 and slice_bpg_offset 100 (the formula gives 903), lines every 486 link clocks "
             "(1920 core cycles) in transfer units of 64. The low slice_bpg_offset starves groups and leaves 12 to 24 "
             "bytes of fill at the end of each slice, so an engine reads a slice's last bytes shortly before the next "
             "slice's first bytes arrive, and the next slice is due as the one before ends. The engines must run "
             "back to back, so the ports' long packets end at most port_line_cycles_max cycles apart, and no event is "
             "raised",
             dp_link.Framing(period=486), [FrameSpec(short_delay, noise(3, 96))], line_pace=True),
    ]


def rc_bits(pps):
    return codec.rc_bits(codec.parse_pps(pps))


def write_case(folder, case):
    words, expected, spans = build(case)
    folder.mkdir(parents=True, exist_ok=True)
    dp_link.write_hex(folder / "lnk_sym.hex", words, ORIGIN)
    for port in range(2):
        dsi.write_words(folder / f"dsi{port}.hex", expected[port], ORIGIN)
    rows = summary(case, words, expected, spans)
    with open(folder / "case.txt", "w") as out:
        for key, value in rows:
            out.write(f"{key} {value}\n")
    return rows


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--out", default="tests/cases")
    parser.add_argument("--only", nargs="*")
    args = parser.parse_args()
    out = Path(args.out)
    for case in cases():
        if args.only and case.name not in args.only:
            continue
        folder = out / case.name
        if folder.exists():
            shutil.rmtree(folder)
        rows = write_case(folder, case)
        digest = hashlib.sha256((folder / "lnk_sym.hex").read_bytes()).hexdigest()[:12]
        print(f"{case.name}: " + ", ".join(f"{k} {v}" for k, v in rows if k in
                                           ("link_words", "dsi0_words", "fifo_peak_words",
                                            "rate_buffer_peak_bytes")) + f", lnk_sym {digest}")


if __name__ == "__main__":
    main()
