# Reference model examples worked by hand

import sys
from pathlib import Path

import numpy as np

sys.path.insert(0, str(Path(__file__).resolve().parent))
import dsv_model as model


def shot(x0, x1, y0, y1, dose):
    return 0x1 << 60 | x0 << 49 | x1 << 38 | y0 << 31 | y1 << 24 | dose


def kernel(c0, c1, c2, c3, c4):
    return 0x4 << 60 | c4 << 32 | c3 << 24 | c2 << 16 | c1 << 8 | c0


def window(code, low, high):
    return 0x5 << 60 | code << 32 | high << 16 | low


SEGMENT_END = 0x2 << 60
STRIPE_END = 0x3 << 60


def zero_codes(segments):
    return [0] * (256 * segments)


def segment_records(records):
    return [record for record in records if record >> 62 == 0b10]


def test_shot_coverage():
    dose = model.render_segment([model.Shot(x0=5, x1=14, y0=18, y1=23, dose=10)])

    # Rows 4 and 5 are covered 2 and 3 quarters, columns 1 to 3 are covered 3, 4 and 2 quarters
    expected = np.zeros((24, 256), dtype=np.int64)
    expected[4, 1:4] = [60, 80, 40]
    expected[5, 1:4] = [90, 120, 60]
    assert (dose == expected).all()


def test_shot_packet_fields():
    packet = 0x17F90008140000FF
    assert shot(1020, 1024, 16, 20, 255) == packet
    assert model.shot_from_packet(packet) == model.Shot(x0=1020, x1=1024, y0=16, y1=20, dose=255)


def test_vertical_centre_only():
    dose = np.zeros((24, 256), dtype=np.int64)
    dose[9, 10] = 1000
    vertical = model.vertical_pass(dose, (255, 0, 0, 0, 0))

    # 255 * 1000 + 128 = 255128, and 255128 >> 8 = 996
    assert vertical[5, 10] == 996
    assert vertical.sum() == 996


def test_vertical_neighbours():
    dose = np.zeros((24, 256), dtype=np.int64)
    dose[9, 10] = 1000
    vertical = model.vertical_pass(dose, (0, 100, 0, 0, 0))

    # 100 * 1000 + 128 = 100128, and 100128 >> 8 = 391
    assert vertical[4, 10] == 391
    assert vertical[6, 10] == 391
    assert vertical.sum() == 782


def test_halo_rows():
    dose = model.render_segment([model.Shot(0, 4, 0, 4, 255), model.Shot(0, 4, 92, 96, 255)])
    vertical = model.vertical_pass(dose, (0, 0, 0, 0, 100))

    # Halo rows 0 and 23 reach stripe rows 0 and 15 through c4: (100 * 4080 + 128) >> 8 = 1594
    assert vertical[0, 0] == 1594
    assert vertical[15, 0] == 1594
    assert vertical.sum() == 2 * 1594


def test_rounding_half_up():
    dose = np.zeros((24, 256), dtype=np.int64)
    dose[4, 0:4] = [127, 128, 383, 384]
    vertical = model.vertical_pass(dose, (1, 0, 0, 0, 0))
    assert list(vertical[0, 0:4]) == [0, 1, 1, 2]


def test_pixel_saturation():
    below = model.render_segment([model.Shot(0, 4, 16, 20, 255)] * 16)
    above = model.render_segment([model.Shot(0, 4, 16, 20, 255)] * 17)

    # 16 * 4080 = 65280 fits, 17 * 4080 = 69360 saturates
    assert below[4, 0] == 65280
    assert above[4, 0] == 65535


def test_pass_saturation():
    dose = np.zeros((24, 256), dtype=np.int64)
    dose[4, 0] = 65535
    dose[5, 0] = 65535

    # 255 * 65535 = 16711425 gives 65279, twice that gives 130558 and saturates
    single = model.vertical_pass(dose, (255, 0, 0, 0, 0))
    double = model.vertical_pass(dose, (255, 255, 0, 0, 0))
    assert single[0, 0] == 65279
    assert double[0, 0] == 65535

    # 65535 * (255 + 2 * 255) = 50134275 saturates in the horizontal pass too
    vertical = np.full((16, 3), 65535, dtype=np.int64)
    horizontal = model.horizontal_pass(vertical, (255, 255, 0, 0, 0))
    assert list(horizontal[0]) == [65535, 65535, 65535]


