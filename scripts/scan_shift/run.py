#!/usr/bin/env python3
"""Shift a pattern through every scan chain of the scan-inserted netlist."""

import argparse
import os
import pathlib
import re
import subprocess
import sys
import threading

CHAINS = 8
RESULTS = pathlib.Path("build/flow/results/asap7/wse_engine/base")
STAGES = ["6_final.odb", "5_route.odb", "4_cts.odb", "3_place.odb"]
REPEATER = re.compile(r"^(BUF|INV|HB\d|CKINV)")
INVERTER = re.compile(r"^(INV|CKINV)")
SCAN_FLOP = re.compile(r"^SDF")
LOCKUP_LATCH = re.compile(r"^DLL")


def log(message):
    print(f"scan_shift: {message}", flush=True)


def fail(message):
    log(message)
    log("FAIL")
    sys.exit(1)


def run(command, log_path, timeout, show=False, environment=None):
    """Run a tool, keep its output in a log, echo it when asked, and return its exit status."""
    log(" ".join(str(part) for part in command))
    try:
        process = subprocess.Popen(command, stdout=subprocess.PIPE, stderr=subprocess.STDOUT, text=True,
                                   env=environment)
    except FileNotFoundError:
        fail(f"{command[0]} not found")
    timer = threading.Timer(timeout, process.kill)
    timer.start()
    with open(log_path, "w") as output:
        for line in process.stdout:
            output.write(line)
            if show:
                print(line, end="", flush=True)
    status = process.wait()
    expired = not timer.is_alive()
    timer.cancel()
    if expired:
        fail(f"{command[0]} ran out of time after {timeout} s")
    return status


def net_name(text):
    """Normalise a net reference, keeping escaped names whole."""
    text = text.strip()
    if text.startswith("\\"):
        return text.split()[0]
    return re.sub(r"\s+", "", text)


