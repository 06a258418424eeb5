#!/usr/bin/env python3
"""Power of a sign-off run by part, from its per-instance power report.

Reads the sign-off run's power/instances.tsv (each leaf instance's internal,
switching and leakage power in W) and its activity/activity.tcl (each pin's
toggle rate), and prints the power by part: the IR allowance that the
sign-off adds to every SRAM, the SRAMs' clock pins and leakage, the clock
tree, the registers by unit, the combinational logic and the cell leakage.
It then lists the register groups whose clock pins toggle in every cycle
while their data input seldom changes.

    power_parts.py RUN_DIR --allowance-mw 2.21 [--total-mw 261.7]

RUN_DIR is the sign-off run's folder (build/signoff/NAME). With --total-mw,
the sum of the parts must equal the sign-off figure within 0.1 mW, or the
script exits 1. A missing file or an unparsed line also exits 1.
"""

import argparse
import collections
import re
import sys

SRAM_CELL = "fakeram_256x64"
SEQUENTIAL = re.compile(r"^(DFF|SDF|DHL|DLL)")
CLOCK_GATE = re.compile(r"^ICG")
# Cells of the clock trees: the tree builder's buffers and the flow's own
# clock buffers (SRAM clock buffers, capture branch buffers, forwarded clock
# delays), and every clock gate
CLOCK_TREE_NAME = re.compile(r"^(clkbuf|clkinv|clkload|sram_clock_buffer|rx_fclk[01]_capture|tx_fclk[01]_delay)")


def unit_of(name):
    """The unit of an instance: its leading u_ levels, at most three."""
    parts = name.split(".")
    unit = []
    for part in parts[:-1]:
        if not part.startswith("u_") or len(unit) == 3:
            break
        unit.append(part)
    return ".".join(unit) if unit else "(top)"


def group_of(name):
    """A register group: the register's name without bit and copy indexes."""
    name = re.sub(r"\$.*$", "", name)
    name = re.sub(r"\[\d+\]", "[*]", name)
    return name


def read_instances(path):
    rows = []
    with open(path) as table:
        header = table.readline().rstrip("\n").split("\t")
        if header != ["instance", "cell", "internal_w", "switching_w", "leakage_w", "total_w"]:
            sys.exit(f"power_parts: unexpected header in {path}: {header}")
        for number, line in enumerate(table, start=2):
            fields = line.rstrip("\n").split("\t")
            if len(fields) != 6:
                sys.exit(f"power_parts: {path}:{number}: cannot parse '{line.strip()}'")
            try:
                values = [float(value) for value in fields[2:]]
            except ValueError:
                sys.exit(f"power_parts: {path}:{number}: cannot parse '{line.strip()}'")
            rows.append((fields[0], fields[1], *values))
    return rows


def read_activity(path):
    activity = {}
    pattern = re.compile(r'^set "::so::activity\((.*)\)" \{(\S+) (\S+)\}$')
    # The table of set lines is followed by the loop that applies it, which
    # starts with 'foreach' and is not read
    with open(path) as script:
        for number, line in enumerate(script, start=1):
            if line.startswith("foreach ") and activity:
                break
            match = pattern.match(line.strip())
            if not match:
                sys.exit(f"power_parts: {path}:{number}: cannot parse '{line.strip()}'")
            name = match.group(1).replace("\\", "")
            activity[name] = float(match.group(2))
    if not activity:
        sys.exit(f"power_parts: no activity in {path}")
    return activity


def main():
    parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    parser.add_argument("run")
    parser.add_argument("--allowance-mw", type=float, required=True)
    parser.add_argument("--total-mw", type=float)
    parser.add_argument("--groups", type=int, default=15)
    args = parser.parse_args()

    rows = read_instances(f"{args.run}/power/instances.tsv")
    activity = read_activity(f"{args.run}/activity/activity.tcl")

    parts = collections.OrderedDict()
    def add(part, watts):
        parts[part] = parts.get(part, 0.0) + watts * 1000.0

    srams = 0
    units = collections.defaultdict(float)
    groups = collections.defaultdict(lambda: [0, 0.0, 0.0, 0.0, 0])
    for name, cell, internal, switching, leakage, total in rows:
        if abs(internal + switching + leakage - total) > 1e-9 + 1e-6 * abs(total):
            sys.exit(f"power_parts: parts of {name} do not add up to its total")
        if cell == SRAM_CELL:
            srams += 1
            add("SRAM clock pins (internal)", internal)
            add("SRAM pin nets (switching)", switching)
            add("SRAM leakage", leakage)
            continue
        # Spare cells are no part of the function, so they stand apart
        if name.startswith("spare_"):
            add("spare cells (flop clock pins and leakage)", internal + switching + leakage)
            continue
        add("cell leakage", leakage)
        if CLOCK_GATE.match(cell) or CLOCK_TREE_NAME.match(name):
            add("clock tree", internal + switching)
        elif SEQUENTIAL.match(cell):
            add("registers", internal + switching)
            unit = unit_of(name)
            units[unit] += (internal + switching) * 1000.0
            clock = activity.get(f"{name}.CLK")
            data = activity.get(f"{name}.D")
            if clock is None or data is None:
                sys.exit(f"power_parts: no activity for the clock or data pin of {name}")
            group = groups[group_of(name)]
            group[0] += 1
            group[1] += (internal + switching) * 1000.0
            group[2] += clock
            group[3] += data
            # Synthesis names a register with a load enable $_DFFE_,
            # $_SDFFE_ or $_SDFFCE_
            group[4] += 1 if re.search(r"\$_(DFFE|SDFFE|SDFFCE)_", name) else 0
        else:
            add("combinational logic", internal + switching)

    allowance = srams * args.allowance_mw
    print(f"power_parts: {len(rows)} instances, {srams} SRAMs, from {args.run}")
    print()
    print(f"{'part':40s} {'mW':>9s}")
    print(f"{'IR allowance (' + str(srams) + ' x ' + str(args.allowance_mw) + ' mW)':40s} {allowance:9.2f}")
    for part, value in parts.items():
        print(f"{part:40s} {value:9.2f}")
    total = allowance + sum(parts.values())
    print(f"{'total':40s} {total:9.2f}")
    print(f"{'total without the IR allowance':40s} {total - allowance:9.2f}")
    print()
    print(f"{'registers by unit':60s} {'mW':>9s}")
    for unit, value in sorted(units.items(), key=lambda item: -item[1]):
        print(f"  {unit:58s} {value:9.3f}")
    print()
    print("register groups by power, with their data toggles per clock edge and")
    print("the share of their registers that synthesis gave a load enable")
    print(f"  {'group':70s} {'flops':>6s} {'mW':>7s} {'data/clock':>10s} {'enable':>7s}")
    for group, (count, power, clock, data, enabled) in sorted(groups.items(), key=lambda item: -item[1][1])[:args.groups]:
        print(f"  {group:70s} {count:6d} {power:7.3f} {data / clock if clock else 0.0:10.4f} {100.0 * enabled / count:6.0f}%")

    if args.total_mw is not None and abs(total - args.total_mw) > 0.1:
        print(f"power_parts: FAIL the parts add up to {total:.2f} mW, not the sign-off's {args.total_mw} mW")
        return 1
    if args.total_mw is not None:
        print(f"power_parts: the parts add up to the sign-off's {args.total_mw} mW")
    return 0


if __name__ == "__main__":
    sys.exit(main())
