# =============================================================================
# prml_model.py : bit- and cycle-exact model of prml_adapt
# =============================================================================

LANES = 4
CONTEXTS = 256
TARGET_WEIGHTS = (1, 2, 2, 2, 1)

COUNT_LIMIT = 4095
SPARSE_LIMIT = 4
FIFO_CREDITS = 16
LEVEL_LATENCY = 15

# A STATUS read within this many edges of a sweep's set of sparse_level
# leaves the bit unknown. The set lands some pipeline stages after the read of
# the context, and the register read crosses the clock domains.
SPARSE_SETTLE = 48


def saturate(value, low, high):
    return max(low, min(high, value))


def sign_extend(value, bits):
    value &= (1 << bits) - 1
    if value >> (bits - 1):
        value -= 1 << bits
    return value


def pattern_sum(pattern):
    total = 0
    for j, weight in enumerate(TARGET_WEIGHTS):
        total += weight if (pattern >> j) & 1 else -weight
    return total


def nominal_level(context, gain):
    return (pattern_sum(context & 0x1F) * gain) >> 2


def sparse(total_count):
    return 0 < total_count < SPARSE_LIMIT


def level_of(total_sum, total_count, context, gain):
    if total_count < SPARSE_LIMIT:
        return nominal_level(context, gain)
    quotient = (4 * abs(total_sum)) // total_count
    level = -quotient if total_sum < 0 else quotient
    return saturate(level, -512, 511)


# -----------------------------------------------------------------------------
# Registers and packets (controller domain)
# -----------------------------------------------------------------------------

CONTROL = 0x00
MU_SHIFT = 0x01
TARGET_GAIN = 0x02
DECISION_DELAY = 0x03
EPOCH_LENGTH = 0x04
TAP_INDEX = 0x05
TAP_PRESET = 0x06
STATUS = 0x08
UPDATE_COUNT = 0x09
EPOCH_CYCLES = 0x0A
TAP_VALUE = 0x0B
EPOCH_COUNT = 0x0C

RESET_VALUES = {
    CONTROL:        0x0000,
    MU_SHIFT:       0x0004,
    TARGET_GAIN:    0x00C0,
    DECISION_DELAY: 0x0010,
    EPOCH_LENGTH:   0x0FFF,
    TAP_INDEX:      0x0000,
    TAP_PRESET:     0x0000,
}


def clamp_register(address, data):
    data &= 0xFFFF
    if address == CONTROL:
        return data & 0x3
    if address == MU_SHIFT:
        return data & 0xF
    if address == TARGET_GAIN:
        return data & 0xFF
    if address == DECISION_DELAY:
        return saturate(data, 1, 200)
    if address == EPOCH_LENGTH:
        return saturate(data, 512, 4095)
    if address == TAP_INDEX:
        return data & 0x3F
    if address == TAP_PRESET:
        return data & 0x3FF
    return None


class Registers:
    """Configuration registers; reset by rst_ctrl_n alone."""

    def __init__(self):
        self.reset()

    def reset(self):
        self.value = dict(RESET_VALUES)
        # set while the channel is seen down; unknown (None) after a
        # controller reset until written with 1
        self.channel_reset_seen = None

    def train_enable(self):
        return self.value[CONTROL] & 1

    def learn_enable(self):
        return (self.value[CONTROL] >> 1) & 1

    def tap_lane(self):
        return (self.value[TAP_INDEX] >> 4) & 0x3

    def tap_select(self):
        return self.value[TAP_INDEX] & 0xF

    def write(self, address, data, channel=None):
        """Apply one register write; channel side effects go to the model."""
        address &= 0xFF
        clamped = clamp_register(address, data)
        if clamped is not None:
            self.value[address] = clamped
            if channel is not None:
                channel.register_written(address, self)
            return
        if address == STATUS:
            if data & 1:
                self.channel_reset_seen = 0
            if data & 2 and channel is not None:
                channel.overrun = 0
            if data & 8 and channel is not None:
                channel.clear_sparse_level()

    def read(self, address, channel):
        """Value and known-bit mask of one register."""
        address &= 0xFF
        if address in self.value:
            return self.value[address], 0xFFFF
        if address == STATUS:
            seen = self.channel_reset_seen
            mask = 0xFFFF if seen is not None else 0xFFFE
            if not channel.sparse_level_known():
                mask &= 0xFFF7
            value = 4 | (channel.sparse_level << 3) | (channel.overrun << 1) | (seen or 0)
            return value, mask
        if address == UPDATE_COUNT:
            if channel.update_count is None:
                return 0, 0
            return channel.update_count, 0xFFFF
        if address == EPOCH_CYCLES:
            if channel.epoch_cycles is None:
                return 0, 0
            return channel.epoch_cycles, 0xFFFF
        if address == TAP_VALUE:
            return channel.tap_value(self.tap_lane(), self.tap_select()) & 0xFFFF, 0xFFFF
        if address == EPOCH_COUNT:
            return channel.epoch_count & 0xFFFF, 0xFFFF
        return 0, 0xFFFF


