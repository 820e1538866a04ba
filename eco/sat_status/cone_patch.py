#!/usr/bin/env python3
# Fan-in cones of the changed registers

import argparse
import collections
import gzip
import hashlib
import json
import random
import re
import subprocess
import sys

SEQUENTIAL = ("DFF", "SDF", "DHL", "DLL", "ICG", "fakeram")
FLOPS = ("DFF", "SDF")
TIES = {"TIEHI": "1", "TIELO": "0"}
WIDTH = 4096
MASK = (1 << WIDTH) - 1
INVERTER = "INVx1_ASAP7_75t_R"


def base_name(name):
    return re.sub(r"\$_[A-Za-z0-9_]*$", "", name)


def db_name(name):
    return name.replace("[", "\\[").replace("]", "\\]")


def clean(name):
    return re.sub(r"[^A-Za-z0-9]+", "_", name).strip("_")


def read_functions(paths):
    # Output pin functions of the combinational cells, as Python expressions over the input pins
    functions = collections.defaultdict(dict)
    for path in paths:
        opener = gzip.open if path.endswith(".gz") else open
        cell = pin = None
        with opener(path, "rt") as handle:
            for line in handle:
                found = re.match(r'\s*cell\s*\(\s*"?([\w]+)"?\s*\)', line)
                if found:
                    cell, pin = found.group(1), None
                    continue
                found = re.match(r'\s*pin\s*\(\s*"?([\w]+)"?\s*\)', line)
                if found:
                    pin = found.group(1)
                    continue
                found = re.match(r'\s*function\s*:\s*"([^"]*)"', line)
                if found and cell and pin:
                    text = found.group(1).replace("!", "~").replace("*", "&").replace("+", "|")
                    functions[cell][pin] = text
    return functions


