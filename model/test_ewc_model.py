# ============================================================================
# test_ewc_model.py: hand-worked checks of the reference model
# ============================================================================

import random

import pytest

import ewc_model
from ewc_model import Channel

BLANK = 0x040040040040


def word(fields):
    return fields[0] | fields[1] << 12 | fields[2] << 24 | fields[3] << 36


def send_rows(channel, rows, sof=True, first=0):
    for y, row in enumerate(rows):
        for g in range(first if y == 0 else 0, 256):
            data = row[4 * g] | row[4 * g + 1] << 8 | row[4 * g + 2] << 16 | row[4 * g + 3] << 24
            channel.group(data, sof=sof and y == 0 and g == 0, eol=g == 255)


def run_frame(rows, writes=()):
    channel = Channel(engines=3)
    for offset, value in writes:
        channel.write(offset, value)
    send_rows(channel, rows)
    channel.flush()
    return channel


def line_rows(height):
    row = [0] * 1024
    row[10:14] = [255] * 4
    return [row] * height


def band_rows():
    dark = [0] * 1024
    bright = [255] * 1024
    return [dark, dark, bright, bright, bright, dark, dark, dark]

# ----------------------------------------------------------------------------
# Plateau
# ----------------------------------------------------------------------------

# Grey levels 0, 0, 64, 255, 255 saturate columns 1 to 3. Only column 2 has
# g0 < 128 <= g+. Its samples are 0, 128, 256, 638, 1020, so interval 0 holds
# T4 = 512 and q = floor(32 * 256 / 382) = 21.
def test_plateau_keeps_pixel_before_crossing():
    channel = run_frame([[0, 0, 64] + [255] * 1021] * 4)
    epoch = channel.finish()[0]
    expected = [BLANK] * 1024
    for y in range(4):
        expected[256 * y] = word([0x040, 0x040, 0x815, 0x040])
    assert epoch["map"] == expected
    assert epoch["candidates"] == ([1] + [0] * 255) * 4
    assert epoch["records"] == []
    assert epoch["issue_cycles"] == 1024
    assert channel.read(ewc_model.EDGE_COUNT) == 4

# ----------------------------------------------------------------------------
# Vertical line, row pairing
# ----------------------------------------------------------------------------

# Columns 10 to 13 are bright. The rising edge is kept at column 9 and the
# falling edge at column 14, both with samples 0, 0, 0, 510, 1020 and offset
# +32. a1 = 64 * 9 + 32 = 608, a2 = 64 * 14 - 32 = 864, D = 256 and
# W = (256 * 512 + 1024) >> 11 = 64.
def test_vertical_line_width_below():
    channel = run_frame(line_rows(4), [(ewc_model.WIDTH_LIMITS, 100 << 16 | 65)])
    epoch = channel.finish()[0]
    assert epoch["map"][2] == word([0x040, 0x820, 0x040, 0x040])
    assert epoch["map"][3] == word([0x040, 0x040, 0x420, 0x040])
    assert epoch["records"] == [r for y in range(4) for r in (0x80000000 | y, 0x003A0040)]
    assert channel.read(ewc_model.RECORD_COUNT) == 4


def test_vertical_line_width_above():
    epoch = run_frame(line_rows(4), [(ewc_model.WIDTH_LIMITS, 63 << 16)]).finish()[0]
    assert epoch["records"] == [r for y in range(4) for r in (0x80000000 | y, 0x103A0040)]


def test_vertical_line_width_inside():
    epoch = run_frame(line_rows(4), [(ewc_model.WIDTH_LIMITS, 64 << 16 | 64)]).finish()[0]
    assert epoch["records"] == []


def test_marker_carries_frame_index():
    channel = Channel()
    channel.write(ewc_model.WIDTH_LIMITS, 100 << 16 | 65)
    send_rows(channel, line_rows(4))
    send_rows(channel, line_rows(4))
    channel.flush()
    records = channel.finish()[0]["records"]
    assert records[8:] == [r for y in range(4) for r in (0x80010000 | y, 0x003A0040)]
    assert channel.read(ewc_model.FRAME_COUNT) == 2

