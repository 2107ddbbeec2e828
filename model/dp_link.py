"""DisplayPort SST framing of the compressed stream into scrambled lnk_sym words, and its inverse."""
from dataclasses import dataclass, field
from functools import lru_cache

import numpy as np

BS = 0x1BC
BE = 0x1FB
SS = 0x15C
SE = 0x1FD
FS = 0x1FE
FE = 0x1F7
SR = 0x11C

LANES = 4
SYMBOLS_PER_CLOCK = 4
TU_SYMBOLS = 64
MAX_SKEW = 8
VBID_VBLANK = 0x01
VBID_COMPRESSED = 0x40
SDP_HEADER = bytes([0x00, 0x10, 0x7F, 0x00])
SDP_BYTES = 168
SR_INTERVAL = 512

# G(X) = X^16 + X^5 + X^4 + X^3 + 1
SCRAMBLER_SEED = 0xFFFF
SCRAMBLER_TAPS = 0x0039
SCRAMBLER_PERIOD = 0xFFFF


@dataclass
class Line:
    vblank: bool
    data: bytes = b""
    sdp: bytes | None = None
    length: int | None = None
    packets: tuple = ()
    blank: int | None = None


@dataclass
class Framing:
    period: int = 500
    tu_data: int = 64
    blank_symbols: int = 16
    sdp_start: int = 8
    skew: tuple = (0, 0, 0, 0)
    lead_in: int = 8
    sr_interval: int = SR_INTERVAL

    def __post_init__(self):
        if not (self.tu_data == TU_SYMBOLS or 1 <= self.tu_data <= TU_SYMBOLS - 2):
            raise ValueError(f"tu_data {self.tu_data} must be 64 or at most 62")
        if len(self.skew) != LANES or min(self.skew) < 0 or max(self.skew) > MAX_SKEW:
            raise ValueError(f"skew {self.skew} out of 0..{MAX_SKEW}")
        if self.blank_symbols < 5 or self.sdp_start < 4:
            raise ValueError("blanking too short")
        if self.sr_interval < 1:
            raise ValueError(f"SR interval {self.sr_interval} must be at least one line")

    @property
    def line_symbols(self):
        return self.period * SYMBOLS_PER_CLOCK

    @property
    def active_symbols(self):
        return self.line_symbols - self.blank_symbols

    def data_capacity(self):
        """Stream bytes one active line can carry."""
        return int(np.count_nonzero(self.active_kind(self.active_symbols) == 0)) * LANES

    def active_kind(self, count):
        """Per active symbol time: 0 data slot, 1 FS, 2 FE, 3 fill."""
        position = np.arange(count) % TU_SYMBOLS
        kind = np.zeros(count, dtype=np.int8)
        if self.tu_data < TU_SYMBOLS:
            kind[position >= self.tu_data] = 3
            kind[position == self.tu_data] = 1
            kind[position == TU_SYMBOLS - 1] = 2
        return kind

    def cut_length(self, data_bytes):
        """Line length in symbols that ends right after data_bytes, so the next BS cuts the line."""
        slots = np.flatnonzero(self.active_kind(self.active_symbols) == 0)
        return self.blank_symbols + int(slots[data_bytes // LANES - 1]) + 1


def fill_for(data_bytes, period, blank_symbols=16):
    """Smallest transfer-unit data count that fits a line of data_bytes into the period."""
    for tu_data in list(range(1, TU_SYMBOLS - 1)) + [TU_SYMBOLS]:
        if Framing(period=period, tu_data=tu_data, blank_symbols=blank_symbols).data_capacity() >= data_bytes:
            return tu_data
    raise ValueError(f"{data_bytes} bytes do not fit a line of {period} link clocks")


def sdp_packet(pps, flip_bit=None, header=SDP_HEADER):
    """PPS secondary data packet body: header, parity bytes, padded to SDP_BYTES."""
    assert len(pps) == 128
    body = bytearray(header)
    body.append(parity(header))
    for group in range(32):
        chunk = pps[4 * group:4 * group + 4]
        body += chunk
        body.append(parity(chunk))

    # bit error after the parity was computed
    if flip_bit is not None:
        body[flip_bit // 8] ^= 1 << (flip_bit % 8)
    return bytes(body) + bytes(SDP_BYTES - len(body))


def parity(data):
    value = 0
    for byte in data:
        value ^= byte
    return value


def check_sdp(body):
    """Returns (whether the PPS header, the length and every parity byte are good, pps bytes)."""
    if len(body) != SDP_BYTES:
        return False, b""
    ok = body[:4] == SDP_HEADER and body[4] == parity(body[:4])
    pps = bytearray()
    for group in range(32):
        start = 5 + 5 * group
        chunk = body[start:start + 4]
        ok = ok and body[start + 4] == parity(chunk)
        pps += chunk
    return ok, bytes(pps)


@lru_cache(maxsize=None)
def scrambler_bytes():
    """Scrambler output for every symbol after a reset, one byte per symbol, output bit k in byte bit k.

    The byte sequence repeats after 65535 symbols, because 8 steps a symbol and the LFSR period are coprime.
    """
    state = SCRAMBLER_SEED
    out = np.zeros(SCRAMBLER_PERIOD, dtype=np.uint16)
    for index in range(SCRAMBLER_PERIOD):
        byte = 0
        for bit in range(8):
            top = state >> 15 & 1
            byte |= top << bit
            state = (state << 1) & 0xFFFF
            if top:
                state ^= SCRAMBLER_TAPS
        out[index] = byte
    return out


def scrambler_steps(lane_symbols):
    """Scrambler output index of each symbol of one lane, counted from the last SR before it.

    Symbols before the lane's first SR count from the start of the stream. An SR does not advance the LFSR.
    """
    time = np.arange(len(lane_symbols))
    resets = np.where(lane_symbols == SR, time, -1)
    return time - np.maximum.accumulate(resets) - 1


def scramble(symbols):
    """XORs every data symbol with its lane's scrambler output. Bit 8 and control symbols are left alone."""
    out = symbols.copy()
    key = scrambler_bytes()
    for lane in range(symbols.shape[1]):
        column = out[:, lane]
        data = column < 0x100
        steps = scrambler_steps(column)
        column[data] ^= key[steps[data] % SCRAMBLER_PERIOD]
    return out


def descramble(symbols):
    """Inverse of scramble. A lane is not aligned before its first SR, so those symbols come out as 0x00 data."""
    out = scramble(symbols)
    for lane in range(symbols.shape[1]):
        hits = np.flatnonzero(symbols[:, lane] == SR)
        if len(hits) == 0:
            raise ValueError(f"no SR on lane {lane}")
        out[:hits[0], lane] = 0
    return out


def line_symbols(framing, line):
    """Symbols of one line, shape (line_symbols, LANES), before skew.

    line.sdp goes at framing.sdp_start, and line.packets holds (SS symbol time, body) pairs of other packets.
    line.blank overrides framing.blank_symbols, the symbol times up to and including BE.
    """
    length = line.length or framing.line_symbols
    symbols = np.zeros((length, LANES), dtype=np.uint16)
    symbols[0, :] = BS
    symbols[1, :] = VBID_COMPRESSED | (VBID_VBLANK if line.vblank else 0)

    # Mvid and Maud stay 0
    packets = list(line.packets)
    if line.sdp is not None:
        packets.append((framing.sdp_start, line.sdp))
    last_se = 3
    for start, sdp in sorted(packets):
        body = np.frombuffer(sdp, dtype=np.uint8).reshape(-1, LANES)
        if start <= last_se or start + 1 + len(body) >= length:
            raise ValueError(f"packet at symbol {start} overlaps another or the line end")
        symbols[start, :] = SS
        symbols[start + 1:start + 1 + len(body), :] = body
        last_se = start + 1 + len(body)
        symbols[last_se, :] = SE

    # Vertical blanking lines move BE past their packets, and leave it out when a packet runs up to the next BS.
    end = (line.blank or framing.blank_symbols) - 1
    if line.vblank:
        end = max(end, framing.sdp_start + SDP_BYTES // LANES + 4, last_se + 3)
        if end >= length:
            return symbols
    elif last_se >= end:
        raise ValueError(f"packet ends at symbol {last_se}, not before BE at {end}")
    symbols[end, :] = BE

    # active region
    if line.vblank:
        return symbols
    kind = framing.active_kind(length - end - 1)
    active = symbols[end + 1:]
    active[kind == 1, :] = FS
    active[kind == 2, :] = FE
    if len(line.data) % LANES:
        raise ValueError("line data must be a multiple of 4 bytes")
    rows = np.frombuffer(line.data, dtype=np.uint8).reshape(-1, LANES)
    slots = np.flatnonzero(kind == 0)
    if len(rows) > len(slots):
        raise ValueError(f"{len(line.data)} bytes do not fit the active region ({len(slots) * LANES})")
    active[slots[:len(rows)], :] = rows
    return symbols


def frame_stream(framing, lines):
    """All lines as lnk_sym words (ints of 144 bits), one per link clock."""
    parts = [np.zeros((framing.lead_in, LANES), dtype=np.uint16)]
    for index, line in enumerate(lines):
        symbols = line_symbols(framing, line)
        if index % framing.sr_interval == 0:
            symbols[0, :] = SR
        parts.append(symbols)
    symbols = np.concatenate(parts)

    # lane skew
    total = len(symbols) + MAX_SKEW
    total += -total % SYMBOLS_PER_CLOCK
    skewed = np.zeros((total, LANES), dtype=np.uint16)
    for lane in range(LANES):
        delay = framing.skew[lane]
        skewed[delay:delay + len(symbols), lane] = symbols[:, lane]
    return symbols_to_words(scramble(skewed))


def symbols_to_words(symbols):
    per_clock = symbols.reshape(-1, SYMBOLS_PER_CLOCK, LANES).astype(object)
    words = []
    for clock in per_clock:
        word = 0
        for lane in range(LANES):
            for slot in range(SYMBOLS_PER_CLOCK):
                word |= int(clock[slot, lane]) << (36 * lane + 9 * slot)
        words.append(word)
    return words


def words_to_symbols(words):
    symbols = np.zeros((len(words) * SYMBOLS_PER_CLOCK, LANES), dtype=np.uint16)
    for index, word in enumerate(words):
        for lane in range(LANES):
            for slot in range(SYMBOLS_PER_CLOCK):
                symbols[index * SYMBOLS_PER_CLOCK + slot, lane] = (word >> (36 * lane + 9 * slot)) & 0x1FF
    return symbols


@dataclass
class ReceivedLine:
    start: int
    vblank: bool
    vbid: int
    sdp: list = field(default_factory=list)
    data: bytearray = field(default_factory=bytearray)
    data_time: list = field(default_factory=list)
    be_time: int | None = None
    reseed: bool = False


def deskew(symbols):
    """Aligns the lanes on their first BS or SR and returns (aligned symbols, measured skew per lane)."""
    first = []
    for lane in range(LANES):
        hits = np.flatnonzero((symbols[:, lane] == BS) | (symbols[:, lane] == SR))
        if len(hits) == 0:
            raise ValueError(f"no BS or SR on lane {lane}")
        first.append(int(hits[0]))
    base = min(first)
    skew = [position - base for position in first]
    if max(skew) > MAX_SKEW:
        raise ValueError(f"lane skew {skew} beyond {MAX_SKEW}")
    length = len(symbols) - max(skew)
    aligned = np.stack([symbols[skew[lane]:skew[lane] + length, lane] for lane in range(LANES)], axis=1)
    return aligned, skew


def deframe(words):
    """Parses lnk_sym words into lines. Times are symbol times on the latest lane."""
    aligned, skew = deskew(descramble(words_to_symbols(words)))
    latest = max(skew)
    lines = []
    line = None
    state = "idle"
    sdp = None
    for time, row in enumerate(aligned):
        control = row >= 0x100
        if control.any() and not control.all():
            raise ValueError(f"control code on some lanes only at symbol {time}: {row}")
        if control.any() and (row != row[0]).any():
            raise ValueError(f"lanes disagree at symbol {time}: {row}")
        code = int(row[0]) if control.all() else None

        # a BS or SR ends whatever came before
        if code in (BS, SR):
            if state == "sdp":
                raise ValueError(f"line start inside the PPS packet at symbol {time}")
            line = ReceivedLine(start=time + latest, vblank=False, vbid=0, reseed=code == SR)
            lines.append(line)
            state = "vbid"
            continue
        if state == "idle":
            continue
        if state == "vbid":
            if code is not None or (row != row[0]).any():
                raise ValueError(f"bad VB-ID at symbol {time}")
            line.vbid = int(row[0])
            line.vblank = bool(line.vbid & VBID_VBLANK)
            state = "mvid"
        elif state == "mvid":
            state = "maud"
        elif state == "maud":
            state = "blank"
        elif state == "blank":
            if code == SS:
                sdp = bytearray()
                state = "sdp"
            elif code == BE:
                line.be_time = time + latest
                state = "active"
            elif code is not None:
                raise ValueError(f"unexpected control {code:#x} in blanking at symbol {time}")
        elif state == "sdp":
            if code == SE:
                line.sdp.append(bytes(sdp))
                state = "blank"
            elif code is not None:
                raise ValueError(f"unexpected control {code:#x} in the PPS packet at symbol {time}")
            else:
                sdp += bytes(row.astype(np.uint8))
        elif state == "active":
            if code == FS:
                state = "fill"
            elif code is not None:
                raise ValueError(f"unexpected control {code:#x} in the active region at symbol {time}")
            elif not line.vblank:
                line.data += bytes(row.astype(np.uint8))
                line.data_time.append(time + latest)
        elif state == "fill":
            if code == FE:
                state = "active"
            elif code is not None:
                raise ValueError(f"unexpected control {code:#x} in fill at symbol {time}")
    return lines, skew


def write_hex(path, words, origin):
    with open(path, "w") as out:
        out.write(f"// {origin}\n")
        for word in words:
            out.write(f"{word:036x}\n")


def read_hex(path):
    words = []
    with open(path) as source:
        for text in source:
            text = text.split("//")[0].strip()
            if text:
                words.append(int(text, 16))
    return words
