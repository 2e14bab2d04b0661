import math
from dataclasses import dataclass, field

ROWS = 8
BINS = 16
ELEMENTS = 16
AZ_BEAMS = 32
EL_BEAMS = 16
BANKS_PER_BUFFER = 4
BANKS = 8

PHASE_MOD = 1 << 16
NEAR_MOD = 1 << 18

# register map
CTRL = 0x000
STATUS = 0x004
INFO = 0x008
MEMTEST = 0x00C
ZONE = 0x010
SHIFT = 0x014
AZ_STEER_BASE = 0x020
AZ_STEER_BEAM = 0x024
AZ_STEER_BIN = 0x028
AZ_STEER_CROSS = 0x02C
EL_STEER_BASE = 0x030
EL_STEER_BEAM = 0x034
EL_STEER_BIN = 0x038
EL_STEER_CROSS = 0x03C
ZONES = 8


def az_near_base(zone):
    return 0x100 + 8 * zone


def az_near_bin(zone):
    return 0x104 + 8 * zone


def el_near_base(zone):
    return 0x140 + 8 * zone


def el_near_bin(zone):
    return 0x144 + 8 * zone


STAGED_MASKS = {ZONE: 0x0007FFFF, SHIFT: 0x00001F0F}
for _address in range(AZ_STEER_BASE, EL_STEER_CROSS + 4, 4):
    STAGED_MASKS[_address] = 0xFFFF
for _address in range(az_near_base(0), el_near_bin(ZONES - 1) + 4, 4):
    STAGED_MASKS[_address] = 0xFFFF

STAGED_RESET = {address: 0 for address in STAGED_MASKS}
STAGED_RESET[SHIFT] = 14 | (16 << 8)

# INFO: [1:0] LANES, [15:8] FIFO depth, [23:16] REVISION
LANES = 2
FIFO_DEPTH = 8

# revision 0 is release 1.0; revision 1 (releases 1.1 to 5.0) writes ENABLE only from a CTRL write with COMMIT
# and RESTART both 0; revision 2 (release 6.0, the default) keeps that rule and adds MEMTEST
REVISIONS = (0, 1, 2)
DEFAULT_REVISION = 2

# MEMTEST: [0] START, [1] CHECK, [2] BUSY, [3] DONE, [4] FAIL, [5] REFUSED, [15:8] BANK_FAIL
MEMTEST_START = 0x1
MEMTEST_CHECK = 0x2
MEMTEST_CYCLES = 122886
MEMTEST_ACCESS_CYCLES = 122880

# banks and words per bank of the 4:1 and compact layouts, and of the memory derivative
LAYOUTS = {"512x64": (8, 512), "1024x64": (4, 1024)}


def strobe_mask(strobe):
    return sum(0xFF << (8 * lane) for lane in range(4) if strobe >> lane & 1)


# quarter-wave table and quadrants

QUARTER_WAVE = tuple(
    math.floor(8191 * math.sin(2 * math.pi * (i + 0.5) / 1024) + 0.5)
    for i in range(256)
)


def sin_cos(phase):
    p = (phase >> 6) & 0x3FF
    quadrant = p >> 8
    i = p & 0xFF
    low = QUARTER_WAVE[i]
    high = QUARTER_WAVE[255 - i]
    if quadrant == 0:
        return low, high
    if quadrant == 1:
        return high, -low
    if quadrant == 2:
        return -low, -high
    return -high, low


# coefficient phase

def steering(steer, beam, bin_index):
    base, beam_step, bin_step, cross = steer
    return (base + beam * beam_step + bin_index * bin_step + beam * bin_index * cross) % PHASE_MOD


def near_field(near, bin_index):
    base, bin_step = near
    return (base + bin_index * bin_step) % PHASE_MOD


def az_phase(config, beam, bin_index, element):
    s = steering(config.az_steer, beam, bin_index)
    n = near_field(config.az_near, bin_index)
    t = (n * (2 * element - 15) ** 2) % NEAR_MOD
    return (element * s + (t >> 2)) % PHASE_MOD


def el_phase(config, beam, bin_index, row):
    s = steering(config.el_steer, beam, bin_index)
    n = near_field(config.el_near, bin_index)
    t = (n * (2 * row - 7) ** 2) % NEAR_MOD
    return (row * s + (t >> 2)) % PHASE_MOD


