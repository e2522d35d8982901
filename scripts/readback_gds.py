"""Hand-off layouts and Liberty corners read back"""
import os
import re
import sys

import klayout.db as db

handoff = os.environ.get("HANDOFF", "build/handoff")
failures = []


def fail(message):
    print(f"readback: FAIL, {message}")
    failures.append(message)


def require(path):
    if not os.path.exists(path):
        print(f"READBACK FAIL: {path} does not exist")
        sys.exit(1)
    return path


def read(path):
    with open(require(path)) as file:
        return file.read()


# Check each level's layout against its abstract
for level in ("hju_bank", "hju_top"):
    lef = read(f"{handoff}/{level}.lef")
    size = re.search(r"MACRO\s+" + level + r"\b.*?SIZE\s+([\d.]+)\s+BY\s+([\d.]+)", lef, re.S)
    pins = len(re.findall(r"^\s*PIN\s+\S+", lef, re.M))
    layout = db.Layout()
    layout.read(require(f"{handoff}/{level}.gds"))
    tops = [cell.name for cell in layout.top_cells()]
    if tops != [level] or size is None:
        fail(f"{level}.gds has top cells {tops}, {level}.lef a size of {size and size.groups()}")
        continue
    top = layout.cell(level)
    box = top.bbox()
    width, height = box.width() * layout.dbu, box.height() * layout.dbu
    labels = sum(1 for index in layout.layer_indexes() for shape in top.shapes(index).each() if shape.is_text())
    print(f"readback: {level}.gds: top cell {level}, {layout.cells()} cells, {width:.3f} x {height:.3f} um, "
          f"{labels} pin labels; {level}.lef: {float(size.group(1)):.3f} x {float(size.group(2)):.3f} um, {pins} pins")
    if abs(width - float(size.group(1))) > 0.001 or abs(height - float(size.group(2))) > 0.001:
        fail(f"{level}.gds and {level}.lef differ in size")
    if labels != pins:
        fail(f"{level}.gds has {labels} pin labels for {pins} pins of {level}.lef")

    # Count the bank copies in the top's layout
    if level == "hju_top":
        bank = layout.cell("hju_bank")
        copies = 0 if bank is None else sum(1 for inst in top.each_inst() if inst.cell_index == bank.cell_index())
        drawn = bank is not None and not bank.is_empty()
        print(f"readback: hju_top.gds: {copies} hju_bank copies, bank cell {'drawn' if drawn else 'empty'}")
        if copies != 8 or not drawn:
            fail("hju_top.gds does not hold eight drawn hju_bank copies")

# Check each timing view's operating point
voltages = {"slow": 0.63, "typical": 0.70, "fast": 0.77}
for level in ("hju_bank", "hju_top"):
    for corner, voltage in voltages.items():
        text = read(f"{handoff}/{level}_{corner}.lib")
        found = re.search(r"nom_voltage\s*:\s*([\d.]+)", text)
        value = float(found.group(1)) if found else None
        print(f"readback: {level}_{corner}.lib: nominal voltage {value} V")
        if value is None or abs(value - voltage) > 0.001:
            fail(f"{level}_{corner}.lib is at {value} V, not {voltage} V")

if failures:
    print(f"READBACK FAIL: {len(failures)} layouts or views differ")
    sys.exit(1)
print("READBACK PASS: layouts of both levels and the corners of every timing view")
