#!/usr/bin/env python3
# =====================================================================
#  check_resets.py   Reset chains set only from glitch-free sources
# =====================================================================

import argparse
import json
import sys

FLIP_FLOPS = {
    "TRELLIS_FF",
    "FD1P3AX", "FD1P3AY", "FD1P3BX", "FD1P3DX", "FD1P3IX", "FD1P3JX",
    "FD1S3AX", "FD1S3AY", "FD1S3BX", "FD1S3DX", "FD1S3IX", "FD1S3JX",
    "IFS1P3BX", "IFS1P3DX", "IFS1P3IX", "IFS1P3JX",
    "OFS1P3BX", "OFS1P3DX", "OFS1P3IX", "OFS1P3JX",
}

# Cells that only carry one signal through, with the input they follow
BUFFERS = {
    ("TRELLIS_IO", "O"): "B",
    ("DCCA", "CLKO"): "CLKI",
    ("DELAYF", "Z"): "A",
    ("DELAYG", "Z"): "A",
}

LUT_INPUTS = ("A", "B", "C", "D")


def cannot_run(message):
    print(f"check_resets: FAIL cannot run: {message}")
    sys.exit(2)


def plural(count, noun):
    return f"{count} {noun}{'' if count == 1 else 's'}"


def as_int(value):
    if isinstance(value, int):
        return value
    text = str(value).strip()
    if text and set(text) <= set("01xz"):
        return int(text.replace("x", "0").replace("z", "0"), 2)
    return int(text)


# ---------------------------------------------------------------------
#  Flatten the hierarchy into global net bits
# ---------------------------------------------------------------------

def flatten(modules, top):
    cells = {}
    net_names = {}
    counter = [0]

    def walk(module_name, path, port_bits):
        module = modules[module_name]
        local = dict(port_bits)

        def resolve(bit):
            if isinstance(bit, str):
                return bit
            if bit not in local:
                counter[0] += 1
                local[bit] = counter[0]
            return local[bit]

        prefix = path + "." if path else ""
        for net_name, net in module["netnames"].items():
            for index, bit in enumerate(net["bits"]):
                label = prefix + net_name + (f"[{index}]" if len(net["bits"]) > 1 else "")
                net_names.setdefault(resolve(bit), []).append(label)

        for cell_name, cell in module["cells"].items():
            full_name = prefix + cell_name
            cell_type = cell["type"]
            if cell_type == "$scopeinfo":
                continue
            child = modules.get(cell_type)
            if child is not None and not child["attributes"].get("blackbox"):
                mapping = {}
                for port, bits in cell["connections"].items():
                    for child_bit, bit in zip(child["ports"][port]["bits"], bits):
                        if not isinstance(child_bit, str):
                            mapping[child_bit] = resolve(bit)
                walk(cell_type, full_name, mapping)
                continue
            cells[full_name] = {
                "type": cell_type,
                "parameters": cell.get("parameters", {}),
                "directions": cell.get("port_directions", {}),
                "connections": {port: [resolve(bit) for bit in bits]
                                for port, bits in cell["connections"].items()},
            }

    top_module = modules[top]
    top_bits = {}
    pins = {}
    for port_name, port in top_module["ports"].items():
        for index, bit in enumerate(port["bits"]):
            if isinstance(bit, str):
                continue
            counter[0] += 1
            top_bits[bit] = counter[0]
            if port["direction"] in ("input", "inout"):
                label = port_name + (f"[{index}]" if len(port["bits"]) > 1 else "")
                pins[counter[0]] = label
    walk(top, "", top_bits)
    return cells, net_names, pins


# ---------------------------------------------------------------------
#  Reset chains
# ---------------------------------------------------------------------

def net(cell, port):
    bits = cell["connections"].get(port, [])
    return bits[0] if len(bits) == 1 else None


def data_input(cell):
    for port in ("DI", "M"):
        if port in cell["connections"]:
            return net(cell, port)
    return None


def asynchronous(cell):
    return (cell["type"] == "TRELLIS_FF" and cell["parameters"].get("SRMODE") == "ASYNC"
            and isinstance(net(cell, "LSR"), int))


