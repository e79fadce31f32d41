#!/usr/bin/env python3
"""Four-state reset simulation in Icarus, idle after a reset of minimum length.

Data inputs stay unknown throughout, so that only the reset can make the
handshake and status outputs known.
"""

import argparse
import pathlib
import re
import subprocess
import sys

CONTROL_OUTPUT = re.compile(r"(valid|ready|busy)$")
HELD_HIGH = re.compile(r"_tready$")
HELD_LOW = re.compile(r"(valid|ready)$|^scan_en$")


def fail(message):
    print(f"CHECK FAILED: {message}")
    sys.exit(1)


def top_ports(paths, top):
    """Ports of the top module, in either ANSI or netlist style."""
    for path in paths:
        text = pathlib.Path(path).read_text()
        match = re.search(rf"\bmodule\s+{top}\b\s*(?:#\s*\(.*?\)\s*)?\((.*?)\)\s*;(.*?)\bendmodule", text, re.S)
        if not match:
            continue
        header, body = match.groups()
        header = re.sub(r"//[^\n]*", "", header)
        ansi = bool(re.search(r"\b(input|output)\b", header))
        if ansi:
            items = header.split(",")
        else:
            items = re.sub(r"//[^\n]*", "", body).split(";")
        ports = {}
        direction, width = None, 1
        for item in items:
            match = re.match(r"^\s*(?:(input|output)\s+(?:wire\s+|logic\s+|reg\s+)?(?:\[\s*(\d+)\s*:\s*(\d+)\s*\]\s*)?)?"
                             r"\\?(\w+)\s*$", item)
            if match and match.group(1):
                direction = match.group(1)
                width = int(match.group(2)) - int(match.group(3)) + 1 if match.group(2) else 1
                ports[match.group(4)] = (direction, width)
            elif match and direction and ansi:
                ports[match.group(4)] = (direction, width)
        if not ports:
            fail(f"no ports found for {top} in {path}")
        return ports
    fail(f"no module {top} in {' '.join(paths)}")


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--top", required=True)
    parser.add_argument("--source", action="append", required=True)
    parser.add_argument("--models", action="append", default=[])
    parser.add_argument("--reset-edges", type=int, required=True)
    parser.add_argument("--cycles", type=int, default=200)
    parser.add_argument("--work", required=True)
    args = parser.parse_args()

    for path in args.source + args.models:
        if not pathlib.Path(path).exists():
            fail(f"no file {path}")
    ports = top_ports(args.source, args.top)
    for required in ("clk", "rst_n"):
        if required not in ports:
            fail(f"{args.top} has no port {required}")
    checked = sorted(name for name, (direction, _) in ports.items()
                     if direction == "output" and CONTROL_OUTPUT.search(name))
    if not checked:
        fail(f"{args.top} has no handshake or status output to check")

    declarations = []
    connections = []
    for name, (direction, width) in ports.items():
        if name == "clk":
            connections.append(".clk(clk)")
        elif name == "rst_n":
            connections.append(".rst_n(rst_n)")
        elif direction == "input":
            value = "1" if HELD_HIGH.search(name) else "0" if HELD_LOW.search(name) else "x"
            declarations.append(f"    wire [{width - 1}:0] {name} = {{{width}{{1'b{value}}}}};")
            connections.append(f".{name}({name})")
        else:
            declarations.append(f"    wire [{width - 1}:0] {name};")
            connections.append(f".{name}({name})")
    checks = "\n".join(
        f"            if ((^{name}) === 1'bx) begin\n"
        f"                $display(\"UNKNOWN {name} %0d %b\", cycle, {name});\n"
        f"            end" for name in checked)
    declaration_text = "\n".join(declarations)
    connection_text = ",\n        ".join(connections)

    # rst_n low from time 0 covers exactly reset_edges rising edges
    bench = f"""`timescale 1ns/1ps
module reset_x_tb;
    reg clk = 0;
    reg rst_n = 0;
    integer cycle;
{declaration_text}

    {args.top} dut (
        {connection_text}
    );

    always #5 clk = ~clk;

    initial begin
        repeat ({args.reset_edges}) @(posedge clk);
        #1 rst_n = 1;
        for (cycle = 0; cycle < {args.cycles}; cycle = cycle + 1) begin
            @(negedge clk);
{checks}
            @(posedge clk);
        end
        $display("DONE %0d", cycle);
        $finish;
    end
endmodule
"""
    work = pathlib.Path(args.work)
    work.mkdir(parents=True, exist_ok=True)
    (work / "reset_x_tb.sv").write_text(bench)

    image = work / "reset_x.vvp"
    command = ["iverilog", "-g2012", "-o", str(image), "-s", "reset_x_tb", str(work / "reset_x_tb.sv")] \
        + args.models + args.source
    result = subprocess.run(command, capture_output=True, text=True)
    (work / "iverilog.log").write_text(result.stdout + result.stderr)
    if result.returncode:
        print((result.stdout + result.stderr)[-3000:])
        fail("iverilog could not compile the bench")
    result = subprocess.run(["vvp", "-n", str(image)], capture_output=True, text=True)
    (work / "vvp.log").write_text(result.stdout + result.stderr)
    if result.returncode:
        print((result.stdout + result.stderr)[-2000:])
        fail("vvp stopped")

    unknown = {}
    done = False
    for line in result.stdout.splitlines():
        if line.startswith("UNKNOWN "):
            fields = line.split()
            if len(fields) != 4 or fields[1] not in checked:
                fail(f"cannot read simulation line '{line}'")
            unknown.setdefault(fields[1], []).append(int(fields[2]))
        elif line == f"DONE {args.cycles}":
            done = True
    if not done:
        fail(f"simulation did not finish, log in {work / 'vvp.log'}")

    print(f"{args.top}: rst_n sampled low at {args.reset_edges} edges, then {args.cycles} idle cycles")
    for name in checked:
        cycles = unknown.get(name, [])
        state = f"unknown in {len(cycles)} cycles, first {cycles[0]}, last {cycles[-1]}" if cycles else "known"
        print(f"  {name:24s} {state}")
    if unknown:
        fail(f"{len(unknown)} of {len(checked)} control outputs unknown after reset")
    print(f"four-state reset check passed: {len(checked)} control outputs known after reset")


if __name__ == "__main__":
    main()
