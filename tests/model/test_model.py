import random
import sys
from pathlib import Path

import pytest

sys.path.insert(0, str(Path(__file__).resolve().parents[2] / "model"))

import tce_model as model  # noqa: E402
from tce_model import (  # noqa: E402
    ADDR_AMBIENT, ADDR_CONTROL, ADDR_DIFFUSION, ADDR_HEIGHT, ADDR_IRQ_STATUS, ADDR_POLE, ADDR_WEIGHTS, ADDR_WIDTH,
    CONTROL_CURVE_LOCK, GRID_STRIDE, OKAY, SLVERR, FrameCommand, IdleCommand, ReadCommand, ResetAccessCommand,
    Simulation, TceModel, WriteCommand)


def set_registers(tce, values):
    for address, value in values.items():
        assert tce.axi_write(address, value, 0xF) == OKAY


# DITHER

def test_dither_keeps_slow_pole_moving():
    coefficient, gain, power = 65518, 1000, 27                 # 30 s at 120 frames per second
    final = gain * power / (65536 - coefficient)
    assert final == 1500.0

    tce = TceModel()
    set_registers(tce, {ADDR_POLE[2]: gain << 16 | coefficient, ADDR_AMBIENT: 0})
    history = []
    for _ in range(40000):
        tce.power_sums[0] = power << 12
        tce.solve_row(0, 1, 128, True)
        history.append(tce.state[0][2])
    assert history[100] > 0
    assert all(abs(value - final) <= 2 for value in history[-2000:])

    rounded = 0
    for _ in range(40000):
        rounded = model.pole_step(coefficient, gain, rounded, power, 0, 0x8000)
    assert rounded == 0


# POWER SUMS AND SCALING

def uniform_row_sum(code, weights, lines):
    image = model.TestImage(model.FLAT, code)
    return sum(image.segment_sums(y, 1, weights)[0] for y in range(lines))


def test_block_sum_fits_28_bits():
    commands = [WriteCommand(-1, 0, ADDR_WIDTH, 128), WriteCommand(-1, 0, ADDR_HEIGHT, 385),
                WriteCommand(-1, 0, ADDR_WEIGHTS, 0xFFFFFF), FrameCommand(128, 128, pattern=model.FLAT, seed=1023)]
    simulation = Simulation(commands).run()
    exact = 128 * 128 * 3 * model.power_term(255, 1023)
    # Row 0 of the first frame after reset takes the second entry set, since the set flips at the frame beat.
    assert simulation.model.power_sums[GRID_STRIDE] == exact
    assert 128 * 32 * 12 * 4095 == 201_277_440 < 1 << 28
    assert model.scaled_power(exact, 128) < 1 << 16


def test_block_sum_saturates_at_28_bits():
    # Line 256 of one beat leaves row 0 in entry 60, since rows of one column use the entry sets in turn,
    # and lines 257 to 383 add to it.
    segment = 32 * 12 * model.power_term(255, 1023)
    assert 255 * segment > 1 << 28
    settings = {ADDR_WIDTH: 128, ADDR_HEIGHT: 500, ADDR_WEIGHTS: 0xFFFFFF, ADDR_POLE[0]: 0xFFFF0000, ADDR_AMBIENT: 0}
    commands = [WriteCommand(-1, 0, address, value) for address, value in settings.items()]
    commands += [FrameCommand(128, 500, pattern=model.FLAT, seed=1023, beats=((256, 256, 1),)),
                 ReadCommand(0, 420, model.STATE_BASE + 8 * 2 * GRID_STRIDE)]
    simulation = Simulation(commands).run()
    # P saturates at 65,535, and p0 = 65535 * 65535 >> 16 with no dither in the first frame.
    assert simulation.outcomes[len(commands) - 1].data == 0xFFFE


@pytest.mark.parametrize("code", [64, 300, 600, 1023])
def test_short_last_row_power(code):
    # floor(2^19 / 96) = 5461 is a little under 2^19 / 96, which costs up to 3 LSB at the largest power.
    weights = 0xA06080
    full = model.scaled_power(uniform_row_sum(code, weights, 128), 128)
    for lines in (96, 36, 1):
        short = model.scaled_power(uniform_row_sum(code, weights, lines), lines)
        assert full - 3 <= short <= full
    assert uniform_row_sum(code, weights, 96) >> 12 < 0.8 * full


def test_power_saturates_when_the_sum_exceeds_its_lines():
    # An entry whose first line was cut short keeps the row before, so two lines can carry a full block.
    full_block = 128 * 32 * 12 * 4095
    assert model.scaled_power(full_block, 2) == 0xFFFF
    assert model.scaled_power(2 * 32 * 12 * 4095, 2) == 49_140

    tce = TceModel()
    set_registers(tce, {ADDR_POLE[0]: 0xFFFF << 16, ADDR_AMBIENT: 0})
    tce.power_sums[0] = full_block
    tce.solve_row(0, 1, 2, True)
    assert tce.state[0][0] == 0xFFFF * 0xFFFF >> 16


