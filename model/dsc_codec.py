"""Reference encoder and decoder of the Apure-DSC codec subset (see the codec document)."""
import argparse
import math
import sys
import time

import numpy as np

PIC_WIDTH = 7680
SLICE_WIDTH = 1920
SLICES = PIC_WIDTH // SLICE_WIDTH
GROUPS = SLICE_WIDTH // 3
MUX_WORD_BITS = 48
MAX_UNIT_BITS = 36
HISTORY_SIZE = 32
ABOVE_ENTRIES = 25
ACCEPTED_BPP = (96, 104, 112, 120, 128)

RATE_BUFFER_BYTES = 3392
RATE_MARGIN_BYTES = 64
LINE_CYCLES = 1920
LEAD_DIVISOR = 7776  # bytes the link brings in one 1920-cycle line at 81/20 bytes per core cycle
STARVE_MARGIN_BITS = 3 * (MUX_WORD_BITS + MAX_UNIT_BITS - 2) + 64

LUMA_QLEVEL = (0, 0, 1, 1, 2, 2, 3, 3, 4, 4, 5, 5, 6, 6, 7, 7)
CHROMA_QLEVEL = (0, 1, 1, 2, 2, 3, 3, 4, 4, 5, 5, 6, 6, 7, 7, 8)
DEPTH = (8, 9, 9)
MIDPOINT = (128, 256, 256)
MAXIMUM = (255, 511, 511)

RC_BUF_THRESH = (896, 1792, 2688, 3584, 4480, 5376, 6272, 6720, 7168, 7616, 7744, 7872, 8000, 8064)
RANGE_MIN_QP = (0, 0, 1, 1, 3, 3, 3, 3, 3, 3, 5, 5, 5, 7, 13)
RANGE_MAX_QP = (4, 4, 5, 6, 7, 7, 7, 8, 9, 10, 11, 12, 13, 13, 15)
RANGE_BPG_OFFSET = (2, 0, 0, -2, -4, -6, -8, -8, -8, -10, -10, -12, -12, -12, -12)

RECOMMENDED = dict(
    dsc_version_major=1, dsc_version_minor=2, pps_identifier=0,
    bits_per_component=8, line_buf_depth=9,
    block_pred_enable=1, convert_rgb=1, simple_422=0, vbr_enable=0,
    bits_per_pixel=112,
    pic_height=3552, pic_width=PIC_WIDTH, slice_height=8, slice_width=SLICE_WIDTH,
    initial_offset=6144, rc_model_size=8192,
    flatness_min_qp=3, flatness_max_qp=12,
    rc_edge_factor=6, rc_quant_incr_limit0=11, rc_quant_incr_limit1=11,
    rc_tgt_offset_hi=3, rc_tgt_offset_lo=3,
    rc_buf_thresh=RC_BUF_THRESH, range_min_qp=RANGE_MIN_QP, range_max_qp=RANGE_MAX_QP,
    range_bpg_offset=RANGE_BPG_OFFSET,
    native_420=0, native_422=0,
)

DERIVED = ("first_line_bpg_offset", "chunk_size", "initial_xmit_delay", "initial_dec_delay", "initial_scale_value",
           "scale_increment_interval", "scale_decrement_interval", "nfl_bpg_offset", "slice_bpg_offset",
           "final_offset")


class DecodeError(Exception):
    pass


