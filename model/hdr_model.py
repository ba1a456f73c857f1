from dataclasses import dataclass

BEATS = 512
WORDS = 256
RATIO_MAX = (1 << 14) - 1


def saturate(value, bits):
    return min(max(value, 0), (1 << bits) - 1)


def to_signed(value, bits):
    value &= (1 << bits) - 1
    return value - (1 << bits) if value >> (bits - 1) else value


@dataclass(frozen=True)
class Params:
    adapt_en: int = 0
    bp1: int = 0
    bp2: int = 0
    bp3: int = 0
    base0: int = 0
    base1: int = 0
    base2: int = 0
    base3: int = 0
    t_lo: int = 0
    k: int = 0
    step: int = 0

    WIDTHS = (("adapt_en", 1), ("bp1", 12), ("bp2", 12), ("bp3", 12),
              ("base0", 14), ("base1", 14), ("base2", 14), ("base3", 14),
              ("t_lo", 14), ("k", 4), ("step", 8))

    def __post_init__(self):
        for name, bits in self.WIDTHS:
            value = getattr(self, name)
            if not 0 <= value < (1 << bits):
                raise ValueError(f"{name} = {value} does not fit {bits} bits")
        if self.k > 13:
            raise ValueError(f"k = {self.k} is above 13")

    @property
    def breakpoints(self):
        return (0, self.bp1, self.bp2, self.bp3)

    @property
    def bases(self):
        return (self.base0, self.base1, self.base2, self.base3)

    @property
    def width(self):
        return 1 << self.k

    def values(self):
        return [getattr(self, name) for name, _ in self.WIDTHS]


@dataclass(frozen=True)
class Entry:
    off_h: int
    off_l: int
    trims: tuple
    ratio: int

    @classmethod
    def from_bits(cls, bits):
        trims = tuple(to_signed(bits >> (18 + 8 * s), 8) for s in range(4))
        return cls(bits & 0x1FF, (bits >> 9) & 0x1FF, trims, (bits >> 50) & RATIO_MAX)

    def to_bits(self):
        bits = (self.off_h & 0x1FF) | (self.off_l & 0x1FF) << 9
        for s, trim in enumerate(self.trims):
            bits |= (trim & 0xFF) << (18 + 8 * s)
        return bits | (self.ratio & RATIO_MAX) << 50


# column steps

def offset(code, off):
    return max(code - off, 0)


def segment(x, params):
    if x >= params.bp3:
        return 3
    if x >= params.bp2:
        return 2
    if x >= params.bp1:
        return 1
    return 0


def curve(x, trims, params):
    s = segment(x, params)
    d = x - params.breakpoints[s]
    return saturate(params.bases[s] + ((d * (128 + trims[s]) + 64) >> 7), 14)


def stitch(yl, ratio):
    return saturate((yl * ratio + 512) >> 10, 18)


def in_overlap(yh, params):
    return params.t_lo <= yh < params.t_lo + params.width


def blend(yh, lo, params):
    if yh < params.t_lo:
        return yh
    if yh >= params.t_lo + params.width:
        return lo
    w = yh - params.t_lo
    diff = lo - yh
    rounding = 1 << (params.k - 1) if params.k else 0
    term = (w * diff + rounding) >> params.k
    return saturate(yh + term, 20)


def adapt(ratio, yh, lo, params):
    if not params.adapt_en or not in_overlap(yh, params):
        return ratio
    if lo > yh:
        return max(ratio - params.step, 0)
    if lo < yh:
        return min(ratio + params.step, RATIO_MAX)
    return ratio


def column(h, g, entry, params):
    """Return the pixel, the entry after adaptation and whether the column asks for a write-back."""
    xh = offset(h, entry.off_h)
    xl = offset(g, entry.off_l)
    yh = curve(xh, entry.trims, params)
    yl = curve(xl, entry.trims, params)
    lo = stitch(yl, entry.ratio)
    pixel = blend(yh, lo, params)
    ratio = adapt(entry.ratio, yh, lo, params)
    write = bool(params.adapt_en) and in_overlap(yh, params)
    return pixel, Entry(entry.off_h, entry.off_l, entry.trims, ratio), write


# table and rows

class Table:
    def __init__(self, words, params):
        self.lanes = len(words)
        if any(len(lane) != WORDS for lane in words):
            raise ValueError(f"every lane needs {WORDS} words")
        self.words = [list(lane) for lane in words]
        self.params = params
        self.writes = []

    def entry(self, lane, beat):
        word = self.words[lane][beat // 2]
        return Entry.from_bits(word >> (64 * (beat % 2)))

    def row(self, beats):
        if len(beats) != BEATS:
            raise ValueError(f"a row has {BEATS} beats, not {len(beats)}")
        pixels = []
        pending = {}
        written = set()
        for beat, codes in enumerate(beats):
            if len(codes) != self.lanes:
                raise ValueError(f"beat {beat} has {len(codes)} columns, not {self.lanes}")
            out = []
            for lane, (h, g) in enumerate(codes):
                pixel, entry, write = column(h, g, self.entry(lane, beat), self.params)
                out.append(pixel)
                pending[lane, beat % 2] = entry.to_bits()
                if write:
                    written.add(lane)
            pixels.append(out)

            # the odd column completes the word, and both entries go back together
            if beat % 2:
                for lane in written:
                    self.words[lane][beat // 2] = pending[lane, 0] | pending[lane, 1] << 64
                    self.writes.append((lane, beat // 2))
                pending.clear()
                written.clear()
        return pixels


def run(words, params, rows):
    """Return the pixel beats of the rows and the per-lane words after them."""
    table = Table(words, params)
    pixels = []
    for beats in rows:
        pixels.extend(table.row(beats))
    return pixels, table.words


# bus packing

def pack_columns(codes):
    bus = 0
    for lane, (h, g) in enumerate(codes):
        bus |= ((g & 0xFFF) << 12 | (h & 0xFFF)) << (24 * lane)
    return bus


def unpack_columns(bus, lanes):
    return [((bus >> (24 * lane)) & 0xFFF, (bus >> (24 * lane + 12)) & 0xFFF) for lane in range(lanes)]


def pack_pixels(pixels):
    bus = 0
    for lane, pixel in enumerate(pixels):
        bus |= (pixel & 0xFFFFF) << (20 * lane)
    return bus