class Netlist:
    def __init__(self, path):
        with open(path) as handle:
            module = json.load(handle)["modules"]["wse_engine"]
        self.cells = module["cells"]
        self.ports = module["ports"]
        self.driver = {}
        self.loads = collections.defaultdict(list)
        for name, cell in self.cells.items():
            for pin, bits in cell["connections"].items():
                for index, bit in enumerate(bits):
                    if cell["port_directions"][pin] == "output":
                        self.driver[bit] = (name, pin, index if len(bits) > 1 else None)
                    else:
                        self.loads[bit].append((name, pin))
        for port, data in self.ports.items():
            for index, bit in enumerate(data["bits"]):
                if data["direction"] == "input":
                    name = port if len(data["bits"]) == 1 else f"{port}[{index}]"
                    self.driver[bit] = ("port", name, None)
        self.bit_names = {}
        for name, net in module["netnames"].items():
            for index, bit in enumerate(net["bits"]):
                label = name if len(net["bits"]) == 1 else f"{name}[{index}]"
                known = self.bit_names.get(bit)
                if known is None or (known.startswith("_") and not label.startswith("_")) or \
                        (known.startswith("_") == label.startswith("_") and len(label) < len(known)):
                    self.bit_names[bit] = label
        self.registers = {base_name(name): name for name, cell in self.cells.items()
                          if cell["type"].startswith(SEQUENTIAL)}
        self.flops = {base: name for base, name in self.registers.items()
                      if self.cells[name]["type"].startswith(FLOPS)}

    def kind(self, cell):
        kind = self.cells[cell]["type"]
        if kind.startswith(SEQUENTIAL):
            return "register"
        if kind[:5] in TIES:
            return "tie"
        return "logic"

    def inputs(self, cell):
        data = self.cells[cell]
        return [bit for pin, bits in data["connections"].items()
                if data["port_directions"][pin] == "input" for bit in bits]

    def leaf_key(self, bit):
        # Name a value that both netlists share: a port, a register output or a constant
        source = self.driver.get(bit)
        if isinstance(bit, str) or source is None:
            return "1" if bit == "1" else "0"
        if source[0] == "port":
            return "in_" + clean(source[1])
        cell, pin, index = source
        if self.kind(cell) == "tie":
            return TIES[self.cells[cell]["type"][:5]]
        if self.kind(cell) == "register":
            return "in_" + clean(base_name(cell) + "_" + pin + ("" if index is None else f"_{index}"))
        return None

    def cone(self, bits):
        # Walk back from the given bits to registers, ports and constants
        cells = set()
        leaves = set()
        stack = list(bits)
        seen = set()
        while stack:
            bit = stack.pop()
            if bit in seen:
                continue
            seen.add(bit)
            key = self.leaf_key(bit)
            if key is not None:
                leaves.add(key)
            else:
                cell = self.driver[bit][0]
                cells.add(cell)
                stack.extend(self.inputs(cell))
        return cells, leaves

    def write_module(self, module, outputs, inputs, handle):
        # Write the cones of the given bits as one module with the shared leaves as inputs. Inner nets get the
        # module's name, so that only the ports match between two modules.
        cells, _ = self.cone([bit for _, bit, _ in outputs])

        def net(bit):
            key = self.leaf_key(bit)
            if key in ("0", "1"):
                return f"1'b{key}"
            return key if key is not None else f"{module}_{bit}"

        handle.write(f"module {module}({', '.join(sorted(inputs) + [label for label, _, _ in outputs])});\n")
        for name in sorted(inputs):
            handle.write(f"  input {name};\n")
        for label, bit, inverted in outputs:
            handle.write(f"  output {label};\n")
            handle.write(f"  assign {label} = {'~' if inverted else ''}{net(bit)};\n")
        for cell in sorted(cells):
            data = self.cells[cell]
            for pin, bits in data["connections"].items():
                if data["port_directions"][pin] == "output":
                    handle.write(f"  wire {module}_{bits[0]};\n")
        for index, cell in enumerate(sorted(cells)):
            data = self.cells[cell]
            pins = ", ".join(f".{pin}({net(bits[0])})" for pin, bits in data["connections"].items())
            handle.write(f"  {data['type']} {module}_cell{index} ({pins});\n")
        handle.write("endmodule\n")

    def supports(self):
        # Give each flop's data pins the set of registers and ports they depend on
        memo = {}

        def support(bit):
            order = [bit]
            while order:
                top = order[-1]
                if top in memo:
                    order.pop()
                    continue
                key = self.leaf_key(top)
                if key is not None:
                    source = self.driver.get(top)
                    if key in ("0", "1"):
                        memo[top] = frozenset()
                    elif source[0] == "port":
                        memo[top] = frozenset([source[1]])
                    else:
                        memo[top] = frozenset([base_name(source[0])])
                else:
                    missing = [b for b in self.inputs(self.driver[top][0]) if b not in memo]
                    if missing:
                        order.extend(missing)
                        continue
                    memo[top] = frozenset().union(*(memo[b] for b in self.inputs(self.driver[top][0])))
                order.pop()
            return memo[bit]

        return {base: frozenset().union(*(support(b) for b in self.cells[name]["connections"]["D"]))
                for base, name in self.flops.items()}

    def signatures(self, functions):
        # Simulate every net on the same random words for the shared leaves
        values = {}
        compiled = {}

        def leaf_value(key):
            if key in ("0", "1"):
                return MASK if key == "1" else 0
            seed = int.from_bytes(hashlib.sha256(key.encode()).digest()[:8], "little")
            return random.Random(seed).getrandbits(WIDTH)

        def evaluate(bit):
            order = [bit]
            while order:
                top = order[-1]
                if top in values:
                    order.pop()
                    continue
                key = self.leaf_key(top)
                if key is not None:
                    values[top] = leaf_value(key)
                    order.pop()
                    continue
                cell, pin, _ = self.driver[top]
                data = self.cells[cell]
                missing = [b for b in self.inputs(cell) if b not in values]
                if missing:
                    order.extend(missing)
                    continue
                text = functions.get(data["type"], {}).get(pin)
                if text is None:
                    raise SystemExit(f"cone_patch: FAIL no Liberty function for {data['type']}/{pin}")
                if (data["type"], pin) not in compiled:
                    compiled[(data["type"], pin)] = compile(text, data["type"], "eval")
                scope = {name: values[bits[0]] for name, bits in data["connections"].items()
                         if data["port_directions"][name] == "input"}
                values[top] = eval(compiled[(data["type"], pin)], {}, scope) & MASK
                order.pop()

        for bit in self.driver:
            evaluate(bit)
        return values