def write_header(address, count):
    return ((count & 0x1F) << 8) | (address & 0xFF)


def read_header(address, count):
    return 0x4000 | ((count & 0x1F) << 8) | (address & 0xFF)


def readback_header(address, count, error=0):
    return 0x8000 | (error << 13) | ((count & 0x1F) << 8) | (address & 0xFF)


class PacketLink:
    """Packet decoder of section 5.2; returns readback words with masks."""

    def __init__(self, registers, channel):
        self.registers = registers
        self.channel = channel
        self.reset()

    def reset(self):
        self.state = "idle"
        self.address = 0
        self.remaining = 0

    def word(self, data, first):
        readback = []
        if first:
            opcode = (data >> 14) & 0x3
            count = (data >> 8) & 0x1F
            address = data & 0xFF
            self.state = "idle"
            if opcode == 0:
                if count:
                    self.state = "write"
                    self.address = address
                    self.remaining = count
            elif opcode == 1:
                readback.append((readback_header(address, count), 0xFFFF, 1))
                for offset in range(count):
                    value, mask = self.registers.read((address + offset) & 0xFF, self.channel)
                    readback.append((value, mask, 0))
            else:
                self.state = "discard"
        elif self.state == "write":
            self.registers.write(self.address, data, self.channel)
            self.address = (self.address + 1) & 0xFF
            self.remaining -= 1
            if self.remaining == 0:
                self.state = "idle"
        return readback


# -----------------------------------------------------------------------------
# Channel datapath
# -----------------------------------------------------------------------------

class Row:
    __slots__ = ("valid", "x", "y")

    def __init__(self, valid, x, y):
        self.valid = valid
        self.x = x
        self.y = y


class Word:
    """Captured decision word with the run length of each decision."""
    __slots__ = ("valid", "bits", "runs")

    def __init__(self, valid, bits, runs):
        self.valid = valid
        self.bits = bits
        self.runs = runs


INVALID_WORD = Word(0, 0, (0, 0, 0, 0))


class LevelStream:
    """Levels read by the sweeps and not yet accepted, across tables."""

    def __init__(self, latency):
        self.latency = latency
        self.pending = []
        self.accepted = 0

    def outstanding(self):
        return len(self.pending)

    def issue(self, edge):
        self.pending.append(edge)

    def transfer(self, edge, ready):
        """Transfer of the oldest level at this edge; one level a cycle."""
        if self.pending and ready and edge > self.pending[0] + self.latency:
            self.pending.pop(0)
            self.accepted += 1

    def drain(self):
        self.accepted += len(self.pending)
        self.pending = []


