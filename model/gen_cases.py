import argparse
import math
import random
import sys
from collections import Counter
from pathlib import Path

sys.path.insert(0, str(Path(__file__).resolve().parent))
import hdr_model as model

ROOT = Path(__file__).resolve().parent.parent


def clip(value, low, high):
    return min(max(value, low), high)


def pick(rng, specials, low, high, share):
    if rng.random() < share:
        return rng.choice(specials)
    return rng.randint(low, high)


def entries_to_words(entries):
    return [[entries[lane][2 * n].to_bits() | entries[lane][2 * n + 1].to_bits() << 64
             for n in range(model.WORDS)] for lane in range(len(entries))]


def invert(y, trims, params):
    # approximate inverse of a monotonic curve, good enough to place a scene
    for s in (3, 2, 1, 0):
        if y >= params.bases[s] or s == 0:
            x = params.breakpoints[s] + (y - params.bases[s]) * 128 / (128 + trims[s])
            return max(0, round(x))


# cases

def workload(lanes):
    rng = random.Random(1101)
    nominal = (2, 4, 7, 10)
    breakpoints = (0, 1024, 2048, 3072)
    bases = [0]
    for s in range(3):
        bases.append(round(bases[s] + (breakpoints[s + 1] - breakpoints[s]) * (128 + nominal[s]) / 128))
    params = model.Params(adapt_en=1, bp1=1024, bp2=2048, bp3=3072,
                          base0=bases[0], base1=bases[1], base2=bases[2], base3=bases[3],
                          t_lo=1536, k=11, step=4)

    columns = model.BEATS * lanes
    entries = [[None] * model.BEATS for _ in range(lanes)]
    gains = [0.0] * columns
    for c in range(columns):
        lane, beat = c % lanes, c // lanes
        ramp = rng.randint(-8, 8) + round(4 * math.sin(2 * math.pi * c / 1500))
        trims = tuple(clip(nominal[s] - 4 + ramp + rng.randint(-4, 4), -20, 20) for s in range(4))
        gains[c] = 15.65 + 0.25 * math.sin(2 * math.pi * c / 2900 + 0.4) + rng.gauss(0, 0.04)
        ratio = clip(round(gains[c] * 1024 + rng.gauss(0, 120)), 0, model.RATIO_MAX)
        entries[lane][beat] = model.Entry(rng.randint(60, 160), rng.randint(60, 160), trims, ratio)

    rows = []
    for r in range(4):
        phase = 0.7 * r
        beats = []
        for beat in range(model.BEATS):
            codes = []
            for lane in range(lanes):
                c = beat * lanes + lane
                entry = entries[lane][beat]
                scene = (2800 + 2300 * math.sin(2 * math.pi * c / 1700 + phase)
                         + 900 * math.sin(2 * math.pi * c / 310 + 2 * phase))
                scene = max(40.0, scene + rng.gauss(0, 25))
                h = entry.off_h + invert(scene, entry.trims, params) + rng.randint(-2, 2)
                g = entry.off_l + invert(scene / gains[c], entry.trims, params) + rng.randint(-1, 1)
                codes.append((clip(h, 0, 4095), clip(g, 0, 4095)))
            beats.append(codes)
        rows.append(beats)
    return params, entries_to_words(entries), rows


def corner_entry(rng):
    trims = tuple(pick(rng, (-128, 127, -1, 0, 1), -128, 127, 0.5) for _ in range(4))
    ratio = pick(rng, (0, 1, 200, 1024, 16382, model.RATIO_MAX), 0, model.RATIO_MAX, 0.5)
    off_h = pick(rng, (0, 1, 510, 511), 0, 511, 0.3)
    off_l = pick(rng, (0, 1, 510, 511), 0, 511, 0.3)
    return model.Entry(off_h, off_l, trims, ratio)


def corner_code(rng, off, params):
    specials = [0, 1, 4094, 4095, off, off - 1, off + 1]
    for bp in params.breakpoints[1:]:
        specials += [off + bp - 1, off + bp, off + bp + 1]
    return clip(pick(rng, specials, 0, 4095, 0.4), 0, 4095)


def corner_rows(rng, lanes, entries, params, count):
    rows = []
    for _ in range(count):
        beats = []
        for beat in range(model.BEATS):
            codes = []
            for lane in range(lanes):
                entry = entries[lane][beat]
                codes.append((corner_code(rng, entry.off_h, params),
                              corner_code(rng, entry.off_l, params)))
            beats.append(codes)
        rows.append(beats)
    return rows


def corners(lanes):
    rng = random.Random(2202)

    # bp2 above bp3 leaves segment 2 unreachable, and base1 sits at t_lo + W/2
    # so that a flat segment-1 column with an odd lo - yh lands on an exact half
    params = model.Params(adapt_en=0, bp1=600, bp2=3000, bp3=2000,
                          base0=3000, base1=7596, base2=12000, base3=15000,
                          t_lo=3500, k=13, step=255)
    entries = [[corner_entry(rng) for _ in range(model.BEATS)] for _ in range(lanes)]
    return params, entries_to_words(entries), corner_rows(rng, lanes, entries, params, 2)


