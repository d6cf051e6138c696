#!/usr/bin/env python3
# ----------------------------------------------------------------------------
# check_vt.py : SLVT share of the cells at one level
# ----------------------------------------------------------------------------

import argparse
import collections
import re
import sys

SLVT_LIMIT_PCT = 35.0

# ASAP7 cell names end in the threshold flavour: _L (LVT), _R (RVT), _SL (SLVT).
KIT_CELL     = re.compile(r"_ASAP7_75t_(L|R|SL)$")
PHYSICAL     = re.compile(r"^(FILLER|TAPCELL|DECAP)")
DECLARATIONS = {"input", "output", "inout", "wire", "reg", "tri", "supply0", "supply1",
                "assign", "parameter", "localparam", "wand", "wor", "specparam"}


class Unreadable(Exception):
    pass


# ----------------------------------------------------------------------------
# Netlist reading
# ----------------------------------------------------------------------------

def strip_comments(text):
    text = re.sub(r"/\*.*?\*/", " ", text, flags=re.S)
    return re.sub(r"//[^\n]*", " ", text)


def first_words(statement):
    """Cell type and instance name of an instance statement, escaped names kept."""
    words = []
    rest = statement.strip()
    while rest and len(words) < 2:
        if rest.startswith("#"):
            return None
        if rest.startswith("\\"):
            name, _, rest = rest.partition(" ")
        else:
            match = re.match(r"[A-Za-z_][A-Za-z0-9_$]*", rest)
            if not match:
                return None
            name, rest = match.group(0), rest[match.end():]
        words.append(name)
        rest = rest.lstrip()
        if rest.startswith("#"):
            depth = 0
            for index, char in enumerate(rest):
                if char == "(":
                    depth += 1
                elif char == ")":
                    depth -= 1
                    if depth == 0:
                        rest = rest[index + 1:].lstrip()
                        break
    if len(words) == 2 and rest.startswith("("):
        return words
    return None


def read_verilog(path):
    """{module: Counter(cell type)} for every module of a structural netlist."""
    with open(path) as source:
        text = strip_comments(source.read())
    modules = {}
    for match in re.finditer(r"\bmodule\s+(\\?\S+?)\s*[(;#](.*?)\bendmodule\b", text, flags=re.S):
        name, body = match.group(1), match.group(2)
        header_end = body.find(";")
        cells = collections.Counter()
        for statement in body[header_end + 1:].split(";"):
            statement = statement.strip()
            if not statement:
                continue
            keyword = re.match(r"[A-Za-z_0-9$\\]+", statement)
            if keyword and keyword.group(0) in DECLARATIONS:
                continue
            words = first_words(statement)
            if words is None:
                raise Unreadable(f"{path}: module {name}: unparsed statement '{statement[:80]}'")
            cells[words[0]] += 1
        modules[name] = cells
    if not modules:
        raise Unreadable(f"{path}: no module found")
    return modules


def flatten(modules, top, seen=()):
    if top not in modules:
        raise Unreadable(f"module {top} is not in the netlist")
    if top in seen:
        raise Unreadable(f"module {top} instantiates itself")
    cells = collections.Counter()
    for cell, count in modules[top].items():
        if cell in modules:
            for inner, inner_count in flatten(modules, cell, seen + (top,)).items():
                cells[inner] += inner_count * count
        else:
            cells[cell] += count
    return cells


def read_def(path):
    declared = None
    cells = collections.Counter()
    section = False
    with open(path) as source:
        for line in source:
            words = line.split()
            if not words:
                continue
            if words[0] == "COMPONENTS":
                declared = int(words[1])
                section = True
            elif words[:2] == ["END", "COMPONENTS"]:
                section = False
            elif section and words[0] == "-":
                if len(words) < 3:
                    raise Unreadable(f"{path}: unparsed component line '{line.strip()}'")
                cells[words[2]] += 1
    if declared is None:
        raise Unreadable(f"{path}: no COMPONENTS section")
    if sum(cells.values()) != declared:
        raise Unreadable(f"{path}: {sum(cells.values())} components read, {declared} declared")
    return cells


# ----------------------------------------------------------------------------
# Count
# ----------------------------------------------------------------------------

def classify(cells):
    flavours = collections.Counter()
    physical = 0
    macros = collections.Counter()
    for cell, count in cells.items():
        match = KIT_CELL.search(cell)
        if match is None:
            macros[cell] += count
        elif PHYSICAL.match(cell):
            physical += count
        else:
            flavours[match.group(1)] += count
    return flavours, physical, macros


def main():
    parser = argparse.ArgumentParser(description="SLVT share of the standard cells at one level")
    parser.add_argument("--top", required=True, help="module of the level")
    parser.add_argument("--limit", type=float, default=SLVT_LIMIT_PCT, help="largest SLVT share in percent")
    parser.add_argument("design", help="final netlist (.v) or DEF (.def)")
    args = parser.parse_args()

    try:
        if args.design.endswith(".def"):
            cells = read_def(args.design)
        else:
            cells = flatten(read_verilog(args.design), args.top)
        flavours, physical, macros = classify(cells)
        total = sum(flavours.values())
        if total == 0:
            raise Unreadable(f"{args.design}: no standard cell found")
    except (OSError, ValueError, Unreadable) as error:
        print(f"check_vt {args.top}: FAIL (cannot run: {error})")
        return 1

    share = 100.0 * flavours["SL"] / total
    print(f"{'Flavour':<10}{'Cells':>10}{'Share':>9}")
    for flavour, label in (("L", "LVT"), ("R", "RVT"), ("SL", "SLVT")):
        print(f"{label:<10}{flavours[flavour]:>10}{100.0 * flavours[flavour] / total:>8.1f}%")
    print(f"{'Total':<10}{total:>10}")
    print(f"Not counted: {physical} fill and tap cells, "
          + (", ".join(f"{count} {cell}" for cell, count in sorted(macros.items())) or "no macros"))

    verdict = "PASS" if share <= args.limit else "FAIL"
    print(f"check_vt {args.top}: SLVT {share:.1f}% of {total} cells (limit {args.limit:.0f}%): {verdict}")
    return 0 if verdict == "PASS" else 1


if __name__ == "__main__":
    sys.exit(main())
