import filecmp
import math
import tempfile
import unittest
from pathlib import Path

import gen_cases
import mocoa_model as model

CASES = gen_cases.REPOSITORY / "tests" / "cases"
BASE = 0x400000


def place_atoms(positions):
    return [tuple(BASE + axis for axis in position) for position in positions]


def smooth_engine(inner=132, cutoff=240):
    engine = model.Engine()
    for tile in range(model.TILES):
        engine.ring_write(model.tile_address(tile, model.REG_INNER), inner)
        engine.ring_write(model.tile_address(tile, model.REG_CUTOFF), cutoff)
    return engine


def load_smooth_tables(engine):
    for address, value in enumerate(model.coefficient_table()):
        engine.link(model.coef_word(address, value))
    for address, value in enumerate(model.embedding_table()):
        engine.link(model.embed_word(address, value))


def run_step(engine, step, far, atoms, tables=False):
    """One step of tile 0 with every atom home and one command naming them all."""
    count = len(atoms)
    slots = list(range(count)) + [None] * (model.SLOTS - count)
    command = model.command_word(0, slots, (0, count), (0, 0))

    engine.link(model.pass_word(step, 0, far))
    if tables:
        load_smooth_tables(engine)
    for index, (species, position) in enumerate(atoms):
        engine.link(model.record_word(1, index, species, position))
    density = engine.link(command) + engine.link(model.pass_end_word())
    fprimes = [model.signed(model.field(word, 31, 0), 32) for word in density[:count]]

    engine.link(model.pass_word(step, 1, far))
    for index, (species, position) in enumerate(atoms):
        engine.link(model.record_word(1, index, species, position, fprimes[index]))
    force = engine.link(command) + engine.link(model.pass_end_word())
    return density, force


def force_vectors(words):
    return [tuple(model.signed(model.field(word, high, high - 31), 32) for high in (95, 63, 31))
            for word in words if model.word_type(word) == model.OUT_FORCE]


def forces_match_energy(atoms, forces, tolerance=1e-5):
    reference = model.finite_difference_forces(atoms)
    scale = max(abs(c) for force in reference for c in force)
    return all(abs(a - b) <= tolerance * scale
               for force, expected in zip(forces, reference) for a, b in zip(force, expected))


def sign_pattern(forces, reference, fraction=0.1):
    """Signs of the components that are large in the reference, 0 elsewhere."""
    scale = max(abs(c) for force in reference for c in force)
    return [[(c > 0) - (c < 0) if abs(r) > fraction * scale else 0 for c, r in zip(force, row)]
            for force, row in zip(forces, reference)]


TWO_ATOMS = [(0, (0.0, 0.0, 0.0)), (0, (15000.0, 0.0, 0.0))]
THREE_ATOMS = [(0, (0.0, 0.0, 0.0)), (1, (15500.0, 2000.0, -1000.0)),
               (0, (-3000.0, 24500.0, 2000.0))]


class Arithmetic(unittest.TestCase):
    def test_interpolate(self):
        self.assertEqual(model.interpolate(0x0001, 0xFFFF, 0x8000), 32768)
        self.assertEqual(model.interpolate(0x7FFF, 0x7FFF, 0xFFFF), -163839)
        self.assertEqual(model.interpolate(0x8000, 0x0000, 0x1234), -(1 << 31))

    def test_force_term_rounds_down(self):
        self.assertEqual(model.force_term(-1, 1), -1)
        self.assertEqual(model.force_term(1, -1), -1)
        self.assertEqual(model.force_term(65536, 3), 3)
        self.assertEqual(model.force_term(0x7FFFFFFF, -32768), -(1 << 30))

    def test_repulsive_core_pushes_away(self):
        table = [0] * model.TABLE_WORDS
        table[(1 << 6) | 0] = ((-5 & 0xFFFF) << 48)
        scalar = model.force_scalar(table, 1000 * 1000, 0, 0, 0)
        self.assertEqual(scalar, -5 << 16)
        self.assertEqual(model.force_term(scalar, 1000), -5000)

    def test_embedding_scale(self):
        table = [0] * model.TABLE_WORDS
        table[1 << 6] = 0x0002 << 16
        self.assertEqual(model.force_scalar(table, 0, 0, 0, 0x0004FFFF), 8)
        self.assertEqual(model.force_scalar(table, 0, 0, 0, -0x00040000), -8)

    def test_embed_fprime(self):
        table = [0] * model.TABLE_WORDS
        table[128 + 3] = ((-100 & model.MASK32) << 32) | (-65536 & model.MASK32)
        rho = (3 << 25) | (0x8000 << 9)
        self.assertEqual(model.embed_fprime(table, 1, rho), -100 - 32768)

    def test_density_halves(self):
        table = [0] * model.TABLE_WORDS
        table[2 << 1] = (0x0010_0001 << 32) | 0x0020_0002
        table[(2 << 1) | 1] = 0x0030_0003 << 32
        r2 = (2 << 25) | (0x100 << 9)
        self.assertEqual(model.density_term(table, r2, 0, 0), (0x10 << 16) + 0x100)
        self.assertEqual(model.density_term(table, r2, 1, 1), (0x20 << 16) + 0x200)
        self.assertEqual(model.density_term(table, r2, 0, 1), (0x30 << 16) + 0x300)


