import math

MASK32 = (1 << 32) - 1
MASK64 = (1 << 64) - 1

TILES = 4
RECORDS = 1024
HOME_SLOTS = 256
TABLE_WORDS = 256
SLOTS = 4
TOP_REVISION = 1
TILE_REVISION = 0
INFO_MAGIC = 0x4D46

# LINK WORD TYPES
LINK_PASS = 1
LINK_RECORD = 2
LINK_COMMAND = 3
LINK_COEF = 4
LINK_EMBED = 5
LINK_PASS_END = 6

# FORCE STREAM WORD TYPES
OUT_EMBED = 1
OUT_FORCE = 2
OUT_DENSITY_DONE = 3
OUT_STEP_DONE = 4

# TILE COMMAND AND DRAIN WORD TYPES
TILE_COMMAND = 3
TILE_END = 6
DRAIN_DENSITY = 1
DRAIN_FORCE = 2
DRAIN_END = 3

# TILE REGISTERS
REG_INNER = 0x0
REG_CUTOFF = 0x1
REG_PAIRS = 0x2
REG_ACTIVE = 0x3
REG_SPARE = 0x4
REG_TILE_INFO = 0x5
REG_TILE_SCRATCH = 0x6

# TOP REGISTERS
REG_INFO = 0x0
REG_STATUS = 0x1
REG_SCRATCH = 0x2

# RING STATUS
RING_DONE = 0
RING_IN_RESET = 1
RING_NO_REGISTER = 2

# PAIR CLASSES
SELF = "self"
OUT_OF_RANGE = "out_of_range"
INNER = "inner"
SHELL = "shell"
BEYOND = "beyond"


class ModelError(Exception):
    pass


# BIT FIELDS

def signed(value, bits):
    value &= (1 << bits) - 1
    if value >> (bits - 1):
        value -= 1 << bits
    return value


def wrap32(value):
    return signed(value, 32)


def field(word, high, low):
    return (word >> low) & ((1 << (high - low + 1)) - 1)


def place(value, high, low):
    return (value & ((1 << (high - low + 1)) - 1)) << low


def word_type(word):
    return field(word, 127, 124)


def tile_address(tile, register):
    return ((1 + tile) << 12) | register


# LINK WORDS

def pass_word(step, force, far):
    return (place(LINK_PASS, 127, 124) | place(force, 123, 123) | place(far, 122, 122)
            | place(step, 121, 106))


def record_word(mask, index, species, position, fprime=0):
    x, y, z = position
    for axis in position:
        if not 0 <= axis < (1 << 24):
            raise ModelError("position outside 24 bits: %d" % axis)
    return (place(LINK_RECORD, 127, 124) | place(mask, 123, 120) | place(index, 119, 110)
            | place(species, 109, 109) | place(x, 103, 80) | place(y, 79, 56)
            | place(z, 55, 32) | place(fprime, 31, 0))


def command_word(tile, slots, near, far):
    word = place(LINK_COMMAND, 127, 124) | place(tile, 123, 122)
    for position, slot in enumerate(slots):
        if slot is not None:
            word |= place(0x100 | slot, 94 + 9 * position, 86 + 9 * position)
    near_start, near_count = near
    far_start, far_count = far
    word |= place(near_start, 85, 76) | place(near_count, 75, 65)
    word |= place(far_start, 64, 55) | place(far_count, 54, 44)
    return word


def coef_word(address, value):
    return place(LINK_COEF, 127, 124) | place(address, 123, 116) | (value & MASK64)


def embed_word(address, value):
    return place(LINK_EMBED, 127, 124) | place(address, 123, 116) | (value & MASK64)


def pass_end_word():
    return place(LINK_PASS_END, 127, 124)


def command_slots(word):
    slots = []
    for position in range(SLOTS):
        entry = field(word, 94 + 9 * position, 86 + 9 * position)
        slots.append(entry & 0xFF if entry & 0x100 else None)
    return slots


# FORCE STREAM WORDS

def embed_out_word(tile, slot, rho, fprime):
    return (place(OUT_EMBED, 127, 124) | place(tile, 123, 122) | place(slot, 121, 114)
            | place(rho, 63, 32) | place(fprime, 31, 0))


