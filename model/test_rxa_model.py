# =============================================================================
# test_rxa_model.py : self-tests of the reference model
# =============================================================================
import os
import random
import sys
import unittest

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))

from rxa_model import (  # noqa: E402
    EXP_TABLE, GOLDEN, POSITIONS, REPLICAS, SPINS, TILE_ID,
    REG_CONTROL, REG_ID, REG_INTERVAL, REG_IRQ_ENABLE, REG_IRQ_STATUS,
    REG_LADDER_B, REG_LADDER_T, REG_POSMAP, REG_RUN_CYCLES, REG_SEED,
    REG_STALL_CYCLES, REG_STAMP_A, REG_STAMP_B, REG_STAMP_STEP_A, REG_STATUS,
    REG_STEP_COUNT, REG_STEPS, REG_SWAPS, REG_XSEED,
    CONTROL_CLEAR_ERROR, CONTROL_START, CONTROL_STOP,
    STATUS_DONE, STATUS_PACKET_ERROR,
    Tile, energy, local_fields, pack_read_replica, pack_read_row,
    pack_write_replica, pack_write_row, swap_threshold, trial_seeds,
    unpack_replica_data, unpack_row_data, xorshift32,
)

QUIET_FIELD = 10000
HOT         = 16383


# =============================================================================
# Shared test steps
# =============================================================================

def wrap15(value):
    return ((value + 0x4000) & 0x7FFF) - 0x4000


def random_problem(rng, diagonal):
    J = [[0] * SPINS for _ in range(SPINS)]
    for i in range(SPINS):
        for j in range(i + 1, SPINS):
            J[i][j] = J[j][i] = rng.randint(-8, 7)
        if diagonal:
            J[i][i] = rng.choice((-8, -3, 5, 7))
    b = [rng.randint(-2000, 2000) for _ in range(SPINS)]
    return J, b


def load_problem(tile, J):
    for k in range(SPINS):
        tile.in_packet(pack_write_row(k, J[k]))


def load_random_replica(tile, rng, J, b, q, step_count=0):
    spins = [rng.choice((1, -1)) for _ in range(SPINS)]
    tile.in_packet(pack_write_replica(q, spins, local_fields(J, b, spins), energy(J, b, spins), step_count))
    return spins


def read_replica(tile, q):
    tile.in_packet(pack_read_replica(q))
    packets = tile.out_packets()
    assert len(packets) == 1
    return unpack_replica_data(packets[0])


def write_ok(test, tile, address, value):
    test.assertEqual(tile.write_reg(address, value), "OKAY")


def priority_of(states, lane):
    return sum(((states[bit + 1] >> lane) & 1) << bit for bit in range(10))


def first_draws(seed, count):
    """States of the eleven generators after each of the first count slots."""
    states = trial_seeds(seed)
    draws = []
    for _ in range(count):
        states = [xorshift32(state) for state in states]
        draws.append(states)
    return draws


def scattered_seeds():
    # Seeds that differ only in low bits give nearly equal first draws.
    rng = random.Random(3)
    return [rng.getrandbits(32) for _ in range(200)]


def quiet_tile(test, energies=None, ladder_t=None, ladder_b=None):
    """Uncoupled problem whose replicas flip only at a hot temperature.

    Every spin is +1 with field QUIET_FIELD, so a spin can only become a
    candidate with r = -1 and T above QUIET_FIELD.
    """
    tile = Tile()
    energies = energies or {}
    for q in range(REPLICAS):
        tile.in_packet(pack_write_replica(q, [1] * SPINS, [QUIET_FIELD] * SPINS, energies.get(q, 0), 0))
    for position in range(POSITIONS):
        write_ok(test, tile, REG_LADDER_T + 4 * position, (ladder_t or {}).get(position, 0))
        write_ok(test, tile, REG_LADDER_B + 4 * position, (ladder_b or {}).get(position, 0))
    for part in range(4):
        write_ok(test, tile, REG_SEED + 4 * part, 0x1000 + part)
    return tile


# =============================================================================
# Fields and energies
# =============================================================================

