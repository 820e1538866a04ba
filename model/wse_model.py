#!/usr/bin/env python3
# wse_engine reference model

import argparse
import sys
from typing import NamedTuple

COLUMNS = 128
RADIUS = 4
STAGE_LAG = RADIUS * COLUMNS + RADIUS
STAGE_DEPTH = 12
LATENCY_FIXED = 3

LAPLACIAN_COEF = (-23324, 26214, -26214, 26631, -14980)
LAPLACIAN_SHIFT = (0, 2, 5, 8, 11)


class Settings(NamedTuple):
    height: int
    active: int
    coef: tuple
    shift: tuple


def fits(value, bits):
    return -(1 << (bits - 1)) <= value < (1 << (bits - 1))


def to_signed(value, bits):
    value &= (1 << bits) - 1
    if value >> (bits - 1):
        return value - (1 << bits)
    return value


def saturate(value, bits):
    high = (1 << (bits - 1)) - 1
    low = -(1 << (bits - 1))
    return max(low, min(high, value))


def round_half_up(value, shift):
    return (value + (1 << (shift - 1))) >> shift


def laplacian(p0, taps, coef, shift):
    """Return L for a centre value and its masked taps.

    taps[d - 1] holds the four taps at distance d (west, east, north, south).
    """
    sums = [p0] + [sum(group) for group in taps]
    accumulator = 0
    for d in range(RADIUS + 1):
        assert fits(sums[d], 18)
        product = coef[d] * sums[d]
        assert fits(product, 34)
        accumulator += product >> shift[d]
    assert fits(accumulator, 40)
    return saturate(round_half_up(accumulator, 12), 20)


def update(p0, pm1, k, level):
    term = round_half_up(k * level, 16)
    assert fits(term, 21)
    return saturate(2 * p0 - pm1 + term, 16)


def tile_row(index, height, tiles):
    """Row of raster index `index` counted in its own tile of the run.

    Rows before the run are negative, rows after it continue the last tile.
    """
    row = index // COLUMNS
    if row < 0:
        return row
    if row >= tiles * height:
        return row - (tiles - 1) * height
    return row % height


def row_masked(row, dy, height):
    return row + dy < 0 or row + dy > height - 1


def step(points, settings, tiles, clamps=None):
    """Advance a run of tiles by one time step.

    points is the raster stream of the run, one (k, p(n-1), p(n)) per point,
    and the result is the stream of (k, p(n), p(n+1)) that the next stage takes.
    Horizontal taps follow the raster stream across row ends and read zero
    outside the run, so halo columns near the run's ends can differ from the
    hardware, which never lets them reach an output column.
    """
    height = settings.height
    total = len(points)
    assert total == tiles * height * COLUMNS

    def stream_p(index):
        if 0 <= index < total:
            return points[index][2]
        return 0

    result = []
    for index, (k, pm1, p0) in enumerate(points):
        # gather the taps, masking rows outside the tile
        row = tile_row(index, height, tiles)
        taps = []
        for d in range(1, RADIUS + 1):
            west = stream_p(index - d)
            east = stream_p(index + d)
            north = 0 if row_masked(row, -d, height) else points[index - d * COLUMNS][2]
            south = 0 if row_masked(row, d, height) else points[index + d * COLUMNS][2]
            taps.append((west, east, north, south))

        # update the point
        level = laplacian(p0, taps, settings.coef, settings.shift)
        following = update(p0, pm1, k, level)

        # count saturation events
        if clamps is not None:
            unclamped = 2 * p0 - pm1 + round_half_up(k * level, 16)
            if unclamped > following:
                clamps["p_high"] = clamps.get("p_high", 0) + 1
            if unclamped < following:
                clamps["p_low"] = clamps.get("p_low", 0) + 1
            if level == (1 << 19) - 1:
                clamps["level_high"] = clamps.get("level_high", 0) + 1
            if level == -(1 << 19):
                clamps["level_low"] = clamps.get("level_low", 0) + 1

        result.append((k, p0, following))
    return result


def output_beats(points, active):
    """Trim the halo and pack {tlast, tdata} for every output beat."""
    first = RADIUS * active
    last = COLUMNS - 1 - RADIUS * active
    beats = []
    for index, (_, previous, current) in enumerate(points):
        column = index % COLUMNS
        if first <= column <= last:
            data = ((previous & 0xFFFF) << 16) | (current & 0xFFFF)
            beats.append((1 if column == last else 0, data))
    return beats


def cascade(points, settings, tiles, clamps=None):
    for _ in range(settings.active):
        points = step(points, settings, tiles, clamps)
    return output_beats(points, settings.active)


def latency(active):
    return active * (STAGE_LAG + STAGE_DEPTH) + RADIUS * active + LATENCY_FIXED


def beats_per_row(active):
    return COLUMNS - 2 * RADIUS * active


def updates_per_cycle(active):
    return active * beats_per_row(active) / COLUMNS


def pack_input(k, pm1, p0):
    return ((k & 0xFFFF) << 32) | ((pm1 & 0xFFFF) << 16) | (p0 & 0xFFFF)


def unpack_input(beat):
    return ((beat >> 32) & 0xFFFF, to_signed(beat >> 16, 16), to_signed(beat, 16))


def coef_register(coef, shift):
    return ((shift & 0xF) << 16) | (coef & 0xFFFF)


def coef_fields(value):
    return to_signed(value, 16), (value >> 16) & 0xF


def read_hex(path):
    values = []
    with open(path) as handle:
        for line in handle:
            text = line.split("//")[0].strip()
            if text:
                values.append(int(text, 16))
    return values


def settings_from_words(words):
    """Decode the golden settings words: H, A, COEF0..COEF4, tile count."""
    fields = [coef_fields(word) for word in words[2:7]]
    settings = Settings(
        height=words[0],
        active=words[1],
        coef=tuple(coef for coef, _ in fields),
        shift=tuple(shift for _, shift in fields),
    )
    return settings, words[7]


def print_latency_table():
    print("STAGES  ACTIVE_S  latency  beats/row  updates/cycle")
    for stages in (2, 3, 4):
        for active in range(1, stages + 1):
            print(f"{stages:6}  {active:8}  {latency(active):7}  {beats_per_row(active):9}"
                  f"  {updates_per_cycle(active):13.4f}")


def run_files(settings_path, input_path, output):
    # read the case
    settings, tiles = settings_from_words(read_hex(settings_path))
    beats = read_hex(input_path)
    expected = tiles * settings.height * COLUMNS
    if len(beats) != expected:
        raise SystemExit(f"{input_path}: {len(beats)} beats, expected {expected}")

    # run the cascade and print one {tlast, tdata} per line
    points = [unpack_input(beat) for beat in beats]
    for tlast, data in cascade(points, settings, tiles):
        output.write(f"{(tlast << 32) | data:09x}\n")


def main(argv=None):
    parser = argparse.ArgumentParser(description="wse_engine reference model")
    commands = parser.add_subparsers(dest="command", required=True)
    commands.add_parser("latency", help="print the cascade latency and throughput table")
    run = commands.add_parser("run", help="compute output beats from a settings and an input file")
    run.add_argument("settings")
    run.add_argument("input")
    arguments = parser.parse_args(argv)

    if arguments.command == "latency":
        print_latency_table()
    else:
        run_files(arguments.settings, arguments.input, sys.stdout)
    return 0


if __name__ == "__main__":
    sys.exit(main())
