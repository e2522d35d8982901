#!/usr/bin/env python3
"""Write the bank budget tables of doc/budgets.rst from a make signoff run.

usage: budget_tables.py LOG SIGNOFF_BANK_DIR

LOG is the output of make signoff (or of make flat-timing), which holds the flat timing check's lines for the four
runs (func and shift, SS and FF). SIGNOFF_BANK_DIR is the bank's sign-off folder (build/signoff/hju_bank), whose
timing tables timing/MODE/CORNER/sta.tsv give the worst path to each endpoint with its startpoint.

The bank's own figure of a group is the lowest slack of the rows that start at an input of the group or end at an
output of it. The flat figure is the lowest slack that the flat timing check printed for the group over the eight
bank instances, with the instances that gave it. A flat figure below the bank's own is set in bold.
The script fails on a missing run, group or table, and prints the tables as reStructuredText on stdout.
"""

import re
import sys
from pathlib import Path

GROUPS = {
    "req": ["req_valid", "req_data[*]"],
    "req_credit": ["req_credit"],
    "res": ["res_valid", "res_data[*]"],
    "res_credit": ["res_credit"],
    "ring": ["ring_in[*]", "ring_out[*]"],
    "resets": ["rst_n", "ring_rst_n"],
    "scan": ["scan_en", "test_mode", "scan_in[*]", "scan_out[*]", "ring_scan_in", "ring_scan_out"],
}
MODES = ("func", "shift")
CORNERS = ("SS", "FF")
HEADER = re.compile(r"^flat_timing: flat hju_top from .* SPEF of corner (\w+) .*, mode (\w+)$")
ROW = re.compile(r"^flat_timing: (u_bank\d)\s+(\w+)\s+(-?[\d.]+|none)\s+(-?[\d.]+|none)\s")


def fail(message):
    sys.exit(f"budget_tables: {message}")


def port_pattern(patterns):
    parts = [re.escape(p).replace(r"\[\*\]", r"\[\d+\]") for p in patterns]
    return re.compile("^(" + "|".join(parts) + ")$")


def flat_figures(log):
    """Worst flat setup and hold of each group and corner, mode, with the banks that gave them."""
    runs = {}
    current = None
    for line in Path(log).read_text(errors="replace").splitlines():
        header = HEADER.match(line)
        if header:
            current = (header.group(2), header.group(1))
            runs[current] = {}
            continue
        row = ROW.match(line)
        if row and current:
            bank, group, setup, hold = row.groups()
            if group not in GROUPS:
                fail(f"unknown group {group} in {log}")
            for side, value in (("setup", setup), ("hold", hold)):
                if value != "none":
                    runs[current].setdefault((group, side), []).append((float(value), bank))
    for mode in MODES:
        for corner in CORNERS:
            if (mode, corner) not in runs:
                fail(f"no flat timing run at {corner}, mode {mode} in {log}")
    worst = {}
    for run, figures in runs.items():
        for key, values in figures.items():
            low = min(value for value, _ in values)
            worst[run + key] = (low, sorted({bank for value, bank in values if value == low}))
    return worst


def bank_figures(signoff_dir, mode, corner):
    """Worst bank slack of each group from sign-off's timing table."""
    table = Path(signoff_dir) / "timing" / mode / corner / "sta.tsv"
    if not table.is_file():
        fail(f"{table} does not exist")
    patterns = {group: port_pattern(ports) for group, ports in GROUPS.items()}
    worst = {}
    for line in table.read_text().splitlines():
        fields = line.split("\t")
        if fields[0] != "slack":
            continue
        if len(fields) != 7:
            fail(f"unparsed row in {table}: {line}")
        side = "setup" if fields[1] == "max" else "hold"
        slack = float(fields[4]) * 1000.0
        for group, pattern in patterns.items():
            if pattern.match(fields[5]) or pattern.match(fields[6]):
                key = (group, side)
                if key not in worst or slack < worst[key]:
                    worst[key] = slack
    return worst


def number(value):
    return f"{value:,.1f}"


def main():
    if len(sys.argv) != 3:
        fail("usage: budget_tables.py LOG SIGNOFF_BANK_DIR")
    log, signoff_dir = sys.argv[1:]
    flat = flat_figures(log)
    print(f".. Written by scripts/budget_tables.py from {Path(log).name} and the bank's sign-off tables.")
    for mode, title in (("func", "Functional mode"), ("shift", "Shift mode")):
        bank = {corner: bank_figures(signoff_dir, mode, corner) for corner in CORNERS}
        columns = [("setup", "SS"), ("hold", "SS"), ("hold", "FF")]
        print()
        print(f".. list-table:: {title}")
        print("   :header-rows: 1")
        print()
        print("   * - Group")
        for side, corner in columns:
            print(f"     - {side.capitalize()} at {corner}, bank")
            print(f"     - {side.capitalize()} at {corner}, flat")
        for group in GROUPS:
            print(f"   * - ``{group}``")
            for side, corner in columns:
                if (group, side) not in bank[corner]:
                    fail(f"no bank row for {group} {side} at {corner}, mode {mode}")
                if (mode, corner, group, side) not in flat:
                    fail(f"no flat figure for {group} {side} at {corner}, mode {mode}")
                own = bank[corner][(group, side)]
                value, banks = flat[(mode, corner, group, side)]
                shown = number(value)
                if round(value, 1) < round(own, 1):
                    shown = f"**{shown}**"
                names = ", ".join(f"``{b}``" for b in banks)
                print(f"     - {number(own)}")
                print(f"     - {shown} ({names})")


if __name__ == "__main__":
    main()
