"""Reference model of Kilifi-PFE, bit exact at the ports of kilifi_pfe and pfe_sector.

We follow the Kilifi-PFE interface document packet by packet. SectorModel takes the
sector words of one partition and returns its grids, TopModel takes the DSP beats and
returns the NPU grids. All arithmetic is on Python integers, with floor shifts.
"""

import math

CELLS = 4096
PILLARS = 256
SLOTS = 8
CHANNELS = 16
FEATURES = 6
SECTORS = 4

KIND_DETECTION = 0
KIND_START = 1
KIND_END = 2
KIND_CONFIG = 3

COS = [math.floor(16384 * math.cos(math.pi * (a - 128) / 256) + 0.5) for a in range(256)]


def signed(value, bits):
    value &= (1 << bits) - 1
    return value - (1 << bits) if value >> (bits - 1) else value


def saturate(value, bits):
    high = (1 << (bits - 1)) - 1
    return max(-high - 1, min(high, value))


def field(word, low, bits):
    return (word >> low) & ((1 << bits) - 1)


# Word builders

def detection_word(range_bin, azimuth, x, y, z, doppler, rcs):
    return ((KIND_DETECTION << 62) | ((range_bin & 0x3F) << 56) | ((azimuth & 0xFF) << 48)
            | ((x & 0xFF) << 40) | ((y & 0xFF) << 32) | ((z & 0xFF) << 24)
            | ((doppler & 0xFFF) << 12) | ((rcs & 0xFF) << 4))


def pose_bits(yaw, tx, ty, tz):
    return (yaw & 0xFF) | ((tx & 0xFF) << 8) | ((ty & 0xFF) << 16) | ((tz & 0xFF) << 24)


def start_header(velocity):
    return (KIND_START << 62) | (velocity & 0xFFFF)


def sector_start_word(yaw, tx, ty, tz):
    return (KIND_START << 62) | pose_bits(yaw, tx, ty, tz)


def end_word():
    return KIND_END << 62


def config_word(address, data):
    return (KIND_CONFIG << 62) | ((address & 0xFF) << 54) | (data & ((1 << 48) - 1))


def weight_data(weights):
    data = 0
    for i, weight in enumerate(weights):
        data |= (weight & 0xFF) << (8 * i)
    return data


def kind_of(word):
    return field(word, 62, 2)


def corrected_doppler(doppler, azimuth, velocity):
    return saturate(doppler + ((velocity * COS[azimuth]) >> 14), 12)


class Point:
    __slots__ = ("x", "y", "z", "doppler", "rcs", "tag")

    def __init__(self, x, y, z, doppler, rcs, tag):
        self.x = x
        self.y = y
        self.z = z
        self.doppler = doppler
        self.rcs = rcs
        self.tag = tag


