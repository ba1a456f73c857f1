#!/usr/bin/env python3
import argparse
import re
import sys

OUTPUT_PINS = {"Y", "Q", "QN", "GCLK", "CON", "SN", "H", "L", "rd_out"}
TOKEN = re.compile(r"\\\S+|[A-Za-z_][A-Za-z0-9_$]*|\d+'[bodhBODH][0-9a-fA-FxXzZ_]+|\d+|\S")


def tokens(text):
    text = re.sub(r"/\*.*?\*/", " ", text, flags=re.S)
    text = re.sub(r"//[^\n]*", " ", text)
    return TOKEN.findall(text)


def name_of(items, index):
    name = items[index].lstrip("\\")
    index += 1
    if index + 2 < len(items) and items[index] == "[" and items[index + 1].isdigit() and items[index + 2] == "]":
        name += "[" + items[index + 1] + "]"
        index += 3
    return name, index


class Netlist:
    def __init__(self, path):
        with open(path) as handle:
            text = handle.read()
        top = re.search(r"\bmodule\s+(\S+)", text)
        if top is None:
            raise ValueError(f"{path} holds no module")
        self.top = top.group(1)
        self.ports = {}
        self.cells = {}
        self.alias = {}
        body = text[top.end():]
        body = body[:body.find("endmodule")]
        for statement in " ".join(tokens(body)).split(" ; "):
            self.statement(statement.split(" "))

    def statement(self, items):
        items = [item for item in items if item]
        if not items or items[0] in ("wire", "("):
            return
        if items[0] in ("input", "output", "inout"):
            width = None
            rest = items[1:]
            if rest and rest[0] == "[":
                width = (int(rest[1]), int(rest[3]))
                rest = rest[5:]
            for item in rest:
                if item == ",":
                    continue
                name = item.lstrip("\\")
                if width is None:
                    self.ports[name] = items[0]
                else:
                    low, high = min(width), max(width)
                    for bit in range(low, high + 1):
                        self.ports[f"{name}[{bit}]"] = items[0]
            return
        if items[0] == "assign":
            left, index = name_of(items, 1)
            if items[index] != "=":
                raise ValueError("unparsed assign: " + " ".join(items))
            right, _ = name_of(items, index + 1)
            self.join(left, right)
            return
        cell_type = items[0]
        instance, index = name_of(items, 1)
        if items[index] != "(":
            raise ValueError("unparsed statement: " + " ".join(items[:8]))
        pins = {}
        index += 1
        while index < len(items) and items[index] != ")":
            if items[index] == ",":
                index += 1
                continue
            if items[index] != ".":
                raise ValueError(f"unparsed pin list of {instance}")
            pin = items[index + 1]
            index += 3
            if items[index] == ")":
                index += 1
                continue
            if items[index] == "{":
                depth = 0
                while True:
                    depth += items[index] == "{"
                    depth -= items[index] == "}"
                    index += 1
                    if depth == 0:
                        break
                index += 1
                continue
            net, index = name_of(items, index)
            pins[pin] = net
            index += 1
        self.cells[instance] = (cell_type, pins)

    def find(self, net):
        while self.alias.get(net, net) != net:
            net = self.alias[net]
        return net

    def join(self, left, right):
        left, right = self.find(left), self.find(right)
        if left != right:
            if right in self.ports:
                left, right = right, left
            self.alias[right] = left

    def index(self):
        self.driver = {}
        for instance, (cell_type, pins) in self.cells.items():
            for pin, net in pins.items():
                if pin in OUTPUT_PINS:
                    self.driver[self.find(net)] = (instance, pin)
        self.inputs = {self.find(port): port for port, direction in self.ports.items() if direction == "input"}


def kind(cell_type):
    for prefix, name in (("SDF", "scan"), ("DFF", "flop"), ("BUF", "buffer"), ("HB", "buffer"),
                         ("INV", "inverter"), ("CKINV", "inverter"), ("ICG", "gate")):
        if cell_type.startswith(prefix):
            return name
    return "other"


# back through buffers and inverters to a port, a scan flop or other logic
def source(netlist, net):
    inversions = 0
    for _ in range(1000):
        net = netlist.find(net)
        if net in netlist.inputs:
            return "port", netlist.inputs[net], inversions
        if net not in netlist.driver:
            return "undriven", net, inversions
        instance, pin = netlist.driver[net]
        cell_type, pins = netlist.cells[instance]
        what = kind(cell_type)
        if what == "scan" and pin == "QN":
            return "scan", instance, inversions
        if what in ("buffer", "inverter"):
            inversions += what == "inverter"
            net = pins["A"]
            continue
        return cell_type, instance, inversions
    return "loop", net, inversions


