#!/usr/bin/env python3
import os
import re
import sys

# The kit ships models for the RVT cells only, so the LVT and SLVT cells get the RVT text under their own suffix. The
# models are put in picoseconds, because Icarus reads SDF delays in the time unit of the annotated module and ignores
# the file's TIMESCALE, which is 1 ps from OpenSTA. No delay is added, because the SDF gives every delay.
#
# Icarus runs no timing checks and evaluates every path condition, so the models keep the function and one
# unconditional path per arc and edge. The gates that only fed the conditions and the checks go, and the delayed
# copies of the inputs become the inputs themselves, as Icarus makes them anyway. The reduced SDF gives every
# condition of an arc the same delay, so the paths that remain carry the same delays.
#
# Macro models named after the output file get a path from the clock to each registered output, so that the read
# data leaves the macro after its clock-to-output delay from the SDF rather than at the clock edge.
SOURCES = [
    "asap7sc7p5t_AO_RVT_TT_201020.v",
    "asap7sc7p5t_INVBUF_RVT_TT_201020.v",
    "asap7sc7p5t_OA_RVT_TT_201020.v",
    "asap7sc7p5t_SEQ_RVT_TT_220101.v",
    "asap7sc7p5t_SIMPLE_RVT_TT_201020.v",
    "empty.v",
]
PRIMITIVE = re.compile(r"^primitive\b.*?^endprimitive\b[^\n]*\n", re.S | re.M)
MODULE = re.compile(r"^module\b.*?^endmodule\b[^\n]*\n", re.S | re.M)
PATH = re.compile(r"^\((?:(posedge|negedge)\s+)?(\w+)\s*=>\s*\(?\s*(\w+)")


def reduce(module):
    header = re.match(r"module\s+\w+\s*\(([^)]*)\)", module)
    ports = set(header.group(1).replace(" ", "").split(",")) if header else set()
    lines = []
    paths = {}
    skipping = False
    in_specify = False
    for line in module.splitlines():
        text = line.strip()
        if text in ("// Additional timing wires", "// Additional timing gates"):
            skipping = True
            continue
        if text == "specify":
            skipping = False
            in_specify = True
            lines.append(line)
            continue
        if skipping:
            continue
        if text == "endspecify":
            in_specify = False
            # an edge path is dropped where the same arc also has a path for both edges
            for (edge, start, end), path in paths.items():
                if edge is None or (None, start, end) not in paths:
                    lines.append("\t\t" + path)
        elif in_specify:
            if text.startswith("$") or re.match(r"if\s*\(", text):
                continue
            text = re.sub(r"^ifnone\s*", "", text)
            match = PATH.match(text)
            if not match:
                raise ValueError(f"unexpected specify line: {text}")
            paths.setdefault(match.groups(), text)
            continue
        line = re.sub(r"\bdelayed_(\w+)", r"\1", line)
        declaration = re.match(r"(\s*wire\s+)(.*);", line)
        if declaration:
            names = [name.strip() for name in declaration.group(2).split(",") if name.strip() not in ports]
            if not names:
                continue
            line = declaration.group(1) + ", ".join(names) + ";"
        lines.append(line)
    return "\n".join(lines) + "\n"


def timed_macro(path):
    """A register-output macro model with a path from its clock to each output, for the macro's SDF delays."""
    with open(path) as source:
        text = source.read()
    paths = []
    for clock, body in re.findall(r"always_ff\s*@\(posedge\s+(\w+)\)\s*begin(.*?)\n  end", text, re.S):
        for output in re.findall(r"^\s*output\s+logic\s*(?:\[[^]]*\])?\s*(\w+)", text, re.M):
            if re.search(rf"\b{output}\s*<=", body):
                paths.append(f"    (posedge {clock} *> ({output} +: {clock})) = 0;\n")
    if not paths:
        sys.exit(f"cell_models: no registered output found in {path}")
    return text.replace("\nendmodule", "\n  specify\n" + "".join(paths) + "  endspecify\n\nendmodule", 1)


def main():
    if len(sys.argv) < 2:
        sys.exit("usage: cell_models.py OUTPUT [MACRO_MODEL ...]")
    directory = os.path.join(os.environ["FLOW_HOME"], "platforms/asap7/verilog/stdcell")
    primitives = {}
    cells = []
    for name in SOURCES:
        with open(os.path.join(directory, name)) as source:
            text = source.read()
        for block in PRIMITIVE.findall(text):
            primitives[block.split()[1]] = block
        cells.extend(reduce(module) for module in MODULE.findall(PRIMITIVE.sub("", text)))
    text = "\n".join(cells)

    with open(sys.argv[1], "w") as output:
        output.write("`timescale 1ps/1fs\n")
        output.writelines(primitives.values())
        for suffix in ("R", "L", "SL"):
            output.write(text.replace("_ASAP7_75t_R", "_ASAP7_75t_" + suffix))
        for path in sys.argv[2:]:
            output.write(timed_macro(path))
    print(f"{len(primitives)} primitives, {len(cells)} cells in each of R, L, SL")


if __name__ == "__main__":
    main()
