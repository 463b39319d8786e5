#!/usr/bin/env python3
# ============================================================================
# region_cut.py : minimum net cut between two seeded regions
# ============================================================================
import argparse
import collections
import sys

INFINITE = 1 << 30


class FlowGraph:
    def __init__(self):
        self.head = []
        self.target = []
        self.capacity = []
        self.next_arc = []

    def add_node(self):
        self.head.append(-1)
        return len(self.head) - 1

    def add_arc(self, tail, head, capacity):
        for start, end, amount in ((tail, head, capacity), (head, tail, 0)):
            self.target.append(end)
            self.capacity.append(amount)
            self.next_arc.append(self.head[start])
            self.head[start] = len(self.target) - 1

    def levels(self, source, sink):
        level = [-1] * len(self.head)
        level[source] = 0
        queue = collections.deque([source])
        while queue:
            node = queue.popleft()
            arc = self.head[node]
            while arc >= 0:
                other = self.target[arc]
                if self.capacity[arc] > 0 and level[other] < 0:
                    level[other] = level[node] + 1
                    queue.append(other)
                arc = self.next_arc[arc]
        return level if level[sink] >= 0 else None

    def augment(self, source, sink, level):
        # Unit paths only: every net arc carries one, so each path found
        # adds exactly one to the flow.
        current = list(self.head)
        total = 0
        while True:
            path = []
            node = source
            while node != sink:
                arc = current[node]
                while arc >= 0:
                    other = self.target[arc]
                    if self.capacity[arc] > 0 and level[other] == level[node] + 1:
                        break
                    arc = self.next_arc[arc]
                current[node] = arc
                if arc < 0:
                    if node == source:
                        return total
                    level[node] = -1
                    node = self.target[path.pop() ^ 1]
                    continue
                path.append(arc)
                node = self.target[arc]
            for arc in path:
                self.capacity[arc] -= 1
                self.capacity[arc ^ 1] += 1
            total += 1

    def max_flow(self, source, sink):
        flow = 0
        while True:
            level = self.levels(source, sink)
            if level is None:
                return flow
            flow += self.augment(source, sink, level)

    def reachable(self, source):
        seen = [False] * len(self.head)
        seen[source] = True
        queue = collections.deque([source])
        while queue:
            node = queue.popleft()
            arc = self.head[node]
            while arc >= 0:
                other = self.target[arc]
                if self.capacity[arc] > 0 and not seen[other]:
                    seen[other] = True
                    queue.append(other)
                arc = self.next_arc[arc]
        return seen


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("graph")
    parser.add_argument("labels")
    parser.add_argument("--sides", nargs=2, default=["west", "store"], metavar=("FIRST", "SECOND"))
    arguments = parser.parse_args()
    first_side, second_side = arguments.sides

    cells = []
    seeds = []
    nets = []
    with open(arguments.graph) as source:
        for line in source:
            fields = line.split()
            if not fields:
                continue
            if fields[0] == "cell" and len(fields) == 3 and fields[2] in (first_side, second_side, "free"):
                cells.append(fields[1])
                seeds.append(fields[2])
            elif fields[0] == "net" and len(fields) >= 3:
                nets.append([int(index) for index in fields[1:]])
            else:
                sys.exit(f"region_cut: unreadable line: {line.strip()}")
    if first_side not in seeds or second_side not in seeds:
        sys.exit("region_cut: the graph needs seeds in both regions")

    # A net is an arc of capacity one between its two nodes, and its pins
    # join it without limit, so the cut counts nets, not pins.
    graph = FlowGraph()
    first = graph.add_node()
    second = graph.add_node()
    node_of = []
    for seed in seeds:
        node_of.append({first_side: first, second_side: second}.get(seed, None))
        if node_of[-1] is None:
            node_of[-1] = graph.add_node()
    for pins in nets:
        if any(index < 0 or index >= len(cells) for index in pins):
            sys.exit("region_cut: net pin outside the cell list")
        entry = graph.add_node()
        exit_node = graph.add_node()
        graph.add_arc(entry, exit_node, 1)
        for node in {node_of[index] for index in pins}:
            graph.add_arc(node, entry, INFINITE)
            graph.add_arc(exit_node, node, INFINITE)

    cut = graph.max_flow(first, second)
    first_reached = graph.reachable(first)
    with open(arguments.labels, "w") as sink:
        for name, seed, node in zip(cells, seeds, node_of):
            if seed == "free":
                sink.write(f"{name} {first_side if first_reached[node] else second_side}\n")
    free_first = sum(1 for seed, node in zip(seeds, node_of) if seed == "free" and first_reached[node])
    print(f"region_cut: {len(cells)} cells, {len(nets)} nets, cut {cut} nets, "
          f"{free_first} free cells {first_side}")

if __name__ == "__main__":
    main()
