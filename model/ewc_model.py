# ============================================================================
# ewc_model.py: bit-exact reference model of the channel
# ============================================================================

GROUPS_PER_ROW = 256
PIXELS_PER_ROW = 1024
RECORD_FIFO_DEPTH = 16
NO_EDGE = 0x040
NO_OFFSET = -64

ROW = 0
COLUMN = 1

# ----------------------------------------------------------------------------
# Registers
# ----------------------------------------------------------------------------

ID = 0x00
CONTROL = 0x04
STATUS = 0x08
PARAMETERS = 0x0C
THRESHOLD = 0x10
WIDTH_LIMITS = 0x14
GAP_LIMITS = 0x18
COLUMN_WINDOW = 0x1C
GROUP_COUNT = 0x20
EDGE_COUNT = 0x24
RECORD_COUNT = 0x28
FRAME_COUNT = 0x2C
STALL_COUNT = 0x30
HOLD_COUNT = 0x34

IDENTIFIER = 0x45574302
THRESHOLD_RESET = 0x00002080
LIMITS_RESET = 0x3FFF0000
WINDOW_RESET = 0x03FF0000
THRESHOLD_MASK = 0x0000FFFF
LIMITS_MASK = 0x3FFF3FFF
WINDOW_MASK = 0x03FF03FF

FLUSH = 0x1
CLEAR = 0x2
FLUSH_BUSY = 0x1
SOF_ERROR = 0x2
EOL_ERROR = 0x4

OKAY = 0b00
DECERR = 0b11

COUNTERS = (GROUP_COUNT, EDGE_COUNT, RECORD_COUNT, FRAME_COUNT)
REGISTERS = (ID, CONTROL, STATUS, PARAMETERS, THRESHOLD, WIDTH_LIMITS,
             GAP_LIMITS, COLUMN_WINDOW) + COUNTERS + (STALL_COUNT, HOLD_COUNT)

# ----------------------------------------------------------------------------
# Sector table
# ----------------------------------------------------------------------------

# axis, polarity, n+ (dx, dy), half step (dx1, dy1), whole step (dx2, dy2), C
SECTORS = (
    (ROW,    1, +1,  0, +4,  0, +8,  0, 512),
    (ROW,    1, +1,  0, +4, -2, +7, -3, 473),
    (ROW,    1, +1, -1, +3, -3, +6, -6, 362),
    (COLUMN, 0,  0, -1, +2, -4, +3, -7, 473),
    (COLUMN, 0,  0, -1,  0, -4,  0, -8, 512),
    (COLUMN, 0,  0, -1, -2, -4, -3, -7, 473),
    (ROW,    0, -1, -1, -3, -3, -6, -6, 362),
    (ROW,    0, -1,  0, -4, -2, -7, -3, 473),
    (ROW,    0, -1,  0, -4,  0, -8,  0, 512),
    (ROW,    0, -1,  0, -4, +2, -7, +3, 473),
    (ROW,    0, -1, +1, -3, +3, -6, +6, 362),
    (COLUMN, 1,  0, +1, -2, +4, -3, +7, 473),
    (COLUMN, 1,  0, +1,  0, +4,  0, +8, 512),
    (COLUMN, 1,  0, +1, +2, +4, +3, +7, 473),
    (ROW,    1, +1, +1, +3, +3, +6, +6, 362),
    (ROW,    1, +1,  0, +4, +2, +7, +3, 473),
)


def sector(gx, gy):
    u = abs(gx)
    v = 256 * abs(gy)
    if v < 51 * u:
        j = 0
    elif v < 171 * u:
        j = 1
    elif v < 383 * u:
        j = 2
    elif v < 1287 * u:
        j = 3
    else:
        j = 4

    if gy <= 0:
        return j if gx >= 0 else 8 - j
    return 8 + j if gx < 0 else (16 - j) % 16


def field(polarity, sector_index, offset):
    return (polarity << 11) | (sector_index << 7) | (offset & 0x7F)


def decode_field(value):
    offset = value & 0x7F
    if offset >= 64:
        offset -= 128
    return (value >> 11) & 1, (value >> 7) & 0xF, offset

# ----------------------------------------------------------------------------
# Profile
# ----------------------------------------------------------------------------

def _tap(d):
    return (0, d) if d >= 0 else (-1, 8 + d)


