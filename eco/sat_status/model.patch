diff -ruN a/model/wse_model.py b/model/wse_model.py
--- a/model/wse_model.py
+++ b/model/wse_model.py
@@ -82,7 +82,12 @@
     return row + dy < 0 or row + dy > height - 1
 
 
-def step(points, settings, tiles, clamps=None):
+def stage_columns(stage):
+    """First and last column whose value at `stage` depends on its own tile row only."""
+    return RADIUS * stage, COLUMNS - 1 - RADIUS * stage
+
+
+def step(points, settings, tiles, clamps=None, clipped=None):
     """Advance a run of tiles by one time step.
 
     points is the raster stream of the run, one (k, p(n-1), p(n)) per point,
@@ -90,6 +95,7 @@
     Horizontal taps follow the raster stream across row ends and read zero
     outside the run, so halo columns near the run's ends can differ from the
     hardware, which never lets them reach an output column.
+    The raster index of every point that sat16 clips is appended to clipped.
     """
     height = settings.height
     total = len(points)
@@ -128,6 +134,10 @@
             if level == -(1 << 19):
                 clamps["level_low"] = clamps.get("level_low", 0) + 1
 
+        # note a clip by sat16
+        if clipped is not None and not fits(2 * p0 - pm1 + round_half_up(k * level, 16), 16):
+            clipped.append(index)
+
         result.append((k, p0, following))
     return result
 
@@ -151,6 +161,23 @@
     return output_beats(points, settings.active)
 
 
+def saturation_flags(points, settings, tiles):
+    """Return the SATURATED_s bits that each tile of a run sets, bit s - 1 for stage s.
+
+    Only the stages up to ACTIVE_S run, and every point of the run lies in rows 0 to H-1 of its own tile.
+    """
+    size = settings.height * COLUMNS
+    flags = [0] * tiles
+    for stage in range(1, settings.active + 1):
+        clipped = []
+        points = step(points, settings, tiles, clipped=clipped)
+        first, last = stage_columns(stage)
+        for index in clipped:
+            if first <= index % COLUMNS <= last:
+                flags[index // size] |= 1 << (stage - 1)
+    return flags
+
+
 def latency(active):
     return active * (STAGE_LAG + STAGE_DEPTH) + RADIUS * active + LATENCY_FIXED
 
@@ -209,7 +236,7 @@
                   f"  {updates_per_cycle(active):13.4f}")
 
 
-def run_files(settings_path, input_path, output):
+def run_files(settings_path, input_path, output, saturation=False):
     # read the case
     settings, tiles = settings_from_words(read_hex(settings_path))
     beats = read_hex(input_path)
@@ -222,6 +249,11 @@
     for tlast, data in cascade(points, settings, tiles):
         output.write(f"{(tlast << 32) | data:09x}\n")
 
+    # add the saturation flags as comment lines, which $readmemh skips
+    if saturation:
+        for tile, flags in enumerate(saturation_flags(points, settings, tiles)):
+            output.write(f"// tile {tile} SATURATED {flags:#x}\n")
+
 
 def main(argv=None):
     parser = argparse.ArgumentParser(description="wse_engine reference model")
@@ -230,12 +262,14 @@
     run = commands.add_parser("run", help="compute output beats from a settings and an input file")
     run.add_argument("settings")
     run.add_argument("input")
+    run.add_argument("--saturation", action="store_true",
+                     help="add one comment line per tile with its SATURATED_s bits (bit s - 1 for stage s)")
     arguments = parser.parse_args(argv)
 
     if arguments.command == "latency":
         print_latency_table()
     else:
-        run_files(arguments.settings, arguments.input, sys.stdout)
+        run_files(arguments.settings, arguments.input, sys.stdout, arguments.saturation)
     return 0
 
 