class TrackingTest(unittest.TestCase):

    def check_runs(self, diagonal, seed):
        rng = random.Random(seed)
        J, b = random_problem(rng, diagonal)
        tile = Tile()
        load_problem(tile, J)
        for q in range(REPLICAS):
            load_random_replica(tile, rng, J, b, q, step_count=q)
        for position in range(POSITIONS):
            write_ok(self, tile, REG_LADDER_T + 4 * position, 40 * position)
            write_ok(self, tile, REG_LADDER_B + 4 * position, 3000 - 60 * position)
        for part in range(4):
            write_ok(self, tile, REG_SEED + 4 * part, rng.getrandbits(32))
        write_ok(self, tile, REG_XSEED, rng.getrandbits(32))
        write_ok(self, tile, REG_STEPS, 9)
        write_ok(self, tile, REG_INTERVAL, 3)

        for run in range(2):
            tile.run()
            for q in range(REPLICAS):
                data = read_replica(tile, q)
                spins = data["spins"]
                self.assertEqual(data["fields"], [wrap15(h) for h in local_fields(J, b, spins)])
                self.assertEqual(data["energy"], energy(J, b, spins))
                self.assertEqual(data["step_count"], q + 9 * (run + 1))
            self.assertEqual(sorted(tile.posmap()), list(range(POSITIONS)))
            self.assertEqual(tile.read_reg(REG_STEP_COUNT), 9)

    def test_zero_diagonal(self):
        self.check_runs(diagonal=False, seed=11)

    def test_nonzero_diagonal(self):
        self.check_runs(diagonal=True, seed=12)

    def test_reference_functions(self):
        J = [[0, 3, -2], [3, 0, 5], [-2, 5, 0]]
        b = [1, -4, 2]
        spins = [1, -1, -1]
        self.assertEqual(local_fields(J, b, spins), [-3 + 2 + 1, 3 - 5 - 4, -2 - 5 + 2])
        self.assertEqual(energy(J, b, spins), -(-3 + 2 + 5) - (1 + 4 - 2))


# =============================================================================
# Trial source
# =============================================================================

class TrialSourceTest(unittest.TestCase):

    def test_xorshift_steps(self):
        self.assertEqual(xorshift32(GOLDEN), 0x510C4619)
        self.assertEqual(xorshift32(0x510C4619), 0xE02E553E)

    def test_seeding(self):
        states = trial_seeds(0x12345678)
        self.assertEqual(states[0], 0x8C032FC1)
        # Seeds whose rotation equals a generator's constant load GOLDEN there.
        self.assertEqual(trial_seeds(0x478DDE6E)[1], GOLDEN)
        self.assertEqual(trial_seeds(0x478DDE6E)[0], 0x478DDE6E ^ GOLDEN)
        self.assertEqual(trial_seeds(0x3188EBCF)[10], GOLDEN)

    def test_priority_depends_on_seed(self):
        # With a linear step, an unrotated seed made every priority bit the
        # sign bit xor a constant; across seeds that relation must vary.
        relations = set()
        for seed in scattered_seeds()[:8]:
            states = first_draws(seed, 1)[0]
            relations.add(tuple(states[0] ^ states[bit + 1] for bit in range(10)))
        self.assertEqual(len(relations), 8)

    def test_first_draw(self):
        expected = [
            0x512117A2, 0xA32081CB, 0xFEF97C22, 0x08D986E2, 0xBC3C8ACF, 0xD1F1C77D,
            0x0001ADAB, 0x4591547C, 0x696630EA, 0xC7B65A2A, 0x6CB5AEBB,
        ]
        self.assertEqual(first_draws(0x0BADF00D, 1)[0], expected)

        # Only group 0 of replica 0 can flip, and at T = 1 with zero fields
        # its candidates are the lanes whose sign bit is set.
        tile = quiet_tile(self, ladder_t={0: 1})
        write_ok(self, tile, REG_SEED, 0x0BADF00D)
        fields = [0] * 32 + [QUIET_FIELD] * (SPINS - 32)
        tile.in_packet(pack_write_replica(0, [1] * SPINS, fields, 0x7FFFFF, 0))
        write_ok(self, tile, REG_STEPS, 1)
        tile.run()

        lanes = [lane for lane in range(32) if (expected[0] >> lane) & 1]
        top = max(priority_of(expected, lane) for lane in lanes)
        winner = min(lane for lane in lanes if priority_of(expected, lane) == top)
        data = read_replica(tile, 0)
        self.assertEqual([i for i in range(SPINS) if data["spins"][i] < 0], [winner])
        self.assertEqual(data["energy"], 0x7FFFFF)
        self.assertEqual(data["step_count"], 1)

    def test_field_wrap(self):
        # Row 0 alone is non-zero, so only the flip of spin 0 moves a field.
        tile = quiet_tile(self)
        row = [0] * SPINS
        row[1] = 7
        tile.in_packet(pack_write_row(0, row))
        spins = [-1] + [1] * (SPINS - 1)
        fields = [0, 16380] + [QUIET_FIELD] * (SPINS - 2)
        tile.in_packet(pack_write_replica(0, spins, fields, 0, 0))
        write_ok(self, tile, REG_STEPS, 2)
        tile.run()
        data = read_replica(tile, 0)
        self.assertEqual(data["spins"][:2], [1, -1])
        self.assertEqual(data["fields"][:2], [0, 16394 - 32768])
        self.assertEqual(data["energy"], 2 * (16394 - 32768))

    def test_zero_sum_is_positive(self):
        tile = quiet_tile(self, ladder_t={0: 5})
        fields = [5] * 32 + [QUIET_FIELD] * (SPINS - 32)
        tile.in_packet(pack_write_replica(0, [1] * SPINS, fields, 0, 0))
        write_ok(self, tile, REG_STEPS, 3)
        tile.run()
        data = read_replica(tile, 0)
        self.assertEqual(data["spins"], [1] * SPINS)
        self.assertEqual(data["energy"], 0)

    def test_energy_wrap(self):
        tile = quiet_tile(self, ladder_t={0: 10})
        fields = [5] * 32 + [QUIET_FIELD] * (SPINS - 32)
        tile.in_packet(pack_write_replica(0, [1] * SPINS, fields, 0x7FFFFB, 0))
        write_ok(self, tile, REG_STEPS, 1)
        tile.run()
        data = read_replica(tile, 0)
        self.assertEqual(data["spins"].count(-1), 1)
        self.assertEqual(data["energy"], -0x800000 + 5)


