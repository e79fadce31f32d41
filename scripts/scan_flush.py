#!/usr/bin/env python3
"""Scan flush of a netlist in Icarus, against the chains traced in it.

SDFH has only QN, so the trace counts the inversions along each chain as
well as its flops.
"""

import argparse
import pathlib
import random
import re
import subprocess
import sys

sys.path.insert(0, str(pathlib.Path(__file__).parent))
import netlist  # noqa: E402
from netlist import fail  # noqa: E402

SCAN_FLOP = re.compile(r"^SDF[HL]x\d+_ASAP7_75t_\w+$")
PLAIN_FLOP = re.compile(r"^(DFF|DHL|DLL)\w*_ASAP7_75t_\w+$")
BUFFER = re.compile(r"^(BUF|HB\d)\w*_ASAP7_75t_\w+$|^=$")
INVERTER = re.compile(r"^INV\w*_ASAP7_75t_\w+$")
EXTRA_BITS = 100


def drivers_of(module, modules, directions):
    drivers = {}
    for name, (cell, pins) in module.instances.items():
        if cell == "=":
            pin_directions = {"Y": "output", "A": "input"}
        elif cell in modules:
            pin_directions = modules[cell].directions
        elif cell in directions:
            pin_directions = directions[cell]
        else:
            fail(f"no model of cell {cell} ({name} in {module.name})")
        for pin, bits in pins.items():
            if pin_directions.get(pin) == "output":
                for index, bit in enumerate(bits):
                    drivers[bit] = (name, pin, index)
    return drivers


