# =============================================================================
# rxa_row_loop.py : cycle-level model of the row loop and its stalls
# =============================================================================
"""Cycle-level model of the row loop for runs without exchange (M = 0).

The step-level model gives the flip decided for each replica in each frame.
From those decisions this model follows, cycle by cycle, each partition's
pipeline and slice requests, the top's request queues, the arbiter and the
coupling banks, and counts the frozen cycles of every partition.

Cycle 0 is the cycle in which every partition has slot 0 at its U stage.
"""

from collections import deque

import rxa_model as model

# =============================================================================
# Timing of the loop
# =============================================================================

# A slot's request is driven in the cycle in which the slot six places
# before it enters the U stage, which is the cycle after the slot eight
# places before it completes its S stage.
REQUEST_LEAD  = 6

# A slice served by the arbiter in cycle c is registered at the store's edge
# in c + 1, pushed into the slice buffer in c + 2 and usable at the U stage
# in c + 3.
SLICE_LATENCY = 3

# RUN_CYCLES counts from the first cycle of the run state, three cycles
# before slot 0 reaches the U stage, to the cycle in which the top sees the
# last partition idle, four cycles after the last slot leaves the U stage.
RUN_LEAD      = 3
RUN_TAIL      = 4

WAIT_LIMIT    = 7
BANKS         = 8


# =============================================================================
# Decisions from the step-level model
# =============================================================================

def run_with_rows(tile, stop_completed=None):
    """Runs tile as Tile.run does and returns the rows decided in each frame.

    The result holds, for each partition, one tuple per trial frame with the
    row decided for each local replica, or None where no spin was chosen.
    """
    rows = [[] for _ in range(model.PARTITIONS)]
    pending = [flip[0] if flip else None for flip in tile.flips]
    frame = tile._frame

    def recorded(part, states):
        frame(part, states)
        first = model.PART_REPLICAS * part
        flips = tile.flips[first:first + model.PART_REPLICAS]
        rows[part].append(tuple(flip[0] if flip else None for flip in flips))

    tile._frame = recorded
    try:
        tile.run(stop_completed)
    finally:
        del tile._frame
    return pending, rows


def slot_needs(pending, rows):
    """Row needed by every slot of the run, per partition, None for no slice.

    Frame f of the run (the apply-only frame included) applies the flips
    decided in frame f - 1, and frame 1 those pending at the start.
    """
    needs = []
    for part, frames in enumerate(rows):
        first = model.PART_REPLICAS * part
        decided = [tuple(pending[first:first + model.PART_REPLICAS])] + list(frames)
        slots = []
        for flips in decided:
            for slot in range(model.FRAME_SLOTS):
                slots.append(flips[slot % model.PART_REPLICAS])
        needs.append(slots)
    return needs


# =============================================================================
# Row loop
# =============================================================================

class Partition:
    """Pipeline position, issue pointer and slice buffer of one partition."""

    def __init__(self, needs):
        self.needs = needs
        self.update_slot = 0
        self.entered = True
        self.slices = deque()
        self.stalls = 0
        self.last_cycle = None

    @property
    def busy(self):
        return self.update_slot < len(self.needs)

    def request(self):
        """The (row, slice) driven this cycle, or None."""
        if not self.busy or not self.entered:
            return None
        slot = self.update_slot + REQUEST_LEAD
        if slot >= len(self.needs) or self.needs[slot] is None:
            return None
        if slot < model.PART_REPLICAS:
            raise ValueError("a group 0 slot of frame 1 has no slot to request it")
        return (self.needs[slot], (slot % model.FRAME_SLOTS) // model.PART_REPLICAS)

    def step(self, cycle):
        """One cycle at the U stage; True when the pipeline froze."""
        if not self.busy:
            return False
        row = self.needs[self.update_slot]
        if row is not None:
            if not self.slices or self.slices[0] > cycle:
                self.stalls += 1
                self.entered = False
                return True
            self.slices.popleft()
        self.last_cycle = cycle
        self.update_slot += 1
        self.entered = True
        return False


class RowLoop:
    """Request queues and arbiter of the top, which persist between runs.

    The round-robin pointers are cleared only by a core reset, so a sequence
    of runs must be given to one RowLoop in order.
    """

    def __init__(self):
        self.reset()

    def reset(self):
        self.last_served = [0] * BANKS
        self.waits = [0] * model.PARTITIONS

    def arbitrate(self, heads):
        """Partitions served this cycle, from the head of each queue."""
        winners = []
        for part, head in enumerate(heads):
            if head is None:
                continue
            bank = head[0] % BANKS
            pointer = self.last_served[bank]
            rank = (part - pointer - 1) % model.PARTITIONS
            wins = True
            for other, other_head in enumerate(heads):
                if other == part or other_head is None or other_head[0] % BANKS != bank:
                    continue
                other_rank = (other - pointer - 1) % model.PARTITIONS
                if self.waits[part] > self.waits[other]:
                    continue
                if self.waits[part] == self.waits[other] and rank < other_rank:
                    continue
                wins = False
            if wins:
                winners.append(part)

        served = []
        for part, head in enumerate(heads):
            if head is not None and any(heads[winner] == head for winner in winners):
                served.append(part)
        for winner in winners:
            self.last_served[heads[winner][0] % BANKS] = winner
        return served

    def run(self, needs):
        """Cycle-level run from the slot needs of the four partitions.

        Returns the stall cycles of each partition, their sum and RUN_CYCLES.
        """
        partitions = [Partition(slots) for slots in needs]
        queues = [deque() for _ in partitions]
        cycle = 0
        limit = 64 * max(len(slots) for slots in needs) + 1000
        while any(part.busy for part in partitions) or any(queues):
            requests = [part.request() for part in partitions]

            heads = [queue[0] if queue else None for queue in queues]
            served = self.arbitrate(heads)
            for index, queue in enumerate(queues):
                if index in served:
                    queue.popleft()
                    partitions[index].slices.append(cycle + SLICE_LATENCY)
                    self.waits[index] = 0
                elif heads[index] is None:
                    self.waits[index] = 0
                else:
                    self.waits[index] = min(WAIT_LIMIT, self.waits[index] + 1)

            for index, request in enumerate(requests):
                if request is not None:
                    queues[index].append(request)
                    if len(queues[index]) > 8:
                        raise AssertionError("request queue of partition %d overflows" % index)

            for part in partitions:
                part.step(cycle)
            cycle += 1
            if cycle > limit:
                raise AssertionError("row loop did not finish")

        stalls = [part.stalls for part in partitions]
        last = max(part.last_cycle for part in partitions)
        return {
            "stalls":     stalls,
            "stall_sum":  sum(stalls),
            "run_cycles": RUN_LEAD + last + 1 + RUN_TAIL,
        }


def predict(tile, loop, stop_completed=None):
    """Runs tile and returns the cycle counters and decided rows of that run.

    The run must have no exchange, since temperature sets can also freeze
    a partition and their timing is not modelled here.
    """
    if tile.config[model.REG_INTERVAL]:
        raise ValueError("the row loop model covers runs without exchange only")
    pending, rows = run_with_rows(tile, stop_completed)
    counters = loop.run(slot_needs(pending, rows))
    counters["rows"] = rows
    return counters
