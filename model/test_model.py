# Reference model checks

import numpy as np
import pytest

import segmenter_model as model

LINE = model.LINE_BEATS


def frame_beats(image, user=True):
    pixels = np.ascontiguousarray(image, dtype=np.uint8).reshape(-1)
    words = pixels.view("<u4").astype(np.uint64)
    words |= ((np.arange(len(words)) % LINE) == LINE - 1).astype(np.uint64) << np.uint64(33)
    if user:
        words[0] |= np.uint64(1) << np.uint64(32)
    return words


def commit(**registers):
    names = {name: address for address, (name, _mask, _reset) in model.REGISTERS.items()}
    actions = [(0, names[name], value) for name, value in registers.items()]
    return actions + [(0, model.COMMIT, 1)]


def decode_tile(word):
    return {"column": (word >> 56) & 63, "row": (word >> 49) & 127, "class": (word >> 47) & 3,
            "label": (word >> 39) & 255, "period": (word >> 33) & 63, "contrast": (word >> 17) & 0xFFFF,
            "edge": (word >> 1) & 0xFFFF}


def direct_totals(image, row, column, lags):
    """Totals of one tile by a loop over its pixels."""
    horizontal = lags - 8
    lag_h = [0] * horizontal
    lag_v = [0] * 8
    total = square = grad_h = grad_v = 0
    for y in range(row * 32, row * 32 + 32):
        partial_h = [0] * horizontal
        partial_v = [0] * 8
        for x in range(column * 32, column * 32 + 32):
            pixel = int(image[y, x])
            total += pixel
            square += pixel * pixel
            for dx in range(1, horizontal + 1):
                if x - dx >= 0:
                    partial_h[dx - 1] += abs(pixel - int(image[y, x - dx]))
            for dy in range(1, 9):
                if y - dy >= 0:
                    partial_v[dy - 1] += abs(pixel - int(image[y - dy, x]))
            if x >= 1:
                grad_h += (pixel - int(image[y, x - 1])) ** 2
            if y >= 1:
                grad_v += (pixel - int(image[y - 1, x])) ** 2
        lag_h = [a + (b >> 2) for a, b in zip(lag_h, partial_h)]
        lag_v = [a + (b >> 2) for a, b in zip(lag_v, partial_v)]
    return lag_h, lag_v, total, square, grad_h, grad_v


@pytest.mark.parametrize("row, column", [(0, 0), (0, 5), (1, 0), (1, 63)])
def test_totals_match_pixel_loop(row, column):
    image = np.random.default_rng(5).integers(0, 256, (64, 2048)).astype(np.int64)
    fast = model.tile_totals(image, row, 24)
    slow = direct_totals(image, row, column, 24)
    assert list(fast[0][column]) == slow[0]
    assert list(fast[1][column]) == slow[1]
    assert [int(value[column]) for value in fast[2:]] == list(slow[2:])


def test_flat_tile_totals():
    image = np.full((32, 2048), 128, dtype=np.int64)
    lag_h, lag_v, total, square, grad_h, grad_v = model.tile_totals(image, 0, 24)
    assert total[3] == 1024 * 128
    assert square[3] == 1024 * 128 * 128
    assert lag_h.sum() == 0 and lag_v.sum() == 0 and grad_h.sum() == 0 and grad_v.sum() == 0


def test_contrast_is_variance():
    # half at 100, half at 101: variance 0.25, so a flat bright tile stays blank
    settings = model.reset_registers()
    total = 512 * 100 + 512 * 101
    square = 512 * 100 * 100 + 512 * 101 * 101
    klass, period, contrast, edge = model.classify(settings, 1, 1, [0] * 16, [0] * 8, total, square, 0, 0)
    assert contrast == 0
    assert klass == 0 and period == 0 and edge == 0
    # half at 0, half at 200: variance 10,000
    total = 512 * 200
    square = 512 * 200 * 200
    klass, period, contrast, edge = model.classify(settings, 1, 1, [0] * 16, [0] * 8, total, square, 0, 0)
    assert contrast == (square - (total * total >> 10)) >> 10 == 10000
    assert klass == 1


