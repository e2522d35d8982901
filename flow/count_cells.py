#!/usr/bin/env python3
"""Cell count by module from a hierarchical Yosys stat -json report."""

import json
import re
import sys


def main():
    stat_file, top = sys.argv[1], sys.argv[2]
    modules = json.load(open(stat_file))["modules"]

    # Split each elaborated module into its RTL module and instance path
    local = {}
    for name, data in modules.items():
        name = name.lstrip("\\")
        base, _, path = name.partition("$")
        cells = {cell: count for cell, count in data["num_cells_by_type"].items()
                 if not cell.lstrip("\\").partition("$")[0] in (m.lstrip("\\").partition("$")[0] for m in modules)}
        local[path or base] = (base, sum(cells.values()), data["area"])

    # Sum each top-level instance, or generate loop, with everything below it
    print(f"Cells by instance of {top} (each with its submodules)")
    print(f"{'instance':40s} {'module':40s} {'cells':>8s}")
    total = 0
    groups = {}
    for path, (base, cells, _) in local.items():
        if not path.startswith(top + "."):
            continue
        parts = path[len(top) + 1:].split(".")
        first = re.sub(r"\[\d+\]", "[*]", parts[0])
        modules, count = groups.get(first, (set(), 0))
        if len(parts) == 1:
            modules = modules | {base}
        elif len(parts) == 2 and not parts[0].startswith("u_"):
            modules = modules | {"generate: " + base}
        groups[first] = (modules, count + cells)
    for first, (modules, count) in sorted(groups.items()):
        total += count
        label = ",".join(sorted(m for m in modules if not m.startswith("generate: ")))
        if not label:
            label = "loop of " + ",".join(sorted(m[len("generate: "):] for m in modules))
        print(f"{first:40s} {label:40s} {count:8d}")
    own = local[top][1]
    total += own
    print(f"{'(own logic)':40s} {top:40s} {own:8d}")
    print(f"{'total':40s} {'':40s} {total:8d}")
    print()

    # Sum every instance of each module, its own cells only
    print("Cells by module (own cells, all instances)")
    print(f"{'module':28s} {'instances':>9s} {'cells':>8s}")
    by_module = {}
    for base, cells, _ in local.values():
        instances, count = by_module.get(base, (0, 0))
        by_module[base] = (instances + 1, count + cells)
    for base, (instances, count) in sorted(by_module.items(), key=lambda item: -item[1][1]):
        print(f"{base:28s} {instances:9d} {count:8d}")


if __name__ == "__main__":
    main()
