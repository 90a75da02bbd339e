# SRAM cells in the hand-off GDS

import pya

layout = pya.Layout()
layout.read(gds)
top = layout.top_cell()

# Count the shapes and placements of each SRAM cell
lines = []
for cell in layout.each_cell():
    if not cell.name.startswith("fakeram"):
        continue
    shapes = sum(cell.shapes(layer).size() for layer in layout.layer_indexes())
    placements = sum(1 for instance in top.each_inst() if instance.cell.name == cell.name)
    lines.append(f"{cell.name}: {placements} placements in {top.name}, {shapes} shapes, {cell.child_cells()} subcells")

if not lines:
    raise SystemExit(f"handoff_gds: no fakeram cell in {gds}")
with open(out, "w") as report:
    report.write("\n".join(lines) + "\n")