def corners_k0(lanes):
    rng = random.Random(3303)

    # equal bp2 and bp3 leave segment 2 unreachable, and t_lo equals base0, so
    # every code at or below its offset sits in the one-code overlap
    params = model.Params(adapt_en=1, bp1=64, bp2=3000, bp3=3000,
                          base0=2000, base1=0, base2=9999, base3=16383,
                          t_lo=2000, k=0, step=255)
    entries = [[corner_entry(rng) for _ in range(model.BEATS)] for _ in range(lanes)]
    return params, entries_to_words(entries), corner_rows(rng, lanes, entries, params, 1)


def adapt_all(lanes):
    rng = random.Random(4404)

    # every base is at least t_lo, and t_lo + W = 17192 lies above any yh, so
    # the end of the overlap needs its fifteenth bit to hold every column
    params = model.Params(adapt_en=1, bp1=1024, bp2=2048, bp3=3072,
                          base0=9000, base1=10000, base2=11000, base3=12000,
                          t_lo=9000, k=13, step=200)
    entries = [[model.Entry(rng.randint(0, 511), rng.randint(0, 511),
                            tuple(rng.randint(-128, 127) for _ in range(4)),
                            pick(rng, (0, 100, 16283, model.RATIO_MAX), 400, 2500, 0.1))
                for _ in range(model.BEATS)] for _ in range(lanes)]
    rows = [[[(rng.randint(0, 4095), rng.randint(0, 4095)) for _ in range(lanes)]
             for _ in range(model.BEATS)] for _ in range(3)]
    return params, entries_to_words(entries), rows


CASES = {
    "workload": workload,
    "corners": corners,
    "corners_k0": corners_k0,
    "adapt_all": adapt_all,
}


# what each case exercises

def profile(params, words, rows):
    counts = Counter()
    table = model.Table(words, params)
    for beats in rows:
        for beat, codes in enumerate(beats):
            for lane, (h, g) in enumerate(codes):
                entry = table.entry(lane, beat)
                counts["columns"] += 1
                counts["floor"] += h < entry.off_h or g < entry.off_l
                xh = model.offset(h, entry.off_h)
                xl = model.offset(g, entry.off_l)
                for x in (xh, xl):
                    s = model.segment(x, params)
                    counts[f"segment{s}"] += 1
                    raw = params.bases[s] + (((x - params.breakpoints[s]) * (128 + entry.trims[s]) + 64) >> 7)
                    counts["curve_saturated"] += raw > 16383
                    counts["trim_extreme"] += entry.trims[s] in (-128, 127)
                yh = model.curve(xh, entry.trims, params)
                lo = model.stitch(model.curve(xl, entry.trims, params), entry.ratio)
                counts["ratio_0"] += entry.ratio == 0
                counts["ratio_max"] += entry.ratio == model.RATIO_MAX
                if yh < params.t_lo:
                    counts["below"] += 1
                elif yh >= params.t_lo + params.width:
                    counts["above"] += 1
                else:
                    counts["overlap"] += 1
                    product = (yh - params.t_lo) * (lo - yh)
                    if params.k and product % params.width == params.width // 2:
                        counts["half_negative" if product < 0 else "half_positive"] += 1
                    ratio = model.adapt(entry.ratio, yh, lo, params)
                    if params.adapt_en:
                        counts["ratio_down" if lo > yh else "ratio_up" if lo < yh else "ratio_hold"] += 1
                        counts["clamp_0"] += ratio == 0 and entry.ratio - params.step < 0
                        counts["clamp_max"] += (ratio == model.RATIO_MAX
                                                and entry.ratio + params.step > model.RATIO_MAX)
        table.row(beats)
    counts["write_backs"] = len(table.writes)
    return counts


def write_case(folder, lanes, params, words, rows):
    pixels, final = model.run(words, params, rows)
    header = f"// generated by model/gen_cases.py --lanes {lanes}; do not edit\n"
    columns_digits = 6 * lanes
    pixel_digits = 5 * lanes
    files = {
        "params.hex": [f"{value:x}" for value in params.values()],
        "rows.hex": [f"{len(rows):x}"],
        "table_init.hex": [f"{word:032x}" for lane in words for word in lane],
        "columns.hex": [f"{model.pack_columns(codes):0{columns_digits}x}" for beats in rows for codes in beats],
        "pixels.hex": [f"{model.pack_pixels(beat):0{pixel_digits}x}" for beat in pixels],
        "table_final.hex": [f"{word:032x}" for lane in final for word in lane],
    }
    folder.mkdir(parents=True, exist_ok=True)
    size = 0
    for name, lines in files.items():
        text = header + "\n".join(lines) + "\n"
        (folder / name).write_text(text)
        size += len(text)
    return size


def main():
    parser = argparse.ArgumentParser(description="write the testbench cases from the reference model")
    parser.add_argument("--lanes", type=int, default=8, choices=range(8, 11))
    parser.add_argument("--out", type=Path, default=ROOT / "tests" / "cases")
    parser.add_argument("--only", nargs="+", choices=sorted(CASES), help="write these cases only")
    parser.add_argument("--profile", action="store_true", help="print what each case exercises")
    args = parser.parse_args()

    for name in args.only or CASES:
        params, words, rows = CASES[name](args.lanes)
        size = write_case(args.out / name, args.lanes, params, words, rows)
        print(f"{name}: {len(rows)} rows, {size} bytes")
        if args.profile:
            counts = profile(params, words, rows)
            print("  " + ", ".join(f"{key} {value}" for key, value in sorted(counts.items())))


if __name__ == "__main__":
    main()