class Tracer:
    def __init__(self, modules, directions):
        self.modules = modules
        self.directions = directions
        self.drivers = {}

    def driver(self, module, bit):
        if module.name not in self.drivers:
            self.drivers[module.name] = drivers_of(module, self.modules, self.directions)
        return self.drivers[module.name].get(bit)

    def trace(self, module, bit, prefix, flops):
        """Follows a chain back from bit to an input port of module.

        Appends the flops met, last first, and returns the port bit and the
        number of inversions."""
        inversions = 0
        while True:
            found = self.driver(module, bit)
            if found is None:
                if module.directions.get(re.sub(r"\[\d+\]$", "", bit)) == "input":
                    return bit, inversions
                fail(f"{prefix}{bit} in {module.name} has no driver")
            name, pin, index = found
            cell, pins = module.instances[name]
            if SCAN_FLOP.match(cell):
                flops.append((prefix, name))
                if len(flops) > 10_000_000:
                    fail("chain loops")
                inversions += 1
                bit = pins["SI"][0]
            elif BUFFER.match(cell):
                bit = pins["A"][0]
            elif INVERTER.match(cell):
                inversions += 1
                bit = pins["A"][0]
            elif cell in self.modules:
                inner = self.modules[cell]
                start, inner_inversions = self.trace(inner, inner.bits(pin)[index], f"{prefix}{name}.", flops)
                inversions += inner_inversions
                port = re.sub(r"\[\d+\]$", "", start)
                position = inner.bits(port).index(start)
                bit = pins[port][position]
            else:
                fail(f"chain passes through {cell} {prefix}{name}.{pin}")


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--top", required=True)
    parser.add_argument("--netlist", action="append", required=True)
    parser.add_argument("--models", required=True)
    parser.add_argument("--chains", type=int, required=True)
    parser.add_argument("--top-segment", action="store_true",
                        help="every chain must hold flops of the top module")
    parser.add_argument("--balance", type=float, default=0.10)
    parser.add_argument("--work", required=True)
    parser.add_argument("--seed", type=int, default=1)
    args = parser.parse_args()

    for path in args.netlist + [args.models]:
        if not pathlib.Path(path).exists():
            fail(f"no file {path}")
    directions = netlist.cell_directions([args.models])
    try:
        modules = netlist.read(args.netlist, directions)
    except netlist.NetlistError as error:
        fail(str(error))
    if args.top not in modules:
        fail(f"no module {args.top} in {' '.join(args.netlist)}")
    top = modules[args.top]

    plain = sorted(name for name, (cell, _) in top.instances.items() if PLAIN_FLOP.match(cell))
    scan_flops = [name for name, (cell, _) in top.instances.items() if SCAN_FLOP.match(cell)]
    print(f"{args.top}: {len(scan_flops)} scan flops and {len(plain)} plain flops in the module itself")

    # trace
    tracer = Tracer(modules, directions)
    chains = []
    failures = []
    for chain in range(args.chains):
        flops = []
        start, inversions = tracer.trace(top, f"scan_out[{chain}]", "", flops)
        own = sum(1 for prefix, _ in flops if not prefix)
        chains.append((len(flops), inversions % 2, own))
        print(f"chain {chain}: scan_in bit {start}, {len(flops)} flops ({own} in {args.top} itself), "
              f"{'inverting' if inversions % 2 else 'not inverting'}")
        if start != f"scan_in[{chain}]":
            failures.append(f"chain {chain} starts at {start}, not scan_in[{chain}]")
        if args.top_segment and own == 0:
            failures.append(f"chain {chain} has no segment in {args.top}")
    if plain:
        failures.append(f"{len(plain)} flops of {args.top} are not scan flops, so its chains are not stitched"
                        f" (first {plain[0]})")
    lengths = [length for length, _, _ in chains]
    if max(lengths) > (1 + args.balance) * min(lengths):
        failures.append(f"chain lengths {min(lengths)} to {max(lengths)} differ by more than {args.balance:.0%}")

    # A flush of a netlist whose chains are wrong would take long and show
    # nothing new, so it is not run.
    if failures:
        for failure in failures:
            print(f"CHECK FAILED: {failure}")
        print("scan flush not simulated, because the chains are not as specified")
        sys.exit(1)

    # pattern and bench
    work = pathlib.Path(args.work)
    work.mkdir(parents=True, exist_ok=True)
    depth = max(lengths) + EXTRA_BITS
    generator = random.Random(args.seed)
    pattern = [[generator.randint(0, 1) for _ in range(depth)] for _ in range(args.chains)]
    with open(work / "pattern.txt", "w") as handle:
        for cycle in range(depth):
            handle.write("".join(str(pattern[chain][cycle]) for chain in reversed(range(args.chains))) + "\n")

    connections = []
    for port in top.ports:
        if port == "clk":
            connections.append(".clk(clk)")
        elif port in ("scan_in", "scan_out", "scan_en"):
            connections.append(f".{port}({port})")
        elif port == "rst_n":
            connections.append(".rst_n(1'b1)")
        elif top.directions[port] == "input":
            connections.append(f".{port}({len(top.bits(port))}'b0)")
        else:
            connections.append(f".{port}()")
    connection_text = ",\n        ".join(connections)
    bench = f"""`timescale 1ns/1ps
module scan_flush_tb;
    reg clk = 0;
    reg scan_en = 1;
    reg [{args.chains - 1}:0] scan_in = 0;
    wire [{args.chains - 1}:0] scan_out;
    reg [{args.chains - 1}:0] pattern [0:{depth - 1}];
    integer cycle;
    integer log;

    {args.top} dut (
        {connection_text}
    );

    always #5 clk = ~clk;

    initial begin
        $readmemb("{(work / 'pattern.txt').resolve()}", pattern);
        log = $fopen("{(work / 'scan_out.txt').resolve()}", "w");
        for (cycle = 0; cycle < {depth}; cycle = cycle + 1) begin
            scan_in = pattern[cycle];
            @(posedge clk);
            @(negedge clk);
            $fdisplay(log, "%b", scan_out);
        end
        $fdisplay(log, "done");
        $fclose(log);
        $finish;
    end
endmodule
"""
    (work / "scan_flush_tb.v").write_text(bench)
    (work / "scan_out.txt").unlink(missing_ok=True)

    # simulation
    image = work / "scan_flush.vvp"
    command = ["iverilog", "-g2012", "-o", str(image), "-s", "scan_flush_tb", str(work / "scan_flush_tb.v"),
               args.models] + args.netlist
    result = subprocess.run(command, capture_output=True, text=True)
    if result.returncode:
        print(result.stdout + result.stderr)
        fail("iverilog could not compile the bench")
    result = subprocess.run(["vvp", "-n", str(image)], capture_output=True, text=True)
    (work / "vvp.log").write_text(result.stdout + result.stderr)
    if result.returncode:
        print((result.stdout + result.stderr)[-2000:])
        fail("vvp stopped")
    log = (work / "scan_out.txt").read_text().split() if (work / "scan_out.txt").exists() else []
    if not log or log[-1] != "done" or len(log) != depth + 1:
        fail(f"simulation log {work / 'scan_out.txt'} is incomplete")
    samples = log[:-1]
    for line in samples:
        if len(line) != args.chains or not re.fullmatch(r"[01xz]+", line):
            fail(f"cannot read simulation line '{line}'")

    # A bit that enters before edge t leaves after edge t + length - 1.
    for chain, (length, inversion, _) in enumerate(chains):
        observed = [line[args.chains - 1 - chain] for line in samples]
        measured = None
        for delay in range(1, depth - EXTRA_BITS // 2 + 1):
            for polarity in (0, 1):
                if all(observed[cycle] == str(pattern[chain][cycle - delay + 1] ^ polarity)
                       for cycle in range(delay - 1, depth)):
                    measured = (delay, polarity)
                    break
            if measured:
                break
        if measured is None:
            failures.append(f"chain {chain}: the pattern never arrives whole at scan_out[{chain}]")
            print(f"chain {chain}: flush failed, traced length {length}")
            continue
        delay, polarity = measured
        print(f"chain {chain}: pattern of {depth} bits arrives after {delay} edges"
              f" ({'inverted' if polarity else 'true'}), traced length {length}")
        if delay != length:
            failures.append(f"chain {chain}: {delay} edges from scan_in to scan_out, traced {length} flops")
        if polarity != inversion:
            failures.append(f"chain {chain}: polarity differs from the traced inversions")

    if failures:
        for failure in failures:
            print(f"CHECK FAILED: {failure}")
        sys.exit(1)
    print(f"scan flush passed: {args.chains} chains, {min(lengths)} to {max(lengths)} flops")


if __name__ == "__main__":
    main()
