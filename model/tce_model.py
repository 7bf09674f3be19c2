import argparse
import functools
import multiprocessing
import sys
from dataclasses import dataclass

# GEOMETRY AND NUMBER FORMATS
BLOCK = 128
NODE_OFFSET = 64
GRID_STRIDE = 60
STATE_ENTRIES = 2048
SLOT_COUNT = 4
SLOT_ENTRIES = 64
SUM_ENTRIES = 64
CURVE_ENTRIES = 128
SENSOR_COUNT = 16
SUM_LIMIT = (1 << 28) - 1
UNITY = 0x4000
UNITY_WORD = UNITY << 32 | UNITY << 16 | UNITY
WORD_MASK = 0xFFFFFFFF

OKAY = 0
SLVERR = 2

# REGISTER MAP
ID_VALUE = 0x54434501
ADDR_ID = 0x0000
ADDR_CONTROL = 0x0004
ADDR_STATUS = 0x0008
ADDR_IRQ_STATUS = 0x000C
ADDR_IRQ_ENABLE = 0x0010
ADDR_FRAME_COUNT = 0x0014
ADDR_WIDTH = 0x0020
ADDR_HEIGHT = 0x0024
ADDR_WEIGHTS = 0x0028
ADDR_POLE = (0x0030, 0x0034, 0x0038)
ADDR_DIFFUSION = 0x003C
ADDR_LOOP_GAIN = 0x0040
ADDR_AMBIENT = 0x0044
ADDR_SENSOR_ENABLE = 0x0048
ADDR_SENSOR_VALUE = 0x0080
ADDR_SENSOR_POSITION = 0x00C0
CURVE_BASE = 0x1000
CURVE_END = 0x1400
STATE_BASE = 0x4000
STATE_END = 0x8000

CONTROL_CURVE_EN = 0x1
CONTROL_CURVE_LOCK = 0x2

WRITABLE = {                             # address: (reset value, named bits)
    ADDR_CONTROL: (0, 0x3),
    ADDR_IRQ_ENABLE: (0, 0x1),
    ADDR_WIDTH: (7680, 0x1FFF),
    ADDR_HEIGHT: (4320, 0x1FFF),
    ADDR_WEIGHTS: (0x00A06080, 0xFFFFFF),
    ADDR_POLE[0]: (0, WORD_MASK),
    ADDR_POLE[1]: (0, WORD_MASK),
    ADDR_POLE[2]: (0, WORD_MASK),
    ADDR_DIFFUSION: (0, 0xFFFF),
    ADDR_LOOP_GAIN: (0, 0xFFFF),
    ADDR_AMBIENT: (0x3200, 0xFFFF),
    ADDR_SENSOR_ENABLE: (0, 0xFFFF),
}
for _sensor in range(SENSOR_COUNT):
    WRITABLE[ADDR_SENSOR_VALUE + 4 * _sensor] = (0, 0xFFFF)
    WRITABLE[ADDR_SENSOR_POSITION + 4 * _sensor] = (0, 0x3F3F)

# TEST IMAGES
FLAT = 0
NOISE = 1
HOT_BLOCK = 2
RAMP = 3
BLOCKS = 4

NOISE_PIXEL = 0x9E3779B1
NOISE_LINE = 0x85EBCA77
NOISE_COLOR = 0xC2B2AE3D
NOISE_SEED = 0x27D4EB2F
NOISE_MIX = 0x2C1B3C6D


def strobe_mask(strobe):
    return sum(0xFF << 8 * byte for byte in range(4) if strobe >> byte & 1)


def merge_bytes(old, data, strobe):
    mask = strobe_mask(strobe)
    return (old & ~mask | data & mask) & WORD_MASK


def width_valid(width):
    return width % BLOCK == 0 and BLOCK <= width <= 7680


def height_valid(height):
    return 385 <= height <= 4352


def block_rows(height):
    return (height + BLOCK - 1) // BLOCK


def color_field(word, color):
    return word >> 16 * color & 0xFFFF


def gain_word(gains):
    return gains[0] | gains[1] << 16 | gains[2] << 32


# ARITHMETIC

def bit_reverse16(value):
    return int(f"{value & 0xFFFF:016b}"[::-1], 2)


def power_term(weight, code):
    return weight * code * code >> 16


