# =============================================================================
# rxa_model.py : step-level reference model of the annealer tile
# =============================================================================
"""Bit-exact, step-level model of rxa_tile.

Results of the tile never depend on stalls, so the model runs whole steps and
keeps no cycle count. Registers that count cycles (RUN_CYCLES, STALL_CYCLES,
STAMP_A, STAMP_B) read None.
"""

# =============================================================================
# Sizes and constants
# =============================================================================

SPINS         = 256
LANES         = 32
GROUPS        = SPINS // LANES
PART_REPLICAS = 8
PARTITIONS    = 4
REPLICAS      = PART_REPLICAS * PARTITIONS
POSITIONS     = REPLICAS
FRAME_SLOTS   = PART_REPLICAS * GROUPS
GENERATORS    = 11
PRIORITY_W    = 10

FIELD_W       = 15
ENERGY_W      = 24
STEP_W        = 24
TEMP_W        = 14
BETA_W        = 16
COUPLING_W    = 4

MASK32        = 0xFFFFFFFF
GOLDEN        = 0x9E3779B9
TILE_ID       = 0x52584131

EXP_TABLE = (
    65536, 62757, 60097, 57549, 55109, 52773, 50535, 48393,
    46341, 44376, 42495, 40693, 38968, 37316, 35734, 34219,
)

# =============================================================================
# Register map
# =============================================================================

REG_ID           = 0x000
REG_CONTROL      = 0x004
REG_STATUS       = 0x008
REG_STEPS        = 0x00C
REG_INTERVAL     = 0x010
REG_XSEED        = 0x014
REG_IRQ_ENABLE   = 0x018
REG_IRQ_STATUS   = 0x01C
REG_SEED         = 0x020
REG_STEP_COUNT   = 0x030
REG_STALL_CYCLES = 0x034
REG_RUN_CYCLES   = 0x038
REG_SWAPS        = 0x03C
REG_STAMP_STEP_A = 0x040
REG_STAMP_STEP_B = 0x044
REG_STAMP_A      = 0x048
REG_STAMP_B      = 0x04C
REG_LADDER_T     = 0x080
REG_LADDER_B     = 0x100
REG_POSMAP       = 0x180

CONTROL_START       = 1 << 0
CONTROL_STOP        = 1 << 1
CONTROL_CLEAR_ERROR = 1 << 2

STATUS_RUNNING       = 1 << 0
STATUS_START_PENDING = 1 << 1
STATUS_DONE          = 1 << 2
STATUS_PACKET_ERROR  = 1 << 3
STATUS_READ_OPEN     = 1 << 4
STATUS_IN_PACKET     = 1 << 5

# Configuration registers and the bits that they keep
CONFIG_MASKS = {
    REG_STEPS:        (1 << STEP_W) - 1,
    REG_INTERVAL:     0xFFFF,
    REG_XSEED:        MASK32,
    REG_STAMP_STEP_A: (1 << STEP_W) - 1,
    REG_STAMP_STEP_B: (1 << STEP_W) - 1,
}
for _partition in range(PARTITIONS):
    CONFIG_MASKS[REG_SEED + 4 * _partition] = MASK32
for _position in range(POSITIONS):
    CONFIG_MASKS[REG_LADDER_T + 4 * _position] = (1 << TEMP_W) - 1
    CONFIG_MASKS[REG_LADDER_B + 4 * _position] = (1 << BETA_W) - 1
    CONFIG_MASKS[REG_POSMAP + 4 * _position] = POSITIONS - 1

READ_ONLY = (
    REG_ID, REG_STATUS, REG_STEP_COUNT, REG_STALL_CYCLES, REG_RUN_CYCLES,
    REG_SWAPS, REG_STAMP_A, REG_STAMP_B,
)
TIMING_COUNTERS = (REG_STALL_CYCLES, REG_RUN_CYCLES, REG_STAMP_A, REG_STAMP_B)

# =============================================================================
# Packets
# =============================================================================

OP_WRITE_ROW     = 0x01
OP_WRITE_REPLICA = 0x02
OP_READ_REPLICA  = 0x03
OP_READ_ROW      = 0x04
OP_REPLICA_DATA  = 0x03
OP_ROW_DATA      = 0x04

