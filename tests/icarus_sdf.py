#!/usr/bin/env python3
import re
import sys

# Icarus annotates unconditional IOPATH delays only: it skips COND entries, finds no path for most INTERCONNECT
# entries and stops after a few errors. Each cell therefore gets one IOPATH per arc, the largest over its conditions,
# with the wire delay to its input pin added. Timing checks, the header triplets and the macros, whose model has no
# paths, are left out.
TRIPLE = re.compile(r"\(([-0-9.]*):([-0-9.]*):([-0-9.]*)\)")
IOPATH = re.compile(r"\(IOPATH\s+(\(\w+\s+[^)]+\)|\S+)\s+(\S+)\s+(.*)$")
SKIPPED_CELLS = ("fakeregfile_128x64",)


def typicals(text):
    return [float(match.group(2)) for match in TRIPLE.finditer(text)]


def main():
    if len(sys.argv) != 3:
        sys.exit("usage: icarus_sdf.py INPUT OUTPUT")
    wires = {}
    counts = {"cells": 0, "arcs": 0, "conditional": 0, "wires": 0, "skipped": 0}

    with open(sys.argv[1]) as source, open(sys.argv[2], "w") as output:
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
                wires[parts[2]] = max(typicals(parts[3]))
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
                delays = typicals(values)
                previous = cell["arcs"].get((start, end))
                if previous:
                    delays = [max(pair) for pair in zip(previous, delays)]
                cell["arcs"][(start, end)] = delays
                counts["conditional"] += conditional
                conditional = False
                continue

            # the closing line of a cell
            if cell is not None and line.rstrip("\n") == " )":
                if cell["instance"] and cell["arcs"] and cell["type"] not in SKIPPED_CELLS:
                    output.write(f" (CELL\n  (CELLTYPE \"{cell['type']}\")\n  (INSTANCE {cell['instance']})\n")
                    output.write("  (DELAY\n   (ABSOLUTE\n")
                    for (start, end), delays in cell["arcs"].items():
                        pin = start.split()[-1].rstrip(")")
                        wire = wires.get(f"{cell['instance']}.{pin}", 0.0)
                        values = " ".join(f"({delay + wire:.3f})" for delay in delays)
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
            output.write(line)

    print(f"icarus_sdf: {counts['cells']} cells, {counts['arcs']} arcs ({counts['conditional']} conditional entries "
          f"merged), {counts['wires']} wire delays folded into the cell inputs, {counts['skipped']} cells skipped")


if __name__ == "__main__":
    main()
