#!/usr/bin/env python3
"""Scan chains of a flat netlist, traced from host_addr[i] over the scan-data pins to host_rdata[i]."""

import argparse
import re
import sys
from collections import defaultdict

CHAINS = 8
TOKEN = re.compile(r"\\\S+|[A-Za-z_][A-Za-z0-9_$]*|\d+'[bBhHdD][0-9a-fA-FxXzZ_]+|\d+|\S")


class NetlistError(Exception):
    pass


def net_name(tokens, position):
    """One net expression at position: a name, an escaped name, a bit of a bus or a constant."""
    token = tokens[position]
    if token == ")":
        return None, position
    name = token[1:] if token.startswith("\\") else token
    position += 1
    if tokens[position] == "[":
        if tokens[position + 2] != "]":
            raise NetlistError(f"part select on {name} is not read")
        name = f"{name}[{tokens[position + 1]}]"
        position += 3
    return name, position


def read_netlist(path):
    with open(path) as handle:
        text = handle.read()
    text = re.sub(r"/\*.*?\*/", " ", text, flags=re.S)
    text = re.sub(r"//[^\n]*", " ", text)
    tokens = TOKEN.findall(text)

    modules = 0
    instances = {}
    position = 0
    while position < len(tokens):
        token = tokens[position]
        if token in ("module", "input", "output", "inout", "wire", "assign", "supply0", "supply1"):
            if token == "module":
                modules += 1
            if token == "assign":
                raise NetlistError("assign statements are not traced")
            try:
                position = tokens.index(";", position) + 1
            except ValueError:
                raise NetlistError(f"the netlist ends inside a {token} statement")
            continue
        if token == "endmodule":
            position += 1
            continue

        # an instance: CELL NAME ( .PIN(NET), ... ) ;
        cell = token
        name = tokens[position + 1]
        name = name[1:] if name.startswith("\\") else name
        if tokens[position + 2] != "(":
            raise NetlistError(f"cannot read the statement at {cell} {name}")
        position += 3
        pins = {}
        while tokens[position] != ")":
            if tokens[position] == ",":
                position += 1
                continue
            if tokens[position] != "." or tokens[position + 2] != "(":
                raise NetlistError(f"instance {name}: only named connections are read")
            pin = tokens[position + 1]
            position += 3
            if tokens[position] == "{":
                # a bus pin, most significant bit first
                bits = []
                while tokens[position] in ("{", ","):
                    net, position = net_name(tokens, position + 1)
                    bits.append(net)
                if tokens[position] != "}":
                    raise NetlistError(f"instance {name}, pin {pin}: cannot read its bus")
                position += 1
                for bit, net in enumerate(reversed(bits)):
                    pins[f"{pin}[{bit}]"] = net
            else:
                net, position = net_name(tokens, position)
                if net is not None:
                    pins[pin] = net
            if tokens[position] != ")":
                raise NetlistError(f"instance {name}, pin {pin}: cannot read its net")
            position += 1
        if tokens[position + 1] != ";":
            raise NetlistError(f"instance {name} is not closed")
        position += 2
        instances[name] = (cell, pins)

    if modules != 1:
        raise NetlistError(f"expected one flat module, found {modules}")
    return instances


def is_scan_flop(cell):
    return cell.startswith("sg13g2_sdf")


# Cells that pass scan data on unchanged or inverted: (input pin, output pin, inverting)
def passing_pins(cell):
    if cell.startswith("sg13g2_buf_") or cell.startswith("sg13g2_dlygate"):
        return "A", "X", 0
    if cell.startswith("sg13g2_inv_"):
        return "A", "Y", 1
    return None


