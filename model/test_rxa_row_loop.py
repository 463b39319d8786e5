# =============================================================================
# test_rxa_row_loop.py : self-tests of the row loop model
# =============================================================================
import copy
import os
import random
import sys
import unittest

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))

import rxa_model as model  # noqa: E402
from rxa_row_loop import RowLoop, predict, run_with_rows, slot_needs  # noqa: E402

HOT = (1 << model.TEMP_W) - 1


# =============================================================================
# Shared test steps
# =============================================================================

def loaded_tile(rng, steps, seeds, mirrored=False, temperature=HOT):
    """Tile with a random problem, random replicas and a flat ladder."""
    tile = model.Tile()
    for i in range(model.SPINS):
        for j in range(i + 1, model.SPINS):
            tile.couplings[i][j] = tile.couplings[j][i] = rng.randint(-8, 7)
    local = [[rng.choice((1, -1)) for _ in range(model.SPINS)]
             for _ in range(model.REPLICAS)]
    for q in range(model.REPLICAS):
        spins = local[q % model.PART_REPLICAS] if mirrored else local[q]
        fields = model.local_fields(tile.couplings, [0] * model.SPINS, spins)
        tile.in_packet(model.pack_write_replica(q, spins, fields, 0, 0))
    tile.write_reg(model.REG_STEPS, steps)
    for part, seed in enumerate(seeds):
        tile.write_reg(model.REG_SEED + 4 * part, seed)
    for position in range(model.POSITIONS):
        tile.write_reg(model.REG_LADDER_T + 4 * position, temperature)
    return tile


def single_need(rows, slot=64, length=128):
    """Needs in which each partition asks for one row at one slot."""
    needs = []
    for row in rows:
        slots = [None] * length
        slots[slot] = row
        needs.append(slots)
    return needs


# =============================================================================
# Tests
# =============================================================================

class RowLoopTest(unittest.TestCase):

    def test_recorded_run_matches_plain_run(self):
        rng = random.Random(1)
        tile = loaded_tile(rng, 5, [rng.randrange(1 << 32) for _ in range(4)])
        plain = copy.deepcopy(tile)
        plain.run()
        pending, rows = run_with_rows(tile)
        self.assertEqual(pending, [None] * model.REPLICAS)
        self.assertEqual(len(rows[0]), 5)
        for q in range(model.REPLICAS):
            self.assertEqual(tile.replica_state(q), plain.replica_state(q))

    def test_slot_needs_follow_the_frames(self):
        rows = [[tuple(range(8 * part, 8 * part + 8))] for part in range(model.PARTITIONS)]
        needs = slot_needs([None] * model.REPLICAS, rows)
        self.assertEqual(len(needs[2]), 2 * model.FRAME_SLOTS)
        self.assertEqual(needs[2][:model.FRAME_SLOTS], [None] * model.FRAME_SLOTS)
        self.assertEqual(needs[2][64 + 8 * 5 + 3], 19)

    def test_no_flip_no_stall(self):
        loop = RowLoop()
        counters = loop.run([[None] * (64 * 11)] * model.PARTITIONS)
        self.assertEqual(counters["stall_sum"], 0)
        self.assertEqual(counters["run_cycles"], 64 * 11 + 7)

    def test_merged_rows_never_stall(self):
        rng = random.Random(2)
        seed = rng.randrange(1 << 32)
        tile = loaded_tile(rng, 12, [seed] * 4, mirrored=True)
        counters = predict(tile, RowLoop())
        self.assertGreater(sum(row is not None for frame in counters["rows"][0] for row in frame), 80)
        self.assertEqual(counters["stall_sum"], 0)
        self.assertEqual(counters["run_cycles"], 64 * 13 + 7)

    def test_one_partition_alone_never_stalls(self):
        rng = random.Random(3)
        tile = loaded_tile(rng, 8, [rng.randrange(1 << 32) for _ in range(4)])
        _, rows = run_with_rows(tile)
        needs = slot_needs([None] * model.REPLICAS, rows)
        idle = [None] * len(needs[0])
        counters = RowLoop().run([needs[1], idle, idle, idle])
        self.assertEqual(counters["stall_sum"], 0)

    def test_four_reads_on_one_bank(self):
        # Slot 64's requests are driven in cycle 58 and served from cycle 59
        # in round-robin order after partition 0, so partition 0's slice is
        # usable in cycle 65, one cycle after slot 64 reaches the U stage.
        loop = RowLoop()
        counters = loop.run(single_need([0, 8, 16, 24]))
        self.assertEqual(counters["stalls"], [1, 0, 0, 0])
        self.assertEqual(counters["run_cycles"], 128 + 7 + 1)
        self.assertEqual(loop.last_served[0], 0)
        self.assertEqual(loop.waits, [0] * 4)

    def test_pointer_persists_between_runs(self):
        loop = RowLoop()
        loop.run(single_need([None, 8, 16, None]))
        self.assertEqual(loop.last_served[0], 2)
        counters = loop.run(single_need([0, 8, 16, 24]))
        self.assertEqual(counters["stalls"], [0, 0, 1, 0])
        loop.reset()
        self.assertEqual(loop.last_served, [0] * 8)

    def test_equal_heads_merge(self):
        loop = RowLoop()
        counters = loop.run(single_need([40, 40, 40, 40]))
        self.assertEqual(counters["stall_sum"], 0)

    def test_longest_wait_before_round_robin(self):
        loop = RowLoop()
        loop.last_served[0] = 1
        loop.waits = [0, 0, 0, 1]
        self.assertEqual(loop.arbitrate([None, None, (8, 0), (16, 0)]), [3])
        loop.last_served[0] = 1
        loop.waits = [0, 0, 0, 0]
        self.assertEqual(loop.arbitrate([None, None, (8, 0), (16, 0)]), [2])

    def test_round_robin_after_last_served(self):
        loop = RowLoop()
        heads = [(0, 1), (8, 1), (16, 1), (24, 1)]
        for last, winner in ((0, 1), (1, 2), (2, 3), (3, 0)):
            loop.last_served[0] = last
            self.assertEqual(loop.arbitrate(heads), [winner])
            self.assertEqual(loop.last_served[0], winner)

    def test_banks_are_independent(self):
        loop = RowLoop()
        served = loop.arbitrate([(0, 0), (1, 0), (2, 0), (3, 0)])
        self.assertEqual(served, [0, 1, 2, 3])

    def test_conflicts_add_up(self):
        rng = random.Random(4)
        tile = loaded_tile(rng, 10, [rng.randrange(1 << 32) for _ in range(4)])
        counters = predict(tile, RowLoop())
        self.assertGreater(counters["stall_sum"], 0)
        self.assertEqual(counters["run_cycles"], 64 * 11 + 7 + max(counters["stalls"]))

    def test_exchange_runs_are_refused(self):
        rng = random.Random(5)
        tile = loaded_tile(rng, 4, [1, 2, 3, 4])
        tile.write_reg(model.REG_INTERVAL, 2)
        with self.assertRaises(ValueError):
            predict(tile, RowLoop())


if __name__ == "__main__":
    unittest.main()
