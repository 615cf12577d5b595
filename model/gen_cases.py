#!/usr/bin/env python3
"""Write the testbench cases under tests/cases for two, three and four lanes."""

import argparse
import shutil
import sys
import textwrap
from fractions import Fraction
from pathlib import Path

import numpy as np

import positions
import rsmp_model as model
from rsmp_model import EDGE_MASK, LAST, ONE, TILE

CASES_DIR = Path(__file__).resolve().parent.parent / "tests" / "cases"
COMMAND = "python3 model/gen_cases.py"
LANE_COUNTS = (2, 3, 4)
DEFAULT_SIZE = 0x0870_0F00
PASS2_RUNS = 1
PASS1_RUNS = 2


# Sources

def random_source(rng, height, width):
    components = rng.integers(0, 4096, size=(height, width, 4), dtype=np.int64)
    return (components[..., 0] | (components[..., 1] << 12)
            | (components[..., 2] << 24) | (components[..., 3] << 36))


def ramp_source(height, width):
    rows, columns = np.mgrid[0:height, 0:width].astype(np.int64)
    luma = (columns * 29 + rows * 7) % 4096
    blue = (columns * 3 + rows * 41 + 1000) % 4096
    red = (4095 - columns * 11 - rows * 5) % 4096
    key = np.where((rows + columns) % 16 < 8, 4095, 256)
    return luma | (blue << 12) | (red << 24) | (key << 36)


def source_width(row_edges):
    return max(positions.samples_needed(edges) for edges in row_edges)


def random_samples(rng, count):
    return [int(value) for value in random_source(rng, 1, count)[0]]


# Frames

class Frame:
    def __init__(self, source, row_edges, column_edges, pass1_fault=None, pass2_fault=None):
        self.source = source
        self.row_edges = row_edges
        self.column_edges = column_edges
        self.pass1_fault = pass1_fault
        self.pass2_fault = pass2_fault
        self.width = len(row_edges[0]) - 1 if row_edges else 0
        self.height = len(row_edges)


def uniform_frame(rng, width, height, horizontal, vertical, outputs_high, pattern="random"):
    """A frame with one mapping for every row and one for every column."""
    row = positions.uniform_edges(width, *horizontal)
    column = positions.uniform_edges(outputs_high, *vertical)
    row_edges = [row] * height
    source_columns = positions.samples_needed(row)
    if pattern == "ramp":
        source = ramp_source(height, source_columns)
    else:
        source = random_source(rng, height, source_columns)
    return Frame(source, row_edges, [column] * width)


# Cases

class Case:
    def __init__(self, name, summary, lanes, enabled, width, height, frames,
                 flags=PASS1_RUNS | PASS2_RUNS):
        self.name = name
        self.summary = summary
        self.lanes = lanes
        self.enabled = enabled
        self.width = width
        self.height = height
        self.frames = frames
        self.flags = flags


def all_lanes(lanes):
    return (1 << lanes) - 1


def wide_enable(lanes):
    """Widest LANE_EN below every lane that the lane count accepts, else every lane."""
    for count in range(lanes - 1, 1, -1):
        if lanes % count == 0:
            return (1 << count) - 1
    return all_lanes(lanes)


