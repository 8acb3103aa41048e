"""Bit-accurate model of the 2,048-point FFT, its twiddle tables and the reorder pairs."""

import math
import sys

import numpy as np

POINTS = 2048
HALF = POINTS // 2
TABLE_WORDS = 512
TWIDDLE_FRACTION = 15

# Points of the sub-transform in front of each twiddle multiplier, in pipeline order
MULTIPLIER_POINTS = (2048, 512, 128, 32, 8)
NOT_CLIPPED = (0, 0, 0, 0)


def _table_entry(index):
    """W_2048 ** (512 + index) as Q1.15 integers (re, im), each rounded half up."""
    angle = 2.0 * math.pi * index / POINTS
    scale = 1 << TWIDDLE_FRACTION
    return math.floor(-scale * math.sin(angle) + 0.5), math.floor(-scale * math.cos(angle) + 0.5)


def twiddle_table():
    """The 512 words that software loads into the twiddle table.

    Word m holds W_2048 ** (512 + m) = -sin(2 pi m / 2048) - j cos(2 pi m / 2048),
    the second quarter of the circle, in which neither part is positive, so -1
    is exact and +1 is never needed. Both parts are Q1.15 (value / 32768),
    rounded half up, real part in bits 15:0 and imaginary part in bits 31:16 as
    two's complement.
    """
    words = []
    for index in range(TABLE_WORDS):
        re, im = _table_entry(index)
        words.append(((im & 0xFFFF) << 16) | (re & 0xFFFF))
    return words


def table_values(table):
    """Split 512 table words into int64 arrays (re, im) of signed 16-bit parts."""
    words = np.asarray(table, dtype=np.int64)
    if words.shape != (TABLE_WORDS,):
        raise ValueError(f"the twiddle table holds {TABLE_WORDS} words, not {words.shape}")
    if words.min() < 0 or words.max() > 0xFFFFFFFF:
        raise ValueError("twiddle table words are unsigned 32-bit")
    re = words & 0xFFFF
    im = (words >> 16) & 0xFFFF
    re = np.where(re >= 0x8000, re - 0x10000, re)
    im = np.where(im >= 0x8000, im - 0x10000, im)
    return re, im


