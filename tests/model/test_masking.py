# Row masking and positions

import wse_model as model

OFFSETS = [dy for dy in range(-4, 5) if dy]
TALLEST = 65535


def masked(row, height):
    return [dy for dy in OFFSETS if model.row_masked(row, dy, height)]


def masked_sixteen_bit(row, height):
    # unsigned 16-bit row arithmetic, as a narrow position counter would do it
    return [dy for dy in OFFSETS if (row + dy) & 0xFFFF > height - 1]


def test_height_one():
    print("H=1 row 0:", masked(0, 1))
    assert masked(0, 1) == OFFSETS


def test_height_two():
    print("H=2 rows 0, 1:", masked(0, 2), masked(1, 2))
    assert masked(0, 2) == [-4, -3, -2, -1, 2, 3, 4]
    assert masked(1, 2) == [-4, -3, -2, 1, 2, 3, 4]


def test_tallest_tile_first_rows():
    assert masked(0, TALLEST) == [-4, -3, -2, -1]
    assert masked(3, TALLEST) == [-4]
    assert masked(4, TALLEST) == []


def test_tallest_tile_last_rows():
    expected = {65530: [], 65531: [4], 65532: [3, 4], 65533: [2, 3, 4], 65534: [1, 2, 3, 4]}
    for row, offsets in expected.items():
        print(f"H=65535 row {row}:", masked(row, TALLEST))
        assert masked(row, TALLEST) == offsets


def test_tallest_tile_rows_after_the_run():
    assert masked(65535, TALLEST) == [1, 2, 3, 4]
    assert masked(65538, TALLEST) == [-3, -2, -1, 1, 2, 3, 4]


def test_tile_rows_in_a_run():
    span = TALLEST * model.COLUMNS
    assert model.tile_row(-1, TALLEST, 2) == -1
    assert model.tile_row(-2100, TALLEST, 2) == -17
    assert model.tile_row(span - 1, TALLEST, 2) == 65534
    assert model.tile_row(span, TALLEST, 2) == 0
    assert model.tile_row(2 * span - 1, TALLEST, 2) == 65534
    assert model.tile_row(2 * span + 3 * model.COLUMNS, TALLEST, 2) == 65538


def test_positions_fit_eighteen_bits():
    # allow 24 rows of lag and tap reach on either side of the run
    first = -24
    last = TALLEST - 1 + 24
    print(f"row positions from {first} to {last}")
    assert model.fits(first, 18) and model.fits(last, 18)
    assert not model.fits(last, 17)


def test_sixteen_bit_rows_unmask_taps_at_tallest_tile():
    for row in range(65530, 65535):
        print(f"row {row}: 18-bit {masked(row, TALLEST)}, 16-bit {masked_sixteen_bit(row, TALLEST)}")
    assert masked_sixteen_bit(65534, TALLEST) != masked(65534, TALLEST)
