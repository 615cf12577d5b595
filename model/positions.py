"""Input formatter and position sources for RSMP test streams."""

from fractions import Fraction

from rsmp_model import (EDGE_MASK, EMPTY, EOF, FIRST, LAST, ONE, SEGEND, START,
                        TILE, group_columns, tile_counts)


def quantise(value):
    """Nearest 12.12 code of a source position, half up."""
    scaled = Fraction(value) * ONE + Fraction(1, 2)
    return scaled.numerator // scaled.denominator


def uniform_edges(count, ratio, phase):
    """Left edge and count right edges of a uniform mapping, in 2^-12 units."""
    ratio = Fraction(ratio)
    phase = Fraction(phase)
    return [quantise(phase + index * ratio) for index in range(count + 1)]


def samples_needed(edges):
    return -(-edges[-1] // ONE)


class Run:
    """One pass-1 run as the formatter sends it, before flags are applied."""

    def __init__(self, lane, tile_row, tile_column, row, samples, words):
        self.lane = lane
        self.tile_row = tile_row
        self.tile_column = tile_column
        self.row = row
        self.samples = samples
        self.words = words


def pass1_runs(source, row_edges, width, height, enabled):
    """Runs of one frame in formatter order: tiles in raster order, rows in order.

    source is an array of packed samples (rows by source columns), row_edges
    holds for each row of the intermediate frame its width + 1 edges.
    """
    tile_columns, tile_rows = tile_counts(width, height)
    runs = []
    for tile_row in range(tile_rows):
        for tile_column in range(tile_columns):
            first_output = TILE * tile_column
            count = min(TILE, width - first_output)
            for offset in range(TILE):
                row = TILE * tile_row + offset
                if row >= height:
                    continue
                edges = row_edges[row][first_output:first_output + count + 1]
                left = edges[0]
                base = left >> 12
                end = (edges[-1] - 1) >> 12
                if end >= source.shape[1]:
                    raise ValueError(f"row {row} needs source sample {end}")
                samples = [int(value) for value in source[row, base:end + 1]]

                words = []
                relative_left = left - base * ONE
                if relative_left:
                    words.append([relative_left, FIRST])
                for edge in edges[1:]:
                    words.append([edge - base * ONE, 0])
                if not relative_left:
                    words[0][1] |= START
                words[-1][1] |= LAST
                runs.append(Run(offset % enabled, tile_row, tile_column, row, samples, words))
    return runs


def flatten_pass1(runs, lanes):
    """Per-lane video entries (tuser, tlast, data) and position words of one frame."""
    video = [[] for _ in range(lanes)]
    words = [[] for _ in range(lanes)]
    for run in runs:
        lane_video = video[run.lane]
        for index, data in enumerate(run.samples):
            tuser = not lane_video
            tlast = index == len(run.samples) - 1
            lane_video.append((tuser, tlast, data))
        for edge, flags in run.words:
            words[run.lane].append((edge & EDGE_MASK) | flags)
    for lane_words in words:
        mark_end_of_frame(lane_words)
    return video, words


def mark_end_of_frame(lane_words):
    for index in range(len(lane_words) - 1, -1, -1):
        if lane_words[index] & LAST:
            lane_words[index] |= EOF
            return


def pass2_segments(edges, tile_rows):
    """One column's words, split by tile row, in 2^-12 row units from the top.

    Returns a list with one list of [edge, flags] per tile row. SEGEND and
    EMPTY are added when the lane streams are put together.
    """
    segments = [[] for _ in range(tile_rows)]
    span = TILE * ONE
    left = edges[0]
    if left:
        segments[left // span].append([left, FIRST])
    for index, edge in enumerate(edges[1:]):
        flags = START if index == 0 and not left else 0
        segment = (edge - 1) // span
        if segment >= tile_rows:
            raise ValueError(f"edge {edge / ONE} lies below the last tile row")
        segments[segment].append([edge, flags])
    segments[(edges[-1] - 1) // span][-1][1] |= LAST
    return segments


def pass2_streams(column_segments, width, height, enabled, lanes):
    """Each lane's pass-2 position words of one frame, in its processing order."""
    tile_columns, tile_rows = tile_counts(width, height)
    groups = lanes // enabled
    streams = [[] for _ in range(lanes)]
    for lane in range(enabled):
        stream = streams[lane]
        for tile_column in range(tile_columns):
            for group in range(groups):
                held = group_columns(lane, group, enabled, lanes, width, tile_column)
                for tile_row in range(tile_rows):
                    for column in held:
                        segment = column_segments[column][tile_row]
                        if not segment:
                            stream.append(EMPTY | SEGEND)
                            continue
                        for index, (edge, flags) in enumerate(segment):
                            if index == len(segment) - 1:
                                flags |= SEGEND
                            stream.append((edge & EDGE_MASK) | flags)
        mark_end_of_frame(stream)
    return streams
