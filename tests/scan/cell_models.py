#!/usr/bin/env python3
"""Write the kit's cell models for every threshold voltage into one file.

The platform ships models of the RVT cells only. LVT and SLVT cells differ from them in timing alone, so each
model is repeated under their suffixes, and the user-defined primitives are kept once.
"""

import glob
import os
import re
import sys

SUFFIXES = ("_ASAP7_75t_R", "_ASAP7_75t_L", "_ASAP7_75t_SL")


def main():
    if len(sys.argv) != 2:
        sys.exit("usage: cell_models.py OUTPUT")
    folder = os.path.join(os.environ.get("FLOW_HOME", "/opt/orfs/flow"), "platforms", "asap7", "verilog", "stdcell")
    sources = sorted(glob.glob(os.path.join(folder, "asap7sc7p5t_*_RVT_*.v")))
    if len(sources) < 5:
        sys.exit(f"cell_models: expected the five RVT model files in {folder}, found {len(sources)}")

    primitives = {}
    modules = {}
    for path in sources:
        text = open(path).read()
        for match in re.finditer(r"^primitive\s+(\w+).*?^endprimitive", text, re.S | re.M):
            primitives.setdefault(match.group(1), match.group(0))
        for match in re.finditer(r"^module\s+(\w+)_ASAP7_75t_R\b.*?^endmodule", text, re.S | re.M):
            modules.setdefault(match.group(1), match.group(0))
    # physical cells without ports
    for name in ("TAPCELL", "FILLERxp5", "FILLER", "DECAPx1", "DECAPx2", "DECAPx4", "DECAPx6", "DECAPx10"):
        modules.setdefault(name, f"module {name}_ASAP7_75t_R;\nendmodule")

    with open(sys.argv[1], "w") as output:
        output.write("`timescale 1ns/1ps\n\n")
        for text in primitives.values():
            output.write(text + "\n\n")
        for name, text in modules.items():
            for suffix in SUFFIXES:
                output.write(re.sub(r"\b" + name + r"_ASAP7_75t_R\b", name + suffix, text, count=1) + "\n\n")
    print(f"cell_models: {len(modules)} cells in {len(SUFFIXES)} thresholds, {len(primitives)} primitives")


if __name__ == "__main__":
    main()