# NEIGHBOURS AND SOLVER SETTINGS

def filled_model(temperatures):
    tce = TceModel()
    set_registers(tce, {ADDR_DIFFUSION: 0x8000, ADDR_AMBIENT: 0})
    for row, value in enumerate(temperatures):
        for column in range(2):
            tce.state[GRID_STRIDE * row + column] = [0, 0, 0, value]
    return tce


def test_north_copy_only_after_the_row_above():
    tce = filled_model([0, 0, 4000, 0])
    tce.solve_row(0, 2, 128, False)
    tce.solve_row(2, 2, 128, False)
    assert tce.state[GRID_STRIDE * 2][3] == 0                      # row 2 cools to ambient 0
    # Row 3 follows row 2, so it sees row 2 as it was before that update: D = 4000, p0 = 2000.
    tce.solve_row(3, 2, 128, True)
    assert tce.state[GRID_STRIDE * 3][0] == 2000

    tce = filled_model([0, 0, 4000, 0])
    tce.solve_row(0, 2, 128, False)
    tce.solve_row(2, 2, 128, False)
    tce.solve_row(0, 2, 128, False)
    # Row 0 came between, so row 3 reads the banks, where row 2 has already cooled.
    tce.solve_row(3, 2, 128, True)
    assert tce.state[GRID_STRIDE * 3][0] == 0


def test_north_copy_only_within_a_frame():
    tce = filled_model([0, 4000, 0, 0])
    tce.solve_row(0, 2, 128, False)
    tce.solve_row(1, 2, 128, False)
    tce.solve_row(2, 2, 128, False)
    assert tce.state[GRID_STRIDE * 2][0] == 2000

    tce = filled_model([0, 4000, 0, 0])
    tce.solve_row(0, 2, 128, False)
    tce.solve_row(1, 2, 128, False)
    tce.frame_start(1, model.TestImage(model.FLAT, 0))
    # A frame started between rows 1 and 2, so row 2 reads the banks, where row 1 has already cooled.
    tce.solve_row(2, 2, 128, False)
    assert tce.state[GRID_STRIDE * 2][0] == 0


def test_short_line_leaves_its_row_unsolved():
    commands = [WriteCommand(-1, 0, ADDR_WIDTH, 256), WriteCommand(-1, 0, ADDR_HEIGHT, 385),
                WriteCommand(-1, 0, ADDR_DIFFUSION, 3000),
                FrameCommand(256, 385, pattern=model.HOT_BLOCK, seed=0),
                FrameCommand(256, 385, pattern=model.HOT_BLOCK, seed=1, short_line=127)]
    simulation = Simulation(commands)
    frames = simulation.frames()
    next(frames)
    after_first = [list(entry) for entry in simulation.model.state[:4 * GRID_STRIDE]]
    next(frames)
    tce = simulation.model
    completions = [event.line for event in tce.events if event.kind == "complete" and event.frame == 1]
    assert completions == [255, 383, 384]
    assert tce.frame_counter == 1
    assert tce.state[:2] == after_first[:2]
    # Row 1 followed row 3 of the frame before, so its north neighbours come from the banks.
    assert tce.north_temperatures(1, [0, 0]) == [after_first[0][3], after_first[1][3]]


def test_line_counts_round_trip_and_timeline():
    command = FrameCommand(256, 10, 3, 0, 0, model.FLAT, 5, 2, ((0, 9, 1), (4, 5, 20)))
    text = model.format_command(command)
    assert text == "beats 0 9 1\nbeats 4 5 20\nframe 256 10 3 0 0 0 5 2"
    assert model.parse_commands(text) == [command]
    assert [command.line_beats(y) for y in range(10)] == [1, 1, 1, 1, 20, 20, 1, 1, 1, 1]
    timings, end = model.pixel_timeline([IdleCommand(7), command])
    assert timings[0].starts == [7, 11, 15, 19, 23, 46, 69, 73, 77, 81]
    assert end == 85
    with pytest.raises(model.ModelError):
        model.parse_commands("beats 0 9 1\nidle 4\nframe 256 10 0 0 0 0 5")
    with pytest.raises(model.ModelError):
        model.parse_commands("frame 256 10 0 0 0 0 5\nbeats 0 9 1")


def test_short_line_round_trip():
    command = FrameCommand(256, 385, 2, 0, 7, model.NOISE, 5, 127)
    assert model.format_command(command) == "frame 256 385 2 0 7 1 5 127"
    assert model.parse_commands(model.format_command(command)) == [command]
    assert model.format_command(FrameCommand(256, 385)) == "frame 256 385 0 0 0 1 1"


