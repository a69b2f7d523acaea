#!/usr/bin/env python3
"""Registered stages of every window read, engine request to engine input, traced in the top netlist."""

import argparse
import re
import sys

from scan_chains import Netlist, cell_directions, engine_directions, ENGINE_MODULE

ENGINES = 4
BANKS = 12
BOUND = 6
SRAM = "fakeram_256x128"
SRAM_READ_PINS = ("addr_in", "ce_in")


class Graph:
    """Register-to-register view of the top netlist."""

    def __init__(self, netlist):
        self.netlist = netlist
        self.banks = {}
        for name, cell in netlist.cells.items():
            if cell == SRAM:
                match = re.search(r"window_bank\[(\d+)\]", name)
                if not match:
                    raise ValueError(f"SRAM {name} names no window bank")
                self.banks[int(match.group(1))] = name
        if sorted(self.banks) != list(range(BANKS)):
            raise ValueError(f"window banks found: {sorted(self.banks)}")

    def is_register(self, instance):
        cell = self.netlist.cells[instance]
        return cell.startswith(("SDF", "DFF")) or cell in (SRAM, ENGINE_MODULE)

    def captures(self, instance, pin):
        """Whether an input pin is where a register, SRAM or engine takes data."""
        cell = self.netlist.cells[instance]
        if cell.startswith(("SDF", "DFF")):
            return pin == "D"
        if cell == SRAM:
            return pin.split("[")[0] in ("addr_in", "ce_in", "we_in", "wd_in")
        return cell == ENGINE_MODULE

    def outputs(self, instance):
        directions = self.netlist.directions[self.netlist.cells[instance]]
        return [pin for pin in self.netlist.pins[instance] if directions.get(pin.split("[")[0]) == "output"]

    def levels(self, start_pins, start_level, stop):
        """Earliest clock edge at which each capturing pin takes data launched from the start pins.

        Registers pass data on one edge later. Nothing is followed through an
        instance for which stop() is true, nor through clock pins.
        """
        level = {}
        frontier = [self.netlist.net(instance, pin) for instance, pin in start_pins]
        edge = start_level
        seen = set()
        while frontier:
            reached = []
            pending = list(frontier)
            while pending:
                net = pending.pop()
                if net in seen:
                    continue
                seen.add(net)
                for instance, pin in self.netlist.sinks.get(net, []):
                    if self.is_register(instance):
                        if self.captures(instance, pin) and (instance, pin) not in level:
                            level[(instance, pin)] = edge + 1
                            if not stop(instance) and self.netlist.cells[instance] != ENGINE_MODULE:
                                reached.append(instance)
                    elif not self.netlist.cells[instance].startswith("ICG"):
                        pending.extend(self.netlist.net(instance, output) for output in self.outputs(instance))
            edge += 1
            frontier = []
            for instance in dict.fromkeys(reached):
                frontier.extend(self.netlist.net(instance, output) for output in self.outputs(instance))
        return level

    def sources(self, instance, pin):
        """Register outputs that reach an input pin through logic alone."""
        found = set()
        pending = [self.netlist.net(instance, pin)]
        seen = set()
        while pending:
            net = pending.pop()
            if net in seen or net not in self.netlist.drivers:
                continue
            seen.add(net)
            driver, output = self.netlist.drivers[net]
            if self.is_register(driver):
                found.add((driver, output))
            else:
                inputs = [name for name in self.netlist.pins[driver] if name not in self.outputs(driver)]
                pending.extend(self.netlist.net(driver, name) for name in inputs)
        return found

    def stages(self, targets, level, first_level, first_pins):
        """Register sets of each edge along the shortest paths into the targets, last edge first."""
        by_instance = {}
        for key, edge in level.items():
            by_instance.setdefault(key[0], []).append((key, edge))
        stages = []
        current = set(targets)
        while current:
            edge = level[next(iter(current))]
            launch = set()
            previous = set()
            for instance, pin in current:
                for source, output in self.sources(instance, pin):

                    # Engine pins are named as pins, since they start no path in the timer.
                    if (source, output) in first_pins and edge - 1 == first_level:
                        launch.add(f"{source}/{output}" if self.netlist.cells[source] == ENGINE_MODULE else source)
                        continue
                    inputs = [key for key, source_edge in by_instance.get(source, []) if source_edge == edge - 1]
                    if inputs:
                        launch.add(source)
                        previous.update(inputs)
            stages.append((edge, sorted(launch), sorted(f"{instance}/{pin}" for instance, pin in current)))
            current = previous
        return stages


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--liberty", nargs="+", required=True)
    parser.add_argument("--engine", required=True, help="engine netlist, for the engine's pin directions")
    parser.add_argument("--top", required=True)
    parser.add_argument("--out", required=True, help="Tcl file of the stages, for the slack report")
    arguments = parser.parse_args()

    directions = cell_directions(arguments.liberty)
    try:
        engine = Netlist(arguments.engine, ENGINE_MODULE, directions)
        directions[ENGINE_MODULE] = engine_directions(engine)
        top = Netlist(arguments.top, "dru_top", directions)
        top.directions = directions
        graph = Graph(top)
    except ValueError as error:
        sys.exit(f"window read: {error}")

    rows = []
    failures = []
    for number in range(ENGINES):
        engine_name = f"u_engine{number}"
        requests = [(engine_name, pin) for pin in top.pins[engine_name] if pin.startswith("win_req_")
                    and directions[ENGINE_MODULE][pin.split("[")[0]] == "output"]
        if not requests:
            sys.exit(f"window read: {engine_name} has no request pins")
        forward = graph.levels(requests, 0, lambda instance: top.cells[instance] == SRAM)
        for bank in range(BANKS):
            sram = graph.banks[bank]

            # The SRAM samples once its address and enable have both arrived.
            inputs = [(sram, pin) for pin in top.pins[sram] if pin.split("[")[0] in SRAM_READ_PINS]
            missing = [pin for key in inputs if key not in forward for pin in [key[1]]]
            if missing:
                failures.append(f"{engine_name} bank {bank}: no path to {sram}/{missing[0]}")
                continue
            sample = max(forward[key] for key in inputs)
            address = [key for key in inputs if forward[key] == sample]

            # Read data, from the SRAM to the engine's response pins
            backward = graph.levels([(sram, pin) for pin in graph.outputs(sram)], sample, lambda instance: False)
            responses = [key for key in backward if key[0] == engine_name and key[1].startswith("win_rsp_data")]
            if not responses:
                failures.append(f"{engine_name} bank {bank}: read data never reaches the engine")
                continue
            arrival = max(backward[key] for key in responses)
            landing = [key for key in responses if backward[key] == arrival]

            stages = graph.stages(address, forward, 0, set(requests))
            stages += graph.stages(landing, backward, sample, {(sram, pin) for pin in graph.outputs(sram)})
            stages.sort()
            rows.append((number, bank, arrival, len(responses), stages))
            if arrival > BOUND:
                failures.append(f"{engine_name} bank {bank}: {arrival} stages")

    with open(arguments.out, "w") as file:
        file.write("set window_reads {\n")
        for number, bank, arrival, bits, stages in rows:
            file.write(f"  {{{number} {bank} {arrival} {{\n")
            for edge, launch, capture in stages:
                file.write(f"    {{{edge} {{{' '.join('{' + name + '}' for name in launch)}}}"
                           f" {{{' '.join('{' + name + '}' for name in capture)}}}}}\n")
            file.write("  }}\n")
        file.write("}\n")

    print(f"{'engine':>6} {'bank':>4} {'stages':>6} {'data bits':>9}  edges")
    for number, bank, arrival, bits, stages in rows:
        edges = " ".join(str(edge) for edge, _, _ in stages)
        print(f"{number:>6} {bank:>4} {arrival:>6} {bits:>9}  {edges}")
    if failures:
        print(f"FAIL window read: {len(failures)} of {ENGINES * BANKS} paths, first: {failures[0]}")
        sys.exit(1)
    print(f"window read: every bank within {BOUND} stages of every engine")


if __name__ == "__main__":
    main()
