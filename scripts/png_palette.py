import collections
import struct
import sys
import zlib


def read_png(path):
    data = open(path, "rb").read()
    position = 8
    chunks = []
    while position < len(data):
        length, kind = struct.unpack(">I4s", data[position:position + 8])
        chunks.append((kind, data[position + 8:position + 8 + length]))
        position += 12 + length
    header = dict(chunks)[b"IHDR"]
    width, height, depth, color = struct.unpack(">IIBB", header[:10])
    if depth != 8 or color not in (2, 6):
        raise SystemExit("png palette: only 8-bit RGB or RGBA images")
    channels = 3 if color == 2 else 4
    raw = zlib.decompress(b"".join(body for kind, body in chunks if kind == b"IDAT"))
    stride = width * channels
    rows = []
    previous = bytearray(stride)
    for row in range(height):
        start = row * (stride + 1)
        kind = raw[start]
        line = bytearray(raw[start + 1:start + 1 + stride])
        for index in range(stride):
            left = line[index - channels] if index >= channels else 0
            up = previous[index]
            corner = previous[index - channels] if index >= channels else 0
            if kind == 1:
                line[index] = (line[index] + left) & 255
            elif kind == 2:
                line[index] = (line[index] + up) & 255
            elif kind == 3:
                line[index] = (line[index] + (left + up) // 2) & 255
            elif kind == 4:
                guess = left + up - corner
                near = min((abs(guess - left), 0, left), (abs(guess - up), 1, up), (abs(guess - corner), 2, corner))
                line[index] = (line[index] + near[2]) & 255
        rows.append([tuple(line[index:index + 3]) for index in range(0, stride, channels)])
        previous = line
    return width, height, rows


def chunk(kind, body):
    return struct.pack(">I", len(body)) + kind + body + struct.pack(">I", zlib.crc32(kind + body) & 0xFFFFFFFF)


# the sixteen commonest colours make the palette, and every other colour takes the nearest of them
width, height, rows = read_png(sys.argv[1])
counts = collections.Counter(pixel for row in rows for pixel in row)
palette = [color for color, count in counts.most_common(16)]
lookup = {}
for color in counts:
    lookup[color] = min(range(len(palette)), key=lambda index: sum((a - b) ** 2 for a, b in zip(color, palette[index])))

packed = bytearray()
for row in rows:
    packed.append(0)
    indices = [lookup[pixel] for pixel in row] + [0]
    for index in range(0, width, 2):
        packed.append(indices[index] << 4 | indices[index + 1])

with open(sys.argv[2], "wb") as out:
    out.write(b"\x89PNG\r\n\x1a\n")
    out.write(chunk(b"IHDR", struct.pack(">IIBBBBB", width, height, 4, 3, 0, 0, 0)))
    out.write(chunk(b"PLTE", b"".join(bytes(color) for color in palette)))
    out.write(chunk(b"IDAT", zlib.compress(bytes(packed), 9)))
    out.write(chunk(b"IEND", b""))
print("png palette: %d x %d, %d colours in, %d kept" % (width, height, len(counts), len(palette)))