def test_first_rows_after_reset_use_register_reset_values():
    tce = TceModel()
    set_registers(tce, {ADDR_POLE[0]: 1000 << 16 | 30000, ADDR_AMBIENT: 20000})
    tce.power_sums[0] = 1000 << 12
    tce.solve_row(1, 1, 128, False)
    assert tce.state[GRID_STRIDE][3] == 0x3200                     # poles 0, AMBIENT 0x3200
    assert tce.frame_counter == 0
    tce.solve_row(0, 1, 128, False)
    assert tce.state[0][3] == 20000 + (1000 * 1000 >> 16)
    assert tce.frame_counter == 1


# GRID EDGES

CORNERS = [(0, 0), (0, 59), (33, 0), (33, 59)]


@pytest.mark.parametrize("corner", CORNERS)
def test_edge_neighbours_never_wrap(corner):
    tce = TceModel()
    set_registers(tce, {ADDR_DIFFUSION: 30000, ADDR_AMBIENT: 12800})
    for entry in tce.state[:GRID_STRIDE * 34]:
        entry[3] = 12800
    hot_row, hot_column = corner
    tce.state[GRID_STRIDE * hot_row + hot_column][3] = 20000
    for row in range(34):
        tce.solve_row(row, 60, 128, row == 33)

    heated = {(row, column) for row in range(34) for column in range(60)
              if tce.state[GRID_STRIDE * row + column][3] > 12800}
    inward = {(hot_row + dr, hot_column + dc) for dr, dc in ((-1, 0), (1, 0), (0, -1), (0, 1))
              if 0 <= hot_row + dr < 34 and 0 <= hot_column + dc < 60}
    assert heated == inward


# ROW BUFFER SLOTS

@pytest.mark.parametrize("height", [385, 448, 4320, 4352])
def test_row_buffer_slots_never_collide(height):
    commands = [WriteCommand(-1, 0, ADDR_WIDTH, 128), WriteCommand(-1, 0, ADDR_HEIGHT, height)]
    commands += [FrameCommand(128, height, pattern=model.FLAT, seed=200) for _ in range(3)]
    simulation = Simulation(commands, check_slots=True).run()
    fetches = [event for event in simulation.model.events if event.kind == "fetch"]
    assert len(fetches) == 3 * model.block_rows(height)


def test_slots_after_short_frames():
    commands = [WriteCommand(-1, 0, ADDR_WIDTH, 128), WriteCommand(-1, 0, ADDR_HEIGHT, 448)]
    for lines in (448, 100, 448, 200, 448, 448):
        commands += [FrameCommand(128, lines, pattern=model.RAMP), IdleCommand(10)]
    Simulation(commands, check_slots=True).run()


# ROW-0 FETCH AGAINST A FRAME START

def cut_frame_commands(beats, lines=()):
    """A frame that ends after BEATS beats of its row-0 fetch line 192, then a frame in the next cycle.

    With C = 2 the fetch ends 15 to 17 cycles after the first beat of its line when the solver is idle. WIDTH is written after the fetch has started, so only a frame without it takes 384."""
    commands = [WriteCommand(-1, 0, ADDR_WIDTH, 256), WriteCommand(-1, 0, ADDR_HEIGHT, 385)]
    commands += [FrameCommand(256, 385, pattern=model.FLAT, seed=300),
                 FrameCommand(256, 193, pattern=model.FLAT, seed=600, beats=tuple(lines) + ((192, 192, beats),)),
                 WriteCommand(1, 192, ADDR_WIDTH, 384),
                 FrameCommand(256, 385, pattern=model.FLAT, seed=300)]
    return commands


@pytest.mark.parametrize("beats, fetched, width", [(1, 0, 384), (15, 0, 384), (47, 1, 256), (64, 1, 256)])
def test_frame_takes_its_row0_fetch_only_when_it_has_ended(beats, fetched, width):
    simulation = Simulation(cut_frame_commands(beats)).run()
    before, record = simulation.frames_done[1:]
    assert (record.fetched, record.width) == (fetched, width)
    # A frame without the fetch skips the slot that the fetch writes, and the two slots of its rows 0 and 1.
    assert record.base_slot == (before.base_slot + 4 + (fetched == 0)) % model.SLOT_COUNT


@pytest.mark.parametrize("beats", [16, 17])
def test_frame_start_while_the_fetch_may_run_is_refused(beats):
    with pytest.raises(model.ModelError, match="between the earliest"):
        Simulation(cut_frame_commands(beats)).run()


def wide_cut_commands(beats):
    """Row 0 of 60 blocks completes at the end of line 127, lines 128 to 191 have one beat, and the frame
    ends BEATS beats into its row-0 fetch line 192."""
    commands = [WriteCommand(-1, 0, ADDR_WIDTH, 7680), WriteCommand(-1, 0, ADDR_HEIGHT, 385),
                FrameCommand(7680, 385, pattern=model.FLAT, seed=300, beats=((0, 384, 4),)),
                FrameCommand(7680, 193, pattern=model.FLAT, seed=600,
                             beats=((0, 192, 1), (127, 127, 1920), (192, 192, beats))),
                FrameCommand(7680, 385, pattern=model.FLAT, seed=300, beats=((0, 384, 4),))]
    return commands