def force_word(tile, slot, force):
    fx, fy, fz = force
    return (place(OUT_FORCE, 127, 124) | place(tile, 123, 122) | place(slot, 121, 114)
            | place(fx, 95, 64) | place(fy, 63, 32) | place(fz, 31, 0))


def density_done_word(step, far):
    return place(OUT_DENSITY_DONE, 127, 124) | place(step, 121, 106) | place(far, 105, 105)


def step_done_word(step, far, errors):
    return (place(OUT_STEP_DONE, 127, 124) | place(step, 121, 106) | place(far, 105, 105)
            | place(errors, 3, 0))


def is_done_word(word):
    return word_type(word) in (OUT_DENSITY_DONE, OUT_STEP_DONE)


# TILE COMMAND AND DRAIN WORDS

def tile_command_word(link_word, force, far):
    word = link_word & ~place(3, 123, 122)
    return word | place(force, 123, 123) | place(far, 122, 122)


def tile_end_word(force, far):
    return place(TILE_END, 127, 124) | place(force, 123, 123) | place(far, 122, 122)


def drain_density_word(slow, slot, species, density):
    return (place(DRAIN_DENSITY, 127, 124) | place(slow, 123, 123) | place(slot, 122, 115)
            | place(species, 114, 114) | place(density, 31, 0))


def drain_force_word(slow, slot, species, force):
    fx, fy, fz = force
    return (place(DRAIN_FORCE, 127, 124) | place(slow, 123, 123) | place(slot, 122, 115)
            | place(species, 114, 114) | place(fx, 95, 64) | place(fy, 63, 32)
            | place(fz, 31, 0))


def drain_end_word(force, far):
    return place(DRAIN_END, 127, 124) | place(force, 123, 123) | place(far, 122, 122)


# ARITHMETIC

def interpolate(value, slope, fraction):
    return wrap32((signed(value, 16) << 16) + signed(slope, 16) * fraction)


def classify(record_i, record_j, index_i, index_j, inner, cutoff):
    if index_i == index_j:
        return SELF, None, None
    d = tuple(pj - pi for pi, pj in zip(record_i.position, record_j.position))
    if any(not -32768 <= axis <= 32767 for axis in d):
        return OUT_OF_RANGE, d, None
    r2 = (d[0] * d[0] + d[1] * d[1] + d[2] * d[2]) & MASK32
    if field(r2, 31, 30):
        return BEYOND, d, r2
    c = field(r2, 31, 22)
    if c < inner:
        return INNER, d, r2
    if c < cutoff:
        return SHELL, d, r2
    return BEYOND, d, r2


def density_term(table, r2, species_i, species_j):
    unlike = species_i ^ species_j
    address = (field(r2, 29, 25) << 1) | unlike
    entry = table_entry(table, address)
    half = field(entry, 31, 0) if species_i & species_j else field(entry, 63, 32)
    return interpolate(field(half, 31, 16), field(half, 15, 0), field(r2, 24, 9))


def force_scalar(table, r2, species_i, species_j, fprime_sum):
    region = 1 + species_i + species_j
    entry = table_entry(table, (region << 6) | field(r2, 29, 24))
    fraction = field(r2, 23, 8)
    gp = interpolate(field(entry, 63, 48), field(entry, 47, 32), fraction)
    gr = interpolate(field(entry, 31, 16), field(entry, 15, 0), fraction)
    t = wrap32((signed(field(fprime_sum, 31, 16), 16) * gr) >> 16)
    return wrap32(gp + t)


def force_term(scalar, d):
    return wrap32((scalar * d) >> 16)


def embed_fprime(table, species, rho):
    rho &= MASK32
    entry = table_entry(table, (species << 7) | field(rho, 31, 25))
    value = signed(field(entry, 63, 32), 32)
    slope = signed(field(entry, 31, 0), 32)
    return wrap32(value + ((slope * field(rho, 24, 9)) >> 16))


def table_entry(table, address):
    entry = table[address]
    if entry is None:
        raise ModelError("table address %d read before it was written" % address)
    return entry


# PAIR TILE

class Record:
    __slots__ = ("species", "position", "fprime")

    def __init__(self, species, position, fprime):
        self.species = species
        self.position = position
        self.fprime = fprime


def decode_record(word):
    position = (field(word, 103, 80), field(word, 79, 56), field(word, 55, 32))
    return field(word, 119, 110), Record(field(word, 109, 109), position,
                                         signed(field(word, 31, 0), 32))


