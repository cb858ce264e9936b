#!/usr/bin/env python3
import glob
import gzip
import os
import re
import sys

# Icarus annotates unconditional IOPATH delays only: it skips COND entries, finds no path for most INTERCONNECT
# entries and stops after a few errors. Each cell therefore gets one IOPATH per arc, the largest over its conditions
# for each transition, with the wire delay to its input pin added. Timing checks and the header triplets are left out.
#
# Wire delays differ between rise and fall by up to a few picoseconds, so each is added to the output transition that
# it causes: by the edge of a clock arc, or by the sense of the arc in the kit's Liberty. Only arcs of no single sense
# get the larger of the two.
#
# The macro model has one path for each output bus, so the arcs to the bits of a bus become one arc to the bus, with
# the largest of their delays.
#
# With a group map (from netlist_groups.py) the output is a folder with one file per group, named by the group, so
# that each group is annotated from its own scope.
VALUE = re.compile(r"\(([^()]*)\)")
LIBERTY = re.compile(r"^\s*(cell|pin|bus)\s*\(\s*\"?(\w+)\"?\s*\)|^\s*(related_pin|timing_sense|timing_type)\s*:\s*\"?(\w+)")
IOPATH = re.compile(r"\(IOPATH\s+(\(\w+\s+[^)]+\)|\S+)\s+(\S+)\s+(.*)$")


# the typical of each value, None for an empty ()
def typicals(text):
    values = []
    for match in VALUE.finditer(text):
        parts = match.group(1).split(":")
        chosen = parts[1] if len(parts) == 3 else parts[0]
        values.append(float(chosen) if chosen.strip() else None)
    return values


# the senses and clock edges of every arc, by cell name without its threshold suffix, input and output
def arc_inputs():
    directory = os.path.join(os.environ["FLOW_HOME"], "platforms/asap7/lib/NLDM")
    paths = sorted(glob.glob(os.path.join(directory, "asap7sc7p5t_*_RVT_SS_nldm_2*.lib*")))
    paths.append(os.path.join(directory, "fakeregfile_128x64.lib"))
    if len(paths) < 6:
        sys.exit(f"icarus_sdf: kit libraries missing in {directory}")
    found = {}
    for path in paths:
        opener = gzip.open if path.endswith(".gz") else open
        cell = pin = related = None
        with opener(path, "rt") as source:
            for line in source:
                match = LIBERTY.match(line)
                if not match:
                    continue
                if match.group(1) == "cell":
                    cell = re.sub(r"_ASAP7_75t_R$", "", match.group(2))
                elif match.group(1):
                    pin = match.group(2)
                elif match.group(3) == "related_pin":
                    related = match.group(4)
                else:
                    kind = {"positive_unate": "same", "negative_unate": "opposite", "rising_edge": "rise",
                            "falling_edge": "fall"}.get(match.group(4), "both")
                    found.setdefault((cell, related, pin), set()).add(kind)
    return found


def fold(delays, wire, edge, kinds):
    if len(delays) == 1:
        delays = delays * 2
    if len(wire) == 1:
        wire = wire * 2
    kinds = set(kinds) - {"both"} if edge is None else {edge}
    if len(delays) != 2 or len(kinds) != 1:
        return [delay + max(wire) for delay in delays]
    kind = kinds.pop()
    added = {"same": wire, "opposite": wire[::-1], "rise": [wire[0]] * 2, "fall": [wire[1]] * 2}[kind]
    return [delay + extra for delay, extra in zip(delays, added)]


def merge(previous, delays):
    merged = []
    for index in range(max(len(previous), len(delays))):
        pair = [values[index] for values in (previous, delays) if index < len(values) and values[index] is not None]
        merged.append(max(pair) if pair else None)
    return merged