def test_row0_fetch_waits_for_the_solver():
    # The solver may write row 0 until 9 + 240 + 32 cycles after the completion, and line 192 starts 65
    # cycles after it, so the fetch may end until 12 cycles after that write, 228 cycles after its line.
    with pytest.raises(model.ModelError, match="between the earliest"):
        Simulation(wide_cut_commands(228)).run()
    simulation = Simulation(wide_cut_commands(229)).run()
    assert simulation.frames_done[2].fetched == 1


def test_fetch_held_by_the_lock_starts_at_the_release():
    commands = [WriteCommand(-1, 0, ADDR_WIDTH, 256), WriteCommand(-1, 0, ADDR_HEIGHT, 385),
                FrameCommand(256, 385, pattern=model.FLAT, seed=300),
                WriteCommand(0, 150, ADDR_CONTROL, CONTROL_CURVE_LOCK),
                WriteCommand(0, 200, ADDR_CONTROL, 0)]
    simulation = Simulation(commands).run()
    fetch = simulation.model.row0_fetch
    begin, end = simulation.spans[4]
    assert fetch.line == simulation.timings[0].line_start(192)
    assert (fetch.start_min, fetch.start_max) == (begin, end)
    assert (fetch.end_min, fetch.end_max) == (begin + 13, end + 15)


# FETCH STOPPED OR REPLACED

def short_frames_commands(*beats):
    """A 7680 x 512 frame, then one frame of one line for every count of beats, then a long frame."""
    commands = [WriteCommand(-1, 0, ADDR_WIDTH, 7680), WriteCommand(-1, 0, ADDR_HEIGHT, 512),
                FrameCommand(7680, 512, pattern=model.FLAT, seed=300, beats=((0, 511, 4),))]
    commands += [FrameCommand(7680, 1, pattern=model.FLAT, seed=300, beats=((0, 0, count),)) for count in beats]
    commands.append(FrameCommand(7680, 512, pattern=model.FLAT, seed=300, beats=((0, 511, 4),)))
    return commands


def test_frame_beat_stops_a_running_fetch():
    simulation = Simulation(short_frames_commands(8))
    fetches = {}
    for record in simulation.frames():
        fetches[record.index] = simulation.model.last_fetch
    beat = simulation.timings[2].start
    stopped = fetches[1]
    assert stopped.line == simulation.timings[1].start and stopped.slot == 2
    assert (stopped.end_min, stopped.end_max) == (beat, beat + 16)
    assert simulation.frames_done[2].fetched == 0
    # Slot 2 is written again by row 3 of frame 2.
    assert simulation.frames_done[2].tags[3] == simulation.model.slot_tags[2] == (3, 3)


def test_slot_of_a_stopped_fetch_is_never_used():
    # The row-2 fetch of frame 1 stops in slot 2. Frame 2 runs long enough for it to end, so frame 3
    # skips that slot for its row 0.
    with pytest.raises(model.ModelError, match="part of a stopped fetch"):
        Simulation(short_frames_commands(8, 40)).run()


def test_rows_0_and_1_take_the_pointer_slots_even_where_a_fetch_stopped():
    # Frame 3 starts while the row-2 fetch of frame 1, stopped at the beat of frame 2, may still drain. Its
    # node writes after that beat are discarded, so frame 3 takes slot 2 from the pointer and would show part
    # of a row.
    with pytest.raises(model.ModelError, match="row 0 would take slot 2, which holds part of a stopped fetch"):
        Simulation(short_frames_commands(8, 4)).run()


def row1_fetch_commands(gap):
    """A frame ends 4 beats into its row-1 fetch line 320, then a frame of one line of GAP beats."""
    commands = [WriteCommand(-1, 0, ADDR_WIDTH, 7680), WriteCommand(-1, 0, ADDR_HEIGHT, 512),
                FrameCommand(7680, 512, pattern=model.FLAT, seed=300, beats=((0, 511, 4),)),
                FrameCommand(7680, 321, pattern=model.FLAT, seed=300, beats=((0, 320, 4),)),
                FrameCommand(7680, 1, pattern=model.FLAT, seed=300, beats=((0, 0, gap),)),
                FrameCommand(7680, 512, pattern=model.FLAT, seed=300, beats=((0, 511, 4),))]
    return commands


