import argparse
import sys
from pathlib import Path

sys.path.insert(0, str(Path(__file__).resolve().parent))
import hdr_model as model
from hdr_model import Entry, Params

FULL_SCALE = 4095
UNITY = (0, 0, 0, 0)

# one parameter set from the ranges that the testbench draws its random sets from
BENCH = Params(adapt_en=1, bp1=1000, bp2=2000, bp3=3000,
               base0=0, base1=1000, base2=2000, base3=3300, t_lo=2600, k=12, step=4)
BENCH_COLUMN = Entry(off_h=100, off_l=100, trims=UNITY, ratio=16000)
BENCH_LOW_CODE = 400

# the steepest trim gives a slope just under 2, so a curve must be raised well
# above its codes to clip at h = 4095; this one is a unity curve raised by 12,300
CLIPPED = Params(adapt_en=1, bp1=1000, bp2=2000, bp3=3000,
                 base0=12300, base1=13300, base2=14300, base3=15300, t_lo=12288, k=13, step=4)
CLIPPED_COLUMN = Entry(off_h=0, off_l=0, trims=UNITY, ratio=8000)
CLIPPED_LOW_CODE = 500
CLIPPED_RATIOS = (8000, 16000)

EXPECTED = {
    "bench_yh": "4295",
    "bench_overlap_end": "6696",
    "bench_in_overlap": "1",
    "bench_lo": "4688",
    "bench_ratio_after": "15996",
    "bench_largest_k": "10",
    "clipped_yh": "16383",
    "clipped_overlap_end": "20480",
    "clipped_weight": "4095",
    "clipped_lo_low": "100000",
    "clipped_pixel_low": "58181",
    "clipped_lo_high": "200000",
    "clipped_pixel_high": "108169",
    "clipped_slope": "0.49988",
}


def full_scale_yh(entry, params):
    return model.curve(model.offset(FULL_SCALE, entry.off_h), entry.trims, params)


def low_gain_lo(code, entry, params):
    yl = model.curve(model.offset(code, entry.off_l), entry.trims, params)
    return model.stitch(yl, entry.ratio)


def largest_k(t_lo, lowest_yh):
    allowed = [k for k in range(14) if t_lo + (1 << k) <= lowest_yh]
    return max(allowed) if allowed else -1


def figures():
    found = {}

    # full-scale code with the bench's curve
    yh = full_scale_yh(BENCH_COLUMN, BENCH)
    _, entry, _ = model.column(FULL_SCALE, BENCH_LOW_CODE, BENCH_COLUMN, BENCH)
    found["bench_yh"] = yh
    found["bench_overlap_end"] = BENCH.t_lo + BENCH.width
    found["bench_in_overlap"] = int(model.in_overlap(yh, BENCH))
    found["bench_lo"] = low_gain_lo(BENCH_LOW_CODE, BENCH_COLUMN, BENCH)
    found["bench_ratio_after"] = entry.ratio
    found["bench_largest_k"] = largest_k(BENCH.t_lo, yh)

    # clipped high-gain code inside the overlap
    yh = full_scale_yh(CLIPPED_COLUMN, CLIPPED)
    found["clipped_yh"] = yh
    found["clipped_overlap_end"] = CLIPPED.t_lo + CLIPPED.width
    found["clipped_weight"] = yh - CLIPPED.t_lo
    pixels = []
    for name, ratio in zip(("low", "high"), CLIPPED_RATIOS):
        column = Entry(CLIPPED_COLUMN.off_h, CLIPPED_COLUMN.off_l, CLIPPED_COLUMN.trims, ratio)
        lo = low_gain_lo(CLIPPED_LOW_CODE, column, CLIPPED)
        pixel, _, _ = model.column(FULL_SCALE, CLIPPED_LOW_CODE, column, CLIPPED)
        found[f"clipped_lo_{name}"] = lo
        found[f"clipped_pixel_{name}"] = pixel
        pixels.append((lo, pixel))
    (lo_low, pixel_low), (lo_high, pixel_high) = pixels
    found["clipped_slope"] = f"{(pixel_high - pixel_low) / (lo_high - lo_low):.5f}"
    return {name: str(value) for name, value in found.items()}


def expectation(text):
    name, _, value = text.partition("=")
    if name not in EXPECTED or not value:
        raise argparse.ArgumentTypeError(f"{text}: give NAME=VALUE with NAME one of {', '.join(EXPECTED)}")
    return name, value


def main():
    parser = argparse.ArgumentParser(description="work the overlap programming rule's two cases through the model")
    parser.add_argument("--expect", type=expectation, action="append", default=[], metavar="NAME=VALUE",
                        help="replace one expected figure")
    args = parser.parse_args()

    expected = dict(EXPECTED)
    expected.update(args.expect)
    found = figures()

    misses = 0
    for name, value in found.items():
        print(f"FIGURE {name} {value}")
        if value != expected[name]:
            print(f"{name}: the model gives {value}, expected {expected[name]}", file=sys.stderr)
            misses += 1

    print(f"OVERLAP CASE {'FAIL' if misses else 'PASS'}")
    return 1 if misses else 0


if __name__ == "__main__":
    sys.exit(main())
