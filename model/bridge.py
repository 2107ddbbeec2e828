"""Transaction-level model of apure_dsc: lnk_sym words in, DSI words out, and the buffer peaks."""
import argparse
from dataclasses import dataclass, field

import numpy as np

from model import dp_link, dsi
from model import dsc_codec as codec

SLICES = 4
PORT_PIXELS = 3840
CORE_MHZ = 800.0
LINK_MHZ = 202.5
FIFO_WORDS = 128
RATE_BUFFER_BYTES = 3392
REORDER_PIXELS = 2560
GROUPS = 640
MUX_WORD_BYTES = 6
FETCH_GROUPS = 2


@dataclass
class Frame:
    pps: bytes
    lines: list = field(default_factory=list)
    ended: bool = False
    end_symbol: int | None = None
    outcome: str = ""
    reason: str = ""
    picture: np.ndarray | None = None


def find_frames(lines):
    """Frame starts and ends as link_rx sees them. A frame with no good PPS in its blanking is not started.

    The blanking runs up to the BE of the frame's first active line, so packets in that line count too.
    """
    events = set()
    frames = []
    candidate = None
    active = False
    current = None
    for line in lines:
        if line.vblank and active:
            if current is not None:
                current.ended = True
                current.end_symbol = line.start
            current = None
            candidate = None
            active = False

        # the last PPS packet decides, and packets with other header bytes are ignored without a flag
        if not active:
            for body in line.sdp:
                if body[:4] != dp_link.SDP_HEADER:
                    continue
                good, pps = dp_link.check_sdp(body)
                candidate = pps if good else None
                if not good:
                    events.add("pps_parity_error")
        if line.vblank:
            continue

        # first active line: frame start at its BE
        if not active:
            active = True
            if candidate is not None:
                current = Frame(pps=candidate)
                frames.append(current)
                candidate = None
        if current is not None:
            current.lines.append(line)
    return frames, events


def decode(frame, events):
    """Fills the frame's outcome and, for a good frame, its picture."""
    accepted, reason = codec.pps_supported(frame.pps)
    if not accepted:
        frame.outcome = "refused"
        frame.reason = reason
        events.add("pps_refused")
        return
    fields = codec.parse_pps(frame.pps)
    chunk_size = fields["chunk_size"]
    line_bytes = SLICES * chunk_size
    short = [index for index, line in enumerate(frame.lines) if len(line.data) < line_bytes]
    if len(frame.lines) != fields["pic_height"] or short or not frame.ended:
        frame.outcome = "mismatch"
        frame.reason = f"{len(frame.lines)} lines of {fields['pic_height']}, short lines {short}"
        events.add("frame_mismatch")
        return
    chunks = [[bytes(line.data[k * chunk_size:(k + 1) * chunk_size]) for k in range(SLICES)]
              for line in frame.lines]
    frame.picture = np.asarray(codec.decode_frame(chunks, frame.pps), dtype=np.uint8)
    frame.outcome = "decoded"


def run(words, vc=(0, 0), line_period=0, front_porch=0):
    """Returns (frames, events, port words, lines). line_period and front_porch are the DSI_TIMING fields."""
    lines, _ = dp_link.deframe(words)
    frames, events = find_frames(lines)
    for frame in frames:
        decode(frame, events)
    pictures = [frame.picture for frame in frames if frame.outcome == "decoded"]
    ports = tuple(dsi.port_words([picture[:, port * PORT_PIXELS:(port + 1) * PORT_PIXELS] for picture in pictures],
                                 vc[port], line_period, front_porch) for port in range(2))
    return frames, events, ports, lines


# buffer model

