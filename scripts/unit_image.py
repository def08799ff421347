# Usage: openroad -python -no_splash -exit scripts/unit_image.py DB PNG [WIDTH]
# Draws every standard cell in its unit's colour, the macros dark grey and
# the keep-out's outline black, on a white die.

import struct
import sys
import zlib

import numpy
import odb

# UNIT COLOURS
COLOURS = [
    ("u_aligner", (0, 170, 190)),
    ("u_fec/syndrome", (60, 160, 40)),
    ("u_fec/solver", (220, 30, 40)),
    ("u_fec/chien", (40, 80, 220)),
    ("u_fec/root_queue", (230, 140, 0)),
    ("u_fec/g_unit", (180, 170, 0)),
    ("u_fec/g_slot", (180, 170, 0)),
    ("u_fec", (150, 70, 190)),
    ("u_rx_decoder", (0, 120, 60)),
    ("u_mpcp_receive", (240, 110, 180)),
    ("u_report_fifo", (250, 60, 250)),
    ("u_grant_queue", (130, 80, 20)),
    ("u_gate_builder", (200, 150, 90)),
    ("u_round_trip", (0, 110, 110)),
    ("u_local_time", (0, 110, 110)),
    ("u_tx_insert", (150, 150, 150)),
    ("u_registers", (110, 90, 200)),
]
OTHER = (90, 90, 90)
MACRO = (70, 70, 70)


def unit_colour(name):
    name = name.replace(".", "/").replace("\\", "")
    for prefix, colour in COLOURS:
        if name.startswith(prefix):
            return colour
    return OTHER


def write_png(path, pixels):
    height, width, _ = pixels.shape
    raw = b"".join(b"\x00" + pixels[row].tobytes() for row in range(height))

    def chunk(kind, data):
        body = kind + data
        return struct.pack(">I", len(data)) + body + struct.pack(">I", zlib.crc32(body))

    header = struct.pack(">IIBBBBB", width, height, 8, 2, 0, 0, 0)
    with open(path, "wb") as out:
        out.write(b"\x89PNG\r\n\x1a\n")
        out.write(chunk(b"IHDR", header))
        out.write(chunk(b"IDAT", zlib.compress(raw, 9)))
        out.write(chunk(b"IEND", b""))


db = odb.dbDatabase.create()
odb.read_db(db, sys.argv[1])
block = db.getChip().getBlock()
die = block.getDieArea()
width = int(sys.argv[3]) if len(sys.argv) > 3 else 710
scale = width / die.dx()
height = int(die.dy() * scale) + 1
pixels = numpy.full((height, width, 3), 255, dtype=numpy.uint8)


def box_pixels(box):
    x1 = int(box.xMin() * scale)
    x2 = max(x1 + 1, int(box.xMax() * scale))
    y1 = height - max(1, int(box.yMax() * scale))
    y2 = height - int(box.yMin() * scale)
    return x1, x2, max(0, y1), min(height, y2)


# CELLS
for inst in block.getInsts():
    master = inst.getMaster()
    if master.isBlock():
        continue
    if master.getType() in ("CORE_WELLTAP", "CORE_SPACER", "ENDCAP", "CORE_ANTENNACELL"):
        continue
    if not inst.getPlacementStatus() in ("PLACED", "FIRM", "LOCKED", "FIXED"):
        continue
    x1, x2, y1, y2 = box_pixels(inst.getBBox())
    pixels[y1:y2, x1:x2] = unit_colour(inst.getName())

# MACROS
for inst in block.getInsts():
    if inst.getMaster().isBlock():
        x1, x2, y1, y2 = box_pixels(inst.getBBox())
        pixels[y1:y2, x1:x2] = MACRO

# KEEP-OUT
for blockage in block.getBlockages():
    if blockage.isSoft():
        continue
    x1, x2, y1, y2 = box_pixels(blockage.getBBox())
    pixels[y1:y2, x2 - 1] = 0
    pixels[y1, x1:x2] = 0

write_png(sys.argv[2], pixels)
print(f"unit_image: wrote {sys.argv[2]} ({width} x {height})")
