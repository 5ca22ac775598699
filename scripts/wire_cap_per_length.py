#!/usr/bin/env python3
"""Extracted wire capacitance per um of half-perimeter, by fanout, from a routed DEF and its SPEF."""

import argparse
import re
import statistics
import sys

GROUPS = [(1, "1"), (3, "2-3"), (7, "4-7"), (None, "8+")]
SHORTEST_UM = 30.0


def read_def(path):
    places, nets = {}, {}
    section = None
    current = None
    with open(path) as stream:
        for line in stream:
            if line.startswith("COMPONENTS"):
                section = "components"
                continue
            if line.startswith("END COMPONENTS"):
                section = None
                continue
            if line.startswith("NETS"):
                section = "nets"
                continue
            if line.startswith("END NETS"):
                break
            if section == "components":
                name = re.match(r"\s*- (\S+) ", line)
                if name:
                    current = name.group(1)
                place = re.search(r"\+ (?:PLACED|FIXED|FIRM) \( (-?\d+) (-?\d+) \)", line)
                if place and current:
                    places[current] = (int(place.group(1)), int(place.group(2)))
            elif section == "nets":
                name = re.match(r"\s*- (\S+)", line)
                if name:
                    current = name.group(1)
                    nets[current] = []
                if current is None:
                    continue
                for instance, _pin in re.findall(r"\( (\S+) (\S+) \)", line):
                    if instance in places:
                        nets[current].append(instance)
                if line.rstrip().endswith(";"):
                    current = None
    return places, nets


def read_spef(path):
    names, caps = {}, {}
    scale = None
    in_map = False
    with open(path) as stream:
        for line in stream:
            if line.startswith("*C_UNIT"):
                value, unit = line.split()[1:3]
                scale = float(value) * {"PF": 1e3, "FF": 1.0}[unit.upper()]
            elif line.startswith("*NAME_MAP"):
                in_map = True
            elif in_map and line.startswith("*") and not line.startswith("*D_NET") and " " in line.strip():
                index, name = line.split(None, 1)
                names[index] = name.strip().replace("\\", "")
            elif line.startswith("*D_NET"):
                in_map = False
                _, index, total = line.split()[:3]
                caps[names.get(index, index)] = float(total)
    if scale is None:
        sys.exit("wire cap: no *C_UNIT in " + path)
    return {name: total * scale for name, total in caps.items()}


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--def", dest="def_file", required=True)
    parser.add_argument("--spef", required=True)
    args = parser.parse_args()

    places, nets = read_def(args.def_file)
    caps = read_spef(args.spef)
    if not places or not nets or not caps:
        sys.exit("wire cap: no components, nets or parasitics read")

    groups = {label: [] for _, label in GROUPS}
    for name, instances in nets.items():
        key = name.replace("\\", "")
        if key not in caps or len(instances) < 2:
            continue
        xs = [places[i][0] for i in instances]
        ys = [places[i][1] for i in instances]
        length = (max(xs) - min(xs) + max(ys) - min(ys)) / 1000.0
        if length < SHORTEST_UM:
            continue
        loads = len(instances) - 1
        label = next(label for limit, label in GROUPS if limit is None or loads <= limit)
        groups[label].append(caps[key] / length)

    total = sum(len(values) for values in groups.values())
    if total == 0:
        sys.exit("wire cap: no net matched between the DEF and the SPEF")
    for _, label in GROUPS:
        values = sorted(groups[label])
        if not values:
            sys.exit("wire cap: no net with fanout " + label)
        print(f"fanout {label:>3}: {len(values):6d} nets, fF per um: median {statistics.median(values):.3f}, "
              f"quartiles {values[len(values) // 4]:.3f} and {values[3 * len(values) // 4]:.3f}")
    print(f"wire cap: {total} nets of at least {SHORTEST_UM:.0f} um")


if __name__ == "__main__":
    main()
