#!/usr/bin/env python3
import argparse
import os
import re
import sys

sys.dont_write_bytecode = True
sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
from gate_netlist import Cells, Netlist
from scan_trace import trace_chains


def statement(text, name):
    escaped = re.escape("\\" + name) + r"\s" if re.search(r"[^A-Za-z0-9_]", name) else rf"\b{re.escape(name)}\s*\("
    matches = list(re.finditer(rf"^\s*\w+\s+{escaped}", text, re.M))
    if len(matches) != 1:
        sys.exit(f"netlist_fault: instance {name} found {len(matches)} times")
    start = matches[0].start()
    return start, text.index(";", start) + 1


def connect(text, name, pin, net):
    start, end = statement(text, name)
    body, count = re.subn(rf"\.{pin}\s*\([^()]*\)", f".{pin}({net})", text[start:end])
    if count != 1:
        sys.exit(f"netlist_fault: {name} has no pin {pin}")
    return text[:start] + body + text[end:]


def pin_net(text, name, pin):
    start, end = statement(text, name)
    match = re.search(rf"\.{pin}\s*\(([^()]*)\)", text[start:end])
    if not match:
        sys.exit(f"netlist_fault: {name} has no pin {pin}")
    return match.group(1).strip() + " "


def declared_name(name):
    return "\\" + name + " " if re.search(r"[^A-Za-z0-9_]", name) else name + " "


def rename(text, old, new):
    start, end = statement(text, old)
    body = text[start:end].replace(declared_name(old), declared_name(new), 1)
    return text[:start] + body + text[end:]


FAULTS = {
    "cut": "the middle flop of a chain takes its scan input from a constant",
    "swap": "two flops of a chain exchange their scan inputs",
    "scan-enable": "the middle flop of a chain has its scan enable tied low",
    "line-clock": "the middle flop of a chain is clocked by clk_eth, as a clock mux select flop is",
    "sync-end": "the last flop of a chain and a synchronizer first stage exchange names",
    "hold": "a register loads its own output, so its reset never reaches it",
}


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("fault", choices=FAULTS, help="; ".join(f"{key}: {value}" for key, value in FAULTS.items()))
    parser.add_argument("netlist")
    parser.add_argument("output")
    parser.add_argument("--chain", type=int, default=5)
    parser.add_argument("--instance", default="east_valid[0]$_SDFF_PN0_")
    parser.add_argument("--cells", default=os.path.join(os.environ.get("FLOW_HOME", ""),
                                                        "platforms/asap7/verilog/stdcell"))
    args = parser.parse_args()
    text = open(args.netlist).read()

    if args.fault == "hold":
        output_pin = "QN" if ".QN" in text[slice(*statement(text, args.instance))] else "Q"
        output = pin_net(text, args.instance, output_pin)
        if output_pin == "QN":
            text = connect(text, args.instance, "D", "fault_hold")
            inverter = f"  INVx1_ASAP7_75t_R fault_hold_inverter (.A({output}), .Y(fault_hold));\n"
            top = text.index("module stonecrop_fts")
            end = text.index("endmodule", top)
            text = text[:end] + inverter + text[end:]
            header = text.index(";", top) + 1
            text = text[:header] + "\n  wire fault_hold;" + text[header:]
        else:
            text = connect(text, args.instance, "D", output)
        print(f"netlist_fault: {args.instance} loads its own output")
    else:
        cells = Cells(args.cells)
        netlist = Netlist(args.netlist)
        netlist.connectivity(cells)
        chains, owner = trace_chains(netlist, cells, [])
        members = chains[args.chain]["members"]
        if not chains[args.chain]["complete"] or len(members) < 3:
            sys.exit(f"netlist_fault: chain {args.chain} cannot be traced")
        middle = members[len(members) // 2]
        if args.fault in ("cut", "scan-enable", "line-clock"):
            pin, net = {"cut": ("SI", "1'b0"), "scan-enable": ("SE", "1'b0"), "line-clock": ("CLK", "clk_eth")}[args.fault]
            text = connect(text, middle, pin, net)
            print(f"netlist_fault: {pin} of {middle}, stage {len(members) // 2} of chain {args.chain}, now on {net}")
        elif args.fault == "swap":
            first = members[len(members) // 3]
            second = members[2 * len(members) // 3]
            first_net = pin_net(text, first, "SI")
            second_net = pin_net(text, second, "SI")
            text = connect(text, first, "SI", second_net)
            text = connect(text, second, "SI", first_net)
            print(f"netlist_fault: {first} and {second} of chain {args.chain} exchange their scan inputs")
        else:
            last = members[-1]
            stages = sorted(name for name in owner if re.search(r"\.chain\[0\]", name))
            if not stages:
                sys.exit("netlist_fault: no synchronizer first stage on a chain")
            stage = stages[0]
            text = rename(text, last, "fault_placeholder")
            text = rename(text, stage, last)
            text = rename(text, "fault_placeholder", stage)
            print(f"netlist_fault: {last}, last of chain {args.chain}, and {stage} exchange names")

    with open(args.output, "w") as out:
        out.write(text)


if __name__ == "__main__":
    main()