class Classification(unittest.TestCase):
    def classify(self, d, inner=132, cutoff=240):
        home = model.Record(0, (BASE, BASE, BASE), 0)
        other = model.Record(0, tuple(BASE + c for c in d), 0)
        return model.classify(home, other, 0, 1, inner, cutoff)[0]

    def test_range_limits(self):
        self.assertEqual(self.classify((32768, 0, 0), cutoff=1023), model.OUT_OF_RANGE)
        self.assertEqual(self.classify((0, -32769, 0), cutoff=1023), model.OUT_OF_RANGE)
        self.assertEqual(self.classify((65536 + 10, 0, 0), cutoff=1023), model.OUT_OF_RANGE)
        # r2 of 2**30 or more lies beyond the cutoff whatever CUTOFF holds
        self.assertEqual(self.classify((-32767, 0, 0), cutoff=1023), model.SHELL)
        self.assertEqual(self.classify((-32768, 0, 0), cutoff=1023), model.BEYOND)
        self.assertEqual(self.classify((-32768, -32768, -32768), inner=0, cutoff=1023),
                         model.BEYOND)
        self.assertEqual(self.classify((18918, 18918, 18918), inner=0, cutoff=256),
                         model.SHELL)
        self.assertEqual(self.classify((18919, 18919, 18919), inner=0, cutoff=1023),
                         model.BEYOND)

    def test_thresholds(self):
        self.assertEqual(self.classify((8192, 0, 0), inner=5, cutoff=17), model.SHELL)
        self.assertEqual(self.classify((8191, 0, 0), inner=16, cutoff=17), model.INNER)
        self.assertEqual(self.classify((8192, 0, 0), inner=16, cutoff=17), model.SHELL)
        self.assertEqual(self.classify((8192, 0, 0), inner=16, cutoff=16), model.BEYOND)

    def test_self_pair_by_index(self):
        record = model.Record(0, (BASE, BASE, BASE), 0)
        self.assertEqual(model.classify(record, record, 7, 7, 100, 200)[0], model.SELF)
        self.assertEqual(model.classify(record, record, 7, 8, 100, 200)[0], model.INNER)


