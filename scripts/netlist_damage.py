#!/usr/bin/env python3
"""Damaged netlist copies for the netlist simulation self-tests"""

import argparse
import re
import sys
from pathlib import Path

CHAINS = 8
BUFFER_CELL = re.compile(r"sg13g2_(buf|dlygate)\w*$")


def fail(message):
    print(f"netlist damage: {message}, FAIL")
    sys.exit(1)


def model_outputs(paths):
    """Output pins of every cell and macro model"""
    outputs = {}
    for path in paths:
        text = re.sub(r"//[^\n]*", "", Path(path).read_text())
        for match in re.finditer(r"\bmodule\s+(\w+)(.*?)\bendmodule\b", text, re.S):
            pins = set()
            for declaration in re.finditer(r"\boutput\b([^;]*);", match.group(2)):
                body = re.sub(r"\b(wire|reg)\b|\[[^\]]*\]", " ", declaration.group(1))
                pins.update(name for name in re.split(r"[\s,]+", body) if name)
            outputs[match.group(1)] = pins
    return outputs


def net_key(expression):
    expression = expression.strip()
    if expression.startswith("\\"):
        return expression.split()[0]
    return re.sub(r"\s+", "", expression)


class Netlist:
    def __init__(self, path, outputs):
        self.text = Path(path).read_text()
        self.instances = {}
        self.drivers = {}
        self.loads = {}
        self.aliases = {}

        header = re.search(r"\bmodule\s+\w+\s*\(.*?\);", self.text, re.S)
        if header is None:
            fail(f"no module header in {path}")
        self.header_end = header.end()
        self.end = self.text.rindex("endmodule")

        # Split the body into statements
        for statement in re.finditer(r"[^;]*;", self.text[self.header_end:self.end]):
            start = self.header_end + statement.start()
            body = statement.group(0)
            self.add_statement(body, start, outputs)
        print(f"netlist damage: {len(self.instances)} instances in {path}")

    def add_statement(self, body, start, outputs):
        stripped = body.strip()
        words = stripped.split(None, 1)
        if not words or words[0] in ("input", "output", "inout", "wire", "reg", "tri", "supply0", "supply1"):
            return
        if words[0] == "assign":
            match = re.match(r"assign\s+(.*?)\s*=\s*(.*?)\s*;$", stripped, re.S)
            if match is None:
                fail(f"unparsed statement: {stripped[:80]}")
            self.aliases.setdefault(net_key(match.group(2)), []).append(net_key(match.group(1)))
            return
        match = re.match(r"(\w+)\s+(\\\S+|\w+)\s*\((.*)\)\s*;$", stripped, re.S)
        if match is None:
            fail(f"unparsed statement: {stripped[:80]}")
        cell, name, connections = match.groups()
        if cell not in outputs:
            fail(f"no model for cell {cell} of {name}")
        pins = {}
        for pin in re.finditer(r"\.(\w+)\s*\(([^()]*)\)", connections):
            pins[pin.group(1)] = pin.group(2)
            net = net_key(pin.group(2))
            if not net:
                continue
            if pin.group(1) in outputs[cell]:
                self.drivers[net] = (name, pin.group(1))
            else:
                self.loads.setdefault(net, []).append((name, pin.group(1)))
        self.instances[name] = {"cell": cell, "pins": pins, "start": start, "end": start + len(body)}

    def forward(self, net):
        """Nets and scan inputs that a net reaches through buffers"""
        reached = []
        pending = [net]
        seen = set()
        while pending:
            current = pending.pop()
            if current in seen:
                continue
            seen.add(current)
            reached.append(("net", current))
            pending.extend(self.aliases.get(current, []))
            for name, pin in self.loads.get(current, []):
                cell = self.instances[name]["cell"]
                if pin == "SCD":
                    reached.append((name, pin))
                elif BUFFER_CELL.match(cell):
                    pending.append(net_key(self.instances[name]["pins"]["X"]))
        return reached

    def trace_chain(self, chain):
        """Registers of a chain in shift order"""
        members = []
        net = f"scan_in[{chain}]"
        end = f"scan_out[{chain}]"
        while True:
            reached = self.forward(net)
            registers = [name for name, pin in reached if pin == "SCD"]
            ends = [name for kind, name in reached if kind == "net" and name == end]
            if len(registers) > 1:
                fail(f"chain {chain} forks at {net} into {registers[:4]}")
            if not registers:
                if not ends:
                    fail(f"chain {chain} stops at {net} after {len(members)} registers")
                return members
            members.append(registers[0])
            if len(members) > 100000:
                fail(f"chain {chain} loops")
            net = net_key(self.instances[registers[0]]["pins"]["Q"])

    def backward(self, port):
        """Register that drives a port through buffers"""
        net = port
        for _ in range(32):
            for source, targets in self.aliases.items():
                if net in targets:
                    net = source
                    break
            else:
                if net not in self.drivers:
                    fail(f"no driver for {net}")
                name, pin = self.drivers[net]
                cell = self.instances[name]["cell"]
                if "RESET_B" in self.instances[name]["pins"]:
                    return name
                if not BUFFER_CELL.match(cell):
                    fail(f"{port} is driven by {cell} {name}, not by a register")
                net = net_key(self.instances[name]["pins"]["A"])
        fail(f"no register found behind {port}")

    def connect(self, edits, name, pin, expression):
        """Queue a new connection for one pin of an instance"""
        instance = self.instances[name]
        statement = self.text[instance["start"]:instance["end"]]
        pattern = re.compile(r"(\." + pin + r"\s*\()[^()]*(\))")
        if len(pattern.findall(statement)) != 1:
            fail(f"pin {pin} of {name} not found once")
        edits.append((instance["start"], instance["end"], pattern.sub(lambda m: m.group(1) + expression + m.group(2),
                                                                   statement)))

    def write(self, path, edits, declarations="", instances=""):
        text = self.text
        for start, end, replacement in sorted(edits, reverse=True):
            text = text[:start] + replacement + text[end:]
        # Declarations go after the header and instances before endmodule, so the edits' offsets stay valid
        end = text.rindex("endmodule")
        text = text[:end] + instances + text[end:]
        text = text[:self.header_end] + declarations + text[self.header_end:]
        Path(path).write_text(text)
        print(f"netlist damage: wrote {path}")