def test_period_needs_rise():
    # period 8 stripes: rise to lag 4, fall to lag 8
    stripes = [9600, 19200, 28800, 38400, 28800, 19200, 9600, 300] + [9600 * k for k in range(1, 9)]
    assert model.period_search(stripes, 1024, 2048) == 8

    # single edge: difference grows with the lag
    edge = [1200 * k for k in range(1, 17)]
    assert model.period_search(edge, 1024, 2048) == 0

    # equal minima: smallest lag wins
    assert model.period_search([5000, 100, 5000, 100], 1024, 2048) == 2

    # rise just short
    assert model.period_search([3000, 953, 5000], 1024, 2048) == 0
    assert model.period_search([3000, 952, 5000], 1024, 2048) == 2


def test_period_axis_rules():
    settings = model.reset_registers()
    periodic = [9600, 19200, 28800, 38400, 28800, 19200, 9600, 300]
    flat = [300] * 16
    args = (1 << 20, 1 << 26, 1 << 24, 1 << 24)

    # column 0 skips the horizontal axis, row 0 the vertical one
    assert model.classify(settings, 0, 0, periodic + [300] * 8, periodic, *args)[:2] == (1, 0)
    assert model.classify(settings, 0, 1, periodic + [300] * 8, periodic, *args)[:2] == (2, 32 | 8)
    assert model.classify(settings, 1, 0, periodic + [300] * 8, periodic, *args)[:2] == (2, 8)
    assert model.classify(settings, 1, 1, flat, periodic, *args)[:2] == (2, 32 | 8)


def test_labeler_merge_north_wins():
    labeler = model.Labeler()

    # row 0: two regions of class 1 split by class 0
    labels = [labeler.tile(column, 0, klass, 0, True)[0] for column, klass in enumerate([1, 0, 1])]
    assert labels == [0, 1, 2]
    for column in range(3, 64):
        labeler.tile(column, 0, 0, 0, True)
    assert labeler.row_done() == []

    # row 1: tile 2 joins west region 0 and north region 2
    assert labeler.tile(0, 1, 1, 0, False) == (0, [])
    assert labeler.tile(1, 1, 1, 0, False) == (0, [])
    label, records = labeler.tile(2, 1, 1, 0, False)
    assert label == 2
    assert records == [model.merge_record(0, 2, 2, 1)]
    assert labeler.current[:3] == [(2, 1), (2, 1), (2, 1)]
    assert labeler.north[0] == (2, 1)


def test_closing_pass_frees_in_label_order():
    labeler = model.Labeler()
    for column in range(64):
        labeler.tile(column, 0, column % 2, 0, True)
    assert labeler.row_done() == []
    for column in range(64):
        labeler.tile(column, 1, 1 - column % 2, 0, False)
    closed = labeler.row_done()

    # every row-0 region closes, in label order, and its label goes to the head of the free list
    assert [(word >> 54) & 255 for word in closed] == list(range(64))
    assert labeler.head == 63
    assert labeler.next_free[63] == 62


def test_end_pass_and_parameter_records():
    image = np.full((64, 2048), 40, dtype=np.uint8)
    image[:, 100:900] = np.random.default_rng(1).integers(0, 256, (64, 800))
    beats = np.concatenate([np.zeros(1024, dtype=np.uint64), frame_beats(image), frame_beats(image)])
    actions = commit(FRAME_LINES=64, SET1_LOW=0x12345678, SET1_HIGH=0xABCD)
    records, counters = model.run_case(beats, actions)
    kinds = [word >> 62 for word in records]

    # parameter records first, the window record fourth, frame numbers 0 then 1
    assert records[1] == (3 << 62) | (1 << 60) | (0xABCD << 32) | 0x12345678
    assert kinds[:4] == [3, 3, 3, 3]
    assert records[3] == (3 << 62) | (3 << 60)
    second = kinds.index(3, 4)
    assert (records[second] >> 56) & 15 == 1

    # the first frame's regions close before the second frame's parameter records
    assert kinds[second - 1] == 1
    assert counters["FRAMES"] == 2 and counters["LINE_ERRORS"] == 0


def test_line_and_frame_errors():
    image = np.zeros((40, 2048), dtype=np.uint8)
    first = frame_beats(image)
    first[5] |= np.uint64(1) << np.uint64(33)
    first[LINE + 511] &= ~(np.uint64(1) << np.uint64(33))
    second = frame_beats(image)
    beats = np.concatenate([np.zeros(1024, dtype=np.uint64), first[:20 * LINE], second])
    records, counters = model.run_case(beats, commit(FRAME_LINES=32))
    assert counters["LINE_ERRORS"] == 2
    assert counters["FRAME_ERRORS"] == 1
    assert counters["FRAMES"] == 2


