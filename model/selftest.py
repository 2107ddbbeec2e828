"""Self test of the framing, the scrambler, the DSI packets and the committed cases."""
import argparse
import filecmp
import subprocess
import sys
import tempfile
from pathlib import Path

import numpy as np

from model import bridge, dp_link, dsi
from model import dsc_codec as codec

failures = []

# 16 zero data bytes right after SR, from the PCI Express Base Specification 2.1 scrambler table
SCRAMBLER_CHECK = bytes.fromhex("FF17C014B2E70282726E28A6BE6DBF8D")


def check(condition, text):
    print(("ok    " if condition else "FAIL  ") + text)
    if not condition:
        failures.append(text)


def test_ecc():
    # Vsync Start and Hsync Start headers on virtual channel 0
    check(dsi.short_packet(dsi.VSYNC_START, 0) == bytes([0x01, 0x00, 0x00, 0x07]), "ECC of Vsync Start is 0x07")
    check(dsi.short_packet(dsi.HSYNC_START, 0) == bytes([0x21, 0x00, 0x00, 0x12]), "ECC of Hsync Start is 0x12")
    rng = np.random.default_rng(3)
    headers = [int(value) for value in rng.integers(0, 1 << 24, 2000)]
    check(all(dsi.ecc(h) == dsi.ecc_by_equations(h) for h in headers), "ECC table equals the parity equations")

    # every single-bit error gives a distinct nonzero syndrome
    syndromes = {dsi.ecc(1 << bit) for bit in range(24)} | {1 << bit for bit in range(6)}
    check(len(syndromes) == 30 and 0 not in syndromes, "ECC corrects single-bit errors")


def test_crc():
    check(dsi.crc16(b"123456789") == 0x6F91, "CRC-16 check value 0x6F91")
    payload = np.random.default_rng(4).integers(0, 256, 11520, dtype=np.uint8).tobytes()
    check(dsi.crc16(payload) == dsi.crc16_bitwise(payload), "CRC-16 table equals the bitwise form")
    check(dsi.crc16(b"") == 0xFFFF, "CRC-16 of no bytes is the initial value")


def test_packets():
    packet = dsi.long_packet(dsi.RGB888, 2, bytes(range(256)) * 45)
    words = dsi.packet_words(packet)
    check(len(packet) == 11526 and len(words) == 1441, "long packet of 3840 pixels is 1441 words")
    check(words[-1][1] == 0x3F and words[-1][2] == 1 and all(w[1] == 0xFF and not w[2] for w in words[:-1]),
          "keep and last only on the final word")
    check(words[0][0] & 0xFF == 0xBE and (words[0][0] >> 8) & 0xFFFF == 11520, "DI and word count of RGB888 on VC 2")


def test_scrambler():
    lane = np.array([0x000, dp_link.SR] + [0x000] * 16, dtype=np.uint16).reshape(-1, 1)
    scrambled = dp_link.scramble(lane)[2:, 0]
    check(bytes(scrambled.astype(np.uint8)) == SCRAMBLER_CHECK and all(scrambled < 0x100),
          "scrambler check value FF 17 C0 14 ... BF 8D after SR")

    # SR resets without a step of its own, other controls step
    twice = np.array([dp_link.SR, dp_link.SR, 0x000], dtype=np.uint16).reshape(-1, 1)
    check(int(dp_link.scramble(twice)[2, 0]) == SCRAMBLER_CHECK[0], "two SRs in a row give the seed's first byte")
    stepped = np.array([dp_link.SR, dp_link.BS, 0x000], dtype=np.uint16).reshape(-1, 1)
    check(int(dp_link.scramble(stepped)[2, 0]) == SCRAMBLER_CHECK[1], "a BS advances the LFSR by 8 steps")

    # data keeps bit 8 clear and controls pass unchanged
    rng = np.random.default_rng(6)
    symbols = rng.integers(0, 0x100, (4000, 4)).astype(np.uint16)
    controls = rng.random((4000, 4)) < 0.05
    symbols[controls] = rng.choice([dp_link.BS, dp_link.BE, dp_link.FS, dp_link.FE, dp_link.SR], controls.sum())
    symbols[0, :] = dp_link.SR
    controls[0, :] = True
    scrambled = dp_link.scramble(symbols)
    check((scrambled[controls] == symbols[controls]).all() and (scrambled[~controls] < 0x100).all(),
          "scrambling never turns data into a control code or changes a control")
    check((dp_link.descramble(scrambled) == symbols).all() and (scrambled != symbols).any(),
          "descrambling restores the symbols")