def range_indexes(start, count):
    return [(start + k) % RECORDS for k in range(count)]


class Tile:
    def __init__(self, pair_pipes=SLOTS):
        self.pair_pipes = pair_pipes
        self.bank = [None] * RECORDS
        self.coef = [None] * TABLE_WORDS
        self.statistics = {}
        self.reset()

    def reset(self):
        self.inner = 0
        self.cutoff = 0
        self.pairs = 0
        self.active_known = True
        self.scratch = 0
        self.pass_slots = set()

    def load(self, word):
        kind = word_type(word)
        if kind == LINK_RECORD:
            index, record = decode_record(word)
            self.bank[index] = record
        elif kind == LINK_COEF:
            self.coef[field(word, 123, 116)] = word & MASK64
        else:
            raise ModelError("load word of type %d" % kind)

    def command(self, word):
        kind = word_type(word)
        force = field(word, 123, 123)
        far = field(word, 122, 122)
        if kind == TILE_END:
            self.pass_slots = set()
            return [drain_end_word(force, far)]
        if kind != TILE_COMMAND:
            raise ModelError("command word of type %d" % kind)

        slots = command_slots(word)
        for position, slot in enumerate(slots):
            if slot is not None and position >= self.pair_pipes:
                raise ModelError("valid slot %d at or above PAIR_PIPES" % position)
        indexes = range_indexes(field(word, 85, 76), field(word, 75, 65))
        if far:
            indexes += range_indexes(field(word, 64, 55), field(word, 54, 44))
        valid = [slot for slot in slots if slot is not None]
        self.pairs = (self.pairs + len(valid) * len(indexes)) & MASK32
        if valid and indexes:
            self.active_known = False

        drain = []
        for slot in valid:
            if slot in self.pass_slots:
                raise ModelError("home slot %d named twice in one pass" % slot)
            self.pass_slots.add(slot)
            fast, slow, species = self.pair_sums(slot, indexes, force, far)
            if force:
                if far:
                    drain.append(drain_force_word(1, slot, species, slow))
                drain.append(drain_force_word(0, slot, species, fast))
            else:
                if far:
                    drain.append(drain_density_word(1, slot, species, slow))
                drain.append(drain_density_word(0, slot, species, fast))
        return drain

    def pair_sums(self, slot, indexes, force, far):
        home = self.read_record(slot)
        fast = [0, 0, 0] if force else [0]
        slow = [0, 0, 0] if force else [0]
        counts = self.statistics
        for index in indexes:
            other = self.read_record(index)
            kind, d, r2 = classify(home, other, slot, index, self.inner, self.cutoff)
            counts[kind] = counts.get(kind, 0) + 1
            if kind == SHELL and not far:
                continue
            if kind not in (INNER, SHELL):
                continue
            sums = fast if kind == INNER else slow
            if force:
                scalar = force_scalar(self.coef, r2, home.species, other.species,
                                      wrap32(home.fprime + other.fprime))
                for axis in range(3):
                    sums[axis] += force_term(scalar, d[axis])
            else:
                sums[0] += density_term(self.coef, r2, home.species, other.species)

        wrapped = [wrap32(value) for value in fast + slow]
        if wrapped != fast + slow:
            counts["wrapped_sums"] = counts.get("wrapped_sums", 0) + 1
        half = len(fast)
        if force:
            return tuple(wrapped[:half]), tuple(wrapped[half:]), home.species
        return wrapped[0], wrapped[1], home.species

    def read_record(self, index):
        record = self.bank[index]
        if record is None:
            raise ModelError("record %d read before it was written" % index)
        return record

    def cfg_write(self, register, data):
        if register == REG_INNER:
            self.inner = data & 0x3FF
        elif register == REG_CUTOFF:
            self.cutoff = data & 0x3FF
        elif register in (REG_PAIRS, REG_ACTIVE):
            self.pairs = 0
            self.active_known = True
        elif register == REG_TILE_SCRATCH:
            self.scratch = data & MASK32

    def cfg_read(self, register):
        # ACTIVE depends on the pipeline timing, so the model knows it only while it is
        # zero after a reset or a clear.
        if register == REG_INNER:
            return self.inner
        if register == REG_CUTOFF:
            return self.cutoff
        if register == REG_PAIRS:
            return self.pairs
        if register == REG_ACTIVE:
            return 0 if self.active_known else None
        if register == REG_TILE_INFO:
            return (TILE_REVISION << 8) | self.pair_pipes
        if register == REG_TILE_SCRATCH:
            return self.scratch
        return 0


