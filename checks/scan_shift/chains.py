#!/usr/bin/env python3
import argparse
import re
import sys
from pathlib import Path

CHAIN_COUNT = 16
BUFFERS = re.compile(r"^(BUF|HB)")
INVERTERS = re.compile(r"^(INV|CKINV)")
KEYWORDS = {"module", "endmodule", "input", "output", "inout", "wire", "assign", "reg", "supply0", "supply1"}
INSTANCE = re.compile(r"^\s*(\S+)\s+(\\\S+|\S+)\s*\((.*?)\)\s*;", re.M | re.S)
CONNECTION = re.compile(r"\.(\w+)\s*\(\s*([^()]*?)\s*\)")
ASSIGN = re.compile(r"^\s*assign\s+(\\\S+|\S+)\s*=\s*(\\\S+|\S+)\s*;", re.M)
PORT = re.compile(r"^\s*(input|output|inout)\s*(?:\[(\d+):(\d+)\])?\s*([^;]+);", re.M)


class ChainError(Exception):
    pass


def plain(name):
    """Instance and net names without Verilog's or Tcl's escapes."""
    return name.strip().lstrip("\\").replace("\\", "")


# NETLIST

class Netlist:
    def __init__(self, path):
        text = Path(path).read_text()
        if "endmodule" not in text:
            raise ChainError("%s has no complete module" % path)
        self.ports = {}
        for direction, high, low, names in PORT.findall(text):
            for name in names.split(","):
                name = plain(name)
                if high:
                    for bit in range(int(low), int(high) + 1):
                        self.ports["%s[%d]" % (name, bit)] = direction
                else:
                    self.ports[name] = direction
        self.cells = {}
        self.pins = {}
        self.loads = {}
        for match in INSTANCE.finditer(text):
            cell, name, body = match.groups()
            if cell in KEYWORDS or cell.startswith("//"):
                continue
            name = plain(name)
            pins = {}
            for pin, net in CONNECTION.findall(body):
                if net.startswith("{"):
                    # A concatenation lists the bus from its top bit down
                    bits = [plain(bit) for bit in net.strip("{}").split(",")]
                    for index, bit in enumerate(bits):
                        if bit:
                            pins["%s[%d]" % (pin, len(bits) - 1 - index)] = bit
                elif net:
                    pins[pin] = plain(net)
            self.cells[name] = cell
            self.pins[name] = pins
            for pin, net in pins.items():
                self.loads.setdefault(net, []).append((name, pin))
        # An assign joins a port to the net that drives it, as a buffer would
        self.aliases = {}
        for target, source in ASSIGN.findall(text):
            self.aliases.setdefault(plain(source), []).append(plain(target))
        if not self.cells:
            raise ChainError("%s holds no instances" % path)

    def reach(self, net, inversions=0, depth=0):
        """Scan inputs and output ports that a net reaches through buffers and inverters."""
        found = []
        for target in self.aliases.get(net, []):
            found.extend(self.reach(target, inversions, depth + 1))
        if net.startswith("scan_out["):
            found.append(("port", net, inversions))
        for inst, pin in self.loads.get(net, []):
            cell = self.cells[inst]
            if pin == "SI":
                found.append(("flop", inst, inversions))
            elif pin == "A" and depth < 64 and (BUFFERS.match(cell) or INVERTERS.match(cell)):
                output = self.pins[inst].get("Y")
                if output:
                    found.extend(self.reach(output, inversions + bool(INVERTERS.match(cell)), depth + 1))
        return found


def trace_hops(netlist, chain):
    """Flop names of one chain from scan_in to scan_out, the inverters on the hop into each flop and those on
    the hop to scan_out."""
    net = "scan_in[%d]" % chain
    flops, hops = [], []
    seen = set()
    while True:
        targets = list(dict.fromkeys(netlist.reach(net)))
        if len(targets) != 1:
            raise ChainError("chain %d %s after %d flops" % (chain, "forks" if targets else "ends", len(flops)))
        kind, name, inverters = targets[0]
        if kind == "port":
            if name != "scan_out[%d]" % chain:
                raise ChainError("chain %d ends at %s" % (chain, name))
            return flops, hops, inverters
        if name in seen:
            raise ChainError("chain %d loops at %s" % (chain, name))
        seen.add(name)
        flops.append(name)
        hops.append(inverters)
        net = netlist.pins[name].get("QN")
        if not net:
            raise ChainError("chain %d: %s drives nothing on QN" % (chain, name))


