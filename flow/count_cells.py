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
    print(f"{'instance':40s} {'module':28s} {'cells':>8s}")
    total = 0
    groups = {}
    for path, (base, cells, _) in local.items():
        if not path.startswith(top + "."):
            continue
        inner = path[len(top) + 1:]
        first = re.sub(r"\[\d+\]", "[*]", inner.split(".")[0])
        depth, module, count = groups.get(first, (99, "", 0))
        if inner.count(".") < depth:
            depth, module = inner.count("."), base
        groups[first] = (depth, module, count + cells)
    for first, (_, module, count) in sorted(groups.items()):
        total += count
        print(f"{first:40s} {module:28s} {count:8d}")
    own = local[top][1]
    total += own
    print(f"{'(own logic)':40s} {top:28s} {own:8d}")
    print(f"{'total':40s} {'':28s} {total:8d}")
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