# ----------------------------------------------------------------------------
# Horizontal band, column pairing
# ----------------------------------------------------------------------------

# Rows 2 to 4 are bright. Row 1 keeps a sector 12 edge (field 0xE20) and row 5
# a sector 4 edge (field 0x220), both at offset +32. In row 5, e = 4,
# a1 = +32, a2 = 64 * 4 - 32 = 224, D = 192 and W = (192 * 512 + 1024) >> 11
# = 48.
def test_horizontal_band_column_width():
    channel = run_frame(band_rows(), [(ewc_model.WIDTH_LIMITS, 0x3FFF << 16 | 49)])
    epoch = channel.finish()[0]
    expected = [BLANK] * 2048
    expected[256:512] = [0xE20E20E20E20] * 256
    expected[1280:1536] = [0x220220220220] * 256
    assert epoch["map"] == expected
    assert epoch["records"] == [0x80000005] + [0x20010030 | x << 18 for x in range(1024)]
    assert epoch["issue_cycles"] == 6 * 256 + 2 * 2 * 256


def test_horizontal_band_gap_limits_unused():
    epoch = run_frame(band_rows(), [(ewc_model.GAP_LIMITS, 0x3FFF << 16 | 0x3FFF)]).finish()[0]
    assert epoch["records"] == []

# ----------------------------------------------------------------------------
# Frames of one to three rows
# ----------------------------------------------------------------------------

# Rows 0 and 2 of a three-row frame clamp to themselves, so row 0 keeps a
# sector 12 edge and row 2 a sector 4 edge, both at offset +32 as in the band
# above. In row 2, e = 2, a1 = +32, a2 = 64 * 2 - 32 = 96, D = 64 and
# W = (64 * 512 + 1024) >> 11 = 16.
def test_three_row_frame_column_width():
    dark = [0] * 1024
    bright = [255] * 1024
    channel = run_frame([dark, bright, dark], [(ewc_model.WIDTH_LIMITS, 0x3FFF << 16 | 17)])
    epoch = channel.finish()[0]
    assert epoch["map"] == [0xE20E20E20E20] * 256 + [BLANK] * 256 + [0x220220220220] * 256
    assert epoch["records"] == [0x80000002] + [0x20010010 | x << 18 for x in range(1024)]
    assert epoch["issue_cycles"] == 256 + 2 * 2 * 256


# Frames of one, two and three rows back to back, each written its own
# limits before it starts: below, above, then inside.
def test_short_frames_keep_own_settings():
    channel = Channel()
    channel.write(ewc_model.WIDTH_LIMITS, 100 << 16 | 65)
    send_rows(channel, line_rows(1))
    channel.write(ewc_model.WIDTH_LIMITS, 63 << 16)
    send_rows(channel, line_rows(2))
    channel.write(ewc_model.WIDTH_LIMITS, 64 << 16 | 64)
    send_rows(channel, line_rows(3))
    channel.flush()
    epoch = channel.finish()[0]
    assert len(epoch["map"]) == 6 * 256
    for y in range(6):
        assert epoch["map"][256 * y + 2] == word([0x040, 0x820, 0x040, 0x040])
        assert epoch["map"][256 * y + 3] == word([0x040, 0x040, 0x420, 0x040])
    assert epoch["records"] == [0x80000000, 0x003A0040,
                                0x80010000, 0x103A0040, 0x80010001, 0x103A0040]
    assert channel.read(ewc_model.FRAME_COUNT) == 3

# ----------------------------------------------------------------------------
# Zero gradient and the empty field
# ----------------------------------------------------------------------------

def test_zero_gradient_is_sector_four():
    assert ewc_model.sector(0, 0) == 4


def test_sector_boundaries():
    assert ewc_model.sector(256, 0) == 0
    assert ewc_model.sector(256, -50) == 0
    assert ewc_model.sector(256, -51) == 1
    assert ewc_model.sector(-256, -51) == 7
    assert ewc_model.sector(-256, 51) == 9
    assert ewc_model.sector(256, 51) == 15
    assert ewc_model.sector(0, 10) == 12


