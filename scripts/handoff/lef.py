"""Pins and outline of one macro in an abstract LEF."""

import re


class Pin:
    def __init__(self, name):
        self.name = name
        self.direction = ""
        self.use = "SIGNAL"
        self.shapes = []  # (layer, x0, y0, x1, y1) in um


def read_macro(path, macro):
    """Size and pins of MACRO, as {"size": (width, height), "pins": {name: Pin}}."""
    size = None
    pins = {}
    inside = False
    pin = None
    layer = None
    with open(path) as lef:
        for line in lef:
            words = line.split()
            if not words:
                continue
            if words[0] == "MACRO":
                inside = words[1] == macro
                continue
            if not inside:
                continue
            if words[0] == "END" and len(words) > 1 and words[1] == macro:
                break
            if words[0] == "SIZE":
                size = (float(words[1]), float(words[3]))
            elif words[0] == "PIN":
                pin = Pin(words[1])
                pins[pin.name] = pin
            elif words[0] == "OBS":
                pin = None
            elif pin is None:
                continue
            elif words[0] == "DIRECTION":
                pin.direction = words[1]
            elif words[0] == "USE":
                pin.use = words[1]
            elif words[0] == "LAYER":
                layer = words[1]
            elif words[0] == "RECT":
                x0, y0, x1, y1 = (float(word) for word in re.findall(r"-?[\d.]+", line)[:4])
                pin.shapes.append((layer, x0, y0, x1, y1))
            elif words[0] == "END" and len(words) > 1 and words[1] == pin.name:
                pin = None
    if size is None:
        raise ValueError(f"{path} has no macro {macro} with a SIZE")
    return {"size": size, "pins": pins}
