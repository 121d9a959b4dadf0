import os
import re
import sys

import odb

TOLERANCE = 0.0005  # half a database unit, in um

failures = []


def fail(message):
    failures.append(message)
    print(f"FAIL {message}")


def finish():
    if failures:
        print(f"LEF notch check: {len(failures)} failures")
        sys.exit(1)
    print("LEF notch check: pass")
    sys.exit(0)


def tokens(text):
    text = re.sub(r"#[^\n]*", "", text)
    return re.sub(r";", " ; ", text).split()


def statement(words, position):
    end = words.index(";", position)
    return words[position:end], end + 1


def shape(words):
    # RECT or POLYGON with an optional MASK, as a list of (x, y) corners
    values = words[1:]
    if values[:1] == ["MASK"]:
        values = values[2:]
    numbers = [float(value) for value in values]
    if words[0] == "RECT":
        if len(numbers) != 4:
            raise ValueError(f"RECT with {len(numbers)} values")
        x0, y0, x1, y1 = numbers
        return [(x0, y0), (x1, y0), (x1, y1), (x0, y1)]
    if len(numbers) < 6 or len(numbers) % 2:
        raise ValueError(f"POLYGON with {len(numbers)} values")
    return list(zip(numbers[0::2], numbers[1::2]))


def geometry(words, position, owner, shapes):
    # LAYER, RECT and POLYGON statements up to a bare END
    layer = None
    while words[position] != "END":
        words_of, position = statement(words, position)
        keyword = words_of[0]
        if keyword == "LAYER":
            layer = words_of[1]
        elif keyword in ("RECT", "POLYGON"):
            if layer is None:
                raise ValueError(f"{owner} has a {keyword} before any LAYER")
            shapes.append((owner, layer, shape(words_of)))
        elif keyword in ("VIA", "PATH", "ITERATE"):
            raise ValueError(f"{owner} uses {keyword}, which this check does not read")
    return position + 1


def parse(text):
    words = tokens(text)
    macros = {}
    position = 0
    while position < len(words):
        word = words[position]
        if word == "MACRO":
            name = words[position + 1]
            macro = {"size": None, "origin": (0.0, 0.0), "obs": None, "pins": []}
            position += 2
            while not (words[position] == "END" and words[position + 1] == name):
                word = words[position]
                if word == "PIN":
                    pin = words[position + 1]
                    position += 2
                    while not (words[position] == "END" and words[position + 1] == pin):
                        if words[position] == "PORT":
                            position = geometry(words, position + 1, f"pin {pin}", macro["pins"])
                        else:
                            _, position = statement(words, position)
                    position += 2
                elif word == "OBS":
                    macro["obs"] = []
                    position = geometry(words, position + 1, "OBS", macro["obs"])
                else:
                    words_of, position = statement(words, position)
                    if word == "SIZE":
                        macro["size"] = (float(words_of[1]), float(words_of[3]))
                    elif word == "ORIGIN":
                        macro["origin"] = (float(words_of[1]), float(words_of[2]))
            macros[name] = macro
            position += 2
        elif word == "END":
            position += 2
        else:
            _, position = statement(words, position)
    return macros


def clipped_area(corners, box):
    # Sutherland-Hodgman clip against the box, then the shoelace area; exact for the box's
    # overlap with any simple polygon.
    x0, y0, x1, y1 = box
    edges = [(lambda p: p[0] >= x0, lambda p, q: (x0, p[1] + (q[1] - p[1]) * (x0 - p[0]) / (q[0] - p[0]))),
             (lambda p: p[0] <= x1, lambda p, q: (x1, p[1] + (q[1] - p[1]) * (x1 - p[0]) / (q[0] - p[0]))),
             (lambda p: p[1] >= y0, lambda p, q: (p[0] + (q[0] - p[0]) * (y0 - p[1]) / (q[1] - p[1]), y0)),
             (lambda p: p[1] <= y1, lambda p, q: (p[0] + (q[0] - p[0]) * (y1 - p[1]) / (q[1] - p[1]), y1))]
    points = list(corners)
    for inside, cross in edges:
        kept = []
        for index, current in enumerate(points):
            previous = points[index - 1]
            if inside(current):
                if not inside(previous):
                    kept.append(cross(previous, current))
                kept.append(current)
            elif inside(previous):
                kept.append(cross(previous, current))
        points = kept
        if not points:
            return 0.0
    return polygon_area(points)