def test_waiting_fetch_is_dropped_at_the_frame_beat_and_its_slot_keeps_its_contents():
    simulation = Simulation(row1_fetch_commands(8)).run()
    kinds = [(event.frame, event.kind) for event in simulation.model.events if event.kind.startswith("fetch_")]
    # The row-1 fetch runs on at the beat of frame 2, which has its row 0, and stops at the beat of frame 3,
    # where the row-2 fetch of frame 2 still waits behind it.
    assert kinds == [(3, "fetch_stop"), (3, "fetch_dropped")]
    first, second = simulation.frames_done[2:]
    assert first.fetched == 2 and second.fetched == 0
    assert first.tags[2] == simulation.frames_done[1].tags[2]


def test_fetch_that_may_have_started_at_the_frame_beat_is_taken_as_stopped():
    # Frame 3 starts when the row-2 fetch of frame 2 may have started behind the row-1 fetch, so its slot
    # holds part of a row either way.
    simulation = Simulation(row1_fetch_commands(117)).run()
    kinds = [(event.frame, event.kind) for event in simulation.model.events if event.kind.startswith("fetch_")]
    assert kinds == [(3, "fetch_stop"), (3, "fetch_stop")]
    stopped = [fetch for fetch in simulation.model.fetches if fetch.stopped]
    assert [(fetch.slot, fetch.row) for fetch in stopped] == [(1, 1), (2, 2)]
    assert simulation.frames_done[3].fetched == 0


def test_fetches_held_by_the_lock_start_in_order_at_the_release():
    commands = [WriteCommand(-1, 0, ADDR_WIDTH, 256), WriteCommand(-1, 0, ADDR_HEIGHT, 385),
                FrameCommand(256, 385, pattern=model.FLAT, seed=300),
                WriteCommand(0, 10, ADDR_CONTROL, CONTROL_CURVE_LOCK),
                WriteCommand(0, 250, ADDR_CONTROL, 0)]
    simulation = Simulation(commands).run()
    record = simulation.frames_done[0]
    assert not [event for event in simulation.model.events if event.kind == "fetch_dropped"]
    row3, row0 = simulation.model.fetches[-3:-1]
    assert (row3.row, row0.row) == (3, 0)
    assert row0.start_min == row3.request_min + 2
    assert record.tags[3] == (record.serial, 3)


def test_fetch_due_while_three_wait_for_the_lock_drops_the_oldest():
    commands = [WriteCommand(-1, 0, ADDR_WIDTH, 256), WriteCommand(-1, 0, ADDR_HEIGHT, 640),
                FrameCommand(256, 640, pattern=model.FLAT, seed=300),
                WriteCommand(0, 10, ADDR_CONTROL, CONTROL_CURVE_LOCK),
                WriteCommand(0, 460, ADDR_CONTROL, 0)]
    simulation = Simulation(commands, check_slots=False).run()
    record = simulation.frames_done[0]
    assert [event.line for event in simulation.model.events if event.kind == "fetch_dropped"] == [448]
    assert record.tags[3] == "sweep"
    assert record.gains[3] == [model.UNITY_WORD] * 2
    assert record.tags[4] == (record.serial, 4)


def lock_over_use_commands(control):
    """Rows 3 and 4 are in use while their fetches wait for CURVE_LOCK. Row 3 is dropped at line 448 and row 4
    lands after the release at line 460, over a slot that holds unity gains from the sweep."""
    gain = 0x2000
    entry = gain << 32 | gain << 16 | gain
    commands = [WriteCommand(-1, 0, ADDR_WIDTH, 256), WriteCommand(-1, 0, ADDR_HEIGHT, 640)]
    for index in (0, 1):
        commands.append(WriteCommand(-1, 0, model.CURVE_BASE + 8 * index, entry & 0xFFFFFFFF))
        commands.append(WriteCommand(-1, 0, model.CURVE_BASE + 8 * index + 4, entry >> 32))
    commands += [WriteCommand(-1, 0, ADDR_CONTROL, control),
                 FrameCommand(256, 640, pattern=model.FLAT, seed=300),
                 WriteCommand(0, 10, ADDR_CONTROL, control | CONTROL_CURVE_LOCK),
                 WriteCommand(0, 460, ADDR_CONTROL, control)]
    return commands


def test_row_in_use_while_held_by_the_lock_keeps_its_slot_when_dropped():
    simulation = Simulation(lock_over_use_commands(0)).run()
    record = simulation.frames_done[0]
    assert [event.line for event in simulation.model.events if event.kind == "fetch_dropped"] == [448]
    assert record.tags[3] == "sweep"
    assert record.gains[4] == [model.UNITY_WORD] * 2


def test_row_in_use_while_held_by_the_lock_is_refused_when_the_release_changes_it():
    with pytest.raises(model.ModelError, match="node row 4 is in use while its fetch waits for CURVE_LOCK"):
        Simulation(lock_over_use_commands(model.CONTROL_CURVE_EN)).run()


# INTERPOLATION

