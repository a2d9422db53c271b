#!/usr/bin/env python3
"""Clock offsets by leaf group from the worst setup slack between groups.

Reads the paths that scripts/clock_pairs.tcl wrote (launching group,
capturing group, slack) and the register count of each group, and writes
flow/clock_offsets.tcl: an offset in ps at the slow corner for each leaf
group that moves, later where positive.

An offset x moves a group's clock, so a path from group a to group b gains
x_b - x_a. Ports, macros and clock gates stay where they are; the port
budgets count from the registers' mean clock arrival, so that mean moves
with the offsets, and the solution is iterated until it holds. Each offset
is bounded by --limit. The worst slack is raised as far as the constraints
allow (a system of difference constraints, solved by bisection with
Bellman-Ford); where a cycle of paths bounds it (say a port's input and
output paths through one group, which no offset changes), those paths are
held at the slack that they reach and the rest raised further. Offsets are
then pulled towards zero, group by group, as far as the slack reached
allows.

Paths of slack above the analysis bound (--slack-max) are not in the file,
so the limit must leave them positive: twice the limit must stay under the
bound.

The database analysed was built with the offsets of --base (the
offsets file in force), so the new offsets are added to those.

Usage: clock_offsets.py PAIRS GROUPS OUT --base FILE --limit PS --slack-max PS --source TEXT
"""
import argparse
import collections
import sys

FIXED = {"IO", "MACRO", "GATE"}
ZERO = "Z"


def fail(text):
    print(f"clock_offsets: FAIL: {text}")
    sys.exit(1)


def read_pairs(path):
    worst = {}
    lines = 0
    with open(path) as handle:
        for number, line in enumerate(handle, 1):
            fields = line.split()
            if len(fields) != 3:
                fail(f"{path}:{number}: not 'launch capture slack': {line.strip()!r}")
            launch, capture, slack = fields
            try:
                slack = float(slack)
            except ValueError:
                fail(f"{path}:{number}: slack {slack!r} is not a number")
            launch = ZERO if launch in FIXED else launch
            capture = ZERO if capture in FIXED else capture
            lines += 1
            if launch == capture:
                continue
            key = (launch, capture)
            worst[key] = min(worst.get(key, slack), slack)
    if not lines:
        fail(f"{path} holds no path")
    return worst


def read_base(path):
    offsets = {}
    inside = False
    with open(path) as handle:
        for number, line in enumerate(handle, 1):
            text = line.strip()
            if not text or text.startswith("#"):
                continue
            if text == "set clock_offsets [dict create \\":
                inside = True
                continue
            if text == "]" and inside:
                return offsets
            fields = text.rstrip("\\").split()
            if not inside or len(fields) != 2:
                fail(f"{path}:{number}: not an offsets line: {text!r}")
            try:
                offsets[fields[0]] = float(fields[1])
            except ValueError:
                fail(f"{path}:{number}: offset {fields[1]!r} is not a number")
    fail(f"{path}: no closing bracket")


def read_groups(path):
    counts = {}
    with open(path) as handle:
        for number, line in enumerate(handle, 1):
            fields = line.split()
            if len(fields) != 2 or not fields[1].isdigit():
                fail(f"{path}:{number}: not 'group count': {line.strip()!r}")
            counts[fields[0]] = int(fields[1])
    if not counts:
        fail(f"{path} holds no group")
    return counts


