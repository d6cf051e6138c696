#!/usr/bin/env python3
# ----------------------------------------------------------------------------
# cell_models.py : Verilog models of kit cells from Liberty
# ----------------------------------------------------------------------------

import argparse
import gzip
import re
import sys

# Flops and latches update 10 ps after their edge, so that a zero-delay clock
# tree settles before any data moves. Without it a flop behind a deeper tree
# branch would take its neighbour's new value in the same step.
FLOP_DELAY = 0.01
PHYSICAL   = re.compile(r"^(FILLER|TAPCELL|DECAP)\w*_ASAP7_75t_(L|R|SL)$")
KIT_CELL   = re.compile(r"_ASAP7_75t_(L|R|SL)$")


class Unreadable(Exception):
    pass


# ----------------------------------------------------------------------------
# Liberty reading
# ----------------------------------------------------------------------------

class Group:
    def __init__(self, kind, args):
        self.kind = kind
        self.args = args
        self.attrs = {}
        self.groups = []

    def find(self, kind):
        return [group for group in self.groups if group.kind == kind]


TOKEN = re.compile(r'\s+|\\\n|/\*.*?\*/|"(?:[^"\\]|\\.|\\\n)*"|[{}();:,]|[^\s{}();:,"]+', re.S)


def tokens(text):
    for match in TOKEN.finditer(text):
        word = match.group(0)
        if word.isspace() or word == "\\\n" or word.startswith("/*"):
            continue
        yield word


def parse_group(text):
    """One Liberty group, from its kind to its closing brace."""
    stream = list(tokens(text))
    position = 0

    def read_args():
        nonlocal position
        args = []
        current = []
        position += 1
        while stream[position] != ")":
            if stream[position] == ",":
                args.append(" ".join(current))
                current = []
            else:
                current.append(stream[position].strip('"'))
            position += 1
        position += 1
        if current:
            args.append(" ".join(current))
        return args

    def read_body(group):
        nonlocal position
        while stream[position] != "}":
            name = stream[position]
            position += 1
            if stream[position] == ":":
                # A simple attribute holds one word or string, and its
                # semicolon may be missing at the end of the line.
                value = stream[position + 1].strip('"')
                position += 2
                if stream[position] == ";":
                    position += 1
                group.attrs[name] = value
            elif stream[position] == "(":
                args = read_args()
                if position < len(stream) and stream[position] == "{":
                    position += 1
                    child = Group(name, args)
                    read_body(child)
                    group.groups.append(child)
                elif position < len(stream) and stream[position] == ";":
                    position += 1
            else:
                raise Unreadable(f"Liberty: unexpected '{stream[position]}' after '{name}'")
        position += 1

    kind = stream[0]
    position = 1
    args = read_args()
    if stream[position] != "{":
        raise Unreadable(f"Liberty: group {kind} has no body")
    position += 1
    group = Group(kind, args)
    read_body(group)
    return group


def group_text(text, start):
    depth = 0
    for index in range(text.index("{", start), len(text)):
        if text[index] == "{":
            depth += 1
        elif text[index] == "}":
            depth -= 1
            if depth == 0:
                return text[start:index + 1]
    raise Unreadable("Liberty: unterminated group")


def read_liberty(paths, wanted):
    cells = {}
    bus_types = {}
    for path in paths:
        opener = gzip.open if path.endswith(".gz") else open
        with opener(path, "rt") as source:
            text = source.read()
        for match in re.finditer(r"\btype\s*\(\s*\"?(\w+)\"?\s*\)\s*\{", text):
            body = group_text(text, match.start())
            bounds = [re.search(rf"\b{key}\s*:\s*(\d+)", body) for key in ("bit_from", "bit_to")]
            if all(bounds):
                bus_types[match.group(1)] = (int(bounds[0].group(1)), int(bounds[1].group(1)))
        for match in re.finditer(r"\bcell\s*\(\s*\"?(\w+)\"?\s*\)\s*\{", text):
            if match.group(1) in wanted and match.group(1) not in cells:
                cells[match.group(1)] = parse_group(group_text(text, match.start()))
    return cells, bus_types


