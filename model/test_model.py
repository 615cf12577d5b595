"""Tests of the RSMP reference model."""

import sys
from fractions import Fraction
from pathlib import Path

import numpy as np
import pytest

sys.path.insert(0, str(Path(__file__).resolve().parent))

import positions  # noqa: E402
import rsmp_model as model  # noqa: E402
from rsmp_model import EMPTY, FIRST, LAST, ONE, SEGEND, START  # noqa: E402


def luma(values):
    return [model.pack_sample((value, 0, 0, 0)) for value in values]


def video(data):
    return [(index == 0, index == len(data) - 1, value) for index, value in enumerate(data)]


def run_pass1(data, words):
    """One run through a lane, as (outputs, failed)."""
    (result,) = model.pass1_lane(video(data), words)
    return result


def lumas(outputs):
    return [model.unpack_sample(value)[0] for value in outputs]


# Reciprocal

def test_reciprocal_fixed_points():
    assert model.reciprocal(1) == (1 << 17, 23)
    assert model.reciprocal(4096) == (1 << 17, 11)
    assert model.reciprocal(3) == (87381, 22)
    assert model.reciprocal((1 << 24) - 1) == (65536, 0)
    assert model.reciprocal(1 << 23) == (1 << 17, 0)


def test_reciprocal_is_exact_division_rounded_down():
    rng = np.random.default_rng(1)
    edges = [1, 2, 3, 4095, 4096, 4097, (1 << 23) - 1, 1 << 23, (1 << 23) + 1,
             (1 << 24) - 2, (1 << 24) - 1, 4095 * ONE]
    widths = edges + [int(value) for value in rng.integers(1, 1 << 24, 20000)]
    for width in widths:
        recip, shift = model.reciprocal(width)
        mantissa = width * (1 << shift)
        assert (1 << 23) <= mantissa < (1 << 24)
        assert recip == int(Fraction(1 << 40, mantissa))
        assert recip * mantissa <= (1 << 40) < (recip + 1) * mantissa


# Output arithmetic

def test_bound_against_exact_average():
    rng = np.random.default_rng(2)
    pool = rng.integers(0, 4096, size=(1 << 20, 4), dtype=np.int64)
    largest = 4095 * ONE
    log_widths = rng.uniform(0.0, np.log(largest), 100000)
    widths = np.clip(np.exp(log_widths).astype(np.int64), 1, largest)
    widths[:2] = (1, largest)
    for width in widths:
        width = int(width)
        left = int(rng.integers(0, ONE))
        right = left + width
        count = (right - 1) // ONE + 1
        offset = int(rng.integers(0, len(pool) - count))
        samples = pool[offset:offset + count]
        sums = model.interval_sums(samples, left, right)
        values = model.unpack_sample(model.output_value(samples, left, right))
        for total, value in zip(sums, values):
            # a - 0.563 < y <= a + 0.5 with a = total / width
            assert 1000 * total - 563 * width < 1000 * value * width
            assert 2 * value * width <= 2 * total + width


def test_sums_are_exact():
    rng = np.random.default_rng(3)
    for _ in range(200):
        count = int(rng.integers(1, 40))
        samples = rng.integers(0, 4096, size=(count, 4), dtype=np.int64)
        left = int(rng.integers(0, count * ONE - 1))
        right = int(rng.integers(left + 1, count * ONE + 1))
        expected = [0, 0, 0, 0]
        for index in range(count):
            cover = min(right, (index + 1) * ONE) - max(left, index * ONE)
            if cover > 0:
                for component in range(4):
                    expected[component] += int(samples[index, component]) * cover
        assert model.interval_sums(samples, left, right) == expected


def test_specification_examples():
    samples = model.samples_array(luma([1000, 4000, 4001, 3047]))
    left, right = 1, 3 * ONE + 1
    (total, *_) = model.interval_sums(samples, left, right)
    assert total == 36870143
    assert lumas([model.output_value(samples, left, right)]) == [3000]

    # Here 2^40 / M is 87381.33, so only a reciprocal rounded up reaches 3001.
    width = right - left
    shift = 24 - width.bit_length()
    recip = model.reciprocal(width)[0]
    assert (recip, shift) == (87381, 10)
    rounded_up = recip + 1
    window = (total << shift) >> 12
    assert window == 9217535
    assert (window * rounded_up + (1 << 27)) >> 28 == 3001


