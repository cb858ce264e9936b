#!/usr/bin/env python3
import glob
import os
import re
import sys

# the kit has models for RVT only, so the LVT and SLVT cells get the RVT function under their own names. Register
# outputs get a 20 ps clock-to-output delay, because the clock tree has zero delay and a register behind more clock
# buffers would otherwise take the value that its predecessor loaded on the same edge.
FLAVOURS = ("R", "L", "SL")
CLOCK_TO_OUTPUT = "0.02"


def modules(text):
    return re.findall(r"^module\s+(\w+)", text, re.M)


def delayed(text):
    def register(match):
        body = match.group(0)
        if match.group(1).startswith("ICG"):
            return body
        return re.sub(r"^(\s*)buf \((QN?), ", rf"\1buf #({CLOCK_TO_OUTPUT}) (\2, ", body, flags=re.M)
    return re.sub(r"^module\s+(\w+).*?^endmodule", register, text, flags=re.M | re.S)


def main():
    kit, output = sys.argv[1], sys.argv[2]
    files = sorted(glob.glob(os.path.join(kit, "asap7sc7p5t_*.v")))
    if not files:
        sys.exit(f"gate_models: no models in {kit}")
    texts = [delayed(open(path).read()) for path in files]
    defined = {name for text in texts for name in modules(text)}

    # physical-only cells that the models lack
    extra = open(os.path.join(kit, "empty.v")).read()
    extra = "\n".join(block for block in re.findall(r"^module\s+\w+\s*;\s*endmodule", extra, re.M)
                      if modules(block)[0] not in defined)

    with open(output, "w") as out:
        for flavour in FLAVOURS:
            for text in texts + [extra]:
                out.write(text.replace("_ASAP7_75t_R", f"_ASAP7_75t_{flavour}"))
                out.write("\n")
    count = len(defined) + len(modules(extra))
    print(f"gate_models: {count} cells in {len(FLAVOURS)} flavours written to {output}")


if __name__ == "__main__":
    main()
