import os
import struct
import zlib

boxes = os.environ["PICTURE_BOXES"]
picture = os.environ["PICTURE_PNG"]
width = int(os.environ.get("PICTURE_WIDTH", "900"))

colours = {
    "block": (127, 167, 217),
    "macro": (217, 130, 43),
    "register": (47, 107, 47),
    "logic": (156, 199, 156),
    "marked": (214, 39, 40),
    "physical": (200, 200, 200),
}
# taps, fill and decaps are drawn in grey only when asked for
physical = os.environ.get("PICTURE_PHYSICAL", "0") == "1"

with open(boxes) as lines:
    die = [int(value) for value in lines.readline().split()[1:]]
    instances = [line.split(maxsplit=6) for line in lines]

# a window of the die, in um, and instances drawn in red
if "PICTURE_WINDOW" in os.environ:
    die = [int(float(value) * 1000) for value in os.environ["PICTURE_WINDOW"].split()]
marked = os.environ.get("PICTURE_MARK", "").split()

scale = width / (die[2] - die[0])
height = int((die[3] - die[1]) * scale)
pixels = [bytearray(b"\xff" * (3 * width)) for _ in range(height)]


def kind_of(master, kind):
    if kind.startswith("BLOCK") and master.startswith("fake"):
        return "macro"
    if kind.startswith("BLOCK"):
        return "block"
    if master.startswith(("TAP", "FILLER", "DECAP")):
        return "physical" if physical else None
    if master.startswith(("SDF", "DFF", "ICG")):
        return "register"
    return "logic"


# blocks first, so that cells and memories are drawn over them
order = {"physical": 0, "block": 0, "logic": 1, "register": 2, "macro": 3}
drawn = []
order["marked"] = 4
for master, kind, *corners, name in instances:
    category = kind_of(master, kind)
    if category and any(name.strip().startswith(prefix) for prefix in marked):
        category = "marked"
    if category:
        drawn.append((order[category], category, [int(value) for value in corners]))
drawn.sort(key=lambda item: item[0])

for _, category, (x0, y0, x1, y1) in drawn:
    colour = bytes(colours[category])
    if x1 < die[0] or x0 > die[2] or y1 < die[1] or y0 > die[3]:
        continue
    left = max(0, int((x0 - die[0]) * scale))
    right = min(width, max(left + 1, int((x1 - die[0]) * scale)))
    top = height - max(1, int((y1 - die[1]) * scale))
    bottom = height - int((y0 - die[1]) * scale)
    for row in range(max(top, 0), min(bottom, height)):
        pixels[row][3 * left:3 * right] = colour * (right - left)

# outline of the die
for row in (0, height - 1):
    pixels[row][:] = b"\x00" * (3 * width)
for row in pixels:
    row[0:3] = b"\x00\x00\x00"
    row[-3:] = b"\x00\x00\x00"


def chunk(name, data):
    body = name + data
    return struct.pack(">I", len(data)) + body + struct.pack(">I", zlib.crc32(body))


raw = b"".join(b"\x00" + bytes(row) for row in pixels)
with open(picture, "wb") as image:
    image.write(b"\x89PNG\r\n\x1a\n")
    image.write(chunk(b"IHDR", struct.pack(">IIBBBBB", width, height, 8, 2, 0, 0, 0)))
    image.write(chunk(b"IDAT", zlib.compress(raw, 9)))
    image.write(chunk(b"IEND", b""))
