#!/usr/bin/env python3
# ============================================================================
# chains.py  scan chain table for the shift benches
# ============================================================================

import argparse
import re
import sys

LANES           = 8
LANE_CHAINS     = 16
TOP_FIRST_CHAIN = 128
TOP_CHAINS      = 32

# The output hold flushes 400 shifts, so a longer chain could still carry
# key-derived state to scan_out after the release.
LONGEST_CHAIN = 400

SCAN_CELL = re.compile(r"^\s*(SDFH\w+)\s+(\\\S+|[A-Za-z_][\w$]*)\s*\(")


def normalize(name):
    return name.replace("\\", "").replace("/", ".").strip()


def lane_group(chain):
    return chain // 4


def top_group(chain):
    return (chain - TOP_FIRST_CHAIN) // 8


def scan_flops(netlist):
    flops = {}
    with open(netlist) as text:
        for line in text:
            match = SCAN_CELL.match(line)
            if match:
                flops[normalize(match.group(2))] = match.group(2)
    return flops


# Columns follow the header line where there is one, else the order chain,
# position, instance, group
def read_description(path):
    columns = {"chain": 0, "position": 1, "instance": 2, "group": 3}
    rows = []
    with open(path) as text:
        for number, line in enumerate(text, 1):
            fields = line.split()
            if not fields or fields[0].startswith("#"):
                continue
            if not fields[0].isdigit():
                if rows:
                    raise ValueError(f"{path}:{number}: row without a chain index")
                names = [field.lower() for field in fields]
                if sorted(names) != sorted(columns):
                    raise ValueError(f"{path}:{number}: header {' '.join(fields)} lacks chain, position, instance or group")
                columns = {name: names.index(name) for name in columns}
                continue
            if len(fields) < 4:
                raise ValueError(f"{path}:{number}: expected chain, position, instance and group")
            rows.append((int(fields[columns["chain"]]), int(fields[columns["position"]]),
                         fields[columns["instance"]], int(fields[columns["group"]]), number))
    return rows


# Every scan flop of the netlist in exactly one chain, contiguous positions,
# each chain inside the stagger group that the specification gives it
def check_block(netlist, description, first, count, group_rule, errors):
    flops = scan_flops(netlist)
    rows  = read_description(description)

    chains = {}
    seen   = {}
    for chain, position, instance, group, number in rows:
        where = f"{description}:{number}"
        if not first <= chain < first + count:
            errors.append(f"{where}: chain {chain} outside {first} to {first + count - 1}")
            continue
        if group != group_rule(chain):
            errors.append(f"{where}: chain {chain} flop in group {group}, chain belongs to group {group_rule(chain)}")
        name = normalize(instance)
        if name in seen:
            errors.append(f"{where}: {instance} also at {seen[name]}")
        seen[name] = where
        if name not in flops:
            errors.append(f"{where}: {instance} is no scan flop of {netlist}")
        chains.setdefault(chain, {})
        if position in chains[chain]:
            errors.append(f"{where}: chain {chain} position {position} given twice")
        chains[chain][position] = flops.get(name, instance)

    for name in sorted(set(flops) - set(seen)):
        errors.append(f"{netlist}: scan flop {flops[name]} is in no chain")

    lengths = {}
    for chain, positions in chains.items():
        if sorted(positions) != list(range(len(positions))):
            errors.append(f"{description}: chain {chain} positions are not 0 to {len(positions) - 1}")
        if len(positions) > LONGEST_CHAIN:
            errors.append(f"{description}: chain {chain} holds {len(positions)} flops, more than {LONGEST_CHAIN}")
        lengths[chain] = len(positions)
    return lengths, chains, len(flops)


def unstitched_block(netlist, errors):
    flops = scan_flops(netlist)
    if flops:
        errors.append(f"{netlist}: {len(flops)} scan flops but no chain description")


def write_table(path, lengths, groups):
    with open(path, "w") as table:
        for chain in range(len(groups)):
            table.write(f"{groups[chain]:01x}{lengths.get(chain, 0):04x}\n")


# One check per flop, in a task that the lane bench calls after its last shift
def write_positions(path, chains):
    with open(path, "w") as text:
        text.write("task automatic check_positions();\n")
        for chain in sorted(chains):
            for position in sorted(chains[chain]):
                spelling = chains[chain][position]
                separator = " " if spelling.startswith("\\") else ""
                text.write(f"  check_flop({chain}, {position}, dut.{spelling}{separator}.QN);\n")
        text.write("endtask\n")


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--lane-netlist", required=True)
    parser.add_argument("--lane-chains", required=True)
    parser.add_argument("--top-netlist")
    parser.add_argument("--top-chains")
    parser.add_argument("--table", required=True)
    parser.add_argument("--positions")
    arguments = parser.parse_args()

    errors = []
    try:
        lane_lengths, lane_chains, lane_flops = check_block(
            arguments.lane_netlist, arguments.lane_chains, 0, LANE_CHAINS, lane_group, errors)
    except (OSError, ValueError) as error:
        print(f"FAIL chain description: {error}")
        return 1

    if arguments.top_netlist is None:
        lengths = lane_lengths
        groups  = [lane_group(chain) for chain in range(LANE_CHAINS)]
        summary = f"lane: {lane_flops} scan flops in {len(lane_lengths)} chains"
    else:
        lengths = {}
        for lane in range(LANES):
            for chain, length in lane_lengths.items():
                lengths[LANE_CHAINS * lane + chain] = length
        groups = [lane_group(chain % LANE_CHAINS) for chain in range(LANES * LANE_CHAINS)]
        groups += [top_group(TOP_FIRST_CHAIN + chain) for chain in range(TOP_CHAINS)]
        try:
            if arguments.top_chains:
                top_lengths, _, top_flops = check_block(
                    arguments.top_netlist, arguments.top_chains, TOP_FIRST_CHAIN, TOP_CHAINS, top_group, errors)
                lengths.update(top_lengths)
                top_summary = f"top: {top_flops} scan flops in {len(top_lengths)} chains"
            else:
                unstitched_block(arguments.top_netlist, errors)
                top_summary = "top: no chain description, chains 128 to 159 checked as feed-throughs"
        except (OSError, ValueError) as error:
            print(f"FAIL chain description: {error}")
            return 1
        summary = f"lane: {lane_flops} scan flops in {len(lane_lengths)} chains, {top_summary}"

    for error in errors[:20]:
        print(f"ERROR {error}")
    if errors:
        print(f"FAIL chain description: {len(errors)} errors")
        return 1

    write_table(arguments.table, lengths, groups)
    if arguments.positions:
        write_positions(arguments.positions, lane_chains)
    print(summary)
    print(f"longest chain {max(lengths.values(), default=0)}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
