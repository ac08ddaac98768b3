#!/usr/bin/env python3
import argparse
import os
import re
import subprocess
import sys

# NETLIST
TOKEN = re.compile(r"\\\S+|[A-Za-z_][A-Za-z0-9_$]*|\d+'[bBhHdDoO][0-9a-fA-FxXzZ_]+|\d+|\S")
OUTPUT_PINS = {"X", "Y", "Q", "Q_N", "QN", "L_HI", "L_LO", "GCLK", "A_DOUT", "B_DOUT"}


class Module:
    def __init__(self, name):
        self.name = name
        self.ports = []
        self.direction = {}
        self.range = {}
        self.instances = []
        self.assigns = []

    def bits(self, name):
        if name not in self.range:
            return [name]
        msb, lsb = self.range[name]
        step = -1 if msb >= lsb else 1
        return [f"{name}[{i}]" for i in range(msb, lsb + step, step)]


class Instance:
    def __init__(self, master, name):
        self.master = master
        self.name = name
        self.pins = {}


def strip(token):
    return token[1:] if token.startswith("\\") else token


def parse(text, modules):
    text = re.sub(r"/\*.*?\*/", " ", text, flags=re.S)
    text = re.sub(r"//[^\n]*", " ", text)
    tokens = TOKEN.findall(text)
    position = 0

    def take():
        nonlocal position
        position += 1
        return tokens[position - 1]

    def peek():
        return tokens[position] if position < len(tokens) else ""

    def expression(module):
        token = take()
        if token == "{":
            bits = []
            while True:
                bits += expression(module)
                token = take()
                if token == "}":
                    return bits
        if "'" in token:
            width, value = token.split("'")
            base = {"b": 2, "h": 16, "d": 10, "o": 8}[value[0].lower()]
            digits = value[1:].replace("_", "")
            if re.search(r"[xXzZ]", digits):
                return ["1'bx"] * int(width)
            number = int(digits, base)
            return [f"1'b{(number >> i) & 1}" for i in range(int(width) - 1, -1, -1)]
        name = strip(token)
        if peek() == "[":
            take()
            high = int(take())
            low = high
            if peek() == ":":
                take()
                low = int(take())
            take()
            step = -1 if high >= low else 1
            return [f"{name}[{i}]" for i in range(high, low + step, step)]
        return module.bits(name)

    module = None
    while position < len(tokens):
        token = take()
        if token == "module":
            module = Module(strip(take()))
            modules[module.name] = module
            if peek() == "(":
                take()
                while peek() != ")":
                    token = take()
                    if token not in (",", "input", "output", "inout", "wire", "logic"):
                        module.ports.append(strip(token))
                take()
            take()
        elif token == "endmodule":
            module = None
        elif module is None:
            continue
        elif token in ("input", "output", "inout", "wire", "reg", "tri", "supply0", "supply1"):
            declared = None
            if peek() == "[":
                take()
                msb = int(take())
                take()
                lsb = int(take())
                take()
                declared = (msb, lsb)
            while True:
                name = strip(take())
                if declared:
                    module.range[name] = declared
                if token in ("input", "output", "inout"):
                    module.direction[name] = token
                if take() == ";":
                    break
        elif token == "assign":
            left = expression(module)
            take()
            right = expression(module)
            take()
            module.assigns.append((left, right))
        elif re.match(r"[A-Za-z_\\]", token):
            instance = Instance(strip(token), None)
            if peek() == "#":
                raise ValueError(f"parameterized instance of {instance.master} in {module.name}")
            instance.name = strip(take())
            take()
            while peek() != ")":
                if take() != ".":
                    continue
                pin = strip(take())
                take()
                bits = [] if peek() == ")" else expression(module)
                take()
                instance.pins[pin] = bits
            take()
            take()
            module.instances.append(instance)
    return modules


def read(paths):
    modules = {}
    for path in paths:
        with open(path) as handle:
            parse(handle.read(), modules)
    return modules