def test_stripe_across_segments():
    packets = [kernel(128, 64, 0, 0, 0), window(0, 0, 500),
               shot(1020, 1024, 16, 20, 255), SEGMENT_END, SEGMENT_END, STRIPE_END]
    records = model.run(packets, zero_codes(2))

    # Pixel 4080 at column 255 of row 0: V is 2040 and 1020, H reaches 1020, 510 and 510 into segment 1
    assert [hex(r) for r in records] == [hex(r) for r in [
        0x40000FE000010000,
        0x40000FF000030000,
        0x80000000000C0400,
        0x4000100000010000,
        0x8000100000040200,
    ]]


def test_stripe_boundary_is_zero():
    packets = [kernel(128, 64, 0, 0, 0), window(0, 0, 500),
               shot(1020, 1024, 16, 20, 255), SEGMENT_END, STRIPE_END,
               SEGMENT_END, STRIPE_END]
    records = model.run(packets, zero_codes(2))
    assert [hex(r) for r in records] == [hex(r) for r in [
        0x40000FE000010000,
        0x40000FF000030000,
        0x80000000000C0400,
        0x8010000000000000,
    ]]


def test_256th_flagged_column_has_no_record():
    packets = [window(0, 1, 65535), SEGMENT_END, STRIPE_END]
    records = model.run(packets, zero_codes(1))
    assert len(records) == 256
    assert records[0] == 0x400000000000FFFF
    assert records[254] == 0x40000FE00000FFFF
    assert records[255] == 0x8000080000020000


def test_drop_count():
    packets = [STRIPE_END, 0x7 << 60, shot(8, 8, 0, 4, 9), shot(0, 4, 0, 4, 9),
               kernel(1, 1, 1, 1, 1), SEGMENT_END, STRIPE_END]
    assert model.run(packets, zero_codes(1)) == [0x8000000000000004]


def test_drop_count_saturates():
    packets = [0xF << 60] * 600 + [SEGMENT_END, STRIPE_END]
    assert model.run(packets, zero_codes(1)) == [0x80000000000001FF]


def test_drops_after_segment_end_go_to_next_segment():
    packets = [SEGMENT_END, 0x0, 0x0, STRIPE_END, STRIPE_END, SEGMENT_END, STRIPE_END]
    assert model.run(packets, zero_codes(2)) == [0x8000000000000000, 0x8010000000000003]


def test_window_low_above_high_is_dropped():
    dropped = [window(0, 10, 5), SEGMENT_END, STRIPE_END]
    taken = [window(0, 5, 10), SEGMENT_END, STRIPE_END]
    assert model.run(dropped, zero_codes(1)) == [0x8000000000000001]
    assert model.run(taken, zero_codes(1))[-1] == 0x8000080000020000


def test_last_window_wins():
    packets = [window(0, 1, 65535), window(0, 0, 0), SEGMENT_END, STRIPE_END]
    assert model.run(packets, zero_codes(1)) == [0x8000000000000000]


def test_configuration_applies_from_next_stripe():
    packets = [SEGMENT_END, STRIPE_END, window(0, 1, 65535),
               SEGMENT_END, STRIPE_END, SEGMENT_END, STRIPE_END]
    totals = segment_records(model.run(packets, zero_codes(3)))
    assert totals == [0x8000000000000000, 0x8010080000020000, 0x8020080000020000]


def test_open_segment_is_not_reported():
    assert model.run([SEGMENT_END], zero_codes(1)) == []
    assert model.run([SEGMENT_END, 0x0], zero_codes(1)) == []
    assert model.run([SEGMENT_END, STRIPE_END], zero_codes(1)) == [0x8000000000000000]