class SectorModel:
    """One pfe_sector, fed with sector words in transfer order."""

    def __init__(self):
        self.reset()

    def reset(self):
        self.frame = 0
        self.weights = [[0] * FEATURES for _ in range(CHANNELS)]
        self.biases = [0] * CHANNELS
        self.shift = 0
        self.pose = [(0, 0, 0, 0) for _ in range(4)]
        self.cell_pillar = {}
        self.slots = [[None] * SLOTS for _ in range(PILLARS)]
        self.free = [True] * PILLARS
        self.dropped = 0
        self.replaced = 0

    def word(self, word):
        """Apply one sector word. Returns the grid (4096 feature words) for an END, else None."""
        kind = kind_of(word)
        if kind == KIND_DETECTION:
            self.scatter(word)
        elif kind == KIND_START:
            self.start(word)
        elif kind == KIND_END:
            return self.encode()
        else:
            self.configure(field(word, 54, 8), field(word, 0, 48))
        return None

    def start(self, word):
        delta = (signed(field(word, 0, 8), 8), signed(field(word, 8, 8), 8),
                 signed(field(word, 16, 8), 8), signed(field(word, 24, 8), 8))
        old = self.pose
        wrap = lambda a, b: signed(a + b, 10)
        self.pose = [old[0],
                     delta,
                     tuple(wrap(p, d) for p, d in zip(old[1], delta)),
                     tuple(wrap(p, d) for p, d in zip(old[2], delta))]
        self.frame = (self.frame + 1) % 4

    def configure(self, address, data):
        if address < 0x10:
            self.weights[address] = [signed(field(data, 8 * i, 8), 8) for i in range(FEATURES)]
        elif address < 0x20:
            self.biases[address - 0x10] = signed(field(data, 0, 16), 16)
        elif address == 0x20:
            self.shift = field(data, 0, 4)

    def scatter(self, word):
        cell = (field(word, 56, 6) << 6) | field(word, 48, 6)
        point = Point(signed(field(word, 40, 8), 8), signed(field(word, 32, 8), 8),
                      signed(field(word, 24, 8), 8), signed(field(word, 12, 12), 12),
                      field(word, 4, 8), self.frame)
        pillar = self.cell_pillar.get(cell)
        if pillar is None:
            if True not in self.free:
                self.dropped += 1
                return
            pillar = self.free.index(True)
            self.free[pillar] = False
            self.cell_pillar[cell] = pillar
        slots = self.slots[pillar]
        if None in slots:
            slots[slots.index(None)] = point
            return
        ages = [(self.frame - slot.tag) % 4 for slot in slots]
        slots[ages.index(max(ages))] = point
        self.replaced += 1

    def features(self, point):
        age = (self.frame - point.tag) % 4
        yaw, tx, ty, tz = self.pose[age]
        return (saturate(point.x - ((yaw * point.y) >> 7) + tx, 8),
                saturate(point.y + ((yaw * point.x) >> 7) + ty, 8),
                saturate(point.z + tz, 8),
                saturate(point.doppler >> 4, 8),
                point.rcs >> 1,
                age)

    def channel_bytes(self, feature):
        result = []
        for n in range(CHANNELS):
            total = self.biases[n] + sum(w * f for w, f in zip(self.weights[n], feature))
            result.append(max(0, saturate(total >> self.shift, 8)))
        return result

    def encode(self):
        grid = [0] * CELLS
        for cell in sorted(self.cell_pillar):
            pillar = self.cell_pillar[cell]
            slots = self.slots[pillar]
            best = [0] * CHANNELS
            for point in slots:
                if point is not None:
                    best = [max(b, q) for b, q in zip(best, self.channel_bytes(self.features(point)))]
            grid[cell] = sum(b << (8 * n) for n, b in enumerate(best))

            # aging after use
            for slot, point in enumerate(slots):
                if point is not None and (self.frame - point.tag) % 4 == 3:
                    slots[slot] = None
            if all(point is None for point in slots):
                self.free[pillar] = True
                del self.cell_pillar[cell]
        return grid

    def occupancy(self):
        return len(self.cell_pillar), sum(p is not None for s in self.slots for p in s)


class TopModel:
    """kilifi_pfe, fed with DSP beats in transfer order. Grids are lists of four sector grids."""

    def __init__(self):
        self.sectors = [SectorModel() for _ in range(SECTORS)]
        self.reset()

    def reset(self):
        for sector in self.sectors:
            sector.reset()
        self.frame = 0
        self.open = False
        self.velocity = 0
        self.start_pending = None
        self.sector_words = [[] for _ in range(SECTORS)]

    def send(self, sector, word):
        self.sector_words[sector].append(word)
        return self.sectors[sector].word(word)

    def end_frame(self):
        self.open = False
        return [self.send(s, end_word()) for s in range(SECTORS)]

    def beat(self, word):
        """Apply one DSP beat. Returns the list of grids that it closes (zero or one)."""
        grids = []
        if self.start_pending is not None:
            velocity = self.start_pending
            self.start_pending = None
            if self.open:
                grids.append(self.end_frame())
            self.velocity = velocity
            self.frame = (self.frame + 1) % 4
            self.open = True
            for s in range(SECTORS):
                self.send(s, (KIND_START << 62) | field(word, 0, 32))
            return grids

        kind = kind_of(word)
        if kind == KIND_START:
            self.start_pending = signed(field(word, 0, 16), 16)
        elif kind == KIND_END:
            if self.open:
                grids.append(self.end_frame())
        elif kind == KIND_CONFIG:
            for s in range(SECTORS):
                self.send(s, word)
        elif self.open:
            azimuth = field(word, 48, 8)
            doppler = corrected_doppler(signed(field(word, 12, 12), 12), azimuth, self.velocity)
            routed = (word & ~(0xFFF << 12)) | ((doppler & 0xFFF) << 12)
            self.send(azimuth >> 6, routed)
        return grids


def closes_frame(model, word):
    """True when this DSP beat, given the model's state before it, ends an open frame."""
    if model.start_pending is not None:
        return model.open
    return kind_of(word) == KIND_END and model.open