# ENGINE

class Engine:
    def __init__(self, pair_pipes=SLOTS):
        self.pair_pipes = pair_pipes
        self.tiles = [Tile(pair_pipes) for _ in range(TILES)]
        self.embed = [None] * TABLE_WORDS
        self.cache = [[None] * HOME_SLOTS for _ in range(TILES)]
        self.reset()

    def reset(self):
        for tile in self.tiles:
            tile.reset()
        self.valid = [False] * TILES
        self.errors = 0
        self.scratch = 0
        self.last_step = 0
        self.active = False
        self.step = 0
        self.force = 0
        self.far = 0
        self.step_errors = 0
        self.pending_slow = [None] * TILES

    def link(self, word):
        kind = word_type(word)
        if kind == LINK_PASS:
            return self.start_pass(word)
        if kind == LINK_RECORD:
            mask = field(word, 123, 120)
            for tile in range(TILES):
                if mask >> tile & 1:
                    self.tiles[tile].load(word)
            return []
        if kind == LINK_COEF:
            for tile in self.tiles:
                tile.load(word)
            return []
        if kind == LINK_EMBED:
            self.embed[field(word, 123, 116)] = word & MASK64
            return []
        if kind == LINK_COMMAND:
            tile = field(word, 123, 122)
            drain = self.tiles[tile].command(tile_command_word(word, self.force, self.far))
            return self.merge(tile, drain)
        if kind == LINK_PASS_END:
            return self.end_pass()
        return []

    def start_pass(self, word):
        self.force = field(word, 123, 123)
        self.far = field(word, 122, 122)
        self.step = field(word, 121, 106)
        self.last_step = self.step
        self.active = True
        if not self.force:
            self.step_errors = 0
        if not self.far:
            for tile in range(TILES):
                if not self.valid[tile]:
                    self.step_errors |= 1 << tile
            self.errors |= self.step_errors
        return []

    def end_pass(self):
        for tile in range(TILES):
            drain = self.tiles[tile].command(tile_end_word(self.force, self.far))
            if drain != [drain_end_word(self.force, self.far)]:
                raise ModelError("tile %d did not end the pass" % tile)
        self.active = False
        if not self.force:
            return [density_done_word(self.step, self.far)]
        errors = 0 if self.far else self.step_errors
        if self.far:
            self.valid = [True] * TILES
        return [step_done_word(self.step, self.far, errors)]

    def merge(self, tile, drain):
        out = []
        for word in drain:
            slow = field(word, 123, 123)
            slot = field(word, 122, 115)
            species = field(word, 114, 114)
            if slow:
                self.pending_slow[tile] = (slot, word)
                continue
            slow_word = None
            if self.far:
                pending = self.pending_slow[tile]
                if pending is None or pending[0] != slot:
                    raise ModelError("tile %d fast word without its slow word" % tile)
                slow_word = pending[1]
                self.pending_slow[tile] = None
            if word_type(word) == DRAIN_DENSITY:
                out.append(self.density_result(tile, slot, species, word, slow_word))
            else:
                out.append(self.force_result(tile, slot, word, slow_word))
        return out

    def density_result(self, tile, slot, species, word, slow_word):
        fast = field(word, 31, 0)
        if slow_word is not None:
            slow = field(slow_word, 31, 0)
            self.cache[tile][slot] = [0, 0, 0, slow]
        elif self.valid[tile]:
            slow = self.cached(tile, slot, 3)
        else:
            slow = 0
        rho = (fast + slow) & MASK32
        return embed_out_word(tile, slot, rho, embed_fprime(self.embed, species, rho))

    def force_result(self, tile, slot, word, slow_word):
        fast = (field(word, 95, 64), field(word, 63, 32), field(word, 31, 0))
        if slow_word is not None:
            slow = (field(slow_word, 95, 64), field(slow_word, 63, 32), field(slow_word, 31, 0))
            kept = self.cache[tile][slot][3] if self.cache[tile][slot] else None
            self.cache[tile][slot] = list(slow) + [kept]
        elif self.valid[tile]:
            slow = tuple(self.cached(tile, slot, axis) for axis in range(3))
        else:
            slow = (0, 0, 0)
        return force_word(tile, slot, tuple((a + b) & MASK32 for a, b in zip(fast, slow)))

    def cached(self, tile, slot, part):
        entry = self.cache[tile][slot]
        if entry is None or entry[part] is None:
            raise ModelError("slow cache of tile %d slot %d read before it was written"
                             % (tile, slot))
        return entry[part]

    # REGISTER RING

    def decode(self, address):
        target = field(address, 15, 12)
        if field(address, 11, 4) or target > TILES:
            return None, None
        return target, field(address, 3, 0)

    def ring_write(self, address, data):
        target, register = self.decode(address)
        if target is None:
            return RING_NO_REGISTER
        if target:
            self.tiles[target - 1].cfg_write(register, data)
        elif register == REG_STATUS:
            self.errors &= ~data & 0xF
        elif register == REG_SCRATCH:
            self.scratch = data & MASK32
        return RING_DONE

    def ring_read(self, address):
        target, register = self.decode(address)
        if target is None:
            return RING_NO_REGISTER, 0
        if target:
            return RING_DONE, self.tiles[target - 1].cfg_read(register)
        if register == REG_INFO:
            return RING_DONE, (INFO_MAGIC << 16) | (TOP_REVISION << 8) | self.pair_pipes
        if register == REG_STATUS:
            return RING_DONE, self.status()
        if register == REG_SCRATCH:
            return RING_DONE, self.scratch
        return RING_DONE, 0

    def status(self):
        valid = sum(1 << tile for tile in range(TILES) if self.valid[tile])
        return self.errors | (valid << 4) | (int(self.active) << 8) | (self.last_step << 16)


