"""MIPI DSI packets of the two output ports, as 64-bit words with keep and last."""
import numpy as np

VSYNC_START = 0x01
HSYNC_START = 0x21
RGB888 = 0x3E

# core cycles that a frame's first line waits at most for its slot after the port has seen the frame start
FIRST_LINE_WAIT = 1024

# Hamming code of each header bit, ECC bits 0..5
ECC_COLUMNS = [
    0x07, 0x0B, 0x0D, 0x0E, 0x13, 0x15, 0x16, 0x19,
    0x1A, 0x1C, 0x23, 0x25, 0x26, 0x29, 0x2A, 0x2C,
    0x31, 0x32, 0x34, 0x38, 0x1F, 0x2F, 0x37, 0x3B,
]

# ECC parity equations, as header bit lists
ECC_EQUATIONS = [
    [0, 1, 2, 4, 5, 7, 10, 11, 13, 16, 20, 21, 22, 23],
    [0, 1, 3, 4, 6, 8, 10, 12, 14, 17, 20, 21, 22, 23],
    [0, 2, 3, 5, 6, 9, 11, 12, 15, 18, 20, 21, 22],
    [1, 2, 3, 7, 8, 9, 13, 14, 15, 19, 20, 21, 23],
    [4, 5, 6, 7, 8, 9, 16, 17, 18, 19, 20, 22, 23],
    [10, 11, 12, 13, 14, 15, 16, 17, 18, 19, 21, 22, 23],
]


def ecc(header):
    """ECC byte of the 24-bit header (byte 0 in bits 7:0)."""
    value = 0
    for bit in range(24):
        if header >> bit & 1:
            value ^= ECC_COLUMNS[bit]
    return value


def ecc_by_equations(header):
    value = 0
    for index, bits in enumerate(ECC_EQUATIONS):
        parity = 0
        for bit in bits:
            parity ^= header >> bit & 1
        value |= parity << index
    return value


def _crc_table():
    table = []
    for byte in range(256):
        crc = byte
        for _ in range(8):
            crc = (crc >> 1) ^ 0x8408 if crc & 1 else crc >> 1
        table.append(crc)
    return table


CRC_TABLE = _crc_table()


def crc16(data):
    crc = 0xFFFF
    for byte in data:
        crc = (crc >> 8) ^ CRC_TABLE[(crc ^ byte) & 0xFF]
    return crc


def crc16_bitwise(data):
    crc = 0xFFFF
    for byte in data:
        for bit in range(8):
            feedback = (crc ^ (byte >> bit)) & 1
            crc >>= 1
            if feedback:
                crc ^= 0x8408
    return crc


def header(data_id, word):
    value = data_id | (word & 0xFFFF) << 8
    return bytes([data_id, word & 0xFF, word >> 8 & 0xFF, ecc(value)])


def short_packet(data_type, vc, data=0):
    return header(vc << 6 | data_type, data)


def long_packet(data_type, vc, payload):
    checksum = crc16(payload)
    return header(vc << 6 | data_type, len(payload)) + bytes(payload) + bytes([checksum & 0xFF, checksum >> 8])


def packet_words(packet):
    """(data, keep, last) per 64-bit word, byte 0 in bits 7:0."""
    words = []
    for start in range(0, len(packet), 8):
        piece = packet[start:start + 8]
        last = start + 8 >= len(packet)
        words.append((int.from_bytes(piece, "little"), (1 << len(piece)) - 1, int(last)))
    return words


def frame_words(pixels, vc):
    """Words of one port for one frame. pixels: lines x 3840 x (R, G, B)."""
    pixels = np.asarray(pixels, dtype=np.uint8)
    words = packet_words(short_packet(VSYNC_START, vc))
    for row in pixels:
        words += packet_words(short_packet(HSYNC_START, vc))
        words += packet_words(long_packet(RGB888, vc, row.tobytes()))
    return words


def port_words(pictures, vc, line_period=0, front_porch=0):
    """Expected words of one port over its frames, each picture lines x 3840 x (R, G, B).

    With a line period the port sends front_porch Hsync Starts and then the Vsync Start between two frames. The
    Hsync Starts that follow the Vsync Start depend on timing, so they are left out.
    """
    words = []
    for index, pixels in enumerate(pictures):
        if index and line_period:
            words += packet_words(short_packet(HSYNC_START, vc)) * front_porch
        words += frame_words(pixels, vc)
    return words


def sync_schedule(last_hsync, frame_done, line_period, front_porch, frame_start, wait=FIRST_LINE_WAIT):
    """Sync packets of one port from a frame's end to the next frame's first line, with ready high.

    last_hsync and frame_done are the cycles of the frame's last Hsync Start and of its last word, and frame_start
    the cycle in which the port sees the next frame start. Returns (cycle, data type) pairs, of which the last is
    the first line's Hsync Start. A slot comes line_period cycles after the previous sync packet, or one idle cycle
    after the frame's last word if that time has passed. The first line goes in the first slot after both its frame
    start and the Vsync Start, but waits at most wait cycles for it (None for no limit). A frame that starts before
    its Vsync Start is sent gets the Vsync Start at once and its first line right after it.
    """
    slot = last_hsync + line_period
    if slot <= frame_done:
        slot = frame_done + 2
    packets = []
    while True:
        if len(packets) <= front_porch and frame_start <= slot:
            at_once = max(frame_start, frame_done + 2)
            packets.append((at_once, VSYNC_START))
            packets.append((at_once + 1, HSYNC_START))
            return packets
        if len(packets) > front_porch and frame_start <= slot:
            packets.append((slot if wait is None else min(slot, frame_start + wait), HSYNC_START))
            return packets
        packets.append((slot, VSYNC_START if len(packets) == front_porch else HSYNC_START))
        slot += line_period


def write_words(path, words, origin):
    with open(path, "w") as out:
        out.write(f"// {origin}\n")
        for data, keep, last in words:
            out.write(f"{data:016x} {keep:02x} {last}\n")


def read_words(path):
    words = []
    with open(path) as source:
        for text in source:
            text = text.split("//")[0].strip()
            if text:
                data, keep, last = text.split()
                words.append((int(data, 16), int(keep, 16), int(last)))
    return words