def test_ready_window_keeps_seventeen():
    image = np.full((64, 2048), 30, dtype=np.uint8)
    idle = np.zeros(1024, dtype=np.uint64)
    beats = np.concatenate([idle, frame_beats(image), idle])
    actions = commit(FRAME_LINES=64) + [(1024 + 40 * LINE, model.READY_LOW, 0),
                                        (len(beats), model.READY_NORMAL, 0)]
    records, counters = model.run_case(beats, actions)

    # 17 tile records in flight, the rest dropped; the end pass waits for ready
    row_one = [word for word in records if word >> 62 == 0 and (word >> 49) & 127 == 1]
    assert [(word >> 56) & 63 for word in row_one] == list(range(17))
    assert counters["TILE_DROPS"] == 64 - 17
    assert counters["REGION_DROPS"] == 0
    assert records[-1] >> 62 == 1


def test_reset_too_close_to_records_is_refused():
    image = np.zeros((64, 2048), dtype=np.uint8)
    beats = np.concatenate([np.zeros(1024, dtype=np.uint64), frame_beats(image)])
    actions = commit(FRAME_LINES=64) + [(1024 + 32 * LINE + 10, model.CORE_RESET, 4)]
    with pytest.raises(model.ModelError):
        model.run_case(beats, actions)


def components(classes):
    """Four-connected regions of equal class: (class, first column, last column, first row, last row, area)."""
    rows, columns = classes.shape
    seen = np.zeros_like(classes, dtype=bool)
    found = []
    for row in range(rows):
        for column in range(columns):
            if seen[row, column]:
                continue
            klass = classes[row, column]
            stack = [(row, column)]
            seen[row, column] = True
            cells = []
            while stack:
                y, x = stack.pop()
                cells.append((y, x))
                for ny, nx in ((y - 1, x), (y + 1, x), (y, x - 1), (y, x + 1)):
                    if 0 <= ny < rows and 0 <= nx < columns and not seen[ny, nx] and classes[ny, nx] == klass:
                        seen[ny, nx] = True
                        stack.append((ny, nx))
            ys = [y for y, _x in cells]
            xs = [x for _y, x in cells]
            found.append((int(klass), min(xs), max(xs), min(ys), max(ys), len(cells)))
    return sorted(found)


@pytest.mark.parametrize("seed", range(6))
def test_regions_are_connected_components(seed):
    rng = np.random.default_rng(seed)
    rows = 7
    classes = rng.integers(0, 3, (rows, 64))
    if seed % 2:
        classes = np.where(rng.random((rows, 64)) < 0.7, 1, classes)
    labeler = model.Labeler()
    regions = []
    for frame in range(2):
        for row in range(rows):
            for column in range(64):
                label, records = labeler.tile(column, row, int(classes[row, column]), 0, row == 0)
                assert 0 <= label < 128
            if row < rows - 1:
                regions += labeler.row_done()
        regions += labeler.frame_done()
        assert not any(labeler.allocated)

    decoded = sorted((int((w >> 52) & 3), int((w >> 46) & 63), int((w >> 40) & 63), int((w >> 33) & 127),
                      int((w >> 26) & 127), int((w >> 13) & 0x1FFF)) for w in regions)
    assert decoded == sorted(components(classes) * 2)


def test_search_incomplete_bit():
    # tile records: column 0, row 0, both, neither
    assert model.tile_record(0, 5, 2, 3, 8, 100, 7) & 1 == 1
    assert model.tile_record(9, 0, 2, 3, 8, 100, 7) & 1 == 1
    assert model.tile_record(0, 0, 1, 0, 0, 0, 0) & 1 == 1
    assert model.tile_record(9, 5, 2, 3, 8, 0xFFFF, 0xFFFF) & 1 == 0
    assert model.tile_record(63, 127, 2, 127, 63, 0xFFFF, 0xFFFF) & 1 == 0

    # the other fields keep their places
    word = model.tile_record(0, 0, 2, 3, 8, 100, 7)
    assert decode_tile(word) == {"column": 0, "row": 0, "class": 2, "label": 3, "period": 8, "contrast": 100,
                                 "edge": 7}

    # region and merge records keep bit 0 at 0, also with zero fields where a tile has its column and row
    region = {"class": 1, "first_column": 0, "last_column": 0, "first_row": 0, "last_row": 0, "area": 1,
              "period": 0}
    assert model.region_record(0, region) & 1 == 0
    assert model.merge_record(1, 0, 0, 0) & 1 == 0

    # a parameter record of class 0, frame 0 has bits 61:49 at 0 too, and bit 0 is SET0_LOW bit 0
    settings = dict(model.reset_registers(), SET0_LOW=0xFFFFFFFE)
    assert model.parameter_record(0, 0, settings) & 1 == 0
    settings["SET0_LOW"] = 0xFFFFFFFF
    assert model.parameter_record(0, 0, settings) & 1 == 1