class TileBehaviour(unittest.TestCase):
    def setUp(self):
        self.tile = model.Tile()
        self.tile.cfg_write(model.REG_INNER, 132)
        self.tile.cfg_write(model.REG_CUTOFF, 240)
        for address, value in enumerate(model.coefficient_table()):
            self.tile.load(model.coef_word(address, value))

    def load(self, index, d, species=0):
        position = tuple(BASE + c for c in d)
        self.tile.load(model.record_word(1, index, species, position))

    def test_drain_order_and_pairs(self):
        for index, d in ((0, (0, 0, 0)), (1, (16000, 0, 0)), (2, (0, 16000, 0)),
                         (1023, (0, 0, 26000)), (300, (0, 27000, 0))):
            self.load(index, d)
        slots = [2, None, 0, None]
        word = model.command_word(0, slots, (1023, 4), (300, 1))
        far = self.tile.command(model.tile_command_word(word, 0, 1))
        kinds = [(model.field(w, 123, 123), model.field(w, 122, 115)) for w in far]
        self.assertEqual(kinds, [(1, 2), (0, 2), (1, 0), (0, 0)])
        self.assertEqual(self.tile.cfg_read(model.REG_PAIRS), 2 * 5)
        self.tile.command(model.tile_end_word(0, 1))

        near = self.tile.command(model.tile_command_word(word, 0, 0))
        self.assertEqual([model.field(w, 123, 115) for w in near], [2, 0])
        self.assertEqual(self.tile.cfg_read(model.REG_PAIRS), 2 * 5 + 2 * 4)

        # the shell record 1023 reaches slot 0 only through the slow sum
        self.assertEqual(model.field(near[1], 31, 0), model.field(far[3], 31, 0))
        self.assertNotEqual(model.field(far[2], 31, 0), 0)

        end = self.tile.command(model.tile_end_word(0, 0))
        self.assertEqual(end, [model.drain_end_word(0, 0)])

    def test_pairs_clear(self):
        self.load(0, (0, 0, 0))
        self.tile.command(model.tile_command_word(
            model.command_word(0, [0, None, None, None], (0, 1), (0, 0)), 0, 0))
        self.assertEqual(self.tile.cfg_read(model.REG_PAIRS), 1)
        self.assertIsNone(self.tile.cfg_read(model.REG_ACTIVE))
        self.tile.cfg_write(model.REG_ACTIVE, 0)
        self.assertEqual(self.tile.cfg_read(model.REG_PAIRS), 0)
        self.assertEqual(self.tile.cfg_read(model.REG_ACTIVE), 0)

    def test_slot_above_pair_pipes(self):
        tile = model.Tile(pair_pipes=2)
        word = model.command_word(0, [None, None, 0, None], (0, 0), (0, 0))
        with self.assertRaises(model.ModelError):
            tile.command(model.tile_command_word(word, 0, 0))


class SlowCache(unittest.TestCase):
    atoms = [(0, (0, 0, 0)), (1, (16000, 0, 0)), (0, (0, 26000, 0))]

    def setUp(self):
        self.engine = smooth_engine()
        self.records = [(species, tuple(BASE + c for c in d)) for species, d in self.atoms]

    def test_near_step_after_reset(self):
        density, force = run_step(self.engine, 5, 0, self.records, tables=True)
        self.assertEqual(force[-1], model.step_done_word(5, 0, 0xF))
        self.assertEqual(self.engine.ring_read(model.REG_STATUS), (0, 0x0005000F))

        run_step(self.engine, 8, 1, self.records)
        self.assertEqual(self.engine.ring_read(model.REG_STATUS), (0, 0x000800FF))
        self.engine.ring_write(model.REG_STATUS, 0xF)
        self.assertEqual(self.engine.ring_read(model.REG_STATUS), (0, 0x000800F0))

        density, force = run_step(self.engine, 9, 0, self.records)
        self.assertEqual(force[-1], model.step_done_word(9, 0, 0))
        self.assertEqual(density[-1], model.density_done_word(9, 0))
        self.assertEqual(self.engine.ring_read(model.REG_STATUS), (0, 0x000900F0))

    def test_near_step_keeps_far_terms(self):
        far_density, far_force = run_step(self.engine, 0, 1, self.records, tables=True)
        near_density, near_force = run_step(self.engine, 1, 0, self.records)
        self.assertEqual(near_density[:3], far_density[:3])
        self.assertEqual(near_force[:3], far_force[:3])

        # without the slow terms the near results differ
        self.engine.reset()
        for tile in range(model.TILES):
            self.engine.ring_write(model.tile_address(tile, model.REG_INNER), 132)
            self.engine.ring_write(model.tile_address(tile, model.REG_CUTOFF), 240)
        cold_density, _ = run_step(self.engine, 1, 0, self.records)
        self.assertNotEqual(cold_density[2], far_density[2])

    def test_reset_clears_registers(self):
        self.engine.ring_write(model.REG_SCRATCH, 0x1234)
        run_step(self.engine, 0, 1, self.records, tables=True)
        self.engine.reset()
        self.assertEqual(self.engine.ring_read(model.REG_STATUS), (0, 0))
        self.assertEqual(self.engine.ring_read(model.REG_SCRATCH), (0, 0))
        self.assertEqual(self.engine.ring_read(model.tile_address(0, model.REG_PAIRS)), (0, 0))
        self.assertEqual(self.engine.ring_read(model.tile_address(0, model.REG_INNER)), (0, 0))