def phases_by_differences(steer, near, beam, bin_index, count, start, first_difference):
    base, beam_step, bin_step, cross = steer
    s = base
    step = beam_step
    n = near[0]
    for _ in range(bin_index):
        s = (s + bin_step) % PHASE_MOD
        step = (step + cross) % PHASE_MOD
        n = (n + near[1]) % PHASE_MOD
    for _ in range(beam):
        s = (s + step) % PHASE_MOD

    # n wraps at 16 bits and enters t zero-extended, because sign extension turns every phase by a quarter wave
    linear = 0
    t = (start * n) % NEAR_MOD
    difference = (first_difference * n) % NEAR_MOD
    second_difference = (8 * n) % NEAR_MOD
    phases = []
    for _ in range(count):
        phases.append((linear + (t >> 2)) % PHASE_MOD)
        linear = (linear + s) % PHASE_MOD
        t = (t + difference) % NEAR_MOD
        difference = (difference + second_difference) % NEAR_MOD
    return phases


def az_phases_by_differences(config, beam, bin_index):
    return phases_by_differences(config.az_steer, config.az_near, beam, bin_index, ELEMENTS, 225, -56)


def el_phases_by_differences(config, beam, bin_index):
    return phases_by_differences(config.el_steer, config.el_near, beam, bin_index, ROWS, 49, -24)


# multiply, round and saturate

def multiply(xi, xq, c, s):
    return xi * c + xq * s, xq * c - xi * s


def round_shift(value, shift):
    if shift > 0:
        value += 1 << (shift - 1)
    return value >> shift


def saturate(value):
    return min(max(value, -32768), 32767)


def check_width(value, bits, what):
    if not -(1 << (bits - 1)) <= value < (1 << (bits - 1)):
        raise ArithmeticError(f"{what} {value} does not fit in {bits} bits")


# snapshot configuration

@dataclass(frozen=True)
class SnapshotConfig:
    zone: int = 0
    az_shift: int = 14
    out_shift: int = 16
    az_steer: tuple = (0, 0, 0, 0)
    el_steer: tuple = (0, 0, 0, 0)
    az_near: tuple = (0, 0)
    el_near: tuple = (0, 0)


def capture(registers, zone):
    shift = registers[SHIFT]
    return SnapshotConfig(
        zone=zone,
        az_shift=shift & 0xF,
        out_shift=(shift >> 8) & 0x1F,
        az_steer=tuple(registers[a] for a in (AZ_STEER_BASE, AZ_STEER_BEAM, AZ_STEER_BIN, AZ_STEER_CROSS)),
        el_steer=tuple(registers[a] for a in (EL_STEER_BASE, EL_STEER_BEAM, EL_STEER_BIN, EL_STEER_CROSS)),
        az_near=(registers[az_near_base(zone)], registers[az_near_bin(zone)]),
        el_near=(registers[el_near_base(zone)], registers[el_near_bin(zone)]),
    )


# azimuth pass

def azimuth_pass(config, samples):
    partial = {}
    saturated = 0
    for k in range(BINS):
        coefficients = [
            [sin_cos(az_phase(config, a, k, e)) for e in range(ELEMENTS)]
            for a in range(AZ_BEAMS)
        ]
        for r in range(ROWS):
            sample_i, sample_q = samples[r][k]
            for a in range(AZ_BEAMS):
                sum_i = 0
                sum_q = 0
                for e in range(ELEMENTS):
                    s, c = coefficients[a][e]
                    product_i, product_q = multiply(sample_i[e], sample_q[e], c, s)
                    check_width(product_i, 26, "azimuth product")
                    check_width(product_q, 26, "azimuth product")
                    sum_i += product_i
                    sum_q += product_q
                check_width(sum_i, 30, "azimuth accumulator")
                check_width(sum_q, 30, "azimuth accumulator")
                rounded_i = round_shift(sum_i, config.az_shift)
                rounded_q = round_shift(sum_q, config.az_shift)
                beam_i = saturate(rounded_i)
                beam_q = saturate(rounded_q)
                saturated += (beam_i != rounded_i) + (beam_q != rounded_q)
                partial[(r, k, a)] = (beam_i, beam_q)
    return partial, saturated


# corner turn

def corner_turn_location(buffer, row, beam, bin_index):
    bank = buffer * BANKS_PER_BUFFER + row // 2
    return bank, beam * BINS + bin_index, row % 2


