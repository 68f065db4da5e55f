"""Lane arithmetic against hand-worked values."""

from fractions import Fraction

import pytest

import aqp_model as model


def test_seed_table_ends():
    assert model.SEED[0] == 65028
    assert model.SEED[63] == 32897


def test_seed_table_middle_entries():
    # 2^16 / (1 + 32.5/64) = 43464.29 and 2^16 / (1 + 36.5/64) = 41734.37
    assert model.SEED[32] == 43464
    assert model.SEED[36] == 41734
    assert all(a > b for a, b in zip(model.SEED, model.SEED[1:]))


def test_reciprocal_error_bound_over_every_intra():
    # r1 never exceeds the true reciprocal and stays within 6 units of
    # 2^-(16 + k) below it, for every 14-bit intra cost
    worst = Fraction(0)
    for intra in range(1, 1 << 14):
        r1, k = model.reciprocal(intra)
        error = Fraction(1 << (16 + k), intra) - r1
        assert 0 <= error < 6, intra
        assert r1 < 1 << 16
        worst = max(worst, error)
    assert worst > 5


def test_reciprocal_by_hand():
    # intra 100: k 6, xm 12800, idx 36, r0 41734, e 65862, r1 41941
    assert model.reciprocal(100) == (41941, 6)
    # intra 1: xm 8192, r0 65028, e 66044, r1 65532
    assert model.reciprocal(1) == (65532, 0)


def test_known_amounts():
    # 300 * 60 / 100 is exactly 180, but the truncated reciprocal gives 179
    assert model.amount(100, 40, 200) == 179
    assert model.amount(1, 0, 0) == 0
    assert model.amount(1, 0, 65535) == 65532
    assert model.amount(16383, 0, 65535) == 81915


def test_amount_zero_cases():
    assert model.amount(0, 0, 65535) == 0
    assert model.amount(500, 900, 1000) == 0
    assert model.amount(500, 500, 1000) == 0


def test_amount_never_exceeds_exact_quotient():
    # the reciprocal is low by less than 6 parts in 32768
    for intra in (1, 2, 3, 63, 64, 65, 1000, 8191, 8192, 16383):
        for inter in (0, intra // 3, intra - 1):
            for propagate in (0, 1, 4095, 65535):
                exact = (intra + propagate) * (intra - inter) // intra
                value = model.amount(intra, inter, propagate)
                assert exact - exact * 6 // 32768 - 1 <= value <= exact


def test_weight_factor():
    assert model.weight_factor(20, 0) == 20
    assert model.weight_factor(20, 1) == 44
    assert model.weight_factor(0, 1) == 64
    assert model.weight_factor(0, 0) == 0


@pytest.mark.parametrize('mvy, rows', [
    (-256, {2}),
    (-255, {2, 3}),
    (-193, {3, 4}),
    (192, {16}),
    (255, {17, 18}),
])
def test_vertical_reach_r8(mvy, rows):
    assert {gy for _, gy, w in model.split(0, 10, 0, mvy) if w} == rows


def test_reach_is_eight_rows_and_32_columns():
    # rows y - 8 to y + 8 and columns x - 32 to x + 32, as the admission check assumes
    for mvy in range(-256, 256):
        for mvx in (-1024, -1, 0, 1, 1023):
            for gx, gy, weight in model.split(40, 10, mvx, mvy):
                if weight:
                    assert 2 <= gy <= 18 and 8 <= gx <= 72


def test_bilinear_split_by_hand():
    # X = 96 + 10, Y = 64 - 5: bx 3, fx 10, by 1, fy 27
    parts = model.split(3, 2, 10, -5)
    assert parts == [(3, 1, 110), (4, 1, 50), (3, 2, 594), (4, 2, 270)]
    values = [model.part_value(1000, w) for _, _, w in parts]
    assert values == [107, 49, 580, 264]


def test_split_negative_vector_uses_arithmetic_shift():
    # X = -1, so bx = -1 and fx = 31
    assert model.split(0, 0, -1, 0)[:2] == [(-1, 0, 32), (0, 0, 992)]


def test_part_rounds_half_up():
    assert model.part_value(1, 512) == 1
    assert model.part_value(1, 511) == 0
    assert model.part_value(3, 512) == 2


def test_bank_word_field_mapping():
    assert model.bank_location(0, 0, 480) == (0, 0, 0)
    assert model.bank_location(1, 0, 480) == (1, 0, 0)
    assert model.bank_location(0, 1, 480) == (2, 0, 0)
    assert model.bank_location(1, 1, 480) == (3, 0, 0)
    assert model.bank_location(2, 0, 480) == (0, 0, 1)
    assert model.bank_location(16, 0, 480) == (0, 1, 0)
    assert model.bank_location(0, 2, 480) == (0, 30, 0)
    assert model.bank_location(0, 16, 480) == (0, 240, 0)
    assert model.bank_location(479, 269, 480) == (3, (134 * 30 + 29) % 256, 7)


def test_stride_follows_the_width():
    assert [model.stride(width) for width in (4, 16, 17, 32, 33, 479, 480)] == [1, 1, 2, 2, 3, 30, 30]
    assert model.bank_location(5, 7, 4) == (3, 3, 2)
    assert model.bank_location(31, 269, 32) == (3, (134 * 2 + 1) % 256, 7)
    assert model.word_number(20, 9, 17) == (1, 4 * 2 + 1)


def test_footprint_touches_each_bank_once():
    for x, y, mvx, mvy in ((0, 0, 5, 7), (3, 4, -17, 33), (10, 9, 64, -64)):
        banks = sorted(model.bank_location(gx, gy, 480)[0] for gx, gy, _ in model.split(x, y, mvx, mvy))
        assert banks == [0, 1, 2, 3]


def test_record_pack_round_trip():
    record = model.Record(intra=16383, inter=1, mvx=-1024, mvy=255, weight=63,
                          propagate=65535, activity=4095, dest=3, step=2, share=1, last=1)
    assert model.Record.unpack(record.pack()) == record
    assert model.Record(mvy=-1).pack() == 0x1FF << 39
    assert model.Record(last=1).pack() == 1 << 87