def test_identity_at_one_to_one():
    rng = np.random.default_rng(4)
    data = [int(value) for value in rng.integers(0, 1 << 48, 32)]
    words = [(index + 1) * ONE for index in range(32)]
    words[0] |= START
    words[-1] |= LAST
    outputs, failed = run_pass1(data, words)
    assert not failed
    assert outputs == data


def test_magnify_one_to_three_from_half():
    edges = positions.uniform_edges(6, Fraction(1, 3), Fraction(1, 2))
    assert edges == [2048, 3413, 4779, 6144, 7509, 8875, 10240]
    data = [model.pack_sample(components) for components in
            [(100, 4000, 0, 4095), (400, 2000, 0, 4095), (1000, 0, 0, 4095)]]
    words = [2048 | FIRST, 3413, 4779, 6144, 7509, 8875, 10240 | LAST]
    outputs, failed = run_pass1(data, words)
    assert not failed
    assert [model.unpack_sample(value) for value in outputs] == [
        [100, 4000, 0, 4095],
        [250, 3000, 0, 4095],
        [400, 2000, 0, 4095],
        [400, 2000, 0, 4095],
        [700, 1000, 0, 4095],
        [1000, 0, 0, 4095],
    ]


def test_compress_two_to_one_from_half():
    words = [2048 | FIRST, 10240, 18432 | LAST]
    outputs, failed = run_pass1(luma([0, 800, 1600, 2400, 4000]), words)
    assert not failed
    assert lumas(outputs) == [800, 2600]


# Edge ownership

def test_integer_edges_pass1():
    data = luma([10, 20, 30])
    assert run_pass1(data, [ONE | START, 2 * ONE, 3 * ONE | LAST]) == (luma([10, 20, 30]), False)
    assert run_pass1(data, [ONE | FIRST, 2 * ONE, 3 * ONE | LAST]) == (luma([20, 30]), False)
    assert run_pass1(luma([10, 20]), [2 * ONE | START | LAST]) == (luma([15]), False)
    assert run_pass1(luma([10, 20]), [(2 * ONE + 1) | START | LAST]) == ([0], True)


def test_integer_edges_pass2_segments():
    segments = positions.pass2_segments([32 * ONE, 64 * ONE], 3)
    assert segments == [[], [[32 * ONE, FIRST], [64 * ONE, LAST]], []]
    segments = positions.pass2_segments([0, 32 * ONE, 33 * ONE], 2)
    assert segments == [[[32 * ONE, START]], [[33 * ONE, LAST]]]


