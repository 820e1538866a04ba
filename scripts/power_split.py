#!/usr/bin/env python3
"""Power split, table part"""

import argparse
import json
import math
import os
import re
import sys
import textwrap
from collections import defaultdict

TOLERANCE_W = 1e-5  # 0.01 mW
HEADER = ["instance", "cell", "internal_w", "switching_w", "leakage_w", "total_w"]


class SplitError(Exception):
    pass


def fail(message):
    print(f"power_split: {message}")
    print("power_split: FAIL")
    sys.exit(1)


def read_tsv(path, header, numeric=()):
    """Read a tab-separated file with the given header; every line must have every column."""
    if not os.path.isfile(path):
        raise SplitError(f"input {path} does not exist")
    rows = []
    with open(path, encoding="utf-8") as f:
        first = f.readline().rstrip("\n").split("\t")
        if first != header:
            raise SplitError(f"{path}: unexpected header {first}")
        for number, line in enumerate(f, start=2):
            fields = line.rstrip("\n").split("\t")
            if len(fields) != len(header) or fields[0] == "":
                raise SplitError(f"{path} line {number} not parsed: {line.strip()[:120]!r}")
            row = dict(zip(header, fields))
            for column in numeric:
                try:
                    value = float(row[column])
                except ValueError:
                    raise SplitError(f"{path} line {number} not parsed: {column} is {row[column]!r}") from None
                if not math.isfinite(value):
                    raise SplitError(f"{path} line {number} not parsed: {column} is {row[column]!r}")
                row[column] = value
            rows.append(row)
    if not rows:
        raise SplitError(f"{path} holds no lines")
    return rows


class Sum:
    """Cells and power in watts."""

    def __init__(self):
        self.cells = 0
        self.internal = 0.0
        self.switching = 0.0
        self.leakage = 0.0

    def add(self, row):
        self.cells += 1
        self.internal += row["internal_w"]
        self.switching += row["switching_w"]
        self.leakage += row["leakage_w"]

    def merge(self, other):
        self.cells += other.cells
        self.internal += other.internal
        self.switching += other.switching
        self.leakage += other.leakage

    @property
    def total(self):
        return self.internal + self.switching + self.leakage


def mw(watts):
    return f"{watts * 1e3:.3f}"


def natural(text):
    """Sort key that puts x2 before x12."""
    return [int(part) if part.isdigit() else part for part in re.split(r"(\d+)", text)]


def cells_mw(s):
    """One table cell: cells / mW, or empty."""
    return f"{s.cells:,} / {mw(s.total)}" if s.cells else ""


def family(name):
    """The origin of a cell from its name: the prefix before the first digit, or (unnamed) for _123_."""
    match = re.match(r"([A-Za-z][A-Za-z_]*?)_*\d", name)
    if match:
        return match.group(1)
    return "(unnamed)" if re.match(r"_\d+_$", name) else name


def vt_class(master):
    for suffix, label in (("_SL", "SLVT"), ("_L", "LVT"), ("_R", "RVT")):
        if master.endswith(suffix):
            return label
    return None


class Rst:
    """Tables for a run record, as simple tables with one line per row so that two runs compare line by line."""

    def __init__(self):
        self.lines = []

    def table(self, title, header, rows, note=None):
        rows = [[str(cell) for cell in row] for row in [header] + rows]
        widths = [max(len(row[i]) for row in rows) for i in range(len(header))]
        rule = "   " + "  ".join("=" * width for width in widths)

        def line(row):
            return ("   " + "  ".join(cell.ljust(width) for cell, width in zip(row, widths))).rstrip()

        self.lines += [f".. table:: {title}", "", rule, line(rows[0]), rule]
        self.lines += [line(row) for row in rows[1:]]
        self.lines += [rule, ""]
        if note:
            self.lines += textwrap.wrap(note, 118) + [""]