class Ring(unittest.TestCase):
    def test_decode(self):
        engine = model.Engine(pair_pipes=3)
        self.assertEqual(engine.ring_read(0x0000), (0, 0x4D460103))
        self.assertEqual(engine.ring_read(0x5000), (model.RING_NO_REGISTER, 0))
        self.assertEqual(engine.ring_read(0x1010), (model.RING_NO_REGISTER, 0))
        self.assertEqual(engine.ring_write(0xF000, 1), model.RING_NO_REGISTER)
        self.assertEqual(engine.ring_read(0x0003), (0, 0))
        self.assertEqual(engine.ring_read(0x4005), (0, 3))
        engine.ring_write(0x2006, 0xCAFEF00D)
        self.assertEqual(engine.ring_read(0x2006), (0, 0xCAFEF00D))
        self.assertEqual(engine.ring_read(0x3006), (0, 0))

    def test_unknown_link_words(self):
        engine = model.Engine()
        for kind in (0, 7, 8, 15):
            self.assertEqual(engine.link((kind << 124) | 0x123456789), [])


class ForceSign(unittest.TestCase):
    def test_two_atoms_match_energy(self):
        forces = model.eam_forces(TWO_ATOMS)
        self.assertTrue(forces_match_energy(TWO_ATOMS, forces))
        self.assertLess(forces[0][0], 0)

    def test_three_atoms_match_energy(self):
        self.assertTrue(forces_match_energy(THREE_ATOMS, model.eam_forces(THREE_ATOMS)))

    def test_wrong_sign_fails(self):
        for atoms in (TWO_ATOMS, THREE_ATOMS):
            self.assertFalse(forces_match_energy(atoms, model.eam_forces(atoms, sign=-1.0)))

    def check_fixed_signs(self, atoms):
        records = [(species, tuple(BASE + int(c) for c in position))
                   for species, position in atoms]
        _, force = run_step(smooth_engine(), 1, 1, records, tables=True)
        fixed = force_vectors(force)
        reference = model.eam_forces(atoms)
        expected = sign_pattern(reference, reference)
        self.assertEqual(sign_pattern(fixed, reference), expected)
        self.assertGreaterEqual(sum(abs(c) for row in expected for c in row), len(atoms))

    def test_table_scaling_at_knots(self):
        # At a segment boundary the spline is exact, so the fixed-point pair force must equal
        # the smooth one up to the rounding of the table values.
        tile = model.Tile()
        tile.cfg_write(model.REG_INNER, 132)
        tile.cfg_write(model.REG_CUTOFF, 240)
        for address, value in enumerate(model.coefficient_table()):
            tile.load(model.coef_word(address, value))
        for kind, (species_i, species_j) in enumerate(((0, 0), (0, 1), (1, 1))):
            for segment in (4, 5, 7, 9):
                d = round(math.sqrt(segment << 26))
                fprime_i = model.fprime_fixed(species_i, 2.0 ** 28)
                fprime_j = model.fprime_fixed(species_j, 2.0 ** 28.3)
                tile.load(model.record_word(1, 0, species_i, (BASE, BASE, BASE), fprime_i))
                tile.load(model.record_word(1, 1, species_j, (BASE + d, BASE, BASE), fprime_j))
                word = model.command_word(0, [0, None, None, None], (0, 2), (0, 0))
                slow, fast = tile.command(model.tile_command_word(word, 1, 1))
                tile.command(model.tile_end_word(1, 1))
                fixed = sum(model.signed(model.field(w, 95, 64), 32) for w in (slow, fast))
                pair = model.pair_derivative(kind, d)
                embedded = ((fprime_i + fprime_j) / model.FPRIME_SCALE
                            * model.density_derivative(kind, d))
                self.assertLess(abs(fixed - (pair + embedded)),
                                0.005 * max(abs(pair), abs(embedded)), (kind, segment))

    def test_two_atoms_fixed_point_signs(self):
        self.check_fixed_signs(TWO_ATOMS)

    def test_three_atoms_fixed_point_signs(self):
        self.check_fixed_signs(THREE_ATOMS)


# CASE FILES

def read_hex(path):
    return [int(line, 16) for line in path.read_text().splitlines()
            if line and not line.startswith("//")]