def word_arrivals(frame, link_latency=4, core_latency=4):
    """Core cycle at which each 128-bit stream word of the frame can be read from the FIFO.

    The latencies are estimates for the link_rx pipeline and the pointer synchronizer.
    """
    fields = codec.parse_pps(frame.pps)
    line_bytes = SLICES * fields["chunk_size"]
    arrivals = []
    for line in frame.lines:
        times = line.data_time[:line_bytes // dp_link.LANES]
        for last_row in times[3::4]:
            clock = last_row // dp_link.SYMBOLS_PER_CLOCK + link_latency
            arrivals.append(int(np.ceil(clock * CORE_MHZ / LINK_MHZ)) + core_latency)
    return arrivals


@dataclass
class Engine:
    """One slice engine with the codec's word trace: group k starts once needed[k] mux words of its
    slice have been read from the rate buffer, and then frees the first taken[k] of them. The buffer's
    port reads 8 bytes a cycle, FETCH_GROUPS groups ahead of the shifters, and has priority over writes."""
    index: int
    needed: list
    taken: list
    slice_bytes: int
    delay: int
    written: int = 0
    removed: int = 0
    peak: int = 0
    slice: int = 0
    group: int = 0
    busy: int = 0
    finish: int = 0
    first_bits: dict = field(default_factory=dict)
    line_start: list = field(default_factory=list)
    line_end: list = field(default_factory=list)
    fetched: int = 0
    reading: bool = False
    waits: int = 0
    blocked: int = 0

    def room(self):
        return RATE_BUFFER_BYTES - (self.written - self.removed)

    def write(self, time, byte_count):
        self.first_bits.setdefault(self.written // self.slice_bytes, time)
        self.written += byte_count
        self.peak = max(self.peak, self.written - self.removed)

    def fetch(self):
        """Reads one word for the shifters if they need one. Returns True while the port is busy."""
        self.reading = False
        if self.slice >= len(self.needed):
            return False
        base = self.slice * self.slice_bytes
        ahead = min(self.group + FETCH_GROUPS, len(self.needed[self.slice]) - 1)
        target = base + min(MUX_WORD_BYTES * self.needed[self.slice][ahead], self.slice_bytes)
        if self.fetched < base:
            self.fetched = base
        if self.fetched < min(target, self.written):
            self.fetched = min(self.fetched + 8, base + self.slice_bytes)
            self.reading = True
        return self.reading

    def step(self, time, pixel_room):
        """One core cycle. Returns the number of pixels made (0 or 1)."""
        if self.slice >= len(self.needed):
            return 0
        if self.busy:
            if not pixel_room:
                self.blocked += 1
                return 0
            self.busy -= 1
            if self.busy == 0:
                self.group += 1
                if self.group % GROUPS == 0:
                    self.line_end.append(time)
                if self.group == len(self.needed[self.slice]):
                    self.slice += 1
                    self.group = 0
                    self.removed = self.slice * self.slice_bytes
                    self.finish = time + 1
            return 1

        # a slice starts initial_dec_delay after its first bits, and never before the last one ends
        base = self.slice * self.slice_bytes
        if self.group == 0:
            first = self.first_bits.get(self.slice)
            if first is None or time < max(first + self.delay, self.finish):
                return 0
        need = min(MUX_WORD_BYTES * self.needed[self.slice][self.group], self.slice_bytes)
        if self.fetched - base < need or not pixel_room:
            if self.fetched - base < need:
                self.waits += 1
            else:
                self.blocked += 1
            return 0
        if self.group % GROUPS == 0:
            self.line_start.append(time)
        self.removed = base + MUX_WORD_BYTES * self.taken[self.slice][self.group]
        self.busy = 2
        return 1


def buffer_model(frame, ready_low=None, first_line=None, stop=200000):
    """Cycle model of the FIFO, chunk_dist, the engines and the reorder buffers over one decoded frame.

    ready_low = (pixels, cycles) holds dsi0_ready low for that many core cycles once port 0 has sent that
    many pixels of the frame. first_line = (cycle, cycle) holds each port's first line until that cycle, as its
    wait for a blanking slot does.
    """
    fields = codec.parse_pps(frame.pps)
    chunk_size = fields["chunk_size"]
    slice_height = fields["slice_height"]
    pixels_per_line = fields["slice_width"]
    chunks = [[bytes(line.data[k * chunk_size:(k + 1) * chunk_size]) for k in range(SLICES)] for line in frame.lines]
    engines = []
    for index in range(SLICES):
        needed, taken = [], []
        for top in range(0, fields["pic_height"], slice_height):
            column = [chunks[top + y][index] for y in range(slice_height)]
            _, trace, _ = codec.decode_slice_detail(column, fields)
            needed.append(trace["needed"])
            taken.append(trace["taken"])
        engines.append(Engine(index, needed, taken, chunk_size * slice_height, fields["initial_dec_delay"]))
    arrivals = word_arrivals(frame)
    total_words = len(arrivals)
    origin = arrivals[0]

    # packetizer p: pixels stored per slice, bytes owed on the current line
    stored = [[0, 0], [0, 0]]
    sent = [[0, 0], [0, 0]]
    port_line = [0, 0]
    port_half = [0, 0]
    credit = [0, 0]
    reorder_peak = [0, 0]
    port_pixels = [0, 0]
    port_line_start = [[], []]
    port_line_end = [[], []]
    low_start = None

    fifo_peak = 0
    read = 0
    half_words = 0
    overflow = False
    time = origin
    while time < origin + stop:
        arrived = 0
        while read + arrived < total_words and arrivals[read + arrived] <= time:
            arrived += 1
        occupancy = arrived + (1 if half_words else 0)
        if occupancy > FIFO_WORDS:
            overflow = True
        fifo_peak = max(fifo_peak, occupancy)

        # rate buffer reads first, then chunk_dist writes 8 bytes into the target engine
        for engine in engines:
            engine.fetch()
        if half_words or arrived:
            offset = (read * 2 + half_words) * 8
            target = engines[(offset // chunk_size) % SLICES]
            if target.room() >= 8 and not target.reading:
                target.write(time, 8)
                half_words += 1
                if half_words == 2:
                    half_words = 0
                    read += 1

        # engines into reorder buffers
        for engine in engines:
            port, side = divmod(engine.index, 2)
            room = stored[port][0] + stored[port][1] < REORDER_PIXELS
            stored[port][side] += engine.step(time, room)
            reorder_peak[port] = max(reorder_peak[port], stored[port][0] + stored[port][1])

        # packetizers: 8 bytes per cycle while ready
        for port in range(2):
            if port_line[port] >= fields["pic_height"]:
                continue
            if port == 0 and ready_low and port_pixels[0] >= ready_low[0]:
                if low_start is None:
                    low_start = time
                if time < low_start + ready_low[1]:
                    continue
            if first_line and time < first_line[port]:
                continue
            side = port_half[port]
            credit[port] += 8
            take = min(stored[port][side], credit[port] // 3, pixels_per_line - sent[port][side])
            stored[port][side] -= take
            sent[port][side] += take
            port_pixels[port] += take
            credit[port] = min(credit[port] - 3 * take, 8)
            if take and side == 0 and sent[port][side] == take:
                port_line_start[port].append(time)
            if sent[port][side] == pixels_per_line:
                sent[port][side] = 0
                port_half[port] ^= 1
                if port_half[port] == 0:
                    port_line[port] += 1
                    port_line_end[port].append(time)

        if read == total_words and min(port_line) >= fields["pic_height"]:
            break
        time += 1

    frame_end = None
    if frame.end_symbol is not None:
        frame_end = int(np.ceil(frame.end_symbol // dp_link.SYMBOLS_PER_CLOCK * CORE_MHZ / LINK_MHZ))
    return {
        "frame_end": frame_end,
        "fifo_peak_words": fifo_peak,
        "fifo_overflow": overflow,
        "rate_buffer_peak_bytes": [e.peak for e in engines],
        "reorder_peak_pixels": reorder_peak,
        "engine_waits": [e.waits for e in engines],
        "engine_blocked": [e.blocked for e in engines],
        "line_start": [e.line_start for e in engines],
        "line_end": [e.line_end for e in engines],
        "port_line_start": port_line_start,
        "port_line_end": port_line_end,
        "end": time,
        "origin": origin,
    }


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("case", help="folder with lnk_sym.hex")
    args = parser.parse_args()
    words = dp_link.read_hex(f"{args.case}/lnk_sym.hex")
    frames, events, ports, _ = run(words)
    for index, frame in enumerate(frames):
        print(f"frame {index}: {frame.outcome} {frame.reason}")
    print("events", " ".join(sorted(events)) or "none")
    print("dsi words", len(ports[0]), len(ports[1]))


if __name__ == "__main__":
    main()