def test_empty_field_code():
    assert ewc_model.NO_EDGE == 0x040
    assert ewc_model.decode_field(0x040) == (0, 0, -64)
    channel = run_frame([[100] * 1024] * 4, [(ewc_model.THRESHOLD, 0x0080)])
    epoch = channel.finish()[0]
    assert epoch["map"] == [BLANK] * 1024
    assert epoch["candidates"] == [0] * 1024

# ----------------------------------------------------------------------------
# Framing, resets and registers
# ----------------------------------------------------------------------------

def test_reset_cuts_frame():
    channel = Channel()
    channel.write(ewc_model.WIDTH_LIMITS, 100 << 16 | 65)
    send_rows(channel, line_rows(6))
    channel.group(0)
    channel.reset_clk()
    epochs = channel.finish()
    assert len(epochs) == 2
    assert epochs[0]["cut"] is True
    assert len(epochs[0]["map"]) == 4 * 256
    assert epochs[0]["records"] == [r for y in range(4) for r in (0x80000000 | y, 0x003A0040)]
    assert epochs[1]["map"] == []
    assert channel.read(ewc_model.GROUP_COUNT) == 0


def test_settings_apply_from_next_frame():
    channel = Channel()
    send_rows(channel, line_rows(4)[:2])
    channel.write(ewc_model.WIDTH_LIMITS, 100 << 16 | 65)
    send_rows(channel, line_rows(4)[2:], sof=False)
    channel.flush()
    assert channel.finish()[0]["records"] == []


def test_sof_off_column_zero_is_ignored():
    channel = Channel()
    channel.group(0, sof=True)
    channel.group(0, sof=True, eol=True)
    assert channel.read(ewc_model.STATUS) == ewc_model.SOF_ERROR | ewc_model.EOL_ERROR
    assert channel.read(ewc_model.FRAME_COUNT) == 1
    channel.write(ewc_model.STATUS, 0x6, strobe=0x2)
    assert channel.read(ewc_model.STATUS) == 0x6
    channel.write(ewc_model.STATUS, 0x2)
    assert channel.read(ewc_model.STATUS) == 0x4
    with pytest.raises(RuntimeError):
        channel.flush()


def test_flush_request_waits_for_row_end():
    channel = Channel()
    for g in range(10):
        channel.group(0, sof=g == 0)
    channel.write(ewc_model.CONTROL, ewc_model.FLUSH)
    assert channel.read(ewc_model.CONTROL) == ewc_model.FLUSH
    for g in range(10, 256):
        channel.group(0, eol=g == 255)
    assert channel.read(ewc_model.CONTROL) == 0
    assert len(channel.finish()[0]["map"]) == 256


def test_register_reset_values_and_strobes():
    channel = Channel()
    assert channel.read(ewc_model.ID) == 0x45574302
    assert channel.read(ewc_model.PARAMETERS) == 0x00001003
    assert channel.read(ewc_model.THRESHOLD) == 0x00002080
    assert channel.read(ewc_model.WIDTH_LIMITS) == 0x3FFF0000
    assert channel.read(ewc_model.COLUMN_WINDOW) == 0x03FF0000
    assert channel.read(ewc_model.STALL_COUNT) is None
    assert channel.write(0x3C, 1) == ewc_model.DECERR
    assert channel.write(0xFC, 1) == ewc_model.DECERR
    assert channel.read(0x3C) == 0
    assert channel.read(0x11) == 0
    channel.write(ewc_model.THRESHOLD, 0x1234ABCD, strobe=0x1)
    assert channel.read(ewc_model.THRESHOLD) == 0x000020CD
    channel.write(ewc_model.GAP_LIMITS, 0xFFFFFFFF)
    assert channel.read(ewc_model.GAP_LIMITS) == 0x3FFF3FFF
    channel.reset_axi()
    assert channel.read(ewc_model.GAP_LIMITS) == 0x3FFF0000


# ----------------------------------------------------------------------------
# Column window
# ----------------------------------------------------------------------------

def window(first, last):
    return last << 16 | first


def windowed(records, first, last):
    """Records of the full window cut down to one window, markers re-placed."""
    kept = []
    marker = None
    for record in records:
        if record >> 31:
            marker = record
        elif first <= (record >> 18) & 0x3FF <= last:
            if marker is not None:
                kept.append(marker)
                marker = None
            kept.append(record)
    return kept