def polygon_area(corners):
    return abs(sum(x0 * y1 - x1 * y0 for (x0, y0), (x1, y1) in zip(corners, corners[1:] + corners[:1]))) / 2


def main(db_path, lef_path, macro_name="sse_top"):
    # NOTCH AND OUTLINE FROM THE DATABASE
    if not os.path.isfile(db_path):
        fail(f"no database {db_path}")
        finish()
    db = odb.dbDatabase.create()
    if odb.read_db(db, db_path) is None or db.getChip() is None:
        fail(f"cannot read {db_path}")
        finish()
    block = db.getChip().getBlock()
    dbu = block.getDbUnitsPerMicron()
    die = block.getDieArea()
    width, height = die.xMax() / dbu, die.yMax() / dbu
    property = odb.dbStringProperty.find(block, "sse_notch")
    if property is None:
        fail(f"{db_path} carries no notch")
        finish()
    _, _, notch_x, notch_y = (float(value) for value in property.getValue().split())
    notch = (notch_x + TOLERANCE, notch_y + TOLERANCE, width + 1.0, height + 1.0)
    print(f"die {width:.2f} x {height:.2f} um, notch from ({notch_x:.2f}, {notch_y:.2f})")

    # ABSTRACT
    try:
        with open(lef_path) as file:
            macros = parse(file.read())
    except (OSError, ValueError) as error:
        fail(f"cannot read {lef_path}: {error}")
        finish()
    except IndexError:
        fail(f"{lef_path} ends inside a section")
        finish()
    macro = macros.get(macro_name)
    if macro is None:
        fail(f"{lef_path} has no MACRO {macro_name}")
        finish()
    if macro["obs"] is None:
        fail(f"MACRO {macro_name} has no OBS section")
        finish()
    if macro["size"] is None or abs(macro["size"][0] - width) > TOLERANCE or abs(macro["size"][1] - height) > TOLERANCE:
        fail(f"SIZE {macro['size']} is not the die's {width:.2f} x {height:.2f} um")
    if macro["origin"] != (0.0, 0.0):
        fail(f"ORIGIN {macro['origin']} is not 0 0")
    print(f"{len(macro['pins'])} pin shapes, {len(macro['obs'])} obstruction shapes")

    # SHAPES ON THE NOTCH
    for owner, layer, corners in macro["pins"] + macro["obs"]:
        area = clipped_area(corners, notch)
        if area > 0:
            xs, ys = [x for x, _ in corners], [y for _, y in corners]
            fail(f"{owner} on {layer} ({min(xs):.2f} {min(ys):.2f} {max(xs):.2f} {max(ys):.2f}) "
                 f"covers {area:.1f} um2 of the notch")

    # OUTLINE ON THE OVERLAP LAYER
    l_area = width * height - (width - notch_x) * (height - notch_y)
    outline = [corners for _, layer, corners in macro["obs"] if layer == "OVERLAP"]
    outline_area = sum(polygon_area(corners) for corners in outline)
    if not outline:
        fail("OBS gives no outline on the OVERLAP layer")
    elif abs(outline_area - l_area) > 1.0:
        fail(f"the OVERLAP outline covers {outline_area:.0f} um2, the L {l_area:.0f} um2")

    finish()


if __name__ == "__main__":
    if len(sys.argv) != 3:
        print("usage: lef_notch.py DATABASE LEF")
        print("LEF notch check: 1 failures")
        sys.exit(1)
    main(sys.argv[1], sys.argv[2])