PACKET_BEATS = {
    OP_WRITE_ROW:     1 + GROUPS,
    OP_WRITE_REPLICA: 1 + SPINS // 8,
    OP_READ_REPLICA:  1,
    OP_READ_ROW:      1,
}

BEAT_MASK = (1 << 128) - 1


# =============================================================================
# Arithmetic
# =============================================================================

def to_signed(value, width):
    """Two's-complement value of the low width bits."""
    value &= (1 << width) - 1
    if value >> (width - 1):
        value -= 1 << width
    return value


def wrap_field(value):
    return ((value + 0x4000) & 0x7FFF) - 0x4000


def wrap_energy(value):
    return ((value + 0x800000) & 0xFFFFFF) - 0x800000


def xorshift32(state):
    """One step of the 32-bit xorshift generator."""
    state ^= (state << 13) & MASK32
    state ^= state >> 17
    state ^= (state << 5) & MASK32
    return state


def trial_seeds(seed):
    """Initial states X_0..X_10 of a partition's trial source."""
    states = []
    seed &= MASK32
    for index in range(GENERATORS):
        constant = ((index + 1) * GOLDEN) & MASK32
        shift = 3 * index
        rotated = ((seed << shift) | (seed >> (32 - shift))) & MASK32
        state = rotated ^ constant
        states.append(state if state else GOLDEN)
    return states


def exchange_seed(seed):
    seed &= MASK32
    return seed if seed else GOLDEN


def swap_threshold(product):
    """Draws u below this value accept a swap with D = product."""
    if product >= 0:
        return 1 << 16
    excess = -product
    shift = excess >> 16
    if shift >= 17:
        return 0
    return EXP_TABLE[(excess >> 12) & 15] >> shift


def local_fields(J, b, spins):
    """h_i = sum over j != i of J_ij s_j + b_i, without wrapping."""
    count = len(spins)
    fields = []
    for i in range(count):
        row = J[i]
        total = b[i]
        for j in range(count):
            if j != i:
                total += row[j] * spins[j]
        fields.append(total)
    return fields


def energy(J, b, spins):
    """E = -sum over i < j of J_ij s_i s_j - sum over i of b_i s_i."""
    count = len(spins)
    total = 0
    for i in range(count):
        row = J[i]
        partial = 0
        for j in range(i + 1, count):
            partial += row[j] * spins[j]
        total -= spins[i] * partial
        total -= b[i] * spins[i]
    return total


# =============================================================================
# Packet packing
# =============================================================================

def pack_row_beats(row):
    beats = []
    for group in range(GROUPS):
        beat = 0
        for lane in range(LANES):
            beat |= (row[LANES * group + lane] & 0xF) << (4 * lane)
        beats.append(beat)
    return beats


