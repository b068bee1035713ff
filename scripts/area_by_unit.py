#!/usr/bin/env python3
"""Cell area by unit, synthesized against routed, for the specification's table.

Usage: area_by_unit.py LIBERTY SYNTH_V ROUTED_V [LABEL]

Both netlists are flat. A register belongs to the unit named by its instance's first
hierarchy level (u_aes, u_sequencer, ...; "top" without one), an SRAM likewise. A
combinational cell belongs to the units whose registers, SRAM inputs or output ports its
output reaches through other combinational cells; a cell that reaches several units has its
area split evenly among them ("ports" stands for output ports). In the routed netlist the
cells that synthesis made are split into flip-flops and logic at their routed sizes, and the
growth of the same instances over their synthesized sizes is the resizing; cells that the
flow added are repair buffers (by the same reach), or the clock tree and tie cells, which
are given as rows of their own. Areas are Liberty areas in um2. The output is the rows of an
RST list-table, one for each unit and a total.
"""
import collections
import re
import sys

FLOW_CLOCK = re.compile(r"^(clkbuf|clkload|clk_|clock_|sram_clock|sram_feed|gate_drive|delaybuf|cts_)")


def read_liberty(path):
    cells = {}
    text = open(path).read()
    for match in re.finditer(r"\n\s*cell\s*\(\s*\"?([\w]+)\"?\s*\)\s*\{", text):
        name = match.group(1)
        start = match.end()
        depth = 1
        index = start
        while depth:
            brace = re.compile(r"[{}]").search(text, index)
            depth += 1 if brace.group() == "{" else -1
            index = brace.end()
        body = text[start:index]
        area = re.search(r"\barea\s*:\s*([0-9.]+)", body)
        outputs = set()
        for pin in re.finditer(r"\bpin\s*\(\s*\"?(\w+)\"?\s*\)\s*\{", body):
            depth = 1
            end = pin.end()
            while depth:
                brace = re.compile(r"[{}]").search(body, end)
                depth += 1 if brace.group() == "{" else -1
                end = brace.end()
            if re.search(r"direction\s*:\s*\"?output", body[pin.end():end]):
                outputs.add(pin.group(1))
        sequential = bool(re.search(r"\b(ff|latch|statetable)\s*\(", body))
        cells[name] = (float(area.group(1)) if area else 0.0, outputs, sequential)
    return cells


def read_netlist(path, cells):
    text = open(path).read()
    body = text[text.index(");") + 2:]
    instances = {}
    outputs = set()
    for statement in body.split(";"):
        statement = statement.strip()
        if statement.startswith("output"):
            for name in re.findall(r"(\\\S+|[\w\[\]]+)\s*$", statement.split("]")[-1] if "]" in statement else statement):
                outputs.add(name)
            continue
        match = re.match(r"(\w+)\s+(\\\S+|\w+)\s*\((.*)\)\s*$", statement, re.S)
        if not match:
            continue
        master, name, connections = match.groups()
        if master not in cells and not master.startswith("RM_IHPSG13"):
            continue
        pins = {}
        for pin, net in re.findall(r"\.(\w+)\(\s*(\\\S+\s|[^()\s]+)\s*\)", connections):
            pins[pin] = net.strip()
        instances[name.lstrip("\\")] = (master, pins)
    return instances


def unit_of(name):
    return name.split(".")[0] if "." in name else "top"


def reach(instances, cells):
    """Units reached by each net through combinational cells."""
    loads = collections.defaultdict(list)
    drivers = {}
    for name, (master, pins) in instances.items():
        area, outs, sequential = cells.get(master, (0.0, set(), True))
        for pin, net in pins.items():
            if master.startswith("RM_IHPSG13") or pin not in outs:
                loads[net].append(name)
            else:
                drivers[name] = drivers.get(name, []) + [net]
    memo = {}

    def net_units(net):
        stack = [(net, False)]
        while stack:
            current, expanded = stack.pop()
            if current in memo:
                continue
            pending = []
            result = set()
            for load in loads.get(current, []):
                master, pins = instances[load]
                if master.startswith("RM_IHPSG13") or cells.get(master, (0, set(), True))[2]:
                    result.add(unit_of(load))
                    continue
                for out in drivers.get(load, []):
                    if out in memo:
                        result |= memo[out]
                    elif not expanded:
                        pending.append(out)
            if pending and not expanded:
                stack.append((current, True))
                for out in pending:
                    stack.append((out, False))
                continue
            memo[current] = result or {"ports"}
        return memo[net]

    sys.setrecursionlimit(10000)
    return net_units, drivers


