#!/usr/bin/env python3
import sys

REGISTER = "DFFHQNx1_ASAP7_75t_R"
# the weakest drivers that the block's constraints allow on a data input and on a clock pin
DRIVER = "BUFx4_ASAP7_75t_R"
CLOCK_DRIVER = "BUFx8_ASAP7_75t_R"

# (register, clock, block port, bit, direction)
PORTS = [
    ("west_eth", "clk_eth", "west_block", 0, "input"),
    ("east_eth", "clk_eth", "east_block", 0, "output"),
    ("west_otn", "clk_otn", "west_block", 1, "input"),
    ("east_otn", "clk_otn", "east_block", 1, "output"),
    ("ring_in", "clk_ring", "ring_in_data", 0, "input"),
    ("ring_out", "clk_ring", "ring_out_data", 0, "output"),
    ("scan_in", "clk_scan", "scan_in", 0, "input"),
    ("scan_out", "clk_scan", "scan_out", 0, "output"),
]
WIDTHS = {"west_block": 264, "east_block": 264, "ring_in_data": 49, "ring_out_data": 49, "scan_in": 16, "scan_out": 16}
CLOCKS = ["clk_eth", "clk_otn", "clk_ring", "clk_scan"]


def main():
    if len(sys.argv) != 2:
        sys.exit("usage: readback_top.py OUTPUT.v")

    ports = CLOCKS + [f"{name}_d" for name, *_ in PORTS]
    lines = [f"module readback_top ({', '.join(ports)});"]
    for clock in CLOCKS:
        lines.append(f"  input {clock};")
    for name, _, _, _, direction in PORTS:
        lines.append(f"  {direction} {name}_d;")

    # block buses, of which only the timed bits are driven or read
    lines.append("")
    for name, _, _, _, direction in PORTS:
        if direction == "input":
            lines.append(f"  wire {name}_q;")
    for bus, width in WIDTHS.items():
        lines.append(f"  wire [{width - 1}:0] {bus}_bits;")

    lines.append("")
    for clock in CLOCKS:
        lines.append(f"  wire {clock}_tree;")
        lines.append(f"  {CLOCK_DRIVER} {clock}_driver (.A({clock}), .Y({clock}_tree));")

    lines.append("")
    for name, clock, bus, bit, direction in PORTS:
        if direction == "input":
            pins = f".CLK({clock}), .D({name}_d), .QN({name}_q)"
            lines.append(f"  {DRIVER} {name}_driver (.A({name}_q), .Y({bus}_bits[{bit}]));")
        else:
            pins = f".CLK({clock}), .D({bus}_bits[{bit}]), .QN({name}_d)"
        lines.append(f"  {REGISTER} {name}_register ({pins});")

    lines.append("")
    connections = [f".{clock}({clock}_tree)" for clock in CLOCKS]
    connections += [f".{bus}({bus}_bits)" for bus in WIDTHS]
    lines.append(f"  stonecrop_fts block ({', '.join(connections)});")
    lines.append("endmodule")

    with open(sys.argv[1], "w") as output:
        output.write("\n".join(lines) + "\n")


if __name__ == "__main__":
    main()
