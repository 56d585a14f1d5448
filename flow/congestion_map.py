"""Congestion map of the global routes"""

import struct
import sys
import zlib

import numpy

GCELL_SCALE = 3


def read_grid(path):
    """Read the die, the layers and the blocks that the route stage describes."""
    layers = {}
    blocks = []
    for line in open(path):
        fields = line.split()
        if fields[0] == "dbu":
            dbu = int(fields[1])
        elif fields[0] == "die":
            die = [int(value) for value in fields[1:]]
        elif fields[0] == "layer":
            layers[fields[1]] = (fields[2], float(fields[3]), float(fields[4]))
        elif fields[0] == "block":
            blocks.append([int(value) for value in fields[1:]])
    return dbu, die, layers, blocks


def read_segments(path):
    """Yield the wires of the global routes as (x1, y1, x2, y2, layer), vias left out."""
    for line in open(path):
        fields = line.split()
        if len(fields) != 6 or fields[2] != fields[5]:
            continue
        yield int(fields[0]), int(fields[1]), int(fields[3]), int(fields[4]), fields[2]


def gcell_size(path):
    """Find the gcell pitch as the shortest step between wire ends."""
    steps = set()
    for x1, y1, x2, y2, _ in read_segments(path):
        step = abs(x2 - x1) + abs(y2 - y1)
        if step:
            steps.add(step)
        if len(steps) > 1000:
            break
    return min(steps)


def colour(ratio):
    """Blue through green and yellow to red at the adjusted capacity, white beyond it."""
    stops = [(0.0, (20, 20, 90)), (0.5, (30, 160, 60)), (0.8, (230, 210, 40)),
             (1.0, (220, 40, 30)), (1.5, (255, 255, 255))]
    for (low, low_rgb), (high, high_rgb) in zip(stops, stops[1:]):
        if ratio <= high:
            share = max(0.0, (ratio - low) / (high - low))
            return tuple(int(a + share * (b - a)) for a, b in zip(low_rgb, high_rgb))
    return stops[-1][1]


def write_png(path, pixels, text):
    """Write an RGB array as a PNG with a text chunk that names its generator."""
    height, width, _ = pixels.shape

    def chunk(kind, data):
        return struct.pack(">I", len(data)) + kind + data + struct.pack(">I", zlib.crc32(kind + data))

    rows = b"".join(b"\0" + pixels[row].tobytes() for row in range(height - 1, -1, -1))
    with open(path, "wb") as output:
        output.write(b"\x89PNG\r\n\x1a\n")
        output.write(chunk(b"IHDR", struct.pack(">IIBBBBB", width, height, 8, 2, 0, 0, 0)))
        output.write(chunk(b"tEXt", b"Software\0" + text.encode()))
        output.write(chunk(b"IDAT", zlib.compress(rows, 9)))
        output.write(chunk(b"IEND", b""))


def main():
    segments_path, grid_path, picture_path = sys.argv[1:4]
    dbu, die, layers, blocks = read_grid(grid_path)
    step = gcell_size(segments_path)
    columns = (die[2] - die[0] + step - 1) // step
    rows = (die[3] - die[1] + step - 1) // step
    print(f"congestion: gcells of {step / dbu:.2f} um, {columns} by {rows}")

    # Sum the wires crossing each gcell, by direction
    usage = {"HORIZONTAL": numpy.zeros((rows, columns)), "VERTICAL": numpy.zeros((rows, columns))}
    capacity = {"HORIZONTAL": 0.0, "VERTICAL": 0.0}
    for name, (direction, pitch, adjustment) in layers.items():
        capacity[direction] += int(step / dbu / pitch) * (1.0 - adjustment)
    for x1, y1, x2, y2, layer in read_segments(segments_path):
        if layer not in layers:
            continue
        column1, column2 = sorted(((x1 - die[0]) // step, (x2 - die[0]) // step))
        row1, row2 = sorted(((y1 - die[1]) // step, (y2 - die[1]) // step))
        usage[layers[layer][0]][row1:row2 + 1, column1:column2 + 1] += 1

    # Colour each gcell by the fuller direction against its adjusted capacity, blocks in grey
    ratio = numpy.maximum(usage["HORIZONTAL"] / capacity["HORIZONTAL"],
                          usage["VERTICAL"] / capacity["VERTICAL"])
    pixels = numpy.zeros((rows, columns, 3), dtype=numpy.uint8)
    for row in range(rows):
        for column in range(columns):
            pixels[row, column] = colour(ratio[row, column])
    for x1, y1, x2, y2 in blocks:
        pixels[(y1 - die[1]) // step:(y2 - die[1]) // step + 1,
               (x1 - die[0]) // step:(x2 - die[0]) // step + 1] = (110, 110, 110)
    pixels = pixels.repeat(GCELL_SCALE, axis=0).repeat(GCELL_SCALE, axis=1)
    full = int((ratio > 1.0).sum())
    print(f"congestion: {full} gcells over the adjusted capacity, highest {ratio.max():.2f}")
    write_png(picture_path, pixels, f"flow/congestion_map.py of Moorcroft-DFE, from {segments_path}")
    print(f"congestion: wrote {picture_path}")


if __name__ == "__main__":
    main()
