#!/usr/bin/env python3
import argparse
import os
import re
import sys

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
from scan_chains import Netlist, source  # noqa: E402


def escaped(name):
    return name if re.fullmatch(r"[A-Za-z_][A-Za-z0-9_$]*", name) else "\\" + name + " "


def block(text, instance):
    start = re.search(r"(?m)^\s*\S+\s+" + re.escape(escaped(instance)) + r"\s*\(", text)
    if start is None:
        raise ValueError(f"no instance {instance}")
    return start.start(), text.index(");", start.start()) + 2


def connection(text, instance, pin):
    begin, end = block(text, instance)
    found = re.search(r"\." + pin + r"\(([^)]*)\)", text[begin:end])
    if found is None:
        raise ValueError(f"{instance} has no pin {pin}")
    return begin + found.start(1), begin + found.end(1)


def reconnect(text, instance, pin, net):
    begin, end = connection(text, instance, pin)
    return text[:begin] + net + text[end:]


def chain_members(netlist, chain):
    members = []
    what, name, _ = source(netlist, f"scan_out[{chain}]")
    while what == "scan":
        members.append(name)
        what, name, _ = source(netlist, netlist.cells[name][1]["SI"])
    return list(reversed(members))


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("damage", choices=["scan_swap", "scan_enable_low", "reset_removed"])
    parser.add_argument("netlist")
    parser.add_argument("output")
    arguments = parser.parse_args()
    with open(arguments.netlist) as handle:
        text = handle.read()
    netlist = Netlist(arguments.netlist)
    netlist.index()

    if arguments.damage == "scan_swap":
        # swapped scan inputs in one chain, which then skips ten flops that shift in a loop of their own
        members = chain_members(netlist, 3)
        first, second = members[100], members[110]
        first_span = connection(text, first, "SI")
        second_span = connection(text, second, "SI")
        first_net = text[first_span[0]:first_span[1]]
        second_net = text[second_span[0]:second_span[1]]
        text = reconnect(text, first, "SI", second_net)
        text = reconnect(text, second, "SI", first_net)
        print(f"{arguments.damage}: SI of {first} and {second} swapped")
    elif arguments.damage == "scan_enable_low":
        member = chain_members(netlist, 5)[200]
        text = reconnect(text, member, "SE", "1'b0")
        print(f"{arguments.damage}: SE of {member} tied low")
    else:
        names = [name for name in netlist.cells if re.fullmatch(r"g_lane\[0\]\.u_lane\.reset\$\S*", name)]
        if len(names) != 1:
            raise ValueError("lane 0 reset register not found")
        text = reconnect(text, names[0], "D", "1'b0")
        print(f"{arguments.damage}: D of {names[0]} tied low, so lane 0 never sees the core reset")

    with open(arguments.output, "w") as handle:
        handle.write(text)
    return 0


if __name__ == "__main__":
    sys.exit(main())