def drivers(module, modules):
    driven = {}
    for name in module.ports:
        if module.direction.get(name) == "input":
            for bit in module.bits(name):
                driven[bit] = ("port", bit)
    for left, right in module.assigns:
        for target, source in zip(left, right):
            driven[target] = ("assign", source)
    for instance in module.instances:
        child = modules.get(instance.master)
        for pin, bits in instance.pins.items():
            if child is not None:
                if child.direction.get(pin) != "output":
                    continue
                for bit, port_bit in zip(bits, child.bits(pin)):
                    driven[bit] = ("child", instance, port_bit)
            elif pin in OUTPUT_PINS:
                for bit in bits:
                    driven[bit] = ("cell", instance, pin)
    return driven


# CHAINS
BUFFER = re.compile(r"sg13g2_(buf|dlygate|dlyb)")
INVERTER = re.compile(r"sg13g2_inv_")
SCAN_FLOP = re.compile(r"sg13g2_sdf")
FLOP = re.compile(r"sg13g2_(s?df|dl[hl]|sdl)")
SPARE = re.compile(r"spare_r\d+c\d+_[a-z0-9]+_\d+$")


class Design:
    def __init__(self, modules):
        self.modules = modules
        self.cache = {}

    def driven(self, module):
        if module.name not in self.cache:
            self.cache[module.name] = drivers(module, self.modules)
        return self.cache[module.name]

    def flops(self, module, path=""):
        scan = []
        plain = []
        for instance in module.instances:
            child = self.modules.get(instance.master)
            if child is not None:
                inner_scan, inner_plain = self.flops(child, f"{path}{instance.name}/")
                scan += inner_scan
                plain += inner_plain
            elif SCAN_FLOP.match(instance.master):
                scan.append(path + instance.name)
            elif FLOP.match(instance.master):
                plain.append(path + instance.name)
        return scan, plain


def port_of(module, bit):
    match = re.match(r"(.*)\[(\d+)\]$", bit)
    if match and match.group(1) in module.range:
        return match.group(1)
    return bit


# A chain is walked back from its scan output through buffers, inverters
# and scan flops, across partition boundaries, to the port that feeds it.
def trace(design, top, end, limit):
    module = top
    stack = []
    bit = end
    flops = []
    inverted = False
    for _ in range(limit):
        path = "".join(f"{instance.name}/" for _, instance in stack)
        driver = design.driven(module).get(bit)
        if driver is None:
            return flops[::-1], None, inverted, f"{path}{bit} has no driver"
        kind = driver[0]
        if kind == "port":
            if not stack:
                return flops[::-1], bit, inverted, None
            parent, instance = stack.pop()
            port = port_of(module, bit)
            bit = instance.pins[port][module.bits(port).index(bit)]
            module = parent
        elif kind == "assign":
            bit = driver[1]
        elif kind == "child":
            _, instance, port_bit = driver
            stack.append((module, instance))
            module = design.modules[instance.master]
            bit = port_bit
        else:
            _, instance, pin = driver
            if SCAN_FLOP.match(instance.master) and pin == "Q":
                flops.append(path + instance.name)
                bit = instance.pins["SCD"][0]
            elif BUFFER.match(instance.master):
                bit = instance.pins["A"][0]
            elif INVERTER.match(instance.master):
                inverted = not inverted
                bit = instance.pins["A"][0]
            else:
                return flops[::-1], None, inverted, f"{path}{instance.name} ({instance.master}) pin {pin} drives it"
        if bit.startswith("1'b"):
            return flops[::-1], None, inverted, f"tied to {bit}"
    return flops[::-1], None, inverted, "no scan input within reach, the chain loops"


