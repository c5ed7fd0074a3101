# Segmenter reference model

import numpy as np

# Total lag count of the design
LAGS = 16

LINE_BEATS = 512
LINE_PIXELS = 2048
TILE = 32
COLUMNS = 64
LABELS = 128
FIFO_RECORDS = 17

# Register map: address -> (name, mask, reset value)
REGISTERS = {
    0x004: ("FRAME_LINES", 0xFFF, 0x400),
    0x008: ("CONTRAST_MIN", 0xFFFF, 64),
    0x00C: ("EDGE_MIN", 0xFFFF, 64),
    0x010: ("PERIOD_MATCH", 0xFFFF, 1024),
    0x014: ("PERIOD_RISE", 0xFFFF, 2048),
    0x018: ("WINDOW_SLOPE", 0xFFFF, 0),
    0x01C: ("WINDOW_OFFSET", 0xFFFF, 0),
    0x020: ("SET0_LOW", 0xFFFFFFFF, 0),
    0x024: ("SET0_HIGH", 0xFFFF, 0),
    0x028: ("SET1_LOW", 0xFFFFFFFF, 0),
    0x02C: ("SET1_HIGH", 0xFFFF, 0),
    0x030: ("SET2_LOW", 0xFFFFFFFF, 0),
    0x034: ("SET2_HIGH", 0xFFFF, 0),
}
COMMIT = 0x040

# ID register: function version 2 (tile window), metal revision 0
IDENTITY_ADDRESS = 0x000
IDENTITY = 0x53470200

# Tiles outside the window
EXCLUDED = 3
EXCLUDED_LABEL = 0x80

# Pseudo-addresses of bench actions
READY_LOW = 0xF00
READY_NORMAL = 0xF01
CORE_RESET = 0xF20
APB_RESET = 0xF21
BOTH_RESETS = 0xF22

# Margins in beats around record bursts, where the outcome would hang on pipeline timing
QUIET_BEATS = 1024
PASS_BEATS = 400
RESUME_BEATS = 1024

# Beats after the model's swap within which the RTL's swap can still come
SWAP_BEATS = 1024

# Frames that can wait for their swaps
WAITING_FRAMES = 5

# First decision line of a frame
DECISION_LINE = TILE - 1


# Lines of a case's .counts file: the five counters, then STATUS bit 5
COUNT_NAMES = ("TILE_DROPS", "REGION_DROPS", "LINE_ERRORS", "FRAME_ERRORS", "FRAMES", "WAITING")


class ModelError(Exception):
    pass


def reset_registers():
    return {name: reset for name, _mask, reset in REGISTERS.values()}


def signed(value, bits):
    value &= (1 << bits) - 1
    return value - (1 << bits) if value >> (bits - 1) else value


def window_terms(settings):
    """A, B and D of the window, signed."""
    slope = settings["WINDOW_SLOPE"]
    return signed(slope, 8), signed(slope >> 8, 8), signed(settings["WINDOW_OFFSET"], 16)


def inside_window(settings, column, row):
    """Tile (c, r) is inside when A*c + B*r >= D; a tile on the line is inside."""
    a, b, d = window_terms(settings)
    return a * column + b * row >= d


def search_incomplete(column, row):
    """Tile record bit 0: column 0 skips the horizontal period search, row 0 the vertical one."""
    return int(column == 0 or row == 0)


def tile_record(column, row, klass, label, period, contrast, edge):
    word = (column << 56) | (row << 49) | (klass << 47) | (label << 39)
    word |= (period << 33) | (contrast << 17) | (edge << 1)
    word |= search_incomplete(column, row)
    return word


def region_record(root, region):
    word = (1 << 62) | (root << 54) | (region["class"] << 52)
    word |= (region["first_column"] << 46) | (region["last_column"] << 40)
    word |= (region["first_row"] << 33) | (region["last_row"] << 26)
    word |= (region["area"] << 13) | (region["period"] << 7)
    return word


def merge_record(old, root, column, row):
    return (2 << 62) | (old << 54) | (root << 46) | (column << 40) | (row << 33)


def parameter_record(klass, frame_number, settings):
    low = settings["SET%d_LOW" % klass]
    high = settings["SET%d_HIGH" % klass]
    return (3 << 62) | (klass << 60) | (frame_number << 56) | (high << 32) | low


