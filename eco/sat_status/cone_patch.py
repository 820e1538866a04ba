#!/usr/bin/env python3
# Fan-in cones of the changed registers

import argparse
import collections
import json
import re
import subprocess
import sys

SEQUENTIAL = ("DFF", "SDF", "DHL", "DLL", "ICG", "fakeram")
TIES = {"TIEHI": "1", "TIELO": "0"}


def base_name(name):
    return re.sub(r"\$_[A-Za-z0-9_]*$", "", name)


def db_name(name):
    return name.replace("[", "\\[").replace("]", "\\]")


def clean(name):
    return re.sub(r"[^A-Za-z0-9]+", "_", name).strip("_")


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
                for bit in bits:
                    if cell["port_directions"][pin] == "output":
                        self.driver[bit] = (name, pin)
                    else:
                        self.loads[bit].append((name, pin))
        for port, data in self.ports.items():
            for index, bit in enumerate(data["bits"]):
                if data["direction"] == "input":
                    name = port if len(data["bits"]) == 1 else f"{port}[{index}]"
                    self.driver[bit] = ("port", name)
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
            source = self.driver.get(bit)
            if isinstance(bit, str) or source is None:
                leaves.add(("const", bit))
            elif source[0] == "port":
                leaves.add(source)
            elif self.kind(source[0]) == "logic":
                cells.add(source[0])
                stack.extend(self.inputs(source[0]))
            else:
                leaves.add(("cell", source[0]))
        return cells, leaves

    def write_cones(self, module, registers, inputs, handle):
        # Write the data cones of the given registers as one module, with their leaves as inputs. Inner nets get the
        # module's name, so that only the ports match between the two modules.
        cells = set()
        for base in registers:
            found, _ = self.cone(self.cells[self.registers[base]]["connections"]["D"])
            cells |= found

        def leaf(bit):
            source = self.driver.get(bit)
            if isinstance(bit, str) or source is None:
                return "1'b1" if bit == "1" else "1'b0"
            if source[0] == "port":
                return "in_" + clean(source[1])
            if self.kind(source[0]) == "logic":
                return f"{module}_{bit}"
            if self.kind(source[0]) == "tie":
                return "1'b1" if self.cells[source[0]]["type"].startswith("TIEHI") else "1'b0"
            return "in_" + clean(base_name(source[0]) + "_" + source[1])

        outputs = ["out_" + clean(base) for base in registers]
        handle.write(f"module {module}({', '.join(sorted(inputs) + outputs)});\n")
        for name in sorted(inputs):
            handle.write(f"  input {name};\n")
        for base, name in zip(registers, outputs):
            handle.write(f"  output {name};\n")
            handle.write(f"  assign {name} = {leaf(self.cells[self.registers[base]]['connections']['D'][0])};\n")
        for cell in sorted(cells):
            data = self.cells[cell]
            for pin, bits in data["connections"].items():
                if data["port_directions"][pin] == "output":
                    handle.write(f"  wire {module}_{bits[0]};\n")
        for index, cell in enumerate(sorted(cells)):
            data = self.cells[cell]
            pins = ", ".join(f".{pin}({leaf(bits[0])})" for pin, bits in data["connections"].items())
            handle.write(f"  {data['type']} {module}_cell{index} ({pins});\n")
        handle.write("endmodule\n")

    def leaf_inputs(self, registers):
        names = set()
        for base in registers:
            _, leaves = self.cone(self.cells[self.registers[base]]["connections"]["D"])
            for leaf in leaves:
                if leaf[0] == "port":
                    names.add("in_" + clean(leaf[1]))
                elif leaf[0] == "cell" and self.kind(leaf[1]) == "register":
                    data = self.cells[leaf[1]]
                    for pin, bits in data["connections"].items():
                        if data["port_directions"][pin] == "output":
                            names.add("in_" + clean(base_name(leaf[1]) + "_" + pin))
        return names

    def supports(self):
        # Give each register's data pins the set of registers and ports they depend on
        memo = {}

        def support(bit):
            order = [bit]
            while order:
                top = order[-1]
                if top in memo:
                    order.pop()
                    continue
                source = self.driver.get(top)
                if isinstance(top, str) or source is None:
                    memo[top] = frozenset()
                elif source[0] == "port":
                    memo[top] = frozenset([source[1]])
                elif self.kind(source[0]) != "logic":
                    memo[top] = frozenset([base_name(source[0])])
                else:
                    missing = [b for b in self.inputs(source[0]) if b not in memo]
                    if missing:
                        order.extend(missing)
                        continue
                    memo[top] = frozenset().union(*(memo[b] for b in self.inputs(source[0])))
                order.pop()
            return memo[bit]

        result = {}
        for base, name in self.registers.items():
            cell = self.cells[name]
            if cell["type"].startswith(("DFF", "SDF")):
                result[base] = frozenset().union(*(support(b) for b in cell["connections"]["D"]))
        return result


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("start", help="JSON of the netlist in the routed database")
    parser.add_argument("patched", help="JSON of the resynthesised netlist")
    parser.add_argument("output", help="Tcl lists for the ECO script")
    parser.add_argument("liberty", nargs="+", help="Liberty files for the proof of unchanged cones")
    args = parser.parse_args()

    start = Netlist(args.start)
    patched = Netlist(args.patched)
    print(f"cone_patch: {len(start.cells)} cells in the start netlist, {len(patched.cells)} in the patched one")

    # Compare the register sets
    new_registers = sorted(set(patched.registers) - set(start.registers))
    gone = sorted(set(start.registers) - set(patched.registers))
    if gone:
        for base in gone:
            print(f"cone_patch: FAIL {base} is in the start netlist only")
        sys.exit(1)
    for base in new_registers:
        kind = patched.cells[patched.registers[base]]["type"]
        if not kind.startswith("DFF"):
            print(f"cone_patch: FAIL new register {base} is a {kind}")
            sys.exit(1)
    print(f"cone_patch: {len(new_registers)} new registers")

    # Find the existing registers that read a new one or whose support changed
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

    # Prove the cones whose support differs, since synthesis may leave a redundant input in either netlist
    if suspects:
        suspects.sort()
        inputs = start.leaf_inputs(suspects) | patched.leaf_inputs(suspects)
        cones = args.output + ".cones.v"
        with open(cones, "w") as handle:
            start.write_cones("start_cones", suspects, inputs, handle)
            patched.write_cones("patched_cones", suspects, inputs, handle)
        script = (f"read_liberty -ignore_miss_func {' '.join(args.liberty)}; read_verilog {cones}; "
                  "flatten; equiv_make start_cones patched_cones equiv; hierarchy -top equiv; "
                  "equiv_simple; equiv_status")
        proof = subprocess.run(["yosys", "-p", script], capture_output=True, text=True)
        total = re.search(r"Found a total of (\d+) unproven", proof.stdout)
        proved = "Equivalence successfully proven!" in proof.stdout
        if proof.returncode != 0 or not (total or proved):
            print(proof.stdout[-3000:] + proof.stderr)
            print("cone_patch: FAIL the proof of the cones with a new support did not run")
            sys.exit(1)
        unproven = set(re.findall(r"Unproven \$equiv \S+: \\out_(\S+)_gold ", proof.stdout))
        if len(unproven) != (int(total.group(1)) if total else 0):
            print(proof.stdout[-3000:])
            print("cone_patch: FAIL the proof left unproven points other than the register inputs")
            sys.exit(1)
        for base in suspects:
            if clean(base) in unproven:
                changed[base] = "support differs and the cone is not proved equal"
            else:
                print(f"cone_patch: kept {base} (support differs, cone proved equal)")
    for base, reason in sorted(changed.items()):
        print(f"cone_patch: changed {base} ({reason})")

    # Stop on outputs and other sequential pins that read a new register
    for port, data in patched.ports.items():
        if data["direction"] == "output":
            _, leaves = patched.cone(data["bits"])
            if any(leaf[0] == "cell" and base_name(leaf[1]) in new_set for leaf in leaves):
                print(f"cone_patch: FAIL output {port} reads a new register")
                sys.exit(1)
    for base, name in patched.registers.items():
        cell = patched.cells[name]
        if cell["type"].startswith(("DFF", "SDF")):
            continue
        _, leaves = patched.cone(patched.inputs(name))
        if any(leaf[0] == "cell" and base_name(leaf[1]) in new_set for leaf in leaves):
            print(f"cone_patch: FAIL {name} ({cell['type']}) reads a new register")
            sys.exit(1)

    # Collect the cones of the new and changed registers
    endpoints = new_registers + sorted(changed)
    cone_cells = set()
    for base in endpoints:
        cells, _ = patched.cone(patched.cells[patched.registers[base]]["connections"]["D"])
        cone_cells |= cells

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
    def reference(bit):
        source = patched.driver.get(bit)
        if isinstance(bit, str) or source is None:
            return ["tie", bit if bit in ("0", "1") else "0"]
        if source[0] == "port":
            return ["port", source[1]]
        cell, pin = source
        kind = patched.kind(cell)
        if kind == "tie":
            return ["tie", TIES[patched.cells[cell]["type"][:5]]]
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
    for base in new_registers:
        name = patched.registers[base]
        data = patched.cells[name]
        clock = reference(data["connections"]["CLK"][0])
        if clock[0] == "pin":
            clock = ["gate", clock[1]]
        pins = ["D", reference(data["connections"]["D"][0]), "QN", reference(data["connections"]["QN"][0])]
        lines.append("lappend cone_flops " + tcl([db_name(name), data["type"], clock, pins]))
    for base in sorted(changed):
        data = patched.cells[patched.registers[base]]
        lines.append("lappend cone_reconnect " + tcl([db_name(start.registers[base]), "D",
                                                       reference(data["connections"]["D"][0])]))
    with open(args.output, "w") as handle:
        handle.write("set cone_cells {}\nset cone_flops {}\nset cone_reconnect {}\n")
        handle.write("\n".join(lines) + "\n")

    print(f"cone_patch: {len(cone_cells)} cone cells, {len(new_registers)} flops, {len(changed)} reconnected D pins")
    for kind, count in sorted(kinds.items()):
        print(f"cone_patch:   {count:4d} {kind}")
    print(f"cone_patch: wrote {args.output}")


if __name__ == "__main__":
    main()
