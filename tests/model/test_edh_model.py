# ============================================================================
# test_edh_model.py : arithmetic and register checks of the lane model
# ============================================================================

import pathlib

import pytest

import edh_model as model
import gen_cases

CASES = pathlib.Path(__file__).resolve().parents[1] / "cases"


def flat_page(lane, pixel, columns, lines):
    drops = 0
    for line in range(lines):
        codes = lane.line([pixel] * columns, user=line == 0)
        drops += sum(1 for code in codes if code >> 6)
    return drops


def fill_thresholds(lane, ink, value):
    for row in range(model.THRESHOLD_ROWS[ink]):
        lane.write(model.threshold_offset(ink, row), value)


# ============================================================================
# Error shares
# ============================================================================

def test_shares_add_up_to_error():
    for error in range(-512, 512):
        total = model.share(7, error) + model.share(3, error) + model.share_below(error) + model.share(1, error)
        assert total == error


def test_shares_round_toward_minus_infinity():
    assert model.share(7, -1) == -1
    assert model.share(1, -16) == -1
    assert model.share(1, -17) == -2
    assert model.share(7, 15) == 6


def test_rounding_every_share_down_loses_two_levels():
    loss = sum(error - sum(model.share(n, error) for n in (7, 5, 3, 1)) for error in range(-512, 512))
    assert loss / 1024 == pytest.approx(1.875)


def test_pre_sum_and_value_ranges():
    high = model.pre_sum(255, 511, 511, 511)
    low = model.pre_sum(0, -512, -512, -512)
    assert (low, high) == (-288, 543)
    assert high + model.share(7, 511) == 766
    assert low + model.share(7, -512) == -512


# ============================================================================
# Flat tone
# ============================================================================

def test_flat_k3_fires_at_remainder_rate():
    columns, lines = 256, 64
    drops = flat_page(model.Lane(), model.pack_pixel(3, 0, 0, 0), columns, lines)
    ideal = 3 * columns * lines / 85
    assert 0.85 * ideal <= drops <= 1.05 * ideal


def test_flat_k3_never_fires_with_all_shares_rounded_down(monkeypatch):
    monkeypatch.setattr(model, "share_below", lambda error: model.share(5, error))
    assert flat_page(model.Lane(), model.pack_pixel(3, 0, 0, 0), 256, 64) == 0


# ============================================================================
# Level choice
# ============================================================================

def test_thresholds_counted_out_of_order():
    level, error = model.choose_level(120, [200, 50, 100], [0, 85, 170, 255], 0, 1023)
    assert (level, error) == (2, -50)


def test_cap_lowers_level_to_ink_limit():
    volumes = [0, 85, 170, 255]
    assert model.choose_level(300, [43, 128, 213], volumes, 700, 800) == (1, 215)
    assert model.choose_level(300, [43, 128, 213], volumes, 700, 784) == (0, 300)
    assert model.choose_level(300, [43, 128, 213], volumes, 0, 1023) == (3, 45)


def test_cap_skips_zero_volume_level():
    assert model.choose_level(300, [0, 0, 0], [0, 0, 0, 255], 800, 900) == (2, 300)


def test_error_saturates():
    assert model.choose_level(766, [43, 128, 213], [0, 120, 180, 250], 0, 100) == (0, 511)
    lane = model.Lane()
    lane.write(model.OFFSET_VOLUME, 120 | 180 << 8 | 250 << 16)
    lane.write(model.OFFSET_INK_LIMIT, 100)
    codes = lane.line([model.pack_pixel(255, 0, 0, 0)] * 8)
    assert all(code >> 6 == 0 for code in codes)
    assert lane.above[0][:8] == [255, 366, 415, 436, 445, 449, 451, 452]
    codes = lane.line([model.pack_pixel(255, 0, 0, 0)] * 8)
    assert lane.above[0][3:8] == [511] * 5


def test_row_index_for_each_ink():
    assert [model.row_index(c) for c in (0, 31, 32, 255, 479, 480, 510, 765)] == [0, 0, 1, 7, 14, 15, 15, 15]
    lane = model.Lane()
    for ink in (1, 2, 3):
        fill_thresholds(lane, ink, 0xFFFFFF)
    lane.write(model.threshold_offset(1, 7), 0 | 255 << 8 | 255 << 16)
    lane.write(model.threshold_offset(2, 10), 0 | 0 << 8 | 255 << 16)
    lane.write(model.threshold_offset(3, 15), 0)
    code = lane.pixel(model.pack_pixel(255, 0, 0, 0), last=True)
    assert model.unpack_code(code) == (3, 1, 2, 3)


