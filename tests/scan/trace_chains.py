#!/usr/bin/env python3
"""Trace the scan chains of a flat netlist from scan_in[i] to scan_out[i] through SCD and Q."""
import argparse
import re
import sys

CHAINS = 9
BUFFER = re.compile(r"__(buf|bufbuf|clkbuf|dlygate\w*|clkdlybuf\w*|dlymetal\w*|probec?_p)_\d+$")
INVERTER = re.compile(r"__(inv|clkinv|clkinvlp)_\d+$")
PIN = re.compile(r"\.(\w+)\s*\(\s*(\\\S+\s|[^()]*?)\s*\)")


def net_name(text):
    return text.strip().lstrip("\\").strip()


class Netlist:
    def __init__(self, path):
        self.text = open(path).read()
        self.parent = {}
        self.instances = {}
        self.spans = {}
        start = self.text.index(");", self.text.index("module ")) + 2
        for match in re.finditer(r"[^;]+;", self.text[start:]):
            statement = match.group(0).strip()
            if statement.startswith("endmodule"):
                break
            keyword = statement.split(None, 1)[0]
            if keyword in ("input", "output", "inout", "wire"):
                continue
            if keyword == "assign":
                left, right = statement[len("assign"):-1].split("=", 1)
                self.union(net_name(left), net_name(right))
                continue
            self.add_instance(statement, start + match.start(), start + match.end())

        # sinks and drivers by net
        self.sinks = {}
        for name, (master, pins) in self.instances.items():
            for pin, net in pins.items():
                self.sinks.setdefault(self.find(net), []).append((name, pin))

    def add_instance(self, statement, begin, end):
        master, rest = statement.split(None, 1)
        if rest.startswith("\\"):
            name, rest = rest[1:].split(None, 1)
        else:
            name, rest = re.match(r"([^\s(]+)\s*(.*)", rest, re.S).groups()
        pins = {pin: net_name(net) for pin, net in PIN.findall(rest)}
        self.instances[name] = (master, pins)
        self.spans[name] = (begin, end)

    def find(self, net):
        root = net
        while self.parent.get(root, root) != root:
            root = self.parent[root]
        while net != root:
            self.parent[net], net = root, self.parent.get(net, net)
        return root

    def union(self, first, second):
        first, second = self.find(first), self.find(second)
        if first != second:
            self.parent[first] = second

    def fanout(self, net):
        """Sinks past buffers and inverters, each with the number of inversions on the way."""
        reached = []
        pending = [(self.find(net), 0)]
        seen = set()
        while pending:
            current, inversions = pending.pop()
            if current in seen:
                continue
            seen.add(current)
            reached.append((current, None, None, inversions))
            for name, pin in self.sinks.get(current, []):
                master, pins = self.instances[name]
                if pin == "A" and BUFFER.search(master) and "X" in pins:
                    pending.append((self.find(pins["X"]), inversions))
                elif pin == "A" and INVERTER.search(master) and "Y" in pins:
                    pending.append((self.find(pins["Y"]), inversions + 1))
                else:
                    reached.append((current, name, pin, inversions))
        return reached


def trace(netlist, chain):
    scan_out = netlist.find(f"scan_out[{chain}]")
    registers = []
    inversions = 0
    net = f"scan_in[{chain}]"
    while True:
        reached = netlist.fanout(net)
        successors = [(name, parity) for _, name, pin, parity in reached if pin == "SCD"]
        at_port = [parity for current, name, _, parity in reached if name is None and current == scan_out]
        if len(successors) > 1:
            names = ", ".join(name for name, _ in successors)
            return registers, inversions, f"chain branches after {len(registers)} registers into {names}"
        if successors:
            name, parity = successors[0]
            if at_port:
                return registers, inversions, f"scan_out[{chain}] taps the chain before {name}"
            if name in registers:
                return registers, inversions, f"chain loops back to {name}"
            registers.append(name)
            inversions += parity
            net = netlist.instances[name][1].get("Q")
            if net is None:
                return registers, inversions, f"{name} has no Q connection"
            continue
        if at_port:
            return registers, inversions + at_port[0], None
        last = registers[-1] if registers else f"scan_in[{chain}]"
        return registers, inversions, f"chain stops after {len(registers)} registers at {last}"


def scan_enable_nets(netlist):
    return {current for current, name, _, parity in netlist.fanout("scan_en") if name is None and parity == 0}


def break_netlist(netlist, mode, chains, path):
    """Write a copy with one fault, to show that the check fails."""
    text = netlist.text
    if mode == "scd":
        registers = chains[4]
        name = registers[len(registers) // 2]
        pin, new = "SCD", netlist.instances[name][1]["D"]
    else:
        gates = sorted(name for name, (master, _) in netlist.instances.items() if "__sdlclkp_" in master)
        name = gates[0]
        pin, new = "SCE", None
    begin, end = netlist.spans[name]
    statement = re.sub(r"\." + pin + r"\s*\((\\\S+\s|[^()]*?)\)",
                       "." + pin + "(1'b0)" if new is None else "." + pin + "(\\\\" + new + " )",
                       text[begin:end], count=1)
    open(path, "w").write(text[:begin] + statement + text[end:])
    print(f"fault: {pin} of {name} moved to {new or 'constant 0'}")


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("netlist")
    parser.add_argument("--include", help="chain lengths for the testbench")
    parser.add_argument("--margin", type=int, default=256)
    parser.add_argument("--break", dest="fault", choices=("scd", "gate"))
    parser.add_argument("--broken", help="where to write the broken copy")
    args = parser.parse_args()

    netlist = Netlist(args.netlist)
    enables = scan_enable_nets(netlist)
    chains = {}
    failures = []
    for chain in range(CHAINS):
        registers, inversions, problem = trace(netlist, chain)
        off_enable = [name for name in registers if netlist.find(netlist.instances[name][1].get("SCE", "")) not in enables]
        if problem is None and off_enable:
            problem = f"{len(off_enable)} registers with SCE off scan_en, first {off_enable[0]}"
        ends = f"{registers[0]} .. {registers[-1]}" if registers else "empty"
        print(f"chain {chain}: {len(registers)} registers, {'inverting' if inversions % 2 else 'non-inverting'}, {ends}")
        if problem:
            failures.append(f"SCAN FAIL {chain} {problem}")
        chains[chain] = (registers, inversions % 2)

    on_chains = {name for registers, _ in chains.values() for name in registers}
    unchained = sorted(name for name, (_, pins) in netlist.instances.items() if "SCD" in pins and name not in on_chains)
    print(f"scan registers: {len(on_chains)} on chains, {len(unchained)} on none")
    if unchained:
        failures.append(f"SCAN FAIL - {len(unchained)} scan registers on no chain, first {unchained[0]}")

    if args.fault:
        break_netlist(netlist, args.fault, {c: r for c, (r, _) in chains.items()}, args.broken)
        return 0
    for line in failures:
        print(line)
    if failures:
        return 1

    lengths = [len(registers) for registers, _ in chains.values()]
    with open(args.include, "w") as out:
        out.write("// Written by trace_chains.py\n")
        out.write(f"localparam int CHAINS = {CHAINS};\n")
        out.write(f"localparam int CYCLES = {max(lengths) + args.margin};\n")
        out.write("localparam int LENGTH [CHAINS] = '{" + ", ".join(map(str, lengths)) + "};\n")
        out.write("localparam bit INVERT [CHAINS] = '{" + ", ".join(str(parity) for _, parity in chains.values()) + "};\n")
    return 0


if __name__ == "__main__":
    sys.exit(main())
