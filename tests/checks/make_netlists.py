#!/usr/bin/env python3
"""Small ASAP7 netlists for the failure demonstrations of the checks."""

import argparse
import pathlib

PORTS = [
    ("input", 1, "core_clk"),
    ("input", 1, "axi_clk"),
    ("input", 1, "core_rst_n"),
    ("input", 1, "axi_rst_n"),
    ("input", 48, "s_axis_tdata"),
    ("input", 1, "s_axis_tvalid"),
    ("input", 1, "s_axis_tlast"),
    ("output", 1, "s_axis_tready"),
    ("output", 32, "m_axis_tdata"),
    ("output", 1, "m_axis_tvalid"),
    ("output", 1, "m_axis_tlast"),
    ("input", 1, "m_axis_tready"),
    ("input", 8, "s_axil_awaddr"),
    ("input", 1, "s_axil_awvalid"),
    ("output", 1, "s_axil_awready"),
    ("input", 32, "s_axil_wdata"),
    ("input", 4, "s_axil_wstrb"),
    ("input", 1, "s_axil_wvalid"),
    ("output", 1, "s_axil_wready"),
    ("output", 2, "s_axil_bresp"),
    ("output", 1, "s_axil_bvalid"),
    ("input", 1, "s_axil_bready"),
    ("input", 8, "s_axil_araddr"),
    ("input", 1, "s_axil_arvalid"),
    ("output", 1, "s_axil_arready"),
    ("output", 32, "s_axil_rdata"),
    ("output", 2, "s_axil_rresp"),
    ("output", 1, "s_axil_rvalid"),
    ("input", 1, "s_axil_rready"),
    ("input", 1, "scan_en"),
    ("input", 8, "scan_in"),
    ("output", 8, "scan_out"),
]

WRITE_WORD = "{" + ", ".join(["s_axis_tdata[47:0]"] * 5 + ["s_axis_tdata[15:0]"]) + "}"


def escape(name):
    """Write a hierarchical instance name as a Verilog escaped identifier."""
    if name.replace("_", "a").isalnum() and not name[0].isdigit():
        return name
    return "\\" + name + " "


class Netlist:
    def __init__(self, title):
        self.title = title
        self.wires = []
        self.cells = []

    def wire(self, name, width=1):
        self.wires.append((name, width))
        return name

    def cell(self, master, name, **pins):
        self.cells.append((master, name, pins))

    def text(self):
        lines = [f"// {self.title}, written by tests/checks/make_netlists.py", ""]
        names = ", ".join(name for _, _, name in PORTS)
        lines.append(f"module wse_engine ({names});")
        for direction, width, name in PORTS:
            bus = f" [{width - 1}:0]" if width > 1 else ""
            lines.append(f"  {direction}{bus} {name};")
        for name, width in self.wires:
            bus = f"[{width - 1}:0] " if width > 1 else ""
            lines.append(f"  wire {bus}{name};")
        lines.append("")
        for master, name, pins in self.cells:
            connections = ", ".join(f".{pin}({net})" for pin, net in pins.items())
            lines.append(f"  {master} {escape(name)}({connections});")
        lines.append("endmodule")
        return "\n".join(lines) + "\n"


def fanout(loads):
    """One enable copy with the given load count, a root, and one coefficient shadow."""
    netlist = Netlist(f"Enable copy loaded {loads} times")
    copy = netlist.wire("copy_q")
    copy_buffered = netlist.wire("copy_buffered")
    netlist.cell("DFFHQNx1_ASAP7_75t_L", "u_stall.g_stage[0].g_copy[0].copy$_DFF_P_",
                 CLK="core_clk", D="s_axis_tvalid", QN=copy)
    netlist.cell("BUFx4_ASAP7_75t_L", "copy_repair_buffer", A=copy, Y=copy_buffered)
    for index in range(loads):
        source = copy if index < 10 else copy_buffered
        netlist.cell("NAND2xp5_ASAP7_75t_L", f"copy_load_{index}", A=source, B="s_axis_tlast",
                     Y=netlist.wire(f"copy_load_{index}_y"))

    root = netlist.wire("root_q")
    netlist.cell("DFFHQNx1_ASAP7_75t_L", "u_stall.root$_DFF_P_", CLK="core_clk", D="s_axis_tvalid", QN=root)
    for index in range(3):
        netlist.cell("NAND2xp5_ASAP7_75t_L", f"root_load_{index}", A=root, B="s_axis_tlast",
                     Y=netlist.wire(f"root_load_{index}_y"))

    shadow = netlist.wire("shadow_q")
    netlist.cell("DFFHQNx1_ASAP7_75t_L", "g_stage[0].u_stage.u_arith.u_coef_shadow.g_slice[0].bits[0]$_DFF_P_",
                 CLK="core_clk", D="s_axis_tlast", QN=shadow)
    for index in range(19):
        netlist.cell("NAND2xp5_ASAP7_75t_L", f"shadow_load_{index}", A=shadow, B="s_axis_tvalid",
                     Y=netlist.wire(f"shadow_load_{index}_y"))
    return netlist