def test_framing():
    rng = np.random.default_rng(5)
    pps = codec.make_pps(slice_height=2, pic_height=2)
    data = [rng.integers(0, 256, 6720, dtype=np.uint8).tobytes() for _ in range(3)]
    for tu_data, skew, blank, interval in ((64, (0, 0, 0, 0), 16, 512), (55, (8, 0, 5, 2), 20, 2),
                                           (30, (3, 3, 8, 0), 9, 3)):
        framing = dp_link.Framing(period=500 if tu_data > 40 else 900, tu_data=tu_data, skew=skew,
                                  blank_symbols=blank, sr_interval=interval)
        lines = [dp_link.Line(vblank=True), dp_link.Line(vblank=True, sdp=dp_link.sdp_packet(pps))]
        lines += [dp_link.Line(vblank=False, data=d) for d in data]
        lines += [dp_link.Line(vblank=True)]
        received, measured = dp_link.deframe(dp_link.frame_stream(framing, lines))
        base = min(skew)
        good = measured == [s - base for s in skew] and len(received) == len(lines)
        good = good and all(r.vblank == l.vblank for r, l in zip(received, lines))
        good = good and all(bytes(r.data[:6720]) == l.data for r, l in zip(received[2:5], lines[2:5]))
        good = good and dp_link.check_sdp(received[1].sdp[0]) == (True, pps)
        good = good and [r.reseed for r in received] == [index % interval == 0 for index in range(len(lines))]
        check(good, f"frame and deframe, {tu_data} data symbols per TU, skew {skew}, SR every {interval} lines")

    # a receiver that takes the later SRs for BS gets the bytes after them wrong
    symbols = dp_link.words_to_symbols(dp_link.frame_stream(dp_link.Framing(sr_interval=2), lines))
    first = np.flatnonzero(symbols[:, 0] == dp_link.SR)[0]
    later = symbols[first + 1:]
    later[later == dp_link.SR] = dp_link.BS
    received, _ = dp_link.deframe(dp_link.symbols_to_words(symbols))
    good = dp_link.check_sdp(received[1].sdp[0]) == (True, pps) and bytes(received[2].data[:6720]) != lines[2].data
    check(good, "bytes after a missed re-seed come out wrong")

    # one flipped bit in the PPS packet fails its parity
    for bit in (3, 8 * 77 + 6, 8 * 164):
        good, _ = dp_link.check_sdp(dp_link.sdp_packet(pps, bit))
        check(not good, f"parity error found for flipped bit {bit}")

    # skew beyond the limit is refused
    try:
        dp_link.Framing(skew=(0, 9, 0, 0))
        check(False, "skew 9 refused")
    except ValueError:
        check(True, "skew 9 refused")


def test_cases(folder):
    for case in sorted(path for path in Path(folder).iterdir() if (path / "case.txt").exists()):
        settings = dict(line.rstrip("\n").split(" ", 1) for line in open(case / "case.txt") if " " in line)
        words = dp_link.read_hex(case / "lnk_sym.hex")
        vc = (int(settings.get("vc0", 0)), int(settings.get("vc1", 0)))
        timing = (int(settings.get("dsi_line_period", 0)), int(settings.get("dsi_front_porch", 0)))
        frames, events, ports, _ = bridge.run(words, vc, *timing)
        same = all(ports[port] == dsi.read_words(case / f"dsi{port}.hex") for port in range(2))
        same = same and len(words) == int(settings["link_words"])
        check(same, f"{case.name}: the model reproduces dsi0.hex and dsi1.hex")


def test_fresh(folder):
    with tempfile.TemporaryDirectory() as fresh:
        subprocess.run([sys.executable, "-m", "model.make_cases", "--out", fresh], check=True,
                       stdout=subprocess.DEVNULL)
        names = sorted(path.name for path in Path(fresh).iterdir())
        for name in names:
            files = ["case.txt", "lnk_sym.hex", "dsi0.hex", "dsi1.hex"]
            match, mismatch, errors = filecmp.cmpfiles(Path(folder) / name, Path(fresh) / name, files, shallow=False)
            check(not mismatch and not errors, f"{name}: committed files equal a fresh run")
        committed = sorted(path.name for path in Path(folder).iterdir() if (path / "case.txt").exists())
        check(committed == names, "no case missing or left over")


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--cases", default="tests/cases")
    parser.add_argument("--quick", action="store_true", help="skip regenerating the cases")
    args = parser.parse_args()
    test_ecc()
    test_crc()
    test_packets()
    test_scrambler()
    test_framing()
    test_cases(args.cases)
    if not args.quick:
        test_fresh(args.cases)
    print(f"{len(failures)} failed" if failures else "all passed")
    sys.exit(1 if failures else 0)


if __name__ == "__main__":
    main()
