#!/usr/bin/env python3
"""Traces the stitched scan chains of the engine and the top netlists."""

import argparse
import re
import sys

from cell_models import read_groups

# Top chain k runs through chain k mod 4 of engine k / 4.
ENGINE_CHAINS = 4
ENGINE_MODULE = "dru_engine"


class Netlist:
    """One flat module of a netlist written by OpenROAD, with assign statements as aliases."""

    def __init__(self, path, module, directions):
        with open(path) as file:
            text = file.read()
        match = re.search(rf"^module\s+{module}\b(.*?)^endmodule", text, re.M | re.S)
        if not match:
            raise ValueError(f"{path}: no module {module}")
        body = match.group(1)
        self.path = path
        self.ports = {}
        for direction, width, names in re.findall(r"^\s*(input|output|inout)\s*(\[[^\]]*\])?\s*([^;]+);", body, re.M):
            for name in names.split(","):
                name = name.strip()
                if width:
                    high, low = (int(value) for value in width.strip("[]").split(":"))
                    for bit in range(min(high, low), max(high, low) + 1):
                        self.ports[f"{name}[{bit}]"] = direction
                else:
                    self.ports[name] = direction
        self.parent = {}
        for left, right in re.findall(r"^\s*assign\s+(\S+(?: \S+)?)\s*=\s*(\S+(?: \S+)?)\s*;", body, re.M):
            self.union(clean(left), clean(right))
        self.cells = {}
        self.pins = {}
        self.sinks = {}
        self.drivers = {}
        instance = re.compile(r"^\s*([A-Za-z_]\w*)\s+(\\\S+|[A-Za-z_][\w$]*)\s*\((.*?)\);", re.M | re.S)
        for cell, name, connections in instance.findall(body):
            if cell in ("module", "input", "output", "inout", "wire", "assign"):
                continue
            name = clean(name)
            if cell not in directions:
                raise ValueError(f"{path}: {name} is a {cell}, whose pins are unknown")
            self.cells[name] = cell
            pins = {}
            for pin, net in re.findall(r"\.(\w+)\s*\(\s*([^()]*?)\s*\)", connections):
                if not net:
                    continue
                if pin not in directions[cell]:
                    raise ValueError(f"{path}: {name} ({cell}) has no pin {pin}")

                # A bus pin is connected by a concatenation, most significant bit first.
                if net.startswith("{"):
                    bits = [clean(bit) for bit in net.strip("{}").split(",")]
                    bit_pins = {f"{pin}[{len(bits) - 1 - index}]": bit for index, bit in enumerate(bits)}
                else:
                    bit_pins = {pin: clean(net)}
                for bit_pin, bit in bit_pins.items():
                    pins[bit_pin] = bit
                    if directions[cell][pin] == "input":
                        self.sinks.setdefault(self.find(bit), []).append((name, bit_pin))
                    elif directions[cell][pin] == "output":
                        self.drivers[self.find(bit)] = (name, bit_pin)
            self.pins[name] = pins
        self.sinks = self.regroup(self.sinks)
        self.drivers = {self.find(net): driver for net, driver in self.drivers.items()}
        self.port_nets = {}
        for port in self.ports:
            self.port_nets.setdefault(self.find(port), []).append(port)

    def find(self, net):
        while self.parent.get(net, net) != net:
            net = self.parent[net]
        return net

    def union(self, first, second):
        first, second = self.find(first), self.find(second)
        if first != second:
            self.parent[first] = second

    def regroup(self, sinks):
        merged = {}
        for net, pins in sinks.items():
            merged.setdefault(self.find(net), []).extend(pins)
        return merged

    def net(self, instance, pin):
        return self.find(self.pins[instance][pin])

    def scan_flops(self):
        return sorted(name for name, cell in self.cells.items() if cell.startswith("SDFH"))

    def follow(self, net):
        """Next scan stop after a net, through buffers and inverters: (kind, name, pin, inversions)."""
        stops = []
        pending = [(self.find(net), 0)]
        seen = set()
        while pending:
            net, inversions = pending.pop()
            if net in seen:
                continue
            seen.add(net)
            for port in self.port_nets.get(net, []):
                if port.startswith("scan_out[") and self.ports[port] == "output":
                    stops.append(("port", port, None, inversions))
            for instance, pin in self.sinks.get(net, []):
                cell = self.cells[instance]
                if cell.startswith("SDFH") and pin == "SI":
                    stops.append(("flop", instance, pin, inversions))
                elif cell == ENGINE_MODULE and pin.startswith("scan_in["):
                    stops.append(("engine", instance, pin, inversions))
                elif re.match(r"(BUF|HB)", cell) and pin == "A":
                    pending.append((self.net(instance, "Y"), inversions))
                elif cell.startswith("INV") and pin == "A":
                    pending.append((self.net(instance, "Y"), inversions + 1))
        return stops


def clean(name):
    name = name.strip()
    return name[1:].strip() if name.startswith("\\") else name