# ----------------------------------------------------------------------------
# Cell models
# ----------------------------------------------------------------------------

def liberty_expression(text):
    """A Liberty function as a Verilog expression."""
    words = re.findall(r"[A-Za-z_][A-Za-z0-9_]*|[01]|[!'()*&+|^]", text)
    if "".join(words) != re.sub(r"\s+", "", text):
        raise Unreadable(f"Liberty: unparsed function '{text}'")
    position = 0

    def peek():
        return words[position] if position < len(words) else None

    def take():
        nonlocal position
        position += 1
        return words[position - 1]

    def primary():
        word = take()
        if word == "!":
            value = f"(~{primary()})"
        elif word == "(":
            value = either()
            if take() != ")":
                raise Unreadable(f"Liberty: unbalanced function '{text}'")
        elif word in ("0", "1"):
            value = f"1'b{word}"
        elif re.match(r"[A-Za-z_]", word):
            value = word
        else:
            raise Unreadable(f"Liberty: unparsed function '{text}'")
        while peek() == "'":
            take()
            value = f"(~{value})"
        return value

    def exclusive():
        value = primary()
        while peek() == "^":
            take()
            value = f"({value} ^ {primary()})"
        return value

    def both():
        value = exclusive()
        while peek() in ("*", "&") or (peek() is not None and peek() not in (")", "+", "|")):
            if peek() in ("*", "&"):
                take()
            value = f"({value} & {exclusive()})"
        return value

    def either():
        value = both()
        while peek() in ("+", "|"):
            take()
            value = f"({value} | {both()})"
        return value

    result = either()
    if position != len(words):
        raise Unreadable(f"Liberty: unparsed function '{text}'")
    return result


def port_list(cell, bus_types):
    ports = []
    for pin in cell.find("pin"):
        direction = pin.attrs.get("direction")
        if direction in ("input", "output", "inout"):
            ports.append((pin.args[0], direction, None, pin))
    for bus in cell.find("bus"):
        direction = bus.attrs.get("direction")
        bounds = bus_types.get(bus.attrs.get("bus_type"))
        if bounds is None:
            raise Unreadable(f"Liberty: bus {bus.args[0]} of {cell.args[0]} has no known type")
        ports.append((bus.args[0], direction, bounds, bus))
    return ports


def state_block(kind, storage, delay):
    """Verilog for one ff or latch group."""
    first, second = storage.args[0], storage.args[1]
    lines = [f"    reg {first};", f"    wire {second} = ~{first};"]
    clear = storage.attrs.get("clear")
    preset = storage.attrs.get("preset")
    both_value = {"L": "1'b0", "H": "1'b1"}.get(storage.attrs.get("clear_preset_var1"), "1'bx")
    asynchronous = []
    if clear:
        lines.append(f"    wire {first}_clear = {liberty_expression(clear)};")
        asynchronous.append(f"{first}_clear")
    if preset:
        lines.append(f"    wire {first}_preset = {liberty_expression(preset)};")
        asynchronous.append(f"{first}_preset")

    if kind == "ff":
        lines.append(f"    wire {first}_clock = {liberty_expression(storage.attrs['clocked_on'])};")
        lines.append(f"    wire {first}_next = {liberty_expression(storage.attrs['next_state'])};")
        events = " or ".join(f"posedge {name}" for name in [f"{first}_clock"] + asynchronous)
        load = f"{first} <= #{delay} {first}_next;"
    else:
        lines.append(f"    wire {first}_enable = {liberty_expression(storage.attrs['enable'])};")
        lines.append(f"    wire {first}_data = {liberty_expression(storage.attrs['data_in'])};")
        events = "*"
        load = f"if ({first}_enable) {first} <= #{delay} {first}_data;"

    lines.append(f"    always @({events})")
    if clear and preset:
        lines.append(f"        if ({first}_clear && {first}_preset) {first} <= #{delay} {both_value};")
        lines.append(f"        else if ({first}_clear) {first} <= #{delay} 1'b0;")
        lines.append(f"        else if ({first}_preset) {first} <= #{delay} 1'b1;")
        lines.append(f"        else {load}")
    elif clear or preset:
        name, value = (f"{first}_clear", "1'b0") if clear else (f"{first}_preset", "1'b1")
        lines.append(f"        if ({name}) {first} <= #{delay} {value};")
        lines.append(f"        else {load}")
    else:
        lines.append(f"        {load}")
    return lines


