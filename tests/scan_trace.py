#!/usr/bin/env python3
import argparse
import os
import re
import sys

sys.dont_write_bytecode = True
sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
from gate_netlist import Cells, Netlist

CHAINS = 16
SYNC_FIRST_STAGE = re.compile(r"\.chain\[0\]")
LINE_CLOCKS = ("clk_eth", "clk_otn")


# the clock port behind a flop through buffers and inverters, or None behind any other cell
def clock_root(netlist, cells, name):
    net = netlist.net(netlist.instances[name][1].get("CLK"))
    for _ in range(64):
        ports = [port for port in LINE_CLOCKS + ("clk_scan", "clk_ring") if netlist.net(port) == net]
        if ports:
            return ports[0]
        drivers = netlist.drivers.get(net, ())
        if len(drivers) != 1:
            return None
        master, pins = netlist.instances[drivers[0][0]]
        if cells.kind_of(master) not in ("buffer", "inverter"):
            return None
        net = netlist.net(pins.get("A"))
    return None


# scan inputs and output ports reached from a net through buffers and inverters, with the inversion on the way
def reached_from(netlist, cells, outputs, net, parity):
    reached = []
    stack = [(net, parity)]
    seen = set()
    while stack:
        current, parity = stack.pop()
        if current in seen:
            continue
        seen.add(current)
        reached.extend(("port", port, parity) for port in outputs.get(current, ()))
        for name, pin in netlist.loads.get(current, ()):
            master, pins = netlist.instances[name]
            kind = cells.kind_of(master)
            if kind == "scan_flop" and pin == "SI":
                reached.append(("flop", name, parity))
            elif kind in ("buffer", "inverter") and pin == "A" and isinstance(pins.get("Y"), str):
                stack.append((netlist.net(pins["Y"]), parity ^ (kind == "inverter")))
            elif kind == "latch" and pin == "D" and isinstance(pins.get("Q"), str):
                # a lockup latch passes the bit within the same shift cycle
                stack.append((netlist.net(pins["Q"]), parity))
    return reached


