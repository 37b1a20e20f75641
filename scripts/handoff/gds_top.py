# KLayout batch script: the GDS's top cell and its size in um
import pya

layout = pya.Layout()
layout.read(gds)
top = layout.top_cell()
box = top.dbbox()
print(f"top {top.name} {box.width():.3f} {box.height():.3f}")