def threshold(slvt, lvt):
    """Inverters of two threshold voltages, with SLVT fill, decap and taps that the check must leave out."""
    netlist = Netlist(f"{slvt} SLVT and {lvt} LVT cells")
    for index in range(slvt):
        netlist.cell("INVx1_ASAP7_75t_SL", f"slvt_{index}", A="s_axis_tvalid", Y=netlist.wire(f"slvt_{index}_y"))
    for index in range(lvt):
        netlist.cell("INVx1_ASAP7_75t_L", f"lvt_{index}", A="s_axis_tvalid", Y=netlist.wire(f"lvt_{index}_y"))
    for index in range(4):
        netlist.cell("FILLERxp5_ASAP7_75t_SL", f"fill_{index}")
    for index in range(2):
        netlist.cell("DECAPx1_ASAP7_75t_SL", f"decap_{index}")
    for index in range(2):
        netlist.cell("TAPCELL_ASAP7_75t_SL", f"tap_{index}")
    return netlist


def clocks(late_buffers):
    """A three-level tree on each clock, crossing flops both ways, clock gates and an SRAM."""
    netlist = Netlist(f"Clock trees with {late_buffers} extra buffers before one crossing flop")
    core_root = netlist.wire("core_root")
    netlist.cell("BUFx4_ASAP7_75t_L", "core_clock_root", A="core_clk", Y=core_root)
    core_leaves = []
    for leaf in range(3):
        buffered = netlist.wire(f"core_branch_{leaf}")
        net = netlist.wire(f"core_leaf_{leaf}")
        netlist.cell("BUFx4_ASAP7_75t_L", f"core_clock_branch_{leaf}", A=core_root, Y=buffered)
        if leaf < 2:
            netlist.cell("ICGx1_ASAP7_75t_L", f"core_clock_gate_{leaf}", CLK=buffered,
                         ENA=f"s_axis_tdata[{40 + leaf}]", SE="scan_en", GCLK=net)
        else:
            netlist.cell("BUFx12f_ASAP7_75t_L", "sram_clock_leaf", A=buffered, Y=net)
        core_leaves.append(net)
    axi_root = netlist.wire("axi_root")
    axi_branch = netlist.wire("axi_branch")
    axi_leaf = netlist.wire("axi_leaf")
    netlist.cell("BUFx4_ASAP7_75t_L", "axi_clock_root", A="axi_clk", Y=axi_root)
    netlist.cell("BUFx4_ASAP7_75t_L", "axi_clock_branch", A=axi_root, Y=axi_branch)
    netlist.cell("BUFx4_ASAP7_75t_L", "axi_clock_leaf", A=axi_branch, Y=axi_leaf)

    # Delay the launch clock of one crossing
    launch_clock = core_leaves[0]
    for index in range(late_buffers):
        net = netlist.wire(f"late_clock_{index}")
        netlist.cell("BUFx2_ASAP7_75t_L", f"late_clock_buffer_{index}", A=launch_clock, Y=net)
        launch_clock = net

    # Core flops and the SRAM
    for index in range(8):
        netlist.cell("DFFHQNx1_ASAP7_75t_L", f"core_flop_{index}", CLK=core_leaves[index % 2],
                     D=f"s_axis_tdata[{index}]", QN=netlist.wire(f"core_flop_{index}_q"))
    netlist.cell("fakeram7_64x256", "u_macro", clk=core_leaves[2], ce_in="s_axis_tvalid", we_in="s_axis_tlast",
                 addr_in="s_axis_tdata[5:0]", wd_in=WRITE_WORD, rd_out=netlist.wire("read_data", 256))

    # Crossings in both directions
    core_launch = netlist.wire("core_launch_q")
    axi_launch = netlist.wire("axi_launch_q")
    netlist.cell("DFFHQNx1_ASAP7_75t_L", "core_launch", CLK=launch_clock, D="s_axis_tvalid", QN=core_launch)
    netlist.cell("DFFHQNx1_ASAP7_75t_L", "axi_capture", CLK=axi_leaf, D=core_launch, QN=netlist.wire("axi_capture_q"))
    netlist.cell("DFFHQNx1_ASAP7_75t_L", "axi_launch", CLK=axi_leaf, D="s_axil_awvalid", QN=axi_launch)
    netlist.cell("DFFHQNx1_ASAP7_75t_L", "core_capture", CLK=core_leaves[0], D=axi_launch,
                 QN=netlist.wire("core_capture_q"))
    for index in range(4):
        netlist.cell("DFFHQNx1_ASAP7_75t_L", f"axi_flop_{index}", CLK=axi_leaf, D=f"s_axil_wdata[{index}]",
                     QN=netlist.wire(f"axi_flop_{index}_q"))
    return netlist