def trace(netlist, chain):
    """Flop names and inversion count of one chain. The scan flops have QN only, so each one inverts."""
    flops, hops, last = trace_hops(netlist, chain)
    return flops, len(flops) + sum(hops) + last


# STITCH RECORD

def read_record(path):
    """Flop names of each chain, as the stitching step wrote them."""
    chains = {}
    for line in Path(path).read_text().splitlines():
        tokens = re.findall(r"\{[^}]*\}|\S+", line)
        if len(tokens) < 5 or tokens[0] != "chain":
            continue
        chain, count = int(tokens[1]), int(tokens[2])
        names = [plain(token.strip("{}")) for token in tokens[4:-1]]
        if len(names) != count:
            raise ChainError("%s: chain %d lists %d flops, not %d" % (path, chain, len(names), count))
        chains[chain] = names
    if sorted(chains) != list(range(CHAIN_COUNT)):
        raise ChainError("%s does not list chains 0 to %d" % (path, CHAIN_COUNT - 1))
    return chains


def first_difference(left, right):
    return next((index for index, pair in enumerate(zip(left, right)) if pair[0] != pair[1]),
                min(len(left), len(right)))


def check_record(described, record):
    """Problems where the traced order leaves the order that the stitching step recorded."""
    problems = []
    for chain in range(CHAIN_COUNT):
        flops = described.get(chain, [])
        if flops != record[chain]:
            problems.append("chain %d leaves the recorded order at flop %d (%d flops traced, %d recorded)" % (
                chain, first_difference(flops, record[chain]), len(flops), len(record[chain])))
    return problems


# CHECK

def main():
    sys.path.insert(0, str(Path(__file__).resolve().parent))
    import describe

    parser = argparse.ArgumentParser(
        description="Holds the scan description to the chains and test conditions traced in the netlist.")
    parser.add_argument("netlist")
    parser.add_argument("--description", required=True, help="scan description to check")
    parser.add_argument("--record", help="chain list written by the stitching step")
    parser.add_argument("--sdc", default="constraints/shift.sdc")
    parser.add_argument("--design", default="design.json")
    arguments = parser.parse_args()

    status = 0
    try:
        given = describe.read(arguments.description)
    except (OSError, describe.FormatError) as error:
        print("CHECK scan_description FAIL %s" % error)
        given = None
        status = 1

    traced = None
    try:
        traced = describe.build(arguments.netlist, arguments.sdc, arguments.design)
    except (OSError, ChainError, ValueError, KeyError) as error:
        print("CHECK scan_description FAIL the netlist could not be traced: %s" % error)
        status = 1

    if given is not None and traced is not None:
        problems = describe.compare(given, traced)
        for problem in problems[:8]:
            print(problem)
        if problems:
            print("CHECK scan_description FAIL %d %s from the netlist (%s)" % (
                len(problems), "difference" if len(problems) == 1 else "differences", problems[0]))
            status = 1
        else:
            lengths = [len(chain.flops) for chain in traced.chains]
            print("CHECK scan_description PASS %d chains, %d flops, %d to %d a chain, equal to the netlist" % (
                len(lengths), sum(lengths), min(lengths), max(lengths)))

    if arguments.record and traced is not None:
        try:
            problems = check_record({chain.index: chain.flops for chain in traced.chains},
                                    read_record(arguments.record))
        except (OSError, ChainError, ValueError) as error:
            problems = [str(error)]
        for problem in problems[:8]:
            print(problem)
        if problems:
            print("CHECK scan_record FAIL %d of %d chains (%s)" % (len(problems), CHAIN_COUNT, problems[0]))
            status = 1
        else:
            print("CHECK scan_record PASS %d chains in the order of the stitching record" % CHAIN_COUNT)
    return status


if __name__ == "__main__":
    sys.exit(main())
