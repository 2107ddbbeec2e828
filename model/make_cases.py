"""Writes the testbench cases under tests/cases/: link words in, expected DSI words out."""
import argparse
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


def frame_chunks(spec):
    fields = codec.parse_pps(spec.pps)

    # a refused frame is discarded, so random bytes do
    if spec.picture is None:
        rng = np.random.default_rng(spec.seed)
        return [[rng.integers(0, 256, fields["chunk_size"], dtype=np.uint8).tobytes() for _ in range(4)]
                for _ in range(fields["pic_height"])]
    return codec.encode_frame(spec.picture, spec.pps)


def build(case):
    """Returns (link words, expected port words, link word span of each frame's active lines)."""
    lines = []
    expected = ([], [])
    spans = []
    for spec in case.frames:
        chunks = frame_chunks(spec)
        for index in range(spec.vblank):
            sdp = None
            if spec.send_pps and index == spec.pps_line:
                sdp = dp_link.sdp_packet(spec.pps, spec.pps_flip_bit)
            lines.append(dp_link.Line(vblank=True, sdp=sdp))
        first = len(lines)
        for index, line_chunks in enumerate(chunks):
            data = b"".join(line_chunks)
            length = None
            if spec.cut_bytes and index == len(chunks) - 1:
                data = data[:-spec.cut_bytes]
                length = case.framing.cut_length(len(data))
            lines.append(dp_link.Line(vblank=False, data=data, length=length))
        spans.append((first, len(lines)))

        # expected ports, straight from the decoder
        accepted, _ = codec.pps_supported(spec.pps)
        if (spec.outcome == "refused") == accepted:
            raise ValueError(f"{case.name}: PPS acceptance does not match outcome {spec.outcome}")
        if spec.outcome == "decoded":
            picture = np.asarray(codec.decode_frame(chunks, spec.pps), dtype=np.uint8)
            for port in range(2):
                half = picture[:, port * bridge.PORT_PIXELS:(port + 1) * bridge.PORT_PIXELS]
                expected[port].extend(dsi.frame_words(half, case.vc[port]))
    lines += [dp_link.Line(vblank=True) for _ in range(case.tail)]

    # line starts in link words
    starts = np.cumsum([case.framing.lead_in] + [line.length or case.framing.line_symbols for line in lines])
    starts //= dp_link.SYMBOLS_PER_CLOCK
    spans = [(int(starts[first]), int(starts[end])) for first, end in spans]
    return dp_link.frame_stream(case.framing, lines), expected, spans


def core_cycles(link_clocks):
    return int(np.ceil(link_clocks * bridge.CORE_MHZ / bridge.LINK_MHZ))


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
    frames, events, ports, lines = bridge.run(words, case.vc)
    assert ports[0] == expected[0] and ports[1] == expected[1], f"{case.name}: model mismatch"
    outcomes = [frame.outcome for frame in frames]
    wanted = [spec.outcome for spec in case.frames if spec.outcome != "dropped"]
    assert outcomes == wanted, f"{case.name}: frames {outcomes}, wanted {wanted}"
    assert case.events == events, f"{case.name}: events {events}"

    rows = [("case", case.name), ("made_by", "model/make_cases.py"), ("codec", "model/dsc_codec.py"),
            ("note", case.note), ("link_words", len(words)),
            ("core_cycles", core_cycles(len(words)) + 4000),
            ("line_period_link_clocks", case.framing.period), ("tu_data_symbols", case.framing.tu_data),
            ("lane_skew", " ".join(str(value) for value in case.framing.skew)),
            ("frames", len(case.frames)), ("frames_decoded", outcomes.count("decoded")),
            ("frames_refused", outcomes.count("refused")), ("vc0", case.vc[0]), ("vc1", case.vc[1]),
            ("dsi0_words", len(expected[0])), ("dsi1_words", len(expected[1])),
            ("ready_low_budget", READY_LOW_BUDGET)]
    for number, spec in enumerate(case.frames):
        fields = codec.parse_pps(spec.pps)
        rows.append((f"frame{number}", f"{spec.outcome} lines {fields['pic_height']} "
                     f"slice_height {fields['slice_height']} bits_per_pixel {fields['bits_per_pixel']} "
                     f"chunk_size {fields['chunk_size']} active_link_words {spans[number][0]} {spans[number][1]}"))
    skipped = [str(number) for number, spec in enumerate(case.frames) if spec.outcome == "mismatch"]
    rows.append(("uncompared_frames", " ".join(skipped) or "none"))
    rows.append(("events", " ".join(sorted(case.events)) or "none"))
    rows.append(("events_allowed", " ".join(sorted(case.events_allowed)) or "none"))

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
    flip = 8 * (5 + 5 * 3 + 1) + 2
    return [
        Case("basic", "one frame of one 2-line slice, no fill, no skew", framing,
             [FrameSpec(make(slice_height=2, pic_height=2), texture(2, 1))]),
        Case("tu86", "two 2-line slices in transfer units of 55 data symbols (86% of the link), lane skew 8 0 5 2, "
             "each line's last transfer unit cut by BS inside its fill",
             dp_link.Framing(period=500, tu_data=55, skew=(8, 0, 5, 2), blank_symbols=20),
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
             [FrameSpec(make(slice_height=2, pic_height=2), texture(2, 14), "dropped", pps_flip_bit=flip),
              FrameSpec(make(slice_height=2, pic_height=2), texture(2, 15)),
              FrameSpec(make(slice_height=2, pic_height=2), texture(2, 16), "dropped", send_pps=False)],
             events={"pps_parity_error"}),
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
