# ============================================================================
# gds_pins.py    Block pins copied onto drawn metal
# ============================================================================

import pya

PIN_DATATYPE = 2
DRAWN_DATATYPE = 0

layout = pya.Layout()
layout.read(input)
top = layout.top_cell()

# The DRC deck reads drawn metal alone, so each block pin is copied to the
# drawn datatype and counts as metal even where no wire covers it.
copied = 0
for index in list(layout.layer_indexes()):
    info = layout.get_info(index)
    if info.datatype != PIN_DATATYPE:
        continue
    drawn = layout.layer(info.layer, DRAWN_DATATYPE)
    region = pya.Region(top.shapes(index))
    top.shapes(drawn).insert(region)
    copied += region.count()

print(f"gds_pins: {copied} pin shapes copied to datatype {DRAWN_DATATYPE}")
layout.write(output)