def clock_of(netlist, net, cache):
    seen = []
    for _ in range(1000):
        net = netlist.find(net)
        if net in cache:
            break
        seen.append(net)
        if net in netlist.inputs:
            cache[net] = netlist.inputs[net]
            break
        if net not in netlist.driver:
            cache[net] = "none"
            break
        instance, _ = netlist.driver[net]
        cell_type, pins = netlist.cells[instance]
        what = kind(cell_type)
        if what in ("buffer", "inverter"):
            net = pins["A"]
        elif what == "gate":
            net = pins["CLK"]
        else:
            cache[net] = "none"
            break
    found = cache.get(net, "none")
    for each in seen:
        cache[each] = found
    return found


def flow_report(path):
    chains = {}
    with open(path) as handle:
        for line in handle:
            fields = line.split()
            if len(fields) == 5 and fields[0].isdigit():
                index, domain, length, first, last = fields
                chains[int(index)] = (domain, int(length), first.replace("\\", ""), last.replace("\\", ""))
    if not chains:
        raise ValueError(f"{path} lists no chain")
    return chains


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("netlist")
    parser.add_argument("--report", required=True, help="the flow's scan_chains.txt")
    parser.add_argument("--table", required=True, help="chain table for the shift testbench")
    arguments = parser.parse_args()

    netlist = Netlist(arguments.netlist)
    netlist.index()
    print(f"input: {arguments.netlist}")
    faults = []

    scan_flops = sorted(name for name, (cell_type, _) in netlist.cells.items() if kind(cell_type) == "scan")
    plain_flops = [name for name, (cell_type, _) in netlist.cells.items() if kind(cell_type) == "flop"]
    if plain_flops:
        faults.append(f"{len(plain_flops)} flops without scan, first {plain_flops[0]}")
    chain_count = len([port for port in netlist.ports if port.startswith("scan_in[")])
    if chain_count == 0 or chain_count != len([port for port in netlist.ports if port.startswith("scan_out[")]):
        faults.append("scan_in and scan_out are missing or differ in width")

    # each chain backwards from its scan_out
    clocks = {}
    on_chain = {}
    table = []
    for chain in range(chain_count):
        what, name, inversions = source(netlist, f"scan_out[{chain}]")
        members = []
        while what == "scan":
            if name in on_chain:
                faults.append(f"chain {chain}: {name} is already on chain {on_chain[name]}")
                break
            on_chain[name] = chain
            members.append(name)
            inversions += 1
            what, name, more = source(netlist, netlist.cells[name][1]["SI"])
            inversions += more
        if what != "port" or name != f"scan_in[{chain}]":
            faults.append(f"chain {chain}: after {len(members)} flops from scan_out the path reaches {what} {name}, not scan_in[{chain}]")
            continue
        members.reverse()
        domains = sorted({clock_of(netlist, netlist.cells[member][1]["CLK"], clocks) for member in members})
        if len(domains) != 1 or domains[0] == "none":
            faults.append(f"chain {chain}: clocked from {', '.join(domains) or 'nothing'}")
            continue
        table.append((chain, domains[0], len(members), inversions % 2, members[0], members[-1]))

    # every scan flop on exactly one chain
    missing = [name for name in scan_flops if name not in on_chain]
    if missing:
        faults.append(f"{len(missing)} scan flops on no chain, first {missing[0]}")
    sources = {}
    for name in scan_flops:
        what, before, _ = source(netlist, netlist.cells[name][1]["SI"])
        if what == "scan":
            sources.setdefault(before, []).append(name)
    forks = {before: after for before, after in sources.items() if len(after) > 1}
    if forks:
        before, after = next(iter(forks.items()))
        faults.append(f"{len(forks)} flops feed more than one scan input, first {before} into {', '.join(after)}")

    # against the flow's own list
    reported = flow_report(arguments.report)
    if sorted(reported) != list(range(chain_count)):
        faults.append(f"the flow lists {len(reported)} chains, the netlist has {chain_count}")
    for chain, domain, length, inverted, first, last in table:
        if chain in reported and reported[chain] != (domain, length, first, last):
            faults.append(f"chain {chain}: traced {domain} {length} {first} .. {last}, the flow lists {' '.join(map(str, reported[chain]))}")

    print("chain clock length inverted first last")
    for row in table:
        print(" ".join(map(str, row)))
    with open(arguments.table, "w") as handle:
        for chain, domain, length, inverted, _, _ in table:
            handle.write(f"{chain} {domain} {length} {inverted}\n")
    print(f"FIGURE scan_chains {len(table)}")
    print(f"FIGURE scan_flops {len(on_chain)}")
    print(f"FIGURE scan_longest_chain {max((row[2] for row in table), default=0)}")
    for fault in faults:
        print(f"FAIL {fault}")
    if faults or not table:
        print("scan trace: FAIL")
        return 1
    print(f"ok   {len(table)} chains hold all {len(scan_flops)} scan flops, each on one clock")
    print("scan trace: PASS")
    return 0


if __name__ == "__main__":
    sys.exit(main())
