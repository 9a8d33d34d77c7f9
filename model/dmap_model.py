#!/usr/bin/env python3
# -----------------------------------------------------------------------------
# dmap_model.py    Bit-exact reference model of the demapper
# -----------------------------------------------------------------------------

import argparse
import math
import pathlib

import numpy as np

# -----------------------------------------------------------------------------
# Formats
# -----------------------------------------------------------------------------

SAMPLE_BITS     = 12
ANGLE_BITS      = 16
PHASE_BITS      = 12
CORDIC_STEPS    = 12
CORDIC_GUARD    = 2
MAG_BITS        = 13
KAPPA_BITS      = 12
RADIUS_BITS     = 12
NOISE_BITS      = 12
TERM_BITS       = 12
A_SHIFT         = 20
E_SHIFT         = 21
E_BITS          = 13
COS_ONE         = 1024
COS_SHIFT       = 10
ROOT_BITS       = 13
METRIC_BITS     = 14
METRIC_MIN      = -(1 << (METRIC_BITS - 1))
METRIC_MAX      = (1 << (METRIC_BITS - 1)) - 1
LLR_SCALE_BITS  = 8
LLR_SHIFT       = 6
LLR_LIMIT       = 31
LLR_COUNT       = 5
FINE_LIMIT      = 256

RING_SIZES = {0: (4, 12), 1: (4, 12, 16)}
POINTS     = {0: 16, 1: 32}
LABEL_BITS = {0: 4, 1: 5}
MAX_RINGS  = 3

ID_VALUE = 0x444D4150


def wrap(value, bits):
    return value & ((1 << bits) - 1)


def signed(value, bits):
    value = wrap(value, bits)
    return value - (1 << bits) if value >> (bits - 1) else value


def saturate(value, low, high):
    return max(low, min(high, value))


