#!/usr/bin/env python3
import os
import re
import sys

# The kit ships models for the RVT cells only, so the LVT and SLVT cells get the RVT text under their own suffix. The
# models are put in picoseconds, because Icarus reads SDF delays in the time unit of the annotated module and ignores
# the file's TIMESCALE, which is 1 ps from OpenSTA. No delay is added, because the SDF gives every delay.
SOURCES = [
    "asap7sc7p5t_AO_RVT_TT_201020.v",
    "asap7sc7p5t_INVBUF_RVT_TT_201020.v",
    "asap7sc7p5t_OA_RVT_TT_201020.v",
    "asap7sc7p5t_SEQ_RVT_TT_220101.v",
    "asap7sc7p5t_SIMPLE_RVT_TT_201020.v",
    "empty.v",
]
PRIMITIVE = re.compile(r"^primitive\b.*?^endprimitive\b[^\n]*\n", re.S | re.M)


def main():
    if len(sys.argv) != 2:
        sys.exit("usage: cell_models.py OUTPUT")
    directory = os.path.join(os.environ["FLOW_HOME"], "platforms/asap7/verilog/stdcell")
    primitives = {}
    cells = []
    for name in SOURCES:
        with open(os.path.join(directory, name)) as source:
            text = source.read()
        for block in PRIMITIVE.findall(text):
            primitives[block.split()[1]] = block
        cells.append(PRIMITIVE.sub("", text))
    text = "\n".join(cells).replace("`timescale 1ns/10ps", "`timescale 1ps/1fs")

    with open(sys.argv[1], "w") as output:
        output.write("`timescale 1ps/1fs\n")
        output.writelines(primitives.values())
        for suffix in ("R", "L", "SL"):
            output.write(text.replace("_ASAP7_75t_R", "_ASAP7_75t_" + suffix))
    print(f"{len(primitives)} primitives, {text.count('endmodule')} cells in each of R, L, SL")


if __name__ == "__main__":
    main()