def _sample_plan():
    # Per sector: for m = -2 .. +2, the tap offsets and weights of one sample
    plan = []
    for entry in SECTORS:
        dx1, dy1, dx2, dy2 = entry[4:8]
        steps = ((-dx2, -dy2), (-dx1, -dy1), (0, 0), (dx1, dy1), (dx2, dy2))
        samples = []
        for dx, dy in steps:
            bx, fx = _tap(dx)
            by, fy = _tap(dy)
            samples.append((bx, by, (8 - fy) * (8 - fx), (8 - fy) * fx,
                            fy * (8 - fx), fy * fx))
        plan.append(tuple(samples))
    return tuple(plan)


SAMPLE_PLAN = _sample_plan()
SEARCH_ORDER = (-1, 0, -2, 1)


def samples(padded, xi, yi, sector_index):
    # padded holds the frame with one clamped pixel on every side
    result = []
    for bx, by, w00, w10, w01, w11 in SAMPLE_PLAN[sector_index]:
        upper = padded[yi + by]
        lower = padded[yi + by + 1]
        x0 = xi + bx
        value = (w00 * upper[x0] + w10 * upper[x0 + 1]
                 + w01 * lower[x0] + w11 * lower[x0 + 1])
        result.append((value + 8) >> 4)
    return result


def crossing(profile, threshold):
    level = 4 * threshold
    for i in SEARCH_ORDER:
        low = profile[i + 2]
        high = profile[i + 3]
        if low < level <= high:
            q = (32 * (level - low)) // (high - low)
            return max(-63, min(63, 32 * i + q))
    return None

# ----------------------------------------------------------------------------
# Frame processing
# ----------------------------------------------------------------------------

def _padded_rows(rows):
    padded = [[row[0]] + row + [row[-1]] for row in rows]
    return [padded[0]] + padded + [padded[-1]]


def process_frame(groups, settings, frame_index, rows_kept=None):
    """Map words, records, candidate counts and edge count of one frame.

    groups holds the frame's accepted groups in order, whole rows only. A
    frame of one to three rows follows the same rules as a taller one.
    settings is (T, TM, WIDTH_MIN, WIDTH_MAX, GAP_MIN, GAP_MAX, COL_FIRST,
    COL_LAST).
    rows_kept limits the result to the first rows of the frame.
    """
    threshold, magnitude_threshold = settings[0], settings[1]
    height = len(groups) // GROUPS_PER_ROW
    if rows_kept is None:
        rows_kept = height

    # Pixels
    rows = []
    for y in range(height):
        row = []
        for data in groups[y * GROUPS_PER_ROW:(y + 1) * GROUPS_PER_ROW]:
            row.extend((data & 0xFF, (data >> 8) & 0xFF,
                        (data >> 16) & 0xFF, (data >> 24) & 0xFF))
        rows.append(row)
    if height == 0 or rows_kept <= 0:
        return [], [], [], 0
    grey = _padded_rows(rows)

    # Gradient
    magnitudes = []
    sectors = []
    for yi in range(1, height + 1):
        north = grey[yi - 1]
        centre = grey[yi]
        south = grey[yi + 1]
        magnitude_row = []
        sector_row = []
        for xi in range(1, PIXELS_PER_ROW + 1):
            west = xi - 1
            east = xi + 1
            gx = (north[east] + 2 * centre[east] + south[east]
                  - north[west] - 2 * centre[west] - south[west])
            gy = (south[west] + 2 * south[xi] + south[east]
                  - north[west] - 2 * north[xi] - north[east])
            magnitude_row.append(min(abs(gx) + abs(gy), 255))
            sector_row.append(sector(gx, gy))
        magnitudes.append(magnitude_row)
        sectors.append(sector_row)
    magnitude = _padded_rows(magnitudes)

    # Suppression and profile
    words = []
    candidates = []
    field_rows = []
    edges = 0
    for y in range(rows_kept):
        yi = y + 1
        magnitude_row = magnitude[yi]
        sector_row = sectors[y]
        fields = [NO_EDGE] * PIXELS_PER_ROW
        counts = [0] * GROUPS_PER_ROW
        for x in range(PIXELS_PER_ROW):
            xi = x + 1
            m = magnitude_row[xi]
            if m < magnitude_threshold:
                continue
            k = sector_row[x]
            entry = SECTORS[k]
            dx = entry[2]
            dy = entry[3]
            m_plus = magnitude[yi + dy][xi + dx]
            m_minus = magnitude[yi - dy][xi - dx]
            if m == 255 and (m_plus == 255 or m_minus == 255):
                g_plus = grey[yi + dy][xi + dx]
                if not grey[yi][xi] < threshold <= g_plus:
                    continue
            elif not (m >= m_minus and m > m_plus):
                continue
            counts[x >> 2] += 1
            offset = crossing(samples(grey, xi, yi, k), threshold)
            if offset is not None:
                fields[x] = field(entry[1], k, offset)
                edges += 1
        for g in range(GROUPS_PER_ROW):
            base = 4 * g
            words.append(fields[base] | (fields[base + 1] << 12)
                         | (fields[base + 2] << 24) | (fields[base + 3] << 36))
        candidates.extend(counts)
        field_rows.append(fields)

    records = pair(field_rows, settings, frame_index)
    return words, records, candidates, edges

