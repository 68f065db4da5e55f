"""Picture of the placed block, cells coloured by unit (run with openroad -python).

Usage: openroad -python -exit flow/picture.py ODB PNG
"""
import struct
import sys
import zlib

from openroad import Design, Tech

database, picture = sys.argv[-2:]
tech = Tech()
design = Design(tech)
design.readDb(database)
block = design.getBlock()
die = block.getDieArea()

width = 1600
scale = width / die.dx()
height = int(die.dy() * scale) + 1
pixels = bytearray(b"\xff" * (width * height * 3))

# Units by instance name, first match wins
COLOURS = [
    ("u_lane0.", (40, 90, 200)),
    ("lane1.", (30, 150, 70)),
    ("u_input.", (220, 120, 20)),
    ("u_prop_out.", (200, 40, 160)),
    ("u_mapper.", (150, 60, 200)),
    ("u_ring.", (20, 170, 180)),
    ("u_config.", (20, 170, 180)),
]
OTHER = (150, 150, 150)
SRAM = (60, 60, 60)
PIN = (220, 20, 20)


def fill(box, colour, hollow=False):
    left = int((box.xMin() - die.xMin()) * scale)
    right = max(left, int((box.xMax() - die.xMin()) * scale) - (0 if hollow else 1))
    top = height - 1 - int((box.yMax() - die.yMin()) * scale)
    bottom = height - 1 - int((box.yMin() - die.yMin()) * scale)
    for y in range(max(top, 0), min(bottom, height - 1) + 1):
        for x in range(max(left, 0), min(right, width - 1) + 1):
            if hollow and top < y < bottom and left < x < right:
                continue
            offset = 3 * (y * width + x)
            pixels[offset:offset + 3] = bytes(colour)


for inst in block.getInsts():
    master = inst.getMaster()
    if master.isBlock():
        fill(inst.getBBox(), SRAM)
        continue
    if master.getName().startswith("TAPCELL"):
        continue
    name = inst.getName()
    colour = next((c for prefix, c in COLOURS if name.startswith(prefix)), OTHER)
    fill(inst.getBBox(), colour)

for bterm in block.getBTerms():
    if bterm.getSigType() in ("POWER", "GROUND"):
        continue
    for pin in bterm.getBPins():
        for box in pin.getBoxes():
            # Pins are far below a pixel, so each gets a mark of 5 by 5 pixels
            x = int(((box.xMin() + box.xMax()) / 2 - die.xMin()) * scale)
            y = height - 1 - int(((box.yMin() + box.yMax()) / 2 - die.yMin()) * scale)
            for row in range(max(y - 2, 0), min(y + 3, height)):
                for column in range(max(x - 2, 0), min(x + 3, width)):
                    offset = 3 * (row * width + column)
                    pixels[offset:offset + 3] = bytes(PIN)

fill(die, (0, 0, 0), hollow=True)

# PNG, eight bits per channel
rows = b"".join(b"\x00" + bytes(pixels[3 * width * y:3 * width * (y + 1)]) for y in range(height))


def chunk(kind, data):
    body = kind + data
    return struct.pack(">I", len(data)) + body + struct.pack(">I", zlib.crc32(body))


with open(picture, "wb") as handle:
    handle.write(b"\x89PNG\r\n\x1a\n")
    handle.write(chunk(b"IHDR", struct.pack(">IIBBBBB", width, height, 8, 2, 0, 0, 0)))
    handle.write(chunk(b"IDAT", zlib.compress(rows, 9)))
    handle.write(chunk(b"IEND", b""))