def test_late_change_limits_yellow():
    lane = model.Lane()
    fill_thresholds(lane, 3, 0)
    lane.late_enable = True
    lane.late_level = 5
    assert model.unpack_code(lane.pixel(model.pack_pixel(255, 255, 255, 0), last=True, user=True))[3] == 2
    lane.late_level = 15
    assert model.unpack_code(lane.pixel(model.pack_pixel(255, 255, 255, 0), last=True, user=True))[3] == 3


# ============================================================================
# Lines and pages
# ============================================================================

def test_first_line_after_reset_is_page_start():
    pixels = [model.pack_pixel(90, 40, 200, 7)] * 50
    marked = model.Lane()
    marked.line(pixels, user=True)
    reference = marked.line(pixels, user=True)
    unmarked = model.Lane()
    unmarked.line(pixels)
    unmarked.reset()
    assert unmarked.line(pixels) == reference


def test_marker_inside_line_is_ignored():
    pixels = [model.pack_pixel(90, 40, 200, 7)] * 50
    plain = model.Lane()
    plain.line(pixels, user=True)
    expected = plain.line(pixels)
    marked = model.Lane()
    marked.line(pixels, user=True)
    codes = [marked.pixel(data, last=index == 49, user=index == 3) for index, data in enumerate(pixels)]
    assert codes == expected


def test_overlong_line_saturates_recorded_length():
    lane = model.Lane()
    lane.line([model.pack_pixel(100, 100, 100, 100)] * 1600, user=True)
    assert lane.overlong
    assert lane.above_length == 1536
    assert lane.write(model.OFFSET_STATUS, 0)
    assert lane.overlong
    lane.write(model.OFFSET_STATUS, 1)
    assert not lane.overlong


def test_line_above_reads_zero_beyond_its_length():
    lane = model.Lane()
    lane.line([model.pack_pixel(100, 0, 0, 0)] * 20, user=True)
    lane.line([model.pack_pixel(100, 0, 0, 0)] * 20)
    lane.line([model.pack_pixel(100, 0, 0, 0)] * 7)
    assert lane.above_length == 7
    assert lane.above[0][10] != 0
    assert lane.above_error(0, 10) == 0
    assert lane.above_error(0, 6) == lane.above[0][6]


# ============================================================================
# Registers
# ============================================================================

def test_register_reset_values():
    lane = model.Lane()
    for offset in model.register_offsets():
        in_map, data = lane.read(offset)
        assert in_map
        if offset < model.OFFSET_VOLUME:
            assert data == 43 | 128 << 8 | 213 << 16
        elif offset < model.OFFSET_INK_LIMIT:
            assert data == 85 | 170 << 8 | 255 << 16
        elif offset == model.OFFSET_INK_LIMIT:
            assert data == 1023
        else:
            assert data == 0


def test_unused_offsets_and_bits():
    lane = model.Lane()
    used = set(model.register_offsets())
    assert len(used) == 48
    for offset in range(256):
        if offset not in used:
            assert lane.read(offset) == (False, 0)
            assert not lane.write(offset, 0xFFFFFFFF)
    lane.write(model.threshold_offset(2, 3), 0xFFFFFFFF)
    lane.write(model.OFFSET_INK_LIMIT, 0xFFFFFFFF)
    lane.write(model.OFFSET_LATE_CHANGE, 0xFFFFFFFF)
    assert lane.read(model.threshold_offset(2, 3)) == (True, 0xFFFFFF)
    assert lane.read(model.OFFSET_INK_LIMIT) == (True, 0x3FF)
    assert lane.read(model.OFFSET_LATE_CHANGE) == (True, 0)


# ============================================================================
# Generated vectors
# ============================================================================

def test_committed_cases_are_current(tmp_path):
    gen_cases.write_cases(tmp_path)
    for generated in sorted(tmp_path.iterdir()):
        assert generated.read_text() == (CASES / generated.name).read_text(), generated.name
