import argparse
import re
import sys


def number(value):
    return f"{value:.3f}".rstrip("0").rstrip(".")


def outside_notch(box, notch_x, notch_y):
    # The notch runs to the top-right corner, so what is left of a box is at most a strip below
    # the notch and a strip west of it.
    x0, y0, x1, y1 = box
    if x1 <= notch_x or y1 <= notch_y:
        return [box]
    pieces = []
    if y0 < notch_y:
        pieces.append((x0, y0, x1, notch_y))
    if x0 < notch_x:
        pieces.append((x0, max(y0, notch_y), notch_x, y1))
    return pieces


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("lef")
    parser.add_argument("notch_x", type=float)
    parser.add_argument("notch_y", type=float)
    parser.add_argument("output")
    args = parser.parse_args()

    with open(args.lef) as file:
        lines = file.read().splitlines()

    # OUTLINE
    size = next((re.match(r"\s*SIZE\s+(\S+)\s+BY\s+(\S+)\s*;", line) for line in lines
                 if re.match(r"\s*SIZE\s", line)), None)
    if size is None:
        sys.exit(f"{args.lef} has no SIZE")
    width, height = float(size.group(1)), float(size.group(2))
    if not (0 < args.notch_x < width and 0 < args.notch_y < height):
        sys.exit(f"notch corner ({args.notch_x}, {args.notch_y}) lies outside the {width} x {height} um outline")
    outline = [(0, 0), (width, 0), (width, args.notch_y), (args.notch_x, args.notch_y), (args.notch_x, height), (0, height)]

    # OBSTRUCTIONS
    starts = [index for index, line in enumerate(lines) if line.strip() == "OBS"]
    if len(starts) != 1:
        sys.exit(f"{args.lef} has {len(starts)} OBS sections, expected one")
    start = starts[0]
    end = next(index for index in range(start, len(lines)) if lines[index].strip() == "END")
    body = [lines[start],
            "    LAYER OVERLAP ;",
            "     POLYGON  " + " ".join(f"{number(x)} {number(y)}" for x, y in outline) + " ;"]
    for line in lines[start + 1:end]:
        rect = re.match(r"(\s*)RECT\s+(\S+)\s+(\S+)\s+(\S+)\s+(\S+)\s*;\s*$", line)
        if rect is None:
            if re.match(r"\s*(POLYGON|VIA|PATH)\b", line):
                sys.exit(f"cannot cut the notch from: {line.strip()}")
            body.append(line)
            continue
        box = tuple(float(value) for value in rect.groups()[1:])
        for piece in outside_notch(box, args.notch_x, args.notch_y):
            body.append(f"{rect.group(1)}RECT  " + " ".join(number(value) for value in piece) + " ;")
    lines[start:end] = body

    with open(args.output, "w") as file:
        file.write("\n".join(lines) + "\n")


if __name__ == "__main__":
    main()