class Netlist:
    """The connectivity of a flat structural Verilog netlist."""

    def __init__(self, text):
        text = re.sub(r"//[^\n]*", "", text)
        text = re.sub(r"/\*.*?\*/", "", text, flags=re.S)
        module = re.search(r"\bmodule\s+wse_engine\b(.*?)\bendmodule\b", text, flags=re.S)
        if not module:
            raise ValueError("no module wse_engine")
        body = module.group(1)
        self.alias = {}
        self.loads = {}
        self.masters = {}
        self.outputs = {}
        self.latches = set()

        for statement in self.statements(body):
            if statement.startswith("assign "):
                match = re.match(r"assign\s+(.+?)\s*=\s*(.+)$", statement, flags=re.S)
                if match:
                    self.join(net_name(match.group(1)), net_name(match.group(2)))
                continue
            match = re.match(r"([A-Za-z_]\w*)\s+(\\\S+|[A-Za-z_]\w*)\s*\((.*)\)$", statement, flags=re.S)
            if not match or match.group(1) in ("input", "output", "wire", "inout", "reg", "module"):
                continue
            master, instance, connections = match.groups()
            self.masters[instance] = master
            for pin, net in re.findall(r"\.(\w+)\s*\(\s*((?:\\\S+\s*)|[^()]*?)\s*\)", connections):
                if not net:
                    continue
                net = net_name(net)
                if self.is_output(master, pin):
                    self.outputs[(instance, pin)] = net
                else:
                    self.loads.setdefault(net, []).append((instance, pin))

    @staticmethod
    def statements(body):
        """Split on semicolons outside escaped identifiers."""
        statement = []
        escaped = False
        for character in body:
            if escaped and character.isspace():
                escaped = False
            elif character == "\\":
                escaped = True
            if character == ";" and not escaped:
                yield " ".join("".join(statement).split())
                statement = []
            else:
                statement.append(character)

    @staticmethod
    def is_output(master, pin):
        if SCAN_FLOP.match(master) or master.startswith("DFF"):
            return pin in ("Q", "QN")
        if REPEATER.match(master):
            return pin == "Y"
        if LOCKUP_LATCH.match(master):
            return pin == "Q"
        return False

    def join(self, first, second):
        self.alias.setdefault(first, set()).add(second)
        self.alias.setdefault(second, set()).add(first)

    def same(self, net):
        """The net and every name that an assign joins to it."""
        found = {net}
        pending = [net]
        while pending:
            for other in self.alias.get(pending.pop(), ()):
                if other not in found:
                    found.add(other)
                    pending.append(other)
        return found

    def links(self, net):
        """Scan inputs and chain ends reached from a net through buffers and inverters, with the inversion on the way."""
        found = []
        pending = [(net, 0)]
        seen = set()
        while pending:
            net, inverted = pending.pop()
            for name in self.same(net):
                if name in seen:
                    continue
                seen.add(name)
                match = re.fullmatch(r"scan_out\[(\d+)\]", name)
                if match:
                    found.append(("port", int(match.group(1)), inverted))
                for instance, pin in self.loads.get(name, []):
                    master = self.masters[instance]
                    if SCAN_FLOP.match(master) and pin == "SI":
                        found.append(("flop", instance, inverted))
                    elif REPEATER.match(master) and pin == "A":
                        output = self.outputs.get((instance, "Y"))
                        if output:
                            pending.append((output, inverted ^ bool(INVERTER.match(master))))
                    elif LOCKUP_LATCH.match(master) and pin == "D":
                        self.latches.add(instance)
                        output = self.outputs.get((instance, "Q"))
                        if output:
                            pending.append((output, inverted))
        return found

    def chain(self, index):
        """Walk one chain from its scan input to its scan output."""
        flops = []
        inverted = 0
        net = f"scan_in[{index}]"
        while True:
            links = self.links(net)
            if len(links) != 1:
                raise ValueError(f"chain {index} has {len(links)} branches after {len(flops)} flops")
            kind, target, inversion = links[0]
            inverted ^= inversion
            if kind == "port":
                if target != index:
                    raise ValueError(f"chain {index} ends at scan_out[{target}]")
                return flops, inverted
            if target in flops:
                raise ValueError(f"chain {index} loops at {target}")
            flops.append(target)
            inverted ^= 1
            net = self.outputs.get((target, "QN")) or self.outputs.get((target, "Q"))
            if net is None:
                raise ValueError(f"{target} drives nothing")
            if (target, "Q") in self.outputs:
                inverted ^= 1


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("input", nargs="?", help="database or netlist; the latest flow result by default")
    parser.add_argument("--work", default="build/checks/scan_shift", help="build folder")
    arguments = parser.parse_args()

    root = pathlib.Path.cwd()
    if not (root / "rtl" / "wse_engine.sv").exists():
        fail("run from the repository root")
    work = root / arguments.work
    work.mkdir(parents=True, exist_ok=True)
    scripts = pathlib.Path(__file__).resolve().parent

    # Find the input
    source = arguments.input
    if source is None:
        candidates = [RESULTS / stage for stage in STAGES if (RESULTS / stage).exists()]
        if not candidates:
            fail(f"none of {', '.join(STAGES)} exists in {RESULTS}")
        source = candidates[0]
    source = pathlib.Path(source)
    if not source.exists():
        fail(f"{source} does not exist")

    # Write the netlist of a database
    netlist_path = source
    if source.suffix == ".odb":
        netlist_path = work / "netlist.v"
        netlist_path.unlink(missing_ok=True)
        environment = dict(os.environ, SCAN_DATABASE=str(source), SCAN_NETLIST=str(netlist_path))
        command = ["openroad", "-no_init", "-no_splash", "-exit", "-threads", "2", str(scripts / "write_netlist.tcl")]
        log(f"writing the netlist of {source}")
        status = run(command, work / "write_netlist.log", 1800, environment=environment)
        if status != 0 or not netlist_path.exists():
            fail(f"openroad could not write the netlist, see {work / 'write_netlist.log'}")

    # Trace the chains through the netlist
    log(f"reading {netlist_path}")
    try:
        netlist = Netlist(netlist_path.read_text())
    except ValueError as error:
        fail(f"{netlist_path}: {error}")
    scan_flops = sum(1 for master in netlist.masters.values() if SCAN_FLOP.match(master))
    chains = []
    for index in range(CHAINS):
        try:
            flops, inverted = netlist.chain(index)
        except ValueError as error:
            fail(str(error))
        log(f"chain {index}: {len(flops)} flops, {'inverting' if inverted else 'not inverting'}")
        chains.append((flops, inverted))
    chained = sum(len(flops) for flops, _ in chains)
    log(f"{chained} of {scan_flops} scan flops are on the chains, {len(netlist.latches)} lockup latches passed")
    if chained == 0:
        fail("the chains hold no flop")

    # Keep the order found, and hand lengths and inversions to the testbench
    with open(work / "chains.txt", "w") as order:
        for index, (flops, inverted) in enumerate(chains):
            order.write(f"chain {index} {len(flops)} {'inverting' if inverted else 'not_inverting'}\n")
            order.writelines(f"  {flop}\n" for flop in flops)
    with open(work / "chains.svh", "w") as header:
        header.write("// Chain lengths and inversions, written by scripts/scan_shift/run.py\n\n")
        header.write(f"localparam int CHAINS = {CHAINS};\n\n")
        header.write("function automatic int chain_length(input int chain);\n  case (chain)\n")
        header.writelines(f"    {index}: return {len(flops)};\n" for index, (flops, _) in enumerate(chains))
        header.write("    default: return 0;\n  endcase\nendfunction\n\n")
        header.write("function automatic logic chain_inverts(input int chain);\n  case (chain)\n")
        header.writelines(f"    {index}: return 1'b{inverted};\n" for index, (_, inverted) in enumerate(chains))
        header.write("    default: return 1'b0;\n  endcase\nendfunction\n")

    # Build the cell models and simulate
    models = work / "asap7_cells.v"
    if run([str(root / "scripts" / "cell_models.sh"), str(models)], work / "cell_models.out", 600) != 0:
        fail("the cell models could not be built")
    # Give every other clock-gate size and threshold voltage in the netlist the ICGx1 model under its own name,
    # since the Liberty files give the clock gates no function
    gate_model = (root / "sim" / "ICGx1_ASAP7_75t_L.sv").read_text()
    gate_names = sorted(set(re.findall(r"\b(ICG\w+_ASAP7_75t_\w+)\s", netlist_path.read_text())) -
                        {"ICGx1_ASAP7_75t_L"})
    gate_models = work / "clock_gates.sv"
    gate_models.write_text("// Clock-gate models, written by scripts/scan_shift/run.py from sim/ICGx1_ASAP7_75t_L.sv\n"
                           + "".join(gate_model.replace("ICGx1_ASAP7_75t_L", name) for name in gate_names))
    log(f"{len(gate_names)} more clock-gate cells modelled: {' '.join(gate_names)}")
    simulation = work / "scan_shift.vvp"
    sources = [scripts / "scan_shift_tb.sv", netlist_path, models, root / "sim" / "fakeram7_64x256.sv",
               root / "sim" / "ICGx1_ASAP7_75t_L.sv", gate_models]
    status = run(["iverilog", "-g2012", "-s", "scan_shift_tb", "-I", str(work), "-o", str(simulation)]
                 + [str(path) for path in sources], work / "compile.log", 1800, show=True)
    if status != 0:
        fail(f"iverilog stopped with status {status}")
    status = run(["vvp", "-n", str(simulation)], work / "sim.log", 3600, show=True)
    result = (work / "sim.log").read_text()
    if status != 0:
        fail(f"vvp stopped with status {status}")
    if "scan_shift: RESULT PASS" not in result or "RESULT FAIL" in result:
        fail("the pattern did not come out of every chain as shifted in")
    if chained != scan_flops:
        fail(f"{scan_flops - chained} scan flops are on no chain")
    log("PASS")


if __name__ == "__main__":
    main()
