# Pin shapes of the top cell copied to the drawing datatype: klayout -zz -rd input=GDS -rd output=GDS -r gds_pins.py
import pya

# sky130 routing layers li1 and met1 to met5: pin datatype 16, drawing datatype 20
LAYERS = (67, 68, 69, 70, 71, 72)
PIN, DRAWING = 16, 20

layout = pya.Layout()
layout.read(input)
top = layout.top_cell()
copied = 0
for number in LAYERS:
    pin = layout.find_layer(number, PIN)
    if pin is None:
        continue
    drawing = layout.layer(number, DRAWING)
    shapes = top.shapes(pin)
    copied += shapes.size()
    top.shapes(drawing).insert(shapes)
if copied == 0:
    raise SystemExit(f"gds_pins.py: no pin shapes on datatype {PIN} in {input}")
layout.write(output)
print(f"gds_pins.py: {copied} pin shapes of {top.name} copied to datatype {DRAWING}")