def damage_scan(netlist, arguments):
    lengths = []
    chains = []
    for chain in range(CHAINS):
        members = netlist.trace_chain(chain)
        chains.append(members)
        lengths.append(len(members))
        print(f"netlist damage: chain {chain} traced, {len(members)} registers")

    edits = []

    # Skip the middle register of chain 1
    members = chains[1]
    middle = len(members) // 2
    netlist.connect(edits, members[middle + 1], "SCD", netlist.instances[members[middle]]["pins"]["SCD"])
    print(f"netlist damage: chain 1 skips {members[middle]}")

    # Invert the link after the middle register of chain 3
    members = chains[3]
    middle = len(members) // 2
    link = netlist.instances[members[middle + 1]]["pins"]["SCD"]
    netlist.connect(edits, members[middle + 1], "SCD", "netlist_damage_inverted")
    declarations = "\n wire netlist_damage_inverted;"
    instances = f" sg13g2_inv_1 netlist_damage_inverter (.A({link}),\n    .Y(netlist_damage_inverted));\n"
    print(f"netlist damage: chain 3 inverted into {members[middle + 1]}")

    # Splice the middle register of chain 7 into chain 5
    host = chains[7][len(chains[7]) // 2]
    host_next = chains[7][len(chains[7]) // 2 + 1]
    core_next = chains[5][len(chains[5]) // 2 + 1]
    netlist.connect(edits, host_next, "SCD", netlist.instances[host]["pins"]["SCD"])
    netlist.connect(edits, host, "SCD", netlist.instances[core_next]["pins"]["SCD"])
    netlist.connect(edits, core_next, "SCD", netlist.instances[host]["pins"]["Q"])
    print(f"netlist damage: chain 5 runs through {host} of chain 7")

    # Cut chain 6 by tying a scan input low
    members = chains[6]
    middle = len(members) // 2
    netlist.connect(edits, members[middle + 1], "SCD", "1'b0")
    print(f"netlist damage: chain 6 cut at {members[middle + 1]}")

    netlist.write(arguments.output, edits, declarations, instances)

    # Expected verdicts of the shift simulation
    expected = {
        1: rf"reported \d+, measured {lengths[1] - 1}, FAIL length",
        3: rf"reported \d+, measured {lengths[3]}, FAIL inverted",
        5: r"reported \d+, measured -, FAIL broken, no delay fits .*",
        6: r"reported \d+, measured -, FAIL broken, stuck at 0",
        7: rf"reported \d+, measured {lengths[7] - 1}, FAIL length",
    }
    lines = []
    for chain in range(CHAINS):
        clock = "clk_host" if chain == CHAINS - 1 else "clk_core"
        verdict = expected.get(chain, f"reported {lengths[chain]}, measured {lengths[chain]}, PASS")
        lines.append(f"^chain {chain} {clock}: {verdict}$")
    lines.append(rf"^scan shift: FAIL, {len(expected)} of {CHAINS} chains$")
    Path(arguments.expect).write_text("\n".join(lines) + "\n")


def damage_reset(netlist, arguments):
    edits = []

    # Take the reset away from the register behind rec_valid
    register = netlist.backward("rec_valid")
    netlist.connect(edits, register, "RESET_B", "1'b1")
    print(f"netlist damage: {register} drives rec_valid and is no longer reset")
    netlist.write(arguments.output, edits)

    expected = [
        r"^rec_valid\s*: \d+ of \d+ samples unknown, first at .*, FAIL$",
        r"^reset x: FAIL, \d+ checks$",
    ]
    Path(arguments.expect).write_text("\n".join(expected) + "\n")


def verify(arguments):
    """The check must have failed, and for the expected reasons"""
    lines = Path(arguments.log).read_text().splitlines()
    missing = 0
    if arguments.status == 0:
        print("netlist self-test: the check passed on the damaged netlist")
        missing += 1
    for pattern in Path(arguments.expect).read_text().splitlines():
        if any(re.search(pattern, line) for line in lines):
            print(f"netlist self-test: found {pattern}")
        else:
            print(f"netlist self-test: missing {pattern}")
            missing += 1
    if missing:
        print(f"netlist self-test: {arguments.name}: FAIL")
        sys.exit(1)
    print(f"netlist self-test: {arguments.name}: PASS")


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    commands = parser.add_subparsers(dest="command", required=True)
    for name in ("scan", "reset"):
        command = commands.add_parser(name)
        command.add_argument("netlist")
        command.add_argument("--models", nargs="+", required=True)
        command.add_argument("--output", required=True)
        command.add_argument("--expect", required=True)
    command = commands.add_parser("verify")
    command.add_argument("name")
    command.add_argument("expect")
    command.add_argument("log")
    command.add_argument("status", type=int)
    arguments = parser.parse_args()

    if arguments.command == "verify":
        verify(arguments)
        return
    netlist = Netlist(arguments.netlist, model_outputs(arguments.models))
    if arguments.command == "scan":
        damage_scan(netlist, arguments)
    else:
        damage_reset(netlist, arguments)


if __name__ == "__main__":
    main()