def test_interpolation_with_seven_extra_bits():
    generator = random.Random(7)
    for _ in range(2000):
        low, high = generator.randrange(1 << 16), generator.randrange(1 << 16)
        accumulator = 128 * low
        for fraction in range(128):
            assert accumulator >> 7 == model.interpolate(low, high, fraction)
            accumulator += high - low

    columns, rows = 4, 4
    gains = [[model.gain_word([generator.randrange(1 << 16) for _ in range(3)]) for _ in range(columns)]
             for _ in range(rows)]
    for y in (0, 63, 64, 100, 191, 320, 447, 460):
        for color in range(3):
            vertical = model.vertical_gains(gains, y, color)
            accumulator = 128 * vertical[0]
            for px in range(128 * columns):
                c0, fh = model.node_position(px, columns)
                if fh == 0:
                    accumulator = 128 * vertical[c0]
                assert accumulator >> 7 == model.subpixel_gain(gains, columns, px, y, color)
                if px >= 64 and c0 < columns - 1:
                    accumulator += vertical[c0 + 1] - vertical[c0]


def test_corrected_beat_rounds_and_clamps():
    gains = [[model.gain_word([0x6000, 0x4000, 0x2001])] * 2] * 4
    data = model.beat_data(model.FLAT, 700, 3, 10)
    out = model.correct_beat(data, 3, 10, 256, 385, gains)
    for k in range(4):
        assert out >> 30 * k & 0x3FF == 1023                               # R: 700 x 1.5 clamps
        assert out >> 30 * k + 10 & 0x3FF == 700
        assert out >> 30 * k + 20 & 0x3FF == (700 * 0x2001 + 8192) >> 14
    assert model.correct_beat(data, 64, 10, 256, 385, gains) == data


# TEST IMAGES AND REGISTERS

@pytest.mark.parametrize("pattern, seed", [(model.FLAT, 333), (model.NOISE, 5), (model.HOT_BLOCK, 1 << 6 | 1),
                                           (model.RAMP, 0), (model.BLOCKS, 3)])
def test_segment_sums_follow_pixel_codes(pattern, seed):
    weights = 0x40C0FF
    image = model.TestImage(pattern, seed)
    for y in (0, 127, 128, 301):
        expected = [sum(model.power_term(weight, model.pixel_code(pattern, seed, px, y, color))
                        for px in range(128 * column, 128 * column + 128)
                        for color, weight in enumerate(model.color_weights(weights)))
                    for column in range(3)]
        assert image.segment_sums(y, 3, weights) == expected


def test_core_reset_meets_window_access():
    entry = 0x1111222233334444
    commands = [WriteCommand(-1, 0, model.CURVE_BASE + 8 * 3, entry & 0xFFFFFFFF),
                WriteCommand(-1, 0, model.CURVE_BASE + 8 * 3 + 4, entry >> 32),
                WriteCommand(-1, 0, model.CURVE_BASE + 8 * 3, 0x5555),
                ResetAccessCommand(-1, 0, 16, 1, model.CURVE_BASE + 8 * 3 + 4, True, 0x7777, 0x3),
                ResetAccessCommand(-1, 0, 16, 0, model.STATE_BASE + 4),
                ReadCommand(-1, 0, model.CURVE_BASE + 8 * 3 + 4)]
    simulation = Simulation(commands).run()
    assert simulation.outcomes[3].response == SLVERR
    assert (simulation.outcomes[4].data, simulation.outcomes[4].response) == (0, SLVERR)
    assert simulation.outcomes[5].data == entry >> 32
    assert simulation.model.staging == (0x11117777 << 32 | 0x5555)

    for line in ("reset_core_read -1 0 16 0 4004", "reset_core_write 0 12 20 1 101c 00001234 3"):
        assert model.format_command(model.parse_commands(line)[0]) == line


@pytest.mark.parametrize("command", [ResetAccessCommand(-1, 0, 16, 0, ADDR_WIDTH),
                                     ResetAccessCommand(-1, 0, 16, 0, model.CURVE_BASE, True),
                                     ResetAccessCommand(-1, 0, 16, 2, model.STATE_BASE)])
def test_core_reset_needs_an_outstanding_access(command):
    with pytest.raises(model.ModelError):
        Simulation([command]).run()


def test_register_rules():
    tce = TceModel()
    assert tce.axi_write(ADDR_WIDTH, 0x80, 0x1) == OKAY                   # merged 7808 is ignored
    assert tce.axi_read(ADDR_WIDTH) == (7680, OKAY)
    assert tce.axi_write(ADDR_HEIGHT, 0x1FF, 0x3) == OKAY
    assert tce.axi_read(ADDR_HEIGHT) == (511, OKAY)
    assert tce.axi_write(model.ADDR_ID, 0, 0xF) == SLVERR
    assert tce.axi_write(model.STATE_BASE, 0, 0xF) == SLVERR
    assert tce.axi_read(0x2000) == (0, SLVERR)
    tce.irq_status = 1
    tce.axi_write(ADDR_IRQ_STATUS, 1, 0x2)
    assert tce.axi_read(ADDR_IRQ_STATUS) == (1, OKAY)
    tce.axi_write(ADDR_IRQ_STATUS, 1, 0x1)
    assert tce.axi_read(ADDR_IRQ_STATUS) == (0, OKAY)