def scan(broken):
    """Eight short chains of scan flops stitched by hand, with buffers, inverters and a gated clock on the way."""
    netlist = Netlist("Hand-stitched scan chains" + (" with one scan enable tied low" if broken else ""))
    lengths = [3, 4, 5, 3, 4, 5, 3, 4]
    low = netlist.wire("tie_low")
    netlist.cell("TIELOx1_ASAP7_75t_L", "tie_low_cell", L=low)
    gated = netlist.wire("gated_clock")
    netlist.cell("ICGx1_ASAP7_75t_L", "chain_clock_gate", CLK="core_clk", ENA=low, SE="scan_en", GCLK=gated)

    for chain, length in enumerate(lengths):
        previous = f"scan_in[{chain}]"
        for position in range(length):
            name = f"chain_{chain}_flop_{position}"
            clock = "axi_clk" if chain >= 6 and position >= 2 else "core_clk"
            if chain == 2:
                clock = gated
            enable = low if broken and chain == 4 and position == 2 else "scan_en"

            # Give each flop functional data that differs from its scan input
            data = netlist.wire(f"{name}_d")
            netlist.cell("NAND2xp5_ASAP7_75t_L", f"{name}_logic", A=previous, B="s_axis_tvalid", Y=data)
            output = netlist.wire(f"{name}_q")
            netlist.cell("SDFHx1_ASAP7_75t_L", name, CLK=clock, D=data, SE=enable, SI=previous, QN=output)
            previous = output

            # Put repeaters between some flops, as hold repair would
            if chain == 3 and position == 0:
                buffered = netlist.wire(f"{name}_hold")
                netlist.cell("BUFx2_ASAP7_75t_L", f"{name}_hold_buffer", A=previous, Y=buffered)
                previous = buffered
            if chain == 4 and position == 1:
                first = netlist.wire(f"{name}_inverted")
                second = netlist.wire(f"{name}_restored")
                netlist.cell("INVx1_ASAP7_75t_L", f"{name}_inverter_a", A=previous, Y=first)
                netlist.cell("INVx1_ASAP7_75t_L", f"{name}_inverter_b", A=first, Y=second)
                previous = second
            if chain == 5 and position == 3:
                inverted = netlist.wire(f"{name}_inverted")
                netlist.cell("INVx1_ASAP7_75t_L", f"{name}_inverter", A=previous, Y=inverted)
                previous = inverted
        netlist.cell("BUFx2_ASAP7_75t_L", f"scan_out_buffer_{chain}", A=previous, Y=f"scan_out[{chain}]")
    return netlist


def sized(count):
    """Inverters and one SRAM, sized for a floorplan of known utilisation."""
    netlist = Netlist(f"{count} inverters and one SRAM")
    for index in range(count):
        netlist.cell("INVx2_ASAP7_75t_L", f"cell_{index}", A="s_axis_tvalid", Y=netlist.wire(f"cell_{index}_y"))
    netlist.cell("fakeram7_64x256", "u_macro", clk="core_clk", ce_in="s_axis_tvalid", we_in="s_axis_tlast",
                 addr_in="s_axis_tdata[5:0]", wd_in=WRITE_WORD, rd_out=netlist.wire("read_data", 256))
    return netlist


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("directory", type=pathlib.Path)
    directory = parser.parse_args().directory
    directory.mkdir(parents=True, exist_ok=True)
    netlists = {
        "fanout_60.v": fanout(60),
        "fanout_40.v": fanout(40),
        "vt_heavy.v": threshold(4, 6),
        "vt_light.v": threshold(3, 7),
        "clocks_skewed.v": clocks(30),
        "clocks_balanced.v": clocks(0),
        "scan_good.v": scan(False),
        "scan_broken.v": scan(True),
        "floorplan.v": sized(400),
    }
    for name, netlist in netlists.items():
        (directory / name).write_text(netlist.text())
        print(f"make_netlists: wrote {directory / name}")


if __name__ == "__main__":
    main()