def constant_table(points):
    """Quarter table of W_points held in logic, as (re, im) int64 arrays of points/4 entries.

    Entry m is W_points ** (points/4 + m), which is entry m * 2048/points of the
    default twiddle table, so every multiplier rounds its twiddles alike.
    """
    re, im = table_values(twiddle_table())
    step = POINTS // points
    return re[::step][: points // 4], im[::step][: points // 4]


def rotated_twiddle(exponent, quarter_re, quarter_im, points):
    """Twiddle W_points ** exponent as 17-bit integers (re, im), from a quarter table.

    With exponent = (points/4) q + m the twiddle is (-j) ** r times entry m,
    r = (q + 3) mod 4. Multiplying by -j maps (re, im) to (im, -re).
    """
    exponent = np.asarray(exponent, dtype=np.int64)
    quarter = points // 4
    m = exponent % quarter
    r = (exponent // quarter + 3) % 4
    re = quarter_re[m]
    im = quarter_im[m]
    out_re = np.select([r == 0, r == 1, r == 2], [re, im, -re], -im)
    out_im = np.select([r == 0, r == 1, r == 2], [im, -re, -im], re)
    return out_re, out_im


def twiddle_exponents(points):
    """Exponent of W_points at each position of a block of `points` words after the butterfly pair.

    Position s = k1 (points/2) + k2 (points/4) + n3 takes n3 (k1 + 2 k2).
    """
    position = np.arange(points, dtype=np.int64)
    quarter = points // 4
    n3 = position % quarter
    k1 = position // (points // 2)
    k2 = (position // quarter) % 2
    return n3 * (k1 + 2 * k2)


def _half_floor(value):
    return value >> 1


def _butterfly(re, im, span, rotate):
    """Butterflies of words span apart in blocks of 2 span, each result halved and floored.

    With rotate the second word of each butterfly in the second half of every
    block of 4 span is first multiplied by -j, exactly.
    """
    blocks = re.size // (2 * span)
    a_re = re.reshape(blocks, 2, span)[:, 0, :]
    a_im = im.reshape(blocks, 2, span)[:, 0, :]
    b_re = re.reshape(blocks, 2, span)[:, 1, :]
    b_im = im.reshape(blocks, 2, span)[:, 1, :]
    if rotate:
        turn = (np.arange(blocks) % 2 == 1)[:, None]
        b_re, b_im = np.where(turn, b_im, b_re), np.where(turn, -b_re, b_im)
    sum_re = _half_floor(a_re + b_re)
    sum_im = _half_floor(a_im + b_im)
    difference_re = _half_floor(a_re - b_re)
    difference_im = _half_floor(a_im - b_im)
    out_re = np.stack([sum_re, difference_re], axis=1).reshape(-1)
    out_im = np.stack([sum_im, difference_im], axis=1).reshape(-1)
    return out_re, out_im


def complex_product(re, im, twiddle_re, twiddle_im, width):
    """(re + j im)(twiddle_re + j twiddle_im) / 2**15, rounded half up and saturated to `width` bits.

    Returns (re, im, clipped), with clipped the numbers of real parts clipped
    from above and from below and of imaginary parts clipped from above and
    from below.
    """
    limit = 1 << (width - 1)
    half = 1 << (TWIDDLE_FRACTION - 1)
    product_re = re * twiddle_re - im * twiddle_im
    product_im = re * twiddle_im + im * twiddle_re
    out_re = (product_re + half) >> TWIDDLE_FRACTION
    out_im = (product_im + half) >> TWIDDLE_FRACTION
    clipped = tuple(int(np.count_nonzero(test)) for test in (
        out_re >= limit, out_re < -limit, out_im >= limit, out_im < -limit))
    return np.clip(out_re, -limit, limit - 1), np.clip(out_im, -limit, limit - 1), clipped


def bit_reverse(values, bits):
    """Reverse the low `bits` bits of each value."""
    values = np.asarray(values, dtype=np.int64)
    result = np.zeros_like(values)
    for bit in range(bits):
        result |= ((values >> bit) & 1) << (bits - 1 - bit)
    return result


def _check_input(values, width, name):
    values = np.asarray(values, dtype=np.int64)
    if values.shape != (POINTS,):
        raise ValueError(f"{name} must hold {POINTS} samples, not {values.shape}")
    low = -(1 << (width - 1))
    high = (1 << (width - 1)) - 1
    if values.min() < low or values.max() > high:
        raise ValueError(f"{name} does not fit {width} bits")
    return values


def fft2048_stages(re, im, table, width):
    """As fft2048, but also return what each stage produced.

    Returns (out_re, out_im, stages), where stages is a list of 16 entries, one
    for each butterfly stage and each twiddle multiplier in pipeline order:
    (name, re, im, clipped), with re and im in the stage's own output order
    and clipped as from complex_product (zeros for the butterflies).
    """
    if not 12 <= width <= 16:
        raise ValueError("width must be 12 to 16")
    re = _check_input(re, width, "re")
    im = _check_input(im, width, "im")
    table_re, table_im = table_values(table)
    stages = []
    stage = 1
    for points in MULTIPLIER_POINTS:
        re, im = _butterfly(re, im, points // 2, rotate=False)
        stages.append((f"stage{stage}", re, im, NOT_CLIPPED))
        re, im = _butterfly(re, im, points // 4, rotate=True)
        stages.append((f"stage{stage + 1}", re, im, NOT_CLIPPED))
        if points == POINTS:
            quarter_re, quarter_im = table_re, table_im
        else:
            quarter_re, quarter_im = constant_table(points)
        exponent = np.tile(twiddle_exponents(points), POINTS // points)
        twiddle_re, twiddle_im = rotated_twiddle(exponent, quarter_re, quarter_im, points)
        re, im, clipped = complex_product(re, im, twiddle_re, twiddle_im, width)
        stages.append((f"twiddle{points}", re, im, clipped))
        stage += 2
    re, im = _butterfly(re, im, 1, rotate=False)
    stages.append(("stage11", re, im, NOT_CLIPPED))

    natural = np.empty(POINTS, dtype=np.int64)
    natural_im = np.empty(POINTS, dtype=np.int64)
    order = bit_reverse(np.arange(POINTS), 11)
    natural[order] = re
    natural_im[order] = im
    return natural, natural_im, stages


def fft2048(re, im, table, width):
    """2,048-point FFT of one sweep, bit-exact to rtl/fft2048.sv.

    Arguments:
        re, im: the sweep's 2,048 input samples in natural order, signed
            integers of `width` bits (channel a as re, channel b as im).
        table: the 512 words loaded into the twiddle table (twiddle_table()
            for the normal case).
        width: SAMPLE_WIDTH, 12 to 16.

    Returns (re, im), int64 arrays of the 2,048 bins Z[k] in natural order k,
    signed integers of `width` bits. Z[k] approximates
    sum_n x[n] exp(-2 pi j n k / 2048) / 2048: each of the 11 butterfly stages
    halves its sums and differences and floors them, and each twiddle product
    is rounded half up and saturated. The RTL emits Z[k] at output position
    bit_reverse(k, 11).
    """
    out_re, out_im, _ = fft2048_stages(re, im, table, width)
    return out_re, out_im


def reorder_pairs(re, im):
    """Pairs that the reorder releases for one sweep.

    Arguments: re, im, the 2,048 bins of fft2048 in natural order.
    Returns (z_re, z_im, y_re, y_im), int64 arrays over k = 0..1023, with
    z = Z[k] and y = Z[(2048 - k) mod 2048]. The reorder does not change any
    value, so this is only the selection.
    """
    re = np.asarray(re, dtype=np.int64)
    im = np.asarray(im, dtype=np.int64)
    k = np.arange(HALF)
    partner = (POINTS - k) % POINTS
    return re[k], im[k], re[partner], im[partner]


def _rom_lines(points):
    re, im = constant_table(points)
    lines = []
    for index in range(points // 4):
        word = ((int(im[index]) & 0xFFFF) << 16) | (int(re[index]) & 0xFFFF)
        lines.append(f"          {index}: word = 32'h{word:08x};")
    return lines


def write_rom(stream):
    """Write rtl/fft_twiddle_rom.sv, the constant quarter tables of the later multipliers."""
    out = [
        "// Constant twiddle quarter tables, written by `python3 -m model.fft rom`: change the model, not this file.",
        "module fft_twiddle_rom #(",
        "  parameter int TABLE_BITS = 7",
        ") (",
        "  input  logic                  clk,",
        "  input  logic [TABLE_BITS-1:0] address,",
        "  output logic [31:0]           data",
        ");",
        "",
        "  logic [TABLE_BITS-1:0] address_q;",
        "  logic [31:0]           word;",
        "",
        "  // Address and data registers give the two-step read latency of the table macro",
        "  always_ff @(posedge clk) begin",
        "    address_q <= address;",
        "  end",
        "",
        "  always_ff @(posedge clk) begin",
        "    data <= word;",
        "  end",
        "",
        "  generate",
    ]
    cases = [(512, "if (TABLE_BITS == 7)"), (128, "end else if (TABLE_BITS == 5)"), (32, "end else")]
    for points, condition in cases:
        out.append(f"    {condition} begin : g_points_{points}")
        out.append("      always_comb begin")
        out.append("        case (address_q)")
        out.extend(_rom_lines(points))
        out.append("          default: word = '0;")
        out.append("        endcase")
        out.append("      end")
    out.append("    end")
    out.append("  endgenerate")
    out.append("")
    out.append("endmodule")
    stream.write("\n".join(out) + "\n")


def main(argv):
    if argv == ["rom"]:
        write_rom(sys.stdout)
        return 0
    if argv == ["table"]:
        for word in twiddle_table():
            print(f"{word:08x}")
        return 0
    print("usage: python3 -m model.fft rom|table", file=sys.stderr)
    return 2


if __name__ == "__main__":
    sys.exit(main(sys.argv[1:]))
