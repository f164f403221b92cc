#!/usr/bin/env python3
import argparse
import re
import sys
from pathlib import Path

CHAIN_COUNT = 16
BUFFERS = re.compile(r"^(BUF|HB)")
INVERTERS = re.compile(r"^INV")
KEYWORDS = {"module", "endmodule", "input", "output", "inout", "wire", "assign", "reg", "supply0", "supply1"}
INSTANCE = re.compile(r"^\s*(\S+)\s+(\\\S+|\S+)\s*\((.*?)\)\s*;", re.M | re.S)
CONNECTION = re.compile(r"\.(\w+)\s*\(\s*([^()]*?)\s*\)")
ASSIGN = re.compile(r"^\s*assign\s+(\\\S+|\S+)\s*=\s*(\\\S+|\S+)\s*;", re.M)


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
        self.cells = {}
        self.pins = {}
        self.loads = {}
        for match in INSTANCE.finditer(text):
            cell, name, body = match.groups()
            if cell in KEYWORDS or cell.startswith("//"):
                continue
            name = plain(name)
            pins = {pin: plain(net) for pin, net in CONNECTION.findall(body) if net}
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


def trace(netlist, chain):
    """Flop names and inversion count of one chain, from scan_in to scan_out."""
    net = "scan_in[%d]" % chain
    flops = []
    seen = set()
    inversions = 0
    while True:
        targets = list(dict.fromkeys(netlist.reach(net)))
        if len(targets) != 1:
            raise ChainError("chain %d %s after %d flops" % (chain, "forks" if targets else "ends", len(flops)),
                             flops, inversions)
        kind, name, extra = targets[0]
        inversions += extra
        if kind == "port":
            if name != "scan_out[%d]" % chain:
                raise ChainError("chain %d ends at %s" % (chain, name), flops, inversions)
            return flops, inversions
        if name in seen:
            raise ChainError("chain %d loops at %s" % (chain, name), flops, inversions)
        seen.add(name)
        flops.append(name)
        # The scan flops have QN only, so each one inverts
        inversions += 1
        net = netlist.pins[name].get("QN")
        if not net:
            raise ChainError("chain %d: %s drives nothing on QN" % (chain, name), flops, inversions)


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


# SIMULATION ARGUMENTS
# The recorded length is the one the simulation must see. A chain that the netlist does not follow as recorded is
# reported here and still simulated, so that the simulation shows the fault as well.

def describe(netlist_path, record_path):
    netlist = Netlist(netlist_path)
    record = read_record(record_path) if record_path else None
    lengths, inversions, problems = [], [], []
    for chain in range(CHAIN_COUNT):
        problem = None
        try:
            flops, count = trace(netlist, chain)
        except ChainError as error:
            problem, flops, count = error.args
        if record is not None:
            expected = record[chain]
            if problem is None and flops != expected:
                position = next((index for index, pair in enumerate(zip(flops, expected)) if pair[0] != pair[1]),
                                min(len(flops), len(expected)))
                problem = "chain %d leaves the recorded order at flop %d" % (chain, position)
            # Each recorded flop that the trace did not reach still inverts
            count += len(expected) - len(flops)
            flops = expected
        if problem:
            problems.append(problem)
        lengths.append(len(flops))
        inversions.append(count)
    return lengths, inversions, problems


def main():
    parser = argparse.ArgumentParser(description="Traces the scan chains of a netlist for the shift simulation.")
    parser.add_argument("netlist")
    parser.add_argument("--record", help="chain list written by the stitching step")
    parser.add_argument("--arguments", required=True, help="plusargs file for the simulation")
    arguments = parser.parse_args()

    try:
        lengths, inversions, problems = describe(arguments.netlist, arguments.record)
    except (OSError, ChainError, ValueError) as error:
        print("CHECK scan_trace FAIL %s" % error)
        return 1

    with open(arguments.arguments, "w") as out:
        for chain in range(CHAIN_COUNT):
            out.write("+length_%d=%d +inversions_%d=%d\n" % (chain, lengths[chain], chain, inversions[chain]))
    for problem in problems:
        print(problem)
    source = "as recorded" if arguments.record else "traced"
    if problems:
        print("CHECK scan_trace FAIL %d of %d chains (%s)" % (len(problems), CHAIN_COUNT, problems[0]))
        return 1
    print("CHECK scan_trace PASS %d chains %s, %d flops, %d to %d a chain" % (
        CHAIN_COUNT, source, sum(lengths), min(lengths), max(lengths)))
    return 0


if __name__ == "__main__":
    sys.exit(main())
