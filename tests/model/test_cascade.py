# Cascade against a plain 2D reference

import pytest

import wse_model as model
from gen_cases import Xorshift32

WIDTH = model.COLUMNS


def clamp(value, bits):
    return max(-(1 << (bits - 1)), min((1 << (bits - 1)) - 1, value))


def reference_step(frame, coef, shift):
    """One time step of one tile, written with 2D indices and floor division."""
    height = len(frame)

    def p(row, column):
        if 0 <= row < height and 0 <= column < WIDTH:
            return frame[row][column][2]
        return 0

    result = []
    for row in range(height):
        line = []
        for column in range(WIDTH):
            k, pm1, p0 = frame[row][column]
            accumulator = coef[0] * p0 // 2 ** shift[0]
            for d in range(1, 5):
                total = p(row, column - d) + p(row, column + d) + p(row - d, column) + p(row + d, column)
                accumulator += coef[d] * total // 2 ** shift[d]
            level = clamp((accumulator + 2048) // 4096, 20)
            following = clamp(2 * p0 - pm1 + (k * level + 32768) // 65536, 16)
            line.append((k, p0, following))
        result.append(line)
    return result


def random_points(generator, count, scale):
    points = []
    for _ in range(count):
        p0 = generator.signed(scale)
        pm1 = clamp(p0 + generator.signed(scale // 4), 16)
        points.append((generator.below(65536), pm1, p0))
    return points


def reference_beats(points, settings, tiles):
    beats = []
    size = settings.height * WIDTH
    for tile in range(tiles):
        flat = points[tile * size:(tile + 1) * size]
        frame = [flat[row * WIDTH:(row + 1) * WIDTH] for row in range(settings.height)]
        for _ in range(settings.active):
            frame = reference_step(frame, settings.coef, settings.shift)
        first = 4 * settings.active
        last = WIDTH - 1 - first
        for line in frame:
            for column in range(first, last + 1):
                _, previous, current = line[column]
                beats.append((int(column == last), ((previous & 0xFFFF) << 16) | (current & 0xFFFF)))
    return beats


COEFFICIENT_SETS = {
    "laplacian": (model.LAPLACIAN_COEF, model.LAPLACIAN_SHIFT),
    "strong": ((-32768, 32767, -20000, 12345, -32768), (0, 0, 1, 3, 15)),
}


@pytest.mark.parametrize("height", [1, 2, 5])
@pytest.mark.parametrize("active", [1, 2, 3, 4])
@pytest.mark.parametrize("name", sorted(COEFFICIENT_SETS))
def test_cascade_matches_reference(height, active, name):
    coef, shift = COEFFICIENT_SETS[name]
    settings = model.Settings(height, active, coef, shift)
    tiles = 3
    generator = Xorshift32(1000 * height + 10 * active + len(name))
    points = random_points(generator, tiles * height * WIDTH, 20000)

    clamps = {}
    beats = model.cascade(points, settings, tiles, clamps)
    expected = reference_beats(points, settings, tiles)
    print(f"H={height} A={active} {name}: {len(beats)} beats, clamps {clamps}")
    assert len(beats) == tiles * height * model.beats_per_row(active)
    assert beats == expected


def test_strong_set_clamps_level_both_ways():
    coef, shift = COEFFICIENT_SETS["strong"]
    settings = model.Settings(3, 1, coef, shift)
    points = random_points(Xorshift32(7), 3 * WIDTH, 32767)
    clamps = {}
    model.cascade(points, settings, 1, clamps)
    print(f"clamps {clamps}")
    assert clamps.get("level_high") and clamps.get("level_low")


def test_beats_follow_columns_and_tlast():
    # with zero coefficients and p(n-1) = p(n) every stage passes p(n) through unchanged
    settings = model.Settings(2, 3, (0,) * 5, (0,) * 5)
    points = [(0, column, column) for _ in range(2 * 2) for column in range(WIDTH)]
    beats = model.cascade(points, settings, 2)
    per_row = model.beats_per_row(3)
    assert len(beats) == 4 * per_row
    for number, (tlast, data) in enumerate(beats):
        column = 12 + number % per_row
        assert data == (column << 16) | column
        assert tlast == (column == WIDTH - 13)


def test_tiles_are_independent():
    settings = model.Settings(4, 2, model.LAPLACIAN_COEF, model.LAPLACIAN_SHIFT)
    size = settings.height * WIDTH
    points = random_points(Xorshift32(99), 2 * size, 30000)
    pair = model.cascade(points, settings, 2)
    alone = model.cascade(points[size:], settings, 1)
    assert pair[len(pair) // 2:] == alone


def test_latency_table():
    table = {active: model.latency(active) for active in range(1, 5)}
    print("latency", table)
    assert table == {1: 535, 2: 1067, 3: 1599, 4: 2131}
    assert all(model.latency(active) == 532 * active + 3 for active in table)


def test_throughput():
    assert model.beats_per_row(3) == 104
    assert model.updates_per_cycle(3) == 2.4375