def find_chains(cells):
    """Shift chains of two or more asynchronously set or reset stages on
    one clock, whose first stage shifts in a constant."""
    by_data = {}
    for name, cell in cells.items():
        if asynchronous(cell):
            by_data.setdefault(data_input(cell), []).append(name)

    chains = []
    for name, cell in sorted(cells.items()):
        if not asynchronous(cell) or data_input(cell) not in ("0", "1"):
            continue
        stages = [name]
        while True:
            following = [sink for sink in by_data.get(net(cells[stages[-1]], "Q"), [])
                         if net(cells[sink], "CLK") == net(cell, "CLK") and sink not in stages]
            if len(following) != 1:
                break
            stages.append(following[0])
        if len(stages) >= 2:
            chains.append(stages)
    return chains


def chain_name(stages):
    parts = [stage.split(".") for stage in stages]
    common = []
    for group in zip(*parts):
        if len(set(group)) != 1:
            break
        common.append(group[0])
    if len(common) == len(parts[0]):
        common.pop()
    return ".".join(common) if common else stages[0]


# ---------------------------------------------------------------------
#  Sources of an asynchronous input
# ---------------------------------------------------------------------

def lut_function(cell):
    """Distinct nets the LUT output depends on, and the output as a
    function of their values."""
    table = as_int(cell["parameters"].get("INIT", 0))
    inputs = [net(cell, port) for port in LUT_INPUTS]
    signals = sorted({bit for bit in inputs if isinstance(bit, int)})

    def output(values):
        address = 0
        for index, bit in enumerate(inputs):
            value = values.get(bit, 0) if isinstance(bit, int) else int(bit == "1")
            address |= value << index
        return (table >> address) & 1

    depends = []
    for signal in signals:
        others = [other for other in signals if other != signal]
        for pattern in range(1 << len(others)):
            values = {other: (pattern >> i) & 1 for i, other in enumerate(others)}
            if output({**values, signal: 0}) != output({**values, signal: 1}):
                depends.append(signal)
                break
    return depends, output


class Sources:
    def __init__(self, cells, pins):
        self.cells = cells
        self.pins = pins
        self.driver = {}
        self.multiple = set()
        for name, cell in cells.items():
            for port, bits in cell["connections"].items():
                if cell["directions"].get(port) != "output":
                    continue
                for bit in bits:
                    if isinstance(bit, int):
                        if bit in self.driver:
                            self.multiple.add(bit)
                        self.driver[bit] = (name, port)

    def trace(self, bit):
        """Legal source of a net as (kind, name, inverted), or a reason
        why the net is not driven by one."""
        inverted = False
        seen = set()
        while True:
            if bit in seen:
                return None, "a combinational loop"
            seen.add(bit)
            if bit in ("0", "1", "x", "z"):
                return None, f"the constant {bit}"
            if bit in self.multiple:
                return None, "a net with more than one driver"
            if bit in self.pins and bit not in self.driver:
                return ("pin", self.pins[bit], inverted), None
            if bit not in self.driver:
                return None, "an undriven net"
            name, port = self.driver[bit]
            cell = self.cells[name]
            kind = cell["type"]
            if kind in FLIP_FLOPS and port == "Q":
                return ("flip-flop", name, inverted), None
            if kind == "EHXPLLL" and port == "LOCK":
                return ("PLL lock", name, inverted), None
            if (kind, port) in BUFFERS:
                bit = net(cell, BUFFERS[(kind, port)])
                continue
            if kind == "LUT4":
                try:
                    depends, output = lut_function(cell)
                except ValueError:
                    return None, f"LUT4 {name} with an unreadable INIT"
                if len(depends) == 1:
                    if output({depends[0]: 0}):
                        inverted = not inverted
                    bit = depends[0]
                    continue
                if not depends:
                    return None, f"LUT4 {name}, which is constant"
                return None, (f"LUT4 {name}, a function of {len(depends)} signals "
                              f"({self.leaves(bit)})")
            return None, f"{kind} {name} output {port}"

    def leaves(self, bit, limit=400):
        """Counts of the registers, PLL locks and pins in a combinational cone."""
        found = {"flip-flop": set(), "PLL lock": set(), "pin": set(), "other": set()}
        pending = [bit]
        seen = set()
        while pending and len(seen) < limit:
            bit = pending.pop()
            if bit in seen or not isinstance(bit, int):
                continue
            seen.add(bit)
            if bit in self.pins and bit not in self.driver:
                found["pin"].add(self.pins[bit])
                continue
            if bit not in self.driver:
                continue
            name, port = self.driver[bit]
            cell = self.cells[name]
            if cell["type"] in FLIP_FLOPS and port == "Q":
                found["flip-flop"].add(name)
            elif cell["type"] == "EHXPLLL" and port == "LOCK":
                found["PLL lock"].add(name)
            elif cell["type"] in ("LUT4", "PFUMX", "L6MUX21", "CCU2C") or (cell["type"], port) in BUFFERS:
                for input_port, bits in cell["connections"].items():
                    if cell["directions"].get(input_port) == "input":
                        pending.extend(bits)
            else:
                found["other"].add(name)
        parts = [plural(len(names), kind) for kind, names in found.items() if names]
        return ", ".join(parts) or "no source"


