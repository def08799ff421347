# Usage: openroad -python -exit scripts/unit_map.py ODB PNG
# Draws the placed block with each standard cell coloured by its unit, macros
# grey and the keep-out outlined, and prints each unit's bounding box and
# centre, so that placement can be read against the floorplan.

import struct
import sys
import zlib

import odb

COLOURS = {
    "u_fec/solver": (220, 40, 40),
    "u_fec/syndrome": (40, 160, 40),
    "u_fec/chien": (40, 80, 220),
    "u_fec/root_queue": (200, 120, 0),
    "u_fec/g_unit": (240, 200, 0),
    "u_fec": (150, 80, 200),
    "u_aligner": (0, 190, 190),
    "u_rx_decoder": (120, 120, 0),
    "u_mpcp_receive": (255, 100, 180),
    "u_tx_insert": (100, 60, 20),
    "u_gate_builder": (0, 100, 100),
    "u_grant_queue": (100, 100, 160),
    "u_registers": (60, 60, 60),
}
OTHER = (170, 170, 170)
MACRO = (90, 90, 90)
PIXEL_UM = 4.0


def unit_of(name):
    best = None
    for prefix in COLOURS:
        if name.startswith(prefix + "/") or name.startswith(prefix + "."):
            if best is None or len(prefix) > len(best):
                best = prefix
    return best


def write_png(path, width, height, rows):
    raw = b"".join(b"\x00" + bytes(row) for row in rows)

    def chunk(kind, data):
        body = kind + data
        return struct.pack(">I", len(data)) + body + struct.pack(">I", zlib.crc32(body) & 0xFFFFFFFF)

    header = struct.pack(">IIBBBBB", width, height, 8, 2, 0, 0, 0)
    with open(path, "wb") as handle:
        handle.write(b"\x89PNG\r\n\x1a\n" + chunk(b"IHDR", header) + chunk(b"IDAT", zlib.compress(raw, 9)) + chunk(b"IEND", b""))


def main():
    database = odb.read_db(odb.dbDatabase.create(), sys.argv[1])
    block = database.getChip().getBlock()
    dbu = block.getDbUnitsPerMicron()
    die = block.getDieArea()
    width = int(die.dx() / dbu / PIXEL_UM) + 1
    height = int(die.dy() / dbu / PIXEL_UM) + 1
    counts = [[{} for _ in range(width)] for _ in range(height)]
    pixels = [[(255, 255, 255)] * width for _ in range(height)]
    boxes = {}
    for inst in block.getInsts():
        box = inst.getBBox()
        x0, y0 = box.xMin() / dbu, box.yMin() / dbu
        x1, y1 = box.xMax() / dbu, box.yMax() / dbu
        if inst.getMaster().isBlock():
            for py in range(int(y0 / PIXEL_UM), min(height, int(y1 / PIXEL_UM) + 1)):
                for px in range(int(x0 / PIXEL_UM), min(width, int(x1 / PIXEL_UM) + 1)):
                    pixels[py][px] = MACRO
            continue
        if inst.getMaster().getType() in ("CORE_WELLTAP", "CORE_SPACER", "CORE_ANTENNACELL"):
            continue
        unit = unit_of(inst.getName()) or "other"
        cx, cy = (x0 + x1) / 2, (y0 + y1) / 2
        cell = counts[min(height - 1, int(cy / PIXEL_UM))][min(width - 1, int(cx / PIXEL_UM))]
        cell[unit] = cell.get(unit, 0) + 1
        entry = boxes.setdefault(unit, [cx, cy, cx, cy, 0.0, 0.0, 0])
        entry[0] = min(entry[0], cx)
        entry[1] = min(entry[1], cy)
        entry[2] = max(entry[2], cx)
        entry[3] = max(entry[3], cy)
        entry[4] += cx
        entry[5] += cy
        entry[6] += 1
    for py in range(height):
        for px in range(width):
            cell = counts[py][px]
            if cell:
                unit = max(cell, key=cell.get)
                pixels[py][px] = COLOURS.get(unit, OTHER)
    keepout = int(250 / PIXEL_UM)
    for index in range(keepout):
        pixels[keepout][index] = (0, 0, 0)
        pixels[index][keepout] = (0, 0, 0)
    rows = []
    for py in reversed(range(height)):
        rows.append([channel for pixel in pixels[py] for channel in pixel])
    write_png(sys.argv[2], width, height, rows)
    for unit, entry in sorted(boxes.items(), key=lambda item: -item[1][6]):
        count = entry[6]
        print(f"{unit:20s} {count:7d} cells  box {entry[0]:7.0f} {entry[1]:7.0f} {entry[2]:7.0f} {entry[3]:7.0f}"
              f"  centre {entry[4] / count:7.0f} {entry[5] / count:7.0f}  colour {COLOURS.get(unit, OTHER)}")


main()