# FETCH QUEUE, SOLVER WAITS AND POWER-SUM SETS

def test_row_fetched_after_the_interpolator_needs_it_is_refused():
    # Rows 3 and 4 wait for CURVE_LOCK until line 318, and node column 0 of row 3 is needed from line 319.
    commands = [WriteCommand(-1, 0, ADDR_WIDTH, 7680), WriteCommand(-1, 0, ADDR_HEIGHT, 512),
                FrameCommand(7680, 512, pattern=model.FLAT, seed=300, beats=((0, 511, 1),)),
                WriteCommand(0, 10, ADDR_CONTROL, CONTROL_CURVE_LOCK),
                WriteCommand(0, 318, ADDR_CONTROL, 0)]
    with pytest.raises(model.ModelError, match="line 321: node row 3 may not be in place"):
        Simulation(commands).run()


def test_fetches_run_back_to_back_with_one_beat_lines():
    commands = [WriteCommand(-1, 0, ADDR_WIDTH, 7680), WriteCommand(-1, 0, ADDR_HEIGHT, 4352),
                FrameCommand(7680, 4352, pattern=model.FLAT, seed=300, beats=((0, 4351, 1),))]
    simulation = Simulation(commands).run()
    fetches = simulation.model.fetches
    # A fetch of 60 nodes makes its last request 118 cycles after its first, and the next starts 2 later.
    assert all(later.start_min - earlier.start_min in (120, 128) for earlier, later in zip(fetches, fetches[1:]))
    assert not [event for event in simulation.model.events if event.kind == "fetch_dropped"]


def width_change_commands(width, last_line):
    """Row 3 of 60 blocks completes with the last beat of a frame, and row 0 of the next, narrower frame
    completes LAST_LINE beats later."""
    commands = [WriteCommand(-1, 0, ADDR_WIDTH, 7680), WriteCommand(-1, 0, ADDR_HEIGHT, 768),
                FrameCommand(7680, 512, pattern=model.FLAT, seed=300,
                             beats=((0, 511, 1), (127, 127, 1920), (255, 255, 1920), (511, 511, 1920))),
                FrameCommand(7680, 512, pattern=model.FLAT, seed=300,
                             beats=((0, 511, 4), (296, 300, 1920), (511, 511, 1920))),
                WriteCommand(1, 298, ADDR_WIDTH, width),
                FrameCommand(width, 128, pattern=model.FLAT, seed=300,
                             beats=((0, 126, 1), (127, 127, last_line)))]
    return commands


def test_narrow_row_0_waits_for_the_solver_and_takes_its_settings_then():
    simulation = Simulation(width_change_commands(128, 32)).run()
    starts = [event.place for event in simulation.model.events if event.kind == "solver_start"]
    assert simulation.frames_done[2].width == 128
    completed, _, start, _ = simulation.model.completions[0]
    row3_end = simulation.model.completions[3][3]
    assert completed - simulation.model.completions[3][0] == 159
    assert start == row3_end + 1 > completed + model.SOLVER_START_DELAY
    assert starts[-1] == (completed + model.SOLVER_START_DELAY, start + model.SETTINGS_HOLD)


def test_row_of_five_columns_never_waits_for_the_solver():
    # Row 0 of five blocks completes 287 cycles after row 3 of 60 blocks, which is written by 273.
    simulation = Simulation(width_change_commands(640, 160)).run()
    completed, _, start, _ = simulation.model.completions[0]
    assert start == completed + model.SOLVER_START_DELAY


def test_wide_row_that_may_wait_for_the_solver_is_refused():
    tce = TceModel()
    tce.frame = model.FrameRecord(0, 1, 640, 385, 1, 0, 0)
    tce.solver_end = (100, 400)
    with pytest.raises(model.ModelError, match="row 0 of 5 columns may complete while the solver"):
        tce.solver_timing(0, 300, 5, 127)