# =============================================================================
# Selection ties
# =============================================================================

class TieTest(unittest.TestCase):

    def tie_case(self, seed, replica, spin_a, spin_b):
        tile = quiet_tile(self)
        write_ok(self, tile, REG_SEED, seed)
        fields = [QUIET_FIELD] * SPINS
        fields[spin_a] = -1
        fields[spin_b] = -1
        tile.in_packet(pack_write_replica(replica, [1] * SPINS, fields, 0, 0))
        write_ok(self, tile, REG_STEPS, 1)
        tile.run()
        data = read_replica(tile, replica)
        return [i for i in range(SPINS) if data["spins"][i] < 0]

    def test_tie_in_one_group(self):
        seed = scattered_seeds()[0]
        ties = []
        for slot, draw in enumerate(first_draws(seed, 64)):
            priorities = [priority_of(draw, lane) for lane in range(32)]
            ties += [(slot, a, b) for a in range(32) for b in range(a + 1, 32)
                     if priorities[a] == priorities[b]]
        self.assertGreater(len(ties), 2)
        for slot, lane_a, lane_b in ties[:3]:
            low = 32 * (slot // 8)
            self.assertEqual(self.tie_case(seed, slot % 8, low + lane_a, low + lane_b), [low + lane_a])

    def test_tie_across_groups(self):
        seed = scattered_seeds()[1]
        draws = first_draws(seed, 64)
        ties = []
        for replica in range(8):
            for group_a in range(8):
                for group_b in range(group_a + 1, 8):
                    first = draws[8 * group_a + replica]
                    second = draws[8 * group_b + replica]
                    for lane_a in range(32):
                        for lane_b in range(32):
                            if priority_of(first, lane_a) == priority_of(second, lane_b):
                                ties.append((replica, 32 * group_a + lane_a, 32 * group_b + lane_b))
        self.assertGreater(len(ties), 2)
        for replica, spin_a, spin_b in ties[:: len(ties) // 3][:3]:
            self.assertEqual(self.tie_case(seed, replica, spin_a, spin_b), [spin_a])


# =============================================================================
# Runs, reload and stop
# =============================================================================

class RunTest(unittest.TestCase):

    def setUp(self):
        self.rng = random.Random(21)
        self.J, self.b = random_problem(self.rng, diagonal=True)
        self.tile = Tile()
        load_problem(self.tile, self.J)
        for q in range(REPLICAS):
            load_random_replica(self.tile, self.rng, self.J, self.b, q, step_count=100)
        for position in range(POSITIONS):
            write_ok(self, self.tile, REG_LADDER_T + 4 * position, 3000)
        write_ok(self, self.tile, REG_SEED + 4, 77)

    def check_consistent(self, q, step_count):
        data = read_replica(self.tile, q)
        self.assertEqual(data["fields"], [wrap15(h) for h in local_fields(self.J, self.b, data["spins"])])
        self.assertEqual(data["energy"], energy(self.J, self.b, data["spins"]))
        self.assertEqual(data["step_count"], step_count)
        return data["spins"]

    def test_one_step_reload(self):
        write_ok(self, self.tile, REG_STEPS, 1)
        q = 9
        before = list(self.tile.spins[q])

        self.tile.run()
        after = self.check_consistent(q, 101)
        self.assertEqual(sum(a != b for a, b in zip(before, after)), 1)

        self.tile.run()
        again = self.check_consistent(q, 102)
        self.assertEqual(sum(a != b for a, b in zip(after, again)), 1)

        load_random_replica(self.tile, self.rng, self.J, self.b, q, step_count=5)
        reloaded = list(self.tile.spins[q])
        self.tile.run()
        final = self.check_consistent(q, 6)
        self.assertEqual(sum(a != b for a, b in zip(reloaded, final)), 1)

    def test_stop(self):
        write_ok(self, self.tile, REG_STEPS, 10)
        self.tile.run(stop_completed=2)
        self.check_consistent(3, 104)
        self.assertEqual(self.tile.read_reg(REG_STEP_COUNT), 4)
        self.assertEqual(self.tile.read_reg(REG_STEPS), 10)

        self.tile.run(stop_completed=9)
        self.check_consistent(3, 114)
        self.assertEqual(self.tile.read_reg(REG_STEP_COUNT), 10)

    def test_zero_steps(self):
        write_ok(self, self.tile, REG_LADDER_T + 4 * 6, 1234)
        write_ok(self, self.tile, REG_POSMAP + 4 * 6, 7)
        write_ok(self, self.tile, REG_POSMAP + 4 * 7, 6)
        write_ok(self, self.tile, REG_INTERVAL, 1)
        before = self.tile.replica_state(7)

        write_ok(self, self.tile, REG_CONTROL, CONTROL_START)
        data = read_replica(self.tile, 7)
        self.assertEqual(data["spins"], before["spins"])
        self.assertEqual(data["fields"], before["fields"])
        self.assertEqual(data["energy"], before["energy"])
        self.assertEqual(data["step_count"], 100)
        self.assertEqual(data["temperature"], 1234)
        self.assertEqual(data["position"], 6)
        self.assertEqual(self.tile.read_reg(REG_STEP_COUNT), 0)
        self.assertEqual(self.tile.read_reg(REG_SWAPS), 0)
        self.assertEqual(self.tile.read_reg(REG_STATUS), STATUS_DONE)
        self.assertEqual(self.tile.read_reg(REG_IRQ_STATUS), 1)


# =============================================================================
# Exchange
# =============================================================================

class ExchangeTest(unittest.TestCase):

    def hot_pair_tile(self):
        """Replica 0 cold with high energy, replica 1 hot; other pairs tie."""
        return quiet_tile(self, energies={0: 100000}, ladder_t={1: HOT}, ladder_b={0: 2000, 1: 1000})

    def run_case(self, tile, steps, interval, stop_completed=None):
        write_ok(self, tile, REG_STEPS, steps)
        write_ok(self, tile, REG_INTERVAL, interval)
        tile.run(stop_completed)
        return read_replica(tile, 0)

    def test_interval_one(self):
        tile = self.hot_pair_tile()
        data = self.run_case(tile, 3, 1)
        self.assertEqual(tile.posmap(), [p ^ 1 for p in range(POSITIONS)])
        self.assertEqual(tile.read_reg(REG_SWAPS), 16)
        self.assertEqual(data["energy"], 120000)
        self.assertEqual(data["spins"].count(-1), 1)
        self.assertEqual((data["temperature"], data["position"]), (HOT, 1))
        other = read_replica(tile, 1)
        self.assertEqual((other["temperature"], other["position"]), (0, 0))

    def test_interval_one_two_events(self):
        tile = self.hot_pair_tile()
        data = self.run_case(tile, 4, 1)
        expected = [p ^ 1 for p in range(POSITIONS)]
        for position in range(1, POSITIONS - 1, 2):
            expected[position], expected[position + 1] = expected[position + 1], expected[position]
        self.assertEqual(tile.posmap(), expected)
        self.assertEqual(tile.read_reg(REG_SWAPS), 31)
        self.assertEqual(data["energy"], 100000)
        self.assertEqual(data["spins"].count(-1), 0)
        self.assertEqual((data["temperature"], data["position"]), (0, 2))

    def test_interval_two(self):
        tile = self.hot_pair_tile()
        data = self.run_case(tile, 4, 2)
        self.assertEqual(tile.posmap(), [p ^ 1 for p in range(POSITIONS)])
        self.assertEqual(tile.read_reg(REG_SWAPS), 16)
        self.assertEqual(data["energy"], 120000)
        self.assertEqual(data["step_count"], 4)

    def test_event_suppressed(self):
        for steps, interval in ((2, 1), (3, 2)):
            tile = self.hot_pair_tile()
            data = self.run_case(tile, steps, interval)
            self.assertEqual(tile.posmap(), list(range(POSITIONS)))
            self.assertEqual(tile.read_reg(REG_SWAPS), 0)
            self.assertEqual(data["energy"], 100000)
            self.assertEqual((data["temperature"], data["position"]), (0, 0))

    def test_stop_with_exchange(self):
        tile = self.hot_pair_tile()
        data = self.run_case(tile, 10, 1, stop_completed=1)
        self.assertEqual(tile.read_reg(REG_SWAPS), 16)
        self.assertEqual(tile.read_reg(REG_STEP_COUNT), 3)
        self.assertEqual(data["energy"], 120000)

    def test_draws(self):
        # XSEED 0 loads 0x9E3779B9, so the draws are 0x4619 and 0x553E.
        # Pair (0,1) has n = 1, j = 13 (threshold 18658, accepted) and pair
        # (2,3) has n = 1, j = 10 (threshold 21247, refused).
        energies = {1: (1 << 16) + (13 << 12), 3: (1 << 16) + (10 << 12)}
        tile = quiet_tile(self, energies=energies, ladder_b={0: 1, 2: 1})
        self.run_case(tile, 3, 1)
        expected = [p ^ 1 for p in range(POSITIONS)]
        expected[2], expected[3] = 2, 3
        self.assertEqual(tile.posmap(), expected)
        self.assertEqual(tile.read_reg(REG_SWAPS), 15)

    def test_energy_wrap_in_exchange(self):
        # Replica 0 wraps to a large negative energy in step 1, so the
        # swap with replica 1 at energy 0 is refused.
        tile = quiet_tile(self, ladder_t={0: 10}, ladder_b={0: 2000, 1: 1000})
        fields = [5] * 32 + [QUIET_FIELD] * (SPINS - 32)
        tile.in_packet(pack_write_replica(0, [1] * SPINS, fields, 0x7FFFFB, 0))
        self.run_case(tile, 3, 1)
        self.assertEqual(tile.posmap()[:4], [0, 1, 3, 2])

    def test_threshold(self):
        for j in range(16):
            self.assertEqual(EXP_TABLE[j], round(65536 * 2 ** (-j / 16)))
        cases = [
            (1 << 40, 65536),
            (0, 65536),
            (-1, 65536),
            (-4096, 62757),
            (-((3 << 16) | (5 << 12) | 0xFFF), 52773 >> 3),
            (-(16 << 16), 1),
            (-((16 << 16) | (1 << 12)), 0),
            (-(17 << 16), 0),
            (-(1 << 40), 0),
        ]
        for product, threshold in cases:
            self.assertEqual(swap_threshold(product), threshold, product)


# =============================================================================
# Registers and packets
# =============================================================================

class RegisterTest(unittest.TestCase):

    def test_reset_values(self):
        tile = Tile()
        self.assertEqual(tile.read_reg(REG_ID), TILE_ID)
        self.assertEqual(tile.read_reg(REG_STATUS), 0)
        for position in range(POSITIONS):
            self.assertEqual(tile.read_reg(REG_POSMAP + 4 * position), position)
            self.assertEqual(tile.read_reg(REG_LADDER_T + 4 * position), 0)
        for address in (REG_RUN_CYCLES, REG_STALL_CYCLES, REG_STAMP_A, REG_STAMP_B):
            self.assertIsNone(tile.read_reg(address))

    def test_access_rules(self):
        tile = Tile()
        self.assertEqual(tile.write_reg(REG_STEPS + 2, 1), "ERROR")
        for address in (0x050, 0x07C, 0x200, 0xFFC):
            self.assertEqual(tile.write_reg(address, 1), "ERROR")
            with self.assertRaises(ValueError):
                tile.read_reg(address)
        self.assertEqual(tile.write_reg(REG_ID, 5), "OKAY")
        self.assertEqual(tile.read_reg(REG_ID), TILE_ID)
        self.assertEqual(tile.write_reg(REG_SWAPS, 5), "OKAY")
        self.assertEqual(tile.read_reg(REG_SWAPS), 0)

        write_ok(self, tile, REG_STEPS, 0xFFFFFFFF)
        write_ok(self, tile, REG_INTERVAL, 0x12345)
        write_ok(self, tile, REG_LADDER_T + 8, 0xFFFF)
        write_ok(self, tile, REG_LADDER_B + 8, 0x1FFFF)
        write_ok(self, tile, REG_POSMAP + 8, 0x3F)
        write_ok(self, tile, REG_STAMP_STEP_A, 0x1000000)
        self.assertEqual(tile.read_reg(REG_STEPS), 0xFFFFFF)
        self.assertEqual(tile.read_reg(REG_INTERVAL), 0x2345)
        self.assertEqual(tile.read_reg(REG_LADDER_T + 8), 0x3FFF)
        self.assertEqual(tile.read_reg(REG_LADDER_B + 8), 0xFFFF)
        self.assertEqual(tile.read_reg(REG_POSMAP + 8), 0x1F)
        self.assertEqual(tile.read_reg(REG_STAMP_STEP_A), 0)

    def test_control_and_interrupt(self):
        tile = Tile()
        write_ok(self, tile, REG_IRQ_ENABLE, 3)
        self.assertEqual(tile.read_reg(REG_IRQ_ENABLE), 1)
        write_ok(self, tile, REG_CONTROL, CONTROL_STOP)
        self.assertEqual(tile.read_reg(REG_STATUS), 0)
        write_ok(self, tile, REG_CONTROL, CONTROL_STOP | CONTROL_START)
        self.assertEqual(tile.read_reg(REG_STATUS), STATUS_DONE)
        self.assertEqual(tile.read_reg(REG_CONTROL), 0)
        self.assertEqual(tile.read_reg(REG_IRQ_STATUS), 1)
        write_ok(self, tile, REG_IRQ_STATUS, 0)
        self.assertEqual(tile.read_reg(REG_IRQ_STATUS), 1)
        write_ok(self, tile, REG_IRQ_STATUS, 1)
        self.assertEqual(tile.read_reg(REG_IRQ_STATUS), 0)

        write_ok(self, tile, REG_POSMAP, 5)
        write_ok(self, tile, REG_XSEED, 9)
        tile.reset_core()
        self.assertEqual(tile.read_reg(REG_POSMAP), 0)
        self.assertEqual(tile.read_reg(REG_XSEED), 0)
        self.assertEqual(tile.read_reg(REG_STATUS), 0)
        self.assertEqual(tile.read_reg(REG_IRQ_ENABLE), 1)


class PacketTest(unittest.TestCase):

    def setUp(self):
        self.tile = Tile()
        self.row = [((7 * i) % 16) - 8 for i in range(SPINS)]

    def error(self):
        return bool(self.tile.read_reg(REG_STATUS) & STATUS_PACKET_ERROR)

    def read_row(self, k):
        self.tile.in_packet(pack_read_row(k))
        packets = self.tile.out_packets()
        self.assertEqual(len(packets), 1)
        self.assertEqual(len(packets[0]), 9)
        return unpack_row_data(packets[0])

    def test_good_packets(self):
        self.tile.in_packet(pack_write_row(200, self.row))
        data = self.read_row(200)
        self.assertEqual((data["opcode"], data["row"]), (0x04, 200))
        self.assertEqual(data["couplings"], self.row)
        self.assertEqual(pack_read_row(200)[0] >> 120, 0x04)

        spins = [1 if i % 3 else -1 for i in range(SPINS)]
        fields = [(i * 97) % 32768 - 16384 for i in range(SPINS)]
        self.tile.in_packet(pack_write_replica(30, spins, fields, -5, 0xABCDEF))
        self.tile.in_packet(pack_read_replica(30))
        packet = self.tile.out_packets()[0]
        self.assertEqual(len(packet), 33)
        header = packet[0]
        self.assertEqual(header >> 120, 0x03)
        self.assertEqual(header & ~((0xFF << 120) | (0x1F << 96) | (0x3FFF << 80)
                                    | (0xFFFFFF << 48) | (0xFFFFFF << 16) | 0x1F), 0)
        self.assertEqual((header >> 96) & 0x1F, 30)
        self.assertEqual((header >> 16) & 0xFFFFFF, 0xFFFFFB)
        data = unpack_replica_data(packet)
        self.assertEqual(data["spins"], spins)
        self.assertEqual(data["fields"], fields)
        self.assertEqual(data["step_count"], 0xABCDEF)
        self.assertEqual(packet[1] >> 15 & 1, 1)
        self.assertEqual(packet[1] >> 31 & 1, 0)
        self.assertFalse(self.error())

    def test_unknown_opcode(self):
        for opcode in (0x00, 0x05, 0xFF):
            self.tile.in_packet([(opcode << 120) | 3, 0xFFFF, 0xFFFF])
        self.assertTrue(self.error())
        self.assertEqual(self.tile.out_packets(), [])
        self.assertEqual(self.read_row(3)["couplings"], [0] * SPINS)

    def test_short_and_long(self):
        self.tile.in_packet(pack_write_row(4, self.row)[:4])
        self.assertTrue(self.error())
        self.assertEqual(self.read_row(4)["couplings"], self.row[:96] + [0] * 160)

        write_ok(self, self.tile, REG_CONTROL, CONTROL_CLEAR_ERROR)
        self.assertFalse(self.error())
        self.tile.in_packet(pack_write_row(5, self.row) + [0xFFFFFFFF, 0xFFFFFFFF])
        self.assertTrue(self.error())
        self.assertEqual(self.read_row(5)["couplings"], self.row)

        write_ok(self, self.tile, REG_CONTROL, CONTROL_CLEAR_ERROR)
        spins = [-1] * SPINS
        fields = [100] * SPINS
        self.tile.in_packet(pack_write_replica(2, spins, fields, 77, 88)[:3])
        self.assertTrue(self.error())
        data = read_replica(self.tile, 2)
        self.assertEqual((data["energy"], data["step_count"]), (77, 88))
        self.assertEqual(data["spins"], [-1] * 16 + [1] * 240)
        self.assertEqual(data["fields"], [100] * 16 + [0] * 240)

        write_ok(self, self.tile, REG_CONTROL, CONTROL_CLEAR_ERROR)
        self.tile.in_packet(pack_read_replica(2) + [0])
        self.assertTrue(self.error())
        self.assertEqual(len(self.tile.out_packets()), 1)

    def test_error_is_sticky(self):
        self.tile.in_packet([0x07 << 120])
        self.tile.in_packet(pack_write_row(1, self.row))
        self.assertTrue(self.error())
        write_ok(self, self.tile, REG_CONTROL, CONTROL_CLEAR_ERROR)
        self.assertFalse(self.error())


if __name__ == "__main__":
    unittest.main()