def window_record(frame_number, settings):
    """Fourth parameter record of a frame: class field 3, D in 31:16, B in 15:8, A in 7:0."""
    return (3 << 62) | (EXCLUDED << 60) | (frame_number << 56) | (settings["WINDOW_OFFSET"] << 16) | \
        settings["WINDOW_SLOPE"]


def parameter_records(frame_number, settings):
    return [parameter_record(klass, frame_number, settings) for klass in range(3)] + \
        [window_record(frame_number, settings)]


def record_type(word):
    return ("tile", "region", "merge", "parameter")[word >> 62]


def tile_totals(image, row, lags):
    """Totals of every tile of a tile row, from the frame's lines (int64, lines x 2048)."""
    horizontal = lags - 8
    first = row * TILE
    block = image[first:first + TILE]
    lines = np.arange(first, first + TILE)

    # horizontal lags
    lag_h = np.zeros((COLUMNS, horizontal), dtype=np.int64)
    for dx in range(1, horizontal + 1):
        difference = np.zeros_like(block)
        difference[:, dx:] = np.abs(block[:, dx:] - block[:, :-dx])
        partial = difference.reshape(TILE, COLUMNS, TILE).sum(axis=2)
        lag_h[:, dx - 1] = (partial >> 2).sum(axis=0)

    # vertical lags
    lag_v = np.zeros((COLUMNS, 8), dtype=np.int64)
    for dy in range(1, 9):
        valid = lines >= dy
        above = image[np.maximum(lines - dy, 0)]
        difference = np.abs(block - above) * valid[:, None]
        partial = difference.reshape(TILE, COLUMNS, TILE).sum(axis=2)
        lag_v[:, dy - 1] = (partial >> 2).sum(axis=0)

    # texture sums
    total = block.reshape(TILE, COLUMNS, TILE).sum(axis=(0, 2))
    square = (block * block).reshape(TILE, COLUMNS, TILE).sum(axis=(0, 2))
    gradient = np.zeros_like(block)
    gradient[:, 1:] = (block[:, 1:] - block[:, :-1]) ** 2
    grad_h = gradient.reshape(TILE, COLUMNS, TILE).sum(axis=(0, 2))
    above = image[np.maximum(lines - 1, 0)]
    gradient = ((block - above) ** 2) * (lines >= 1)[:, None]
    grad_v = gradient.reshape(TILE, COLUMNS, TILE).sum(axis=(0, 2))
    return lag_h, lag_v, total, square, grad_h, grad_v


def period_search(lag_sums, match, rise):
    """Period m of one axis, or 0."""
    values = [int(v) for v in lag_sums]
    best = 1
    for index in range(2, len(values)):
        if values[index] < values[best]:
            best = index
    peak = max(values[:best])
    if values[best] <= match and peak >= values[best] + rise:
        return best + 1
    return 0


def classify(settings, column, row, lag_h, lag_v, total, square, grad_h, grad_v):
    contrast = (int(square) - ((int(total) * int(total)) >> 10)) >> 10
    edge = ((int(grad_h) + int(grad_v)) >> 11) & 0xFFFF
    match = settings["PERIOD_MATCH"]
    rise = settings["PERIOD_RISE"]
    period = 0
    if column > 0:
        period = period_search(lag_h, match, rise)
    if period == 0 and row > 0:
        lag = period_search(lag_v, match, rise)
        if lag:
            period = 32 | lag
    if not inside_window(settings, column, row):
        return EXCLUDED, 0, contrast, edge
    if contrast < settings["CONTRAST_MIN"] and edge < settings["EDGE_MIN"]:
        klass = 0
    elif period:
        klass = 2
    else:
        klass = 1
    return klass, period, contrast, edge