class System:
    """x_a - x_b <= weight, with the fixed node ZERO at 0 and |x| <= limit."""

    def __init__(self, worst, groups, limit):
        self.worst = worst
        self.groups = groups
        self.nodes = [ZERO] + groups
        self.limit = limit
        self.caps = {}

    def edges(self, target, mean):
        edges = []
        for (launch, capture), slack in self.worst.items():
            # a port path counts from the mean arrival: an input arrives
            # later and an output is required later when the mean moves
            if launch == ZERO:
                slack -= mean
            if capture == ZERO:
                slack += mean
            goal = min(target, self.caps.get((launch, capture), target))
            # slack + x_capture - x_launch >= goal
            edges.append((capture, launch, slack - goal, (launch, capture)))
        for group in self.groups:
            edges.append((ZERO, group, self.limit, None))
            edges.append((group, ZERO, self.limit, None))
        return edges

    def solve(self, target, mean):
        """greatest solution, or the pairs on a negative cycle"""
        distance = {node: 0.0 if node == ZERO else float("inf") for node in self.nodes}
        parent = {}
        edges = self.edges(target, mean)
        last = None
        for _ in range(len(self.nodes) + 1):
            last = None
            for head, tail, weight, pair in edges:
                if distance[head] + weight < distance[tail] - 1e-9:
                    distance[tail] = distance[head] + weight
                    parent[tail] = (head, pair)
                    last = tail
            if last is None:
                return distance, None
        # walk back into the cycle, then round it
        node = last
        for _ in range(len(self.nodes)):
            node = parent[node][0]
        cycle = []
        start = node
        while True:
            head, pair = parent[node]
            cycle.append(pair)
            node = head
            if node == start:
                break
        return None, cycle

    def best(self, mean):
        low, high = -500.0, 500.0
        if self.solve(low, mean)[0] is None:
            fail("no offsets meet even -500 ps")
        for _ in range(50):
            middle = (low + high) / 2
            if self.solve(middle, mean)[0] is None:
                high = middle
            else:
                low = middle
        return low, self.solve(high, mean)[1]


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("pairs")
    parser.add_argument("groups")
    parser.add_argument("out")
    parser.add_argument("--base", required=True)
    parser.add_argument("--limit", type=float, required=True)
    parser.add_argument("--slack-max", type=float, required=True)
    parser.add_argument("--source", required=True)
    arguments = parser.parse_args()
    if 2 * arguments.limit >= arguments.slack_max:
        fail(f"limit {arguments.limit} ps: twice it must stay under the analysis bound {arguments.slack_max} ps")

    base = read_base(arguments.base)
    worst = read_pairs(arguments.pairs)
    counts = read_groups(arguments.groups)
    groups = sorted({group for pair in worst for group in pair} - {ZERO})
    for group in groups:
        if group not in counts:
            fail(f"group {group} is in the paths but not in {arguments.groups}")
    registers = sum(counts.values())
    system = System(worst, groups, arguments.limit)

    mean = 0.0
    for _ in range(20):
        system.caps = {}
        reached = []
        # raise the worst slack; hold a bounding cycle's paths where they are
        for _ in range(len(worst) + 1):
            target, cycle = system.best(mean)
            pairs = [pair for pair in cycle if pair is not None]
            reached.append(target)
            if not pairs or len(reached) > 1 and target < reached[-2] + 0.5:
                break
            for pair in pairs:
                system.caps[pair] = target
        # the target reached by all, less a margin so that the pull towards
        # zero has room
        goal = min(reached[-1], max(reached)) - 0.5
        distance, cycle = system.solve(goal, mean)
        if distance is None:
            goal = reached[0] - 0.5
            system.caps = {}
            distance, cycle = system.solve(goal, mean)
        offsets = {group: distance[group] for group in groups}
        offsets[ZERO] = 0.0
        # pull towards zero, one group at a time, inside the constraints
        edges = system.edges(goal, mean)
        bounds = collections.defaultdict(list)
        for head, tail, weight, pair in edges:
            if pair is not None:
                bounds[tail].append(("upper", head, weight))
                bounds[head].append(("lower", tail, -weight))
        for _ in range(500):
            moved = False
            for group in groups:
                low, high = -arguments.limit, arguments.limit
                for kind, other, weight in bounds[group]:
                    if kind == "upper":
                        high = min(high, offsets[other] + weight)
                    else:
                        low = max(low, offsets[other] + weight)
                value = min(max(0.0, low), high)
                if abs(value - offsets[group]) > 1e-6:
                    offsets[group] = value
                    moved = True
            if not moved:
                break
        new_mean = sum(counts[group] * offsets[group] for group in groups) / registers
        if abs(new_mean - mean) < 0.05:
            break
        mean = new_mean

    def after(pair, slack):
        launch, capture = pair
        if launch == ZERO:
            slack -= mean
        if capture == ZERO:
            slack += mean
        return slack + offsets[capture] - offsets[launch]

    before_worst = min(worst.values())
    after_slack = {pair: after(pair, slack) for pair, slack in worst.items()}
    after_worst = min(after_slack.values())
    with open(arguments.out, "w") as handle:
        handle.write("# Generated by scripts/clock_offsets.py (make clock-offsets); do not edit.\n")
        handle.write(f"# Source: {arguments.source}\n")
        handle.write(f"# Worst setup slack between leaf groups {before_worst:.1f} ps before, "
                     f"{after_worst:.1f} ps with these offsets (limit {arguments.limit:.0f} ps, "
                     f"mean clock arrival moved {mean:+.1f} ps).\n")
        handle.write("# Offset of each leaf group's clock target in ps at the slow corner, later where positive.\n")
        handle.write("set clock_offsets [dict create \\\n")
        total = dict(base)
        for group in groups:
            total[group] = total.get(group, 0.0) + offsets[group]
        for group in sorted(total):
            if abs(total[group]) >= 1.0:
                handle.write(f"  {group} {total[group]:.1f} \\\n")
        handle.write("]\n")
    print(f"clock_offsets: worst slack between groups {before_worst:.1f} ps before, {after_worst:.1f} ps after; "
          f"mean moved {mean:+.1f} ps; {sum(1 for g in groups if abs(offsets[g]) >= 1.0)} groups move")
    for pair, slack in sorted(after_slack.items(), key=lambda item: item[1])[:10]:
        print(f"clock_offsets:   {slack:6.1f} ps (was {worst[pair]:6.1f}) {pair[0]} > {pair[1]}")


if __name__ == "__main__":
    main()