# ----------------------------------------------------------------------------
# Pairing
# ----------------------------------------------------------------------------

def measure(a1, a2, cosine):
    distance = max(a2 - a1, 0)
    return min((distance * cosine + 1024) >> 11, 16383)


def pair(field_rows, settings, frame_index):
    width_min, width_max, gap_min, gap_max, column_first, column_last = settings[2:8]
    records = []

    # Open-edge table
    table_polarity = [0] * PIXELS_PER_ROW
    table_offset = [NO_OFFSET] * PIXELS_PER_ROW
    table_count = [0] * PIXELS_PER_ROW

    for y, fields in enumerate(field_rows):
        marker = 0x80000000 | ((frame_index & 0xFFF) << 16) | (y & 0xFFFF)
        marker_due = True
        open_polarity = None
        open_position = 0
        for x in range(PIXELS_PER_ROW):
            elapsed = min(table_count[x] + 1, 255)
            value = fields[x]
            closed = None

            if value != NO_EDGE:
                polarity, k, offset = decode_field(value)
                axis = SECTORS[k][0]
                sign = 1 if polarity else -1
            else:
                axis = None

            # Along the row
            if axis == ROW:
                position = 64 * x + sign * offset
                if open_polarity is not None and open_polarity != polarity:
                    closed = (open_polarity, open_position, position)
                open_polarity = polarity
                open_position = position

            # Down the column
            if axis == COLUMN:
                empty = (y == 0 or table_offset[x] == NO_OFFSET
                         or elapsed == 255)
                if not empty and table_polarity[x] != polarity:
                    first = table_offset[x]
                    if not table_polarity[x]:
                        first = -first
                    closed = (table_polarity[x], first,
                              64 * elapsed + sign * offset)
                table_polarity[x] = polarity
                table_offset[x] = offset
                table_count[x] = 0
            elif y == 0:
                table_offset[x] = NO_OFFSET
                table_count[x] = 0
            else:
                table_count[x] = elapsed

            # Limits
            if closed is None:
                continue
            first_polarity, a1, a2 = closed
            distance = measure(a1, a2, SECTORS[k][8])
            kind = 0 if first_polarity else 1
            low, high = (width_min, width_max) if kind == 0 else (gap_min, gap_max)
            if distance < low:
                bound = 0
            elif distance > high:
                bound = 1
            else:
                continue

            # Column window, on x of the second edge
            if not column_first <= x <= column_last:
                continue
            if marker_due:
                records.append(marker)
                marker_due = False
            records.append((kind << 30) | (axis << 29) | (bound << 28)
                           | (x << 18) | (k << 14) | distance)
    return records

# ----------------------------------------------------------------------------
# Channel
# ----------------------------------------------------------------------------