class Labeler:
    def __init__(self):
        self.reset()

    def reset(self):
        self.parent = list(range(LABELS))
        self.allocated = [False] * LABELS
        self.next_free = [(label + 1) % LABELS for label in range(LABELS)]
        self.head = 0
        self.regions = [None] * LABELS
        self.clear_rows()

    def clear_rows(self):
        self.north = [None] * COLUMNS
        self.current = [None] * COLUMNS

    def allocate(self):
        label = self.head
        if self.allocated[label]:
            raise ModelError("free list ran dry")
        self.head = self.next_free[label]
        self.allocated[label] = True
        self.parent[label] = label
        return label

    def free(self, label):
        self.allocated[label] = False
        self.next_free[label] = self.head
        self.head = label

    def tile(self, column, row, klass, period, first_row):
        """Labels one tile; returns its records in order."""

        # excluded tile: no label, no join, entry left invalid
        if klass == EXCLUDED:
            self.current[column] = None
            return EXCLUDED_LABEL, []

        records = []
        west = None
        north = None
        if column > 0 and self.current[column - 1] is not None and self.current[column - 1][1] == klass:
            west = self.current[column - 1][0]
        if not first_row and self.north[column] is not None and self.north[column][1] == klass:
            north = self.north[column][0]

        # new region
        if west is None and north is None:
            label = self.allocate()
            self.regions[label] = {"class": klass, "first_column": column, "last_column": column,
                                   "first_row": row, "last_row": row, "area": 1, "period": period}

        # join one region
        elif west is None or north is None or west == north:
            label = north if north is not None else west
            region = self.regions[label]
            region["first_column"] = min(region["first_column"], column)
            region["last_column"] = max(region["last_column"], column)
            region["first_row"] = min(region["first_row"], row)
            region["last_row"] = max(region["last_row"], row)
            region["area"] += 1

        # join two regions, north wins
        else:
            label = north
            winner = self.regions[north]
            loser = self.regions[west]
            self.parent[west] = north
            winner["first_column"] = min(winner["first_column"], loser["first_column"], column)
            winner["last_column"] = max(winner["last_column"], loser["last_column"], column)
            winner["first_row"] = min(winner["first_row"], loser["first_row"], row)
            winner["last_row"] = max(winner["last_row"], loser["last_row"], row)
            winner["area"] += loser["area"] + 1
            for entries in (self.north, self.current):
                for index, entry in enumerate(entries):
                    if entry is not None and entry[0] == west:
                        entries[index] = (north, entry[1])
            records.append(merge_record(west, north, column, row))

        self.current[column] = (label, klass)
        return label, records

    def closing_pass(self, row):
        """Closes every root that no entry of row holds; returns the region records."""
        held = {entry[0] for entry in row if entry is not None}
        records = []
        for label in range(LABELS):
            if not self.allocated[label]:
                continue
            if self.parent[label] != label:
                self.free(label)
            elif label not in held:
                records.append(region_record(label, self.regions[label]))
                self.free(label)
        return records

    def row_done(self):
        self.north = self.current
        self.current = [None] * COLUMNS
        return self.closing_pass(self.north)

    def frame_done(self):
        records = self.closing_pass([None] * COLUMNS)
        self.clear_rows()
        return records