def test_window_register():
    channel = Channel()
    assert channel.read(ewc_model.COLUMN_WINDOW) == 0x03FF0000
    assert channel.write(ewc_model.COLUMN_WINDOW, 0xFFFFFFFF) == ewc_model.OKAY
    assert channel.read(ewc_model.COLUMN_WINDOW) == 0x03FF03FF
    channel.write(ewc_model.COLUMN_WINDOW, 0x00000000, strobe=0x2)
    assert channel.read(ewc_model.COLUMN_WINDOW) == 0x03FF00FF
    channel.write(ewc_model.COLUMN_WINDOW, 0x01230000, strobe=0x8)
    assert channel.read(ewc_model.COLUMN_WINDOW) == 0x01FF00FF
    channel.write(ewc_model.COLUMN_WINDOW, 0x00450000, strobe=0x4)
    assert channel.read(ewc_model.COLUMN_WINDOW) == 0x014500FF
    channel.write(ewc_model.COLUMN_WINDOW, 0xFC00FC12, strobe=0x1)
    assert channel.read(ewc_model.COLUMN_WINDOW) == 0x01450012
    channel.reset_axi()
    assert channel.read(ewc_model.COLUMN_WINDOW) == 0x03FF0000
    channel.write(ewc_model.COLUMN_WINDOW, window(7, 9))
    channel.reset_clk()
    assert channel.read(ewc_model.COLUMN_WINDOW) == window(7, 9)


# The vertical line gives one record a row, at x = 14.
@pytest.mark.parametrize("first, last, sent", [
    (14, 14, True), (0, 14, True), (14, 1023, True),
    (15, 1023, False), (0, 13, False), (15, 14, False), (1023, 0, False)])
def test_window_gates_row_records(first, last, sent):
    channel = run_frame(line_rows(4), [(ewc_model.WIDTH_LIMITS, 100 << 16 | 65),
                                       (ewc_model.COLUMN_WINDOW, window(first, last))])
    epoch = channel.finish()[0]
    expected = [r for y in range(4) for r in (0x80000000 | y, 0x003A0040)] if sent else []
    assert epoch["records"] == expected
    assert channel.read(ewc_model.RECORD_COUNT) == (4 if sent else 0)
    assert epoch["map"] == run_frame(line_rows(4)).finish()[0]["map"]


# The band gives a column record at every x in row 5.
@pytest.mark.parametrize("first, last", [(0, 0), (1023, 1023), (300, 310), (0, 1023)])
def test_window_gates_column_records(first, last):
    channel = run_frame(band_rows(), [(ewc_model.WIDTH_LIMITS, 0x3FFF << 16 | 49),
                                      (ewc_model.COLUMN_WINDOW, window(first, last))])
    records = channel.finish()[0]["records"]
    assert records == [0x80000005] + [0x20010030 | x << 18 for x in range(first, last + 1)]
    assert channel.read(ewc_model.RECORD_COUNT) == last - first + 1


def test_empty_window_sends_nothing():
    channel = run_frame(band_rows(), [(ewc_model.WIDTH_LIMITS, 0x3FFF << 16 | 49),
                                      (ewc_model.COLUMN_WINDOW, window(512, 511))])
    epoch = channel.finish()[0]
    assert epoch["records"] == []
    assert epoch["map"][1280] == 0x220220220220
    assert channel.read(ewc_model.RECORD_COUNT) == 0
    assert channel.read(ewc_model.EDGE_COUNT) == 2048