# SMOOTH POTENTIALS

# Distances are in position units and densities in the engine's density units. Energies are in
# force units times position units, so a force in the engine's units is -dE/dx. F' enters the
# link scaled by FPRIME_SCALE.
FPRIME_SCALE = 1 << 17
TAPER_RADIUS = 40000.0
NEAREST = 17000.0

DENSITY_AMPLITUDE = (1 << 25, 0.85 * (1 << 25), 0.70 * (1 << 25))
DENSITY_DECAY = (3.0, 3.2, 3.4)
PAIR_DEPTH = (7.5e10, 6.0e10, 5.0e10)
PAIR_MINIMUM = (18000.0, 18500.0, 19000.0)
PAIR_STIFFNESS = (1 / 4000.0, 1 / 4200.0, 1 / 4400.0)
EMBED_REFERENCE = float(1 << 29)
EMBED_ENERGY = (1.1e12, 0.9e12)
EMBED_SOFTENING = 0.05


def pair_type(species_i, species_j):
    return species_i + species_j


def taper(r):
    if r >= TAPER_RADIUS:
        return 0.0, 0.0
    u = 1.0 - (r / TAPER_RADIUS) ** 2
    return u * u, -4.0 * u * r / TAPER_RADIUS ** 2


def density(kind, r):
    shape = DENSITY_AMPLITUDE[kind] * math.exp(-DENSITY_DECAY[kind] * (r / NEAREST - 1.0))
    window, _ = taper(r)
    return shape * window


def density_derivative(kind, r):
    shape = DENSITY_AMPLITUDE[kind] * math.exp(-DENSITY_DECAY[kind] * (r / NEAREST - 1.0))
    window, window_slope = taper(r)
    return shape * (window_slope - DENSITY_DECAY[kind] / NEAREST * window)


def pair_energy(kind, r):
    x = PAIR_STIFFNESS[kind] * (r - PAIR_MINIMUM[kind])
    window, _ = taper(r)
    return PAIR_DEPTH[kind] * (math.exp(-2 * x) - 2 * math.exp(-x)) * window


def pair_derivative(kind, r):
    a = PAIR_STIFFNESS[kind]
    x = a * (r - PAIR_MINIMUM[kind])
    window, window_slope = taper(r)
    shape = PAIR_DEPTH[kind] * (math.exp(-2 * x) - 2 * math.exp(-x))
    slope = PAIR_DEPTH[kind] * 2 * a * (math.exp(-x) - math.exp(-2 * x))
    return slope * window + shape * window_slope