class Segmenter:
    """Runs a case: beats (34-bit words), actions (beat index, address, data)."""

    def __init__(self, lags=LAGS):
        self.lags = lags
        self.notes = []

    # state after both resets
    def power_up(self):
        self.registers = reset_registers()
        self.holding = reset_registers()
        self.waiting = False
        self.core_reset(0)

    def core_reset(self, index):
        self.active = reset_registers()
        self.shadow = dict(self.holding)
        self.frame_number = 0
        self.labeler = Labeler()
        self.last_end_pass = None
        self.reset_time = index
        if index:
            self.reset_times.append(index)

    def apply(self, action):
        index, address, data = action
        if address in REGISTERS:
            _name, mask, _reset = REGISTERS[address]
            self.registers[REGISTERS[address][0]] = data & mask
        elif address == COMMIT:
            if data & 1:
                self.holding = dict(self.registers)
                self.shadow = dict(self.holding)
                self.commits.append(index)
                self.waiting = True
        elif address == CORE_RESET:
            self.check_quiet(index, "core reset")
            self.core_reset(index)
        elif address == APB_RESET:
            self.registers = reset_registers()
            self.waiting = False
        elif address == BOTH_RESETS:
            self.check_quiet(index, "reset")
            self.registers = reset_registers()
            self.waiting = False
            self.holding = reset_registers()
            self.core_reset(index)
        elif address == READY_LOW:
            if self.window_start is not None:
                raise ModelError("ready already low at beat %d" % index)
            self.window_start = index
        elif address == READY_NORMAL:
            if self.window_start is None:
                raise ModelError("ready not low at beat %d" % index)
            self.windows.append((self.window_start, index))
            self.window_start = None

    def check_quiet(self, index, what):
        if self.window_start is not None:
            raise ModelError("%s at beat %d inside a ready window" % (what, index))
        for event in reversed(self.events):
            if event["time"] < index - QUIET_BEATS:
                break
            if event["time"] < index + 1:
                raise ModelError("%s at beat %d falls within %d beats of a record" % (what, index, QUIET_BEATS))

    def emit(self, time, word, frame=None):
        """Queues a record produced after the beat at index time."""
        self.events.append({"time": time, "word": word, "kind": record_type(word), "frame": frame})

    def run(self, beats, actions):
        beats = np.asarray(beats, dtype=np.uint64)
        count = len(beats)
        data = (beats & np.uint64(0xFFFFFFFF)).astype(np.uint32)
        user = ((beats >> np.uint64(32)) & np.uint64(1)).astype(bool)
        last = ((beats >> np.uint64(33)) & np.uint64(1)).astype(bool)
        pixels = data.view(np.uint8).reshape(count, 4)
        user_index = np.flatnonzero(user)
        actions = sorted(actions, key=lambda action: action[0])

        self.events = []
        self.windows = []
        self.window_start = None
        self.commits = []
        self.frame_starts = []
        self.reset_times = []
        self.late_zones = []
        self.line_errors = []
        self.frame_errors = []
        self.power_up()

        position = 0
        action_index = 0
        while True:
            # next frame start
            following = np.searchsorted(user_index, position)
            start = int(user_index[following]) if following < len(user_index) else count
            while action_index < len(actions) and actions[action_index][0] <= start:
                self.apply(actions[action_index])
                action_index += 1
            if start >= count:
                break

            # swap and parameter records; the swap makes every commit so far active
            self.active = dict(self.shadow)
            self.waiting = False
            self.frame_starts.append(start)
            swap_time = start + 0.2
            if self.last_end_pass is not None:
                swap_time = max(swap_time, self.last_end_pass + 0.1)
            for word in parameter_records(self.frame_number, self.active):
                self.emit(swap_time, word, len(self.frame_starts) - 1)
            self.frame_number = (self.frame_number + 1) & 15
            self.last_end_pass = None

            # frame end: length, early start, core reset or end of beats
            lines = self.active["FRAME_LINES"]
            nominal_end = start + lines * LINE_BEATS
            following = np.searchsorted(user_index, start + 1)
            early = int(user_index[following]) if following < len(user_index) else count + 1
            reset = count + 1
            for index, address, _data in actions[action_index:]:
                if index > start and address in (CORE_RESET, BOTH_RESETS):
                    reset = index
                    break
            end = min(nominal_end, early, reset, count)
            if end == nominal_end:
                ending = "length"
            elif end == reset:
                ending = "reset"
            elif end == early:
                ending = "early"
                self.frame_errors.append(early)
            else:
                ending = "open"

            self.frame(start, end, ending, lines, pixels[start:end], last[start:end])

            # actions inside the frame
            while action_index < len(actions) and actions[action_index][0] <= end:
                self.apply(actions[action_index])
                action_index += 1
            position = end

        if self.window_start is not None:
            self.windows.append((self.window_start, float("inf")))
        return self.finish(count)

    def frame(self, start, end, ending, frame_lines, pixels, last):
        beats = end - start
        complete = beats // LINE_BEATS

        # line errors
        place = np.arange(beats) % LINE_BEATS
        wrong = np.flatnonzero(last & (place != LINE_BEATS - 1))
        missing = np.flatnonzero(~last & (place == LINE_BEATS - 1))
        self.line_errors.extend((start + wrong).tolist())
        self.line_errors.extend((start + missing).tolist())

        # frame image, partial line padded
        padded = np.zeros(((beats + LINE_BEATS - 1) // LINE_BEATS) * LINE_BEATS, dtype=np.int64).repeat(4)
        padded[:beats * 4] = pixels.reshape(-1)
        image = padded.reshape(-1, LINE_PIXELS)

        # late zones, lines 30 and 31 of each tile row
        for row_line in range(30, (beats + LINE_BEATS - 1) // LINE_BEATS, TILE):
            zone_start = start + row_line * LINE_BEATS
            self.late_zones.append((zone_start, min(zone_start + 2 * LINE_BEATS, end)))

        # tile rows
        row = 0
        single_pass = False
        while (row + 1) * TILE - 1 < complete or ((row + 1) * TILE - 1 == complete and beats % LINE_BEATS >= 8):
            decision = row * TILE + TILE - 1
            line_start = start + decision * LINE_BEATS
            columns = COLUMNS if decision < complete else (beats % LINE_BEATS) // 8
            totals = tile_totals(image, row, self.lags)
            for column in range(columns):
                klass, period, contrast, edge = classify(
                    self.active, column, row, *(total[column] for total in totals))
                label, records = self.labeler.tile(column, row, klass, period, row == 0)
                time = line_start + 8 * column + 7
                for word in records:
                    self.emit(time, word)
                self.emit(time, tile_record(column, row, klass, label, period, contrast, edge))
            if columns == COLUMNS:
                pass_time = line_start + LINE_BEATS - 0.5
                if ending == "length" and decision == frame_lines - 1:
                    single_pass = True
                    for word in self.labeler.frame_done():
                        self.emit(pass_time, word)
                    self.last_end_pass = pass_time
                else:
                    for word in self.labeler.row_done():
                        self.emit(pass_time, word)
            row += 1

        # end pass against an empty row, only once the first decision line has started
        if ending in ("length", "early") and not single_pass and complete >= DECISION_LINE:
            pass_time = end - 1 + 0.6
            for word in self.labeler.frame_done():
                self.emit(pass_time, word)
            self.last_end_pass = pass_time
        if ending == "reset":
            self.labeler.clear_rows()

    def late_zone_at(self, time):
        """Line 30 or 31 streams after the beat at index time."""
        following = int(np.floor(time)) + 1
        for zone_start, zone_end in self.late_zones:
            if zone_start <= following < zone_end:
                return True
        return False

    def next_late_start(self, time):
        following = int(np.floor(time)) + 1
        starts = [zone_start for zone_start, _zone_end in self.late_zones if zone_start > following]
        return min(starts) if starts else float("inf")

    def finish(self, count):
        """Passes the records through the FIFO and the ready windows."""
        kept = []
        tile_drops = []
        region_drops = []
        stall = float("-inf")
        windows = sorted(self.windows)

        # FIFO empty at each window start
        for window_start, _window_end in windows:
            for event in self.events:
                if window_start - QUIET_BEATS <= event["time"] < window_start:
                    raise ModelError("ready window at beat %d starts within %d beats of a record"
                                     % (window_start, QUIET_BEATS))

        held = {}
        swaps = {}
        queue = FrameQueue(self.frame_starts, self.reset_times)
        for event in self.events:
            time = max(event["time"], stall)
            frame = event["frame"]
            if frame is not None and frame not in swaps:
                swaps[frame] = time
                region_drops.extend(queue.swap(frame, time))
            if frame in queue.passed_over:
                continue
            window = None
            for window_start, window_end in windows:
                if window_start <= time < window_end:
                    window = (window_start, window_end)
            if window is None or held.get(window, 0) < FIFO_RECORDS:
                if window is not None:
                    held[window] = held.get(window, 0) + 1
                kept.append(event)
                continue
            window_end = window[1]

            # tile and merge records dropped at once
            if event["kind"] in ("tile", "merge"):
                if window_end - 128 <= time:
                    raise ModelError("tile record at beat %.1f too close to a ready window end" % time)
                tile_drops.append(time)
                continue

            # region and parameter records wait until line 30
            if self.late_zone_at(time):
                region_drops.append(time)
                continue
            late_start = self.next_late_start(time)
            if window_end + RESUME_BEATS <= late_start:
                stall = window_end
                kept.append(event)
            elif window_end >= late_start + PASS_BEATS:
                stall = late_start
                region_drops.append(late_start)
            else:
                raise ModelError("ready window end at beat %d too close to line 30 at beat %d"
                                 % (window_end, late_start))

        # commits away from frame starts and from swaps that waited for a stalled end pass
        for commit in self.commits:
            for frame, start in enumerate(self.frame_starts):
                swap = start if frame in queue.passed_over else swaps[frame]
                if start - QUIET_BEATS < commit < swap + QUIET_BEATS:
                    raise ModelError("commit at beat %d within %d beats of the frame start at beat %d or its swap "
                                     "at beat %.1f" % (commit, QUIET_BEATS, start, swap))

        # counters since the last core reset
        def since(times):
            return min(0xFFFF, sum(1 for time in times if time >= self.reset_time))

        records = [event["word"] for event in kept]
        counters = {
            "TILE_DROPS": since(tile_drops),
            "REGION_DROPS": since(region_drops),
            "LINE_ERRORS": since(self.line_errors),
            "FRAME_ERRORS": since(self.frame_errors),
            "FRAMES": since(self.frame_starts),
            "WAITING": int(self.waiting),
        }
        return records, counters


class FrameQueue:
    """Frames that started and wait for their swaps, in the order of the model's swaps.

    Swaps come in frame order at the model's times, and the RTL's swap follows the model's within
    SWAP_BEATS. A frame surely waits at a later start that comes before its swap, and surely has its swap
    once SWAP_BEATS have passed.
    """

    def __init__(self, starts, resets):
        self.starts = starts
        self.resets = resets
        self.next_start = 0
        self.waiting = []
        self.swapped = []
        self.passed_over = set()

    def swap(self, frame, time):
        """Takes the frame starts before the swap at time; returns the times of the drops they gave."""
        drops = []
        while self.next_start <= frame or (self.next_start < len(self.starts) and self.starts[self.next_start] < time):
            drops.extend(self.start(self.next_start))
            self.next_start += 1
        if frame in self.waiting:
            self.waiting.remove(frame)
            self.swapped.append(time)
        return drops

    def start(self, frame):
        begin = self.starts[frame]

        # a core reset clears the count
        if any(self.starts[older] < reset <= begin for older in self.waiting for reset in self.resets):
            self.waiting = [older for older in self.waiting
                            if not any(self.starts[older] < reset <= begin for reset in self.resets)]
        recent = sum(1 for time in self.swapped if time <= begin < time + SWAP_BEATS)
        drops = []
        if len(self.waiting) == WAITING_FRAMES:
            oldest = self.waiting.pop(0)
            self.passed_over.add(oldest)
            drops = [begin] * 4
        elif recent and len(self.waiting) + recent >= WAITING_FRAMES:
            raise ModelError("frame start at beat %d may find %d frames waiting, depending on when %d swaps "
                             "before it came" % (begin, WAITING_FRAMES, recent))
        self.waiting.append(frame)
        return drops


def run_case(beats, actions, lags=LAGS):
    """Record stream and counters of one case."""
    return Segmenter(lags).run(beats, actions)


def read_hex(path):
    with open(path) as handle:
        return [line.split() for line in handle if line.strip() and not line.startswith("//")]


def main():
    import argparse

    parser = argparse.ArgumentParser(description="Run a vector case through the model and compare")
    parser.add_argument("case", help="path without extension, for example tests/cases/vectors/workload")
    arguments = parser.parse_args()

    # read the case
    beats = np.array([int(fields[0], 16) for fields in read_hex(arguments.case + ".beats")], dtype=np.uint64)
    actions = [tuple(int(field, 16) for field in fields) for fields in read_hex(arguments.case + ".apb")]
    records, counters = run_case(beats, actions)

    # compare with the stored results
    expected = [int(fields[0], 16) for fields in read_hex(arguments.case + ".records")]
    counts = [int(fields[0], 16) for fields in read_hex(arguments.case + ".counts")]
    names = COUNT_NAMES
    same = records == expected and counts == [counters[name] for name in names]
    print("%s: %d beats, %d records, %s, %s" % (arguments.case, len(beats), len(records),
                                                 " ".join("%s=%d" % (name, counters[name]) for name in names),
                                                 "matches" if same else "DIFFERS"))
    return 0 if same else 1


if __name__ == "__main__":
    raise SystemExit(main())