# CHECK
def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--top", required=True)
    parser.add_argument("--netlist", nargs="+", required=True)
    parser.add_argument("--out", required=True)
    parser.add_argument("--pattern", type=int, default=256)
    parser.add_argument("--models", nargs="+", required=True)
    args = parser.parse_args()

    for path in args.netlist + args.models:
        if not os.path.exists(path):
            print(f"FAIL  {path} does not exist")
            print("SCAN FAIL")
            return 1
    os.makedirs(args.out, exist_ok=True)
    design = Design(read(args.netlist))
    top = design.modules.get(args.top)
    if top is None:
        print(f"FAIL  no module {args.top} in {' '.join(args.netlist)}")
        print("SCAN FAIL")
        return 1
    if "scan_in" not in top.range or "scan_out" not in top.range:
        print(f"FAIL  {args.top} has no scan_in and scan_out buses")
        print("SCAN FAIL")
        return 1
    chains = len(top.bits("scan_out"))
    scan_flops, plain_flops = design.flops(top)

    # Spare flops are left off the chains by design and go by their name.
    spare_flops = [name for name in scan_flops if SPARE.match(name.split("/")[-1])]
    scan_flops = [name for name in scan_flops if not SPARE.match(name.split("/")[-1])]
    print(f"{args.top}: {len(scan_flops)} scan flops, {len(spare_flops)} spare flops left off the chains, "
          f"{len(plain_flops)} other flops and latches, {chains} chains")

    # Chains in the netlist
    faults = []
    lengths = []
    stitched = set()
    for chain in range(chains):
        flops, start, inverted, fault = trace(design, top, f"scan_out[{chain}]", 4 * len(scan_flops) + 10000)
        stitched.update(flops)
        lengths.append(len(flops))
        if fault is None and start != f"scan_in[{chain}]":
            fault = f"starts at {start}"
        if fault is None and inverted:
            fault = "inverts the data"
        if fault is None and not flops:
            fault = "holds no flop"
        if fault:
            faults.append(f"chain {chain}: {fault} after {len(flops)} flops")
    off_chain = [name for name in scan_flops if name not in stitched]
    if off_chain:
        faults.append(f"{len(off_chain)} scan flops on no chain, {', '.join(off_chain[:3])}")
    if faults:
        for fault in faults:
            print(f"FAIL  structure  {fault}")
        print("SCAN FAIL")
        return 1

    # Shift simulation
    level = "SCAN_PARTITION" if chains == 4 else "SCAN_TOP"
    header = os.path.join(args.out, "level.sv")
    with open(header, "w") as handle:
        handle.write(f"`define {level}\n")
    file_list = os.path.join(args.out, "files.f")
    with open(file_list, "w") as handle:
        for path in [header, *args.models, *args.netlist, os.path.join(os.path.dirname(__file__), "check_scan.sv")]:
            handle.write(os.path.abspath(path) + "\n")
    plusargs = [f"+length{chain}={length}" for chain, length in enumerate(lengths)]
    plusargs.append(f"+pattern={args.pattern}")
    log = os.path.join(args.out, "sim.log")
    tool = os.path.join(os.path.dirname(os.path.abspath(__file__)), "..", "tools", "sim_run.sh")
    with open(log, "w") as handle:
        status = subprocess.run([tool, file_list, "check_scan", *plusargs], stdout=handle, stderr=subprocess.STDOUT).returncode
    with open(log) as handle:
        lines = handle.read().splitlines()
    results = [line for line in lines if line.startswith(("PASS  chain", "FAIL  chain"))]
    for line in results:
        print(line)
    verdict = [line for line in lines if line in ("SCAN PASS", "SCAN FAIL")]
    if status != 0 or verdict != ["SCAN PASS"] or len(results) != chains:
        if not verdict:
            print("\n".join(lines[-15:]))
            print(f"FAIL  simulation ended without a verdict (exit {status}), log in {log}")
        print("SCAN FAIL")
        return 1
    print(f"SCAN PASS  {chains} chains of {', '.join(str(length) for length in lengths)} flops")
    return 0


if __name__ == "__main__":
    sys.exit(main())