def ceil_div(numerator, denominator):
    return -(-numerator // denominator)


def clamp(value, low, high):
    return low if value < low else high if value > high else value


# PPS

def extra_mux_bits(fields):
    extra = 3 * (MUX_WORD_BITS + MAX_UNIT_BITS - 2)
    slice_bits = 8 * fields["chunk_size"] * fields["slice_height"]
    while extra > 0 and (slice_bits - extra) % MUX_WORD_BITS:
        extra -= 1
    return extra


def rbs_min(fields):
    return (fields["rc_model_size"] - fields["initial_offset"]
            + ceil_div(fields["initial_xmit_delay"] * fields["bits_per_pixel"], 16)
            + GROUPS * fields["first_line_bpg_offset"])


def rc_bits(fields):
    return (fields["initial_xmit_delay"] + fields["initial_dec_delay"]) * fields["bits_per_pixel"] // 16


def arrival_lead(chunk_size):
    return chunk_size - chunk_size * chunk_size // LEAD_DIVISOR


def largest_rc_bits(bits_per_pixel):
    chunk_size = SLICE_WIDTH * bits_per_pixel // 128
    return 8 * (RATE_BUFFER_BYTES - RATE_MARGIN_BYTES - arrival_lead(chunk_size))


def derive(fields, given):
    """Fill the derived PPS fields by the DSC formulas, keeping those in given."""
    def put(name, value):
        if name not in given:
            fields[name] = value

    bpp = fields["bits_per_pixel"]
    height = fields["slice_height"]
    put("first_line_bpg_offset", 12 + 9 * min(34, height - 8) // 100 if height >= 8 else 2 * (height - 1))
    put("chunk_size", ceil_div(fields["slice_width"] * bpp, 128))
    put("initial_xmit_delay", ceil_div(4096 * 16, bpp))
    extra = extra_mux_bits(fields)
    groups_total = GROUPS * fields["slice_height"]
    put("initial_dec_delay", ceil_div(16 * rbs_min(fields), bpp) - fields["initial_xmit_delay"])
    put("nfl_bpg_offset", ceil_div(fields["first_line_bpg_offset"] << 11, fields["slice_height"] - 1)
        if fields["slice_height"] > 1 else 0)
    put("slice_bpg_offset", ceil_div((fields["rc_model_size"] - fields["initial_offset"] + extra) << 11,
                                     groups_total))
    put("final_offset", fields["rc_model_size"] - ((fields["initial_xmit_delay"] * bpp + 8) >> 4) + extra)
    put("initial_scale_value", (fields["rc_model_size"] << 3) // (fields["rc_model_size"] - fields["initial_offset"]))
    scale = fields["initial_scale_value"]
    put("scale_decrement_interval", GROUPS // (scale - 8) if scale > 8 else 4095)
    span = fields["rc_model_size"] - fields["final_offset"]
    final_scale = (fields["rc_model_size"] * 8) // span if span > 0 else 0
    offsets = fields["nfl_bpg_offset"] + fields["slice_bpg_offset"]
    if final_scale > 9 and offsets:
        put("scale_increment_interval", (fields["final_offset"] << 11) // (offsets * (final_scale - 9)))
    else:
        put("scale_increment_interval", 0)
    return fields


def make_pps(**overrides):
    unknown = set(overrides) - set(RECOMMENDED) - set(DERIVED)
    if unknown:
        raise KeyError(f"unknown PPS fields {sorted(unknown)}")
    fields = dict(RECOMMENDED)
    fields.update(overrides)
    derive(fields, overrides)
    return pack_pps(fields)


FIELD_BITS = dict(bits_per_pixel=10, initial_xmit_delay=10, initial_scale_value=6, scale_decrement_interval=12,
                  first_line_bpg_offset=5, flatness_min_qp=5, flatness_max_qp=5, rc_edge_factor=4,
                  rc_quant_incr_limit0=5, rc_quant_incr_limit1=5, rc_tgt_offset_hi=4, rc_tgt_offset_lo=4)


def pack_pps(fields):
    for name, value in fields.items():
        width = FIELD_BITS.get(name, 16)
        if isinstance(value, int) and not 0 <= value < 1 << width:
            raise ValueError(f"PPS field {name} = {value} does not fit in {width} bits")
    data = bytearray(128)

    def put16(offset, value):
        data[offset:offset + 2] = (value & 0xFFFF).to_bytes(2, "big")

    data[0] = (fields["dsc_version_major"] << 4) | fields["dsc_version_minor"]
    data[1] = fields["pps_identifier"]
    data[3] = (fields["bits_per_component"] << 4) | (fields["line_buf_depth"] & 0xF)
    data[4] = ((fields["block_pred_enable"] << 5) | (fields["convert_rgb"] << 4) | (fields["simple_422"] << 3)
               | (fields["vbr_enable"] << 2) | ((fields["bits_per_pixel"] >> 8) & 3))
    data[5] = fields["bits_per_pixel"] & 0xFF
    put16(6, fields["pic_height"])
    put16(8, fields["pic_width"])
    put16(10, fields["slice_height"])
    put16(12, fields["slice_width"])
    put16(14, fields["chunk_size"])
    put16(16, fields["initial_xmit_delay"] & 0x3FF)
    put16(18, fields["initial_dec_delay"])
    data[21] = fields["initial_scale_value"] & 0x3F
    put16(22, fields["scale_increment_interval"])
    put16(24, fields["scale_decrement_interval"] & 0xFFF)
    data[27] = fields["first_line_bpg_offset"] & 0x1F
    put16(28, fields["nfl_bpg_offset"])
    put16(30, fields["slice_bpg_offset"])
    put16(32, fields["initial_offset"])
    put16(34, fields["final_offset"])
    data[36] = fields["flatness_min_qp"] & 0x1F
    data[37] = fields["flatness_max_qp"] & 0x1F
    put16(38, fields["rc_model_size"])
    data[40] = fields["rc_edge_factor"] & 0xF
    data[41] = fields["rc_quant_incr_limit0"] & 0x1F
    data[42] = fields["rc_quant_incr_limit1"] & 0x1F
    data[43] = ((fields["rc_tgt_offset_hi"] & 0xF) << 4) | (fields["rc_tgt_offset_lo"] & 0xF)
    for index, threshold in enumerate(fields["rc_buf_thresh"]):
        data[44 + index] = threshold >> 6
    for index in range(15):
        word = ((fields["range_min_qp"][index] << 11) | (fields["range_max_qp"][index] << 6)
                | (fields["range_bpg_offset"][index] & 0x3F))
        put16(58 + 2 * index, word)
    data[88] = (fields["native_420"] << 1) | fields["native_422"]
    return bytes(data)


def parse_pps(pps):
    if len(pps) != 128:
        raise ValueError("a PPS has 128 bytes")

    def get16(offset):
        return int.from_bytes(pps[offset:offset + 2], "big")

    ranges = [get16(58 + 2 * index) for index in range(15)]
    return dict(
        dsc_version_major=pps[0] >> 4, dsc_version_minor=pps[0] & 0xF, pps_identifier=pps[1],
        bits_per_component=pps[3] >> 4, line_buf_depth=pps[3] & 0xF,
        block_pred_enable=(pps[4] >> 5) & 1, convert_rgb=(pps[4] >> 4) & 1, simple_422=(pps[4] >> 3) & 1,
        vbr_enable=(pps[4] >> 2) & 1, bits_per_pixel=((pps[4] & 3) << 8) | pps[5],
        pic_height=get16(6), pic_width=get16(8), slice_height=get16(10), slice_width=get16(12),
        chunk_size=get16(14), initial_xmit_delay=get16(16) & 0x3FF, initial_dec_delay=get16(18),
        initial_scale_value=pps[21] & 0x3F, scale_increment_interval=get16(22),
        scale_decrement_interval=get16(24) & 0xFFF, first_line_bpg_offset=pps[27] & 0x1F,
        nfl_bpg_offset=get16(28), slice_bpg_offset=get16(30), initial_offset=get16(32), final_offset=get16(34),
        flatness_min_qp=pps[36] & 0x1F, flatness_max_qp=pps[37] & 0x1F, rc_model_size=get16(38),
        rc_edge_factor=pps[40] & 0xF, rc_quant_incr_limit0=pps[41] & 0x1F, rc_quant_incr_limit1=pps[42] & 0x1F,
        rc_tgt_offset_hi=pps[43] >> 4, rc_tgt_offset_lo=pps[43] & 0xF,
        rc_buf_thresh=tuple(value << 6 for value in pps[44:58]),
        range_min_qp=tuple(word >> 11 for word in ranges),
        range_max_qp=tuple((word >> 6) & 0x1F for word in ranges),
        range_bpg_offset=tuple((word & 0x3F) - 64 if word & 0x20 else word & 0x3F for word in ranges),
        native_420=(pps[88] >> 1) & 1, native_422=pps[88] & 1,
    )


def pps_supported(pps):
    try:
        f = parse_pps(pps)
    except ValueError as error:
        return False, str(error)
    if (f["dsc_version_major"], f["dsc_version_minor"]) != (1, 2):
        return False, f"dsc_version {f['dsc_version_major']}.{f['dsc_version_minor']} is not 1.2"
    if f["bits_per_component"] != 8:
        return False, f"bits_per_component {f['bits_per_component']} is not 8"
    if f["convert_rgb"] != 1:
        return False, "convert_rgb is 0"
    for name in ("native_420", "native_422", "simple_422", "vbr_enable"):
        if f[name]:
            return False, f"{name} is set"
    if f["pic_width"] != PIC_WIDTH or f["slice_width"] != SLICE_WIDTH:
        return False, f"pic_width {f['pic_width']} and slice_width {f['slice_width']} are not 7680 and 1920"
    if f["bits_per_pixel"] not in ACCEPTED_BPP:
        return False, f"bits_per_pixel {f['bits_per_pixel']} is not one of {ACCEPTED_BPP}"
    if f["chunk_size"] != SLICE_WIDTH * f["bits_per_pixel"] // 128:
        return False, f"chunk_size {f['chunk_size']} does not match bits_per_pixel"
    if f["slice_height"] < 1 or f["pic_height"] < 1 or f["pic_height"] % f["slice_height"]:
        return False, f"pic_height {f['pic_height']} is not a multiple of slice_height {f['slice_height']}"
    if max(f["range_max_qp"]) > 15:
        return False, "a range_max_qp is above 15"
    bits = rc_bits(f)
    if rbs_min(f) > bits:
        return False, f"rc_bits {bits} is below the rate model's need of {rbs_min(f)}"
    limit = largest_rc_bits(f["bits_per_pixel"])
    if bits > limit:
        return False, f"rc_bits {bits} is above {limit}, the largest that fits the rate buffer"
    return True, f"rc_bits {bits} of at most {limit}"


# colour

def rgb_to_ycocg(rgb):
    rgb = np.asarray(rgb, dtype=np.int32)
    red, green, blue = rgb[..., 0], rgb[..., 1], rgb[..., 2]
    co = red - blue
    t = blue + (co >> 1)
    cg = green - t
    return t + (cg >> 1), co + 256, cg + 256


def ycocg_to_rgb(luma, co, cg):
    co = np.asarray(co, dtype=np.int32) - 256
    cg = np.asarray(cg, dtype=np.int32) - 256
    t = np.asarray(luma, dtype=np.int32) - (cg >> 1)
    green = cg + t
    blue = t - (co >> 1)
    red = co + blue
    return np.clip(np.stack([red, green, blue], axis=-1), 0, 255).astype(np.uint8)


# rate control

class RateControl:
    def __init__(self, fields):
        self.f = fields
        self.groups = GROUPS * fields["slice_height"]
        self.model = fields["initial_offset"] << 11
        self.fullness = 0
        self.prev_qp = 0
        self.last_bits = 0
        self.last_line = 0
        self.flat = None
        self.model_peak = self.model
        self.pads = 0

    def line_term(self, line):
        return (self.f["first_line_bpg_offset"] << 11) if line == 0 else -self.f["nfl_bpg_offset"]

    def start_group(self, k):
        """QP of group k, and whether its Y unit carries flatness bits."""
        f = self.f
        g = k % GROUPS
        r = sum(1 for threshold in f["rc_buf_thresh"] if self.model > threshold << 11)
        min_qp = f["range_min_qp"][r]
        max_qp = f["range_max_qp"][r]
        if k == 0:
            qp = max_qp
        else:
            bits = self.last_bits
            target = (384 * f["bits_per_pixel"] + (f["range_bpg_offset"][r] << 11)
                      + self.line_term(self.last_line) - f["slice_bpg_offset"]) >> 11
            if bits < target - f["rc_tgt_offset_lo"]:
                qp = self.prev_qp - 1
            elif bits > target + f["rc_tgt_offset_hi"]:
                limit = f["rc_quant_incr_limit0"] if self.last_line == 0 else f["rc_quant_incr_limit1"]
                qp = self.prev_qp + min((bits - target) >> 1, limit)
            else:
                qp = self.prev_qp
            qp = min(max(qp, min_qp), max_qp)

        # flatness, then overflow protection
        if g == 0:
            self.flat = None
        if g % 4 == 0 and self.flat is not None:
            qp = 1 if self.flat else max(qp - 4, 0)
            self.flat = None
        if r == 14:
            qp = f["range_max_qp"][14]
        self.prev_qp = qp
        flat_bits = g % 4 == 0 and g + 4 < GROUPS and f["flatness_min_qp"] <= qp <= f["flatness_max_qp"]
        return qp, flat_bits

    def end_group(self, k, bits):
        """Update after group k with its bit count. Returns 1 when a padding word follows."""
        if k == self.groups - 1:
            return 0
        f = self.f
        line = k // GROUPS
        drain = clamp(3 * (k + 1) - f["initial_xmit_delay"], 0, 3)
        self.fullness += 16 * bits - f["bits_per_pixel"] * drain
        pad = 1 if self.fullness < 0 else 0
        self.fullness += 768 * pad
        self.pads += pad
        self.model += (((bits + MUX_WORD_BITS * pad) << 11) - 384 * f["bits_per_pixel"]
                       - self.line_term(line) + f["slice_bpg_offset"])
        self.model_peak = max(self.model_peak, self.model)
        self.last_bits = bits
        self.last_line = line
        return pad


def adjusted_sizes(pred, pred_ql, qlevels):
    return [clamp(pred[c] + pred_ql[c] - qlevels[c], 0, DEPTH[c] - qlevels[c] - 1) for c in range(3)]


def needed_size(q):
    if q == 0:
        return 0
    return q.bit_length() + 1 if q > 0 else (~q).bit_length() + 1


def next_pred(residuals):
    sizes = [needed_size(q) for q in residuals]
    return (sizes[0] + sizes[1] + 2 * sizes[2] + 2) >> 2


def quantize(error, qlevel):
    offset = ((1 << qlevel) >> 1) - 1 if qlevel else 0
    return (error + offset) >> qlevel if error >= 0 else -((offset - error) >> qlevel)


# prediction

class LineContext:
    """What the predictors need from the line above, computed once per line."""

    def __init__(self, above, block_pred_enable):
        self.above = above
        if above is None:
            self.filtered = None
            self.vectors = [0] * GROUPS
            return
        planes = np.array(above, dtype=np.int32)
        left = np.concatenate((planes[:, :1], planes[:, :-1]), axis=1)
        right = np.concatenate((planes[:, 1:], planes[:, -1:]), axis=1)
        self.filtered = ((left + 2 * planes + right + 2) >> 2).tolist()
        self.vectors = block_vectors(planes) if block_pred_enable else [0] * GROUPS

    def above_pixels(self, x0):
        columns = [clamp(x0 - 2 + m, 0, SLICE_WIDTH - 1) for m in range(7)]
        return [tuple(self.above[c][x] for c in range(3)) for x in columns]


def block_vectors(planes):
    """Block prediction vector of every group (negative), or 0 where MMAP is kept."""
    far = 1 << 30
    x0 = np.arange(GROUPS) * 3

    def group_sad(distance):
        per_pixel = np.full(SLICE_WIDTH, far, dtype=np.int64)
        per_pixel[distance:] = np.abs(planes[:, distance:] - planes[:, :-distance]).sum(axis=0)
        sad = per_pixel[x0] + per_pixel[x0 + 1] + per_pixel[x0 + 2]
        return np.where(x0 >= distance, sad, far)

    sads = np.stack([group_sad(distance) for distance in range(3, 11)])
    best = sads.argmin(axis=0)
    best_sad = sads.min(axis=0)
    use = (best_sad < far) & (best_sad < group_sad(1))
    return [-(int(b) + 3) if u else 0 for b, u in zip(best, use)]


def predict(c, x, current, context, qlevel, vector):
    if vector:
        return current[c][x + vector]
    if context.above is None:
        return current[c][x - 1] if x else MIDPOINT[c]
    above = context.above[c]
    filtered = context.filtered[c]
    half = (1 << qlevel) >> 1
    b = above[x] + clamp(filtered[x] - above[x], -half, half)
    if x == 0:
        return b
    a = current[c][x - 1]
    left_above = above[x - 1] + clamp(filtered[x - 1] - above[x - 1], -half, half)
    if a < b:
        return clamp(a + b - left_above, a, b)
    return clamp(a + b - left_above, b, a)


# history

class History:
    """Move-to-front list of the line's pixels, valid entries only (the invalid ones are always the tail).

    An index selects from the left pixel followed by the list as it stood before the left pixel entered it,
    so the engine needs only the left pixel in its final select and never a compare against it.
    """

    def __init__(self):
        self.entries = []
        self.before = []
        self.left = None

    def copy(self):
        other = History()
        other.entries = list(self.entries)
        other.before = list(self.before)
        other.left = self.left
        return other

    def update(self, pixel):
        self.before = list(self.entries)
        self.left = pixel
        if pixel in self.entries:
            self.entries.remove(pixel)
        self.entries.insert(0, pixel)
        del self.entries[HISTORY_SIZE:]

    def visible(self, above):
        """(index, pixel) pairs that an index can select."""
        last = HISTORY_SIZE - 1 if above is None else ABOVE_ENTRIES - 1
        pairs = [] if self.left is None else [(0, self.left)]
        pairs += [(j + 1, pixel) for j, pixel in enumerate(self.before[:last])]
        if above is not None:
            pairs += [(ABOVE_ENTRIES + m, pixel) for m, pixel in enumerate(above)]
        return pairs

    def lookup(self, index, above):
        if above is not None and index >= ABOVE_ENTRIES:
            return above[index - ABOVE_ENTRIES], True
        if index == 0:
            return (self.left, True) if self.left is not None else ((0, 0, 0), False)
        if index - 1 < len(self.before):
            return self.before[index - 1], True
        return (0, 0, 0), False


# encoder

def flatness_type(original, x0):
    start = x0 + 11
    ranges = [max(plane[start:start + 13]) - min(plane[start:start + 13]) for plane in original]
    if max(ranges) <= 2:
        return 1
    if max(ranges) <= 16:
        return 0
    return None


def prefix(delta, max_delta):
    return "1" * delta + ("0" if delta < max_delta else "")


def residual_bits(residuals, size):
    if size == 0:
        return ""
    mask = (1 << size) - 1
    return "".join(format(q & mask, f"0{size}b") for q in residuals)


def encode_group(original, current, context, history, x0, qlevels, adjusted, flat_text, vector, starved=False):
    """Code one group. Returns the unit strings, the residuals (None for history), the pixels and the MPP flags.

    A starved group sends zero residuals at the adjusted size, which is the cheapest legal coding.
    """
    max_sizes = [DEPTH[c] - qlevels[c] for c in range(3)]
    units = []
    residual_sets = []
    midpoint = [False] * 3
    for c in range(3):
        line = current[c]
        residuals = []
        for i in range(3):
            x = x0 + i
            prediction = predict(c, x, current, context, qlevels[c], vector)
            q = 0 if starved else quantize(original[c][x] - prediction, qlevels[c])
            line[x] = clamp(prediction + (q << qlevels[c]), 0, MAXIMUM[c])
            residuals.append(q)
        size = max(adjusted[c], max(needed_size(q) for q in residuals))
        if size >= max_sizes[c]:
            size = max_sizes[c]
            midpoint[c] = True
            low = -(1 << (size - 1))
            residuals = []
            for i in range(3):
                q = clamp(quantize(original[c][x0 + i] - MIDPOINT[c], qlevels[c]), low, -low - 1)
                line[x0 + i] = clamp(MIDPOINT[c] + (q << qlevels[c]), 0, MAXIMUM[c])
                residuals.append(q)
        max_delta = max_sizes[c] - adjusted[c] + (1 if c == 0 else 0)
        units.append(prefix(size - adjusted[c], max_delta) + residual_bits(residuals, size))
        residual_sets.append(residuals)
    pixels = [tuple(current[c][x0 + i] for c in range(3)) for i in range(3)]
    units[0] = flat_text + units[0]

    # history trial
    above = context.above_pixels(x0) if context.above is not None else None
    if starved or history.left is None and above is None:
        return units, residual_sets, pixels, midpoint
    tolerance = [(1 << qlevel) >> 1 for qlevel in qlevels]
    trial = history.copy()
    chosen = []
    for i in range(3):
        target = tuple(original[c][x0 + i] for c in range(3))
        best = None
        for index, pixel in trial.visible(above):
            errors = [abs(pixel[c] - target[c]) for c in range(3)]
            if errors[0] <= tolerance[0] and errors[1] <= tolerance[1] and errors[2] <= tolerance[2]:
                total = errors[0] + errors[1] + errors[2]
                if best is None or total < best[0]:
                    best = (total, index, pixel)
        if best is None:
            return units, residual_sets, pixels, midpoint
        chosen.append(best)
        trial.update(best[2])
    escape = max_sizes[0] - adjusted[0] + 1
    history_units = [flat_text + "1" * escape + format(chosen[0][1], "05b"),
                     format(chosen[1][1], "05b"), format(chosen[2][1], "05b")]
    if sum(map(len, history_units)) > sum(map(len, units)):
        return units, residual_sets, pixels, midpoint
    for i, (_, _, pixel) in enumerate(chosen):
        for c in range(3):
            current[c][x0 + i] = pixel[c]
    return history_units, None, [best[2] for best in chosen], [False] * 3


def request_order(unit_lengths, pads):
    """Substream of every mux word in stream order (3 marks a padding word)."""
    order = [0, 1, 2]
    held = [MUX_WORD_BITS] * 3
    for lengths, pad in zip(unit_lengths[:-1], pads):
        for s in range(3):
            held[s] -= lengths[s]
        for s in range(3):
            if held[s] < MAX_UNIT_BITS:
                order.append(s)
                held[s] += MUX_WORD_BITS
        if pad:
            order.append(3)
    return order


def multiplex(substreams, unit_lengths, pads, total_bytes):
    texts = ["".join(parts) for parts in substreams]
    position = [0, 0, 0]
    words = []
    for s in request_order(unit_lengths, pads):
        if s == 3:
            words.append("0" * MUX_WORD_BITS)
            continue
        words.append(texts[s][position[s]:position[s] + MUX_WORD_BITS].ljust(MUX_WORD_BITS, "0"))
        position[s] += MUX_WORD_BITS
    if any(position[s] < len(texts[s]) for s in range(3)):
        raise AssertionError("a substream was not fully requested")
    stream_bytes = len(words) * MUX_WORD_BITS // 8
    if stream_bytes > total_bytes:
        raise ValueError(f"slice needs {stream_bytes} bytes, more than its {total_bytes}")
    text = "".join(words)
    data = int(text, 2).to_bytes(stream_bytes, "big") if text else b""
    return data + bytes(total_bytes - stream_bytes)


def encode_slice_detail(pixels, pps):
    """Encode one slice. Returns the chunks, the reconstructed YCoCg planes and the qlevels of every sample."""
    f = parse_pps(pps) if isinstance(pps, (bytes, bytearray)) else pps
    height = f["slice_height"]
    pixels = np.asarray(pixels)
    if pixels.shape != (height, SLICE_WIDTH, 3):
        raise ValueError(f"a slice is {height} x {SLICE_WIDTH} x 3, got {pixels.shape}")
    planes = [plane.tolist() for plane in rgb_to_ycocg(pixels)]
    rc = RateControl(f)
    substreams = [[], [], []]
    unit_lengths = []
    pads = []
    recon = [[], [], []]
    qlevel_map = np.zeros((height, SLICE_WIDTH, 3), dtype=np.int8)
    pred = [0, 0, 0]
    pred_ql = None
    above = None
    coded = 0
    starved = 0
    counts = dict(history=0, block=0, midpoint=0, flat=0)
    budget = 8 * height * f["chunk_size"]
    for y in range(height):
        original = [planes[c][y] for c in range(3)]
        context = LineContext(above, f["block_pred_enable"])
        current = [[0] * SLICE_WIDTH for _ in range(3)]
        history = History()
        for g in range(GROUPS):
            k = y * GROUPS + g
            x0 = 3 * g
            qp, flat_bits = rc.start_group(k)
            qlevels = (LUMA_QLEVEL[qp], CHROMA_QLEVEL[qp], CHROMA_QLEVEL[qp])
            if pred_ql is None:
                pred_ql = list(qlevels)
            adjusted = adjusted_sizes(pred, pred_ql, qlevels)
            flat_text = ""
            if flat_bits:
                kind = flatness_type(original, x0)
                flat_text = "0" if kind is None else "1" + str(kind)
                if kind is not None:
                    rc.flat = kind
            arguments = (original, current, context, history, x0, qlevels, adjusted, flat_text, context.vectors[g])
            units, residual_sets, group_pixels, midpoint = encode_group(*arguments)

            # keep the slice within its bytes whatever the rate control did
            remaining = rc.groups - k - 1
            if coded + sum(map(len, units)) + 3 * remaining + STARVE_MARGIN_BITS > budget:
                units, residual_sets, group_pixels, midpoint = encode_group(*arguments, starved=True)
                starved += 1
            for pixel in group_pixels:
                history.update(pixel)
            if residual_sets is None:
                counts["history"] += 1
            else:
                counts["block"] += bool(context.vectors[g])
                counts["midpoint"] += sum(midpoint)
            counts["flat"] += flat_text.startswith("1")
            pred = adjusted if residual_sets is None else [next_pred(r) for r in residual_sets]
            pred_ql = list(qlevels)
            qlevel_map[y, x0:x0 + 3] = qlevels
            for s in range(3):
                substreams[s].append(units[s])
            lengths = [len(unit) for unit in units]
            unit_lengths.append(lengths)
            pad = rc.end_group(k, sum(lengths))
            pads.append(pad)
            coded += sum(lengths) + MUX_WORD_BITS * pad
        for c in range(3):
            recon[c].append(current[c])
        above = current
    data = multiplex(substreams, unit_lengths, pads, height * f["chunk_size"])
    chunk = f["chunk_size"]
    chunks = [data[y * chunk:(y + 1) * chunk] for y in range(height)]
    info = dict(qlevels=qlevel_map, model_peak=rc.model_peak / 2048, pads=rc.pads, starved=starved, counts=counts,
                used_bytes=len(data.rstrip(b"\0")))
    return chunks, np.array(recon, dtype=np.int32), info


def encode_slice(pixels, pps):
    return encode_slice_detail(pixels, pps)[0]


# decoder

class Substreams:
    """The three funnel shifters and the mux word reader of one slice."""

    def __init__(self, data):
        self.data = data
        self.word = 0
        self.bits = [0, 0, 0]
        self.count = [0, 0, 0]

    def take(self, s):
        start = self.word * 6
        if start + 6 > len(self.data):
            raise DecodeError("mux word past the end of the slice")
        self.bits[s] = (self.bits[s] << MUX_WORD_BITS) | int.from_bytes(self.data[start:start + 6], "big")
        self.count[s] += MUX_WORD_BITS
        self.word += 1

    def skip(self):
        self.word += 1

    def read(self, s, width):
        if width > self.count[s]:
            raise DecodeError("unit longer than its shifter holds")
        self.count[s] -= width
        value = self.bits[s] >> self.count[s]
        self.bits[s] &= (1 << self.count[s]) - 1
        return value

    def unary(self, s, max_delta):
        delta = 0
        while delta < max_delta and self.read(s, 1):
            delta += 1
        return delta

    def signed(self, s, width):
        if width == 0:
            return 0
        value = self.read(s, width)
        return value - (1 << width) if value >> (width - 1) else value


def decode_slice_detail(chunks, pps, record=False):
    """Decode one slice from its chunks. Returns the YCoCg planes, the word trace and the decode errors.

    With record, the trace also lists the decoder's state at every group for comparison with the engine.
    """
    f = parse_pps(pps) if isinstance(pps, (bytes, bytearray)) else pps
    height = f["slice_height"]
    data = b"".join(bytes(chunk) for chunk in chunks)
    if len(data) != height * f["chunk_size"]:
        raise DecodeError(f"slice has {len(data)} bytes, expected {height * f['chunk_size']}")
    stream = Substreams(data)
    rc = RateControl(f)
    for s in range(3):
        stream.take(s)
    needed = [stream.word]
    taken = [stream.word]
    groups = []
    errors = 0
    recon = [[], [], []]
    pred = [0, 0, 0]
    pred_ql = None
    above = None
    for y in range(height):
        context = LineContext(above, f["block_pred_enable"])
        current = [[0] * SLICE_WIDTH for _ in range(3)]
        history = History()
        for g in range(GROUPS):
            k = y * GROUPS + g
            x0 = 3 * g
            qp, flat_bits = rc.start_group(k)
            qlevels = (LUMA_QLEVEL[qp], CHROMA_QLEVEL[qp], CHROMA_QLEVEL[qp])
            if pred_ql is None:
                pred_ql = list(qlevels)
            adjusted = adjusted_sizes(pred, pred_ql, qlevels)
            max_sizes = [DEPTH[c] - qlevels[c] for c in range(3)]
            before = list(stream.count)

            if flat_bits and stream.read(0, 1):
                rc.flat = stream.read(0, 1)
            escape = max_sizes[0] - adjusted[0] + 1
            delta = stream.unary(0, escape)

            flat_sent = "-" if not flat_bits else "0" if rc.flat is None else "1" + str(rc.flat)
            if delta == escape:
                # history group
                indices = [stream.read(s, 5) for s in range(3)]
                mode = "history " + " ".join(map(str, indices))
                above_pixels = context.above_pixels(x0) if context.above is not None else None
                for i, index in enumerate(indices):
                    pixel, valid = history.lookup(index, above_pixels)
                    errors += not valid
                    for c in range(3):
                        current[c][x0 + i] = pixel[c]
                    history.update(pixel)
                pred = adjusted
            else:
                sizes = [adjusted[0] + delta]
                for c in (1, 2):
                    sizes.append(adjusted[c] + stream.unary(c, max_sizes[c] - adjusted[c]))
                residual_sets = [[stream.signed(c, sizes[c]) for _ in range(3)] for c in range(3)]
                vector = context.vectors[g]
                mode = (f"sizes {sizes[0]} {sizes[1]} {sizes[2]} "
                        + ("mpp " + "".join("yn"[sizes[c] != max_sizes[c]] for c in range(3)) + " ")
                        + (f"block {vector}" if vector else "mmap"))
                for c in range(3):
                    line = current[c]
                    step = qlevels[c]
                    midpoint = sizes[c] == max_sizes[c]
                    for i in range(3):
                        x = x0 + i
                        base = MIDPOINT[c] if midpoint else predict(c, x, current, context, step, vector)
                        line[x] = clamp(base + (residual_sets[c][i] << step), 0, MAXIMUM[c])
                for i in range(3):
                    history.update(tuple(current[c][x0 + i] for c in range(3)))
                pred = [next_pred(r) for r in residual_sets]
            pred_ql = list(qlevels)

            lengths = [before[s] - stream.count[s] for s in range(3)]
            if record:
                groups.append(f"line {y} group {g} qp {qp} ql {qlevels[0]} {qlevels[1]} {qlevels[2]} "
                              f"adj {adjusted[0]} {adjusted[1]} {adjusted[2]} flat {flat_sent} {mode} "
                              f"bits {lengths[0]} {lengths[1]} {lengths[2]} model {rc.model} fullness {rc.fullness} "
                              f"word {stream.word}")
            pad = rc.end_group(k, sum(lengths))
            if k < rc.groups - 1:
                for s in range(3):
                    if stream.count[s] < MAX_UNIT_BITS:
                        stream.take(s)
                needed.append(stream.word)
                if pad:
                    stream.skip()
                taken.append(stream.word)
        for c in range(3):
            recon[c].append(current[c])
        above = current
    trace = dict(needed=needed, taken=taken, used_bytes=6 * stream.word, groups=groups)
    return np.array(recon, dtype=np.int32), trace, errors


def decode_slice(chunks, pps):
    planes, _, _ = decode_slice_detail(chunks, pps)
    return ycocg_to_rgb(planes[0], planes[1], planes[2])


# frames

def encode_frame(picture, pps):
    f = parse_pps(pps)
    picture = np.asarray(picture)
    height = f["slice_height"]
    if picture.shape != (f["pic_height"], PIC_WIDTH, 3):
        raise ValueError(f"picture is {f['pic_height']} x {PIC_WIDTH} x 3, got {picture.shape}")
    lines = [[None] * SLICES for _ in range(f["pic_height"])]
    for top in range(0, f["pic_height"], height):
        for s in range(SLICES):
            block = picture[top:top + height, s * SLICE_WIDTH:(s + 1) * SLICE_WIDTH]
            for y, chunk in enumerate(encode_slice(block, f)):
                lines[top + y][s] = chunk
    return lines


def decode_frame(chunks, pps):
    f = parse_pps(pps)
    height = f["slice_height"]
    picture = np.zeros((f["pic_height"], PIC_WIDTH, 3), dtype=np.uint8)
    for top in range(0, f["pic_height"], height):
        for s in range(SLICES):
            column = [chunks[top + y][s] for y in range(height)]
            picture[top:top + height, s * SLICE_WIDTH:(s + 1) * SLICE_WIDTH] = decode_slice(column, f)
    return picture


# rate buffer of one engine

def rate_buffer(column_chunks, pps, line_cycles=LINE_CYCLES, capacity=RATE_BUFFER_BYTES):
    """Cycle model of one engine's rate buffer over a slice column.

    Chunk y arrives from core cycle y * line_cycles at 16 bytes per link clock (81/20 bytes per core cycle),
    written in 8-byte words. Decoding follows the codec document's timing rule.
    """
    f = parse_pps(pps)
    height = f["slice_height"]
    chunk = f["chunk_size"]
    lines = len(column_chunks)
    if chunk * 20 > 81 * line_cycles:
        raise ValueError("a chunk takes longer than a line to arrive")

    def arrived(t):
        if t < 0:
            return 0
        line = min(t // line_cycles, lines)
        if line >= lines:
            return lines * chunk
        return line * chunk + min(chunk, (t - line * line_cycles) * 81 // 20 // 8 * 8)

    def arrival_time(slice_index, offset):
        line = (offset - 1) // chunk
        within = ceil_div(offset - line * chunk, 8) * 8
        return (slice_index * height + line) * line_cycles + ceil_div(within * 20, 81)

    peak = 0
    peak_time = 0
    least_ahead = None
    stall_cycles = 0
    stalled_groups = 0
    removed = 0
    finish = 0
    starts = []
    for slice_index in range(lines // height):
        column = column_chunks[slice_index * height:(slice_index + 1) * height]
        _, trace, _ = decode_slice_detail(column, f)
        first = arrival_time(slice_index, 8)
        start = max(first + f["initial_dec_delay"], finish)
        starts.append(start)
        base = removed
        moment = start
        for k, (need, take) in enumerate(zip(trace["needed"], trace["taken"])):
            ready = arrival_time(slice_index, 6 * need)
            earliest = start if k == 0 else moment + 3
            if ready > earliest:
                stall_cycles += ready - earliest
                stalled_groups += 1
            moment = max(earliest, ready)
            ahead = arrived(moment) - (base + 6 * need)
            least_ahead = ahead if least_ahead is None else min(least_ahead, ahead)

            # peak just before the words for this group leave the buffer
            occupancy = arrived(moment) - removed
            if occupancy > peak:
                peak, peak_time = occupancy, moment
            removed = base + 6 * take
        finish = moment + 3
        occupancy = arrived(finish) - removed
        if occupancy > peak:
            peak, peak_time = occupancy, finish
        removed = base + height * chunk
    return dict(peak=peak, peak_time=peak_time, overflow=peak > capacity, stall_cycles=stall_cycles,
                stalled_groups=stalled_groups, least_ahead=least_ahead, starts=starts, finish=finish,
                rc_bits=rc_bits(f))


def group_bits(chunks, pps):
    """Bits that leave the rate buffer as each group of a slice starts, as lines x 640."""
    f = parse_pps(pps) if isinstance(pps, (bytes, bytearray)) else pps
    _, trace, _ = decode_slice_detail(chunks, f)
    taken = trace["taken"]
    words = [taken[0]] + [taken[k] - taken[k - 1] for k in range(1, len(taken))]
    bits = [MUX_WORD_BITS * count for count in words]
    return [bits[y * GROUPS:(y + 1) * GROUPS] for y in range(f["slice_height"])]


# self test

def test_pictures(height, seed=1):
    rng = np.random.default_rng(seed)
    x = np.arange(PIC_WIDTH)
    y = np.arange(height)[:, None]
    pictures = {}
    pictures["flat"] = np.broadcast_to(np.array([90, 150, 60], dtype=np.uint8), (height, PIC_WIDTH, 3)).copy()
    ramp = np.stack(np.broadcast_arrays((x + 3 * y) % 256, (x // 2 + 7 * y) % 256, 255 - (x // 3) % 256 + 0 * y),
                    axis=-1)
    pictures["ramp"] = ramp.astype(np.uint8)
    pictures["noise"] = rng.integers(0, 256, (height, PIC_WIDTH, 3), dtype=np.uint8)
    text = np.full((height, PIC_WIDTH, 3), 245, dtype=np.uint8)
    strokes = rng.random((height, PIC_WIDTH // 4)) < 0.35
    glyphs = np.repeat(strokes, 4, axis=1) & ((x % 7) != 0)
    text[glyphs] = (20, 20, 30)
    text[:, (x // 480) % 2 == 1] = 255 - text[:, (x // 480) % 2 == 1]
    pictures["text"] = text
    mixed = np.empty((height, PIC_WIDTH, 3), dtype=np.uint8)
    mixed[:] = (40, 80, 120)
    busy = rng.integers(0, 256, (height, SLICE_WIDTH, 3), dtype=np.uint8)
    mixed[:, SLICE_WIDTH:2 * SLICE_WIDTH] = busy
    mixed[:, 3 * SLICE_WIDTH:] = busy[:, ::-1]
    pictures["flat beside busy"] = mixed
    return pictures


def full_then_empty(height, seed=2):
    """Slice column whose rate model goes full (noise) then empty (flat)."""
    rng = np.random.default_rng(seed)
    column = np.empty((height, SLICE_WIDTH, 3), dtype=np.uint8)
    column[:] = (128, 128, 128)
    column[:height // 2] = rng.integers(0, 256, (height // 2, SLICE_WIDTH, 3), dtype=np.uint8)
    return column


def psnr(a, b):
    error = np.mean((a.astype(np.float64) - b.astype(np.float64)) ** 2)
    return float("inf") if error == 0 else 10 * math.log10(255 * 255 / error)


def selftest():
    failures = []

    def check(condition, text):
        print(("ok    " if condition else "FAIL  ") + text)
        if not condition:
            failures.append(text)

    # PPS
    pps = make_pps()
    fields = parse_pps(pps)
    check(pack_pps(fields) == pps, "PPS packs back to the same bytes")
    check((fields["chunk_size"], fields["initial_xmit_delay"], fields["initial_dec_delay"], rc_bits(fields))
          == (1680, 586, 1390, 13832), "recommended 7 bpp PPS: chunk 1680, delays 586 and 1390, rc_bits 13832")
    check(pps_supported(pps)[0], "recommended PPS accepted: " + pps_supported(pps)[1])
    check(pps_supported(make_pps(first_line_bpg_offset=15))[0], "first_line_bpg_offset 15 accepted")
    check(not pps_supported(make_pps(first_line_bpg_offset=16))[0],
          "first_line_bpg_offset 16 refused: " + pps_supported(make_pps(first_line_bpg_offset=16))[1])
    for name, value in (("bits_per_component", 10), ("native_420", 1), ("convert_rgb", 0), ("bits_per_pixel", 136)):
        accepted, reason = pps_supported(make_pps(**{name: value}))
        check(not accepted, f"{name} {value} refused: {reason}")
    check(not pps_supported(make_pps(initial_dec_delay=1000))[0], "initial_dec_delay below the rate model refused")

    # pictures
    height = 4
    pps = make_pps(slice_height=height, pic_height=height)
    fields = parse_pps(pps)
    for name, picture in test_pictures(height).items():
        begin = time.time()
        lines = []
        recon = []
        qlevels = []
        for s in range(SLICES):
            block = picture[:, s * SLICE_WIDTH:(s + 1) * SLICE_WIDTH]
            chunks, planes, info = encode_slice_detail(block, fields)
            lines.append(chunks)
            recon.append(planes)
            qlevels.append(info["qlevels"])
        encoded = time.time() - begin
        frame_chunks = [[lines[s][y] for s in range(SLICES)] for y in range(height)]
        decoded = decode_frame(frame_chunks, pps)
        elapsed = time.time() - begin
        planes = np.concatenate(recon, axis=2)
        expected = ycocg_to_rgb(planes[0], planes[1], planes[2])
        original = np.stack(rgb_to_ycocg(picture))
        bound = (1 << np.moveaxis(np.concatenate(qlevels, axis=1), -1, 0).astype(np.int32)) - 1
        sizes = all(len(chunk) == fields["chunk_size"] for line in frame_chunks for chunk in line)
        check(sizes and np.array_equal(decoded, expected) and np.all(np.abs(planes - original) <= bound),
              f"{name}: decode equals the encoder's reconstruction, error within 2^qlevel - 1, "
              f"PSNR {psnr(decoded, picture):.1f} dB, encode {encoded:.1f} s, total {elapsed:.1f} s")

    # determinism and a damaged stream
    picture = test_pictures(height)["text"][:, :SLICE_WIDTH]
    first = encode_slice(picture, fields)
    check(first == encode_slice(picture, fields), "encoding is deterministic")
    damaged = [bytearray(chunk) for chunk in first]
    damaged[1][100] ^= 0x10
    try:
        same = np.array_equal(decode_slice(damaged, fields), decode_slice(first, fields))
    except DecodeError:
        same = False
    check(not same, "a flipped bit in chunk 1 changes the decoded slice")

    # rate buffer
    print("rate buffer of one engine, 8-line slices, two slices of a column whose model goes full then empty:")
    column = np.concatenate([full_then_empty(8), full_then_empty(8, seed=3)])
    accepted, refused = largest_accepted(slice_height=8, pic_height=16)
    for label, case in (("recommended", make_pps(slice_height=8, pic_height=16)),
                        ("first_line_bpg_offset 15", make_pps(slice_height=8, pic_height=16,
                                                              first_line_bpg_offset=15)),
                        ("largest accepted rc_bits", accepted)):
        case_fields = parse_pps(case)
        chunks = []
        for top in (0, 8):
            chunks += encode_slice(column[top:top + 8], case_fields)
        result = rate_buffer(chunks, case)
        check(not result["overflow"] and result["stall_cycles"] == 0,
              f"{label}: rc_bits {result['rc_bits']}, peak {result['peak']} bytes of {RATE_BUFFER_BYTES}, "
              f"stall cycles {result['stall_cycles']}, least bytes ahead {result['least_ahead']}")
    check(not pps_supported(refused)[0], f"rc_bits {rc_bits(parse_pps(refused))} refused")

    # a refused PPS must show why
    case = make_pps(slice_height=8, pic_height=16, first_line_bpg_offset=20)
    chunks = []
    for top in (0, 8):
        chunks += encode_slice(column[top:top + 8], parse_pps(case))
    result = rate_buffer(chunks, case)
    check(result["overflow"] and not pps_supported(case)[0],
          f"first_line_bpg_offset 20 is refused and overflows: peak {result['peak']} bytes")

    print(f"{len(failures)} failed" if failures else "all passed")
    return not failures


def largest_accepted(**fields):
    """PPS at the largest accepted rc_bits and the next one up, by stepping initial_dec_delay."""
    delay = parse_pps(make_pps(**fields))["initial_dec_delay"]
    accepted = make_pps(**fields)
    while True:
        delay += 1
        pps = make_pps(initial_dec_delay=delay, **fields)
        if not pps_supported(pps)[0]:
            return accepted, pps
        accepted = pps


def dump(folder, picture_name, lines, column, bits_per_pixel):
    """Write one slice's stream, its pixels and the decoder's group states for an engine testbench."""
    from pathlib import Path
    out = Path(folder)
    out.mkdir(parents=True, exist_ok=True)
    pps = make_pps(slice_height=lines, pic_height=lines, bits_per_pixel=bits_per_pixel)
    f = parse_pps(pps)
    pixels = test_pictures(lines)[picture_name][:, column * SLICE_WIDTH:(column + 1) * SLICE_WIDTH]
    chunks = encode_slice(pixels, f)
    planes, trace, _ = decode_slice_detail(chunks, f, record=True)
    decoded = ycocg_to_rgb(planes[0], planes[1], planes[2])
    data = b"".join(chunks)
    (out / "pps.hex").write_text("".join(f"{byte:02x}\n" for byte in pps))
    words = [int.from_bytes(data[i:i + 8], "little") for i in range(0, len(data), 8)]
    (out / "stream.hex").write_text("".join(f"{word:016x}\n" for word in words))
    rgb = decoded.reshape(-1, 3).astype(np.int64)
    (out / "pixels.hex").write_text("".join(f"{(r << 16) | (g << 8) | b:06x}\n" for r, g, b in rgb))
    (out / "groups.txt").write_text("\n".join(trace["groups"]) + "\n")
    print(f"{out}: {lines} lines of {picture_name!r} slice {column}, {len(words)} stream words, "
          f"{len(trace['groups'])} groups")


def main():
    parser = argparse.ArgumentParser(description="Reference codec of the Apure-DSC codec subset.")
    parser.add_argument("--selftest", action="store_true", help="encode and decode test pictures")
    parser.add_argument("--dump", metavar="FOLDER", help="write one slice's stream, pixels and group states")
    parser.add_argument("--picture", default="text", help="test picture for --dump")
    parser.add_argument("--lines", type=int, default=4, help="slice height for --dump")
    parser.add_argument("--column", type=int, default=0, help="slice column 0 to 3 for --dump")
    parser.add_argument("--bpp16", type=int, default=112, help="bits_per_pixel in 1/16 bit for --dump")
    arguments = parser.parse_args()
    if arguments.selftest:
        sys.exit(0 if selftest() else 1)
    if arguments.dump:
        dump(arguments.dump, arguments.picture, arguments.lines, arguments.column, arguments.bpp16)
        return
    parser.print_help()


if __name__ == "__main__":
    main()