def fold_cycles(modulation, units):
    return -(-POINTS[modulation] // units)


# -----------------------------------------------------------------------------
# Constant tables
# -----------------------------------------------------------------------------

def atan_table():
    return [round(math.atan(2.0 ** -i) / (2 * math.pi) * (1 << ANGLE_BITS)) for i in range(CORDIC_STEPS)]


def kappa_table():
    table = [(1 << KAPPA_BITS) - 1]
    for variance in range(1, 1 << 10):
        table.append(min((1 << KAPPA_BITS) - 1, (16384 + variance // 2) // variance))
    return table


def cos_table():
    return [round(COS_ONE * math.cos(2 * math.pi * i / (1 << PHASE_BITS))) for i in range(COS_ONE + 1)]


def log_bessel_correction(x):
    # ln I0(x) - x, with the asymptotic series where I0 would overflow
    if x < 50.0:
        return math.log(float(np.i0(x))) - x
    return -0.5 * math.log(2 * math.pi * x) + math.log(1 + 1 / (8 * x) + 9 / (128 * x * x))


def fine_table():
    return [round(-4 * log_bessel_correction((2 * i + 0.5) / 4)) for i in range(FINE_LIMIT // 2)]


def coarse_table():
    return [round(-4 * log_bessel_correction((128 * j + 63.5) / 4)) for j in range(1 << (ROOT_BITS - 7))]


def point_step(modulation, point):
    ring, index = point_ring(modulation, point)
    size = RING_SIZES[modulation][ring]
    return (index * (1 << PHASE_BITS) + size // 2) // size


def point_ring(modulation, point):
    start = 0
    for ring, size in enumerate(RING_SIZES[modulation]):
        if point < start + size:
            return ring, point - start
        start += size
    raise ValueError(point)


ATAN   = atan_table()
KAPPA  = kappa_table()
COS    = cos_table()
FINE   = fine_table()
COARSE = coarse_table()

# -----------------------------------------------------------------------------
# Tables and registers
# -----------------------------------------------------------------------------

def gray(n):
    return n ^ (n >> 1)


def default_labels(modulation):
    bits = LABEL_BITS[modulation]
    inner = [0b1100, 0b1110, 0b1111, 0b1101] if bits == 4 else [0b11000, 0b11010, 0b11110, 0b11100]
    rest = [gray(n) for n in range(1 << bits) if gray(n) not in inner]
    return inner + rest


def default_tables():
    outer = 1647
    return {
        "noise_scale": 256,
        "llr_scale": 16,
        "radius": {0: [round(outer / 2.85), outer, 0], 1: [round(outer / 5.27), round(outer * 2.84 / 5.27), outer]},
        "offset": {0: [512, 171, 0], 1: [512, 171, 0]},
        "label": {0: default_labels(0), 1: default_labels(1)},
    }


REG_ID          = 0x000
REG_CTRL        = 0x004
REG_STATUS      = 0x008
REG_OVERRUNS    = 0x00C
REG_NOISE_SCALE = 0x010
REG_LLR_SCALE   = 0x014
REG_RADIUS      = {0: 0x040, 1: 0x050}
REG_OFFSET      = {0: 0x048, 1: 0x060}
REG_LABEL       = {0: 0x100, 1: 0x180}


def table_writes(tables):
    writes = [(REG_NOISE_SCALE, tables["noise_scale"]), (REG_LLR_SCALE, tables["llr_scale"])]
    for modulation in (0, 1):
        for ring in range(len(RING_SIZES[modulation])):
            writes.append((REG_RADIUS[modulation] + 4 * ring, tables["radius"][modulation][ring]))
            writes.append((REG_OFFSET[modulation] + 4 * ring, tables["offset"][modulation][ring]))
        for point in range(POINTS[modulation]):
            writes.append((REG_LABEL[modulation] + 4 * point, tables["label"][modulation][point]))
    return writes


# -----------------------------------------------------------------------------
# Datapath
# -----------------------------------------------------------------------------

def cordic(i, q, theta):
    if i < 0:
        x, y, z = -i, -q, 1 << (ANGLE_BITS - 1)
    else:
        x, y, z = i, q, 0
    x <<= CORDIC_GUARD
    y <<= CORDIC_GUARD
    for step in range(CORDIC_STEPS):
        if y >= 0:
            x, y, z = x + (y >> step), y - (x >> step), z + ATAN[step]
        else:
            x, y, z = x - (y >> step), y + (x >> step), z - ATAN[step]
        z = wrap(z, ANGLE_BITS)
    magnitude = x >> CORDIC_GUARD
    phase = wrap(z - (theta << (ANGLE_BITS - PHASE_BITS)), ANGLE_BITS)
    phase = wrap((phase + (1 << (ANGLE_BITS - PHASE_BITS - 1))) >> (ANGLE_BITS - PHASE_BITS), PHASE_BITS)
    return magnitude, phase


def ring_terms(magnitude, kappa, radius, noise_scale):
    gain = radius * noise_scale
    a = min((1 << TERM_BITS) - 1, (magnitude * gain) >> A_SHIFT)
    e = min((1 << E_BITS) - 1, (gain * radius) >> E_SHIFT)
    b = kappa * kappa + a * a
    c = 2 * kappa * a
    return b, c, -e


def cosine(angle):
    quadrant, fraction = angle >> 10, angle & 1023
    if quadrant == 0:
        return COS[fraction]
    if quadrant == 1:
        return -COS[1024 - fraction]
    if quadrant == 2:
        return -COS[fraction]
    return COS[1024 - fraction]


def correction(root):
    if root < FINE_LIMIT:
        return FINE[root >> 1]
    return COARSE[root >> 7]


def metric(phase, angle, b, c, e):
    product = c * cosine(wrap(phase - angle, PHASE_BITS))
    square = max(0, b + (product >> COS_SHIFT))
    root = math.isqrt(square)
    return saturate(e + root - correction(root), METRIC_MIN, METRIC_MAX)


def llr(best0, best1, scale):
    product = (best0 - best1) * scale
    rounded = (abs(product) + (1 << (LLR_SHIFT - 1))) >> LLR_SHIFT
    return saturate(rounded if product >= 0 else -rounded, -LLR_LIMIT, LLR_LIMIT)


def unpack_symbol(word):
    return {
        "i": signed(word, 12),
        "q": signed(word >> 12, 12),
        "theta": (word >> 24) & 0xFFF,
        "variance": (word >> 36) & 0x3FF,
        "frame_start": (word >> 46) & 1,
        "modulation": (word >> 47) & 1,
    }


def pack_symbol(i, q, theta, variance, frame_start, modulation):
    return (wrap(i, 12) | wrap(q, 12) << 12 | theta << 24 | variance << 36
            | frame_start << 46 | modulation << 47)


def point_metrics(word, tables):
    symbol = unpack_symbol(word)
    modulation = symbol["modulation"]
    magnitude, phase = cordic(symbol["i"], symbol["q"], symbol["theta"])
    kappa = KAPPA[symbol["variance"]]
    terms = [ring_terms(magnitude, kappa, tables["radius"][modulation][ring], tables["noise_scale"])
             for ring in range(MAX_RINGS)]
    metrics = []
    for point in range(POINTS[modulation]):
        ring, _ = point_ring(modulation, point)
        angle = wrap(tables["offset"][modulation][ring] + point_step(modulation, point), PHASE_BITS)
        metrics.append(metric(phase, angle, *terms[ring]))
    return metrics


def demap(word, tables):
    symbol = unpack_symbol(word)
    modulation = symbol["modulation"]
    bits = LABEL_BITS[modulation]
    metrics = point_metrics(word, tables)
    out = 0
    for k in range(LLR_COUNT):
        best = [METRIC_MIN, METRIC_MIN]
        if k < bits:
            for point, value in enumerate(metrics):
                bit = (tables["label"][modulation][point] >> (bits - 1 - k)) & 1
                best[bit] = max(best[bit], value)
        out |= wrap(llr(best[0], best[1], tables["llr_scale"]), 6) << (6 * k)
    return out | symbol["frame_start"] << 30 | modulation << 31


# -----------------------------------------------------------------------------
# Generated RTL tables
# -----------------------------------------------------------------------------

def sv_case_function(name, width, index_width, values, indent="    "):
    lines = [f"{indent}function automatic logic [{width - 1}:0] {name}(input logic [{index_width - 1}:0] index);",
             f"{indent}    case (index)"]
    for index, value in enumerate(values):
        lines.append(f"{indent}        {index_width}'d{index:<5}: {name} = {width}'d{value};")
    lines += [f"{indent}        default: {name} = '0;", f"{indent}    endcase", f"{indent}endfunction", ""]
    return lines


def write_package(path):
    tables = default_tables()
    lines = [
        "// ----------------------------------------------------------------------------",
        "// dmap_tables_pkg.sv    Constant tables, generated by model/dmap_model.py",
        "// ----------------------------------------------------------------------------",
        "// Generated file: edit the model and run 'make tables' instead.",
        "",
        "package dmap_tables_pkg;",
        "",
    ]
    lines.append(f"    localparam logic [{ANGLE_BITS - 1}:0] ATAN [{CORDIC_STEPS}] = '{{"
                 + ", ".join(f"16'd{v}" for v in ATAN) + "};")
    lines.append("")
    lines += sv_case_function("kappa_lookup", KAPPA_BITS, 10, KAPPA)
    lines += sv_case_function("cos_lookup", 11, 11, COS)
    lines += sv_case_function("fine_lookup", 5, 7, FINE)
    lines += sv_case_function("coarse_lookup", 5, 6, COARSE)
    lines.append("    // point angle step within its ring, by modulation and point")
    for modulation in (0, 1):
        steps = [point_step(modulation, p) for p in range(POINTS[modulation])]
        rings = [point_ring(modulation, p)[0] for p in range(POINTS[modulation])]
        lines.append(f"    localparam logic [{PHASE_BITS - 1}:0] STEP_{POINTS[modulation]} [{POINTS[modulation]}] = '{{"
                     + ", ".join(f"12'd{v}" for v in steps) + "};")
        lines.append(f"    localparam logic [1:0] RING_{POINTS[modulation]} [{POINTS[modulation]}] = '{{"
                     + ", ".join(f"2'd{v}" for v in rings) + "};")
    lines.append("")
    lines.append("    // reset defaults")
    lines.append(f"    localparam logic [{NOISE_BITS - 1}:0] DEFAULT_NOISE_SCALE = 12'd{tables['noise_scale']};")
    lines.append(f"    localparam logic [{LLR_SCALE_BITS - 1}:0] DEFAULT_LLR_SCALE = 8'd{tables['llr_scale']};")
    for modulation in (0, 1):
        n = POINTS[modulation]
        lines.append(f"    localparam logic [11:0] DEFAULT_RADIUS_{n} [3] = '{{"
                     + ", ".join(f"12'd{v}" for v in tables["radius"][modulation]) + "};")
        lines.append(f"    localparam logic [11:0] DEFAULT_OFFSET_{n} [3] = '{{"
                     + ", ".join(f"12'd{v}" for v in tables["offset"][modulation]) + "};")
        lines.append(f"    localparam logic [4:0] DEFAULT_LABEL_{n} [{n}] = '{{"
                     + ", ".join(f"5'd{v}" for v in tables["label"][modulation]) + "};")
    lines += ["", "endpackage", ""]
    path.write_text("\n".join(lines))


# -----------------------------------------------------------------------------
# Testbench cases
# -----------------------------------------------------------------------------

def alternate_tables(rng):
    tables = default_tables()
    tables["noise_scale"] = 700
    tables["llr_scale"] = 40
    tables["radius"] = {0: [700, 1900, 0], 1: [420, 1050, 1900]}
    tables["offset"] = {0: [0, 3900, 0], 1: [300, 40, 2048]}
    tables["label"] = {m: [int(v) for v in rng.permutation(POINTS[m])] for m in (0, 1)}
    return tables


def case_tables(rng):
    sets = {"default": default_tables(), "alternate": alternate_tables(rng)}
    half = default_tables()
    half["llr_scale"] = 32
    sets["half"] = half
    saturated = default_tables()
    saturated["llr_scale"] = 255
    saturated["noise_scale"] = 4095
    sets["saturate"] = saturated
    empty = default_tables()
    empty["label"] = {0: [v & 0b0111 for v in empty["label"][0]], 1: [v & 0b11011 for v in empty["label"][1]]}
    sets["empty"] = empty
    return sets


def extreme_symbols():
    words = []
    for modulation in (0, 1):
        for i, q in ((0, 0), (-2048, 0), (0, -2048), (-2048, -2048), (2047, 2047), (-2048, 2047), (1, -1)):
            for variance in (0, 1, 1023):
                for theta in (0, 2048, 4095):
                    words.append(pack_symbol(i, q, theta, variance, 0, modulation))
    return words


def random_symbols(rng, count, tables):
    words = []
    for _ in range(count):
        modulation = int(rng.integers(0, 2))
        point = int(rng.integers(0, POINTS[modulation]))
        ring, _ = point_ring(modulation, point)
        radius = tables["radius"][modulation][ring] / 1.6468
        angle = 2 * math.pi * (tables["offset"][modulation][ring] + point_step(modulation, point)) / 4096
        theta = int(rng.integers(0, 4096))
        rotation = angle + 2 * math.pi * theta / 4096 + rng.normal(0, 0.05)
        noise = rng.normal(0, radius * 0.08 + 20, 2)
        i = saturate(int(round(radius * math.cos(rotation) + noise[0])), -2048, 2047)
        q = saturate(int(round(radius * math.sin(rotation) + noise[1])), -2048, 2047)
        variance = int(rng.integers(0, 1024)) if rng.random() < 0.3 else int(rng.integers(1, 64))
        frame_start = int(rng.random() < 0.1)
        words.append(pack_symbol(i, q, theta, variance, frame_start, modulation))
    return words


def write_cases(folder, seed=2026, count=1024):
    rng = np.random.default_rng(seed)
    sets = case_tables(rng)
    words = extreme_symbols()
    words += random_symbols(rng, count - len(words), sets["default"])
    folder.mkdir(parents=True, exist_ok=True)
    header = "// generated by model/dmap_model.py\n"
    (folder / "symbols.hex").write_text(header + "".join(f"{w:012x}\n" for w in words))
    for name, tables in sets.items():
        (folder / f"expect_{name}.hex").write_text(header + "".join(f"{demap(w, tables):08x}\n" for w in words))
        (folder / f"tables_{name}.hex").write_text(
            header + "".join(f"{address:03x}_{value:08x}\n" for address, value in table_writes(tables)))


def main():
    parser = argparse.ArgumentParser(description="Reference model of the demapper")
    parser.add_argument("--package", type=pathlib.Path, help="write the RTL table package")
    parser.add_argument("--cases", type=pathlib.Path, help="write the testbench cases into this folder")
    args = parser.parse_args()
    if args.package:
        write_package(args.package)
    if args.cases:
        write_cases(args.cases)


if __name__ == "__main__":
    main()
