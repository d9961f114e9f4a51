# Copy of a GDS with one cell renamed (klayout -zz -r, with source, out, old and new)
import pya

layout = pya.Layout()
layout.read(source)
index = layout.cell_by_name(old)
if index is None or not layout.is_valid_cell_index(index):
    raise SystemExit(f"rename_cell: {source} has no cell {old}")
layout.rename_cell(index, new)
layout.write(out)
print(f"rename_cell: {old} renamed {new} in {out}")