# each chain from scan_in[k]: its flops in shift order, its inversion from port to port and whether it reached
# scan_out[k]
def trace_chains(netlist, cells, problems):
    outputs = {}
    for port, direction in netlist.ports.items():
        if direction == "output":
            outputs.setdefault(netlist.net(port), []).append(port)
    owner = {}
    chains = []
    for chain in range(CHAINS):
        scan_in = f"scan_in[{chain}]"
        members = []
        parity = 0
        complete = False
        chains.append({"members": members, "parity": parity, "complete": complete})
        if netlist.ports.get(scan_in) != "input" or netlist.ports.get(f"scan_out[{chain}]") != "output":
            problems.append(f"chain {chain}: port {scan_in} or scan_out[{chain}] missing")
            continue
        net = netlist.net(scan_in)
        while True:
            reached = reached_from(netlist, cells, outputs, net, parity)
            stages = [entry for entry in reached if entry[0] == "flop"]
            scan_outs = [entry for entry in reached if entry[0] == "port" and entry[1].startswith("scan_out[")]
            here = members[-1] if members else scan_in
            if len(stages) + len(scan_outs) > 1:
                names = ", ".join(entry[1] for entry in stages + scan_outs)
                problems.append(f"chain {chain}: forks after {here} into {names}")
                break
            if scan_outs:
                port = scan_outs[0][1]
                parity = scan_outs[0][2]
                complete = port == f"scan_out[{chain}]"
                if not complete:
                    problems.append(f"chain {chain}: ends on {port}")
                break
            if not stages:
                problems.append(f"chain {chain}: stops after {here} ({len(members)} flops), no SI or scan_out follows")
                break
            _, name, parity = stages[0]
            if name in owner:
                problems.append(f"chain {chain}: reaches {name} again, already on chain {owner[name]}")
                break
            owner[name] = chain
            members.append(name)
            net = netlist.net(netlist.instances[name][1].get("QN"))
            parity ^= 1
        chains[-1].update(parity=parity, complete=complete)
    return chains, owner


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("netlist")
    parser.add_argument("table", help="chain table written for the shift testbench")
    parser.add_argument("--cells", default=os.path.join(os.environ.get("FLOW_HOME", ""),
                                                        "platforms/asap7/verilog/stdcell"))
    args = parser.parse_args()

    if not os.path.isfile(args.netlist):
        print(f"error: no netlist {args.netlist}")
        print("TRACE FAIL: 1 problem")
        return 1
    cells = Cells(args.cells)
    netlist = Netlist(args.netlist)
    netlist.connectivity(cells)
    problems = []

    flops = {name for name, (master, _) in netlist.instances.items()
             if cells.kind_of(master) in ("flop", "scan_flop")}
    # the clock mux select flops run on a raw line clock, which is held low in shift
    exempt = {name for name in flops if clock_root(netlist, cells, name) in LINE_CLOCKS}
    sync_first = {name for name in flops if SYNC_FIRST_STAGE.search(name)}
    if not flops:
        problems.append("no flops found")
    if not sync_first:
        problems.append("no synchronizer first stage (name with .chain[0]) found, so chain ends cannot be judged")

    chains, owner = trace_chains(netlist, cells, problems)

    # membership
    for name in sorted(exempt & owner.keys()):
        problems.append(f"clock mux select flop {name} (line clock) is on chain {owner[name]}")
    off_chain = sorted(flops - exempt - owner.keys())
    for name in off_chain[:20]:
        master = netlist.instances[name][0]
        problems.append(f"flop {name} ({master}) is on no chain")
    if len(off_chain) > 20:
        problems.append(f"... {len(off_chain) - 20} more flops on no chain")

    # ends and lengths
    lengths = [len(chain["members"]) for chain in chains if chain["complete"]]
    for index, chain in enumerate(chains):
        if chain["complete"] and not chain["members"]:
            problems.append(f"chain {index}: holds no flop")
        if chain["complete"] and chain["members"] and chain["members"][-1] in sync_first:
            problems.append(f"chain {index}: ends on synchronizer first stage {chain['members'][-1]}")
    if lengths and max(lengths) - min(lengths) > 1:
        problems.append(f"chain lengths differ by {max(lengths) - min(lengths)} flops "
                        f"(from {min(lengths)} to {max(lengths)})")

    # summary
    print(f"netlist {args.netlist}")
    print(f"flops {len(flops)}, on chains {len(owner)}, clock mux select flops {len(exempt)}, "
          f"synchronizer first stages {len(sync_first)}")
    for name in sorted(name for name in exempt if "clock_select" not in name):
        print(f"note: {name} runs on a line clock, so it is taken as a clock mux select flop")
    for name in sorted(name for name in flops - exempt if "clock_select" in name):
        print(f"note: {name} runs on the core clock although its name holds clock_select")
    for index, chain in enumerate(chains):
        members = chain["members"]
        state = "" if chain["complete"] else " (incomplete)"
        first = members[0] if members else "-"
        last = members[-1] if members else "-"
        print(f"chain {index:2d} length {len(members):5d} parity {chain['parity']} first {first} last {last}{state}")
    if lengths:
        print(f"chains {len(lengths)}, lengths {min(lengths)} to {max(lengths)}")

    # the shift testbench needs every chain, so a partial table is not written
    if len(lengths) == CHAINS:
        with open(args.table, "w") as table:
            for chain in chains:
                table.write(f"{len(chain['members'])} {chain['parity']}\n")
    elif os.path.exists(args.table):
        os.remove(args.table)

    for problem in problems:
        print(f"error: {problem}")
    if problems:
        print(f"TRACE FAIL: {len(problems)} problem{'s' if len(problems) > 1 else ''}")
        return 1
    print("TRACE PASS")
    return 0


if __name__ == "__main__":
    sys.exit(main())
