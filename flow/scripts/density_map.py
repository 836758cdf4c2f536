import collections
import csv
import re
import struct
import sys
import zlib

import numpy

TILE = 20.0
PIXELS = 6
DENSITY_TOP = 1.0
PINS_TOP = 0.5
VIOLATIONS_TOP = 30
PIN_BINS = [0.0, 0.20, 0.30, 0.35, 0.40, 0.45, 10.0]
DENSITY_BINS = [0.0, 0.40, 0.50, 0.60, 0.70, 0.80, 10.0]
REPAIR_NAME = re.compile(r"(place|wire|hold|rebuffer|max_cap|load_slew|split|input|output)\d+$")

# Digits for the colour bars, three by five
GLYPHS = {
    "0": "111101101101111", "1": "010110010010111", "2": "111001111100111",
    "3": "111001111001111", "4": "101101111001001", "5": "111100111001111",
    "6": "111100111101111", "7": "111001001001001", "8": "111101111101111",
    "9": "111101111001111", ".": "000000000000010",
}


def read_table(path):
    with open(path) as stream:
        return list(csv.DictReader(stream, delimiter="\t"))


def kind_of(cell):
    master = cell["master"]
    if "__fill_" in master or "__decap" in master:
        return "fill"
    if "tapvpwrvgnd" in master:
        return "tap"
    if "__diode" in master:
        return "diode"
    if REPAIR_NAME.match(cell["name"]):
        return "repair"
    return "logic"


def read_violations(path):
    pattern = re.compile(r"violation type: (.*?)\n\s*srcs: .*?\n\s*bbox = \(([\d.]+), ([\d.]+)\) - "
                         r"\(([\d.]+), ([\d.]+)\) on Layer (\S+)")
    with open(path) as stream:
        text = stream.read()
    found = []
    for match in pattern.finditer(text):
        x = (float(match.group(2)) + float(match.group(4))) / 2
        y = (float(match.group(3)) + float(match.group(5))) / 2
        found.append((match.group(1), match.group(6), x, y))
    listed = text.count("violation type:")
    if len(found) != listed:
        sys.exit(f"{path}: {listed} violations listed, {len(found)} parsed")
    return found