diff -ruN a/tests/model/test_saturation.py b/tests/model/test_saturation.py
--- /dev/null
+++ b/tests/model/test_saturation.py
@@ -0,0 +1,170 @@
+# Saturation flags
+
+import pathlib
+import subprocess
+import sys
+from unittest import mock
+
+import pytest
+
+import wse_model as model
+
+ROOT = pathlib.Path(__file__).resolve().parents[2]
+CASES = ROOT / "tests" / "cases"
+WIDTH = model.COLUMNS
+STEP = 1000
+
+
+def single_point_run(height, tiles, tile, row, column, pm1, p0):
+    """A run of zero points with k = 0 except one, so that every stage computes 2*p(n) - p(n-1) alone."""
+    points = [(0, 0, 0)] * (tiles * height * WIDTH)
+    points[(tile * height + row) * WIDTH + column] = (0, pm1, p0)
+    return points
+
+
+def clip_at_stage(stage, sign=1):
+    """p(n-1) and p(n) of a point whose values rise by STEP a stage and first leave 16 bits at `stage`."""
+    p0 = sign * (32767 - (stage - 1) * STEP - STEP // 2)
+    return p0 - sign * STEP, p0
+
+
+def flags_of(points, height, active, tiles):
+    settings = model.Settings(height, active, (0,) * 5, (0,) * 5)
+    return model.saturation_flags(points, settings, tiles)
+
+
+def test_positive_clip():
+    pm1, p0 = -20000, 30000
+    points = single_point_run(1, 1, 0, 0, 60, pm1, p0)
+    settings = model.Settings(1, 1, (0,) * 5, (0,) * 5)
+    beats = model.cascade(points, settings, 1)
+    flags = model.saturation_flags(points, settings, 1)
+    print(f"2*p0 - pm1 = {2 * p0 - pm1}, beat {beats[60 - 4][1]:08x}, flags {flags}")
+    assert beats[60 - 4][1] & 0xFFFF == 0x7FFF
+    assert flags == [0b1]
+
+
+def test_negative_clip():
+    pm1, p0 = 20000, -30000
+    points = single_point_run(1, 1, 0, 0, 60, pm1, p0)
+    settings = model.Settings(1, 1, (0,) * 5, (0,) * 5)
+    beats = model.cascade(points, settings, 1)
+    flags = model.saturation_flags(points, settings, 1)
+    print(f"2*p0 - pm1 = {2 * p0 - pm1}, beat {beats[60 - 4][1]:08x}, flags {flags}")
+    assert beats[60 - 4][1] & 0xFFFF == 0x8000
+    assert flags == [0b1]
+
+
+@pytest.mark.parametrize("pm1, p0, expected", [(1, 16384, 0), (0, 16384, 1), (0, -16384, 0), (1, -16384, 1)])
+def test_only_values_outside_sixteen_bits_count(pm1, p0, expected):
+    points = single_point_run(1, 1, 0, 0, 60, pm1, p0)
+    flags = flags_of(points, 1, 1, 1)
+    print(f"2*p0 - pm1 = {2 * p0 - pm1}: flags {flags}")
+    assert flags == [expected]
+
+
+@pytest.mark.parametrize("column", [0, 3, 124, 127])
+def test_clip_in_a_halo_column(column):
+    pm1, p0 = -20000, 30000
+    points = single_point_run(2, 1, 0, 1, column, pm1, p0)
+    flags = flags_of(points, 2, 1, 1)
+    print(f"clip at column {column}: flags {flags}")
+    assert flags == [0]
+
+
+def test_clip_in_a_halo_column_of_stage_two_only():
+    # column 5 is valid at stage 1 but in the halo of stage 2, and never reaches an output at A = 2
+    pm1, p0 = clip_at_stage(1)
+    points = single_point_run(1, 1, 0, 0, 5, pm1, p0)
+    assert flags_of(points, 1, 2, 1) == [0b01]
+    pm1, p0 = clip_at_stage(2)
+    points = single_point_run(1, 1, 0, 0, 9, pm1, p0)
+    print("stage 2 alone clips at column 9:", flags_of(points, 1, 2, 1))
+    assert flags_of(points, 1, 2, 1) == [0b10]
+    points = single_point_run(1, 1, 0, 0, 5, pm1, p0)
+    assert flags_of(points, 1, 2, 1) == [0]
+
+
+@pytest.mark.parametrize("stages_run", [1, 2, 3])
+def test_stage_above_active_s(stages_run):
+    # the values clip first at stage 4, which runs only at A = 4
+    pm1, p0 = clip_at_stage(4)
+    points = single_point_run(3, 1, 0, 2, 64, pm1, p0)
+    flags = flags_of(points, 3, stages_run, 1)
+    print(f"A = {stages_run}: flags {flags}, A = 4: {flags_of(points, 3, 4, 1)}")
+    assert flags == [0]
+    assert flags_of(points, 3, 4, 1) == [0b1000]
+
+
+def test_flags_belong_to_their_tile():
+    # stage 3 takes the clipped value of stage 2 and clips again
+    pm1, p0 = clip_at_stage(2, sign=-1)
+    points = single_point_run(4, 3, 1, 3, 40, pm1, p0)
+    flags = flags_of(points, 4, 3, 3)
+    print(f"clip in tile 1, last row: flags {flags}")
+    assert flags == [0, 0b110, 0]
+
+
+def test_level_clamp_raises_no_flag():
+    strong = ((0, 32767, 0, 0, 0), (0, 0, 0, 0, 0))
+    settings = model.Settings(3, 1, *strong)
+    points = [(0, 32767, 32767)] * (3 * WIDTH)
+    clamps = {}
+    model.cascade(points, settings, 1, clamps)
+    flags = model.saturation_flags(points, settings, 1)
+    print(f"clamps {clamps}, flags {flags}")
+    assert clamps.get("level_high")
+    assert flags == [0]
+
+
+def test_command_line_adds_flag_lines():
+    # the golden case clips in every stage of both tiles
+    command = [sys.executable, str(ROOT / "model" / "wse_model.py"), "run", "--saturation",
+               str(CASES / "golden_settings.hex"), str(CASES / "golden_in.hex")]
+    lines = subprocess.run(command, capture_output=True, text=True, check=True).stdout.splitlines()
+    expected = (CASES / "golden_out.hex").read_text().splitlines()[1:]
+    print("\n".join(lines[-2:]))
+    assert lines[:-2] == expected
+    assert lines[-2:] == ["// tile 0 SATURATED 0x7", "// tile 1 SATURATED 0x7"]
+
+
+def boundary_misses():
+    """Clip once at stage s on each side of its valid columns and return the cases whose flag is wrong."""
+    misses = []
+    for stage in range(1, 5):
+        pm1, p0 = clip_at_stage(stage)
+        first = 4 * stage
+        last = WIDTH - 1 - 4 * stage
+        for column, inside in ((first - 1, False), (first, True), (last, True), (last + 1, False)):
+            points = single_point_run(1, 1, 0, 0, column, pm1, p0)
+            flags = flags_of(points, 1, 4, 1)
+            expected = [1 << (stage - 1) if inside else 0]
+            if flags != expected:
+                misses.append(f"stage {stage} column {column}: {flags}, expected {expected}")
+    return misses
+
+
+def test_valid_columns_of_each_stage():
+    misses = boundary_misses()
+    print("\n".join(misses) or "every boundary column flagged as expected")
+    assert misses == []
+
+
+def output_columns(stage):
+    return 16, WIDTH - 17
+
+
+def previous_stage_columns(stage):
+    return 4 * (stage - 1), WIDTH - 1 - 4 * (stage - 1)
+
+
+def one_column_wide(stage):
+    return 4 * stage - 1, WIDTH - 4 * stage
+
+
+@pytest.mark.parametrize("variant", [output_columns, previous_stage_columns, one_column_wide])
+def test_boundaries_reject_a_wrong_range(variant):
+    with mock.patch.object(model, "stage_columns", variant):
+        misses = boundary_misses()
+    print(f"{variant.__name__} misses {len(misses)} cases")
+    assert misses
