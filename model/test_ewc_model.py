# ============================================================================
# test_ewc_model.py: hand-worked checks of the reference model
# ============================================================================

import pytest

import ewc_model
from ewc_model import Channel

BLANK = 0x040040040040


def word(fields):
    return fields[0] | fields[1] << 12 | fields[2] << 24 | fields[3] << 36


def send_rows(channel, rows, sof=True):
    for y, row in enumerate(rows):
        for g in range(256):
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
    assert channel.read(ewc_model.ID) == 0x45574301
    assert channel.read(ewc_model.PARAMETERS) == 0x00001003
    assert channel.read(ewc_model.THRESHOLD) == 0x00002080
    assert channel.read(ewc_model.WIDTH_LIMITS) == 0x3FFF0000
    assert channel.read(ewc_model.STALL_COUNT) is None
    assert channel.write(0x1C, 1) == ewc_model.DECERR
    assert channel.read(0x11) == 0
    channel.write(ewc_model.THRESHOLD, 0x1234ABCD, strobe=0x1)
    assert channel.read(ewc_model.THRESHOLD) == 0x000020CD
    channel.write(ewc_model.GAP_LIMITS, 0xFFFFFFFF)
    assert channel.read(ewc_model.GAP_LIMITS) == 0x3FFF3FFF
    channel.reset_axi()
    assert channel.read(ewc_model.GAP_LIMITS) == 0x3FFF0000