def add_box(grid, x1, y1, x2, y2, weight=1.0):
    for i in range(int(x1 // TILE), int(x2 // TILE) + 1):
        for j in range(int(y1 // TILE), int(y2 // TILE) + 1):
            overlap_x = min(x2, (i + 1) * TILE) - max(x1, i * TILE)
            overlap_y = min(y2, (j + 1) * TILE) - max(y1, j * TILE)
            if overlap_x > 0 and overlap_y > 0 and i < grid.shape[0] and j < grid.shape[1]:
                grid[i, j] += overlap_x * overlap_y * weight


# PNG
def write_png(path, image):
    height, width, _ = image.shape
    raw = b"".join(b"\x00" + image[row].tobytes() for row in range(height))

    def chunk(kind, data):
        body = kind + data
        return struct.pack(">I", len(data)) + body + struct.pack(">I", zlib.crc32(body) & 0xFFFFFFFF)

    header = struct.pack(">IIBBBBB", width, height, 8, 2, 0, 0, 0)
    with open(path, "wb") as stream:
        stream.write(b"\x89PNG\r\n\x1a\n" + chunk(b"IHDR", header) + chunk(b"IDAT", zlib.compress(raw, 9))
                     + chunk(b"IEND", b""))


def colour(values):
    anchors = numpy.array([[68, 1, 84], [59, 82, 139], [33, 145, 140], [94, 201, 98], [253, 231, 37]], float)
    position = numpy.clip(values, 0.0, 1.0) * (len(anchors) - 1)
    low = numpy.floor(position).astype(int).clip(0, len(anchors) - 2)
    fraction = (position - low)[..., None]
    return (anchors[low] * (1 - fraction) + anchors[low + 1] * fraction).astype(numpy.uint8)


def draw_text(image, text, x, y, scale=2):
    for character in text:
        glyph = GLYPHS.get(character)
        if glyph:
            for index, bit in enumerate(glyph):
                if bit == "1":
                    row, column = divmod(index, 3)
                    image[y + row * scale:y + (row + 1) * scale, x + column * scale:x + (column + 1) * scale] = 0
        x += 4 * scale


def panel(values, top, placeable, macros, label_top):
    columns, rows = values.shape
    tiles = colour(values.T[::-1] / top)
    tiles[~placeable.T[::-1]] = 255
    image = numpy.repeat(numpy.repeat(tiles, PIXELS, axis=0), PIXELS, axis=1)
    height = rows * PIXELS
    for x1, y1, x2, y2 in macros:
        left, right = int(x1 / TILE * PIXELS), int(x2 / TILE * PIXELS)
        bottom, upper = height - int(y1 / TILE * PIXELS), height - int(y2 / TILE * PIXELS)
        image[upper:bottom, left:right] = (215, 215, 215)
        image[upper:bottom, [left, right - 1]] = 90
        image[[upper, bottom - 1], left:right] = 90
    bar = numpy.full((30, image.shape[1], 3), 255, numpy.uint8)
    ramp = colour(numpy.linspace(0, 1, 300))
    bar[4:14, 40:340] = ramp[None, :, :]
    draw_text(bar, "0", 20, 4)
    draw_text(bar, label_top, 350, 4)
    return numpy.concatenate([image, bar, numpy.full((12, image.shape[1], 3), 255, numpy.uint8)])


def main():
    if len(sys.argv) not in (4, 5):
        sys.exit("usage: density_map.py CELLS BOXES PNG [VIOLATIONS]")
    cells = read_table(sys.argv[1])
    boxes = read_table(sys.argv[2])
    violations = read_violations(sys.argv[4]) if len(sys.argv) == 5 else None
    if not cells or not boxes:
        sys.exit("density map: no cells or no rows read")

    right = max(float(box["x2"]) for box in boxes)
    top = max(float(box["y2"]) for box in boxes)
    shape = (int(right // TILE) + 1, int(top // TILE) + 1)
    row_area = numpy.zeros(shape)
    cell_area = numpy.zeros(shape)
    pins = numpy.zeros(shape)
    repair = numpy.zeros(shape)
    diodes = numpy.zeros(shape)
    count = numpy.zeros(shape)
    masters = collections.defaultdict(collections.Counter)
    macros = []
    for box in boxes:
        corners = [float(box[key]) for key in ("x1", "y1", "x2", "y2")]
        if box["kind"] == "row":
            add_box(row_area, *corners)
        else:
            macros.append((box["name"], *corners))

    # TILES
    for cell in cells:
        kind = kind_of(cell)
        if kind == "fill":
            continue
        x1, y1, x2, y2 = (float(cell[key]) for key in ("x1", "y1", "x2", "y2"))
        i, j = int((x1 + x2) / 2 // TILE), int((y1 + y2) / 2 // TILE)
        pins[i, j] += int(cell["signal_pins"])
        if kind == "tap":
            continue
        add_box(cell_area, x1, y1, x2, y2)
        count[i, j] += 1
        repair[i, j] += kind == "repair"
        diodes[i, j] += kind == "diode"
        masters[(i, j)][cell["master"].replace("sky130_fd_sc_hd__", "")] += 1
    placeable = row_area > 0.5 * TILE * TILE
    density = numpy.where(placeable, cell_area / numpy.maximum(row_area, 1.0), 0.0)
    pin_density = numpy.where(placeable, pins / numpy.maximum(row_area, 1.0), 0.0)
    flagged = numpy.zeros(shape)
    if violations is not None:
        for _, _, x, y in violations:
            flagged[min(int(x // TILE), shape[0] - 1), min(int(y // TILE), shape[1] - 1)] += 1

    # HUB COLUMNS
    named = {name.split(".")[-1]: corners for name, *corners in macros}
    hub_west = (named["u_bank1"][2], named["u_copy_a"][0])
    hub_east = (named["u_copy_a"][2], named["u_lane0"][0])
    centres = (numpy.arange(shape[0]) + 0.5) * TILE
    print(f"tiles of {TILE:.0f} um with rows on half their area or more: {int(placeable.sum())}")
    print("region          tiles  density mean/p95/max  pins per um2 mean/p95/max  tiles over 0.30/0.35/0.40 pins  "
          "over 0.70 density")
    for name, (left, right) in (("hub west", hub_west), ("hub east", hub_east)):
        columns = (centres > left) & (centres < right)
        inside = placeable & columns[:, None]
        d, p = density[inside], pin_density[inside]
        print(f"{name:<14} {inside.sum():6d}  {d.mean():.2f} / {numpy.percentile(d, 95):.2f} / {d.max():.2f}"
              f"          {p.mean():.3f} / {numpy.percentile(p, 95):.3f} / {p.max():.3f}"
              f"            {(p >= 0.30).sum():4d} / {(p >= 0.35).sum():3d} / {(p >= 0.40).sum():3d}"
              f"                {(d >= 0.70).sum():4d}")
    every = placeable
    print(f"{'whole core':<14} {every.sum():6d}  {density[every].mean():.2f} / "
          f"{numpy.percentile(density[every], 95):.2f} / {density[every].max():.2f}"
          f"          {pin_density[every].mean():.3f} / {numpy.percentile(pin_density[every], 95):.3f} / "
          f"{pin_density[every].max():.3f}            {(pin_density[every] >= 0.30).sum():4d} / "
          f"{(pin_density[every] >= 0.35).sum():3d} / {(pin_density[every] >= 0.40).sum():3d}"
          f"                {(density[every] >= 0.70).sum():4d}")

    # VIOLATIONS AGAINST DENSITY
    if violations is not None:
        layers = collections.Counter((kind, layer) for kind, layer, _, _ in violations)
        print(f"\nviolations: {len(violations)} ({', '.join(f'{k} {l} {n}' for (k, l), n in layers.most_common())})")
        print(f"in tiles with rows: {int(flagged[placeable].sum())}")
        for title, values, bins in (("pins per um2", pin_density, PIN_BINS), ("cell density", density, DENSITY_BINS)):
            print(f"\n{title:<14} tiles  violations  per tile")
            for low, high in zip(bins, bins[1:]):
                chosen = placeable & (values >= low) & (values < high)
                total = flagged[chosen].sum()
                print(f"{low:.2f} to {high:.2f}  {chosen.sum():5d}  {int(total):10d}  {total / max(chosen.sum(), 1):8.2f}")
        print(f"\ncorrelation with violations per tile: cell density {numpy.corrcoef(density[placeable], flagged[placeable])[0, 1]:.2f},"
              f" pins per um2 {numpy.corrcoef(pin_density[placeable], flagged[placeable])[0, 1]:.2f}")

        hot = placeable & (flagged >= 10)
        clean = placeable & (flagged == 0) & (density >= 0.5)
        print("\ntiles                  count  cells  repair buffers  diodes  repair share of cells")
        for name, chosen in (("10 violations or more", hot), ("none, density 0.5 or more", clean), ("all", placeable)):
            print(f"{name:<24} {chosen.sum():5d}  {count[chosen].mean():5.1f}  {repair[chosen].mean():14.1f}"
                  f"  {diodes[chosen].mean():6.2f}  {repair[chosen].sum() / max(count[chosen].sum(), 1):21.2f}")
        hot_masters, clean_masters = collections.Counter(), collections.Counter()
        for (i, j), counter in masters.items():
            if hot[i, j]:
                hot_masters.update(counter)
            elif clean[i, j]:
                clean_masters.update(counter)
        hot_total, clean_total = sum(hot_masters.values()), sum(clean_masters.values())
        print("\nmaster           share in tiles of 10 violations or more   share in clean tiles of density 0.5 or more")
        for master, number in hot_masters.most_common(14):
            print(f"{master:<16} {100.0 * number / hot_total:6.1f}%  {100.0 * clean_masters[master] / clean_total:6.1f}%")
        print("\nworst tiles (x, y, violations, density, pins per um2)")
        order = numpy.dstack(numpy.unravel_index(numpy.argsort(-flagged, axis=None), shape))[0][:10]
        for i, j in order:
            print(f"{i * TILE:6.0f} {j * TILE:6.0f} {int(flagged[i, j]):5d} {density[i, j]:.2f} {pin_density[i, j]:.3f}")

    # PICTURE
    boxes_only = [corners for _, *corners in macros]
    panels = [panel(density, DENSITY_TOP, placeable, boxes_only, f"{DENSITY_TOP:.1f}"),
              panel(pin_density, PINS_TOP, placeable, boxes_only, f"{PINS_TOP:.1f}")]
    if violations is not None:
        panels.append(panel(flagged, VIOLATIONS_TOP, placeable, boxes_only, f"{VIOLATIONS_TOP}"))
    write_png(sys.argv[3], numpy.concatenate(panels))
    print(f"\nmap written to {sys.argv[3]}")


if __name__ == "__main__":
    main()