def pack_replica_beats(spins, fields):
    beats = []
    for block in range(SPINS // 8):
        beat = 0
        for offset in range(8):
            spin = 8 * block + offset
            word = fields[spin] & 0x7FFF
            if spins[spin] < 0:
                word |= 0x8000
            beat |= word << (16 * offset)
        beats.append(beat)
    return beats


def pack_write_row(k, row):
    """WRITE_ROW packet for row k, row = 256 signed couplings."""
    header = (OP_WRITE_ROW << 120) | (k & 0xFF)
    return [header] + pack_row_beats(row)


def pack_write_replica(q, spins, fields, energy, step_count):
    """WRITE_REPLICA packet, spins as +1/-1 and fields signed."""
    header = (OP_WRITE_REPLICA << 120) | (q & 0x1F)
    header |= (energy & 0xFFFFFF) << 16
    header |= (step_count & 0xFFFFFF) << 48
    return [header] + pack_replica_beats(spins, fields)


def pack_read_replica(q):
    return [(OP_READ_REPLICA << 120) | (q & 0x1F)]


def pack_read_row(k):
    return [(OP_READ_ROW << 120) | (k & 0xFF)]


def unpack_replica_data(beats):
    """Fields of a REPLICA_DATA packet as a dict, energy and fields signed."""
    header = beats[0]
    spins = []
    fields = []
    for beat in beats[1:]:
        for offset in range(8):
            word = (beat >> (16 * offset)) & 0xFFFF
            spins.append(-1 if word >> 15 else 1)
            fields.append(to_signed(word, FIELD_W))
    return {
        "opcode":      header >> 120,
        "replica":     header & 0x1F,
        "energy":      to_signed(header >> 16, ENERGY_W),
        "step_count":  (header >> 48) & 0xFFFFFF,
        "temperature": (header >> 80) & 0x3FFF,
        "position":    (header >> 96) & 0x1F,
        "spins":       spins,
        "fields":      fields,
    }


def unpack_row_data(beats):
    """Row index and signed couplings of a ROW_DATA packet."""
    header = beats[0]
    row = []
    for beat in beats[1:]:
        for lane in range(LANES):
            row.append(to_signed(beat >> (4 * lane), COUPLING_W))
    return {"opcode": header >> 120, "row": header & 0xFF, "couplings": row}


# =============================================================================
# Tile
# =============================================================================

class Tile:
    """State of one tile between runs.

    Spins are held as +1/-1, fields as signed 15-bit values, energies as
    signed 24-bit values and step counts as unsigned 24-bit values.
    """

    def __init__(self):
        self.couplings = [[0] * SPINS for _ in range(SPINS)]
        self.spins = [[1] * SPINS for _ in range(REPLICAS)]
        self.fields = [[0] * SPINS for _ in range(REPLICAS)]
        self.outputs = []
        self.irq_enable = 0
        self.irq_status = 0
        self.reset_core()

    # -------------------------------------------------------------------------
    # Reset
    # -------------------------------------------------------------------------

    def reset_core(self):
        """Core reset alone.

        The coupling banks and field macros keep their contents, and the
        interrupt registers in the fabric domain are not touched.
        """
        self.config = {address: 0 for address in CONFIG_MASKS}
        for position in range(POSITIONS):
            self.config[REG_POSMAP + 4 * position] = position
        self.energies = [0] * REPLICAS
        self.step_counts = [0] * REPLICAS
        self.temperatures = [0] * REPLICAS
        self.flips = [None] * REPLICAS
        self.step_count = 0
        self.swaps = 0
        self.done = 0
        self.packet_error = 0
        self.outputs = []

    # -------------------------------------------------------------------------
    # Registers
    # -------------------------------------------------------------------------

    @staticmethod
    def _check_address(address):
        if not 0 <= address < 0x1000:
            raise ValueError("address 0x%x outside the 4 KiB register space" % address)

    @staticmethod
    def is_mapped(address):
        """True when a single-word access to address gets OKAY."""
        return (
            address in CONFIG_MASKS
            or address in READ_ONLY
            or address in (REG_CONTROL, REG_IRQ_ENABLE, REG_IRQ_STATUS)
        )

    def posmap(self):
        return [self.config[REG_POSMAP + 4 * p] for p in range(POSITIONS)]

    def position_of(self, replica):
        """Lowest position holding replica, 0 when none does."""
        for position, holder in enumerate(self.posmap()):
            if holder == replica:
                return position
        return 0

    def write_reg(self, addr, value):
        """Write with no run active. Returns 'OKAY' or 'ERROR'.

        A write of CONTROL.START performs a whole run at once, as run() does.
        """
        self._check_address(addr)
        if not self.is_mapped(addr):
            return "ERROR"
        value &= MASK32

        if addr in CONFIG_MASKS:
            self.config[addr] = value & CONFIG_MASKS[addr]
        elif addr == REG_IRQ_ENABLE:
            self.irq_enable = value & 1
        elif addr == REG_IRQ_STATUS:
            self.irq_status &= ~value & 1
        elif addr == REG_CONTROL:
            if value & CONTROL_CLEAR_ERROR:
                self.packet_error = 0
            if value & CONTROL_START:
                self.run()
        return "OKAY"

    def read_reg(self, addr):
        """Register value, or None for the cycle counters.

        Raises ValueError for an access that the tile answers with ERROR.
        """
        self._check_address(addr)
        if not self.is_mapped(addr):
            raise ValueError("register 0x%03x is not mapped" % addr)
        if addr in TIMING_COUNTERS:
            return None
        if addr in CONFIG_MASKS:
            return self.config[addr]
        if addr == REG_ID:
            return TILE_ID
        if addr == REG_CONTROL:
            return 0
        if addr == REG_STATUS:
            status = 0
            if self.done:
                status |= STATUS_DONE
            if self.packet_error:
                status |= STATUS_PACKET_ERROR
            return status
        if addr == REG_IRQ_ENABLE:
            return self.irq_enable
        if addr == REG_IRQ_STATUS:
            return self.irq_status
        if addr == REG_STEP_COUNT:
            return self.step_count & MASK32
        if addr == REG_SWAPS:
            return self.swaps & MASK32
        raise AssertionError("unhandled register 0x%03x" % addr)

    # -------------------------------------------------------------------------
    # Streams
    # -------------------------------------------------------------------------

    def in_packet(self, beats):
        """One input packet, in_last on its final beat."""
        if not beats:
            raise ValueError("a packet has at least one beat")
        beats = [beat & BEAT_MASK for beat in beats]
        header = beats[0]
        opcode = header >> 120
        length = PACKET_BEATS.get(opcode)
        if length is None:
            self.packet_error = 1
            return
        if len(beats) != length:
            self.packet_error = 1
        payload = beats[1:length]

        if opcode == OP_WRITE_ROW:
            self._write_row(header & 0xFF, payload)
        elif opcode == OP_WRITE_REPLICA:
            self._write_replica(header, payload)
        elif opcode == OP_READ_REPLICA:
            self.outputs.append(self._replica_data(header & 0x1F))
        elif opcode == OP_READ_ROW:
            self.outputs.append(self._row_data(header & 0xFF))

    def out_packets(self):
        """Output packets since the last call, each a list of beats."""
        packets = self.outputs
        self.outputs = []
        return packets

    def _write_row(self, k, payload):
        row = self.couplings[k]
        for group, beat in enumerate(payload):
            for lane in range(LANES):
                row[LANES * group + lane] = to_signed(beat >> (4 * lane), COUPLING_W)

    def _write_replica(self, header, payload):
        # Header registers are written as the header is taken, so a short
        # packet keeps them along with whatever spin words arrived.
        q = header & 0x1F
        self.energies[q] = to_signed(header >> 16, ENERGY_W)
        self.step_counts[q] = (header >> 48) & 0xFFFFFF
        self.flips[q] = None
        spins = self.spins[q]
        fields = self.fields[q]
        for block, beat in enumerate(payload):
            for offset in range(8):
                word = (beat >> (16 * offset)) & 0xFFFF
                spins[8 * block + offset] = -1 if word >> 15 else 1
                fields[8 * block + offset] = to_signed(word, FIELD_W)

    def _replica_data(self, q):
        header = OP_REPLICA_DATA << 120
        header |= q
        header |= (self.energies[q] & 0xFFFFFF) << 16
        header |= (self.step_counts[q] & 0xFFFFFF) << 48
        header |= (self.temperatures[q] & 0x3FFF) << 80
        header |= self.position_of(q) << 96
        return [header] + pack_replica_beats(self.spins[q], self.fields[q])

    def _row_data(self, k):
        return [(OP_ROW_DATA << 120) | k] + pack_row_beats(self.couplings[k])

    def replica_state(self, q):
        """Copy of replica q as the REPLICA_DATA packet would give it."""
        return {
            "replica":     q,
            "energy":      self.energies[q],
            "step_count":  self.step_counts[q],
            "temperature": self.temperatures[q],
            "position":    self.position_of(q),
            "spins":       list(self.spins[q]),
            "fields":      list(self.fields[q]),
        }

    # -------------------------------------------------------------------------
    # Run
    # -------------------------------------------------------------------------

    def run(self, stop_completed=None):
        """A whole run with the programmed registers.

        stop_completed=c models a STOP that took effect when the furthest
        partition had completed c steps.
        """
        steps = self.config[REG_STEPS]
        if stop_completed is not None:
            steps = min(steps, stop_completed + 2)
        interval = self.config[REG_INTERVAL]
        ladder_t = [self.config[REG_LADDER_T + 4 * p] for p in range(POSITIONS)]
        ladder_b = [self.config[REG_LADDER_B + 4 * p] for p in range(POSITIONS)]

        # Run start
        self.done = 0
        self.step_count = 0
        self.swaps = 0
        sources = [trial_seeds(self.config[REG_SEED + 4 * part]) for part in range(PARTITIONS)]
        exchange_state = exchange_seed(self.config[REG_XSEED])
        self._send_temperatures(ladder_t)
        pending = {}

        # Frames 1 to N
        for step in range(1, steps + 1):
            if step in pending:
                self.temperatures = pending.pop(step)
            for part in range(PARTITIONS):
                self._frame(part, sources[part])
            self.step_count = step

            if interval and step % interval == 0 and step + 2 <= steps:
                event = step // interval
                exchange_state = self._exchange(event, exchange_state, ladder_b)
                pending[step + 2] = self._temperature_set(ladder_t)

        # Apply-only frame
        for q in range(REPLICAS):
            flip = self.flips[q]
            if flip is not None:
                self._apply(q, flip, 0, SPINS)
            self.flips[q] = None

        self.done = 1
        self.irq_status = 1

    def _temperature_set(self, ladder_t):
        temperatures = list(self.temperatures)
        for position, replica in enumerate(self.posmap()):
            temperatures[replica] = ladder_t[position]
        return temperatures

    def _send_temperatures(self, ladder_t):
        self.temperatures = self._temperature_set(ladder_t)

    def _apply(self, q, flip, low, high):
        k, new_spin = flip
        row = self.couplings[k]
        fields = self.fields[q]
        twice = 2 * new_spin
        for i in range(low, high):
            if i != k:
                fields[i] = ((fields[i] + twice * row[i] + 0x4000) & 0x7FFF) - 0x4000
        if low <= k < high:
            self.spins[q][k] = new_spin

    def _frame(self, part, states):
        """One frame of a partition, states = its eleven generators."""
        first = PART_REPLICAS * part
        best_priority = [-1] * PART_REPLICAS
        best_index = [0] * PART_REPLICAS

        for slot in range(FRAME_SLOTS):
            local = slot % PART_REPLICAS
            group = slot // PART_REPLICAS
            q = first + local
            low = LANES * group
            high = low + LANES

            flip = self.flips[q]
            if flip is not None:
                self._apply(q, flip, low, high)

            for index in range(GENERATORS):
                x = states[index]
                x ^= (x << 13) & MASK32
                x ^= x >> 17
                x ^= (x << 5) & MASK32
                states[index] = x

            # Trial of 32 lanes
            signs = states[0]
            temperature = self.temperatures[q]
            spins = self.spins[q]
            fields = self.fields[q]
            candidates = 0
            for lane in range(LANES):
                i = low + lane
                if (signs >> lane) & 1:
                    total = fields[i] - temperature
                else:
                    total = fields[i] + temperature
                if spins[i] > 0:
                    if total < 0:
                        candidates |= 1 << lane
                elif total >= 0:
                    candidates |= 1 << lane

            # Selection, highest priority then lowest lane
            if candidates:
                for bit in range(PRIORITY_W - 1, -1, -1):
                    narrowed = candidates & states[bit + 1]
                    if narrowed:
                        candidates = narrowed
                lane = (candidates & -candidates).bit_length() - 1
                priority = 0
                for bit in range(PRIORITY_W):
                    priority |= ((states[bit + 1] >> lane) & 1) << bit
                if priority > best_priority[local]:
                    best_priority[local] = priority
                    best_index[local] = low + lane

            # Decision
            if group == GROUPS - 1:
                if best_priority[local] >= 0:
                    k = best_index[local]
                    spin = spins[k]
                    self.energies[q] = wrap_energy(self.energies[q] + 2 * spin * fields[k])
                    self.flips[q] = (k, -spin)
                else:
                    self.flips[q] = None
                self.step_counts[q] = (self.step_counts[q] + 1) & 0xFFFFFF

    def _exchange(self, event, state, ladder_b):
        """Exchange event, returns the generator state after its draws."""
        first = 0 if event % 2 else 1
        for position in range(first, POSITIONS - 1, 2):
            state = xorshift32(state)
            draw = state & 0xFFFF
            lower_address = REG_POSMAP + 4 * position
            upper_address = lower_address + 4
            replica_a = self.config[lower_address]
            replica_b = self.config[upper_address]
            product = (ladder_b[position] - ladder_b[position + 1]) * (
                self.energies[replica_a] - self.energies[replica_b]
            )
            if draw < swap_threshold(product):
                self.config[lower_address] = replica_b
                self.config[upper_address] = replica_a
                self.swaps = (self.swaps + 1) & MASK32
        return state