def corner_turn_write(memory, buffer, row, beam, bin_index, value_i, value_q):
    bank, address, half = corner_turn_location(buffer, row, beam, bin_index)
    offset = 32 * half
    mask = 0xFFFFFFFF << offset
    data = (((value_q & 0xFFFF) << 16) | (value_i & 0xFFFF)) << offset
    word = memory[bank].get(address, 0)
    memory[bank][address] = (word & ~mask) | data


def corner_turn_image(partial, buffer):
    memory = [{} for _ in range(BANKS)]
    for (r, k, a), (value_i, value_q) in partial.items():
        corner_turn_write(memory, buffer, r, a, k, value_i, value_q)
    return memory


def to_signed16(value):
    value &= 0xFFFF
    return value - 0x10000 if value & 0x8000 else value


def corner_turn_read(memory, buffer, beam, bin_index):
    rows = []
    address = beam * BINS + bin_index
    for bank in range(buffer * BANKS_PER_BUFFER, (buffer + 1) * BANKS_PER_BUFFER):
        word = memory[bank][address]
        for half in range(2):
            rows.append((to_signed16(word >> (32 * half)), to_signed16(word >> (32 * half + 16))))
    return rows


# elevation pass

def elevation_pass(config, memory, buffer):
    outputs = []
    saturated = 0
    coefficients = [
        [[sin_cos(el_phase(config, b, k, r)) for r in range(ROWS)] for b in range(EL_BEAMS)]
        for k in range(BINS)
    ]
    for a in range(AZ_BEAMS):
        for k in range(BINS):
            rows = corner_turn_read(memory, buffer, a, k)
            for b in range(EL_BEAMS):
                sum_i = 0
                sum_q = 0
                for r in range(ROWS):
                    s, c = coefficients[k][b][r]
                    product_i, product_q = multiply(rows[r][0], rows[r][1], c, s)
                    check_width(product_i, 30, "elevation product")
                    check_width(product_q, 30, "elevation product")
                    sum_i += product_i
                    sum_q += product_q
                check_width(sum_i, 33, "elevation accumulator")
                check_width(sum_q, 33, "elevation accumulator")
                rounded_i = round_shift(sum_i, config.out_shift)
                rounded_q = round_shift(sum_q, config.out_shift)
                out_i = saturate(rounded_i)
                out_q = saturate(rounded_q)
                saturated += (out_i != rounded_i) + (out_q != rounded_q)
                outputs.append((a * EL_BEAMS + b, k, out_i, out_q))
    return outputs, saturated


@dataclass
class SnapshotResult:
    outputs: list
    partial: dict
    az_saturated: int
    out_saturated: int


def process_snapshot(config, samples, buffer=0):
    partial, az_saturated = azimuth_pass(config, samples)
    memory = corner_turn_image(partial, buffer)
    outputs, out_saturated = elevation_pass(config, memory, buffer)
    return SnapshotResult(outputs, partial, az_saturated, out_saturated)


# memory self-test

MARCH_C_MINUS = (
    ("up", ("w0",)),
    ("up", ("r0", "w1")),
    ("up", ("r1", "w0")),
    ("down", ("r0", "w1")),
    ("down", ("r1", "w0")),
    ("up", ("r0",)),
)


def test_background(second, address):
    if not second:
        return 0
    return 0x55555555 ^ (0xFFFFFFFF if address & 1 else 0)


def test_word(background, value):
    low = background ^ (0xFFFFFFFF if value else 0)
    return ((~low & 0xFFFFFFFF) << 32) | low


# every write of an element is two half-word writes, so a word takes 5 reads and 10 writes in each background
def march_accesses(words):
    accesses = 0
    for _, operations in MARCH_C_MINUS:
        for operation in operations:
            accesses += words * (2 if operation[0] == "w" else 1)
    return 2 * accesses


# runs both backgrounds on one bank held as a list, and returns the addresses of reads that did not match
def march_bank(bank, check=False):
    words = len(bank)
    mismatches = []
    first_read = True
    for second in (False, True):
        for direction, operations in MARCH_C_MINUS:
            order = range(words) if direction == "up" else range(words - 1, -1, -1)
            for address in order:
                background = test_background(second, address)
                for operation in operations:
                    expected = test_word(background, int(operation[1]))
                    if operation[0] == "w":
                        bank[address] = expected
                        continue
                    if check and first_read:
                        expected ^= 1
                    first_read = False
                    if bank[address] != expected:
                        mismatches.append(address)
    return mismatches


def memtest_image(banks, words):
    return [[test_word(test_background(True, address), 0) for address in range(words)] for _ in range(banks)]