class Sweep:
    """One sweep: the words of the ending epoch and the reads issued so far."""

    def __init__(self, start, sums, counts, table):
        self.start = start
        self.sums = sums
        self.counts = counts
        self.table = table
        self.next_read = 0
        self.end = None

    def done(self):
        return self.next_read == CONTEXTS

    def read(self, edge, gain):
        """Read of the next context; true if it is sparse."""
        context = self.next_read
        self.table.append(level_of(self.sums[context], self.counts[context], context, gain))
        self.next_read += 1
        if self.done():
            self.end = edge + 2
        return sparse(self.counts[context])

    def sparse_ahead(self):
        return any(sparse(count) for count in self.counts[self.next_read:])

    def running(self, edge):
        return self.end is None or edge <= self.end


class Channel:
    """Channel domain from the end of the post-reset clear."""

    def __init__(self, taps, level_latency=LEVEL_LATENCY):
        assert 5 <= taps <= 9
        self.taps = taps
        self.centre = (taps - 1) // 2
        self.level_latency = level_latency
        self.edge = 0
        self.tables = []
        self.reset()

    # reset and clear ----------------------------------------------------------

    def reset(self):
        levels = getattr(self, "levels", None)
        if levels is not None:
            assert levels.accepted % CONTEXTS == 0, "reset cuts a table that is partly accepted"
            del self.tables[levels.accepted // CONTEXTS:]
        self.accumulator = [[(256 << 10) if k == self.centre else 0 for k in range(self.taps)]
                            for _ in range(LANES)]
        self.rows = {}
        self.status_floor = self.edge
        self.previous_word = INVALID_WORD
        self.training = {}
        self.learning = {}
        self.banks = [[[[0, 0] for _ in range(CONTEXTS)] for _ in range(LANES)] for _ in range(2)]
        self.active = 0
        self.epoch_updates = 0
        self.epoch_lane_updates = 0
        self.epoch_length = None
        self.epoch_ended = False
        self.epoch_overrun = False
        self.last_swap = None
        self.sweep = None
        self.levels = LevelStream(self.level_latency)
        self.levels.accepted = CONTEXTS * len(self.tables)
        self.update_count = 0
        self.epoch_cycles = 0
        self.epoch_count = 0
        self.overrun = 0
        self.sparse_level = 0
        self.sparse_set_edge = None
        self.sweep_held = False
        self.ready = True
        self.delay = RESET_VALUES[DECISION_DELAY]
        self.mu_shift = RESET_VALUES[MU_SHIFT]
        self.gain = RESET_VALUES[TARGET_GAIN]
        self.train = 0
        self.learn = 0
        self.configured_length = RESET_VALUES[EPOCH_LENGTH]

    def load(self, registers):
        """Working copy after a reload or a write."""
        self.delay = registers.value[DECISION_DELAY]
        self.mu_shift = registers.value[MU_SHIFT]
        self.gain = registers.value[TARGET_GAIN]
        self.train = registers.train_enable()
        self.learn = registers.learn_enable()
        self.configured_length = registers.value[EPOCH_LENGTH]

    def register_written(self, address, registers):
        self.load(registers)
        if address == TAP_PRESET:
            lane = registers.tap_lane()
            tap = registers.tap_select()
            if tap < self.taps:
                value = sign_extend(registers.value[TAP_PRESET], 10)
                self.accumulator[lane][tap] = value << 10
        if address == DECISION_DELAY:
            self.status_floor = self.edge

    def tap(self, lane, k):
        return self.accumulator[lane][k] >> 10

    def tap_value(self, lane, k):
        if k >= self.taps:
            return 0
        return self.tap(lane, k)

    # equalizer ---------------------------------------------------------------

    def sample(self, s):
        row = self.rows.get(s >> 2)
        if row is None:
            return 0
        return row.x[s & 3]

    def equalize(self, m):
        y = []
        for lane in range(LANES):
            s = 4 * m + lane
            total = 0
            for k in range(self.taps):
                total += (self.accumulator[lane][k] >> 10) * self.sample(s - k)
            y.append(saturate((total + 128) >> 8, -128, 127))
        return y

    def status(self, m):
        if m + 6 < self.status_floor:
            return 0
        for n in (m, m - 1, m - 2):
            row = self.rows.get(n)
            if row is None or not row.valid:
                return 0
        return 1

    # one edge -----------------------------------------------------------------

    def step(self, sample_row, sample_valid, decision, decision_valid, level_ready):
        """Advance one clk_chan edge; returns (det_eq_valid, det_eq_sample) after it."""
        e = self.edge
        self.sweep_held = False

        # row e captured and equalized with the taps after edge e-1
        x = [sign_extend(sample_row >> (8 * lane), 8) if sample_valid else 0 for lane in range(LANES)]
        self.rows[e] = Row(sample_valid, x, None)
        self.rows[e].y = self.equalize(e)
        self.rows.pop(e - 300, None)

        # decision word of row e-6-D
        self.capture(e, decision, decision_valid)

        # tap accumulators
        for update in self.training.pop(e, ()):
            self.train_update(update)

        # learner stage 1, epochs and swaps
        entering = self.learning.pop(e, None)
        if entering is not None:
            self.learn_update(entering)
        self.sweep_step(e, level_ready)
        if self.epoch_ended and (self.sweep is None or not self.sweep.running(e)):
            self.swap(e)

        output = self.rows.get(e - 6)
        self.edge += 1
        if output is None:
            return 0, 0
        word = 0
        for lane in range(LANES):
            word |= (output.y[lane] & 0xFF) << (8 * lane)
        return output.valid, word

    def capture(self, e, decision, decision_valid):
        if not decision_valid:
            self.previous_word = INVALID_WORD
            return
        previous = self.previous_word
        runs = []
        last_bit = (previous.bits >> 3) & 1 if previous.valid else None
        last_run = previous.runs[3] if previous.valid else 0
        for lane in range(LANES):
            bit = (decision >> lane) & 1
            if last_bit is None or bit != last_bit:
                run = 1
            else:
                run = min(last_run + 1, 8)
            runs.append(run)
            last_bit, last_run = bit, run
        word = Word(1, decision & 0xF, tuple(runs))
        self.previous_word = word

        m = e - 6 - self.delay
        row_valid = previous.valid and self.status(m)
        if not (row_valid and self.ready):
            return
        if not (self.train or self.learn):
            return

        row = self.rows[m]
        contexts = []
        targets = []
        for lane in range(LANES):
            pattern = 0
            for j in range(5):
                position = lane - j
                if position >= 0:
                    bit = (word.bits >> position) & 1
                else:
                    bit = (previous.bits >> (position + 4)) & 1
                pattern |= bit << j
            centre = lane - 2
            run = word.runs[centre] if centre >= 0 else previous.runs[centre + 4]
            contexts.append(((run - 1) << 5) | pattern)
            targets.append((pattern_sum(pattern) * self.gain) >> 4)
        samples = [[self.sample(4 * m + lane - k) for k in range(self.taps)] for lane in range(LANES)]
        update = (m, row.y, targets, contexts, samples, self.mu_shift)
        if self.train:
            self.training.setdefault(e + 5, []).append(update)
        if self.learn:
            self.learning[e + 4] = update

    def train_update(self, update):
        m, y, targets, contexts, samples, mu_shift = update
        for lane in range(LANES):
            step = (y[lane] - targets[lane]) >> mu_shift
            for k in range(self.taps):
                if samples[lane][k] >= 0:
                    value = self.accumulator[lane][k] - step
                else:
                    value = self.accumulator[lane][k] + step
                self.accumulator[lane][k] = saturate(value, -(1 << 19), (1 << 19) - 1)

    def sweep_step(self, e, level_ready):
        """Level transfer and sweep read at edge e; credits span tables."""
        outstanding = self.levels.outstanding()
        self.levels.transfer(e, level_ready)
        sweep = self.sweep
        if sweep is None or sweep.done() or e < sweep.start + 3:
            return
        if outstanding < FIFO_CREDITS:
            if sweep.read(e, self.gain):
                self.set_sparse_level(e)
            self.levels.issue(e)

    # sparse_level -------------------------------------------------------------

    def set_sparse_level(self, e=None):
        """A set at a stream edge e, or in a gap (None), where it has settled
        before the next access."""
        if not self.sparse_level:
            self.sparse_level = 1
            self.sparse_set_edge = e

    def sparse_level_known(self):
        """False while a sweep may be setting the flag as a read samples it."""
        if self.sparse_level:
            return self.sparse_set_edge is None or self.edge - self.sparse_set_edge > SPARSE_SETTLE
        sweep = self.sweep
        return sweep is None or self.sweep_held or not sweep.sparse_ahead()

    def clear_sparse_level(self):
        assert self.sparse_level_known(), "sparse_level cleared while a sweep may set it"
        self.sparse_level = 0
        self.sparse_set_edge = None

    def learn_update(self, update):
        m, y, targets, contexts, samples, mu_shift = update
        if self.epoch_updates == 0 and not self.epoch_ended:
            self.epoch_length = self.configured_length
        bank = self.banks[self.active]
        for lane in range(LANES):
            word = bank[lane][contexts[lane]]
            if word[1] < COUNT_LIMIT:
                word[0] += y[lane]
                word[1] += 1
        self.epoch_updates += 1
        self.epoch_lane_updates += LANES
        if self.epoch_updates == self.epoch_length:
            self.epoch_ended = True
            if self.sweep is not None and self.sweep.running(self.edge):
                self.overrun = 1
                self.epoch_overrun = True

    def swap(self, e):
        bank = self.banks[self.active]
        sums = []
        counts = []
        for context in range(CONTEXTS):
            sums.append(sum(bank[lane][context][0] for lane in range(LANES)))
            counts.append(sum(bank[lane][context][1] for lane in range(LANES)))
            for lane in range(LANES):
                bank[lane][context] = [0, 0]
        table = []
        self.tables.append(table)
        # an overrun swap waits for the sweep, so its count is only known
        # once it saturates
        if self.epoch_overrun and self.epoch_lane_updates < 0xFFFF:
            self.update_count = None
        else:
            self.update_count = min(self.epoch_lane_updates, 0xFFFF)
        if self.last_swap is None or self.epoch_overrun:
            self.epoch_cycles = None
        else:
            self.epoch_cycles = min(e - self.last_swap, 0xFFFF)
        self.epoch_count = (self.epoch_count + 1) & 0xFFFF
        self.last_swap = e
        self.epoch_length = None
        self.active ^= 1
        self.epoch_updates = 0
        self.epoch_lane_updates = 0
        self.epoch_ended = False
        self.epoch_overrun = False
        self.sweep = Sweep(e, sums, counts, table)

    # idle gaps ---------------------------------------------------------------

    def idle_gap(self, level_ready=1):
        """An idle stretch of unknown length: pipelines empty, sweep finished
        unless det_level_ready is held low."""
        assert not self.training and not self.learning, "updates still in flight at a gap"
        if level_ready:
            self.finish_sweep()
        else:
            self.credit_reads()
        self.last_swap = None
        self.previous_word = INVALID_WORD
        self.rows = {}
        self.edge += 1000

    def saturate_epoch_cycles(self):
        """The gap just taken is known to last at least 65535 edges."""
        self.last_swap = self.edge - 0x10000

    def credit_reads(self):
        """Reads that a sweep still issues in a gap with det_level_ready low."""
        sweep = self.sweep
        while sweep is not None and not sweep.done() and self.levels.outstanding() < FIFO_CREDITS:
            if sweep.read(self.edge, self.gain):
                self.set_sparse_level()
            self.levels.issue(self.edge)
        self.sweep_held = True

    def finish_sweep(self):
        """Remaining reads and transfers of a gap with det_level_ready high."""
        while self.sweep is not None:
            while not self.sweep.done():
                if self.sweep.read(self.edge, self.gain):
                    self.set_sparse_level()
                self.levels.issue(self.edge)
            self.sweep = None
            if self.epoch_ended:
                self.swap(self.edge)
        self.levels.drain()

    def pipeline_empty(self):
        return not self.training and not self.learning
