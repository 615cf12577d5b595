"""Bit-exact stream model of the RSMP resampler.

The model works on whole streams, not cycles. Pass 1 takes each lane's video
and position streams and fills 32x32 tiles, which leave as frame-store words.
Pass 2 takes the frame-store words and each lane's position stream and gives
each lane's video out. Every output value follows the normalizer's integer
arithmetic exactly.
"""

import numpy as np

FRACTION_BITS = 12
ONE = 1 << FRACTION_BITS
TILE = 32
TILE_WORDS = 256
COMPONENT_MAX = 4095

EDGE_MASK = (1 << 24) - 1
FIRST = 1 << 24
LAST = 1 << 25
EOF = 1 << 26
SEGEND = 1 << 27
EMPTY = 1 << 28
START = 1 << 29


class StreamError(ValueError):
    """A stream that the specification gives no outcome for."""


# Samples

def pack_sample(components):
    y, cb, cr, key = (int(value) for value in components)
    return y | (cb << 12) | (cr << 24) | (key << 36)


def unpack_sample(data):
    return [(data >> (12 * index)) & 0xFFF for index in range(4)]


def samples_array(data_words):
    array = np.zeros((len(data_words), 4), dtype=np.int64)
    for index, data in enumerate(data_words):
        array[index] = unpack_sample(data)
    return array


# Output arithmetic

def reciprocal(width):
    if not 1 <= width < (1 << 24):
        raise StreamError(f"width {width} out of range")
    shift = 24 - width.bit_length()
    mantissa = width << shift
    return (1 << 40) // mantissa, shift


def normalize(total, width):
    recip, shift = reciprocal(width)
    window = (total << shift) >> 12
    value = (window * recip + (1 << 27)) >> 28
    return min(COMPONENT_MAX, value)


def interval_sums(samples, left, right):
    """Exact sums of sample times coverage over [left, right) in 2^-12 units."""
    first = left >> FRACTION_BITS
    last = (right - 1) >> FRACTION_BITS
    if last >= len(samples):
        raise StreamError("interval runs past the samples")
    if first == last:
        return [int(value) * (right - left) for value in samples[first]]
    head = (first + 1) * ONE - left
    tail = right - last * ONE
    middle = samples[first + 1:last].sum(axis=0) * ONE
    sums = []
    for component in range(4):
        total = int(samples[first, component]) * head
        total += int(samples[last, component]) * tail
        total += int(middle[component]) if last > first + 1 else 0
        sums.append(total)
    return sums


def output_value(samples, left, right):
    width = right - left
    sums = interval_sums(samples, left, right)
    return pack_sample(normalize(total, width) for total in sums)


# Stream splitting

def split_sample_runs(entries):
    """Cut a lane's video entries (tuser, tlast, data) into runs at tlast."""
    runs = []
    current = []
    for _, tlast, data in entries:
        current.append(data)
        if tlast:
            runs.append(current)
            current = []
    if current:
        raise StreamError("video stream ends inside a run")
    return runs


def split_word_runs(words):
    """Cut a lane's pass-1 position words into runs, each from FIRST or START."""
    runs = []
    for word in words:
        if word & (FIRST | START):
            runs.append([word])
        elif runs:
            runs[-1].append(word)
    return runs


# Pass 1

def pass1_run(samples, words):
    """Outputs of one pass-1 run, and whether the run failed.

    On a failure the open output is emitted as zero and closes the run, and
    the rest of the run's words and samples are dropped.
    """
    head = words[0]
    if head & FIRST:
        previous = head & EDGE_MASK
        rights = words[1:]
    else:
        previous = 0
        rights = words
    limit = len(samples) * ONE

    outputs = []
    for word in rights:
        edge = word & EDGE_MASK
        if edge <= previous or edge > limit:
            outputs.append(0)
            return outputs, True
        outputs.append(output_value(samples, previous, edge))
        previous = edge
        if word & LAST:
            return outputs, False
    raise StreamError("run has no LAST word")


def pass1_lane(entries, words):
    """All runs of one lane: a list of (outputs, failed) in run order."""
    sample_runs = split_sample_runs(entries)
    word_runs = split_word_runs(words)
    if len(sample_runs) != len(word_runs):
        raise StreamError(
            f"{len(sample_runs)} sample runs against {len(word_runs)} position runs")
    return [pass1_run(samples_array(samples), run_words)
            for samples, run_words in zip(sample_runs, word_runs)]