def scaled_power(block_sum, lines):
    return min(block_sum * ((1 << 19) // lines) >> 24, 0xFFFF)


def pole_step(coefficient, gain, state, power, correction, dither):
    accumulator = coefficient * state + gain * power + correction + dither
    return min(max(accumulator >> 16, 0), 0xFFFF)


def region(row, column):
    return 4 * min(3, row >> 3) + min(3, column >> 4)


def curve_node_gain(curve, temperature):
    index = temperature >> 9
    fraction = temperature & 0x1FF
    lower = curve[index]
    upper = curve[min(index + 1, CURVE_ENTRIES - 1)]
    if lower is None or upper is None:
        raise ModelError(f"curve entry {index} or {index + 1} read before it was written")
    gains = []
    for color in range(3):
        low = color_field(lower, color)
        high = color_field(upper, color)
        gains.append(low + ((high - low) * fraction >> 9))
    return gain_word(gains)


# INTERPOLATION AND PIXEL GAIN

def node_position(position, count):
    if position < NODE_OFFSET:
        return 0, 0
    index = (position - NODE_OFFSET) >> 7
    fraction = (position - NODE_OFFSET) & (BLOCK - 1)
    if index >= count - 1:
        return count - 1, 0
    return index, fraction


def interpolate(low, high, fraction):
    return (BLOCK * low + (high - low) * fraction) >> 7


def vertical_gains(gains, y, color):
    n0, fv = node_position(y, len(gains))
    upper = gains[n0 + 1] if fv else gains[n0]
    return [interpolate(color_field(low, color), color_field(high, color), fv)
            for low, high in zip(gains[n0], upper)]


def subpixel_gain(gains, columns, px, y, color):
    column_gains = vertical_gains(gains, y, color)
    c0, fh = node_position(px, columns)
    upper = column_gains[c0 + 1] if fh else column_gains[c0]
    return interpolate(column_gains[c0], upper, fh)


def correct_code(code, gain):
    return min(1023, (code * gain + 8192) >> 14)


def correct_beat(data, x, y, width, height, gains):
    """Output beat of an in-frame beat, from the frame's node gains (rows of words {R, G, B})."""
    if x >= width // 4 or y >= height:
        return data
    columns = width // BLOCK
    vertical = [vertical_gains(gains, y, color) for color in range(3)]
    out = 0
    for k in range(4):
        c0, fh = node_position(4 * x + k, columns)
        for color in range(3):
            low = vertical[color][c0]
            high = vertical[color][c0 + 1] if fh else low
            shift = 30 * k + 10 * color
            code = data >> shift & 0x3FF
            out |= correct_code(code, interpolate(low, high, fh)) << shift
    return out


# TEST IMAGES

def noise_code(seed, px, y, color):
    h = (px * NOISE_PIXEL + y * NOISE_LINE + color * NOISE_COLOR + seed * NOISE_SEED) & WORD_MASK
    h ^= h >> 15
    h = h * NOISE_MIX & WORD_MASK
    h ^= h >> 12
    return h & 0x3FF


def pixel_code(pattern, seed, px, y, color):
    if pattern == FLAT:
        return seed & 0x3FF
    if pattern == NOISE:
        return noise_code(seed, px, y, color)
    if pattern == HOT_BLOCK:
        inside = y >> 7 == (seed >> 6 & 63) and px >> 7 == (seed & 63)
        return 1023 if inside else 64
    if pattern == RAMP:
        return (px + 2 * y + 341 * color) & 0x3FF
    if pattern == BLOCKS:
        return block_code(seed, y >> 7, px >> 7)
    raise ModelError(f"unknown pattern {pattern}")


def block_code(seed, row, column):
    return (150 + 131 * row + 17 * column + 389 * seed) & 0x3FF


def beat_data(pattern, seed, x, y):
    data = 0
    for k in range(4):
        for color in range(3):
            data |= pixel_code(pattern, seed, 4 * x + k, y, color) << 30 * k + 10 * color
    return data


@functools.lru_cache(maxsize=None)
def term_table(weight):
    return tuple(power_term(weight, code) for code in range(1024))


@functools.lru_cache(maxsize=None)
def ramp_windows(weight):
    table = term_table(weight)
    return tuple(sum(table[(start + i) & 0x3FF] for i in range(BLOCK)) for start in range(1024))


def color_weights(weights):
    return [weights >> 16 & 0xFF, weights >> 8 & 0xFF, weights & 0xFF]


def noise_segment_sums(seed, y, count, weights):
    sums = [0] * count
    for color, weight in enumerate(color_weights(weights)):
        table = term_table(weight)
        base = (y * NOISE_LINE + color * NOISE_COLOR + seed * NOISE_SEED) & WORD_MASK
        for column in range(count):
            start = BLOCK * column
            # Bits 21:0 of the product decide the code, so the product is cut to them.
            sums[column] += sum([
                table[(h2 ^ h2 >> 12) & 0x3FF]
                for h2 in [((h1 ^ h1 >> 15) * NOISE_MIX) & 0x3FFFFF
                           for h1 in [(base + px * NOISE_PIXEL) & WORD_MASK
                                      for px in range(start, start + BLOCK)]]])
    return sums


def _noise_line(arguments):
    return noise_segment_sums(*arguments)


class TestImage:
    def __init__(self, pattern, seed):
        self.pattern = pattern
        self.seed = seed
        self.table = None

    def segment_sums(self, y, count, weights):
        """Power sums of the segments 0 to count-1 of line y (one segment is 32 beats of 4 pixels)."""
        if self.table is not None:
            return self.table[y][:count]
        if self.pattern == NOISE:
            return noise_segment_sums(self.seed, y, count, weights)
        tables = [term_table(weight) for weight in color_weights(weights)]
        if self.pattern == FLAT:
            code = self.seed & 0x3FF
            return [BLOCK * sum(table[code] for table in tables)] * count
        if self.pattern == HOT_BLOCK:
            hot_row = self.seed >> 6 & 63
            hot_column = self.seed & 63
            cold = BLOCK * sum(table[64] for table in tables)
            hot = BLOCK * sum(table[1023] for table in tables)
            return [hot if y >> 7 == hot_row and column == hot_column else cold for column in range(count)]
        if self.pattern == RAMP:
            windows = [ramp_windows(weight) for weight in color_weights(weights)]
            return [sum(windows[color][(BLOCK * column + 2 * y + 341 * color) & 0x3FF]
                        for color in range(3))
                    for column in range(count)]
        if self.pattern == BLOCKS:
            return [BLOCK * sum(table[block_code(self.seed, y >> 7, column)] for table in tables)
                    for column in range(count)]
        raise ModelError(f"unknown pattern {self.pattern}")

    def precompute(self, lines, count, weights, pool):
        if self.pattern == NOISE and pool is not None and lines > 0 and count > 0:
            work = [(self.seed, y, count, weights) for y in range(lines)]
            self.table = pool.map(_noise_line, work, chunksize=16)


# COMMANDS

@dataclass
class FrameCommand:
    width: int
    height: int
    hblank: int = 0
    vblank: int = 0
    gap: int = 0
    pattern: int = NOISE
    seed: int = 1
    short_line: int = -1                 # line sent one beat short, -1 for none
    beats: tuple = ()                    # (first line, last line, beats) ranges, the last one given wins

    def line_beats(self, y):
        count = self.width // 4 - (y == self.short_line)
        for first, last, beats in self.beats:
            if first <= y <= last:
                count = beats
        return count


@dataclass
class IdleCommand:
    cycles: int


@dataclass
class WriteCommand:
    frame: int
    line: int
    address: int
    data: int
    strobe: int = 0xF
    response: int = None


@dataclass
class ReadCommand:
    frame: int
    line: int
    address: int
    data: int = None
    mask: int = WORD_MASK
    response: int = None


@dataclass
class ReadWriteCommand:
    frame: int
    line: int
    address: int                         # read
    write_address: int
    write_data: int
    strobe: int = 0xF
    data: int = None
    mask: int = WORD_MASK
    response: int = None
    write_response: int = None


@dataclass
class ResetCommand:
    domain: str                          # "core" or "axi"
    frame: int
    line: int
    cycles: int


@dataclass
class ResetAccessCommand:
    frame: int
    line: int
    cycles: int
    delay: int                           # core cycles from the access to the reset
    address: int
    write: bool = False
    data: int = 0
    strobe: int = 0xF


PIXEL_COMMANDS = (FrameCommand, IdleCommand)


def format_command(command):
    if isinstance(command, FrameCommand):
        text = "".join(f"beats {first} {last} {beats}\n" for first, last, beats in command.beats)
        text += (f"frame {command.width} {command.height} {command.hblank} {command.vblank} "
                 f"{command.gap} {command.pattern} {command.seed}")
        return text + (f" {command.short_line}" if command.short_line >= 0 else "")
    if isinstance(command, IdleCommand):
        return f"idle {command.cycles}"
    if isinstance(command, WriteCommand):
        return (f"write {command.frame} {command.line} {command.address:04x} {command.data:08x} "
                f"{command.strobe:x} {command.response}")
    if isinstance(command, ReadCommand):
        return (f"read {command.frame} {command.line} {command.address:04x} {command.data:08x} "
                f"{command.mask:08x} {command.response}")
    if isinstance(command, ReadWriteCommand):
        return (f"readwrite {command.frame} {command.line} {command.address:04x} {command.data:08x} "
                f"{command.mask:08x} {command.response} {command.write_address:04x} {command.write_data:08x} "
                f"{command.strobe:x} {command.write_response}")
    if isinstance(command, ResetCommand):
        return f"reset_{command.domain} {command.frame} {command.line} {command.cycles}"
    if isinstance(command, ResetAccessCommand):
        text = f"{command.frame} {command.line} {command.cycles} {command.delay} {command.address:04x}"
        if command.write:
            return f"reset_core_write {text} {command.data:08x} {command.strobe:x}"
        return f"reset_core_read {text}"
    raise ModelError(f"unknown command {command}")


def parse_commands(text):
    commands = []
    beats = []
    for number, line in enumerate(text.splitlines(), 1):
        fields = line.split()
        if not fields or fields[0].startswith("#"):
            continue
        word, values = fields[0], fields[1:]
        if beats and word != "frame" and word != "beats":
            raise ModelError(f"line {number}: a beats command must be followed by its frame")
        # Line counts of the next frame: lines FIRST to LAST have COUNT beats.
        if word == "beats" and len(values) == 3:
            first, last, count = (int(value) for value in values)
            if not 0 <= first <= last or count < 1:
                raise ModelError(f"line {number}: cannot read '{line}'")
            beats.append((first, last, count))
        elif word == "frame" and len(values) in (7, 8):
            commands.append(FrameCommand(*[int(value) for value in values], beats=tuple(beats)))
            beats = []
        elif word == "idle" and len(values) == 1:
            commands.append(IdleCommand(int(values[0])))
        elif word in ("write", "read") and len(values) == 6:
            frame, line_index = int(values[0]), int(values[1])
            address, data, mask = (int(value, 16) for value in values[2:5])
            kind = WriteCommand if word == "write" else ReadCommand
            commands.append(kind(frame, line_index, address, data, mask, int(values[5])))
        elif word == "readwrite" and len(values) == 10:
            frame, line_index = int(values[0]), int(values[1])
            address, data, mask, write_address, write_data, strobe = (
                int(value, 16) for value in values[2:5] + values[6:9])
            commands.append(ReadWriteCommand(frame, line_index, address, write_address, write_data, strobe,
                                             data, mask, int(values[5]), int(values[9])))
        elif word in ("reset_core", "reset_axi") and len(values) == 3:
            commands.append(ResetCommand(word[6:], *[int(value) for value in values]))
        elif word == "reset_core_read" and len(values) == 5:
            commands.append(ResetAccessCommand(*[int(value) for value in values[:4]], int(values[4], 16)))
        elif word == "reset_core_write" and len(values) == 7:
            commands.append(ResetAccessCommand(*[int(value) for value in values[:4]], int(values[4], 16), True,
                                               int(values[5], 16), int(values[6], 16)))
        else:
            raise ModelError(f"line {number}: cannot read '{line}'")
    if beats:
        raise ModelError("the last beats command has no frame")
    return commands


# CYCLE TIMING
# Cycles are clk_core cycles, counted from the start of both bench threads. The pixel thread gives every
# beat its exact cycle. The AXI figures are estimates, about twice what the bench master takes, so that
# the frame-point check of the case generator keeps its margin on a slow slave.
TRIGGER_CYCLES = 4
REGISTER_CYCLES = 20
WINDOW_CYCLES = 48
CORE_RESET_RECOVERY = 320                # synchronizer, distribution and the 256-cycle sweep
AXI_RESET_RECOVERY = 24

# Bounds of a node-row fetch of C columns, and of a solver row update of C columns.
FETCH_START_DELAY = 2                    # after its line, the last request before it or the lock release
FETCH_QUEUE = 3                          # fetches that can wait
FETCH_EARLIEST_END = 9                   # after the fetch starts, plus 2C
FETCH_LATEST_END = 40                    # after the fetch starts and its row is written, plus 2C
REQUEST_TO_WRITE = 10                    # least cycles from a state request to its node write
QUIET_END = 13                           # most cycles from the first state request to a node write,
                                         # less 2C, while the solver is idle
SOLVER_START_DELAY = 9                   # from the completing beat to the start of an idle solver
SOLVER_LATEST_END = 32                   # after the solver starts the row, plus 4C
OWED_LATEST_WRITE = 12                   # node write after the solver's write of its block
SETTINGS_HOLD = 7                        # after the row-0 start, a settings write may still be taken
STOP_LATEST_END = 16                     # after the frame beat that stops a fetch
STOP_LAST_REQUEST = 2                    # after the frame beat that stops a fetch
SUM_PROTECT = 128                        # cycles after a narrow completion in which rows take the other set
SUM_READ_SPAN = 16                       # most cycles from the solver's start to the read of sum entry 3
SUM_FIRST_WRITE = 39                     # least cycles from a row's first beat to its first entry write


@dataclass
class FrameTiming:
    start: int
    period: int                          # a line of W/4 beats and its blanking
    gap: int
    starts: list                         # first beat of every line
    ends: list                           # last beat of every line

    def line_start(self, line):
        return self.starts[line]

    def line_end(self, line):
        return self.ends[line]

    def beat(self, line, x):
        return self.starts[line] + x + (x // self.gap if self.gap else 0)


def busy_cycles(beats, gap):
    return beats + ((beats - 1) // gap if gap else 0)


def pixel_timeline(commands):
    timings = []
    cycle = 0
    for command in commands:
        if isinstance(command, IdleCommand):
            cycle += command.cycles
        elif isinstance(command, FrameCommand):
            period = busy_cycles(command.width // 4, command.gap) + command.hblank
            timing = FrameTiming(cycle, period, command.gap, [], [])
            for y in range(command.height):
                busy = busy_cycles(command.line_beats(y), command.gap)
                timing.starts.append(cycle)
                timing.ends.append(cycle + busy - 1)
                cycle += busy + command.hblank
            cycle += command.vblank
            timings.append(timing)
    return timings, cycle


def command_spans(commands, timings):
    """Estimated (begin, end) cycle of every AXI command and reset, in the order the bench runs them."""
    spans = {}
    free = 0
    ready = 0
    for index, command in enumerate(commands):
        if isinstance(command, (FrameCommand, IdleCommand)):
            continue
        trigger = 0 if command.frame < 0 else timings[command.frame].line_start(command.line) + TRIGGER_CYCLES
        if isinstance(command, ResetCommand):
            begin = max(trigger, free)
            recovery = CORE_RESET_RECOVERY if command.domain == "core" else AXI_RESET_RECOVERY
            end = begin + command.cycles + recovery
            ready = max(ready, end)
        elif isinstance(command, ResetAccessCommand):
            begin = max(trigger, free, ready)
            end = begin + command.cycles + CORE_RESET_RECOVERY
            free = begin + WINDOW_CYCLES
            ready = end
        else:
            begin = max(trigger, free, ready)
            addresses = [command.address]
            if isinstance(command, ReadWriteCommand):
                addresses.append(command.write_address)
            end = begin + sum(WINDOW_CYCLES if address >= CURVE_BASE else REGISTER_CYCLES
                              for address in addresses)
            free = end
        spans[index] = (begin, end)
    return spans


@dataclass(eq=False)
class FetchTiming:
    line: int                            # first beat of the fetch line
    start_min: int                       # first state request
    start_max: int
    end_min: int                         # last node write
    end_max: int
    request_min: int = None              # last state request
    request_max: int = None
    columns: int = 1
    release: tuple = None                # cycles of the CURVE_LOCK release that it waited for
    owed: int = None                     # solver start of its row, while the solver may owe blocks
    quiet: bool = False                  # the solver is idle from its start, so no grant is refused
    slot: int = None
    tag: tuple = None
    record: object = None                # frame record of an own row, None for the next frame
    row: int = None
    next_row1: bool = False              # row 1 of the next frame
    saved: tuple = None                  # slot words and tag before the fetch
    dropped: bool = False
    stopped: bool = False

    def running(self, cycle):
        """True or False where the bounds decide whether the fetch runs in that cycle, else None."""
        if self.dropped or self.start_min > cycle or self.end_max < cycle:
            return False
        if self.start_max <= cycle <= self.end_min:
            return True
        return None

    def waiting(self, cycle):
        """Whether the fetch has yet to start in that cycle. One that starts in it counts as started."""
        if self.dropped or self.start_max <= cycle:
            return False
        if self.start_min > cycle:
            return True
        return None

    def column_written(self, column):
        """Latest cycle of the node write of a column."""
        column = min(column, self.columns - 1)
        latest = self.end_max - 2 * (self.columns - 1 - column) + 1
        read = self.start_max + 2 * column
        if self.quiet:
            return min(latest, read + QUIET_END)
        written = read + FETCH_LATEST_END
        if self.owed is not None:
            written = max(written, self.owed + 4 * (column + 1) + SOLVER_LATEST_END + OWED_LATEST_WRITE)
        return min(latest, written)


def partial(tag):
    return isinstance(tag, tuple) and tag[:1] == ("partial",)


# STATE OF THE BLOCK

class ModelError(Exception):
    pass


@dataclass
class SolverSettings:
    poles: tuple = ((0, 0), (0, 0), (0, 0))
    diffusion: int = 0
    loop_gain: int = 0
    ambient: int = 0x3200
    sensor_enable: int = 0
    sensor_values: tuple = (0,) * SENSOR_COUNT
    sensor_positions: tuple = ((0, 0),) * SENSOR_COUNT


@dataclass
class FrameRecord:
    index: int
    serial: int
    width: int
    height: int
    curve_enable: int
    weights: int
    base_slot: int
    fetched: int = 0                     # rows 0 and 1 taken from fetches made for this frame
    check: bool = True
    gains: list = None
    tags: list = None
    fetches: list = None                 # FetchTiming of every row fetched for this frame

    @property
    def columns(self):
        return self.width // BLOCK

    @property
    def rows(self):
        return block_rows(self.height)


@dataclass
class Event:
    frame: int
    line: int
    kind: str                            # pi_frame, fetch, fetch_due, fetch_stop, fetch_dropped, complete,
                                         # solver_start
    place: object                        # "start", "end", a (first, last) cycle pair or the index of the
                                         # command that caused it


def fetch_due(y, rows):
    """Fetch k due at the first beat of line y. Values of k from R on are rows k - R of the next frame."""
    if y == 0:
        return 2
    if y >= NODE_OFFSET and (y - NODE_OFFSET) % BLOCK == 0:
        k = (y - NODE_OFFSET) // BLOCK + 3
        if k <= rows + 1:
            return k
    return None


class TceModel:
    def __init__(self, check_slots=True):
        self.check_slots = check_slots
        self.curve = [None] * CURVE_ENTRIES
        self.events = []
        self.frame_index = -1
        self.line = 0
        self.command_index = None
        self.serial = 0
        self.frame = None
        self.timing = None                   # FrameTiming of the frame in progress
        self.spans = {}                      # command index: (begin, end) cycle
        self.locked = []
        self.reset_axi()
        self.reset_core()

    # RESETS
    def reset_core(self):
        if self.frame is not None:
            self.frame.check = False
        self.state = [[0, 0, 0, 0] for _ in range(STATE_ENTRIES)]          # p0, p1, p2, T
        self.power_sums = [0] * SUM_ENTRIES
        self.previous_row = [0] * SUM_ENTRIES                          # old T of the row solved last
        self.solved_row = None
        self.frame_since_completion = False
        self.completions = {}                                          # row: (cycle, columns, solver start
                                                                       # and end bounds) of the last one
        self.solver_end = None                                         # last block write of the row before
        self.solver_waiting = None                                     # latest start of a waiting row
        self.sum_set = 0
        self.row_protected = False
        self.protect_end = None                                        # last first-beat cycle of a row that
        self.protect_set = 0                                           # takes the other set from this one
        self.row_buffer = [[UNITY_WORD] * SLOT_ENTRIES for _ in range(SLOT_COUNT)]
        self.slot_tags = ["sweep"] * SLOT_COUNT
        self.slot_pointer = 0
        self.frame_counter = 0
        self.dither = 0
        self.solver_settings = SolverSettings()
        self.residuals_in_use = [0] * SENSOR_COUNT
        self.residual_records = [None] * SENSOR_COUNT
        self.in_frame = False
        self.next_copy = None
        self.next_fetched = 0
        self.next_gains = [None, None]
        self.next_tags = [None, None]
        self.next_fetches = [None, None]
        self.next_base = None
        self.locked = []                                               # (k, line) of fetches held by CURVE_LOCK
        self.held_in_use = set()                                       # rows in use while held by CURVE_LOCK
        self.last_fetch = None
        self.row0_fetch = None
        self.fetches = []                                              # recent FetchTiming records

    def reset_axi(self):
        self.registers = {address: reset for address, (reset, _) in WRITABLE.items()}
        self.irq_status = 0
        self.staging = 0
        self.release_lock()

    # LIVE SETTINGS
    def setting(self, address):
        return self.registers[address]

    def take_solver_settings(self):
        positions = []
        for sensor in range(SENSOR_COUNT):
            value = self.setting(ADDR_SENSOR_POSITION + 4 * sensor)
            positions.append((value >> 8 & 0x3F, value & 0x3F))
        return SolverSettings(
            poles=tuple((self.setting(address) & 0xFFFF, self.setting(address) >> 16) for address in ADDR_POLE),
            diffusion=self.setting(ADDR_DIFFUSION),
            loop_gain=self.setting(ADDR_LOOP_GAIN),
            ambient=self.setting(ADDR_AMBIENT),
            sensor_enable=self.setting(ADDR_SENSOR_ENABLE),
            sensor_values=tuple(self.setting(ADDR_SENSOR_VALUE + 4 * s) for s in range(SENSOR_COUNT)),
            sensor_positions=tuple(positions))

    def take_converter_settings(self):
        return (self.setting(ADDR_WIDTH), self.setting(ADDR_HEIGHT),
                self.setting(ADDR_CONTROL) & CONTROL_CURVE_EN)

    # AXI SLAVE
    def axi_write(self, address, data, strobe):
        address &= 0xFFFC
        if CURVE_BASE <= address < CURVE_END:
            self.curve_write(address, data, strobe)
            return OKAY
        if address == ADDR_IRQ_STATUS:
            self.irq_status &= ~(data & strobe_mask(strobe) & 0x1)
            return OKAY
        if address not in WRITABLE:
            return SLVERR
        named = WRITABLE[address][1]
        value = merge_bytes(self.registers[address], data, strobe) & named
        if address == ADDR_WIDTH and not width_valid(value):
            return OKAY
        if address == ADDR_HEIGHT and not height_valid(value):
            return OKAY
        locked = self.registers[address] & CONTROL_CURVE_LOCK if address == ADDR_CONTROL else 0
        self.registers[address] = value
        if address == ADDR_CONTROL and value & CONTROL_CURVE_LOCK and not locked:
            self.check_lock_set()
        if address == ADDR_CONTROL and not value & CONTROL_CURVE_LOCK:
            self.release_lock()
        return OKAY

    def curve_write(self, address, data, strobe):
        index = (address - CURVE_BASE) >> 3
        if address & 0x4:
            self.check_table_write()
            high = merge_bytes(self.staging >> 32, data, strobe)
            self.staging = high << 32 | self.staging & WORD_MASK
            self.curve[index] = self.staging
        else:
            low = merge_bytes(self.staging & WORD_MASK, data, strobe)
            self.staging = self.staging & ~WORD_MASK | low

    def abort_access(self, command):
        """Window access that a core reset meets while it is outstanding: SLVERR, read data 0."""
        address = command.address & 0xFFFC
        curve = CURVE_BASE <= address < CURVE_END
        state = STATE_BASE <= address < STATE_END
        if command.write and not (curve and address & 0x4) or not command.write and not (curve or state):
            raise ModelError(f"address {address:04x} does not reach a core memory")
        if command.delay not in (0, 1):
            raise ModelError("the reset must start at most one cycle after the access, to meet it outstanding")
        # The staging register takes the bytes when the write is accepted, before the entry write.
        if command.write:
            high = merge_bytes(self.staging >> 32, command.data, command.strobe)
            self.staging = high << 32 | self.staging & WORD_MASK
        self.reset_core()
        return 0, SLVERR

    def axi_read(self, address):
        address &= 0xFFFC
        if address == ADDR_ID:
            return ID_VALUE, OKAY
        if address == ADDR_STATUS:
            return 1 | bool(self.locked) << 1, OKAY
        if address == ADDR_IRQ_STATUS:
            return self.irq_status, OKAY
        if address == ADDR_FRAME_COUNT:
            return self.frame_counter, OKAY
        if address in WRITABLE:
            return self.registers[address], OKAY
        if CURVE_BASE <= address < CURVE_END:
            entry = self.curve[(address - CURVE_BASE) >> 3]
            if entry is None:
                raise ModelError(f"read of curve address {address:04x} before the entry was written")
            return (entry >> 32 if address & 0x4 else entry) & WORD_MASK, OKAY
        if STATE_BASE <= address < STATE_END:
            p0, p1, p2, temperature = self.state[(address - STATE_BASE) >> 3]
            if address & 0x4:
                return temperature << 16 | p2, OKAY
            return p1 << 16 | p0, OKAY
        return 0, SLVERR

    # FRAME START
    def frame_start(self, index, image, timing=None):
        self.frame_index = index
        self.line = 0
        self.serial += 1
        self.in_frame = True
        self.image = image
        self.timing = timing
        self.frame_since_completion = True
        if self.locked:
            raise ModelError("a frame started while a fetch waited for CURVE_LOCK")
        if self.next_fetched and not self.row0_fetch_ended(index):
            self.next_fetched = 0
        if self.next_fetched == 0:
            self.next_copy = self.take_converter_settings()
            self.next_base = self.slot_pointer
        self.stop_fetches(index)
        width, height, curve_enable = self.next_copy
        record = FrameRecord(index, self.serial, width, height, curve_enable,
                             self.setting(ADDR_WEIGHTS), self.next_base, self.next_fetched)
        record.gains = [None] * record.rows
        record.tags = [None] * record.rows
        record.fetches = [None] * record.rows
        for row in range(2):
            if row < self.next_fetched:
                record.gains[row] = self.next_gains[row]
                record.tags[row] = self.next_tags[row]
                record.fetches[row] = self.next_fetches[row]
            else:
                slot = (record.base_slot + row) % SLOT_COUNT
                if partial(self.slot_tags[slot]):
                    raise ModelError(f"frame {index}: row {row} would take slot {slot}, which holds part of a "
                                     f"stopped fetch")
                record.gains[row] = self.row_buffer[slot][:record.columns]
                record.tags[row] = self.slot_tags[slot]
        self.slot_pointer = (record.base_slot + 2) % SLOT_COUNT
        self.next_fetched = 0
        self.next_copy = None
        self.row0_fetch = None
        self.held_in_use = set()
        self.frame = record
        self.log("pi_frame", 0, "start")
        return record

    def stop_fetches(self, index):
        """At the frame beat every waiting fetch is dropped and every other fetch stops and writes no further
        node, except the row-1 fetch of a frame with its row-0 fetch. A fetch that may still have written a
        node after the beat leaves an unknown part of the row in its slot."""
        if self.timing is None:
            return
        beat = self.timing.start
        seen = beat + 1
        for fetch in self.fetches:
            if fetch.dropped or fetch.stopped or fetch.end_max < beat:
                continue
            if fetch.next_row1 and self.next_fetched:
                continue
            waiting = fetch.waiting(seen)
            if waiting:
                self.drop(fetch)
                self.log("fetch_dropped", 0, "start")
                continue
            fetch.stopped = True
            fetch.end_min = min(fetch.end_min, beat)
            fetch.end_max = min(fetch.end_max, beat + STOP_LATEST_END)
            fetch.request_min = min(fetch.request_min, beat)
            fetch.request_max = min(fetch.request_max, beat + STOP_LAST_REQUEST)
            if self.slot_tags[fetch.slot] == fetch.tag:
                self.slot_tags[fetch.slot] = ("partial", fetch.tag)
            self.log("fetch_stop", 0, "start")
        for fetch in self.fetches:
            if fetch.waiting(seen):
                self.schedule(fetch)

    def row0_fetch_ended(self, index):
        """Whether the row-0 fetch made for this frame ended before its pi_frame beat."""
        fetch = self.row0_fetch
        if self.timing is None or fetch is None:
            raise ModelError(f"frame {index}: the cycles of its row-0 fetch are not known")
        beat = self.timing.start
        if beat > fetch.end_max:
            return True
        if beat > fetch.end_min:
            raise ModelError(f"frame {index} starts in cycle {beat}, between the earliest ({fetch.end_min}) "
                             f"and the latest ({fetch.end_max}) end of its row-0 fetch")
        return False

    # LINE START: FETCH SCHEDULE
    def line_start(self, y):
        self.line = y
        if not self.in_frame:
            return
        k = fetch_due(y, self.frame.rows)
        if k is not None:
            if self.setting(ADDR_CONTROL) & CONTROL_CURVE_LOCK:
                if len(self.locked) == FETCH_QUEUE:
                    self.skip_locked()
                self.locked.append((k, y))
                self.log("fetch_due", y, "start")
            else:
                self.drop_oldest(y)
                self.fetch(k)
                fetch = self.last_fetch
                self.log("fetch", y, "start" if fetch is None else (fetch.line, fetch.start_max))
        if y < self.frame.height and y % BLOCK == 0:
            self.start_block_row(y)
        if self.check_slots and y < self.frame.height:
            self.check_rows_in_place(y)

    def skip_locked(self):
        """A fetch falls due while three wait for CURVE_LOCK. The oldest never starts and its slot keeps its
        contents."""
        k, _ = self.locked.pop(0)
        if k >= self.frame.rows:
            raise ModelError("a fetch of the next frame's rows was dropped while it waited for CURVE_LOCK")
        slot = self.slot_pointer
        self.slot_pointer = (slot + 1) % SLOT_COUNT
        self.frame.gains[k] = self.row_buffer[slot][:self.frame.columns]
        self.frame.tags[k] = self.slot_tags[slot]
        self.frame.fetches[k] = None
        self.log("fetch_dropped", self.line, "start")

    def drop_oldest(self, y):
        """A fetch that falls due while three wait drops the oldest of them."""
        if self.timing is None:
            return
        seen = self.timing.line_start(y) + 1
        states = [(fetch, fetch.waiting(seen)) for fetch in self.fetches if not fetch.dropped and not fetch.stopped]
        if sum(waiting is not False for _, waiting in states) < FETCH_QUEUE:
            return
        waiting = [fetch for fetch, state in states if state]
        if len(waiting) < FETCH_QUEUE:
            raise ModelError(f"the fetch due in cycle {seen - 1} may or may not find {FETCH_QUEUE} fetches waiting")
        if waiting[0].record is None:
            raise ModelError("a fetch of the next frame's rows was dropped while it waited")
        self.drop(waiting[0])
        self.log("fetch_dropped", y, "start")
        for fetch in waiting[1:]:
            self.schedule(fetch)

    def drop(self, fetch):
        """A dropped fetch never starts, and its slot keeps its contents."""
        words, tag = fetch.saved
        fetch.dropped = True
        self.row_buffer[fetch.slot] = list(words)
        self.slot_tags[fetch.slot] = tag
        if fetch.record is not None:
            fetch.record.gains[fetch.row] = words[:fetch.record.columns]
            fetch.record.tags[fetch.row] = tag
            fetch.record.fetches[fetch.row] = None

    def check_table_write(self):
        """A table write waits for the fetches in flight and holds back the next one, so a write that may meet
        a fetch has no cycle that the model knows."""
        span = self.spans.get(self.command_index)
        if span is None:
            return
        for fetch in self.fetches:
            if not fetch.dropped and fetch.start_min <= span[1] and fetch.end_max >= span[0]:
                raise ModelError(f"a curve-table write in cycles {span[0]} to {span[1]} may meet the fetch of "
                                 f"cycle {fetch.line} (cycles {fetch.start_min} to {fetch.end_max})")

    def check_lock_set(self):
        span = self.spans.get(self.command_index)
        if span is None:
            return
        for fetch in self.fetches:
            if not fetch.dropped and fetch.start_max + 4 >= span[0]:
                raise ModelError(f"CURVE_LOCK set in cycles {span[0]} to {span[1]}, when the fetch of cycle "
                                 f"{fetch.line} may not have started")

    def release_lock(self):
        locked, self.locked = self.locked, []
        for k, y in locked:
            earlier = list(self.row_buffer[self.slot_pointer])
            self.fetch(k, y, self.spans.get(self.command_index))
            if k in self.held_in_use and self.frame.gains[k] != earlier[:self.frame.columns]:
                raise ModelError(f"frame {self.frame_index} line {self.line}: node row {k} is in use while its "
                                 f"fetch waits for CURVE_LOCK, and the release would change it in use")
            self.log("fetch", self.line, self.command_index)

    def schedule(self, fetch):
        """Start, last-request and last-write bounds of a fetch, from the two fetches ahead of it, the lock
        release and the solver."""
        position = next(index for index, other in enumerate(self.fetches) if other is fetch)
        ahead = [other for other in self.fetches[:position] if not other.dropped][-2:]
        start_min = start_max = fetch.line + FETCH_START_DELAY
        if ahead:
            start_min = max(start_min, ahead[-1].request_min + FETCH_START_DELAY)
            start_max = max(start_max, ahead[-1].request_max + FETCH_START_DELAY)
        if len(ahead) == 2:
            start_min = max(start_min, ahead[0].end_min + FETCH_START_DELAY)
            start_max = max(start_max, ahead[0].end_max + FETCH_START_DELAY)
        if fetch.release is not None:
            start_min = max(start_min, fetch.release[0])
            start_max = max(start_max, fetch.release[1])
        fetch.owed = None
        solver_end = None
        if fetch.row in self.completions:
            _, _, solver_start, solver_end = self.completions[fetch.row]
            if solver_end >= start_min:
                fetch.owed = solver_start
        fetch.start_min, fetch.start_max = start_min, start_max
        fetch.request_min = start_min + 2 * fetch.columns - 2
        fetch.end_min = start_min + 2 * fetch.columns + FETCH_EARLIEST_END
        # The state store refuses the converter only for the solver, so a fetch that starts after the
        # solver's last write runs at its own pace until the next completion.
        fetch.quiet = self.solver_end is None or self.solver_end[1] < start_min
        if fetch.quiet:
            fetch.end_max = start_max + 2 * fetch.columns + QUIET_END - 2
        else:
            fetch.end_max = start_max + 2 * fetch.columns + FETCH_LATEST_END
            if fetch.owed is not None:
                fetch.end_max = max(fetch.end_max, solver_end + OWED_LATEST_WRITE)
        fetch.request_max = fetch.end_max - REQUEST_TO_WRITE

    def fetch(self, k, y=None, release=None):
        frame = self.frame
        if k < frame.rows:
            row, columns, curve_enable = k, frame.columns, frame.curve_enable
            tag = (frame.serial, row)
        else:
            if k == frame.rows:
                self.next_copy = self.take_converter_settings()
                self.next_base = self.slot_pointer
            width, _, curve_enable = self.next_copy
            row, columns = k - frame.rows, width // BLOCK
            tag = (frame.serial + 1, row)
        slot = self.slot_pointer
        self.slot_pointer = (slot + 1) % SLOT_COUNT
        timing = None
        if self.timing is not None:
            line = self.timing.line_start(self.line if y is None else y)
            timing = FetchTiming(line, line, line, line, line, columns=columns, release=release, slot=slot,
                                 tag=tag, record=frame if k < frame.rows else None, row=row,
                                 next_row1=k == frame.rows + 1,
                                 saved=(list(self.row_buffer[slot]), self.slot_tags[slot]))
            self.fetches = self.fetches[-5:] + [timing]
            self.schedule(timing)
        self.last_fetch = timing
        if k == frame.rows:
            self.row0_fetch = self.last_fetch
        words = [self.node_gain(self.state[GRID_STRIDE * row + column][3], curve_enable)
                 for column in range(columns)]
        self.row_buffer[slot][:columns] = words
        self.slot_tags[slot] = tag
        if k < frame.rows:
            frame.gains[row] = words
            frame.tags[row] = tag
            frame.fetches[row] = timing
        else:
            self.next_gains[row] = words
            self.next_tags[row] = tag
            self.next_fetches[row] = timing
            self.next_fetched = row + 1

    def node_gain(self, temperature, curve_enable):
        if not curve_enable:
            return UNITY_WORD
        return curve_node_gain(self.curve, temperature)

    def check_rows_in_place(self, y):
        frame = self.frame
        n0, fv = node_position(y, frame.rows)
        for row in (n0, n0 + 1) if fv else (n0,):
            slot = (frame.base_slot + row) % SLOT_COUNT
            if partial(self.slot_tags[slot]):
                raise ModelError(f"frame {frame.index} line {y}: node row {row} is in slot {slot}, which holds "
                                 f"part of a stopped fetch")
            # A row whose fetch waits for CURVE_LOCK shows the slot's earlier gains. The case is decided only if
            # the fetch is dropped or brings the same gains, which the release checks.
            if frame.tags[row] is None and any(k == row for k, _ in self.locked):
                self.held_in_use.add(row)
                continue
            if frame.tags[row] is None or self.slot_tags[slot] != frame.tags[row]:
                raise ModelError(f"frame {frame.index} line {y}: node row {row} is not in slot {slot} "
                                 f"(slot holds {self.slot_tags[slot]})")
        self.check_rows_in_time(y)

    def check_rows_in_time(self, y):
        """The interpolator takes node column 0 of a row at the start of the line two lines before the row's
        first use, and reads column 1 from the cycle after the first beat of that line."""
        frame = self.frame
        if self.timing is None or y < BLOCK // 2 + 1 or (y - NODE_OFFSET - 1) % BLOCK:
            return
        row = (y - NODE_OFFSET - 1) // BLOCK + 1
        fetch = frame.fetches[row] if row < frame.rows else None
        if fetch is None or fetch.dropped:
            return
        column_0 = fetch.column_written(0)
        column_1 = fetch.column_written(1)
        if column_0 >= self.timing.line_start(y - 2) or column_1 >= self.timing.line_start(y):
            raise ModelError(f"frame {frame.index} line {y}: node row {row} may not be in place, its columns 0 "
                             f"and 1 are written by cycles {column_0} and {column_1}, lines {y - 2} and {y} "
                             f"start in cycles {self.timing.line_start(y - 2)} and {self.timing.line_start(y)}")

    # PIXELS OF A LINE: ESTIMATOR AND ROW COMPLETION
    def line_pixels(self, y, beats):
        frame = self.frame
        if not self.in_frame or y >= frame.height:
            return
        active = min(beats, frame.width // 4)
        count = min(active // 32, frame.columns)
        sums = self.image.segment_sums(y, count, frame.weights)
        entries = self.sum_entries(frame.columns)
        for column, segment in enumerate(sums):
            entry = entries[column]
            if y % BLOCK == 0:
                self.power_sums[entry] = segment
            else:
                self.power_sums[entry] = min(self.power_sums[entry] + segment, SUM_LIMIT)
        if active == frame.width // 4 and (y % BLOCK == BLOCK - 1 or y == frame.height - 1):
            row = y // BLOCK
            cycle = self.timing.beat(y, active - 1)
            self.solver_timing(row, cycle, frame.columns, y)
            if frame.columns <= 4:
                self.protect_end = cycle + SUM_PROTECT - 1
                self.protect_set = self.sum_set
            self.log("complete", y, "end")
            self.solve_row(row, frame.columns, y % BLOCK + 1, row == frame.rows - 1, entries)

    def start_block_row(self, y):
        """Rows take the two sets of entries in turn, but a row that starts shortly after a row of four
        columns or fewer completes takes the other set from that row, which may wait for the solver."""
        if self.timing is None:
            raise ModelError(f"frame {self.frame.index} line {y}: the cycle of a block-row start is not known")
        cycle = self.timing.line_start(y)
        self.row_protected = self.protect_end is not None and cycle <= self.protect_end
        self.sum_set = 1 - self.protect_set if self.row_protected else self.sum_set ^ 1

    def sum_entries(self, columns):
        """Power-sum entry of every column of the current row. The second set moves columns 0 to 3 to
        entries 60 to 63, in a wider row only while it keeps clear of a row that may wait."""
        high = self.sum_set and (columns <= 4 or self.row_protected)
        return [GRID_STRIDE + column if high and column < 4 else column for column in range(columns)]

    def solver_timing(self, row, cycle, columns, y):
        """Solver bounds of a row that completes in a cycle. A row that completes while the solver works on
        the row before waits for it."""
        start_min = start_max = cycle + SOLVER_START_DELAY
        waits = False
        if self.solver_end is not None:
            busy_min, busy_max = self.solver_end
            start_min = max(start_min, busy_min + 1)
            start_max = max(start_max, busy_max + 1)
            waits = busy_max >= cycle + SOLVER_START_DELAY
        if waits and columns > 4:
            raise ModelError(f"frame {self.frame.index} line {y}: row {row} of {columns} columns may complete "
                             f"while the solver writes the row before, until cycle {self.solver_end[1]}")
        if waits and self.solver_waiting is not None and self.solver_waiting >= cycle:
            raise ModelError(f"frame {self.frame.index} line {y}: row {row} completes while another row waits "
                             f"for the solver")
        if waits and start_max + SUM_READ_SPAN >= cycle + SUM_PROTECT + SUM_FIRST_WRITE:
            raise ModelError(f"frame {self.frame.index} line {y}: row {row} may wait for the solver until cycle "
                             f"{start_max}, after a row that starts past its power-sum window can write its entries")
        self.solver_waiting = start_max if waits else None
        end_max = start_max + 4 * columns + SOLVER_LATEST_END
        self.solver_end = (start_min + 2 * columns, end_max)
        self.completions[row] = (cycle, columns, start_max, end_max)
        for fetch in self.fetches:
            if fetch.quiet and not fetch.dropped and not fetch.stopped and fetch.request_max >= cycle:
                raise ModelError(f"frame {self.frame.index} line {y}: row {row} completes while the fetch of "
                                 f"cycle {fetch.line} may still request, until cycle {fetch.request_max}")
            if fetch.row == row and not fetch.dropped and not fetch.stopped and fetch.request_max >= cycle + 3:
                raise ModelError(f"frame {self.frame.index} line {y}: row {row} completes while the fetch of "
                                 f"cycle {fetch.line} may still read it, until cycle {fetch.request_max}")
        if row == 0:
            self.log("solver_start", y, (start_min, start_max + SETTINGS_HOLD))

    # THERMAL SOLVER
    def start_solver_frame(self):
        self.solver_settings = self.take_solver_settings()
        self.dither = bit_reverse16(self.frame_counter)
        self.frame_counter = (self.frame_counter + 1) & 0xFFFF
        self.residuals_in_use = [0 if record is None else record for record in self.residual_records]
        self.residual_records = [None] * SENSOR_COUNT

    def north_temperatures(self, row, own):
        if row == 0:
            return own
        if self.solved_row == row - 1 and not self.frame_since_completion:
            return self.previous_row[:len(own)]
        return [self.state[GRID_STRIDE * (row - 1) + column][3] for column in range(len(own))]

    def solve_row(self, row, columns, lines, last, entries=None):
        if row == 0:
            self.start_solver_frame()
        settings = self.solver_settings
        own = [self.state[GRID_STRIDE * row + column][3] for column in range(columns)]
        north = self.north_temperatures(row, own)
        (a0, b0), (a1, b1), (a2, b2) = settings.poles
        for column in range(columns):
            index = GRID_STRIDE * row + column
            p0, p1, p2, centre = self.state[index]
            power = scaled_power(self.power_sums[column if entries is None else entries[column]], lines)
            south = centre if last else self.state[index + GRID_STRIDE][3]
            east = own[column + 1] if column + 1 < columns else centre
            west = own[column - 1] if column > 0 else centre
            diffusion = north[column] + south + east + west - 4 * centre
            residual = self.residuals_in_use[region(row, column)]
            p0 = pole_step(a0, b0, p0, power, settings.diffusion * diffusion, self.dither)
            p1 = pole_step(a1, b1, p1, power, 0, self.dither)
            p2 = pole_step(a2, b2, p2, power, settings.loop_gain * residual, self.dither)
            temperature = min(settings.ambient + p0 + p1 + p2, 0xFFFF)
            self.state[index] = [p0, p1, p2, temperature]
            for sensor in range(SENSOR_COUNT):
                if settings.sensor_enable >> sensor & 1 and settings.sensor_positions[sensor] == (row, column):
                    self.residual_records[sensor] = settings.sensor_values[sensor] - temperature
        self.previous_row[:columns] = own
        self.solved_row = row
        self.frame_since_completion = False
        if last:
            self.irq_status |= 1

    # FRAME END
    def frame_end(self):
        frame = self.frame
        for row in range(frame.rows):
            if frame.gains[row] is None:
                slot = (frame.base_slot + row) % SLOT_COUNT
                frame.gains[row] = self.row_buffer[slot][:frame.columns]
        return frame

    def log(self, kind, line, place):
        self.events.append(Event(self.frame_index, line, kind, place))


# COMMAND RUNNER

@dataclass
class Outcome:
    data: int = None
    response: int = None
    write_response: int = None
    lock_held: bool = False              # CURVE_LOCK was set when the command ran


class Simulation:
    """Runs a command list on the model at line granularity and collects frames, outcomes and events."""

    def __init__(self, commands, workers=1, check_slots=True):
        self.commands = commands
        self.workers = workers
        self.timings, self.pixel_end = pixel_timeline(commands)
        self.spans = command_spans(commands, self.timings)
        self.model = TceModel(check_slots)
        self.model.spans = self.spans
        self.outcomes = {}
        self.frames_done = []

    def apply(self, index):
        model = self.model
        command = self.commands[index]
        model.command_index = index
        outcome = Outcome(lock_held=bool(model.setting(ADDR_CONTROL) & CONTROL_CURVE_LOCK))
        if isinstance(command, WriteCommand):
            outcome.response = model.axi_write(command.address, command.data, command.strobe)
        elif isinstance(command, ReadCommand):
            outcome.data, outcome.response = model.axi_read(command.address)
        elif isinstance(command, ReadWriteCommand):
            # A read and a write accepted together: the read is served first.
            outcome.data, outcome.response = model.axi_read(command.address)
            outcome.write_response = model.axi_write(command.write_address, command.write_data, command.strobe)
        elif isinstance(command, ResetAccessCommand):
            outcome.data, outcome.response = model.abort_access(command)
        elif command.domain == "core":
            model.reset_core()
        else:
            model.reset_axi()
        model.command_index = None
        self.outcomes[index] = outcome

    def frames(self):
        """Yields the record of every frame, with its node gains, as the frame ends."""
        triggered = [index for index, command in enumerate(self.commands)
                     if not isinstance(command, PIXEL_COMMANDS)]
        for earlier, later in zip(triggered, triggered[1:]):
            if (self.commands[later].frame, self.commands[later].line) < \
                    (self.commands[earlier].frame, self.commands[earlier].line):
                raise ModelError(f"command {later} triggers before the command ahead of it")
        queue = list(reversed(triggered))
        while queue and self.commands[queue[-1]].frame < 0:
            self.apply(queue.pop())
        pool = multiprocessing.get_context("fork").Pool(self.workers) if self.workers > 1 else None
        try:
            frame_index = 0
            for command in self.commands:
                if not isinstance(command, FrameCommand):
                    continue
                yield self.run_frame(frame_index, command, queue, pool)
                frame_index += 1
        finally:
            if pool is not None:
                pool.close()
                pool.join()
        if queue:
            command = self.commands[queue[-1]]
            raise ModelError(f"trigger frame {command.frame} line {command.line} is never reached")

    def run_frame(self, frame_index, command, queue, pool):
        model = self.model
        image = TestImage(command.pattern, command.seed)
        record = model.frame_start(frame_index, image, self.timings[frame_index])
        beats = max(command.line_beats(y) for y in range(command.height))
        image.precompute(min(command.height, record.height),
                         min(min(beats, record.width // 4) // 32, record.columns), record.weights, pool)
        for y in range(command.height):
            model.line_start(y)
            while queue and (self.commands[queue[-1]].frame, self.commands[queue[-1]].line) == (frame_index, y):
                self.apply(queue.pop())
            model.line_pixels(y, command.line_beats(y))
        if queue and self.commands[queue[-1]].frame == frame_index:
            raise ModelError(f"frame {frame_index} has no line {self.commands[queue[-1]].line}")
        record = model.frame_end()
        self.frames_done.append(record)
        return record

    def run(self):
        for _ in self.frames():
            pass
        return self


def frame_gains(commands, workers=1):
    """Yields (frame, width, height, check, node gains) for every frame of a command list."""
    for record in Simulation(commands, workers).frames():
        yield record.index, record.width, record.height, record.check, record.gains


def fill_expectations(commands, outcomes):
    for index, outcome in outcomes.items():
        command = commands[index]
        if isinstance(command, WriteCommand):
            command.response = outcome.response
        elif isinstance(command, ReadCommand):
            command.data = outcome.data & command.mask
            command.response = outcome.response
        elif isinstance(command, ReadWriteCommand):
            command.data = outcome.data & command.mask
            command.response = outcome.response
            command.write_response = outcome.write_response


def expectation(command):
    if isinstance(command, WriteCommand):
        return command.response
    if isinstance(command, ReadCommand):
        return command.data, command.response
    if isinstance(command, ReadWriteCommand):
        return command.data, command.response, command.write_response
    return None


def format_expect(frames):
    lines = []
    for record in frames:
        lines.append(f"frame {record.index} {record.width} {record.height} {int(record.check)}")
        if record.check:
            lines.extend(f"{word:012x}" for row in record.gains for word in row)
    return lines


def print_line(commands, frames, frame_index, y):
    command = [command for command in commands if isinstance(command, FrameCommand)][frame_index]
    record = frames[frame_index]
    if not record.check:
        raise ModelError(f"frame {frame_index} is disturbed by a core reset and has no expected pixels")
    for x in range(command.line_beats(y)):
        data = beat_data(command.pattern, command.seed, x, y)
        out = correct_beat(data, x, y, record.width, record.height, record.gains)
        print(f"{frame_index} {y} {x} {data:030x} {out:030x}")


def main():
    parser = argparse.ArgumentParser(description="Run a bench command file on the reference model.")
    parser.add_argument("commands", help="commands.txt of a bench run")
    parser.add_argument("--expect", help="write the expected node gains here")
    parser.add_argument("--workers", type=int, default=1, help="processes for noise images (at most 4)")
    parser.add_argument("--line", type=int, nargs=2, metavar=("FRAME", "Y"),
                        help="print the expected output beats of one line")
    arguments = parser.parse_args()
    with open(arguments.commands) as handle:
        commands = parse_commands(handle.read())
    expected = [expectation(command) for command in commands]
    simulation = Simulation(commands, min(arguments.workers, 4)).run()
    fill_expectations(commands, simulation.outcomes)
    actual = [expectation(command) for command in commands]
    mismatches = sum(a != b for a, b in zip(expected, actual))
    lines = format_expect(simulation.frames_done)
    if arguments.expect:
        with open(arguments.expect, "w") as handle:
            handle.write(f"# generated by model/tce_model.py from {arguments.commands}\n")
            handle.write("\n".join(lines) + "\n")
    if arguments.line:
        print_line(commands, simulation.frames_done, *arguments.line)
    print(f"{len(simulation.frames_done)} frames, {mismatches} AXI expectations differ from the model")
    return 1 if mismatches else 0


if __name__ == "__main__":
    sys.exit(main())
