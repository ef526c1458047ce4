"""Reference model of Ixia-SFP as seen at its ports and in its register ring."""

NUM_SLOPES = 8
BINS = 512
COUNT_MAX = 65535
P = 16 * NUM_SLOPES
CONFIG_BITS = P + 96
RING_BITS = 16 * NUM_SLOPES + 128

MARKER = 1 << 31

# field name, lsb, width, default
FIELDS = [
    ("origin", P, 22, 0),
    ("bin_shift", P + 22, 4, 2),
    ("W", P + 26, 6, 16),
    ("K", P + 32, 16, 2048),
    ("C", P + 48, 16, 4),
    ("frame_length", P + 64, 10, 400),
    ("step_limit", P + 74, 9, 8),
    ("tlm_width", P + 83, 9, 32),
    ("reserved", P + 92, 4, 0),
]


class Config:
    def __init__(self, **fields):
        self.slope = [0] * NUM_SLOPES
        for name, _, _, default in FIELDS:
            setattr(self, name, default)
        for name, value in fields.items():
            if name == "slope":
                self.slope = list(value)
            elif hasattr(self, name):
                setattr(self, name, value)
            else:
                raise KeyError(name)
        self.check()

    def check(self):
        assert len(self.slope) == NUM_SLOPES
        for value in self.slope:
            assert -32768 <= value < 32768
        for name, _, width, _ in FIELDS:
            assert 0 <= getattr(self, name) < (1 << width), name

    def copy(self, **fields):
        values = {"slope": list(self.slope)}
        for name, _, _, _ in FIELDS:
            values[name] = getattr(self, name)
        values.update(fields)
        return Config(**values)

    def pack(self):
        word = 0
        for k, value in enumerate(self.slope):
            word |= (value & 0xFFFF) << (16 * k)
        for name, lsb, width, _ in FIELDS:
            word |= (getattr(self, name) & ((1 << width) - 1)) << lsb
        return word

    @classmethod
    def unpack(cls, word):
        slope = []
        for k in range(NUM_SLOPES):
            value = (word >> (16 * k)) & 0xFFFF
            slope.append(value - 0x10000 if value & 0x8000 else value)
        fields = {"slope": slope}
        for name, lsb, width, _ in FIELDS:
            fields[name] = (word >> lsb) & ((1 << width) - 1)
        return cls(**fields)

    @property
    def window(self):
        return min(32, max(2, self.W))

    def __eq__(self, other):
        return self.pack() == other.pack()


DEFAULTS = Config()


def tag(shot, rng):
    assert 0 <= shot < 512 and 0 <= rng < (1 << 22)
    return (shot << 22) | rng


def fields_of(word):
    return (word >> 22) & 0x1FF, word & 0x3FFFFF


def sheared(shot, rng, slope):
    # python >> on negative numbers is floor division, as the shift demands
    return rng - ((shot * slope) >> 8)


def count(cfg, banks, word):
    """Count one photon in every histogram. True when an increment meets a
    full bin, which raises that bank's saturation event."""
    shot, rng = fields_of(word)
    saturated = False
    for k in range(NUM_SLOPES):
        b = (sheared(shot, rng, cfg.slope[k]) - cfg.origin) >> cfg.bin_shift
        if 0 <= b < BINS:
            if banks[k][b] < COUNT_MAX:
                banks[k][b] += 1
            else:
                saturated = True
    return saturated


def empty_banks():
    return [[0] * BINS for _ in range(NUM_SLOPES)]


def histograms(cfg, photons):
    banks = empty_banks()
    for word in photons:
        count(cfg, banks, word)
    return banks


def scan(bank, width):
    total = sum(bank)
    best_sum = -1
    best_offset = 0
    running = sum(bank[:width])
    for offset in range(BINS - width + 1):
        if offset:
            running += bank[offset + width - 1] - bank[offset - 1]
        if running > best_sum:
            best_sum = running
            best_offset = offset
    return best_sum, best_offset, total


class Scan:
    def __init__(self, cfg, bank):
        self.S, self.o, self.T = scan(bank, cfg.window)
        self.B = self.T - self.S
        self.thr = ((self.B * cfg.K) >> 16) + cfg.C
        self.clears = self.S > self.thr
        assert self.S < (1 << 21) and self.T < (1 << 25)


DISTANCE_BITS = (NUM_SLOPES - 1).bit_length()