def trace(netlist, chain, engine_chains):
    """Flops, inversions and the engine segments of one chain, from scan_in to scan_out."""
    flops = []
    inversions = 0
    segments = []
    net = f"scan_in[{chain}]"
    while True:
        stops = netlist.follow(net)
        if len(stops) != 1:
            places = ", ".join(f"{kind} {name}" for kind, name, _, _ in stops) or "nothing"
            last = flops[-1] if flops else f"scan_in[{chain}]"
            raise ValueError(f"chain {chain} after {last} reaches {places}")
        kind, name, pin, path_inversions = stops[0]
        inversions += path_inversions
        if kind == "port":
            if name != f"scan_out[{chain}]":
                raise ValueError(f"chain {chain} leaves at {name}")
            return flops, inversions, segments
        if kind == "flop":
            if name in flops:
                raise ValueError(f"chain {chain} loops at {name}")
            flops.append(name)
            inversions += 1
            net = netlist.net(name, "QN")
            continue
        if engine_chains is None:
            raise ValueError(f"chain {chain} enters {name}, but no engine netlist was given")
        engine_chain = int(pin[len("scan_in["):-1])
        segments.append((name, engine_chain))
        length, engine_inversions = engine_chains[engine_chain]
        inversions += engine_inversions
        net = netlist.net(name, f"scan_out[{engine_chain}]")


def level_chains(netlist, count, engine_chains=None):
    chains = []
    used = {}
    for chain in range(count):
        flops, inversions, segments = trace(netlist, chain, engine_chains)
        for flop in flops:
            if flop in used:
                raise ValueError(f"{flop} is on chains {used[flop]} and {chain}")
            used[flop] = chain
        length = len(flops) + sum(engine_chains[index][0] for _, index in segments)
        chains.append({"own": len(flops), "length": length, "inversions": inversions, "segments": segments,
                       "first": flops[0] if flops else "", "last": flops[-1] if flops else ""})
    missing = [flop for flop in netlist.scan_flops() if flop not in used]
    if missing:
        raise ValueError(f"{len(missing)} scan flops on no chain, first {missing[0]}")
    return chains


def cell_directions(liberty_paths):
    """Pin directions of the kit cells and the two SRAM macros."""
    directions = {}
    for path in liberty_paths:
        with open(path) as file:
            for name, cell in read_groups(file.read()).items():
                directions[name] = {pin: attrs.get("direction") for pin, attrs in cell["pins"].items()}
    directions["fakeram_256x128"] = {pin: "output" if pin == "rd_out" else "input"
                                     for pin in ("rd_out", "addr_in", "we_in", "wd_in", "clk", "ce_in")}
    directions["fakeregfile_64x64"] = {pin: "output" if pin == "rdata_out" else "input"
                                       for pin in ("rdata_out", "raddr_in", "waddr_in", "wdata_in", "wmask_in",
                                                   "wen_in", "ren_in", "wclk", "rclk")}
    return directions


def engine_directions(engine):
    """Pin directions of dru_engine, by bus name, from its own netlist."""
    return {port.split("[")[0]: direction for port, direction in engine.ports.items()}


def write_table(path, chains):
    # One word a chain for $readmemh: inversion parity in bit 31, length below.
    with open(path, "w") as file:
        for chain in chains:
            file.write(f"{(chain['inversions'] % 2) << 31 | chain['length']:08x}\n")


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--liberty", nargs="+", required=True)
    parser.add_argument("--engine", required=True, help="engine netlist")
    parser.add_argument("--top", help="top netlist, with the engine as dru_engine instances")
    parser.add_argument("--out", required=True, help="folder for the chain tables")
    arguments = parser.parse_args()

    directions = cell_directions(arguments.liberty)

    try:
        engine = Netlist(arguments.engine, ENGINE_MODULE, directions)
        engine_chains = level_chains(engine, ENGINE_CHAINS)
        levels = [("dru_engine", engine_chains)]
        if arguments.top:
            directions[ENGINE_MODULE] = engine_directions(engine)
            top = Netlist(arguments.top, "dru_top", directions)
            count = sum(1 for port in top.ports if port.startswith("scan_in["))
            top_chains = level_chains(top, count, [(c["length"], c["inversions"]) for c in engine_chains])
            for chain, entry in enumerate(top_chains):
                planned = [(f"u_engine{chain // ENGINE_CHAINS}", chain % ENGINE_CHAINS)]
                if entry["segments"] != planned:
                    raise ValueError(f"top chain {chain} runs through {entry['segments']}, planned {planned}")
            levels.append(("dru_top", top_chains))
    except ValueError as error:
        sys.exit(f"scan chains: {error}")

    for level, chains in levels:
        write_table(f"{arguments.out}/{level}.chains", chains)
        print(f"{level}: {len(chains)} chains")
        print(f"  {'chain':>5} {'own flops':>9} {'length':>6} {'inverting':>9}  through")
        for chain, entry in enumerate(chains):
            through = ", ".join(f"{name} chain {index}" for name, index in entry["segments"]) or "-"
            print(f"  {chain:>5} {entry['own']:>9} {entry['length']:>6} {'yes' if entry['inversions'] % 2 else 'no':>9}  {through}")


if __name__ == "__main__":
    main()
