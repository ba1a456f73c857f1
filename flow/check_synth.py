import json
import os
import re
import subprocess
import sys
import tempfile

FLOP_TYPES = {"$dff", "$dffe", "$sdff", "$sdffe", "$sdffce", "$adff", "$adffe", "$aldff", "$aldffe", "$dffsr", "$dffsre"}
SLVT_CAP_PCT = 32.0


def kept_registers(rtlil, top):
    with tempfile.TemporaryDirectory() as folder:
        dump = os.path.join(folder, "kept.json")
        script = f"read_rtlil {rtlil}; hierarchy -top {top}; proc; flatten; select a:keep %x:+[Q] a:keep %u; write_json -selected {dump}"
        subprocess.run([os.environ.get("YOSYS_EXE", "yosys"), "-q", "-p", script], check=True)
        module = json.load(open(dump))["modules"][top]

    flop_bits = set()
    kept_bits = set()
    for cell in module["cells"].values():
        if cell["type"] in FLOP_TYPES:
            flop_bits.update(cell["connections"]["Q"])
            if cell["attributes"].get("keep"):
                kept_bits.update(cell["connections"]["Q"])

    # kept registers
    expected = {}
    for name, net in module["netnames"].items():
        if net["hide_name"]:
            continue
        if net["attributes"].get("keep"):
            bits = sum(1 for bit in net["bits"] if bit in flop_bits)
        else:
            bits = sum(1 for bit in net["bits"] if bit in kept_bits)
        if bits:
            expected[name] = bits
    for name, memory in module.get("memories", {}).items():
        if memory["attributes"].get("keep"):
            expected[name] = memory["width"] * memory["size"]
    return expected


def netlist_cells(netlist):
    instance = re.compile(r"^\s*(\w+_ASAP7_75t_\w+)\s+(\\\S+|\w+)\s*\(")
    cells = []
    for line in open(netlist):
        match = instance.match(line)
        if match:
            cells.append((match.group(1), match.group(2).lstrip("\\")))
    return cells


def main():
    rtlil, netlist, top = sys.argv[1:4]
    failures = []

    cells = netlist_cells(netlist)
    flops = [name for master, name in cells if re.match(r"(DFF|SDF)", master)]
    slvt = sum(1 for master, _ in cells if master.endswith("_SL"))
    slvt_pct = 100.0 * slvt / max(len(cells), 1)
    print(f"synthesis: {len(cells)} cells, {len(flops)} flops, {slvt} SLVT ({slvt_pct:.1f}%)")
    if slvt_pct > SLVT_CAP_PCT:
        failures.append(f"SLVT share {slvt_pct:.1f}% is over {SLVT_CAP_PCT}%")
    rvt = [name for master, name in cells if master.endswith("_R")]
    if rvt:
        failures.append(f"{len(rvt)} RVT cells mapped, for example {rvt[0]}")

    expected = kept_registers(rtlil, top)
    if not expected:
        print("synthesis: the RTL marks no register keep")
    for name, bits in sorted(expected.items()):
        found = sum(1 for flop in flops if flop.startswith(name + "[") or flop.startswith(name + "$"))
        status = "ok" if found >= bits else "MERGED"
        print(f"kept register {name}: {found} of {bits} bits {status}")
        if found < bits:
            failures.append(f"kept register {name} lost {bits - found} of {bits} bits in synthesis")

    for failure in failures:
        print(f"FAIL {failure}")
    sys.exit(1 if failures else 0)


if __name__ == "__main__":
    main()
