#!/usr/bin/env python3
# ------------------------------------------------------------------------------
# drop_ports.py : turns output ports of a netlist's top into wires
# ------------------------------------------------------------------------------
"""Copy a gate netlist with some output ports of one module removed.

    drop_ports.py --top psb_channel --port scan_out IN.v OUT.v

Each named port leaves the module's port list, and its declaration becomes a
wire of the same range, so the cells that drive it stay connected. Instances
without a single connection (tap cells, which have no timing view) are left
out as well.
"""

import argparse
import re
import sys


def drop(text, top, ports):
    header = re.search(r"\bmodule\s+\\?%s\s*\((.*?)\);" % re.escape(top), text, re.S)
    if not header:
        sys.exit(f"drop_ports: module {top} not found")
    names = [name.strip() for name in header.group(1).split(",")]
    missing = [port for port in ports if port not in names]
    if missing:
        sys.exit(f"drop_ports: {top} has no port {', '.join(missing)}")
    kept = ", ".join(name for name in names if name not in ports)
    text = text[:header.start(1)] + kept + text[header.end(1):]

    end = text.find("endmodule", header.start())
    body = text[header.start():end]
    for port in ports:
        declaration = re.compile(r"^(\s*)output(\s+wire)?(\s*\[[^\]]+\])?\s+%s\s*;" % re.escape(port), re.M)
        body, count = declaration.subn(lambda match: f"{match.group(1)}wire{match.group(3) or ''} {port};", body)
        if count != 1:
            sys.exit(f"drop_ports: found {count} declarations of output {port} in {top}")
    body = re.sub(r"^\s*\S+\s+\\?\S+\s*\(\s*\)\s*;\n", "", body, flags=re.M)
    return text[:header.start()] + body + text[end:]


def main():
    parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    parser.add_argument("--top", required=True)
    parser.add_argument("--port", action="append", required=True)
    parser.add_argument("source")
    parser.add_argument("target")
    args = parser.parse_args()
    with open(args.source) as handle:
        text = handle.read()
    with open(args.target, "w") as handle:
        handle.write(drop(text, args.top, args.port))


if __name__ == "__main__":
    main()