def clock_gate_block(cell, ports):
    style = cell.attrs["clock_gating_integrated_cell"]
    if not style.startswith("latch_posedge"):
        raise Unreadable(f"Liberty: clock gate {cell.args[0]} of style {style} is not modelled")
    role = {}
    for name, _, _, pin in ports:
        for key in ("clock_gate_clock_pin", "clock_gate_enable_pin", "clock_gate_test_pin", "clock_gate_out_pin"):
            if pin.attrs.get(key) == "true":
                role[key] = name
    clock = role["clock_gate_clock_pin"]
    enable = role["clock_gate_enable_pin"]
    test = role.get("clock_gate_test_pin")
    latched = f"{enable} | {test}" if test and "precontrol" in style else enable
    output = f"({clock} & (enable_latch | {test}))" if test and "postcontrol" in style else f"({clock} & enable_latch)"
    return ["    reg enable_latch;",
            f"    always @(*) if (!{clock}) enable_latch = {latched};",
            f"    assign {role['clock_gate_out_pin']} = {output};"]


def cell_model(name, cell, bus_types):
    ports = port_list(cell, bus_types)
    lines = [f"module {name} ({', '.join(port for port, _, _, _ in ports)});"]
    for port, direction, bounds, _ in ports:
        width = f" [{bounds[0]}:{bounds[1]}]" if bounds else ""
        lines.append(f"    {direction}{width} {port};")

    macro = KIT_CELL.search(name) is None
    if "clock_gating_integrated_cell" in cell.attrs:
        lines += clock_gate_block(cell, ports)
    else:
        for kind in ("ff", "latch"):
            for storage in cell.find(kind):
                lines += state_block(kind, storage, FLOP_DELAY)
        if cell.find("statetable"):
            raise Unreadable(f"Liberty: {name} has a state table that is not modelled")
        for port, direction, bounds, pin in ports:
            if direction != "output":
                continue
            function = pin.attrs.get("function")
            if function:
                lines.append(f"    assign {port} = {liberty_expression(function)};")
            elif macro:
                lines.append(f"    assign {port} = 'x;")
            else:
                raise Unreadable(f"Liberty: output {port} of {name} has no function")
    lines.append("endmodule")
    return lines


# ----------------------------------------------------------------------------
# Model file
# ----------------------------------------------------------------------------

def write_models(path, names, liberty):
    """Models of the named cells, physical cells as empty modules."""
    physical = {name for name in names if PHYSICAL.match(name)}
    cells, bus_types = read_liberty(liberty, set(names) - physical)
    missing = sorted(set(names) - physical - set(cells))
    if missing:
        raise Unreadable(f"no Liberty for {', '.join(missing[:8])}")
    model = ["`timescale 1ns/1ps", ""]
    for name in sorted(physical):
        model += [f"module {name} ();", "endmodule", ""]
    for name in sorted(cells):
        model += cell_model(name, cells[name], bus_types) + [""]
    with open(path, "w") as output:
        output.write("\n".join(model))
    return len(cells) + len(physical)


def main():
    parser = argparse.ArgumentParser(description="Verilog models of the kit cells that sources instantiate")
    parser.add_argument("--liberty", nargs="+", required=True)
    parser.add_argument("--out", required=True)
    parser.add_argument("sources", nargs="+", help="files searched for kit cell names")
    args = parser.parse_args()

    names = set()
    try:
        for path in args.sources:
            with open(path) as source:
                names |= set(re.findall(r"\b\w+_ASAP7_75t_(?:L|R|SL)\b", source.read()))
        count = write_models(args.out, names, args.liberty)
    except (OSError, KeyError, IndexError, Unreadable) as error:
        print(f"cell_models: FAIL ({error})")
        return 1
    print(f"cell_models: {count} models in {args.out}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