def tile_counts(width, height):
    return -(-width // TILE), -(-height // TILE)


def pass1_tiles(lane_runs, width, height, enabled):
    """Fill the intermediate frame's tiles from the lanes' runs.

    Returns the tiles in raster order as ((tile row, tile column), 32x32 array
    of packed samples) and the set of lanes whose run error was set.
    """
    columns, rows = tile_counts(width, height)
    queues = [iter(runs) for runs in lane_runs]
    errors = set()
    tiles = []
    for tile_row in range(rows):
        for tile_column in range(columns):
            tile = np.zeros((TILE, TILE), dtype=object)
            expected = min(TILE, width - TILE * tile_column)
            for row in range(TILE):
                if TILE * tile_row + row >= height:
                    continue
                lane = row % enabled
                try:
                    outputs, failed = next(queues[lane])
                except StopIteration:
                    raise StreamError(f"lane {lane} is short of runs") from None
                if failed or len(outputs) > expected:
                    errors.add(lane)
                for x, value in enumerate(outputs[:expected]):
                    tile[row, x] = value
            tiles.append(((tile_row, tile_column), tile))
    for lane, queue in enumerate(queues):
        if next(queue, None) is not None:
            raise StreamError(f"lane {lane} has runs left over")
    return tiles, errors


def tile_address(tile_row, tile_column, word):
    return (tile_row << 15) | (tile_column << 8) | word


def tile_to_words(tile_row, tile_column, tile):
    """The transpose: word 8x + q holds rows 4q to 4q+3 of column x."""
    words = []
    for word in range(TILE_WORDS):
        x = word >> 3
        quad = word & 7
        data = 0
        for part in range(4):
            data |= int(tile[4 * quad + part, x]) << (48 * part)
        last = word == TILE_WORDS - 1
        words.append((last, tile_address(tile_row, tile_column, word), data))
    return words


def words_to_tile(words):
    tile = np.zeros((TILE, TILE), dtype=object)
    for _, address, data in words:
        word = address & 0xFF
        x = word >> 3
        quad = word & 7
        for part in range(4):
            tile[4 * quad + part, x] = (data >> (48 * part)) & ((1 << 48) - 1)
    return tile


# Pass 2

def contexts_per_lane(lanes):
    return -(-TILE // lanes)


def group_columns(lane, group, enabled, lanes, width, tile_column):
    """Frame columns held by a lane's contexts in one group of a tile column."""
    contexts = contexts_per_lane(lanes)
    columns = []
    for context in range(contexts):
        offset = group * enabled * contexts + lane + context * enabled
        column = TILE * tile_column + offset
        if offset < TILE and column < width:
            columns.append(column)
    return columns


def read_order(width, height, enabled, lanes):
    """Tiles in frame-store read order as (tile row, tile column, group)."""
    columns, rows = tile_counts(width, height)
    groups = lanes // enabled
    return [(tile_row, tile_column, group)
            for tile_column in range(columns)
            for group in range(groups)
            for tile_row in range(rows)]


def read_words(tiles, width, height, enabled, lanes):
    by_place = {place: tile for place, tile in tiles}
    words = []
    for tile_row, tile_column, _ in read_order(width, height, enabled, lanes):
        words.extend(tile_to_words(tile_row, tile_column, by_place[(tile_row, tile_column)]))
    return words


def frame_columns(read, width, height):
    """Column sample arrays, zero-filled to whole tiles, from frame-store words."""
    columns, rows = tile_counts(width, height)
    frame = np.zeros((rows * TILE, columns * TILE, 4), dtype=np.int64)
    for start in range(0, len(read), TILE_WORDS):
        block = read[start:start + TILE_WORDS]
        address = block[0][1]
        tile_row = address >> 15
        tile_column = (address >> 8) & 0x7F
        tile = words_to_tile(block)
        for row in range(TILE):
            for x in range(TILE):
                frame[TILE * tile_row + row, TILE * tile_column + x] = unpack_sample(tile[row, x])
    return [np.ascontiguousarray(frame[:, x]) for x in range(width)]


class ColumnContext:
    def __init__(self):
        self.state = "idle"
        self.previous = 0
        self.zero_next = False


def pass2_lane(lane, words, columns, width, height, enabled, lanes):
    """One lane's outputs for one frame, in the order in which they close.

    Returns a list of (tlast, data) and whether any column of the lane failed.
    """
    tile_columns, tile_rows = tile_counts(width, height)
    stream = iter(words)
    contexts = {}
    outputs = []
    failed_any = False
    groups = lanes // enabled

    def fail(context):
        nonlocal failed_any
        outputs.append((True, 0))
        context.state = "failed"
        failed_any = True

    for tile_column in range(tile_columns):
        for group in range(groups):
            held = group_columns(lane, group, enabled, lanes, width, tile_column)
            for tile_row in range(tile_rows):
                low = TILE * tile_row * ONE
                high = (TILE * tile_row + TILE) * ONE
                for column in held:
                    context = contexts.setdefault(column, ColumnContext())
                    samples = columns[column]
                    while True:
                        try:
                            word = next(stream)
                        except StopIteration:
                            raise StreamError(f"lane {lane} is short of pass-2 words") from None
                        edge = word & EDGE_MASK
                        if word & EMPTY:
                            break

                        # A START after a failure opens a run whose left edge lies in samples
                        # that the failed run consumed, so its first output is zero.
                        restarted = False
                        if context.state == "failed" and word & (FIRST | START):
                            context.state = "idle"
                            restarted = True

                        if context.state == "idle":
                            if word & FIRST:
                                context.previous = edge
                                context.state = "open"
                                if not low <= edge < high:
                                    fail(context)
                            elif word & START:
                                context.previous = 0
                                context.state = "open"
                                context.zero_next = restarted

                        if context.state == "open" and not word & FIRST:
                            if not low < edge <= high or edge <= context.previous:
                                fail(context)
                            else:
                                last = bool(word & LAST)
                                value = output_value(samples, context.previous, edge)
                                if context.zero_next:
                                    value = 0
                                    context.zero_next = False
                                outputs.append((last, value))
                                context.previous = edge
                                if last:
                                    context.state = "idle"

                        if word & SEGEND:
                            break

                    if tile_row == tile_rows - 1 and context.state == "open":
                        fail(context)

    if next(stream, None) is not None:
        raise StreamError(f"lane {lane} has pass-2 words left over")
    return outputs, failed_any


def pass2_frame(read, lane_words, width, height, enabled, lanes):
    """Every lane's video out for one frame, as (tuser, tlast, data)."""
    columns = frame_columns(read, width, height)
    video = []
    errors = set()
    for lane in range(lanes):
        if lane >= enabled:
            video.append([])
            continue
        outputs, failed = pass2_lane(lane, lane_words[lane], columns, width, height, enabled, lanes)
        if failed:
            errors.add(lane)
        video.append([(index == 0, last, data) for index, (last, data) in enumerate(outputs)])
    return video, errors


# Bypass

def bypass(video_in):
    return [list(entries) for entries in video_in]