def test_search_incomplete_follows_frame_rows():
    # a frame cut inside its third tile row by an early start: the next frame's row 0 is row 0 again
    image = np.random.default_rng(3).integers(0, 256, (96, 2048)).astype(np.uint8)
    first = frame_beats(image)[:70 * LINE]
    beats = np.concatenate([np.zeros(1024, dtype=np.uint64), first, frame_beats(image[:64])])
    records, counters = model.run_case(beats, commit(FRAME_LINES=96))
    assert counters["FRAME_ERRORS"] == 1 and counters["FRAMES"] == 2
    tiles = [decode_tile(word) | {"bit": word & 1} for word in records if word >> 62 == 0]
    assert len(tiles) == 4 * 64
    assert [tile["row"] for tile in tiles[::64]] == [0, 1, 0, 1]
    for tile in tiles:
        assert tile["bit"] == int(tile["column"] == 0 or tile["row"] == 0)
    assert all(word & 1 == 0 for word in records if word >> 62 != 0)


def test_identity():
    assert model.IDENTITY == 0x53470200


def window(a, b, d):
    return dict(model.reset_registers(), WINDOW_SLOPE=((b & 255) << 8) | (a & 255), WINDOW_OFFSET=d & 0xFFFF)


def test_window_half_plane():
    # reset window: every tile inside
    settings = model.reset_registers()
    assert all(model.inside_window(settings, column, row) for column in range(64) for row in range(127))

    # on the line is inside, one below it is outside
    settings = window(3, -2, 10)
    assert model.window_terms(settings) == (3, -2, 10)
    assert model.inside_window(settings, 4, 1)
    assert not model.inside_window(settings, 3, 0)

    # extremes at column 63 and row 126, the last tile row of a 4,095-line frame
    settings = window(-128, -128, -24192)
    assert model.inside_window(settings, 63, 126)
    settings = window(-128, -128, -24191)
    assert not model.inside_window(settings, 63, 126)
    assert model.inside_window(settings, 62, 126) and model.inside_window(settings, 63, 125)
    settings = window(127, 127, 24003)
    assert model.inside_window(settings, 63, 126)
    assert not model.inside_window(settings, 62, 126) and not model.inside_window(settings, 63, 125)
    settings = window(127, -128, -16128)
    assert model.inside_window(settings, 0, 126) and not model.inside_window(settings, 0, 127)


def test_excluded_tile_record():
    settings = dict(window(1, 0, 5), CONTRAST_MIN=0, EDGE_MIN=0)
    periodic = [9600, 19200, 28800, 38400, 28800, 19200, 9600, 300]
    args = (512 * 200, 512 * 200 * 200, 1 << 24, 1 << 24)

    # class 3 with period 0 and the measured contrast and edge
    inside = model.classify(settings, 5, 1, periodic + [300] * 8, periodic, *args)
    outside = model.classify(settings, 4, 1, periodic + [300] * 8, periodic, *args)
    assert inside[:2] == (2, 8)
    assert outside == (3, 0) + inside[2:]

    # label field 0x80, bit 0 as for any tile
    word = model.tile_record(4, 1, 3, model.EXCLUDED_LABEL, 0, outside[2], outside[3])
    assert decode_tile(word)["label"] == 0x80 and (word >> 46) & 1 == 1
    assert word & 1 == 0
    assert model.tile_record(0, 1, 3, model.EXCLUDED_LABEL, 0, 0, 0) & 1 == 1


