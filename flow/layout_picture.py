import os
import struct
import sys
import zlib

import odb

COLOURS = {
    "background": (255, 255, 255),
    "core": (236, 236, 236),
    "cell": (150, 150, 150),
    "flop": (40, 90, 200),
    "clock_gate": (230, 120, 20),
    "buffer": (90, 170, 90),
    "macro": (60, 60, 70),
    "keepout": (240, 170, 170),
    "strap": (200, 160, 40),
    "pin": (220, 20, 20),
}


def category(master):
    name = master.getName()
    if master.isBlock():
        return "macro"
    if name.startswith(("SDF", "DFF")):
        return "flop"
    if name.startswith("ICG"):
        return "clock_gate"
    if name.startswith(("BUF", "INV")):
        return "buffer"
    if name.startswith(("TAPCELL", "FILL", "DECAP")):
        return None
    return "cell"


def write_png(path, width, height, pixels):
    rows = b"".join(b"\x00" + bytes(pixels[y * width * 3:(y + 1) * width * 3]) for y in range(height))

    def chunk(kind, data):
        return struct.pack(">I", len(data)) + kind + data + struct.pack(">I", zlib.crc32(kind + data))

    with open(path, "wb") as out:
        out.write(b"\x89PNG\r\n\x1a\n")
        out.write(chunk(b"IHDR", struct.pack(">IIBBBBB", width, height, 8, 2, 0, 0, 0)))
        out.write(chunk(b"IDAT", zlib.compress(rows, 9)))
        out.write(chunk(b"IEND", b""))


def main():
    odb_path, png_path = sys.argv[1], sys.argv[2]
    strap_layer = sys.argv[3] if len(sys.argv) > 3 else None
    db = odb.dbDatabase.create()
    odb.read_db(db, odb_path)
    block = db.getChip().getBlock()
    die = block.getDieArea()
    scale = 1000.0 / max(die.dx(), die.dy())
    width = max(1, int(die.dx() * scale))
    height = max(1, int(die.dy() * scale))
    pixels = bytearray(COLOURS["background"] * (width * height))

    def fill(box, colour, outline=False):
        x1 = max(0, int((box.xMin() - die.xMin()) * scale))
        x2 = min(width - 1, max(x1, int((box.xMax() - die.xMin()) * scale) - 1))
        y1 = max(0, int((die.yMax() - box.yMax()) * scale))
        y2 = min(height - 1, max(y1, int((die.yMax() - box.yMin()) * scale) - 1))
        for y in range(y1, y2 + 1):
            if outline and y not in (y1, y2):
                for x in (x1, x2):
                    pixels[(y * width + x) * 3:(y * width + x) * 3 + 3] = bytes(colour)
                continue
            start = (y * width + x1) * 3
            pixels[start:start + (x2 - x1 + 1) * 3] = bytes(colour) * (x2 - x1 + 1)

    fill(block.getCoreArea(), COLOURS["core"])
    for blockage in block.getBlockages():
        fill(blockage.getBBox(), COLOURS["keepout"])
    for inst in block.getInsts():
        kind = category(inst.getMaster())
        if kind and inst.isPlaced():
            fill(inst.getBBox(), COLOURS[kind])
    if strap_layer:
        for net in block.getNets():
            if not net.isSpecial():
                continue
            for swire in net.getSWires():
                for wire in swire.getWires():
                    if not wire.isVia() and wire.getTechLayer().getName() == strap_layer:
                        fill(wire, COLOURS["strap"])
    for bterm in block.getBTerms():
        if bterm.getSigType() in ("POWER", "GROUND"):
            continue
        for bpin in bterm.getBPins():
            for box in bpin.getBoxes():
                centre_x = (box.xMin() + box.xMax()) // 2
                centre_y = (box.yMin() + box.yMax()) // 2
                half = int(1.5 / scale)
                fill(odb.Rect(centre_x - half, centre_y - half, centre_x + half, centre_y + half),
                     COLOURS["pin"])
    write_png(png_path, width, height, pixels)
    print(f"layout picture {os.path.abspath(png_path)} ({width} x {height})")


main()