def main():
    if len(sys.argv) not in (3, 4):
        sys.exit("usage: icarus_sdf.py INPUT OUTPUT [GROUP_MAP]")
    groups = None
    inputs = arc_inputs()
    if len(sys.argv) == 4:
        with open(sys.argv[3]) as source:
            groups = dict(line.split() for line in source)
        os.makedirs(sys.argv[2], exist_ok=True)
    wires = {}
    counts = {"cells": 0, "arcs": 0, "conditional": 0, "wires": 0, "skipped": 0}
    header = []
    outputs = {}

    def output_for(instance):
        group = None
        path = sys.argv[2]
        if groups is not None:
            if instance not in groups:
                sys.exit(f"icarus_sdf: cell {instance} is not in the group map")
            group = groups[instance]
            path = os.path.join(sys.argv[2], f"{group}.sdf")
        if group not in outputs:
            outputs[group] = open(path, "w")
            outputs[group].writelines(header)
        return outputs[group]

    with open(sys.argv[1]) as source:
        cell = None
        depth = 0
        conditional = False
        for line in source:
            text = line.strip()

            # timing checks, skipped to their closing parenthesis
            if depth:
                depth += text.count("(") - text.count(")")
                continue
            if text.startswith("(TIMINGCHECK"):
                depth = text.count("(") - text.count(")")
                continue

            if text.startswith(("(VOLTAGE", "(PROCESS", "(TEMPERATURE")):
                continue
            if text.startswith("(INTERCONNECT"):
                parts = text.split(None, 3)
                wires[parts[2]] = typicals(parts[3])
                counts["wires"] += 1
                continue

            if text == "(CELL":
                cell = {"type": None, "instance": None, "arcs": {}}
                continue
            if cell is not None and text.startswith("(CELLTYPE"):
                cell["type"] = text.split('"')[1]
                continue
            if cell is not None and text.startswith("(INSTANCE"):
                cell["instance"] = text[len("(INSTANCE"):-1].strip()
                continue
            if cell is not None and text.startswith("(COND"):
                conditional = True
                continue
            if cell is not None and text.startswith("(IOPATH"):
                match = IOPATH.match(text)
                if not match:
                    sys.exit(f"icarus_sdf: unreadable line {text}")
                start, end, values = match.groups()
                end = re.sub(r"\[\d+\]$", "", end)
                cell["arcs"][(start, end)] = merge(cell["arcs"].get((start, end), []), typicals(values))
                counts["conditional"] += conditional
                conditional = False
                continue

            # the closing line of a cell
            if cell is not None and line.rstrip("\n") == " )":
                if cell["instance"] and cell["arcs"]:
                    output = output_for(cell["instance"])
                    output.write(f" (CELL\n  (CELLTYPE \"{cell['type']}\")\n  (INSTANCE {cell['instance']})\n")
                    output.write("  (DELAY\n   (ABSOLUTE\n")
                    base = re.sub(r"_ASAP7_75t_(R|L|SL)$", "", cell["type"])
                    for (start, end), delays in cell["arcs"].items():
                        if None in delays:
                            sys.exit(f"icarus_sdf: {cell['instance']} {start} {end} has a transition without delay")
                        pin = start.split()[-1].rstrip(")")
                        edge = {"(posedge": "rise", "(negedge": "fall"}.get(start.split()[0])
                        wire = wires.get(f"{cell['instance']}.{pin}", [0.0])
                        kinds = inputs.get((base, pin, end), set())
                        values = " ".join(f"({delay:.3f})" for delay in fold(delays, wire, edge, kinds))
                        output.write(f"    (IOPATH {start} {end} {values})\n")
                        counts["arcs"] += 1
                    output.write("   )\n  )\n )\n")
                    counts["cells"] += 1
                elif cell["instance"]:
                    counts["skipped"] += 1
                cell = None
                continue
            if cell is not None:
                continue
            if text == ")":
                break
            header.append(line)

    if groups is None:
        output_for(None)
    for output in outputs.values():
        output.write(")\n")
        output.close()
    print(f"icarus_sdf: {counts['cells']} cells, {counts['arcs']} arcs ({counts['conditional']} conditional entries "
          f"merged), {counts['wires']} wire delays folded into the cell inputs, {counts['skipped']} cells without arcs, "
          f"{len(outputs)} files")


if __name__ == "__main__":
    main()
