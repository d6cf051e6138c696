#!/usr/bin/env python3
# ------------------------------------------------------------------------------
# design_json.py : writes designs/psb_top.json and designs/psb_channel.json
# ------------------------------------------------------------------------------
"""Regenerate the design descriptions from the RTL and bench file lists.

Run from the repository root: python3 scripts/design_json.py
"""

import json
import re
import pathlib

ROOT = pathlib.Path(__file__).resolve().parent.parent

# RTL order: wrappers, partition, top
WRAPPERS = ["psb_sync", "psb_reset_sync", "psb_clk_mux", "psb_clk_gate"]
CHANNEL_TOP = "psb_channel"
TOP = "psb_top"


def module_files(names):
    return [f"rtl/{name}.sv" for name in names]


def rtl_files():
    """Every RTL file, package first, then wrappers, then the rest by name."""
    files = sorted(p.name for p in (ROOT / "rtl").glob("*.sv"))
    ordered = []
    if "psb_pkg.sv" in files:
        ordered.append("rtl/psb_pkg.sv")
    ordered += [f for f in module_files(WRAPPERS) if pathlib.Path(f).name in files]
    ordered += [f"rtl/{name}" for name in files if f"rtl/{name}" not in ordered]
    return ordered


def bench_files():
    files = sorted(p.name for p in (ROOT / "tb").glob("*.sv"))
    # the bench top goes last
    files.sort(key=lambda name: name == "psb_tb.sv")
    return [f"tb/{name}" for name in files]


def plusargs():
    runs_file = ROOT / "tb" / "runs.txt"
    return [line.strip() for line in runs_file.read_text().splitlines()
            if line.strip() and not line.startswith("#")]


def clocks():
    entries = [{"port": "core_clk", "period_ns": 1.0, "target_ns": 1.0}]
    for channel in range(8):
        entries.append({"port": f"phy{channel}_dfi_clk", "period_ns": 1.25, "target_ns": 1.25})
        entries.append({"port": f"phy{channel}_rd_clk", "period_ns": 1.25, "target_ns": 1.25})
    # scan_clk runs only in the scan shift simulation, never in the bench
    entries.append({"port": "scan_clk", "period_ns": None, "target_ns": 10.0})
    return entries


def more_resets():
    entries = []
    for channel in range(8):
        entries.append({"port": f"phy{channel}_dfi_rst_n", "active": "low", "sync": False})
        entries.append({"port": f"phy{channel}_rd_rst_n", "active": "low", "sync": False})
    return entries


def instantiated(name, sources):
    """Modules under NAME, by the psb_ instantiations in each module's file."""
    found = {name}
    pending = [name]
    while pending:
        text = sources.get(pending.pop(), "")
        for child in re.findall(r"^\s*(psb_\w+)\s*(?:#|\w+\s*\()", text, re.M):
            if child in sources and child not in found:
                found.add(child)
                pending.append(child)
    return found


def channel_files():
    """The partition's own RTL: the modules under psb_channel, with the package."""
    sources = {p.stem: p.read_text() for p in (ROOT / "rtl").glob("*.sv")}
    own = instantiated(CHANNEL_TOP, sources) | {"psb_pkg"}
    return [f for f in rtl_files() if pathlib.Path(f).stem in own]


def main():
    bench = {"top": "psb_tb", "files": bench_files(), "inc": [], "data": ["tests/cases"],
             "seconds": 40, "plusargs": plusargs(), "timescale": "1ns/1ps"}
    top = {
        "top": TOP,
        "files": rtl_files(),
        "inc": [],
        "clocks": clocks(),
        "reset": {"port": "core_rst_n", "active": "low", "sync": False},
        "more_resets": more_resets(),
        "bench": bench,
        "spec": "doc/interface.rst",
        "model": "model/psb_model.py",
        "macros": ["fakeram_256x64", "psb_channel"],
        "platform": "asap7",
        "flow": {"config": "flow/flow.mk",
                 "sdc": ["constraints/psb_top/func.sdc"]},
        "goal": {"figure": "bench_replay_beats_per_kcycle", "claimed": None},
        "lineage": {"kind": "own", "documents": []},
    }
    own = channel_files()
    rest = [f for f in rtl_files() if f not in own]
    channel = {
        "top": CHANNEL_TOP,
        "files": own,
        "inc": [],
        "clocks": [{"port": "core_clk", "period_ns": 1.0, "target_ns": 1.0},
                   {"port": "phy_dfi_clk", "period_ns": 1.25, "target_ns": 1.25},
                   {"port": "phy_rd_clk", "period_ns": 1.25, "target_ns": 1.25},
                   {"port": "scan_clk", "period_ns": None, "target_ns": 10.0}],
        "reset": {"port": "core_rst_n", "active": "low", "sync": False},
        "more_resets": [{"port": "phy_dfi_rst_n", "active": "low", "sync": False},
                        {"port": "phy_rd_rst_n", "active": "low", "sync": False}],
        "bench": dict(bench, files=rest + bench_files(), instance="dut.u_ch0"),
        "spec": "doc/interface.rst",
        "model": "model/psb_model.py",
        "macros": [],
        "platform": "asap7",
        "flow": {"config": "flow/flow.mk",
                 "sdc": ["constraints/psb_channel/func.sdc"]},
        "goal": {"figure": None, "claimed": None},
        "lineage": {"kind": "own", "documents": []},
    }
    for name, body in (("psb_top", top), ("psb_channel", channel)):
        path = ROOT / "designs" / f"{name}.json"
        path.write_text(json.dumps(body, indent=2) + "\n")
        print(f"wrote {path.relative_to(ROOT)}")


if __name__ == "__main__":
    main()