def case_workload(lanes):
    rng = np.random.default_rng(101)
    width, height = 128, 256
    half = Fraction(1, 2)
    frame_a = uniform_frame(rng, width, height, (1, half), (1, half), height - 1)
    phases = rng.integers(1, ONE, size=height)
    frame_a.row_edges = [positions.uniform_edges(width, 1, Fraction(int(phase), ONE)) for phase in phases]
    frame_a.source = random_source(rng, height, source_width(frame_a.row_edges))
    frame_b = uniform_frame(rng, width, height, (1, 0), (12, 0), height // 12)
    summary = (
        "Sustained workload for throughput and power activity on a 128 x 256 "
        "intermediate frame (4 x 8 tiles). Frame A is 1:1 horizontally with a "
        "random phase on each row, so each pass-1 run opens with a FIRST word "
        "and sends 33 samples and 33 position words for 32 outputs, as in a "
        "pan. Vertically it is 1:1 with a half-sample phase (255 output rows). "
        "Frame B is 1:1 with aligned edges horizontally (START runs, 32 samples "
        "a run) and squeezes 12:1 vertically (21 output rows).")
    return Case("workload", summary, lanes, all_lanes(lanes), width, height, [frame_a, frame_b])


def case_magnify(lanes):
    rng = np.random.default_rng(102)
    width, height = 64, 64
    third = Fraction(1, 3)
    half = Fraction(1, 2)
    frame_a = uniform_frame(rng, width, height, (third, half), (2, half), 31)
    frame_b = uniform_frame(rng, width, height, (2, half), (third, half), 190, "ramp")
    summary = (
        "Magnification and compression on a 64 x 64 intermediate frame. Frame A "
        "magnifies 1:3 from phase 0.5 horizontally and compresses 2:1 from phase "
        "0.5 vertically (31 output rows). Frame B swaps the two (190 output rows) "
        "on a ramp pattern, so pass 2 emits and holds on most cycles.")
    return Case("magnify", summary, lanes, all_lanes(lanes), width, height, [frame_a, frame_b])


def case_extreme(lanes):
    rng = np.random.default_rng(103)
    width, height = 33, 96
    heavy = Fraction(159, 10)
    light = Fraction(137, 100)

    row_edges = []
    for row in range(height):
        if row < TILE:
            edges = positions.uniform_edges(width, heavy, Fraction(3, 10))
        else:
            edges = positions.uniform_edges(width, light, Fraction(7, 10))
        row_edges.append(edges)

    # One output of width 4095 over exactly 4095 samples: the second tile
    # column holds one output a row, so this run has one START word.
    wide = positions.uniform_edges(TILE, heavy, Fraction(1, 5))
    wide.append(wide[-1] + 4095 * ONE)
    row_edges[5] = wide

    tiny = list(row_edges[10])
    tiny[8] = tiny[7] + 1
    row_edges[10] = tiny

    boundary = list(row_edges[41])
    boundary[5] = ((boundary[4] >> 12) + 1) << 12
    row_edges[41] = boundary

    sliver = list(row_edges[42])
    sliver[6] = (sliver[6] >> 12) << 12
    sliver[5] = sliver[6] - 1
    row_edges[42] = sliver

    column_edges = []
    for column in range(width):
        if column % 2:
            edges = positions.uniform_edges(6, heavy, Fraction(1, 10))
        else:
            edges = positions.uniform_edges(69, light, Fraction(1, 5))
        column_edges.append(edges)
    column_edges[3] = [ONE // 4, 20 * ONE, 70 * ONE + ONE // 2, 90 * ONE, 96 * ONE]
    column_edges[5] = [0, 96 * ONE]
    tiny_column = list(column_edges[7])
    tiny_column[3] = tiny_column[2] + 1
    column_edges[7] = tiny_column
    column_edges[9] = [ONE // 2, 32 * ONE - 1, 32 * ONE, 40 * ONE, 64 * ONE,
                       64 * ONE + 1, 80 * ONE, 96 * ONE]

    source = random_source(rng, height, source_width(row_edges))
    frame = Frame(source, row_edges, column_edges)
    summary = (
        "Extreme widths on a 33 x 96 intermediate frame. Tile row 0 compresses "
        "15.9:1 and the rest 1.37:1, so nearly every cycle carries a remainder. "
        "Row 5 ends with one output of width 4095 over a 4095-sample run, rows 10 "
        "and 42 hold outputs of width 1/4096, row 41 an integer edge. In pass 2 "
        "odd columns compress 15.9:1 and even ones 1.37:1, column 3 has an output "
        "over rows 20 to 70.5 (three tiles), column 5 one output over all 96 rows, "
        "columns 7 and 9 outputs of width 1/4096, column 9 one just above a tile "
        "boundary. Column 32 is alone in its tile column, on lane 0, so the other "
        "lanes end their pass-2 frame in tile column 0.")
    return Case("extreme", summary, lanes, all_lanes(lanes), width, height, [frame])


def case_tall(lanes):
    rng = np.random.default_rng(104)
    width, height = 32, 2160
    frame = uniform_frame(rng, width, height, (1, 0), (Fraction(16, 9), 0), 1215)
    summary = (
        "A 32 x 2160 intermediate frame: one tile column of 68 tile rows. Pass 1 "
        "is 1:1 with aligned edges, pass 2 compresses 2160 rows to 1215 (16:9).")
    return Case("tall", summary, lanes, all_lanes(lanes), width, height, [frame])


def find_run(runs, row, tile_column):
    for run in runs:
        if run.row == row and run.tile_column == tile_column:
            return run
    raise KeyError((row, tile_column))


def case_errors(lanes):
    rng = np.random.default_rng(105)
    width, height = 64, 64
    frame = uniform_frame(rng, width, height, (Fraction(3, 2), Fraction(1, 4)),
                          (Fraction(5, 4), Fraction(1, 2)), 50)
    fault_rng = np.random.default_rng(205)

    def pass1_fault(runs):
        # Row 4: right edge 10 equals edge 9.
        run = find_run(runs, 4, 0)
        run.words[11][0] = run.words[10][0]

        # Row 5: tlast on sample 19, edges go on to about 48.
        run = find_run(runs, 5, 0)
        run.samples = run.samples[:20]

        # Row 6: an edge below the one before.
        run = find_run(runs, 6, 1)
        run.words[8][0] = run.words[7][0] - ONE // 3

        # Row 7: a 33rd output, dropped at the tile buffer.
        run = find_run(runs, 7, 0)
        run.words[-1][1] &= ~LAST
        run.words.append([run.words[-1][0] + ONE, LAST])
        run.samples = run.samples + random_samples(fault_rng, 1)

    def pass2_fault(segments):
        # Column 9: an edge of tile row 1 in the tile row 0 segment.
        segments[9][0][5][0] = 40 * ONE

        # Column 14: no LAST, still open after the last tile row.
        last_segment = [segment for segment in segments[14] if segment][-1]
        last_segment[-1][1] &= ~LAST

    frame.pass1_fault = pass1_fault
    frame.pass2_fault = pass2_fault
    summary = (
        "Run errors on a 64 x 64 intermediate frame at 1.5:1 and 1.25:1. Pass 1: "
        "row 4 has a right edge equal to the one before, row 5 ends its samples "
        "at 20 while its edges go on, row 6 in tile column 1 has an edge below "
        "the one before, and row 7 has 33 outputs. Row r runs on lane r mod "
        "LANES, so every lane gets a pass-1 run error. Each failing run ends with "
        "one zero output and leaves zeros in the rest of its row, and the 33rd "
        "output is dropped. Pass 2: column 9 gets an edge at 40.0 as the sixth "
        "word of its tile row 0 segment, so it emits four outputs, a zero output "
        "with tlast and nothing more. Column 14 has no LAST and is closed by a "
        "zero output after its last segment. ERROR must show pass-2 run errors on "
        "the lanes of columns 9 and 14 (column x on lane x mod LANES). For the "
        "frame-store order "
        "error, which the testbench makes itself by changing one fs_rd address "
        "in a replay of fsrd.hex: ERROR bit 16 must be set, vout must keep the "
        "same number of entries with the same tuser and tlast, and values of "
        "outputs whose rows touch the broken tile are unspecified.")
    return Case("errors", summary, lanes, all_lanes(lanes), width, height, [frame])


def case_lanes_wide(lanes):
    enabled = wide_enable(lanes)
    rng = np.random.default_rng(106)
    frame = uniform_frame(rng, 64, 64, (Fraction(3, 4), Fraction(1, 10)),
                          (Fraction(6, 5), Fraction(3, 10)), 53)
    summary = (
        f"LANE_EN 0x{enabled:x} on a 64 x 64 intermediate frame, the widest "
        "setting below every lane that the build accepts, or every lane where "
        "there is none. With half the lanes of a four-lane build the frame store "
        "sends each tile column twice, once for each group of 16 columns, and "
        "the upper lanes stay idle. Horizontal 0.75:1 from phase 0.1, vertical "
        "1.2:1 from phase 0.3.")
    return Case(f"lanes_en{enabled:x}", summary, lanes, enabled, 64, 64, [frame])


def case_lanes_en1(lanes):
    rng = np.random.default_rng(107)
    frame = uniform_frame(rng, 48, 48, (Fraction(11, 10), 0),
                          (Fraction(9, 10), Fraction(1, 2)), 52)
    summary = (
        "LANE_EN 0x1 on a 48 x 48 intermediate frame, with partial tiles on the "
        "right and at the bottom. The one lane holds ceil(32 / LANES) columns of "
        "a tile column at a time, so the frame store sends each tile column "
        "LANES times. Horizontal 1.1:1 with aligned left edges, vertical 0.9:1 "
        "from phase 0.5.")
    return Case("lanes_en1", summary, lanes, 0x1, 48, 48, [frame])


def random_edges(rng, left, stop, narrow, wide):
    """A left edge and random widths from narrow to wide, up to stop (2^-12 units)."""
    edges = [left]
    while True:
        width = int(rng.integers(narrow, wide + 1))
        if edges[-1] + width > stop:
            return edges
        edges.append(edges[-1] + width)


def skip_samples(run, count, samples):
    """Move a pass-1 run's edges right by count samples sent ahead of them."""
    for word in run.words:
        word[0] += count * ONE
    if not run.words[0][1] & model.FIRST:
        run.words[0][1] &= ~model.START
        run.words.insert(0, [count * ONE, model.FIRST])
    run.samples = samples + run.samples


def case_faults(lanes):
    rng = np.random.default_rng(111)
    width, height = 64, 64
    span = height * ONE

    row_edges = []
    for _ in range(height):
        left = int(rng.integers(0, ONE))
        widths = rng.integers(ONE // 2, 2 * ONE, size=width)
        row_edges.append([left] + [left + int(total) for total in np.cumsum(widths)])

    column_edges = []
    for column in range(width):
        left = int(rng.integers(0, ONE))
        if column < 4:
            left = [5 * ONE + ONE // 4, 7 * ONE + ONE // 2, 12 * ONE, 20 * ONE + 3 * ONE // 4][column]
        if 4 <= column < 8:
            left = [30 * ONE + ONE // 2, 31 * ONE, 31 * ONE + 3 * ONE // 4, 31 * ONE + ONE // 4][column - 4]
            edges = [left] + random_edges(rng, 33 * ONE + column * 100, span, ONE // 4, 5 * ONE // 2)
        elif 8 <= column < 12:
            edges = random_edges(rng, 2 * ONE, span, ONE // 4, 5 * ONE // 2)
        elif column >= 32 and column % TILE % lanes == lanes - 1:
            edges = random_edges(rng, left, 32 * ONE, ONE // 4, 5 * ONE // 2)
            edges = edges[:-1] + random_edges(rng, edges[-1], span, ONE // 4, ONE // 3)
        else:
            edges = random_edges(rng, left, span, ONE // 4, 5 * ONE // 2)
        column_edges.append(edges)

    source = random_source(rng, height, source_width(row_edges))
    frame = Frame(source, row_edges, column_edges)
    fault_rng = np.random.default_rng(211)

    # Four neighbouring rows or columns of each kind cover every lane at
    # every lane count.
    def pass1_fault(runs):
        for offset in range(4):
            # Rows 4 to 7: samples ahead of the left edge, taken and dropped.
            skip_samples(find_run(runs, 4 + offset, 0), 2 + offset, random_samples(fault_rng, 2 + offset))

            # Rows 8 to 11: tlast comes before the left edge.
            run = find_run(runs, 8 + offset, 0)
            skip_samples(run, 3, random_samples(fault_rng, 3))
            run.samples = run.samples[:2]

            # Rows 12 to 15: an edge below the one before.
            run = find_run(runs, 12 + offset, 0)
            run.words[6][0] = run.words[5][0] - ONE // 3

    def pass2_fault(segments):
        for offset in range(4):
            # Columns 8 to 11: a FIRST word of tile row 1 in the tile row 0 segment.
            segments[8 + offset][0][0][0] = 40 * ONE + 1000 * offset

            # Columns 12 to 15: an edge below the one before, under 32.
            segments[12 + offset][0][4][0] = segments[12 + offset][0][3][0] - ONE // 5

            # Columns 16 to 19: an edge of tile row 1 in the tile row 0 segment.
            segments[16 + offset][0][5][0] = 40 * ONE

            # Columns 20 to 23: no LAST.
            last_segment = [segment for segment in segments[20 + offset] if segment][-1]
            last_segment[-1][1] &= ~LAST

    frame.pass1_fault = pass1_fault
    frame.pass2_fault = pass2_fault
    summary = (
        "Faults and odd left edges on every lane, on a 64 x 64 intermediate frame "
        "with random widths (1/2 to 2 samples in pass 1, 1/4 to 5/2 in pass 2). "
        "Pass 1: rows 4 to 7 send 2 to 5 samples ahead of the left edge, which are "
        "dropped, rows 8 to 11 end their samples before the left edge, and rows 12 "
        "to 15 have an edge below the one before (run errors on every lane). "
        "Pass 2: columns 0 to 3 open in mid-segment, columns 4 to 7 have a left "
        "edge alone in the tile row 0 segment, columns 8 to 11 get a FIRST word at "
        "40 or more in the tile row 0 segment, columns 12 to 15 an edge below the "
        "one before, columns 16 to 19 an edge at 40.0 in the tile row 0 segment, "
        "and columns 20 to 23 have no LAST (run errors on every lane). The last "
        "lane magnifies 1:3 in tile (1, 1), so it ends the frame well after the "
        "others. ERROR must show every lane's run error in both passes.")
    return Case("faults", summary, lanes, all_lanes(lanes), width, height, [frame])


def case_wide(lanes):
    rng = np.random.default_rng(112)
    width, height = 1040, 40
    frame = uniform_frame(rng, width, height, (Fraction(5, 4), Fraction(1, 3)),
                          (Fraction(3, 2), Fraction(1, 4)), 26)
    summary = (
        "A 1040 x 40 intermediate frame: 33 tile columns in two tile rows, so "
        "the frame-store addresses reach tile column 32, and the last tile "
        "column holds 16 columns in both tile rows. Pass 1 compresses 1.25:1 "
        "from phase 1/3, pass 2 makes 26 outputs a column at 1.5:1 from phase "
        "1/4.")
    return Case("wide", summary, lanes, all_lanes(lanes), width, height, [frame])


def reciprocal_edges(widths, stop):
    """START edges of the given widths, as many as fit below stop."""
    edges = [0]
    for width in widths:
        if edges[-1] + width > stop:
            break
        edges.append(edges[-1] + width)
    return edges


def scaled_outputs(totals, width, step):
    """Outputs for an array of sums, with the reciprocal moved by step units."""
    recip, shift = model.reciprocal(width)
    window = (totals << shift) >> 12
    return np.minimum(model.COMPONENT_MAX, (window * (recip + step) + (1 << 27)) >> 28)


def sensitive_column(rng, edges, rows):
    """Sample values of one column chosen so that each output moves with its reciprocal.

    Y and Cr are picked so that a reciprocal one too large changes the output,
    Cb and key so that one too small does. Where no value serves every output
    that closes in a sample, the first of them decides, and failing that the
    value is random.
    """
    values = np.zeros((rows, 4), dtype=np.int64)
    candidates = np.arange(4096, dtype=np.int64)
    closing = [[] for _ in range(rows)]
    for index in range(1, len(edges)):
        closing[-(-edges[index] // ONE) - 1].append(index)
    for row in range(rows):
        for component in range(4):
            step = 1 if component in (0, 2) else -1
            masks = []
            for index in closing[row]:
                left, right = edges[index - 1], edges[index]
                known = 0
                for earlier in range(left // ONE, row):
                    cover = min(right, (earlier + 1) * ONE) - max(left, earlier * ONE)
                    known += int(values[earlier, component]) * cover
                totals = known + candidates * (right - max(left, row * ONE))
                width = right - left
                masks.append(scaled_outputs(totals, width, 0) != scaled_outputs(totals, width, step))
            choices = np.arange(0)
            if masks:
                choices = np.flatnonzero(np.logical_and.reduce(masks))
                if choices.size == 0:
                    choices = np.flatnonzero(masks[0])
            if choices.size == 0:
                choices = candidates
            values[row, component] = int(rng.choice(choices))
    return values


def case_reciprocal(lanes):
    rng = np.random.default_rng(113)
    width, height = TILE, 200
    stop = height * ONE

    # Each lane sweeps every width from 1/2 to 1 sample, which at n = 12 is
    # every 12-bit mantissa, in a random order, over the columns it holds.
    column_edges = [None] * width
    for lane in range(lanes):
        sweep = []
        for column in range(lane, width, lanes):
            if len(sweep) < 512:
                sweep.extend(int(value) for value in rng.permutation(np.arange(2048, 4096)))
            edges = reciprocal_edges(sweep, stop)
            sweep = sweep[len(edges) - 1:]
            column_edges[column] = edges

    source = np.zeros((height, width), dtype=np.int64)
    for column, edges in enumerate(column_edges):
        values = sensitive_column(rng, edges, height)
        source[:, column] = (values[:, 0] | (values[:, 1] << 12) | (values[:, 2] << 24)
                             | (values[:, 3] << 36))

    row = positions.uniform_edges(width, 1, 0)
    frame = Frame(source, [row] * height, column_edges)
    summary = (
        "Exact reciprocals on a 32 x 200 intermediate frame. Pass 1 is 1:1 with "
        "aligned edges, so the intermediate frame is the source. In pass 2 each "
        "lane's columns sweep every output width from 2048 to 4095 (1/2 to 1 "
        "sample, every 12-bit mantissa of the divisor) in random order. The "
        "samples are chosen so that a reciprocal one unit too large changes Y "
        "or Cr of the output, and one unit too small changes Cb or key.")
    return Case("reciprocal", summary, lanes, all_lanes(lanes), width, height, [frame])


def case_edges(lanes):
    width, height = 4, 4
    lasts = [0xFFF800, 0xFFF001, 0xFFFFFF, 0xFFF000]
    row_edges = [[0, 1024 * ONE, 2048 * ONE, 3072 * ONE, last] for last in lasts]
    source = np.full((height, 4096), model.pack_sample((4095, 4095, 4095, 4095)), dtype=np.int64)
    column_edges = [positions.uniform_edges(height, 1, 0)] * width
    frame = Frame(source, row_edges, column_edges)
    summary = (
        "Right edges in the last sample of a 4096-sample run, on a 4 x 4 "
        "intermediate frame of samples that are 0xFFF in every component. Each "
        "pass-1 run has four outputs, the last closing at 4095.5, 4095 + 1/4096, "
        "4095.99976 and 4095.0 on rows 0 to 3, and every output must be "
        "ffffffffffff with no run error. Pass 2 is 1:1.")
    return Case("edges", summary, lanes, all_lanes(lanes), width, height, [frame])


def short_columns(rng, width, stop, narrow, wide):
    """Columns with a random left edge and random widths, ending at or above stop."""
    columns = []
    for _ in range(width):
        left = int(rng.integers(0, ONE))
        edges = random_edges(rng, left, stop, narrow, wide)
        columns.append(edges)
    return columns


def sized_frame(rng, width, height, stop, horizontal=(Fraction(4, 5), Fraction(1, 5))):
    row = positions.uniform_edges(width, *horizontal)
    row_edges = [row] * height
    source = random_source(rng, height, source_width(row_edges))
    return Frame(source, row_edges, short_columns(rng, width, stop * ONE, ONE // 2, 2 * ONE))


def case_sync(lanes):
    rng = np.random.default_rng(121)
    width, height = 40, 32
    frames = [sized_frame(rng, width, height, height, (Fraction(5, 4), Fraction(1, 3)))
              for _ in range(4)]

    def pass1_fault(runs):
        last = [run for run in runs if run.lane == 0][-1]
        last.samples = last.samples + random_samples(rng, 400)

    frames[0].pass1_fault = pass1_fault
    summary = (
        "Frame synchronisation across lanes: four frames of 40 x 32 (one tile "
        "row) at 1.25:1. In frame 0 lane 0's last run carries 400 samples after "
        "its LAST edge, which are taken and dropped, so the other lanes reach "
        "frame 1 well before lane 0. The testbench holds the lanes there and "
        "makes a mode change, a vclk reset or a switch out of bypass while the "
        "lanes straddle the frame boundary.")
    return Case("sync", summary, lanes, all_lanes(lanes), width, height, frames)


def case_narrow(lanes):
    rng = np.random.default_rng(122)
    width, height = 65, 76
    frames = [sized_frame(rng, width, height, TILE) for _ in range(3)]
    summary = (
        "Three frames of 65 x 76 in which every column's run ends in tile row 0 "
        "(LAST at 32.0 or above). The last tile column holds column 64 alone, "
        "on lane 0, so the other lanes have their EOF word in tile column 1, "
        "followed by EMPTY words for tile rows 1 and 2 and by the tiles of "
        "tile column 2, all of which belong to the frame.")
    return Case("narrow", summary, lanes, wide_enable(lanes), width, height, frames)


def case_sizes(lanes):
    rng = np.random.default_rng(123)
    frames = [sized_frame(rng, width, height, TILE) for width, height in ((32, 47), (32, 70), (9, 64))]
    summary = (
        "Sizes that change from frame to frame: 32 x 47, 32 x 70 and 9 x 64, "
        "with every column's run ending in tile row 0, so each lane's EOF word "
        "is followed by EMPTY words of the lower tile rows. The testbench "
        "writes each next size in both size registers while the frame before "
        "it is in its pass (sizes.hex).")
    return Case("sizes", summary, lanes, wide_enable(lanes), 32, 47, frames)


def case_sizes_en1(lanes):
    rng = np.random.default_rng(124)
    frames = [sized_frame(rng, width, height, height, (Fraction(9, 10), Fraction(1, 2)))
              for width, height in ((45, 21), (11, 26), (43, 11))]
    summary = (
        "LANE_EN 0x1 with sizes that change from frame to frame: 45 x 21, 11 x 26 "
        "and 43 x 11. The frame store sends each tile column once for each "
        "column group, also the groups that hold no column of a narrow tile "
        "column, after the lane's EOF word. The testbench writes each next size "
        "while the frame before it is in its pass (sizes.hex).")
    return Case("sizes_en1", summary, lanes, 0x1, 45, 21, frames)


def case_groups(lanes):
    rng = np.random.default_rng(125)
    frames = [sized_frame(rng, 49, 38, 38) for _ in range(3)]
    summary = (
        "Pass 2 alone with LANE_EN 0x1 on three frames of 49 x 38 (two tile "
        "columns, two tile rows), so the frame store sends each tile column once "
        "for each column group. The testbench resets vclk inside group 0 of "
        "frame 0. The frame store restarts with pos2_restart and sends from word "
        "0 of frame 1's tile (0, 0), the position source from frame 1, and "
        "frames 1 and 2 must come out exactly.")
    return Case("groups", summary, lanes, 0x1, 49, 38, frames, flags=PASS2_RUNS)


def case_groups_narrow(lanes):
    rng = np.random.default_rng(128)
    frames = [sized_frame(rng, 6, 8, 8) for _ in range(3)]
    summary = (
        "Pass 2 alone with LANE_EN 0x1 on three frames of 6 x 8, one tile "
        "column, so every column group's copy of the frame begins and ends on "
        "tile (0, 0). The testbench resets vclk inside group 0 of frame 0. A "
        "frame store that restarts with pos2_restart and sends from frame 1 "
        "gives frames 1 and 2 exactly. One that goes on with frame 0 sets the "
        "frame-store order error.")
    return Case("groups_narrow", summary, lanes, 0x1, 6, 8, frames, flags=PASS2_RUNS)


def case_zoom(lanes):
    rng = np.random.default_rng(129)
    small = max(2, lanes)
    frames = [sized_frame(rng, 143, 32, 32)]
    for _ in range(3):
        frames.append(uniform_frame(rng, 17, small, (Fraction(4, 5), Fraction(1, 5)),
                                    (Fraction(1, 2), Fraction(1, 4)), 2 * small - 1))
    summary = (
        "A zoom that shrinks the frame: frame 0 is 143 x 32 (five tile columns), "
        "frames 1 to 3 are 17 x 2 at two lanes, 17 x 3 at three and 17 x 4 at four, "
        "one run a lane. The testbench writes the "
        "small size early in frame 0, holds each lane two to four runs short of "
        "the end of frame 0 and resets vclk. The video source then goes on with "
        "the rest of frame 0, and every lane must begin frame 1 (sizes.hex).")
    return Case("zoom", summary, lanes, all_lanes(lanes), 143, 32, frames)


def case_rest(lanes):
    rng = np.random.default_rng(130)
    frames = [sized_frame(rng, 34, 23, 23)]
    summary = (
        "One frame of 34 x 23, played after bypass frames of 23 lines of 34 "
        "samples in which the video source rests between lines. The testbench "
        "writes CTRL = 0x1 in such a rest, and resampling must begin with this "
        "frame once the bypass frame under way has passed whole.")
    return Case("rest", summary, lanes, all_lanes(lanes), 34, 23, frames)


def case_order_last(lanes):
    rng = np.random.default_rng(131)
    frames = [sized_frame(rng, 50, 13, 13) for _ in range(4)]
    summary = (
        "Pass 2 alone on four frames of 50 x 13 (two tiles, the last one "
        "tile (0, 1)) for frame-store order errors in a frame's last tile, "
        "which the testbench makes itself: fs_rd_last on word 20, a wrong word "
        "index, or no fs_rd_last on word 255. The block drops the rest of the "
        "tile and begins the next frame at its first word.")
    return Case("order_last", summary, lanes, all_lanes(lanes), 50, 13, frames, flags=PASS2_RUNS)


def case_order_one(lanes):
    rng = np.random.default_rng(132)
    frames = [sized_frame(rng, 20, 13, 13) for _ in range(4)]
    summary = (
        "Pass 2 alone on four frames of 20 x 13, one tile each, for a "
        "frame-store order error in the frame's only tile, which the testbench "
        "makes itself.")
    return Case("order_one", summary, lanes, all_lanes(lanes), 20, 13, frames, flags=PASS2_RUNS)


def case_order_mid(lanes):
    rng = np.random.default_rng(133)
    frames = [sized_frame(rng, 36, 38, 38) for _ in range(4)]
    summary = (
        "Pass 2 alone with LANE_EN 0x1 on four frames of 36 x 38 (2 x 2 tiles, "
        "each tile column sent once for each column group). The testbench "
        "sends one word of frame 1, in group 0 of tile column 1, with the "
        "address of word 0 of tile (0, 0). The block must drop it like any "
        "other broken word, and not end the frame there.")
    return Case("order_mid", summary, lanes, 0x1, 36, 38, frames, flags=PASS2_RUNS)


def case_order(lanes):
    rng = np.random.default_rng(126)
    frames = [sized_frame(rng, 40, 44, 44, (Fraction(6, 5), Fraction(1, 4))) for _ in range(4)]
    summary = (
        "Four frames of 40 x 44 (2 x 2 tiles) for frame-store order errors, "
        "which the testbench makes itself by changing fs_rd addresses (word 0 "
        "of a frame's first tile, or a word inside one tile and word 0 of the "
        "next), by sending frame 1's last word twice, or by cutting frame 1 "
        "short inside a tile. Outputs that depend on a broken or skipped tile "
        "are unspecified, every other output is exact.")
    return Case("order", summary, lanes, all_lanes(lanes), 40, 44, frames)


def case_recovery(lanes):
    rng = np.random.default_rng(127)
    width, height = 19, 117
    frame = uniform_frame(rng, width, height, (Fraction(3, 2), Fraction(1, 4)), (1, 0), height)

    def rising(start, stop):
        edges = []
        edge = start
        while True:
            edge += int(rng.integers(ONE, 3 * ONE))
            if edge > stop:
                return edges
            edges.append(edge)

    def pass2_fault(segments):
        for column in range(width):
            left = int(rng.integers(1, ONE))
            first = [[left, model.FIRST]] + [[edge, 0] for edge in rising(left, 32 * ONE)]
            broken = [[edge, 0] for edge in rising(32 * ONE, 50 * ONE)] + [[80 * ONE, 0]]
            start = 64 * ONE + int(rng.integers(ONE, 3 * ONE))
            restart = [[start, model.START]] + [[edge, 0] for edge in rising(start, 96 * ONE)]
            tail = [[edge, 0] for edge in rising(96 * ONE, height * ONE - ONE)] + [[height * ONE, LAST]]
            segments[column] = [first, broken, restart, tail]

    frame.pass2_fault = pass2_fault
    summary = (
        "START after a failed pass-2 column, on a 19 x 117 intermediate frame. "
        "Every column opens with a FIRST word in tile row 0, fails in tile row 1 "
        "on an edge at 80.0, then gets a START in tile row 2 and rising edges "
        "up to 117.0, the last with LAST. The failure gives a zero output with "
        "tlast, the START a new run whose first output is zero and whose other "
        "outputs follow the arithmetic, with tlast on its LAST.")
    return Case("recovery", summary, lanes, all_lanes(lanes), width, height, [frame])


def case_order_en1(lanes):
    rng = np.random.default_rng(128)
    frames = [sized_frame(rng, 40, 44, 44, (Fraction(6, 5), Fraction(1, 4))) for _ in range(4)]
    summary = (
        "Pass 2 alone with LANE_EN 0x1 on four frames of 40 x 44 (2 x 2 tiles, "
        "each tile column sent once for each column group). The testbench resets "
        "vclk inside frame 0, and the frame store then sends from word 0 of "
        "frame 1's tile (0, 0) with one address bit of that word wrong, while "
        "the position source sends from frame 1. Outputs that depend on tile "
        "(0, 0) of frame 1 are unspecified, frames 2 and 3 are exact.")
    return Case("order_en1", summary, lanes, 0x1, 40, 44, frames, flags=PASS2_RUNS)


def case_ahead(lanes):
    rng = np.random.default_rng(129)
    width, height = TILE, TILE * lanes
    frames = [sized_frame(rng, width, height, height, (Fraction(5, 4), Fraction(1, 3)))
              for _ in range(4)]
    summary = (
        f"Frame synchronisation with one lane a frame ahead: four frames of {width} x "
        f"{height} (one tile column, one tile row for each lane) at 1.25:1. At "
        "three lanes lane 0 holds 11 rows of each tile row and lane 2 holds 10, "
        "so lane 0 has 33 runs in a frame. The testbench resets vclk once lane 0 "
        "has taken frame 1's vin_tuser sample while every other lane has two runs "
        "of frame 0 left, and the video source runs on. Every lane must begin "
        "frame 2.")
    return Case("ahead", summary, lanes, all_lanes(lanes), width, height, frames)


def case_order_row(lanes):
    rng = np.random.default_rng(130)
    frames = [sized_frame(rng, 64, 32, 32, (Fraction(6, 5), Fraction(1, 4))) for _ in range(4)]
    summary = (
        "Four frames of 64 x 32 (two tile columns, one tile row) for a frame-store "
        "order error that lasts to the end of the frame. The testbench changes the "
        "addresses of word 5 of frame 1's tile (0, 0) and of word 0 of its tile "
        "(0, 1), so no word 0 of a later tile comes before frame 2's first word. "
        "Every output of frame 1 is unspecified but for its count, tuser and "
        "tlast, and frames 0, 2 and 3 are exact.")
    return Case("order_row", summary, lanes, all_lanes(lanes), 64, 32, frames)


def case_few_rows(lanes):
    rng = np.random.default_rng(134)
    width, height = {2: (64, 3), 3: (30, 4), 4: (29, 7)}[lanes]
    frames = [sized_frame(rng, width, height, height, (Fraction(5, 4), Fraction(1, 3)))
              for _ in range(4)]
    summary = (
        "Frame synchronisation in frames of few rows: four frames of 64 x 3 at "
        "two lanes, 30 x 4 at three and 29 x 7 at four, at 1.25:1, so lane 0 "
        "carries twice the runs of the lane with the fewest. The testbench holds "
        "every lane on the first sample of frame 1, its vin_tuser sample, and "
        "resets vclk. The video source then goes on with the rest of frame 1, "
        "and every lane must begin frame 2.")
    return Case("few_rows", summary, lanes, all_lanes(lanes), width, height, frames)


def case_zoom_behind(lanes):
    rng = np.random.default_rng(135)
    sizes = ((43, 32), (84, 39), (53, 42), (68, 59))
    frames = [sized_frame(rng, width, height, height, (Fraction(5, 4), Fraction(1, 3)))
              for width, height in sizes]
    summary = (
        "A zoom with frames of 43 x 32, 84 x 39, 53 x 42 and 68 x 59, each size "
        "written during the frame before it (sizes.hex). The testbench holds "
        "lane 0 four runs short of the end of frame 0 and the other lanes on "
        "frame 1's vin_tuser sample, and resets vclk. Lane 0 is then a frame "
        "behind and drops frame 1, during which 53 x 42 is written. Frames 2 "
        "and 3 must come out at their own sizes, as without the reset.")
    return Case("zoom_behind", summary, lanes, wide_enable(lanes), 43, 32, frames)


def case_order_cut(lanes):
    rng = np.random.default_rng(134)
    frames = [sized_frame(rng, 63, 4, 4) for _ in range(4)]
    summary = (
        "Pass 2 alone with LANE_EN 0x1 on four frames of 63 x 4 (two tile "
        "columns in one tile row, each sent once for each column group). The "
        "testbench sends frame 1's last tile only up to word 103 and goes on "
        "with word 0 of frame 2's tile (0, 0), which must begin frame 2.")
    return Case("order_cut", summary, lanes, 0x1, 63, 4, frames, flags=PASS2_RUNS)


def case_order_next(lanes):
    rng = np.random.default_rng(135)
    frames = [sized_frame(rng, 11, 61, 61) for _ in range(5)]
    summary = (
        "Pass 2 alone with LANE_EN 0x1 on five frames of 11 x 61 (one tile "
        "column, two tile rows, sent once for each column group). The testbench "
        "gives word 221 of frame 1's last tile and word 0 of frame 2's tile "
        "(0, 0) wrong word indices. The word after frame 1's last word 255 is "
        "frame 2's broken first word, so frame 2 goes on from group 0.")
    return Case("order_next", summary, lanes, 0x1, 11, 61, frames, flags=PASS2_RUNS)


def case_order_group(lanes):
    rng = np.random.default_rng(136)
    frames = [sized_frame(rng, 13, 106, 106) for _ in range(4)]
    summary = (
        "Pass 2 alone with LANE_EN 0x1 on four frames of 13 x 106 (one tile "
        "column, four tile rows, sent once for each column group). The testbench "
        "breaks group 0's tile (0, 0) of frame 1 at word 150 and then sends its "
        "word 241 with the address of word 0 of tile (0, 0), which must not be "
        "taken as group 1's copy.")
    return Case("order_group", summary, lanes, 0x1, 13, 106, frames, flags=PASS2_RUNS)


def case_order_twice(lanes):
    rng = np.random.default_rng(138)
    frames = [sized_frame(rng, 32, 36, 36) for _ in range(4)]
    summary = (
        "Pass 2 alone with LANE_EN 0x1 on four frames of 32 x 36 (one full tile "
        "column in two tile rows, sent once for each column group, so every "
        "group holds columns). The testbench sends word 255 of the next-to-last "
        "group's copy of frame 1's tile (1, 0) twice (group 0 at two lanes). "
        "Only the last group's copy of tile (0, 0) of that frame is lost.")
    return Case("order_twice", summary, lanes, 0x1, 32, 36, frames, flags=PASS2_RUNS)


def case_order_short(lanes):
    rng = np.random.default_rng(139)
    frames = [sized_frame(rng, 64, 24, 24) for _ in range(4)]
    summary = (
        "Pass 2 alone with LANE_EN 0x1 on four frames of 64 x 24 (two full tile "
        "columns in one tile row, each sent once for each column group). The "
        "testbench sends group 0's copy of frame 1's tile (0, 1) only up to word "
        "100 and goes on with word 0 of frame 2's tile (0, 0). Frame 1 ends "
        "there, and frame 2 begins with a broken first word.")
    return Case("order_short", summary, lanes, 0x1, 64, 24, frames, flags=PASS2_RUNS)


ZOOM_SIZES = ((96, 40), (64, 70), (120, 36), (40, 50), (80, 44))


def case_zoom_pass2(lanes):
    rng = np.random.default_rng(137)
    frames = [sized_frame(rng, width, height, height) for width, height in ZOOM_SIZES]
    summary = (
        "Pass 2 alone on five frames of 96 x 40, 64 x 70, 120 x 36, 40 x 50 and "
        "80 x 44 (3, 2, 4, 2 and 3 tile columns), each size written during the "
        "frame before it. The testbench resets vclk while the frame store sends "
        "frame 1, after frame 2's size was written. The frame store and the "
        "position sources then send from frame 3, whose size is written after "
        "pos2_restart falls and before the frame store's first word, and frames "
        "3 and 4 must come out exactly (sizes.hex).")
    return Case("zoom_pass2", summary, lanes, all_lanes(lanes), 96, 40, frames, flags=PASS2_RUNS)


def case_zoom_groups(lanes):
    enabled = wide_enable(lanes)
    if enabled == all_lanes(lanes):
        enabled = 0x1
    rng = np.random.default_rng(140)
    sizes = ((96, 20), (64, 28), (120, 16), (40, 24), (80, 30))
    frames = [sized_frame(rng, width, height, height) for width, height in sizes]
    summary = (
        "Case zoom_pass2 with column groups: LANE_EN 0x1 at two and three "
        "lanes and 0x3 at four, so the frame store sends each tile column once "
        "for each group, on frames as wide as there but in one tile row (96 x "
        "20, 64 x 28, 120 x 16, 40 x 24 and 80 x 30). The testbench resets vclk "
        "at the same place, and frames 3 and 4 must come out exactly "
        "(sizes.hex).")
    return Case("zoom_groups", summary, lanes, enabled, 96, 20, frames, flags=PASS2_RUNS)


def case_bypass(lanes):
    summary = (
        "Bypass: CTRL.BYPASS set, neither pass runs. Each lane carries two frames "
        "of four 40-sample lines, and vout must equal vin lane by lane, tuser "
        "and tlast included.")
    return Case("bypass", summary, lanes, all_lanes(lanes), 0, 0, [], flags=0)


def builders(lanes):
    """Each case of one lane count by name."""
    return {
        "workload": case_workload,
        "magnify": case_magnify,
        "extreme": case_extreme,
        "tall": case_tall,
        "errors": case_errors,
        f"lanes_en{wide_enable(lanes):x}": case_lanes_wide,
        "lanes_en1": case_lanes_en1,
        "bypass": case_bypass,
        "faults": case_faults,
        "wide": case_wide,
        "reciprocal": case_reciprocal,
        "edges": case_edges,
        "sync": case_sync,
        "narrow": case_narrow,
        "sizes": case_sizes,
        "sizes_en1": case_sizes_en1,
        "groups": case_groups,
        "order": case_order,
        "recovery": case_recovery,
        "groups_narrow": case_groups_narrow,
        "zoom": case_zoom,
        "rest": case_rest,
        "order_last": case_order_last,
        "order_one": case_order_one,
        "order_mid": case_order_mid,
        "order_en1": case_order_en1,
        "ahead": case_ahead,
        "order_row": case_order_row,
        "few_rows": case_few_rows,
        "zoom_behind": case_zoom_behind,
        "order_cut": case_order_cut,
        "order_next": case_order_next,
        "order_group": case_order_group,
        "order_twice": case_order_twice,
        "order_short": case_order_short,
        "zoom_pass2": case_zoom_pass2,
        "zoom_groups": case_zoom_groups,
    }


def case_names():
    names = []
    for lanes in LANE_COUNTS:
        names.extend(name for name in builders(lanes) if name not in names)
    return names


# Running a case through the model

def enabled_count(mask):
    return bin(mask).count("1")


def engine_steps(words, sample_count):
    """Engine cycles of a run or segment: one a sample plus one a hold."""
    holds = 0
    for word, following in zip(words, words[1:]):
        if word & (model.FIRST | model.LAST | model.SEGEND | model.EMPTY):
            continue
        edge = word & EDGE_MASK
        if (following & EDGE_MASK) <= -(-edge // ONE) * ONE:
            holds += 1
    return sample_count + holds


class Result:
    def __init__(self, lanes):
        self.video_in = [[] for _ in range(lanes)]
        self.pass1_words = [[] for _ in range(lanes)]
        self.pass2_words = [[] for _ in range(lanes)]
        self.video_out = [[] for _ in range(lanes)]
        self.writes = []
        self.reads = []
        self.pass1_errors = set()
        self.pass2_errors = set()
        self.cycles = []


def run_frame(case, frame, result):
    lanes = case.lanes
    enabled = enabled_count(case.enabled)
    width, height = frame.width, frame.height

    runs = positions.pass1_runs(frame.source, frame.row_edges, width, height, enabled)
    if frame.pass1_fault:
        frame.pass1_fault(runs)
    video, words = positions.flatten_pass1(runs, lanes)
    lane_runs = [model.pass1_lane(video[lane], words[lane]) for lane in range(enabled)]
    tiles, errors = model.pass1_tiles(lane_runs, width, height, enabled)
    result.pass1_errors |= errors
    writes = []
    for (tile_row, tile_column), tile in tiles:
        writes.extend(model.tile_to_words(tile_row, tile_column, tile))
    reads = model.read_words(tiles, width, height, enabled, lanes)

    tile_rows = model.tile_counts(width, height)[1]
    segments = [positions.pass2_segments(edges, tile_rows) for edges in frame.column_edges]
    if frame.pass2_fault:
        frame.pass2_fault(segments)
    lane_words = positions.pass2_streams(segments, width, height, enabled, lanes)
    video_out, errors = model.pass2_frame(reads, lane_words, width, height, enabled, lanes)
    result.pass2_errors |= errors

    for lane in range(lanes):
        result.video_in[lane].extend(video[lane])
        result.pass1_words[lane].extend(words[lane])
        result.pass2_words[lane].extend(lane_words[lane])
        result.video_out[lane].extend(video_out[lane])
    result.writes.extend(writes)
    result.reads.extend(reads)

    pass1_steps = [0] * lanes
    for run in runs:
        flat = [(edge & EDGE_MASK) | flags for edge, flags in run.words]
        pass1_steps[run.lane] += engine_steps(flat, len(run.samples))
    pass2_steps = []
    for lane in range(lanes):
        stream = lane_words[lane]
        segment_count = sum(1 for word in stream if word & (model.SEGEND | model.EMPTY))
        pass2_steps.append(engine_steps(stream, TILE * segment_count))
    result.cycles.append((max(pass1_steps), len(writes),
                          max(pass2_steps), len(reads)))


def bypass_streams(lanes):
    rng = np.random.default_rng(110)
    video = [[] for _ in range(lanes)]
    for _ in range(2):
        for lane in range(lanes):
            lines = random_source(rng, 4, 40)
            for line_index, line in enumerate(lines):
                for index, data in enumerate(line):
                    tuser = line_index == 0 and index == 0
                    tlast = index == len(line) - 1
                    video[lane].append((tuser, tlast, int(data)))
    return video


# Files

def hex_text(entries, digits):
    lines = [f"{len(entries):08x}"]
    lines.extend(f"{value:0{digits}x}" for value in entries)
    return "\n".join(lines) + "\n"


def video_entry(tuser, tlast, data):
    return (int(tuser) << 49) | (int(tlast) << 48) | data


def store_entry(last, address, data):
    return (int(last) << 214) | (address << 192) | data


def error_bits(result):
    """ERROR as the case leaves it: pass-1 run errors in bits 0 to 7, pass 2 in 8 to 15."""
    bits = 0
    for lane in result.pass1_errors:
        bits |= 1 << lane
    for lane in result.pass2_errors:
        bits |= 1 << (8 + lane)
    return bits


def case_files(case, result):
    """Every file of one case at one lane count, by name."""
    sizes = [(frame.height << 16) | frame.width for frame in case.frames]
    size = sizes[0] if case.flags else DEFAULT_SIZE
    meta = [case.enabled, size, size, len(case.frames) or 2, case.flags, case.lanes, error_bits(result)]
    files = {"meta.hex": hex_text(meta, 8)}
    if len(set(sizes)) > 1:
        files["sizes.hex"] = hex_text(sizes, 8)

    for lane in range(case.lanes):
        files[f"vin_{lane}.hex"] = hex_text([video_entry(*entry) for entry in result.video_in[lane]], 13)
        files[f"vout_{lane}.hex"] = hex_text([video_entry(*entry) for entry in result.video_out[lane]], 13)
        if case.flags & PASS1_RUNS:
            files[f"pos1_{lane}.hex"] = hex_text(result.pass1_words[lane], 8)
        if case.flags & PASS2_RUNS:
            files[f"pos2_{lane}.hex"] = hex_text(result.pass2_words[lane], 8)
    if case.flags & PASS1_RUNS:
        files["fswr.hex"] = hex_text([store_entry(*word) for word in result.writes], 54)
    if case.flags & PASS2_RUNS:
        files["fsrd.hex"] = hex_text([store_entry(*word) for word in result.reads], 54)
    return files


def lane_folder(lanes):
    return f"lanes{lanes}"


# A file that every lane count of the case writes alike is kept once, in the
# case folder. The testbench looks in its own lane folder first, so a shared
# file stands only where each lane folder would have held the same bytes.
def write_case(name, builds, folder):
    """Write one case at every lane count that has it."""
    if folder.exists():
        shutil.rmtree(folder)
    folder.mkdir(parents=True)
    files = {lanes: case_files(case, result) for lanes, (case, result) in builds.items()}
    first = next(iter(files.values()))
    shared = {file for file, text in first.items()
              if all(each.get(file) == text for each in files.values())}
    if len(files) < 2:
        shared = set()

    for file in sorted(shared):
        (folder / file).write_text(first[file])
    for lanes, texts in files.items():
        lane_dir = folder / lane_folder(lanes)
        lane_dir.mkdir()
        for file, text in texts.items():
            if file not in shared:
                (lane_dir / file).write_text(text)

    summary = next(iter(builds.values()))[0].summary
    (folder / "README").write_text(readme(summary, builds, shared))


def readme(summary, builds, shared):
    rows = [("lanes", "LANE_EN", "groups", "ERROR", "outputs", "cycles")]
    for lanes, (case, result) in builds.items():
        groups = lanes // enabled_count(case.enabled) if case.flags & PASS2_RUNS else "-"
        outputs = sum(len(entries) for entries in result.video_out)
        rows.append((str(lanes), f"0x{case.enabled:x}", str(groups), f"0x{error_bits(result):04x}",
                     str(outputs), str(estimate(result))))
    widths = [max(len(row[column]) for row in rows) for column in range(len(rows[0]))]
    rule = "  ".join("=" * width for width in widths)
    table = [rule]
    for index, row in enumerate(rows):
        table.append("  ".join(cell.ljust(width) for cell, width in zip(row, widths)).rstrip())
        if index == 0:
            table.append(rule)
    table.append(rule)

    place = "Each lane count's files are in its folder lanesN."
    if shared:
        place = ("The files that every lane count shares (" + ", ".join(sorted(shared))
                 + ") are here, and the rest in each lane count's folder lanesN.")
    text = [textwrap.fill(summary, 78), "", "\n".join(table), "",
            textwrap.fill(f"{place} Made by `{COMMAND}`, which rewrites every case identically.", 78)]
    return "\n".join(text) + "\n"


def estimate(result):
    """Cycles at one sample or hold a lane a cycle, passes one after the other."""
    if not result.cycles:
        return max(len(entries) for entries in result.video_in)
    total = 0
    for pass1, writes, pass2, reads in result.cycles:
        total += max(pass1, writes) + max(pass2, reads)
    return total


def build(name, lanes):
    case = builders(lanes)[name](lanes)
    result = Result(case.lanes)
    if case.flags:
        for frame in case.frames:
            run_frame(case, frame, result)
    else:
        result.video_in = bypass_streams(case.lanes)
        result.video_out = model.bypass(result.video_in)
    return case, result


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("names", nargs="*", help="cases to write (default: all)")
    parser.add_argument("--out", type=Path, default=CASES_DIR)
    arguments = parser.parse_args()

    names = arguments.names or case_names()
    unknown = sorted(set(names) - set(case_names()))
    if unknown:
        parser.error(f"no case {', '.join(unknown)}")
    for name in names:
        builds = {}
        for lanes in LANE_COUNTS:
            if name in builders(lanes):
                builds[lanes] = build(name, lanes)
        write_case(name, builds, arguments.out / name)
        for lanes, (case, result) in builds.items():
            outputs = sum(len(entries) for entries in result.video_out)
            print(f"{name:10s} lanes {lanes} enable 0x{case.enabled:x}  outputs {outputs:6d}  "
                  f"cycles about {estimate(result):6d}  ERROR 0x{error_bits(result):04x}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