def test_start_and_first_words():
    edges = positions.uniform_edges(40, 1, 0)
    source = np.arange(2 * 40, dtype=np.int64).reshape(2, 40)
    runs = positions.pass1_runs(source, [edges, edges], 40, 2, 4)
    assert [run.words[0] for run in runs] == [[ONE, START], [ONE, START], [ONE, START], [ONE, START]]
    assert runs[2].words[-1] == [8 * ONE, LAST]

    edges = positions.uniform_edges(40, 1, Fraction(1, 2))
    source = np.arange(41, dtype=np.int64).reshape(1, 41)
    runs = positions.pass1_runs(source, [edges], 40, 1, 4)
    assert runs[1].words[0] == [ONE // 2, FIRST]
    assert runs[1].samples == list(range(32, 41))


# Errors

def test_edge_that_does_not_rise():
    data = luma([100, 200, 300, 400])
    words = [ONE // 2 | FIRST, 3 * ONE // 2, 3 * ONE // 2, 7 * ONE // 2 | LAST]
    next_run = [ONE | START | LAST]
    results = model.pass1_lane(video(data) + [(False, True, luma([55])[0])], words + next_run)
    assert results == [(luma([150]) + [0], True), (luma([55]), False)]


def test_tlast_before_last_edge():
    words = [ONE | START, 2 * ONE, 3 * ONE | LAST]
    assert run_pass1(luma([7, 9]), words) == (luma([7, 9]) + [0], True)


def test_right_edge_in_sample_4095():
    data = luma([4095] * 4096)
    for last in (0xFFF800, 0xFFF001, 0xFFFFFF, 0xFFF000):
        words = [1024 * ONE | START, 2048 * ONE, 3072 * ONE, last | LAST]
        assert run_pass1(data, words) == (luma([4095] * 4), False)

    data = luma([1234] * 4096)
    words = [ONE | START, 4095 * ONE + ONE // 2 | LAST]
    assert run_pass1(data, words) == (luma([1234] * 2), False)


def test_tile_buffer_drops_extra_and_masks_short_runs():
    long_run = (list(range(1, 34)), False)
    short_run = (list(range(1, 6)), False)
    lane_runs = [[long_run], [short_run], [short_run], [short_run]]
    tiles, errors = model.pass1_tiles(lane_runs, 32, 4, 4)
    ((place, tile),) = tiles
    assert place == (0, 0)
    assert errors == {0}
    assert list(tile[0]) == list(range(1, 33))
    assert list(tile[1]) == list(range(1, 6)) + [0] * 27
    assert not any(tile[4:].flatten())


def test_tile_buffer_masks_columns_beyond_width():
    run = (list(range(1, 33)), False)
    tiles, errors = model.pass1_tiles([[run] * 16 for _ in range(4)], 40, 32, 4)
    assert errors == {0, 1, 2, 3}
    tile = dict(tiles)[(0, 1)]
    assert list(tile[3]) == list(range(1, 9)) + [0] * 24


def frame_of_rows(values_by_tile_row, width, tile_rows):
    """Tiles of a frame whose rows hold one value per tile row."""
    tiles = []
    for tile_row in range(tile_rows):
        for tile_column in range(-(-width // 32)):
            tile = np.zeros((32, 32), dtype=object)
            tile[:, :] = values_by_tile_row[tile_row]
            tiles.append(((tile_row, tile_column), tile))
    return tiles


def pass2(tiles, column_edges, width, height, enabled=4, lanes=4, fault=None):
    tile_rows = -(-height // 32)
    segments = [positions.pass2_segments(edges, tile_rows) for edges in column_edges]
    if fault:
        fault(segments)
    words = positions.pass2_streams(segments, width, height, enabled, lanes)
    reads = model.read_words(tiles, width, height, enabled, lanes)
    return model.pass2_frame(reads, words, width, height, enabled, lanes)


def test_pass2_edge_outside_segment():
    tiles = frame_of_rows(luma([300, 600]), 4, 2)
    columns = [positions.uniform_edges(16, 4, 0) for _ in range(4)]

    def fault(segments):
        segments[1][0][2][0] = 40 * ONE

    video_out, errors = pass2(tiles, columns, 4, 64, fault=fault)
    assert errors == {1}
    assert video_out[1] == [(True, False, luma([300])[0]), (False, False, luma([300])[0]),
                            (False, True, 0)]
    assert len(video_out[0]) == 16
    assert video_out[0][-1][1]


def test_pass2_column_open_after_last_tile_row():
    tiles = frame_of_rows(luma([300, 600]), 4, 2)
    columns = [positions.uniform_edges(2, 30, 0) for _ in range(4)]

    def fault(segments):
        segments[2][1][-1][1] &= ~LAST

    video_out, errors = pass2(tiles, columns, 4, 64, fault=fault)
    assert errors == {2}
    assert [entry[1] for entry in video_out[2]] == [False, False, True]
    assert video_out[2][2][2] == 0
    assert [entry[1] for entry in video_out[3]] == [False, True]


def test_pass2_start_after_failed_column():
    tiles = frame_of_rows(luma([300, 600, 900]), 4, 3)
    columns = [positions.uniform_edges(24, 4, 0) for _ in range(4)]

    def fault(segments):
        segments[1] = [[[ONE // 2, FIRST], [4 * ONE, 0]], [[80 * ONE, 0], [50 * ONE, 0]],
                       [[70 * ONE, START], [80 * ONE, 0], [96 * ONE, LAST]]]

    video_out, errors = pass2(tiles, columns, 4, 96, fault=fault)
    assert errors == {1}
    assert [entry[1:] for entry in video_out[1]] == [
        (False, luma([300])[0]), (True, 0), (False, 0), (False, luma([900])[0]),
        (True, luma([900])[0])]

    # A START that opens a column's first run keeps its first output.
    video_out, errors = pass2(tiles, columns, 4, 96)
    assert not errors
    assert video_out[1][0][2] == luma([300])[0]


# Pass 2 order and spans

def test_output_spanning_three_tiles():
    tiles = frame_of_rows(luma([300, 600, 900]), 1, 3)
    video_out, errors = pass2(tiles, [[20 * ONE, 70 * ONE]], 1, 96)
    assert not errors
    assert video_out[0] == [(True, True, luma([564])[0])]


def test_pass2_interleaves_columns_by_segment():
    tiles = frame_of_rows(luma([100, 500]), 5, 2)
    columns = [[0, 16 * ONE, 48 * ONE], [0, 64 * ONE], [0, 64 * ONE], [0, 64 * ONE],
               [0, 8 * ONE, 40 * ONE]]
    video_out, _ = pass2(tiles, columns, 5, 64)
    assert [(tuser, tlast, model.unpack_sample(data)[0]) for tuser, tlast, data in video_out[0]] == [
        (True, False, 100), (False, False, 100), (False, True, 300), (False, True, 200)]


def test_column_groups_and_read_order():
    assert model.group_columns(1, 1, 2, 4, 64, 0) == list(range(17, 32, 2))
    assert model.group_columns(0, 2, 1, 3, 32, 0) == list(range(22, 32))
    assert model.group_columns(2, 0, 3, 3, 64, 1) == list(range(34, 64, 3))
    assert model.read_order(64, 64, 2, 4) == [
        (0, 0, 0), (1, 0, 0), (0, 0, 1), (1, 0, 1),
        (0, 1, 0), (1, 1, 0), (0, 1, 1), (1, 1, 1)]


@pytest.mark.parametrize("lanes", [2, 3, 4])
def test_pass2_single_lane_matches_all_lanes(lanes):
    rng = np.random.default_rng(5)
    tiles = []
    for tile_row in range(2):
        tile = np.zeros((32, 32), dtype=object)
        for row in range(32):
            for x in range(32):
                tile[row, x] = int(rng.integers(0, 1 << 48))
        tiles.append(((tile_row, 0), tile))
    columns = [positions.uniform_edges(50, Fraction(5, 4), Fraction(1, 3)) for _ in range(32)]
    every, _ = pass2(tiles, columns, 32, 64, enabled=lanes, lanes=lanes)
    one, _ = pass2(tiles, columns, 32, 64, enabled=1, lanes=lanes)
    by_column = sorted(entry[2] for lane in every for entry in lane)
    assert sorted(entry[2] for entry in one[0]) == by_column
    assert one[1:] == [[]] * (lanes - 1)


# Transpose

def test_transpose_of_one_tile():
    tile = np.zeros((32, 32), dtype=object)
    for row in range(32):
        for x in range(32):
            tile[row, x] = model.pack_sample((row, x, row + x, 7))
    words = model.tile_to_words(3, 5, tile)
    assert len(words) == 256
    assert [index for index, word in enumerate(words) if word[0]] == [255]

    last, address, data = words[42]
    assert address == (3 << 15) | (5 << 8) | 42
    parts = [(data >> (48 * part)) & ((1 << 48) - 1) for part in range(4)]
    assert [model.unpack_sample(part) for part in parts] == [
        [8, 5, 13, 7], [9, 5, 14, 7], [10, 5, 15, 7], [11, 5, 16, 7]]
    assert (model.words_to_tile(words) == tile).all()


def test_bypass_copies_video():
    entries = [[(True, False, 5), (False, True, 6)], [(True, True, 7)]]
    assert model.bypass(entries) == entries


# Cases

@pytest.mark.parametrize("name, lanes", [("magnify", 2), ("magnify", 4), ("extreme", 3)])
def test_generated_case_is_deterministic(name, lanes):
    import gen_cases
    first = gen_cases.build(name, lanes)[1]
    second = gen_cases.build(name, lanes)[1]
    assert first.video_out == second.video_out
    assert first.writes == second.writes


def test_lane_enable_cases():
    import gen_cases
    assert [gen_cases.wide_enable(lanes) for lanes in (2, 3, 4)] == [0x3, 0x7, 0x3]
    assert gen_cases.case_names() == ["workload", "magnify", "extreme", "tall", "errors",
                                      "lanes_en3", "lanes_en1", "bypass", "faults", "wide",
                                      "reciprocal", "edges", "sync", "narrow", "sizes",
                                      "sizes_en1", "groups", "order", "recovery", "groups_narrow",
                                      "zoom", "rest", "order_last", "order_one", "order_mid",
                                      "order_en1", "ahead", "order_row", "few_rows", "zoom_behind",
                                      "order_cut", "order_next", "order_group", "order_twice",
                                      "order_short", "zoom_pass2", "zoom_groups", "lanes_en7"]


@pytest.mark.parametrize("lanes", [2, 3, 4])
def test_fault_cases_reach_every_lane(lanes):
    import gen_cases
    every = set(range(lanes))
    _, errors = gen_cases.build("errors", lanes)
    assert errors.pass1_errors == every
    assert errors.pass2_errors == {9 % lanes, 14 % lanes}
    _, faults = gen_cases.build("faults", lanes)
    assert faults.pass1_errors == every
    assert faults.pass2_errors == every


def test_pass1_frame_store_words_do_not_depend_on_lanes():
    import gen_cases
    writes = [gen_cases.build("errors", lanes)[1].writes for lanes in (2, 3, 4)]
    assert writes[0] == writes[1] == writes[2]


@pytest.mark.parametrize("lanes", [2, 4])
def test_reciprocal_case_sweeps_every_width_on_every_lane(lanes):
    import gen_cases
    frame = gen_cases.case_reciprocal(lanes).frames[0]
    for lane in range(lanes):
        widths = set()
        for column in range(lane, model.TILE, lanes):
            edges = frame.column_edges[column]
            widths |= {right - left for left, right in zip(edges, edges[1:])}
        assert widths == set(range(2048, 4096))


def test_reciprocal_case_outputs_move_with_their_reciprocal():
    import gen_cases
    frame = gen_cases.case_reciprocal(2).frames[0]
    moved = 0
    total = 0
    for column, edges in enumerate(frame.column_edges):
        samples = model.samples_array([int(value) for value in frame.source[:, column]])
        for left, right in zip(edges, edges[1:]):
            sums = np.array(model.interval_sums(samples, left, right), dtype=np.int64)
            exact = gen_cases.scaled_outputs(sums, right - left, 0)
            higher = gen_cases.scaled_outputs(sums, right - left, 1)
            moved += bool((exact != higher).any())
            total += 1
    assert moved > 0.7 * total


def test_wide_case_reaches_tile_column_32():
    import gen_cases
    _, result = gen_cases.build("wide", 2)
    columns = {(address >> 8) & 0x7F for _, address, _ in result.writes}
    assert columns == set(range(33))


@pytest.mark.parametrize("lanes", [2, 3, 4])
def test_edge_case_outputs_are_full_scale(lanes):
    import gen_cases
    case, result = gen_cases.build("edges", lanes)
    assert not result.pass1_errors and not result.pass2_errors
    for _, address, data in result.writes:
        word = address & 0xFF
        inside = word >> 3 < 4 and word & 7 == 0
        assert data == ((1 << 192) - 1 if inside else 0)
    assert all(data == (1 << 48) - 1 for lane in result.video_out for _, _, data in lane)


def test_sizes_change_per_frame():
    import gen_cases
    case, result = gen_cases.build("sizes_en1", 2)
    files = gen_cases.case_files(case, result)
    assert files["sizes.hex"].split() == ["00000003", "0015002d", "001a000b", "000b002b"]
    assert len(result.reads) == 256 * 2 * (2 + 1 + 2)
    assert "sizes.hex" not in gen_cases.case_files(*gen_cases.build("order", 2))


@pytest.mark.parametrize("lanes", [2, 3, 4])
def test_narrow_lanes_have_words_after_their_eof(lanes):
    import gen_cases
    _, result = gen_cases.build("narrow", lanes)
    for stream in result.pass2_words[1:]:
        if not stream:
            continue
        frame_end = [index for index, word in enumerate(stream) if word & model.EOF]
        assert stream[frame_end[0] + 1] & EMPTY


@pytest.mark.parametrize("lanes", [2, 4])
def test_recovery_case_restarts_every_column(lanes):
    import gen_cases
    _, result = gen_cases.build("recovery", lanes)
    assert result.pass2_errors == set(range(lanes))
    for lane, outputs in enumerate(result.video_out):
        columns = len(range(lane, 19, lanes))
        assert sum(1 for _, _, data in outputs if data == 0) == 2 * columns
        assert sum(1 for _, last, _ in outputs if last) == 2 * columns
