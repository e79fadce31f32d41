#!/usr/bin/env python3
"""Spoiled copy of a netlist, for the tests that the checks reject it."""

import argparse
import pathlib
import re
import sys

sys.path.insert(0, str(pathlib.Path(__file__).parent))
import netlist  # noqa: E402
from netlist import fail  # noqa: E402


def instance_span(text, name):
    escaped = re.escape("\\" + name + " ") if not re.fullmatch(r"\w+", name) else re.escape(name) + r"\b"
    match = re.search(r"^\s*\S+\s+" + escaped + r"\s*\((.*?)\);", text, re.S | re.M)
    if not match:
        fail(f"instance {name} not found in the text")
    return match.span(1)


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--netlist", required=True)
    parser.add_argument("--top", required=True)
    parser.add_argument("--models", required=True)
    parser.add_argument("--output", required=True)
    parser.add_argument("--unknown-driver", metavar="PORT",
                        help="make every input of the cell behind PORT unknown")
    parser.add_argument("--scan-enable-low", type=int, metavar="N",
                        help="tie the scan enable of the Nth scan flop low")
    args = parser.parse_args()

    text = pathlib.Path(args.netlist).read_text()
    directions = netlist.cell_directions([args.models])
    module = netlist.read([args.netlist], directions)[args.top]

    if args.unknown_driver:
        drivers = {}
        for name, (cell, pins) in module.instances.items():
            for pin, bits in pins.items():
                if cell == "=" and pin == "Y" or directions.get(cell, {}).get(pin) == "output":
                    for bit in bits:
                        drivers[bit] = (name, cell, pins)
        bit = module.bits(args.unknown_driver)[-1]
        while True:
            if bit not in drivers:
                fail(f"{bit} has no driver")
            name, cell, pins = drivers[bit]
            if cell == "=" or cell.startswith("BUF"):
                bit = pins["A"][0]
                continue
            break
        start, end = instance_span(text, name)
        body = text[start:end]
        for pin in pins:
            if directions[cell].get(pin) == "input" and pin not in ("CLK", "clk"):
                body = re.sub(r"\." + pin + r"\s*\((?:[^()]|\([^()]*\))*\)", f".{pin}(1'bx)", body)
        text = text[:start] + body + text[end:]
        print(f"spoiled: inputs of {cell} {name}, which drives {args.unknown_driver}, made unknown")

    if args.scan_enable_low is not None:
        flops = [name for name, (cell, _) in module.instances.items() if cell.startswith("SDFH")]
        if args.scan_enable_low >= len(flops):
            fail(f"only {len(flops)} scan flops")
        name = flops[args.scan_enable_low]
        start, end = instance_span(text, name)
        body = re.sub(r"\.SE\s*\([^()]*\)", ".SE(1'b0)", text[start:end])
        text = text[:start] + body + text[end:]
        print(f"spoiled: scan enable of {name} tied low")

    pathlib.Path(args.output).write_text(text)


if __name__ == "__main__":
    main()
