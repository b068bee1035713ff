#!/usr/bin/env python3
"""Fit wire resistance and capacitance per routing layer to an extracted layout.

Usage: fit_layer_rc.py ROUTED.def EXTRACTED.spef

Each net's routed length per layer comes from the DEF, and its total capacitance and
resistance from the SPEF. A least-squares fit over the nets longer than 50 um gives
pF/um and kohm/um per layer (the values of layer_rc in the flow's setup) and ohms per cut.
"""
import collections
import re
import sys

import numpy as np

LAYERS = ["Metal2", "Metal3", "Metal4", "Metal5"]
SHORTEST_UM = 50


def routed_lengths(path):
    text = open(path).read()
    units = int(re.search(r"UNITS DISTANCE MICRONS (\d+)", text).group(1))
    section = text[text.index("\nNETS "):text.index("END NETS")]
    lengths, cuts = {}, {}
    for statement in section.split(";"):
        statement = statement.strip()
        if not statement.startswith("-"):
            continue
        name = statement.split()[1].replace("\\", "")
        per_layer = collections.Counter()
        count = 0
        for segment in re.split(r"\b(?:ROUTED|NEW)\b", statement)[1:]:
            words = segment.split()
            if not words:
                continue
            previous = None
            for x, y in re.findall(r"\(\s*(\S+)\s+(\S+)(?:\s+\S+)?\s*\)", segment):
                x = previous[0] if x == "*" else int(x)
                y = previous[1] if y == "*" else int(y)
                if previous is not None:
                    per_layer[words[0]] += abs(x - previous[0]) + abs(y - previous[1])
                previous = (x, y)
            count += sum(1 for word in re.sub(r"\([^)]*\)", "", segment).split()[1:] if "via" in word.lower())
        lengths[name] = {layer: value / units for layer, value in per_layer.items()}
        cuts[name] = count
    return lengths, cuts


def extracted(path):
    names, capacitance, resistance = {}, {}, {}
    scale = None
    net = None
    section = None
    for line in open(path):
        if line.startswith("*C_UNIT"):
            value, unit = line.split()[1:3]
            scale = float(value) * {"PF": 1.0, "FF": 1e-3}[unit.upper()]
        elif line.startswith("*NAME_MAP"):
            section = "map"
        elif section == "map" and re.match(r"^\*\d+ ", line):
            key, value = line.split()[:2]
            names[key] = value.replace("\\", "")
        elif line.startswith("*D_NET"):
            _, key, total = line.split()[:3]
            net = names.get(key, key.replace("\\", ""))
            capacitance[net] = float(total) * scale
            resistance[net] = 0.0
            section = None
        elif line.startswith("*RES"):
            section = "res"
        elif line.startswith("*END"):
            section = None
        elif section == "res" and line.strip():
            fields = line.split()
            if len(fields) >= 4:
                resistance[net] += float(fields[3])
    if scale is None:
        sys.exit(f"{path}: no *C_UNIT line")
    return capacitance, resistance


def main():
    if len(sys.argv) != 3:
        sys.exit(__doc__)
    lengths, cuts = routed_lengths(sys.argv[1])
    capacitance, resistance = extracted(sys.argv[2])
    nets = [name for name, layers in lengths.items()
            if name in capacitance and sum(layers.values()) >= SHORTEST_UM]
    if not nets:
        sys.exit("no routed net of the DEF is in the SPEF")
    wires = np.array([[lengths[name].get(layer, 0.0) for layer in LAYERS] for name in nets])
    cap = np.linalg.lstsq(wires, np.array([capacitance[name] for name in nets]), rcond=None)[0]
    with_cuts = np.column_stack([wires, [cuts[name] for name in nets]])
    ohms = np.linalg.lstsq(with_cuts, np.array([resistance[name] for name in nets]), rcond=None)[0]
    print(f"nets fitted: {len(nets)}")
    for index, layer in enumerate(LAYERS):
        print(f"{layer} {ohms[index] / 1000:.3e} kohm/um {cap[index]:.3e} pF/um")
    print(f"cut {ohms[-1]:.1f} ohm")


if __name__ == "__main__":
    main()