def test_narrow_rows_use_the_two_sum_sets_in_turn():
    commands = [WriteCommand(-1, 0, ADDR_WIDTH, 256), WriteCommand(-1, 0, ADDR_HEIGHT, 385),
                WriteCommand(-1, 0, ADDR_WEIGHTS, 0xFFFFFF), FrameCommand(256, 385, pattern=model.FLAT, seed=1023)]
    simulation = Simulation(commands).run()
    line = 2 * 128 * 3 * model.power_term(255, 1023)
    # The set flips on lines 0, 128, 256 and 384, so rows 2 and 3 end in entries 60 and 0.
    assert simulation.model.power_sums[GRID_STRIDE:GRID_STRIDE + 2] == [128 * line // 2] * 2
    assert simulation.model.power_sums[:2] == [line // 2] * 2
    assert simulation.model.sum_set == 0


def test_wide_rows_keep_entry_c():
    commands = [WriteCommand(-1, 0, ADDR_WIDTH, 640), WriteCommand(-1, 0, ADDR_HEIGHT, 385),
                FrameCommand(640, 385, pattern=model.FLAT, seed=1023)]
    simulation = Simulation(commands).run()
    assert simulation.model.power_sums[GRID_STRIDE:] == [0] * 4
    assert all(simulation.model.power_sums[:5])


def waiting_row_commands(row_1_lines, next_width, first_height=512):
    """Row 0 of frame 2, one block wide, waits for the solver behind row 3 of 60 blocks. Frame 2 goes on with
    ROW_1_LINES one-beat lines of row 1, and frame 3, NEXT_WIDTH wide, starts in the next cycle. A first
    frame of 640 lines starts one more block row, which changes the set of the waiting row."""
    commands = width_change_commands(128, 32)
    commands[2] = FrameCommand(7680, first_height, pattern=model.FLAT, seed=300,
                               beats=((0, first_height - 1, 1), (127, 127, 1920), (255, 255, 1920),
                                      (511, 511, 1920)))
    commands[-1] = FrameCommand(128, 128 + row_1_lines, pattern=model.FLAT, seed=300,
                                beats=((0, 127 + row_1_lines, 1), (127, 127, 32)))
    if next_width != 128:
        commands.append(WriteCommand(2, 20, ADDR_WIDTH, next_width))
    commands.append(FrameCommand(next_width, 2, pattern=model.FLAT, seed=300, beats=((0, 1, next_width // 4),)))
    return commands


def test_rows_that_start_while_a_narrow_row_may_wait_take_the_other_set():
    simulation = Simulation(waiting_row_commands(1, 128)).run()
    tce = simulation.model
    completed, _, start, _ = tce.completions[0]
    assert start > completed + model.SOLVER_START_DELAY
    # Row 1 of frame 2 and row 0 of frame 3 both start within the window, so neither takes the waiting set.
    assert tce.protect_end == completed + model.SUM_PROTECT - 1
    assert tce.row_protected and tce.sum_set == 1 - tce.protect_set


@pytest.mark.parametrize("first_height", [512, 640])
def test_wide_row_in_the_window_moves_columns_0_to_3_off_the_waiting_set(first_height):
    simulation = Simulation(waiting_row_commands(0, 7680, first_height)).run()
    tce = simulation.model
    assert tce.row_protected and tce.sum_set == 1 - tce.protect_set
    entries = tce.sum_entries(60)
    assert entries[4:] == list(range(4, 60))
    if first_height == 640:
        assert tce.protect_set == 0 and entries[:4] == [GRID_STRIDE + column for column in range(4)]
    else:
        assert tce.protect_set == 1 and entries[:4] == list(range(4))


@pytest.mark.parametrize("row_1_lines, protected", [(126, True), (127, False)])
def test_window_ends_128_cycles_after_the_completing_beat(row_1_lines, protected):
    # Frame 3 starts ROW_1_LINES + 1 cycles after the completing beat of row 0 of frame 2.
    simulation = Simulation(waiting_row_commands(row_1_lines, 128)).run()
    tce = simulation.model
    assert tce.row_protected == protected
    assert tce.sum_set == 1 - tce.protect_set if protected else tce.sum_set == tce.protect_set


# TEMPERATURE CLAMP RUN

def test_temperature_clamp_run_reaches_each_range_of_the_sum():
    import gen_cases
    run = gen_cases.run_temperature_clamp()
    commands = run.commands
    simulation = Simulation(commands).run()
    words = {}
    for index, command in enumerate(commands):
        if isinstance(command, ReadCommand):
            block = (command.address - model.STATE_BASE) // 8
            words[command.frame, block, command.address & 4] = simulation.outcomes[index].data

    # frame 1 reads the results of frame 0 and frame 2 those of frame 1
    ambients = {1: gen_cases.CLAMP_AMBIENT, 2: gen_cases.CLAMP_AMBIENT - 2}
    target = GRID_STRIDE * 2 + 1
    for frame, expected in ((1, 0xFFFF), (2, 0x10000)):
        high, low = words[frame, target, 4], words[frame, target, 0]
        poles = (high & 0xFFFF) + (low >> 16) + (low & 0xFFFF)
        assert ambients[frame] + poles == expected
        assert high >> 16 == 0xFFFF

    # with equal coefficients the three poles of a block are equal
    for frame in (1, 2):
        sums = {ambients[frame] + 3 * (word & 0xFFFF) for (read_frame, _, half), word in words.items()
                if read_frame == frame and half == 4}
        assert {value >> 16 for value in sums} == {0, 1, 2, 3}
        assert any(value < 0xFFFF for value in sums)