def main():
    parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    parser.add_argument("table")
    parser.add_argument("facts")
    parser.add_argument("--sram-mw", type=float, default=3.5, help="the specification's adder for each SRAM")
    args = parser.parse_args()

    try:
        split(args)
    except SplitError as error:
        fail(str(error))


def split(args):
    table = read_tsv(args.table, HEADER, HEADER[2:])
    cells = read_tsv(os.path.join(args.facts, "cells.tsv"),
                     ["instance", "master", "kind", "clock", "level", "region", "gate", "fanout", "master_type"])
    registers = read_tsv(os.path.join(args.facts, "registers.tsv"),
                         ["instance", "master", "clock_pin", "pin_cap_f", "pin_density", "driver", "net_density",
                          "vdd_v", "pin_switching_w", "internal_w", "switching_w", "leakage_w",
                          "clock_only_internal_w"],
                         ["pin_cap_f", "pin_density", "net_density", "vdd_v", "pin_switching_w", "internal_w",
                          "switching_w", "leakage_w", "clock_only_internal_w"])
    nets = read_tsv(os.path.join(args.facts, "clock_nets.tsv"),
                    ["net", "driver", "clock", "level", "gate", "density", "wire_f", "register_f", "load_f",
                     "buffer_f", "gate_f", "sram_f", "other_f", "total_f", "driver_switching_w"],
                    ["density", "wire_f", "register_f", "load_f", "buffer_f", "gate_f", "sram_f", "other_f",
                     "total_f"])

    # The table against the database
    power = {}
    for number, row in enumerate(table, start=2):
        if row["instance"] in power:
            raise SplitError(f"{args.table} line {number}: {row['instance']} appears twice")
        parts = row["internal_w"] + row["switching_w"] + row["leakage_w"]
        if abs(parts - row["total_w"]) > 1e-15 + 1e-6 * abs(row["total_w"]):
            raise SplitError(f"{args.table} line {number}: total_w is not the sum of its parts")
        power[row["instance"]] = row
    facts = {row["instance"]: row for row in cells}
    missing = [name for name in power if name not in facts]
    if missing:
        raise SplitError(f"{len(missing)} instances of the table are not in the database, first {missing[:5]}")
    unlisted = [name for name in facts if name not in power]
    if unlisted:
        raise SplitError(f"{len(unlisted)} instances of the database are not in the table, first {unlisted[:5]}")
    other_master = [name for name, row in power.items() if row["cell"] != facts[name]["master"]]
    if other_master:
        raise SplitError(f"{len(other_master)} instances have another cell in the table than in the database, "
                         f"first {other_master[:5]}")

    table_sum = Sum()
    for row in table:
        table_sum.add(row)

    # Groups, each instance in exactly one
    def group_of(name):
        fact = facts[name]
        kind, master = fact["kind"], fact["master"]
        if kind == "tree":
            if fact["fanout"] == "0":
                return "loads"
            return "tree_gated" if fact["region"] == "gated" else "tree_ungated"
        if kind == "gate":
            return "gates"
        if kind == "register":
            return "registers"
        if kind == "sram":
            return "srams"
        if master.startswith("HB") or re.match(r"hold\d+$", name):
            return "hold"
        if (fact["master_type"] in ("CORE_SPACER", "CORE_WELLTAP", "CORE_TIEHIGH", "CORE_TIELOW")
                or fact["master_type"].startswith("ENDCAP")
                or re.match(r"(FILLER|DECAP|TAPCELL|TIE)", master)):
            return "physical"
        return "combinational"

    labels = [
        ("tree_ungated", "clock tree buffers above the gates"),
        ("tree_gated", "clock tree buffers in the subtrees below the gates"),
        ("loads", "clock tree balancing loads (clkload)"),
        ("gates", "clock gates (ICG)"),
        ("registers", "registers (flops and latches)"),
        ("srams", "SRAMs, Liberty power"),
        ("hold", "delay cells and hold buffers"),
        ("combinational", "combinational cells"),
        ("physical", "tie, tap, filler and decap cells"),
    ]
    group = {name: group_of(name) for name in power}
    sums = defaultdict(Sum)
    for name, row in power.items():
        sums[group[name]].add(row)
    srams = sums["srams"].cells
    sram_extra = srams * args.sram_mw * 1e-3

    checks = []

    def check(label, value, expected, tolerance=TOLERANCE_W):
        good = abs(value - expected) <= tolerance
        checks.append((label, value, expected, good))

    check("groups against the table", sum(s.total for s in sums.values()), table_sum.total)

    out = []  # section, row, cells, internal, switching, leakage, total (mW)

    def record(section, row, cells_count, s=None, total=None):
        if s is not None:
            out.append([section, row, str(cells_count), mw(s.internal), mw(s.switching), mw(s.leakage), mw(s.total)])
        else:
            out.append([section, row, str(cells_count), "", "", "", mw(total)])

    rst = Rst()
    grand = table_sum.total + sram_extra

    def share(watts):
        return f"{100.0 * watts / grand:.1f}"

    # Registers: clock pins and the internal power with only the clock toggling
    reg_sum = sums["registers"]
    recomputed = Sum()
    pin_load = 0.0
    clock_only = 0.0
    pin_cap = 0.0
    worst = 0.0
    by_driver_group = defaultdict(lambda: [0, 0.0])
    density_mismatch = 0
    for row in registers:
        name = row["instance"]
        if name not in power:
            raise SplitError(f"register {name} is not in the table")
        recomputed.add(row)
        table_row = power[name]
        worst = max(worst, abs(row["internal_w"] + row["switching_w"] + row["leakage_w"] - table_row["total_w"]))
        pin_load += row["pin_switching_w"]
        clock_only += row["clock_only_internal_w"]
        pin_cap += row["pin_cap_f"]
        if abs(row["pin_density"] - row["net_density"]) > 1e-6 * max(row["net_density"], 1.0):
            density_mismatch += 1
        driver = row["driver"].rsplit("/", 1)[0]
        key = labels_of(group.get(driver, "port" if row["driver"].startswith("port:") else "none"), labels)
        by_driver_group[key][0] += 1
        by_driver_group[key][1] += row["pin_switching_w"]
    if len(registers) != reg_sum.cells:
        raise SplitError(f"{len(registers)} register clock pins for {reg_sum.cells} registers in the table")
    check("registers recomputed against the table", recomputed.total, reg_sum.total)
    vdd = registers[0]["vdd_v"]

    drawn = pin_load + clock_only
    main_rows = []
    for key, label in labels:
        s = sums[key]
        record("groups", label, s.cells, s)
        main_rows.append([label, f"{s.cells:,}", mw(s.internal), mw(s.switching), mw(s.leakage), mw(s.total),
                          share(s.total)])
        if key == "registers":
            main_rows.append(["   of which drawn through the register clock pins", "", mw(clock_only),
                              mw(pin_load), "", mw(drawn), share(drawn)])
        if key == "srams":
            record("groups", f"SRAMs, specification adder ({args.sram_mw} mW each)", srams, total=sram_extra)
            main_rows.append([f"SRAMs, specification adder ({args.sram_mw} mW each)", f"{srams}", "", "", "",
                              mw(sram_extra), share(sram_extra)])
    record("groups", "total", table_sum.cells, total=grand)
    main_rows.append(["total (table sum plus the SRAM adder)", f"{table_sum.cells:,}", mw(table_sum.internal),
                      mw(table_sum.switching), mw(table_sum.leakage), mw(grand), "100.0"])
    clock_all = sum(sums[k].total for k in ("tree_ungated", "tree_gated", "loads", "gates"))
    record("groups", "clock tree and gates together", sum(sums[k].cells for k in ("tree_ungated", "tree_gated",
                                                                                    "loads", "gates")),
           total=clock_all)
    rst.table("Power on the bench workload at TT by group, mW", ["group", "cells", "internal", "switching",
                                                                "leakage", "total", "% of total"], main_rows,
              "The line \"of which drawn through the register clock pins\" is not added to the total: its internal "
              "part is the registers' internal power with only the clock toggling (in the register row), its "
              "switching part the register clock pin capacitance at the clock nets' toggle rate, which the table "
              "holds in the rows of the clock drivers above.")

    record("register clock pins", "clock pin load, 0.5 C V^2 d (in the rows of the clock drivers)", len(registers),
           total=pin_load)
    record("register clock pins", "internal power with only the clock toggling (in the register rows)",
           len(registers), total=clock_only)
    record("register clock pins", "drawn through the register clock pins", len(registers), total=drawn)
    record("register clock pins", "register internal power from data transitions", len(registers),
           total=reg_sum.internal - clock_only)
    pin_rows = [
        ["clock pin load, 0.5·C·VDD²·d", f"{len(registers):,}", mw(pin_load), "clock drivers (switching)"],
        ["register internal power with only the clock toggling", f"{len(registers):,}", mw(clock_only),
         "registers"],
        ["drawn through the register clock pins", "", mw(drawn), ""],
        ["register internal power from data transitions (rest)", "", mw(reg_sum.internal - clock_only),
         "registers"],
        ["register switching (their output nets)", "", mw(reg_sum.switching), "registers"],
        ["register leakage", "", mw(reg_sum.leakage), "registers"],
    ]
    rst.table("Power drawn through the register clock pins, mW",
              ["part", "pins", "mW", "held in the table by"], pin_rows,
              f"Clock pin capacitance {pin_cap * 1e12:.3f} pF over {len(registers):,} pins, VDD {vdd} V.")
    port_density = {row["clock"]: row["density"] for row in nets if row["driver"].startswith("port:")}
    by_region = defaultdict(lambda: [0, 0.0, 0.0, 0.0, 0.0])
    for row in registers:
        fact = facts[row["instance"]]
        region = "not on a clock tree" if fact["clock"] == "-" else \
            f"{fact['clock']}, {'gated' if fact['region'] == 'gated' else 'not gated'}"
        entry = by_region[region]
        entry[0] += 1
        entry[1] += row["net_density"] / port_density.get(fact["clock"], row["net_density"] or 1.0)
        entry[2] += row["pin_switching_w"]
        entry[3] += row["clock_only_internal_w"]
        entry[4] += power[row["instance"]]["total_w"]
    region_rows = []
    for region in sorted(by_region):
        count, rate, load, internal, watts = by_region[region]
        region_rows.append([region, f"{count:,}", f"{100.0 * rate / count:.1f}", mw(load), mw(internal),
                            mw(load + internal), mw(watts)])
        record("registers by clock", f"{region}, pin load", count, total=load)
        record("registers by clock", f"{region}, internal with only the clock", count, total=internal)
        record("registers by clock", f"{region}, register rows", count, total=watts)
    rst.table("Registers by clock and gating, mW",
              ["registers", "count", "clock rate, %", "pin load", "internal, clock only",
               "through clock pins", "register rows"], region_rows,
              "Gated registers are those below a clock gate. The clock rate is the mean toggle rate of the "
              "registers' clock nets, in % of the clock port's.")
    driver_rows = []
    for key, (count, watts) in sorted(by_driver_group.items(), key=lambda item: item[0]):
        driver_rows.append([key, f"{count:,}", mw(watts)])
        record("register clock pins by driver", key, count, total=watts)
    rst.table("Register clock pin load by the group of the driving cell", ["driver", "pins", "mW"], driver_rows)

    # Clock tree by level, for each clock
    tree_keys = ("tree_ungated", "gates", "tree_gated", "loads")
    clocks = []
    for row in cells:
        if row["clock"] != "-" and row["clock"] not in clocks:
            clocks.append(row["clock"])
    tree_total = Sum()
    for clock in clocks:
        levels = defaultdict(lambda: {k: Sum() for k in tree_keys})
        sinks = defaultdict(int)
        for name, fact in facts.items():
            if fact["clock"] != clock:
                continue
            if fact["kind"] in ("register", "sram"):
                sinks[int(fact["level"])] += 1
                continue
            key = group[name]
            if key in tree_keys:
                levels[int(fact["level"])][key].add(power[name])
                tree_total.add(power[name])
        level_rows = []
        for level in sorted(set(levels) | set(sinks)):
            entry = levels[level]
            row = [str(level)]
            for key in tree_keys:
                s = entry[key]
                row.append(cells_mw(s))
                if s.cells:
                    record(f"{clock} levels", f"level {level}, {dict(labels)[key]}", s.cells, s)
            row.append(f"{sinks[level]:,}" if sinks[level] else "")
            level_rows.append(row)
        total_row = ["all"]
        for key in tree_keys:
            s = Sum()
            for level in levels:
                s.merge(levels[level][key])
            total_row.append(cells_mw(s))
        total_row.append(f"{sum(sinks.values()):,}")
        level_rows.append(total_row)
        rst.table(f"{clock} tree by level (level 1 is the first cell below the port), cells / mW",
                  ["level", "buffers above the gates", "gates", "buffers below the gates", "balancing loads",
                   "register and SRAM sinks"], level_rows)
    check("clock levels against the clock groups", tree_total.total, sum(sums[k].total for k in tree_keys))

    # Clock tree by cell and by origin
    def cross_table(title, section, key_of, keys, first="cell"):
        table_rows = defaultdict(lambda: {k: Sum() for k in keys})
        for name, key in group.items():
            if key in keys:
                table_rows[key_of(name)][key].add(power[name])
        rows = []
        all_sum = Sum()
        for name in sorted(table_rows, key=natural):
            row = [name]
            for key in keys:
                s = table_rows[name][key]
                row.append(cells_mw(s))
                if s.cells:
                    record(section, f"{name}, {dict(labels)[key]}", s.cells, s)
                    all_sum.merge(s)
            rows.append(row)
        header = [first] + [{"tree_ungated": "above the gates", "tree_gated": "below the gates",
                             "loads": "balancing loads", "gates": "gates", "hold": "cells"}[key] for key in keys]
        rst.table(title, header, rows)
        return all_sum

    tree_only = ("tree_ungated", "tree_gated", "loads")
    s = cross_table("Clock tree buffers and inverters by cell, cells / mW", "clock tree by cell",
                    lambda n: facts[n]["master"], tree_only)
    check("clock tree by cell against the clock groups", s.total, sum(sums[k].total for k in tree_only))
    s = cross_table("Clock tree buffers and inverters by origin (name prefix), cells / mW",
                    "clock tree by origin", lambda n: family(n), tree_only, first="origin")
    check("clock tree by origin against the clock groups", s.total, sum(sums[k].total for k in tree_only))
    s = cross_table("Clock gates by cell, cells / mW", "clock gates by cell", lambda n: facts[n]["master"],
                    ("gates",))
    check("clock gates by cell against the group", s.total, sums["gates"].total)

    # Subtree size under each gate
    per_gate = defaultdict(lambda: {"buffers": 0, "loads": 0, "registers": 0, "power": 0.0})
    for name in facts:
        if group[name] == "gates":
            per_gate[name]["power"] += power[name]["total_w"]
    for name, fact in facts.items():
        gate = fact["gate"]
        if gate == "-" or gate not in per_gate:
            continue
        key = group[name]
        if key == "tree_gated":
            per_gate[gate]["buffers"] += 1
        elif key == "loads":
            per_gate[gate]["loads"] += 1
        elif fact["kind"] in ("register", "sram"):
            per_gate[gate]["registers"] += 1
        else:
            continue
        per_gate[gate]["power"] += power[name]["total_w"] if key in ("tree_gated", "loads") else 0.0
    sizes = defaultdict(lambda: [0, 0, 0, 0.0])
    for gate, entry in per_gate.items():
        size = sizes[entry["buffers"]]
        size[0] += 1
        size[1] += entry["loads"]
        size[2] += entry["registers"]
        size[3] += entry["power"]
    size_rows = []
    for buffers in sorted(sizes):
        gates, loads, regs, watts = sizes[buffers]
        size_rows.append([str(buffers), str(gates), f"{regs / gates:.1f}", f"{loads / gates:.1f}",
                          f"{watts / gates * 1e3:.4f}", mw(watts)])
        record("gates by subtree buffers", f"{buffers} buffers below the gate", gates, total=watts)
    rst.table("Clock gates by the number of subtree buffers below them",
              ["subtree buffers", "gates", "registers per gate", "loads per gate", "mW per gate", "mW"],
              size_rows, "The power is that of the gate, its subtree buffers and its balancing loads.")

    # Clock nets: where the switching goes
    kinds = [("wire_f", "wire"), ("register_f", "register pins"), ("load_f", "loads"),
             ("buffer_f", "buffer inputs"), ("gate_f", "gate inputs"), ("sram_f", "SRAM pins"),
             ("other_f", "other")]
    net_groups = defaultdict(lambda: defaultdict(float))
    counts = defaultdict(int)
    in_table = 0.0
    for row in nets:
        if row["driver"].startswith("port:"):
            where = "ports (not in the table)"
        else:
            driver = row["driver"].rsplit("/", 1)[0]
            where = {"tree_ungated": "above the gates", "gates": "driven by the gates",
                     "tree_gated": "below the gates"}.get(group.get(driver), "other nets")
        counts[where] += 1
        scale = 0.5 * vdd * vdd * row["density"]
        for column, _ in kinds:
            net_groups[where][column] += row[column] * scale
        net_groups[where]["total"] += row["total_f"] * scale
        if not row["driver"].startswith("port:"):
            in_table += row["total_f"] * scale
            try:
                reported = float(row["driver_switching_w"])
            except ValueError:
                raise SplitError(f"clock net {row['net']}: driver switching {row['driver_switching_w']!r}")
            if abs(reported - row["total_f"] * scale) > 1e-4 * max(reported, 1e-9):
                raise SplitError(f"clock net {row['net']}: 0.5 C V^2 d gives {row['total_f'] * scale:.4e} W, "
                                 f"the timer {reported:.4e} W")
    if all(net_groups[where]["other_f"] == 0.0 for where in net_groups):
        kinds = kinds[:-1]
    net_rows = []
    order = ["above the gates", "driven by the gates", "below the gates", "other nets",
             "ports (not in the table)"]
    for where in sorted(net_groups, key=order.index):
        row = [where, f"{counts[where]:,}"]
        for column, label in kinds:
            row.append(mw(net_groups[where][column]))
            record("clock net switching", f"{where}, {label}", counts[where], total=net_groups[where][column])
        row.append(mw(net_groups[where]["total"]))
        net_rows.append(row)
    rst.table("Switching power of the clock nets by kind of load, 0.5·C·VDD²·d, mW",
              ["clock nets", "count"] + [label for _, label in kinds] + ["all"], net_rows,
              "Loads are the balancing loads, buffer inputs those of the tree's buffers and inverters, gate "
              "inputs the gates' clock pins.")

    # Delay cells and hold buffers
    s = cross_table("Delay cells and hold buffers by cell (name prefix), cells / mW", "delay and hold by cell",
                    lambda n: f"{facts[n]['master']} ({family(n)})", ("hold",))
    check("delay and hold cells by cell against the group", s.total, sums["hold"].total)

    # Combinational cells: buffers and inverters among them, by origin
    comb = defaultdict(Sum)
    for name, key in group.items():
        if key != "combinational":
            continue
        master = facts[name]["master"]
        if master.startswith("BUF"):
            comb[f"buffers ({family(name)})"].add(power[name])
        elif master.startswith("INV"):
            comb["inverters"].add(power[name])
        else:
            comb["logic cells"].add(power[name])
    comb_rows = []
    for key in sorted(comb, key=lambda k: (k.startswith("buffers"), k != "logic cells", k)):
        s = comb[key]
        comb_rows.append([key, f"{s.cells:,}", mw(s.internal), mw(s.switching), mw(s.leakage), mw(s.total)])
        record("combinational", key, s.cells, s)
    check("combinational parts against the group", sum(s.total for s in comb.values()), sums["combinational"].total)
    rst.table("Combinational cells, mW", ["cells", "count", "internal", "switching", "leakage", "total"], comb_rows)

    # Leakage by threshold voltage
    leak = defaultdict(lambda: [0, 0.0])
    for name, row in power.items():
        key = "SRAM" if group[name] == "srams" else (vt_class(row["cell"]) or "other")
        if group[name] == "physical":
            key = "tie, tap, filler and decap"
        leak[key][0] += 1
        leak[key][1] += row["leakage_w"]
    leak_rows = []
    for key in ("SLVT", "LVT", "RVT", "SRAM", "tie, tap, filler and decap", "other"):
        if key in leak:
            count, watts = leak[key]
            leak_rows.append([key, f"{count:,}", mw(watts)])
            record("leakage by threshold voltage", key, count, total=watts)
    leak_rows.append(["all", f"{table_sum.cells:,}", mw(table_sum.leakage)])
    check("leakage by threshold voltage against the table", sum(v[1] for v in leak.values()), table_sum.leakage)
    rst.table("Leakage by threshold voltage, mW", ["class", "cells", "leakage"], leak_rows)

    # The sign-off report beside the power folder, when there is one
    report = os.path.join(os.path.dirname(os.path.dirname(os.path.abspath(args.table))), "report.json")
    signoff = None
    if os.path.isfile(report):
        with open(report, encoding="utf-8") as f:
            signoff = json.load(f).get("figures", {})
        if "power_mw" in signoff:
            check("table sum plus the SRAM adder against report.json", grand, signoff["power_mw"] * 1e-3)

    # Report, and write the split only when every total adds up
    outputs = [os.path.join(args.facts, name) for name in ("split.tsv", "split.rst")]
    for path in outputs:
        if os.path.exists(path):
            os.remove(path)
    print(f"power_split: {args.table}, {table_sum.cells} instances, {mw(table_sum.total)} mW, "
          f"plus {srams} SRAMs at {args.sram_mw} mW")
    for row in main_rows:
        print(f"power_split: {row[0]:<58} {row[1]:>8} {row[5]:>9} mW")
    print(f"power_split: drawn through {len(registers)} register clock pins {mw(drawn)} mW "
          f"(pin load {mw(pin_load)}, internal with only the clock {mw(clock_only)}); "
          f"{density_mismatch} pins toggle at another rate than their net's driver")
    print(f"power_split: registers recomputed, worst instance {worst * 1e3:.2e} mW from the table")
    if signoff:
        print("power_split: sign-off groups " + ", ".join(
            f"{k} {signoff[k]:.3f}" for k in ("clock_power_mw", "sequential_power_mw", "combinational_power_mw",
                                              "macro_power_mw") if k in signoff))
    bad = 0
    for label, value, expected, good in checks:
        print(f"power_split: {label}: {value * 1e3:.4f} against {expected * 1e3:.4f} mW "
              f"{'ok' if good else 'OFF'}")
        bad += not good
    if bad:
        fail(f"{bad} totals do not add up within {TOLERANCE_W * 1e3} mW")
    with open(outputs[0], "w", encoding="utf-8") as f:
        f.write("section\trow\tcells\tinternal_mw\tswitching_mw\tleakage_mw\ttotal_mw\n")
        for row in out:
            f.write("\t".join(row) + "\n")
    with open(outputs[1], "w", encoding="utf-8") as f:
        f.write("\n".join(rst.lines))
    print(f"power_split: wrote split.tsv and split.rst to {args.facts}")
    print("power_split: PASS")


def labels_of(key, labels):
    return dict(labels).get(key, key)


if __name__ == "__main__":
    main()