class Netlist:
    def __init__(self, instances):
        self.instances = instances
        self.loads = defaultdict(list)
        for name, (cell, pins) in instances.items():
            for pin, net in pins.items():
                self.loads[net].append((name, pin))

    def pad_output(self, port, cell_prefix, inside_pin):
        """The core-side net of the pad cell on a port."""
        for name, pin in self.loads[port]:
            cell, pins = self.instances[name]
            if pin == "pad" and cell.startswith(cell_prefix) and inside_pin in pins:
                return pins[inside_pin]
        raise NetlistError(f"no {cell_prefix} pad with pin {inside_pin} on {port}")

    def reach(self, net):
        """Pins behind net through buffers and inverters: (instance, pin, inverted)."""
        found = []
        pending = [(net, 0)]
        seen = set()
        while pending:
            current, inverted = pending.pop()
            if current in seen:
                continue
            seen.add(current)
            for name, pin in self.loads[current]:
                cell, pins = self.instances[name]
                passing = passing_pins(cell)
                if passing and pin == passing[0]:
                    output = pins.get(passing[1])
                    if output is not None:
                        pending.append((output, inverted ^ passing[2]))
                else:
                    found.append((name, pin, inverted))
        return found

    def chain(self, index):
        net = self.pad_output(f"host_addr[{index}]", "sg13g2_IOPadIn", "p2c")
        flops = []
        inverted = 0
        on_chain = set()
        while True:
            reached = self.reach(net)
            scan_inputs = [(name, inv) for name, pin, inv in reached
                           if pin == "SCD" and is_scan_flop(self.instances[name][0])]
            if len(scan_inputs) > 1:
                names = ", ".join(name for name, _ in scan_inputs[:4])
                raise NetlistError(f"chain {index} forks after {len(flops)} flops into {names}")
            if not scan_inputs:
                break
            name, inv = scan_inputs[0]
            if name in on_chain:
                raise NetlistError(f"chain {index} loops back to {name}")
            on_chain.add(name)
            flops.append(name)
            inverted ^= inv
            net = self.instances[name][1].get("Q")
            if net is None:
                raise NetlistError(f"chain {index}: {name} has no Q net")

        # the last flop reaches the scan-out pad through the scan input of the test_mode multiplexer
        for name, pin, inv in self.reach(net):
            cell, pins = self.instances[name]
            if not (cell.startswith("sg13g2_mux2_") and pin == "A1" and "X" in pins):
                continue
            for end, end_pin, end_inv in self.reach(pins["X"]):
                end_cell, end_pins = self.instances[end]
                if end_cell.startswith("sg13g2_IOPadOut") and end_pin == "c2p" and \
                        end_pins.get("pad") == f"host_rdata[{index}]":
                    return flops, inverted ^ inv ^ end_inv
        last = flops[-1] if flops else f"host_addr[{index}]"
        raise NetlistError(f"chain {index} stops after {len(flops)} flops at {last}, short of host_rdata[{index}]")


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("netlist")
    parser.add_argument("output", help="chain list to write")
    parser.add_argument("--flow-report", help="the flow's scan_chains.rpt, whose lengths must agree")
    arguments = parser.parse_args()

    try:
        netlist = Netlist(read_netlist(arguments.netlist))
        chains = [netlist.chain(index) for index in range(CHAINS)]
    except IndexError:
        print(f"scan chains: {arguments.netlist}: the netlist ends inside a statement", file=sys.stderr)
        return 1
    except (NetlistError, OSError, ValueError) as error:
        print(f"scan chains: {arguments.netlist}: {error}", file=sys.stderr)
        return 1

    failures = []
    flops = {name for name, (cell, _) in netlist.instances.items() if is_scan_flop(cell)}
    # Spare flops stand off the chains by design, held in reset until a metal fix uses one
    spares = sorted(name for name, (cell, _) in netlist.instances.items()
                    if cell.startswith("sg13g2_df") and name.startswith("spare_"))
    others = sorted(name for name, (cell, _) in netlist.instances.items()
                    if cell.startswith("sg13g2_df") and not name.startswith("spare_"))
    stitched = set()
    for index, (members, inverted) in enumerate(chains):
        if not members:
            failures.append(f"chain {index} holds no flop")
        stitched.update(members)
    if others:
        failures.append(f"{len(others)} flops are no scan flops, e.g. {others[0]}")
    unstitched = sorted(flops - stitched)
    if unstitched:
        failures.append(f"{len(unstitched)} scan flops are on no chain, e.g. {unstitched[0]}")

    if arguments.flow_report:
        expected = {}
        with open(arguments.flow_report) as report:
            for line in report:
                match = re.match(r"chain (\d+) .* flops (\d+)", line)
                if match:
                    expected[int(match.group(1))] = int(match.group(2))
        if len(expected) != CHAINS:
            failures.append(f"{arguments.flow_report} lists {len(expected)} chains, not {CHAINS}")
        for index, (members, _) in enumerate(chains):
            if index in expected and expected[index] != len(members):
                failures.append(f"chain {index}: {len(members)} flops in the netlist, "
                                f"{expected[index]} in the flow's list")

    with open(arguments.output, "w") as output:
        for index, (members, inverted) in enumerate(chains):
            line = f"chain {index} length {len(members)} inverted {inverted} first {members[0] if members else '-'} " \
                   f"last {members[-1] if members else '-'}"
            output.write(line + "\n")
            print(line)
    print(f"{len(stitched)} of {len(flops)} scan flops on {CHAINS} chains; {len(spares)} spare flops off them")
    for failure in failures:
        print(f"scan chains: {failure}", file=sys.stderr)
    return 1 if failures else 0


if __name__ == "__main__":
    sys.exit(main())