# Random bars and blocks: the window drops records and the markers of rows
# left empty, and nothing else.
def test_window_filters_full_records():
    generator = random.Random(5)
    rows = [[40] * 1024 for _ in range(6)]
    for _ in range(60):
        x = generator.randrange(0, 1000)
        y = generator.randrange(0, 6)
        width = generator.randrange(2, 24)
        height = generator.randrange(1, 6)
        grey = generator.randrange(80, 256)
        for row in rows[y:y + height]:
            row[x:x + width] = [grey] * len(row[x:x + width])
    limits = [(ewc_model.THRESHOLD, 0x1090), (ewc_model.WIDTH_LIMITS, 150 << 16 | 60),
              (ewc_model.GAP_LIMITS, 200 << 16 | 50)]
    full = run_frame(rows, limits).finish()[0]
    assert len([r for r in full["records"] if r >> 31]) == 6
    for first, last in ((0, 0), (1023, 1023), (100, 400), (401, 1023), (700, 699)):
        channel = run_frame(rows, limits + [(ewc_model.COLUMN_WINDOW, window(first, last))])
        epoch = channel.finish()[0]
        expected = windowed(full["records"], first, last)
        assert epoch["records"] == expected
        assert epoch["map"] == full["map"]
        assert channel.read(ewc_model.RECORD_COUNT) == sum(1 for r in expected if not r >> 31)
    assert 0 < len(windowed(full["records"], 100, 400)) < len(full["records"])


def test_window_applies_from_next_frame():
    channel = Channel()
    channel.write(ewc_model.WIDTH_LIMITS, 100 << 16 | 65)
    send_rows(channel, line_rows(4)[:2])
    channel.write(ewc_model.COLUMN_WINDOW, window(0, 13))
    send_rows(channel, line_rows(4)[2:], sof=False)
    send_rows(channel, line_rows(4))
    channel.flush()
    records = channel.finish()[0]["records"]
    assert records == [r for y in range(4) for r in (0x80000000 | y, 0x003A0040)]


# A write that follows the frame's first group comes too late for its copy.
def test_window_write_after_first_group():
    channel = Channel()
    channel.write(ewc_model.WIDTH_LIMITS, 100 << 16 | 65)
    channel.group(0, sof=True)
    channel.write(ewc_model.COLUMN_WINDOW, window(0, 13))
    send_rows(channel, line_rows(4), sof=False, first=1)
    send_rows(channel, line_rows(2))
    channel.flush()
    records = channel.finish()[0]["records"]
    assert records == [r for y in range(4) for r in (0x80000000 | y, 0x003A0040)]


def test_short_frames_keep_own_window():
    channel = Channel()
    channel.write(ewc_model.WIDTH_LIMITS, 100 << 16 | 65)
    channel.write(ewc_model.COLUMN_WINDOW, window(14, 14))
    send_rows(channel, line_rows(1))
    channel.write(ewc_model.COLUMN_WINDOW, window(0, 13))
    send_rows(channel, line_rows(2))
    channel.write(ewc_model.COLUMN_WINDOW, window(15, 14))
    send_rows(channel, line_rows(3))
    channel.write(ewc_model.COLUMN_WINDOW, window(10, 20))
    send_rows(channel, line_rows(1))
    channel.flush()
    assert channel.finish()[0]["records"] == [0x80000000, 0x003A0040, 0x80030000, 0x003A0040]
    assert channel.read(ewc_model.RECORD_COUNT) == 2


# Frames started before a reset of axi_clk keep the window of their copy.
def test_window_after_axi_reset():
    channel = Channel()
    channel.write(ewc_model.WIDTH_LIMITS, 100 << 16 | 65)
    channel.write(ewc_model.COLUMN_WINDOW, window(15, 1023))
    for _ in range(3):
        send_rows(channel, line_rows(1))
    channel.group(0, sof=True)
    channel.reset_axi()
    send_rows(channel, line_rows(1), sof=False, first=1)
    channel.flush()
    records = channel.finish()[0]["records"]
    assert channel.read(ewc_model.COLUMN_WINDOW) == 0x03FF0000
    assert records == []
    channel.write(ewc_model.WIDTH_LIMITS, 100 << 16 | 65)
    send_rows(channel, line_rows(1))
    channel.flush()
    assert channel.finish()[0]["records"] == [0x80040000, 0x003A0040]


def test_window_kept_through_clk_reset():
    channel = Channel()
    channel.write(ewc_model.WIDTH_LIMITS, 100 << 16 | 65)
    channel.write(ewc_model.COLUMN_WINDOW, window(0, 13))
    send_rows(channel, line_rows(2))
    channel.reset_clk()
    send_rows(channel, line_rows(4), sof=False)
    channel.flush()
    assert channel.finish()[1]["records"] == []