# ingest, configuration and range zone

@dataclass(frozen=True)
class Beat:
    row: int
    bin: int
    i: tuple
    q: tuple


@dataclass(frozen=True)
class Write:
    address: int
    data: int
    strobe: int = 0xF


@dataclass(frozen=True)
class AxiReset:
    pass


@dataclass(frozen=True)
class CoreReset:
    pass


@dataclass(frozen=True)
class Cycles:
    count: int


@dataclass
class Snapshot:
    number: int
    zone: int
    config: SnapshotConfig
    first_beat: int
    samples: list = field(repr=False)
    result: SnapshotResult = field(default=None, repr=False)

    @property
    def outputs(self):
        return self.result.outputs


class IntakeClosed(Exception):
    pass


def next_tag(row, bin_index):
    if bin_index < BINS - 1:
        return row, bin_index + 1
    return row + 1, 0


class DoradoModel:

    def __init__(self, revision=DEFAULT_REVISION, layout="512x64"):
        if revision not in REVISIONS:
            raise ValueError(f"unknown revision {revision}")
        self.revision = revision
        self.banks, self.words = LAYOUTS[layout]
        self.staging = dict(STAGED_RESET)
        self.committed = dict(STAGED_RESET)
        self.commit_pending = True
        self.enable = 0
        self.tag_error = False

        self.expected = (0, 0)
        self.previous_row = None
        self.current = None
        self.started = 0
        self.abandoned = 0
        self.dropped = 0
        self.beats = 0

        self.zone = 0
        self.zone_count = 0
        self.restart_armed = True
        self.counted_starts = 0

        # snapshot_held stands for a snapshot in the passes or the output, which this model does not time
        self.cycle = 0
        self.snapshot_held = False
        self.core_in_reset = False
        self.scan_mode = False
        self.test_start = None
        self.test_check = False
        self.test_done = False
        self.bank_fail = 0
        self.refused = False
        self.memory = None

    # registers

    # a strobe lane that is 0 leaves its byte as it is; CTRL and STATUS act only with lane 0
    def write(self, address, data, strobe=0xF):
        data &= 0xFFFFFFFF
        if address == CTRL:
            if not strobe & 0x1:
                return
            if data & 0x2:
                self.committed = dict(self.staging)
                self.commit_pending = True
            if data & 0x4:
                self.restart_armed = True
            if self.writes_enable(data):
                if data & 0x1 and not self.enable:
                    self.restart_armed = True
                self.enable = data & 0x1
        elif address == STATUS:
            if strobe & 0x1 and data & 0x2:
                self.tag_error = False
        elif address == MEMTEST and self.revision >= 2:
            if strobe & 0x1 and data & MEMTEST_START:
                self.start_request(data)
        elif address in STAGED_MASKS:
            mask = strobe_mask(strobe)
            word = (self.staging[address] & ~mask) | (data & mask)
            self.staging[address] = word & STAGED_MASKS[address]

    # revision 0: every CTRL write writes ENABLE; revision 1: only one with COMMIT and RESTART both 0
    def writes_enable(self, data):
        return self.revision == 0 or not data & 0x6

    def info(self):
        return LANES | (FIFO_DEPTH << 8) | (self.revision << 16)

    # a read of an unmapped or unaligned address answers SLVERR with 0
    def read(self, address):
        if address == CTRL:
            return self.enable
        if address == STATUS:
            return self.status()
        if address == INFO:
            return self.info()
        if address == MEMTEST and self.revision >= 2:
            return self.memtest()
        if address in STAGED_MASKS:
            return self.staging[address]
        return 0

    def axi_reset(self):
        self.staging = dict(STAGED_RESET)
        self.committed = dict(STAGED_RESET)
        self.commit_pending = True
        self.enable = 0
        self.refused = False

    # the core's pipelines and the range zone restart, the registers keep their values, and a test stops
    def core_reset(self):
        self.current = None
        self.expected = (0, 0)
        self.previous_row = None
        self.snapshot_held = False
        self.tag_error = False
        self.zone = 0
        self.zone_count = 0
        self.restart_armed = True
        if self.memtest_busy():
            self.memory = None
        self.test_start = None
        self.test_check = False
        self.test_done = False
        self.bank_fail = 0

    # memory self-test

    def layout_banks(self):
        return (1 << self.banks) - 1

    def memtest_busy(self):
        return self.test_start is not None and not self.test_done

    def start_request(self, data):
        busy = self.snapshot_held or self.current is not None
        if self.enable or busy or self.core_in_reset or self.memtest_busy() or self.scan_mode:
            self.refused = True
            return False
        self.refused = False
        self.test_start = self.cycle
        self.test_check = bool(data & MEMTEST_CHECK)
        self.test_done = False
        self.bank_fail = 0
        return True

    # An event on edge E sees the registers as they were before E. The test ends on the edge MEMTEST_CYCLES after the
    # one that took START, so a START or a read on that edge still sees BUSY, and intake opens on the next edge.
    def advance(self, count):
        self.cycle += count
        if self.memtest_busy() and self.cycle > self.test_start + MEMTEST_CYCLES:
            self.test_done = True
            self.bank_fail = self.layout_banks() if self.test_check else 0
            self.memory = memtest_image(self.banks, self.words)
            if self.enable:
                self.restart_armed = True

    def memtest(self):
        value = int(self.test_check) << 1 | int(self.memtest_busy()) << 2 | int(self.test_done) << 3
        value |= int(self.bank_fail != 0) << 4 | int(self.refused) << 5 | self.bank_fail << 8
        return value

    def status(self):
        return int(self.commit_pending) | (int(self.tag_error) << 1) | (self.zone << 4)

    # range zone

    def count_start(self):
        zone_length = self.committed[ZONE] & 0xFFFF
        zone_last = (self.committed[ZONE] >> 16) & 0x7
        self.counted_starts += 1
        if self.restart_armed:
            self.restart_armed = False
            self.zone = 0
            self.zone_count = 1
        # a commit that lowers the limits can leave the count or zone past them, and the zone then moves on at once
        elif self.zone_count >= zone_length + 1:
            self.zone = 0 if self.zone >= zone_last else self.zone + 1
            self.zone_count = 1
        else:
            self.zone_count += 1

    # ingest

    def start_snapshot(self):
        config = capture(self.committed, self.zone)
        self.commit_pending = False
        samples = [[None] * BINS for _ in range(ROWS)]
        self.current = Snapshot(self.started, self.zone, config, self.beats, samples)
        self.started += 1

    def beat(self, row, bin_index, sample_i, sample_q):
        # an abandoned snapshot no longer holds intake open, so with ENABLE low the next beat cannot be accepted
        if not self.enable and self.current is None:
            raise IntakeClosed(f"beat {self.beats} (row {row} bin {bin_index}) accepted while intake is closed")
        if self.test_start is not None and self.cycle <= self.test_start + MEMTEST_CYCLES + 1:
            raise IntakeClosed(f"beat {self.beats} (row {row} bin {bin_index}) accepted while the memory self-test runs")

        tag = (row, bin_index)
        # no previous beat after reset, so only row 0 bin 0 can be the first counted start
        lower_row = self.previous_row is not None and row < self.previous_row
        if tag == (0, 0) or lower_row:
            self.count_start()
        self.previous_row = row

        finished = None
        if tag != self.expected:
            self.tag_error = True
            if self.current is not None:
                self.abandoned += 1
                self.current = None
            self.expected = (0, 0)
        if tag == self.expected:
            if tag == (0, 0):
                self.start_snapshot()
            self.current.samples[row][bin_index] = (tuple(sample_i), tuple(sample_q))
            if tag == (ROWS - 1, BINS - 1):
                finished = self.current
                self.current = None
                self.expected = (0, 0)
            else:
                self.expected = next_tag(row, bin_index)
        else:
            self.dropped += 1
        self.beats += 1
        return finished

    def apply(self, event):
        if isinstance(event, Beat):
            return self.beat(event.row, event.bin, event.i, event.q)
        if isinstance(event, Write):
            self.write(event.address, event.data, event.strobe)
        elif isinstance(event, AxiReset):
            self.axi_reset()
        elif isinstance(event, CoreReset):
            self.core_reset()
        elif isinstance(event, Cycles):
            self.advance(event.count)
        else:
            raise TypeError(f"unknown event {event!r}")
        return None


# an event accepted on the same clk edge as a beat belongs after that beat
def run(events, compute=True, model=None, revision=DEFAULT_REVISION, layout="512x64"):
    model = DoradoModel(revision, layout) if model is None else model
    snapshots = []
    for event in events:
        finished = model.apply(event)
        if finished is not None:
            if compute:
                finished.result = process_snapshot(finished.config, finished.samples)
            snapshots.append(finished)
    return snapshots