def test_labeler_skips_excluded_tiles():
    labeler = model.Labeler()

    # row 0: class 1, excluded, class 1; no join through the excluded tile, which takes no label
    assert labeler.tile(0, 0, 1, 0, True) == (0, [])
    assert labeler.tile(1, 0, 3, 0, True) == (0x80, [])
    assert labeler.tile(2, 0, 1, 0, True) == (1, [])
    assert labeler.current[1] is None and labeler.head == 2
    for column in range(3, 64):
        labeler.tile(column, 0, 3, 0, True)
    assert labeler.row_done() == []

    # row 1: tile 1 of class 1 joins neither, although both neighbours of the excluded tile are class 1
    assert labeler.tile(0, 1, 3, 0, False) == (0x80, [])
    assert labeler.tile(1, 1, 1, 0, False) == (2, [])

    # excluded tiles below regions 0 and 1 close them, each on its own
    for column in range(2, 64):
        labeler.tile(column, 1, 3, 0, False)
    closed = labeler.row_done()
    assert [(word >> 54) & 255 for word in closed] == [0, 1]

    # a row of excluded tiles closes the rest
    for column in range(64):
        assert labeler.tile(column, 2, 3, 0, False) == (0x80, [])
    closed = labeler.row_done()
    assert [(word >> 54) & 255 for word in closed] == [2]
    assert all((word >> 52) & 3 == 1 for word in closed)
    assert not any(labeler.allocated)


def test_window_record_and_frames():
    image = np.random.default_rng(4).integers(0, 256, (64, 2048)).astype(np.uint8)
    idle = np.zeros(1024, dtype=np.uint64)
    beats = np.concatenate([idle, frame_beats(image), idle, frame_beats(image)])
    second = 2048 + 64 * LINE
    actions = commit(FRAME_LINES=64, CONTRAST_MIN=0, EDGE_MIN=0, WINDOW_SLOPE=0x01FF, WINDOW_OFFSET=0xFFFE)
    actions += [(second - 2000, 0x018, 0x0000), (second - 2000, 0x01C, 0x0001), (second - 2000, model.COMMIT, 1)]
    records, counters = model.run_case(beats, actions)
    kinds = [word >> 62 for word in records]

    # four parameter records, the window record last, with the frame number
    assert kinds[:4] == [3, 3, 3, 3]
    assert records[3] == (3 << 62) | (3 << 60) | (0xFFFE << 16) | 0x01FF
    second_start = kinds.index(3, 4)
    assert kinds[second_start:second_start + 4] == [3, 3, 3, 3]
    assert records[second_start + 3] == (3 << 62) | (3 << 60) | (1 << 56) | (1 << 16)

    # first frame: A = -1, B = 1, D = -2, inside when r - c >= -2
    tiles = [decode_tile(word) for word in records[:second_start] if word >> 62 == 0]
    assert len(tiles) == 128
    for tile in tiles:
        outside = tile["row"] - tile["column"] < -2
        assert (tile["class"] == 3) == outside
        if outside:
            assert tile["label"] == 0x80 and tile["period"] == 0
    assert all((word >> 52) & 3 != 3 for word in records if word >> 62 == 1)

    # second frame: every tile outside, so no region and no merge record
    tiles = [decode_tile(word) for word in records[second_start:] if word >> 62 == 0]
    assert len(tiles) == 128 and all(tile["class"] == 3 for tile in tiles)
    assert set(kinds[second_start:]) == {0, 3}
    assert counters["WAITING"] == 0


def test_window_record_waits_and_drops():
    # the end pass stalls to line 30 of the next frame, and the four parameter records then drop
    image = np.random.default_rng(6).integers(0, 256, (96, 2048)).astype(np.uint8)
    idle = np.zeros(1024, dtype=np.uint64)
    beats = np.concatenate([idle, frame_beats(image[:64]), frame_beats(image[:64])])
    second = 1024 + 64 * LINE
    actions = commit(FRAME_LINES=64, WINDOW_SLOPE=0x0100, WINDOW_OFFSET=1)
    actions += [(1024 + 40 * LINE, model.READY_LOW, 0), (second + 30 * LINE + 400, model.READY_NORMAL, 0)]
    records, counters = model.run_case(beats, actions)
    windows = [word for word in records if word >> 60 == 15]
    assert len(windows) == 1
    assert counters["REGION_DROPS"] >= 4


def test_waiting_bit():
    image = np.zeros((32, 2048), dtype=np.uint8)
    idle = np.zeros(2048, dtype=np.uint64)
    beats = np.concatenate([idle, frame_beats(image), idle])

    # a commit before the frame's swap: cleared by it
    assert model.run_case(beats, commit(FRAME_LINES=32))[1]["WAITING"] == 0

    # a commit after the last frame start stays waiting, also across a core reset
    late = len(beats) - 100
    assert model.run_case(beats, commit(FRAME_LINES=32) + [(late, model.COMMIT, 1)])[1]["WAITING"] == 1
    actions = commit(FRAME_LINES=32) + [(late - 50, model.COMMIT, 1), (late, model.CORE_RESET, 4)]
    assert model.run_case(beats, actions)[1]["WAITING"] == 1

    # presetn clears it, and a write of COMMIT with bit 0 low does not set it
    actions = commit(FRAME_LINES=32) + [(late - 50, model.COMMIT, 1), (late, model.APB_RESET, 4)]
    assert model.run_case(beats, actions)[1]["WAITING"] == 0
    assert model.run_case(beats, commit(FRAME_LINES=32) + [(late, model.COMMIT, 0)])[1]["WAITING"] == 0