def embed_energy(species, rho):
    return -EMBED_ENERGY[species] * math.sqrt(rho / EMBED_REFERENCE + EMBED_SOFTENING)


def embed_derivative(species, rho):
    root = math.sqrt(rho / EMBED_REFERENCE + EMBED_SOFTENING)
    return -EMBED_ENERGY[species] / (2.0 * EMBED_REFERENCE * root)


def fprime_fixed(species, rho):
    return wrap32(round(FPRIME_SCALE * embed_derivative(species, rho)))


def clamp16(value):
    return max(-32768, min(32767, int(round(value))))


def spline16(values):
    entries = []
    for segment in range(len(values) - 1):
        value = clamp16(values[segment])
        slope = clamp16(clamp16(values[segment + 1]) - value)
        entries.append(((value & 0xFFFF) << 16) | (slope & 0xFFFF))
    return entries


def coefficient_table():
    table = [0] * TABLE_WORDS

    # density region, 32 segments of r2
    for kind in range(3):
        knots = [density(kind, math.sqrt(segment << 25)) / 65536.0 for segment in range(33)]
        entries = spline16(knots)
        for segment, entry in enumerate(entries):
            if kind == 0:
                table[segment << 1] |= entry << 32
            elif kind == 1:
                table[(segment << 1) | 1] |= entry << 32
            else:
                table[segment << 1] |= entry

    # force regions, 64 segments of r2 per pair type
    for kind in range(3):
        radii = [max(math.sqrt(segment << 24), 1.0) for segment in range(65)]
        pair = spline16([pair_derivative(kind, r) / r for r in radii])
        embedded = spline16([density_derivative(kind, r) / r * (1 << 32) / FPRIME_SCALE
                             for r in radii])
        for segment in range(64):
            table[((1 + kind) << 6) | segment] = (pair[segment] << 32) | embedded[segment]
    return table


def embedding_table():
    table = []
    for species in range(2):
        knots = [FPRIME_SCALE * embed_derivative(species, float(segment << 25))
                 for segment in range(129)]
        for segment in range(128):
            value = wrap32(round(knots[segment]))
            slope = wrap32(round(knots[segment + 1]) - value)
            table.append(((value & MASK32) << 32) | (slope & MASK32))
    return table


# FLOATING-POINT EAM

def eam_energy(atoms):
    rho = [0.0] * len(atoms)
    pair = 0.0
    for i, (species_i, position_i) in enumerate(atoms):
        for j, (species_j, position_j) in enumerate(atoms):
            if i == j:
                continue
            kind = pair_type(species_i, species_j)
            r = math.dist(position_i, position_j)
            rho[i] += density(kind, r)
            pair += 0.5 * pair_energy(kind, r)
    return pair + sum(embed_energy(atoms[i][0], rho[i]) for i in range(len(atoms)))


def eam_forces(atoms, sign=1.0):
    rho = [0.0] * len(atoms)
    for i, (species_i, position_i) in enumerate(atoms):
        for j, (species_j, position_j) in enumerate(atoms):
            if i != j:
                kind = pair_type(species_i, species_j)
                rho[i] += density(kind, math.dist(position_i, position_j))
    fprime = [embed_derivative(atoms[i][0], rho[i]) for i in range(len(atoms))]

    forces = []
    for i, (species_i, position_i) in enumerate(atoms):
        total = [0.0, 0.0, 0.0]
        for j, (species_j, position_j) in enumerate(atoms):
            if i == j:
                continue
            kind = pair_type(species_i, species_j)
            r = math.dist(position_i, position_j)
            scalar = (pair_derivative(kind, r) / r
                      + (fprime[i] + fprime[j]) * density_derivative(kind, r) / r)
            for axis in range(3):
                total[axis] += scalar * sign * (position_j[axis] - position_i[axis])
        forces.append(total)
    return forces


def finite_difference_forces(atoms, step=0.5):
    forces = []
    for i in range(len(atoms)):
        total = []
        for axis in range(3):
            shifted = []
            for delta in (step, -step):
                moved = [list(position) for _, position in atoms]
                moved[i][axis] += delta
                shifted.append(eam_energy([(atoms[k][0], moved[k]) for k in range(len(atoms))]))
            total.append(-(shifted[0] - shifted[1]) / (2.0 * step))
        forces.append(total)
    return forces