class Channel:
    """Channel seen at accepted groups, flushes, resets and register accesses.

    epochs holds one dict for each clk reset epoch, the first one starting at
    construction: map (48-bit words), records (32-bit), candidates (one count
    per map word), issue_cycles, and cut (the epoch was ended by reset_clk).
    """

    def __init__(self, engines=3):
        if not 1 <= engines <= 15:
            raise ValueError("engines must be 1 to 15")
        self.engines = engines
        self.epochs = []
        self._reset_registers()
        self._start_epoch()

    # Epochs and resets

    def _start_epoch(self):
        self.epochs.append({"map": [], "records": [], "cut": False,
                            "issue_cycles": 0, "candidates": []})
        self._column = 0
        self._frame_groups = None
        self._frame_settings = None
        self._frame_index = 0
        self._next_frame_index = 0
        self._start_pending = True
        self._flush_pending = False
        self._status = 0
        self._counters = dict.fromkeys(COUNTERS, 0)

    def _reset_registers(self):
        self._threshold = THRESHOLD_RESET
        self._width_limits = LIMITS_RESET
        self._gap_limits = LIMITS_RESET
        self._column_window = WINDOW_RESET

    def reset_clk(self):
        if self._frame_groups is not None:
            complete_rows = len(self._frame_groups) // GROUPS_PER_ROW
            self._close_frame(complete_rows - 2)
        self.epochs[-1]["cut"] = True
        self._start_epoch()

    def reset_axi(self):
        self._reset_registers()

    def finish(self):
        return self.epochs

    # Pixel stream

    def group(self, data, sof=False, eol=False):
        if not 0 <= data <= 0xFFFFFFFF:
            raise ValueError("group data must be 32 bits")

        # Markers
        column = self._column
        if sof and column != 0:
            self._status |= SOF_ERROR
        if bool(eol) != (column == GROUPS_PER_ROW - 1):
            self._status |= EOL_ERROR

        # Frame start
        if self._start_pending or (sof and column == 0):
            if self._frame_groups is not None:
                self._close_frame()
            self._frame_groups = []
            self._frame_settings = self._settings()
            self._frame_index = self._next_frame_index
            self._next_frame_index += 1
            self._start_pending = False
            self._count(FRAME_COUNT, 1)

        self._frame_groups.append(data)
        self._count(GROUP_COUNT, 1)
        self._column = (column + 1) % GROUPS_PER_ROW

        if self._flush_pending and self._column == 0:
            self._flush()

    def flush(self):
        if self._column != 0:
            raise RuntimeError("flush requested at column %d of a row" % self._column)
        self._flush()

    def _flush(self):
        if self._frame_groups is not None:
            self._close_frame()
        self._start_pending = True
        self._flush_pending = False

    def _settings(self):
        return (self._threshold & 0xFF, (self._threshold >> 8) & 0xFF,
                self._width_limits & 0x3FFF, (self._width_limits >> 16) & 0x3FFF,
                self._gap_limits & 0x3FFF, (self._gap_limits >> 16) & 0x3FFF,
                self._column_window & 0x3FF, (self._column_window >> 16) & 0x3FF)

    def _close_frame(self, rows_kept=None):
        words, records, candidates, edges = process_frame(
            self._frame_groups, self._frame_settings, self._frame_index, rows_kept)
        epoch = self.epochs[-1]
        epoch["map"].extend(words)
        epoch["records"].extend(records)
        epoch["candidates"].extend(candidates)
        engines = self.engines
        epoch["issue_cycles"] += sum(max(1, -(-c // engines)) for c in candidates)
        self._count(EDGE_COUNT, edges)
        self._count(RECORD_COUNT, sum(1 for r in records if not r >> 31))
        self._frame_groups = None

    def _count(self, counter, amount):
        self._counters[counter] = (self._counters[counter] + amount) & 0xFFFFFFFF

    # Register port

    @staticmethod
    def _decode(offset):
        if not 0 <= offset <= 0xFF:
            raise ValueError("AXI4-Lite address is 8 bits")
        return offset & 0x3 == 0 and offset in REGISTERS

    def write(self, offset, value, strobe=0xF):
        if not self._decode(offset):
            return DECERR
        lanes = 0
        for byte in range(4):
            if strobe >> byte & 1:
                lanes |= 0xFF << (8 * byte)
        value &= lanes

        if offset == THRESHOLD:
            self._threshold = ((self._threshold & ~lanes) | value) & THRESHOLD_MASK
        elif offset == WIDTH_LIMITS:
            self._width_limits = ((self._width_limits & ~lanes) | value) & LIMITS_MASK
        elif offset == GAP_LIMITS:
            self._gap_limits = ((self._gap_limits & ~lanes) | value) & LIMITS_MASK
        elif offset == COLUMN_WINDOW:
            self._column_window = ((self._column_window & ~lanes) | value) & WINDOW_MASK
        elif offset == CONTROL:
            if value & CLEAR:
                self._counters = dict.fromkeys(COUNTERS, 0)
            if value & FLUSH and not self._flush_pending:
                self._flush_pending = True
                if self._column == 0:
                    self._flush()
        elif offset == STATUS:
            self._status &= ~(value & (SOF_ERROR | EOL_ERROR))
        return OKAY

    def read(self, offset):
        if not self._decode(offset):
            return 0
        if offset == ID:
            return IDENTIFIER
        if offset == CONTROL:
            return FLUSH if self._flush_pending else 0
        if offset == STATUS:
            return self._status | (FLUSH_BUSY if self._flush_pending else 0)
        if offset == PARAMETERS:
            return (RECORD_FIFO_DEPTH << 8) | self.engines
        if offset == THRESHOLD:
            return self._threshold
        if offset == WIDTH_LIMITS:
            return self._width_limits
        if offset == GAP_LIMITS:
            return self._gap_limits
        if offset == COLUMN_WINDOW:
            return self._column_window
        if offset in self._counters:
            return self._counters[offset]
        return None