# ---------------------------------------------------------------------
#  Report
# ---------------------------------------------------------------------

def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("netlist", help="Yosys JSON netlist")
    parser.add_argument("--top", required=True)
    args = parser.parse_args()

    try:
        with open(args.netlist) as handle:
            modules = json.load(handle)["modules"]
        if args.top not in modules:
            cannot_run(f"top module {args.top} not in {args.netlist}")
        cells, net_names, pins = flatten(modules, args.top)
    except (OSError, ValueError, KeyError, TypeError, AttributeError) as error:
        cannot_run(f"cannot read {args.netlist}: {error!r}")

    chains = find_chains(cells)
    if not chains:
        print(f"check_resets: FAIL no reset chain found in {args.netlist}")
        return 1

    sources = Sources(cells, pins)
    rows = []
    failures = []
    legal = set()
    nets = set()
    for stages in chains:
        first = cells[stages[0]]
        clock_bit = net(first, "CLK")
        clock = min(net_names.get(clock_bit, [str(clock_bit)]), key=lambda name: (name.count("."), len(name)))
        name = chain_name(stages)
        shown = []
        problems = []
        for bit in dict.fromkeys(net(cells[stage], "LSR") for stage in stages):
            nets.add(bit)
            source, reason = sources.trace(bit)
            if source:
                kind, source_name, inverted = source
                legal.add((kind, source_name))
                shown.append(f"{kind} {source_name}" + (" inverted" if inverted else ""))
            else:
                shown.append(reason.split(",")[0])
                problems.append(reason)
        action = "set" if first["parameters"].get("REGSET") == "SET" else "reset"
        rows.append((name, clock, len(stages), "; ".join(shown), "FAIL" if problems else "ok"))
        for reason in problems:
            failures.append(f"{name}: asynchronous {action} driven through {reason}")

    name_width = max(len(row[0]) for row in rows)
    clock_width = max(len(row[1]) for row in rows)
    source_width = max(len(row[3]) for row in rows)
    print(f"{'chain':<{name_width}}  {'clock':<{clock_width}}  stages  {'source':<{source_width}}  status")
    for name, clock, count, shown, status in rows:
        print(f"{name:<{name_width}}  {clock:<{clock_width}}  {count:>6}  {shown:<{source_width}}  {status}")

    kinds = {}
    for kind, _ in legal:
        kinds[kind] = kinds.get(kind, 0) + 1
    summary = ", ".join(plural(count, kind) for kind, count in sorted(kinds.items())) or "none"
    failed = sum(row[4] == "FAIL" for row in rows)
    if failed:
        for failure in failures:
            print(f"check_resets: FAIL {failure}")
        print(f"check_resets: FAIL {failed} of {plural(len(rows), 'chain')}, "
              f"{plural(len(nets), 'source net')} (legal sources: {summary})")
        return 1
    print(f"check_resets: PASS {plural(len(rows), 'chain')}, {plural(len(nets), 'source net')}, "
          f"each from a flip-flop, PLL lock or pin ({summary})")
    return 0


if __name__ == "__main__":
    sys.exit(main())
