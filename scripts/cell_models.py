#!/usr/bin/env python3
"""Write Icarus models of the ASAP7 cells in every threshold flavour.

The kit ships behavioural models for the RVT cells only, and every file
repeats the same user primitives. The cells of the other flavours have the
same function, so each module is written once per flavour suffix, and each
primitive once. Icarus rejects some of the specify blocks, whose delays are
zero anyway, so they are left out with the gates that serve only them, and
the delayed copies of the inputs that the timing checks would drive become
plain assignments.
"""

import argparse
import pathlib
import re
import sys

MODEL_FILES = [
    "asap7sc7p5t_AO_RVT_TT_201020.v",
    "asap7sc7p5t_INVBUF_RVT_TT_201020.v",
    "asap7sc7p5t_OA_RVT_TT_201020.v",
    "asap7sc7p5t_SEQ_RVT_TT_220101.v",
    "asap7sc7p5t_SIMPLE_RVT_TT_201020.v",
]
FLAVOURS = ["R", "L", "SL"]
PHYSICAL = re.compile(r"^(TAPCELL|FILLER|DECAP)\w*_ASAP7_75t_R$")


def without_timing(body):
    body = re.sub(r"^\s*specify\b.*?^\s*endspecify\s*$", "", body, flags=re.S | re.M)
    body = re.sub(r"^\s*// Timing\s*$.*?(?=^endmodule)", "", body, flags=re.S | re.M)
    inputs = set()
    for declaration in re.findall(r"^\s*input\s+([^;]*);", body, re.M):
        inputs |= {name.strip() for name in re.sub(r"\[[^]]*\]", "", declaration).split(",")}
    delayed = []
    for declaration in re.findall(r"^\s*wire\s+(delayed_[^;]*);", body, re.M):
        delayed += [name.strip() for name in declaration.split(",")
                    if name.strip()[len("delayed_"):] in inputs]
    assigns = "".join(f"\tassign {name} = {name[len('delayed_'):]};\n" for name in delayed)
    return re.sub(r"^endmodule", assigns + "endmodule", body, flags=re.M)


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--platform", required=True)
    parser.add_argument("--lef", required=True, help="cell LEF, for the physical-only cells")
    parser.add_argument("--memory", action="append", default=[], help="memory model of the kit")
    parser.add_argument("--output", required=True)
    args = parser.parse_args()

    source_dir = pathlib.Path(args.platform) / "verilog" / "stdcell"
    primitives = {}
    modules = {}
    for name in MODEL_FILES:
        path = source_dir / name
        if not path.exists():
            sys.exit(f"cell_models: missing {path}")
        text = path.read_text()
        for match in re.finditer(r"^primitive\s+(\w+).*?^endprimitive", text, re.S | re.M):
            primitives.setdefault(match.group(1), match.group(0))
        for match in re.finditer(r"^module\s+(\w+).*?^endmodule", text, re.S | re.M):
            modules.setdefault(match.group(1), without_timing(match.group(0)))
    if not primitives or not modules:
        sys.exit("cell_models: no primitives or modules found in the kit's models")

    # cells with a layout and no function
    physical = set(re.findall(r"^MACRO\s+(\w+)", pathlib.Path(args.lef).read_text(), re.M))
    physical = {re.sub(r"_ASAP7_75t_\w+$", "_ASAP7_75t_R", name) for name in physical}
    physical = {name for name in physical if PHYSICAL.match(name) and name not in modules}

    lines = ["`timescale 1ns/10ps"]
    for name in args.memory:
        path = pathlib.Path(args.platform) / "verilog" / name
        if not path.exists():
            sys.exit(f"cell_models: missing {path}")
        lines.append(without_timing(path.read_text()))
    lines += primitives.values()
    for flavour in FLAVOURS:
        for name, body in modules.items():
            lines.append(body.replace("_ASAP7_75t_R", f"_ASAP7_75t_{flavour}"))
        for name in sorted(physical):
            lines.append(f"module {name.replace('_ASAP7_75t_R', f'_ASAP7_75t_{flavour}')};\nendmodule")
    pathlib.Path(args.output).parent.mkdir(parents=True, exist_ok=True)
    pathlib.Path(args.output).write_text("\n\n".join(lines) + "\n")
    print(f"cell_models: {len(modules)} cells x {len(FLAVOURS)} flavours, "
          f"{len(physical)} physical cells, {len(primitives)} primitives in {args.output}")


if __name__ == "__main__":
    main()