def replay_engine(folder):
    engine = model.Engine()
    expected = read_hex(folder / "expect.hex")
    queues = {tile: [] for tile in range(model.TILES)}
    done_queue = []

    def queue_of(word):
        return done_queue if model.is_done_word(word) else queues[model.field(word, 123, 122)]

    for word in expected:
        queue_of(word).append(word)
    done = 0
    for line in read_hex(folder / "stim.hex"):
        op = line >> 128
        payload = line & ((1 << 128) - 1)
        if op == gen_cases.OP_SEND:
            for word in engine.link(payload):
                queue = queue_of(word)
                assert queue and queue.pop(0) == word, "unexpected word %032x" % word
                done += model.is_done_word(word)
        elif op == gen_cases.OP_WAIT_DONE:
            assert done == payload & model.MASK32
        elif op == gen_cases.OP_RING_WRITE:
            assert engine.ring_write(payload >> 32 & 0xFFFF, payload & model.MASK32) == 0
        elif op == gen_cases.OP_RING_CHECK:
            assert engine.ring_read(payload >> 32 & 0xFFFF) == (0, payload & model.MASK32)
        elif op == gen_cases.OP_END:
            break
    else:
        raise AssertionError("no end of stimulus")
    assert not done_queue and not any(queues.values())
    return expected


def replay_tile(folder):
    tile = model.Tile()
    expected = read_hex(folder / "expect.hex")
    received = []
    for line in read_hex(folder / "stim.hex"):
        op = line >> 128
        payload = line & ((1 << 128) - 1)
        if op == gen_cases.OP_TILE_LOAD:
            tile.load(payload)
        elif op == gen_cases.OP_TILE_COMMAND:
            received += tile.command(payload)
        elif op == gen_cases.OP_CFG_WRITE:
            tile.cfg_write(payload >> 32 & 0xF, payload & model.MASK32)
        elif op == gen_cases.OP_CFG_CHECK:
            assert tile.cfg_read(payload >> 32 & 0xF) == payload & model.MASK32
        elif op == gen_cases.OP_WAIT_END:
            ends = sum(model.word_type(w) == model.DRAIN_END for w in received)
            assert ends == payload & model.MASK32
        elif op == gen_cases.OP_END:
            break
    assert received == expected
    return expected


class CaseFiles(unittest.TestCase):
    def test_cases_are_current(self):
        self.assertTrue(CASES.is_dir(), "tests/cases is missing")
        with tempfile.TemporaryDirectory() as scratch:
            gen_cases.generate(Path(scratch), 4, quiet=True)
            fresh = sorted(p.relative_to(scratch) for p in Path(scratch).rglob("*.hex"))
            self.assertTrue(fresh)
            for relative in fresh:
                self.assertTrue(filecmp.cmp(Path(scratch) / relative, CASES / relative,
                                            shallow=False), str(relative))

    def test_line_widths(self):
        for folder in CASES.iterdir():
            if not folder.is_dir():
                continue
            for name, width in (("stim.hex", 33), ("expect.hex", 32)):
                lines = (folder / name).read_text().splitlines()
                self.assertTrue(lines[0].startswith("// generated by model/gen_cases.py"))
                self.assertTrue(all(len(line) == width for line in lines[1:]), folder.name)

    def test_engine_cases_replay(self):
        for name in ("engine_workload", "engine_near_after_reset", "engine_short"):
            expected = replay_engine(CASES / name)
            # every DONE word closes a run of data words of its own pass
            run = set()
            for word in expected:
                kind = model.word_type(word)
                if kind == model.OUT_DENSITY_DONE:
                    self.assertLessEqual(run, {model.OUT_EMBED})
                    run = set()
                elif kind == model.OUT_STEP_DONE:
                    self.assertLessEqual(run, {model.OUT_FORCE})
                    run = set()
                else:
                    run.add(kind)
            self.assertEqual(run, set())

    def test_tile_cases_replay(self):
        for name in ("tile_workload", "tile_short"):
            self.assertTrue(replay_tile(CASES / name))

    def test_workload_size(self):
        case, tile_cases, runner = gen_cases.engine_workload(4)
        self.assertLess(case.link_words, 40000)
        self.assertEqual(len(runner.pass_statistics), 12)
        for per_pass in runner.pass_statistics:
            for statistics in per_pass:
                pairs = sum(v for k, v in statistics.items() if k != "wrapped_sums")
                self.assertGreaterEqual(pairs, 4000)
                for kind in (model.INNER, model.SHELL, model.BEYOND, model.OUT_OF_RANGE,
                             model.SELF):
                    self.assertGreater(statistics.get(kind, 0), 0, kind)
                self.assertEqual(statistics.get("wrapped_sums", 0), 0)


if __name__ == "__main__":
    unittest.main()
