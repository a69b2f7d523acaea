#!/usr/bin/env python3
"""Verilog models of the kit cells that a netlist uses, from their Liberty functions."""

import argparse
import re
import sys


def read_groups(text):
    """Cells of a Liberty file as {name: {"pins": {pin: attrs}, "ff": attrs, "gating": kind}}."""
    cells = {}
    depth = 0
    cell = None
    group = None
    group_depth = 0
    for number, line in enumerate(text.splitlines(), 1):
        stripped = line.strip()
        opened = stripped.count("{")
        closed = stripped.count("}")
        match = re.match(r"(\w+)\s*\(([^)]*)\)\s*\{", stripped)
        if match and depth == 1 and match.group(1) == "cell":
            cell = {"pins": {}, "ff": None, "latch": None, "gating": None, "line": number}
            cells[match.group(2).strip().strip('"')] = cell
        elif match and cell is not None and depth == 2 and match.group(1) in ("pin", "ff", "latch", "statetable"):
            kind = match.group(1)
            group = {"kind": kind, "names": [name.strip().strip('"') for name in match.group(2).split(",")]}
            group_depth = depth
            if kind == "pin":
                cell["pins"][group["names"][0]] = group
            elif kind in ("ff", "latch"):
                cell[kind] = group
        elif cell is not None and group is not None and depth == group_depth + 1:
            attribute = re.match(r'(\w+)\s*:\s*"?([^";]*)"?\s*;', stripped)
            if attribute:
                group[attribute.group(1)] = attribute.group(2).strip()
        elif cell is not None and depth == 2:
            attribute = re.match(r"clock_gating_integrated_cell\s*:\s*\"?(\w+)\"?\s*;", stripped)
            if attribute:
                cell["gating"] = attribute.group(1)
        depth += opened - closed
        if group is not None and depth <= group_depth:
            group = None
        if depth <= 1:
            cell = None
    if depth != 0:
        raise ValueError(f"unbalanced braces, depth {depth} at the end")
    return cells


def expression(function, names):
    """A Liberty Boolean function as a Verilog expression over the given names."""
    tokens = re.findall(r"[A-Za-z_][A-Za-z0-9_]*|[!*+^&|()']|\s+|.", function)
    out = []
    previous = None
    for token in tokens:
        if token.isspace():
            continue
        if token in ("!", "*", "+", "^", "&", "|", "(", ")", "'"):
            kind = token
        elif re.fullmatch(r"[A-Za-z_]\w*", token):
            if token not in names:
                raise ValueError(f"'{token}' in '{function}' is no pin or state")
            kind = "name"
        elif token in ("0", "1"):
            kind = "name"
            token = "1'b" + token
        else:
            raise ValueError(f"cannot read '{token}' in '{function}'")

        # Juxtaposed terms are a product in Liberty.
        if kind in ("name", "(", "!") and previous in ("name", ")", "'"):
            out.append("&")
        if kind == "'":
            out.insert(operand_start(out), "~")
        else:
            out.append({"!": "~", "*": "&", "+": "|"}.get(token, token))
        previous = kind
    return " ".join(out)


def operand_start(out):
    """Index where the operand that ends the list begins, for a postfix negation."""
    if out[-1] != ")":
        return len(out) - 1
    level = 0
    for index in range(len(out) - 1, -1, -1):
        level += {")": 1, "(": -1}.get(out[index], 0)
        if level == 0:
            return index
    raise ValueError("unbalanced parentheses")


def model(name, cell):
    pins = cell["pins"]
    inputs = sorted(pin for pin, attrs in pins.items() if attrs.get("direction") == "input")
    outputs = sorted(pin for pin, attrs in pins.items() if attrs.get("direction") == "output")
    lines = [f"module {name} ({', '.join(outputs + inputs)});"]
    lines += [f"  input {pin};" for pin in inputs]
    lines += [f"  output {pin};" for pin in outputs]
    names = set(inputs)

    # integrated clock gate
    # The latch is open while CLK is low, as latch_posedge_precontrol states.
    if cell["gating"]:
        if cell["gating"] != "latch_posedge_precontrol":
            raise ValueError(f"{name}: clock gate kind {cell['gating']} has no model")
        clock = next(pin for pin in inputs if pins[pin].get("clock_gate_clock_pin") == "true")
        enables = [pin for pin in inputs if pins[pin].get("clock_gate_enable_pin") == "true"
                   or pins[pin].get("clock_gate_test_pin") == "true"]
        gated = next(pin for pin in outputs if pins[pin].get("clock_gate_out_pin") == "true")
        lines.append("  reg open;")
        lines.append(f"  always @({' or '.join([clock] + enables)})")
        lines.append(f"    if (!{clock}) open = {' | '.join(enables)};")
        lines.append(f"  assign {gated} = {clock} & open;")
        lines.append("endmodule")
        return lines

    # flop
    if cell["ff"]:
        ff = cell["ff"]
        state, inverse = ff["names"]
        names |= {state, inverse}
        lines.append(f"  reg {state};")
        lines.append(f"  wire {inverse} = ~{state};")
        events = [f"posedge {expression(ff['clocked_on'], names)}"]
        body = f"{state} <= {expression(ff['next_state'], names)};"
        for key, value in (("preset", "1'b1"), ("clear", "1'b0")):
            if key in ff:
                lines.append(f"  wire {key} = {expression(ff[key], names)};")
                events.append(f"posedge {key}")
                body = f"if ({key}) {state} <= {value}; else {body}"
        if "preset" in ff and "clear" in ff and ff.get("clear_preset_var1") != "L":
            raise ValueError(f"{name}: clear and preset together give {ff.get('clear_preset_var1')}")
        lines.append(f"  always @({' or '.join(events)})")
        lines.append(f"    {body}")
    elif cell["latch"]:
        raise ValueError(f"{name}: latches have no model")

    for pin in outputs:
        function = pins[pin].get("function")
        if function is None:
            raise ValueError(f"{name}: output {pin} has no function")
        lines.append(f"  assign {pin} = {expression(function, names)};")
    lines.append("endmodule")
    return lines


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--liberty", nargs="+", required=True)
    parser.add_argument("--netlist", nargs="+", required=True)
    parser.add_argument("--skip", nargs="*", default=[], help="modules modelled elsewhere")
    parser.add_argument("--out", required=True)
    arguments = parser.parse_args()

    cells = {}
    for path in arguments.liberty:
        with open(path) as file:
            try:
                cells.update(read_groups(file.read()))
            except ValueError as error:
                sys.exit(f"{path}: {error}")

    # Every instance's module must be a kit cell, a module of the netlists, or skipped.
    defined = set()
    used = set()
    for path in arguments.netlist:
        with open(path) as file:
            text = file.read()
        defined |= set(re.findall(r"^\s*module\s+(\w+)", text, re.M))
        used |= set(re.findall(r"^\s*([A-Za-z_]\w*)\s+(?:\\\S+|[A-Za-z_][\w$]*)\s*\(", text, re.M))
    used -= {"module", "input", "output", "wire", "assign"} | defined | set(arguments.skip)
    unknown = sorted(used - set(cells))
    if unknown:
        sys.exit(f"no Liberty view for {', '.join(unknown)}")

    with open(arguments.out, "w") as file:
        for name in sorted(used):
            try:
                file.write("\n".join(model(name, cells[name])) + "\n\n")
            except ValueError as error:
                sys.exit(f"{name}: {error}")
    print(f"{len(used)} cell models in {arguments.out}")


if __name__ == "__main__":
    main()