def prove(start, patched, pairs, liberty, path):
    # Prove each pair of a start net and a patched net equal (or complementary) with the cells' Liberty functions
    if not pairs:
        return set()
    outputs_start = [(f"m{index}", start_bit, False) for index, (_, start_bit, _) in enumerate(pairs)]
    outputs_patched = [(f"m{index}", patched_bit, inverted)
                       for index, (patched_bit, _, inverted) in enumerate(pairs)]
    inputs = start.cone([bit for _, bit, _ in outputs_start])[1] | \
        patched.cone([bit for _, bit, _ in outputs_patched])[1]
    inputs = {key for key in inputs if key not in ("0", "1")}
    with open(path, "w") as handle:
        start.write_module("start_cones", outputs_start, inputs, handle)
        patched.write_module("patched_cones", outputs_patched, inputs, handle)
    script = (f"read_liberty -ignore_miss_func {' '.join(liberty)}; read_verilog {path}; "
              "flatten; equiv_make start_cones patched_cones equiv; hierarchy -top equiv; "
              "equiv_simple; equiv_status")
    proof = subprocess.run(["yosys", "-p", script], capture_output=True, text=True)
    total = re.search(r"Found a total of (\d+) unproven", proof.stdout)
    proved = "Equivalence successfully proven!" in proof.stdout
    if proof.returncode != 0 or not (total or proved):
        print(proof.stdout[-3000:] + proof.stderr)
        raise SystemExit("cone_patch: FAIL a proof of equal cones did not run")
    unproven = set(re.findall(r"Unproven \$equiv \S+: \\(m\d+)_gold ", proof.stdout))
    if len(unproven) != (int(total.group(1)) if total else 0):
        print(proof.stdout[-3000:])
        raise SystemExit("cone_patch: FAIL a proof left unproven points other than the compared nets")
    return {index for index in range(len(pairs)) if f"m{index}" in unproven}


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("start", help="JSON of the netlist of the routed database")
    parser.add_argument("patched", help="JSON of the resynthesised netlist")
    parser.add_argument("output", help="Tcl lists for the ECO script")
    parser.add_argument("liberty", nargs="+", help="Liberty files for the cell functions")
    args = parser.parse_args()

    start = Netlist(args.start)
    patched = Netlist(args.patched)
    print(f"cone_patch: {len(start.cells)} cells in the start netlist, {len(patched.cells)} in the patched one")

    # Compare the flop sets
    new_registers = sorted(set(patched.flops) - set(start.flops))
    gone = sorted(set(start.flops) - set(patched.flops))
    if gone:
        for base in gone:
            print(f"cone_patch: FAIL {base} is in the start netlist only")
        sys.exit(1)
    for base in new_registers:
        kind = patched.cells[patched.flops[base]]["type"]
        if not kind.startswith("DFF"):
            print(f"cone_patch: FAIL new register {base} is a {kind}")
            sys.exit(1)
    print(f"cone_patch: {len(new_registers)} new flops")

    # Find the start flops that read a new one or whose support changed
    start_support = start.supports()
    patched_support = patched.supports()
    new_set = set(new_registers)
    changed = {}
    suspects = []
    for base, support in patched_support.items():
        if base in new_set:
            continue
        if support & new_set:
            changed[base] = "reads a new register"
        elif support != start_support.get(base):
            suspects.append(base)

    # Prove the cones whose support differs, since synthesis and repair may leave a redundant input in either
    if suspects:
        suspects.sort()
        pairs = [(patched.cells[patched.flops[base]]["connections"]["D"][0],
                  start.cells[start.flops[base]]["connections"]["D"][0], False) for base in suspects]
        failed = prove(start, patched, pairs, args.liberty, args.output + ".suspects.v")
        for index, base in enumerate(suspects):
            if index in failed:
                changed[base] = "support differs and the cone is not proved equal"
            else:
                print(f"cone_patch: kept {base} (support differs, cone proved equal)")
    for base, reason in sorted(changed.items()):
        print(f"cone_patch: changed {base} ({reason})")

    # Stop on outputs and other sequential pins that read a new register
    new_keys = set()
    for base in new_registers:
        data = patched.cells[patched.flops[base]]
        for pin, bits in data["connections"].items():
            if data["port_directions"][pin] == "output":
                new_keys.add(patched.leaf_key(bits[0]))
    for port, data in patched.ports.items():
        if data["direction"] == "output" and patched.cone(data["bits"])[1] & new_keys:
            print(f"cone_patch: FAIL output {port} reads a new register")
            sys.exit(1)
    for base, name in patched.registers.items():
        if base not in patched.flops and patched.cone(patched.inputs(name))[1] & new_keys:
            print(f"cone_patch: FAIL {name} ({patched.cells[name]['type']}) reads a new register")
            sys.exit(1)

    # Find, for each net of the patched netlist, a start net with the same function on random words
    functions = read_functions(args.liberty)
    start_values = start.signatures(functions)
    patched_values = patched.signatures(functions)
    repeater = re.compile(r"^(BUF|HB\d|INV|CKINV)")
    by_value = {}
    for bit, value in sorted(start_values.items(), key=lambda item: str(item[0])):
        if value in (0, MASK) or isinstance(bit, str):
            continue
        source = start.driver[bit]
        if source[0] == "port" or source[2] is not None or start.cells[source[0]]["type"].startswith("fakeram"):
            continue
        rank = 1 if source[0] in start.cells and repeater.match(start.cells[source[0]]["type"]) else 0
        if value not in by_value or rank < by_value[value][0]:
            by_value[value] = (rank, bit)
    print(f"cone_patch: {len(by_value)} distinct functions on start nets")

    def candidate(bit):
        value = patched_values.get(bit)
        if value is None or value in (0, MASK):
            return None
        if value in by_value:
            return (by_value[value][1], False)
        if value ^ MASK in by_value:
            return (by_value[value ^ MASK][1], True)
        return None

    # Walk the cones of the new and changed flops back to leaves and proved start nets. Buffers of the patched
    # netlist are passed through, since repair buffers the new nets again where they need it.
    endpoints = new_registers + sorted(changed)
    refused = set()
    proved = {}
    while True:
        cone_cells = set()
        used = {}
        stack = [patched.cells[patched.flops[base]]["connections"]["D"][0] for base in endpoints]
        seen = set()
        while stack:
            bit = stack.pop()
            if bit in seen:
                continue
            seen.add(bit)
            if patched.leaf_key(bit) is not None:
                continue
            match = None if bit in refused else candidate(bit)
            if match is not None:
                used[bit] = match
                continue
            cell = patched.driver[bit][0]
            if not patched.cells[cell]["type"].startswith("BUF"):
                cone_cells.add(cell)
            stack.extend(patched.inputs(cell))
        pending = [bit for bit in used if bit not in proved]
        if not pending:
            break
        pairs = [(bit, used[bit][0], used[bit][1]) for bit in pending]
        failed = prove(start, patched, pairs, args.liberty, args.output + ".matches.v")
        for index, bit in enumerate(pending):
            if index in failed:
                refused.add(bit)
            else:
                proved[bit] = used[bit]
        print(f"cone_patch: {len(pending) - len(failed)} start nets proved equal, {len(failed)} refused")
    print(f"cone_patch: {len(used)} start nets reused, {sum(1 for m in used.values() if m[1])} of them inverted")

    # Name the nets driven inside the patch
    net_names = {}

    def new_net(bit):
        if bit not in net_names:
            name = "eco_sat_" + clean(patched.bit_names.get(bit, f"n{bit}"))
            if name in net_names.values():
                name += f"_{bit}"
            net_names[bit] = name
        return net_names[bit]

    # Give each bit the object of the database that stands for it
    inverters = {}

    def start_reference(bit):
        source = start.driver[bit]
        if source[0] == "port":
            return ["port", source[1]]
        cell, pin, _ = source
        if start.kind(cell) == "tie":
            return ["tie", TIES[start.cells[cell]["type"][:5]]]
        return ["pin", db_name(cell), pin]

    def reference(bit):
        source = patched.driver.get(bit)
        if isinstance(bit, str) or source is None:
            return ["tie", bit if bit in ("0", "1") else "0"]
        if bit in used:
            start_bit, inverted = used[bit]
            if not inverted:
                return start_reference(start_bit)
            if start_bit not in inverters:
                inverters[start_bit] = f"eco_sat_inverted_{len(inverters)}"
            return ["net", inverters[start_bit]]
        if source[0] == "port":
            return ["port", source[1]]
        cell, pin, _ = source
        kind = patched.kind(cell)
        if kind == "tie":
            return ["tie", TIES[patched.cells[cell]["type"][:5]]]
        if kind == "logic" and patched.cells[cell]["type"].startswith("BUF"):
            return reference(patched.inputs(cell)[0])
        if kind == "logic" or base_name(cell) in new_set:
            return ["net", new_net(bit)]
        return ["pin", db_name(start.registers[base_name(cell)]), pin]

    def tcl(items):
        return "{" + " ".join(tcl(item) if isinstance(item, list) else "{" + item + "}" for item in items) + "}"

    # Write the cells, flops and reconnections
    lines = []
    kinds = collections.Counter()
    for cell in sorted(cone_cells):
        data = patched.cells[cell]
        pins = []
        for pin, bits in sorted(data["connections"].items()):
            pins += [pin, reference(bits[0])]
        lines.append("lappend cone_cells " + tcl([f"eco_sat_{clean(cell)}", data["type"], pins]))
        kinds[data["type"]] += 1
    for start_bit, net in sorted(inverters.items(), key=lambda item: item[1]):
        # Name the cell apart from its net: with one name for both, the extracted SPEF left the net unannotated
        cell = net.replace("eco_sat_inverted_", "eco_sat_inverter_")
        lines.append("lappend cone_cells " + tcl([cell, INVERTER, ["A", start_reference(start_bit), "Y", ["net", net]]]))
        kinds[INVERTER] += 1
    for base in new_registers:
        name = patched.flops[base]
        data = patched.cells[name]
        clock = reference(data["connections"]["CLK"][0])
        if clock[0] == "pin":
            clock = ["gate", clock[1]]
        pins = ["D", reference(data["connections"]["D"][0]), "QN", reference(data["connections"]["QN"][0])]
        lines.append("lappend cone_flops " + tcl([db_name(name), data["type"], clock, pins]))
    for base in sorted(changed):
        data = patched.cells[patched.flops[base]]
        lines.append("lappend cone_reconnect " + tcl([db_name(start.flops[base]), "D",
                                                       reference(data["connections"]["D"][0])]))
    with open(args.output, "w") as handle:
        handle.write("# Written by eco/sat_status/cone_patch.py\n")
        handle.write("set cone_cells {}\nset cone_flops {}\nset cone_reconnect {}\n")
        handle.write("\n".join(lines) + "\n")

    print(f"cone_patch: {len(cone_cells) + len(inverters)} cone cells, {len(new_registers)} flops, "
          f"{len(changed)} reconnected D pins")
    for kind, count in sorted(kinds.items()):
        print(f"cone_patch:   {count:4d} {kind}")
    print(f"cone_patch: wrote {args.output}")


if __name__ == "__main__":
    main()
