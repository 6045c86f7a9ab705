#!/usr/bin/env python3
import argparse
import os
import re
import sys

CHAIN_COUNT = 16
KIT_MODELS = [
    "asap7sc7p5t_AO_RVT_TT_201020.v",
    "asap7sc7p5t_INVBUF_RVT_TT_201020.v",
    "asap7sc7p5t_OA_RVT_TT_201020.v",
    "asap7sc7p5t_SEQ_RVT_TT_220101.v",
    "asap7sc7p5t_SIMPLE_RVT_TT_201020.v",
]


def chain_lengths(report_path):
    lengths = {}
    with open(report_path) as report:
        for line in report:
            match = re.match(r"^(\d+)\s+(\d+)\s+\S+\s+\S+\s*$", line)
            if match:
                lengths[int(match.group(1))] = int(match.group(2))
    if sorted(lengths) != list(range(CHAIN_COUNT)):
        sys.exit(f"{report_path}: expected rows for chains 0 to {CHAIN_COUNT - 1}, found {sorted(lengths)}")
    return [lengths[chain] for chain in range(CHAIN_COUNT)]


# The kit models only the regular-threshold cells. A low-threshold cell has
# the same function, so each module is copied under its _L name. User
# primitives stay in the original file, where they are defined once.
def low_threshold_copy(source, target):
    with open(source) as model:
        text = model.read()
    text = re.sub(r"\bprimitive\b.*?\bendprimitive\b", "", text, flags=re.S)
    text = re.sub(r"\b(\w+)_ASAP7_75t_R\b", r"\1_ASAP7_75t_L", text)
    with open(target, "w") as copy:
        copy.write(text)


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--netlist", required=True)
    parser.add_argument("--report", required=True)
    parser.add_argument("--testbench", required=True)
    parser.add_argument("--macro-model", action="append", default=[])
    parser.add_argument("--out", required=True)
    args = parser.parse_args()

    kit = os.path.join(os.environ["FLOW_HOME"], "platforms", "asap7", "verilog", "stdcell")
    os.makedirs(args.out, exist_ok=True)

    lengths = chain_lengths(args.report)
    with open(os.path.join(args.out, "chains.txt"), "w") as chains:
        chains.write("\n".join(str(length) for length in lengths) + "\n")

    files = []
    for name in KIT_MODELS:
        source = os.path.join(kit, name)
        copy = os.path.join(args.out, name.replace("_RVT_", "_LVT_"))
        low_threshold_copy(source, copy)
        files += [source, copy]
    files += [os.path.abspath(path) for path in args.macro_model]
    files += [os.path.abspath(args.netlist), os.path.abspath(args.testbench)]
    with open(os.path.join(args.out, "files.f"), "w") as listing:
        listing.write("\n".join(files) + "\n")
    print(f"chains {min(lengths)} to {max(lengths)} flops, {len(files)} files")


if __name__ == "__main__":
    main()