def split(instances, cells, include):
    net_units, drivers = reach(instances, cells)
    totals = collections.defaultdict(lambda: collections.defaultdict(float))
    for name, (master, pins) in instances.items():
        if not include(name, master):
            continue
        area, outs, sequential = cells.get(master, (0.0, set(), False))
        if master.startswith("RM_IHPSG13"):
            continue
        yield name, master, area, sequential, drivers.get(name, []), net_units


def main():
    liberty, synth_path, routed_path = sys.argv[1:4]
    label = sys.argv[4] if len(sys.argv) > 4 else ""
    cells = read_liberty(liberty)
    synth = read_netlist(synth_path, cells)
    routed = read_netlist(routed_path, cells)
    table = collections.defaultdict(lambda: collections.defaultdict(float))

    def spread(kind, units, area, row):
        for unit in units:
            table[unit][kind] += area / len(units)

    for netlist, prefix in ((synth, "synth"), (routed, "routed")):
        net_units, drivers = reach(netlist, cells)
        for name, (master, pins) in netlist.items():
            if master.startswith("RM_IHPSG13"):
                continue
            area, outs, sequential = cells.get(master, (0.0, set(), False))
            if master.startswith("sg13g2_fill") or master.startswith("sg13g2_decap"):
                continue
            if sequential:
                table[unit_of(name)][prefix + "_flops"] += area
                if prefix == "routed" and name in synth:
                    table[unit_of(name)]["resize"] += area - cells[synth[name][0]][0]
                continue
            if prefix == "routed" and name not in synth:
                if FLOW_CLOCK.match(name):
                    table["clock tree"]["added"] += area
                    continue
                if master.startswith("sg13g2_tie"):
                    table["tie cells"]["added"] += area
                    continue
                if master.startswith("sg13g2_antenna"):
                    table["antenna diodes"]["added"] += area
                    continue
                units = set()
                for net in drivers.get(name, []):
                    units |= net_units(net)
                spread("added", sorted(units or {"ports"}), area, name)
                continue
            units = set()
            for net in drivers.get(name, []):
                units |= net_units(net)
            if master.startswith("sg13g2_tie"):
                table["tie cells"][prefix + "_logic"] += area
                continue
            spread(prefix + "_logic", sorted(units or {"ports"}), area, name)
            if prefix == "routed" and name in synth:
                for unit in sorted(units or {"ports"}):
                    table[unit]["resize"] += (area - cells[synth[name][0]][0]) / len(units or {"ports"})

    columns = ["synth_flops", "synth_logic", "routed_flops", "routed_logic", "resize", "added"]
    order = sorted((u for u in table if u not in ("clock tree", "tie cells", "antenna diodes")),
                   key=lambda u: -(table[u]["routed_flops"] + table[u]["routed_logic"] + table[u]["added"]))
    order += [u for u in ("clock tree", "tie cells", "antenna diodes") if u in table]
    print(f"   * - {label}unit\n     - synthesized flip-flops\n     - synthesized logic\n     - routed flip-flops\n"
          "     - routed logic\n     - of which scan and resizing\n     - buffers added\n     - routed total")
    totals = collections.defaultdict(float)
    for unit in order:
        row = table[unit]
        for column in columns:
            totals[column] += row[column]
        routed_total = row["routed_flops"] + row["routed_logic"] + row["added"]
        print(f"   * - {unit}\n" + "".join(f"     - {row[c]:,.0f}\n" for c in columns) + f"     - {routed_total:,.0f}")
    routed_total = totals["routed_flops"] + totals["routed_logic"] + totals["added"]
    print("   * - total\n" + "".join(f"     - {totals[c]:,.0f}\n" for c in columns) + f"     - {routed_total:,.0f}")


if __name__ == "__main__":
    main()