def test_commit_before_a_late_swap_is_refused():
    # the end pass stalls to line 30 of the second frame, so its swap comes late; a commit before it is refused
    image = np.random.default_rng(6).integers(0, 256, (64, 2048)).astype(np.uint8)
    idle = np.zeros(1024, dtype=np.uint64)
    beats = np.concatenate([idle, frame_beats(image), frame_beats(image)])
    second = 1024 + 64 * LINE
    actions = commit(FRAME_LINES=64) + [(1024 + 40 * LINE, model.READY_LOW, 0),
                                        (second + 30 * LINE + 400, model.READY_NORMAL, 0)]
    model.run_case(beats, actions)
    with pytest.raises(model.ModelError):
        model.run_case(beats, actions + [(second + 20 * LINE, model.COMMIT, 1)])
    model.run_case(beats, actions + [(second + 40 * LINE, model.COMMIT, 1)])


def test_no_end_pass_before_the_decision_line():
    # a frame cut before line 31 has no label, so no end pass orders the next swap
    image = np.random.default_rng(8).integers(0, 256, (40, 2048)).astype(np.uint8)
    beats = frame_beats(image)
    last = ((beats >> np.uint64(33)) & np.uint64(1)).astype(bool)
    pixels = (beats & np.uint64(0xFFFFFFFF)).astype(np.uint32).view(np.uint8).reshape(-1, 4)
    segmenter = model.Segmenter()
    segmenter.events = []
    segmenter.late_zones = []
    segmenter.line_errors = []
    segmenter.power_up()
    for lines, has_end_pass in ((30, False), (31, True), (40, True)):
        segmenter.last_end_pass = None
        end = lines * LINE
        segmenter.frame(0, end, "early", 64, pixels[:end], last[:end])
        assert (segmenter.last_end_pass is not None) == has_end_pass


def stalled_queue(short_frames):
    """A 64-line frame stalls its end pass under rec_tready low, then short frames and a long frame start."""
    image = np.random.default_rng(9).integers(0, 256, (64, 2048)).astype(np.uint8)
    idle = np.zeros(1024, dtype=np.uint64)
    short = [frame_beats(image[:1])[:300] for _ in range(short_frames)]
    beats = np.concatenate([idle, frame_beats(image)] + short + [frame_beats(image)])
    last_start = len(beats) - 64 * LINE
    actions = commit(FRAME_LINES=64) + [(1024 + 40 * LINE, model.READY_LOW, 0),
                                        (last_start + 2 * LINE, model.READY_NORMAL, 0)]
    return beats, actions


def test_queue_passes_over_the_oldest_waiting_frame():
    # eight frames start behind the stall: the sixth, seventh and eighth pass over frames 1, 2 and 3
    records, counters = model.run_case(*stalled_queue(7))
    numbers = [(word >> 56) & 15 for word in records if word >> 60 == 0xC]
    assert numbers == [0, 4, 5, 6, 7, 8]
    assert counters["REGION_DROPS"] == 12 and counters["FRAMES"] == 9

    # four short frames and the long one wait, so every frame keeps its records
    records, counters = model.run_case(*stalled_queue(4))
    assert [(word >> 56) & 15 for word in records if word >> 60 == 0xC] == [0, 1, 2, 3, 4, 5]
    assert counters["REGION_DROPS"] == 0


def test_queue_bound_near_free_swaps_is_refused():
    # with rec_tready high the swaps follow the starts by a few cycles, so a sixth quick start is refused
    image = np.zeros((32, 2048), dtype=np.uint8)
    idle = np.zeros(1024, dtype=np.uint64)
    quick = [frame_beats(image[:1])[:100] for _ in range(6)]
    model.run_case(np.concatenate([idle] + quick[:5] + [idle, frame_beats(image)]), commit(FRAME_LINES=32))
    with pytest.raises(model.ModelError):
        model.run_case(np.concatenate([idle] + quick + [idle, frame_beats(image)]), commit(FRAME_LINES=32))