def select(scans, previous=None):
    """Largest S that clears, the lowest index on a tie. With previous given
    (the tie-break of ECO 1), a tie goes to the slope nearest previous first."""
    chosen = None
    best = None
    for k, result in enumerate(scans):
        if not result.clears:
            continue
        key = result.S
        if previous is not None:
            key = (key << DISTANCE_BITS) | (NUM_SLOPES - 1 - abs(k - previous))
        if chosen is None or key > best:
            chosen = k
            best = key
    return chosen


class Frame:
    """Outcome of one frame: forwarded tags, record and status after its end."""

    def __init__(self, number, cfg, photons, forwarded, scans, chosen, record, status):
        self.number = number
        self.cfg = cfg
        self.photons = photons
        self.forwarded = forwarded
        self.scans = scans
        self.chosen = chosen
        self.record = record
        self.status = status


class Block:
    """Ixia-SFP at frame granularity.

    update() stands for a ring update whose transfer completes inside the
    frame that is open, so it applies from the next frame start.

    tie_break selects ECO 1 (a tie goes to the slope nearest the last one
    chosen) and sticky ECO 2 (the saturation flag in status bit 13, cleared
    by snapshot()). Both are off in the base revision."""

    def __init__(self, tie_break=False, sticky=False):
        self.tie_break = tie_break
        self.sticky = sticky
        self.shadow = DEFAULTS.copy()
        self.core_reset()

    def core_reset(self):
        self.cfg = self.shadow.copy()
        self.pending = None
        self.centre = self.cfg.origin + (256 << self.cfg.bin_shift)
        self.track_slope = 0
        self.frames = 0
        self.locked = 0
        self.slope_index = 0
        self.photons = 0
        self.saturated = 0
        self.open_photons = []
        self.banks = empty_banks()

    def ring_reset(self):
        self.shadow = DEFAULTS.copy()

    def update(self, cfg):
        self.shadow = cfg.copy()
        self.pending = cfg.copy()

    def status(self):
        return ((self.frames & 0xFF)
                | (self.locked << 8)
                | (self.slope_index << 9)
                | (self.saturated << 13)
                | (min(self.photons, COUNT_MAX) << 16))

    def snapshot(self):
        """Status taken by a ring capture, which clears the saturation flag."""
        value = self.status()
        self.saturated = 0
        return value

    def capture(self):
        return self.shadow.pack() | (self.status() << (P + 96))

    def forwarded(self, word):
        shot, rng = fields_of(word)
        height = sheared(shot, rng, self.track_slope)
        half = (self.cfg.tlm_width << self.cfg.bin_shift) >> 1
        return self.centre - half <= height < self.centre + half

    def accept(self, photons):
        """Photons taken into the open frame ahead of its marker."""
        for word in photons:
            assert not word & MARKER
            self.open_photons.append(word)
            if count(self.cfg, self.banks, word) and self.sticky:
                self.saturated = 1

    def frame(self, photons=()):
        """The open frame's remaining photons and its marker."""
        self.accept(photons)
        cfg = self.cfg
        photons = self.open_photons
        forwarded = [word for word in photons if self.forwarded(word)]
        scans = [Scan(cfg, bank) for bank in self.banks]
        chosen = select(scans, self.slope_index if self.tie_break else None)
        self.open_photons = []
        self.banks = empty_banks()

        if chosen is not None:
            best = scans[chosen]
            s = cfg.bin_shift
            target = (cfg.origin
                      + (((2 * best.o + cfg.window) << s) >> 1)
                      + ((cfg.slope[chosen] * cfg.frame_length) >> 8))
            step = cfg.step_limit << s
            self.centre += max(-step, min(step, target - self.centre))
            self.track_slope = cfg.slope[chosen]
            assert -(1 << 25) <= self.centre < (1 << 25)

        record = (self.frames & 0x7F) << 57
        if chosen is not None:
            record |= 1 << 56
            record |= chosen << 52
            record |= scans[chosen].o << 43
            record |= scans[chosen].S << 22
        record |= self.centre & 0x3FFFFF

        number = self.frames
        self.frames += 1
        self.locked = int(chosen is not None)
        if chosen is not None:
            self.slope_index = chosen
        self.photons = len(photons)

        if self.pending is not None:
            self.cfg = self.pending
            self.pending = None
        return Frame(number, cfg, list(photons), forwarded, scans, chosen, record, self.status())


def decode_record(record):
    return {
        "frame": (record >> 57) & 0x7F,
        "found": (record >> 56) & 1,
        "slope": (record >> 52) & 0xF,
        "offset": (record >> 43) & 0x1FF,
        "sum": (record >> 22) & 0x1FFFFF,
        "centre": record & 0x3FFFFF,
    }
