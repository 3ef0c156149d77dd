#!/usr/bin/env python3
# ------------------------------------------------------------------
# check_bank_pads.py: top M4 width markers on bank pins
# ------------------------------------------------------------------

import argparse
import re
import sys

TOLERANCE    = 0.001
SHOWN_FAULTS = 20

NUMBER    = r"-?\d+(?:\.\d+)?(?:[eE][-+]?\d+)?"
MARKER    = re.compile(rf"^(\S+)\s+({NUMBER})\s+({NUMBER})\s+({NUMBER})\s+({NUMBER})\s*$")
PLACEMENT = re.compile(r"\+\s*(?:FIXED|PLACED|FIRM)\s*\(\s*(-?\d+)\s+(-?\d+)\s*\)\s*(\w+)")
POINT     = re.compile(r"\(\s*(-?\d+)\s+(-?\d+)\s*\)")

# DEF orientations, cell point to placed point
ORIENTATIONS = {
    "N":  lambda x, y, w, h: (x, y),
    "S":  lambda x, y, w, h: (w - x, h - y),
    "FN": lambda x, y, w, h: (w - x, y),
    "FS": lambda x, y, w, h: (x, h - y),
    "W":  lambda x, y, w, h: (h - y, x),
    "E":  lambda x, y, w, h: (y, w - x),
    "FW": lambda x, y, w, h: (y, x),
    "FE": lambda x, y, w, h: (h - y, w - x),
}


def place(box, size, origin, orient):
    x1, y1 = ORIENTATIONS[orient](box[0], box[1], *size)
    x2, y2 = ORIENTATIONS[orient](box[2], box[3], *size)
    return (origin[0] + min(x1, x2), origin[1] + min(y1, y2),
            origin[0] + max(x1, x2), origin[1] + max(y1, y2))


def inside(inner, outer):
    return (inner[0] >= outer[0] - TOLERANCE and inner[1] >= outer[1] - TOLERANCE
            and inner[2] <= outer[2] + TOLERANCE and inner[3] <= outer[3] + TOLERANCE)


def read_components(path, master):
    units = None
    die_points = []
    placements = []
    statement = ""
    in_components = False
    with open(path) as lines:
        for line in lines:
            words = line.split()
            if not words:
                continue

            # Header
            if not in_components:
                if words[:3] == ["UNITS", "DISTANCE", "MICRONS"]:
                    units = float(words[3])
                elif words[0] == "DIEAREA":
                    die_points = [(int(x), int(y)) for x, y in POINT.findall(line)]
                elif words[0] == "COMPONENTS":
                    in_components = True
                continue

            # Components
            if words[:2] == ["END", "COMPONENTS"]:
                break
            statement += line
            if not line.rstrip().endswith(";"):
                continue
            tokens = statement.split()
            statement = ""
            if len(tokens) < 3 or tokens[0] != "-" or tokens[2] != master:
                continue
            match = PLACEMENT.search(" ".join(tokens))
            if match:
                placements.append((tokens[1], (int(match.group(1)), int(match.group(2))), match.group(3)))
            else:
                placements.append((tokens[1], None, None))

    if not in_components:
        raise ValueError(f"{path} has no COMPONENTS section")
    if units is None:
        raise ValueError(f"{path} gives no UNITS DISTANCE MICRONS")
    die = None
    if die_points:
        xs = [x / units for x, _ in die_points]
        ys = [y / units for _, y in die_points]
        die = (min(xs), min(ys), max(xs), max(ys))
    located = [(name, None if point is None else (point[0] / units, point[1] / units), orient)
               for name, point, orient in placements]
    return die, located


def read_placements(path, master, faults, need_die=False):
    try:
        die, placements = read_components(path, master)
    except OSError as error:
        faults.append(f"cannot read {path} ({error.strerror})")
        return [], None
    except ValueError as error:
        faults.append(str(error))
        return [], None

    placed = []
    for name, origin, orient in placements:
        if origin is None:
            faults.append(f"{path} places no {master} {name}")
        elif orient not in ORIENTATIONS:
            faults.append(f"{path} places {name} in orientation {orient}, not a DEF orientation")
        else:
            placed.append((name, origin, orient))
    if not placed:
        faults.append(f"{path} holds no placed {master}")
    if need_die and die is None:
        faults.append(f"{path} gives no DIEAREA")
    return placed, die


def read_macro(path, macro):
    size = None
    origin = (0.0, 0.0)
    rects = []
    pins = set()
    in_macro = False
    pin = None
    layer = None
    with open(path) as lines:
        for line in lines:
            words = line.replace(";", " ; ").split()
            if not words:
                continue
            keyword = words[0]

            # Macro header
            if not in_macro:
                in_macro = keyword == "MACRO" and len(words) > 1 and words[1] == macro
                continue
            if keyword == "END" and len(words) > 1 and words[1] == macro:
                break
            if pin is None:
                if keyword == "SIZE":
                    size = (float(words[1]), float(words[3]))
                elif keyword == "ORIGIN":
                    origin = (float(words[1]), float(words[2]))
                elif keyword == "PIN":
                    pin = words[1]
                    layer = None
                continue

            # Pin ports
            if keyword == "END" and len(words) > 1 and words[1] == pin:
                pin = None
            elif keyword == "LAYER":
                layer = words[1]
            elif keyword == "RECT" and layer == "M4":
                values = [float(word) for word in words[1:] if re.fullmatch(NUMBER, word)]
                if words[1] == "MASK":
                    values = values[1:]
                x1, y1, x2, y2 = values[:4]
                rects.append((min(x1, x2) + origin[0], min(y1, y2) + origin[1],
                              max(x1, x2) + origin[0], max(y1, y2) + origin[1]))
                pins.add(pin)

    if not in_macro:
        raise ValueError(f"no MACRO {macro}")
    if size is None:
        raise ValueError(f"no SIZE for {macro}")
    return size, rects, len(pins)


def main():
    parser = argparse.ArgumentParser(description="M4 width markers of the top lie on bank M4 pins")
    parser.add_argument("--markers",      default="build/signoff/mvu/drc/violations.txt")
    parser.add_argument("--top-def",      default="build/mvu/final.def")
    parser.add_argument("--slice-def",    default="build/mvu_slice/final.def")
    parser.add_argument("--bank-lef",     default="build/platform/lef/fakeram_256x64.lef")
    parser.add_argument("--rule",         default="M4.W.3")
    parser.add_argument("--slice-master", default="mvu_slice")
    parser.add_argument("--bank-master",  default="fakeram_256x64")
    arguments = parser.parse_args()
    faults = []

    # ------------------------------------------------------------------
    # Bank pins
    # ------------------------------------------------------------------

    bank_size, bank_rects, pin_count = None, [], 0
    try:
        bank_size, bank_rects, pin_count = read_macro(arguments.bank_lef, arguments.bank_master)
    except OSError as error:
        faults.append(f"cannot read {arguments.bank_lef} ({error.strerror})")
    except ValueError as error:
        faults.append(f"{arguments.bank_lef}: {error}")
    except IndexError:
        faults.append(f"{arguments.bank_lef}: a SIZE, ORIGIN, PIN, LAYER or RECT line is cut short")
    if bank_size is not None and not bank_rects:
        faults.append(f"{arguments.bank_lef} gives no M4 pin shape for {arguments.bank_master}")

    # ------------------------------------------------------------------
    # Placements
    # ------------------------------------------------------------------

    slices, _ = read_placements(arguments.top_def, arguments.slice_master, faults)
    banks, slice_die = read_placements(arguments.slice_def, arguments.bank_master, faults, need_die=True)

    # ------------------------------------------------------------------
    # Bank pins in top coordinates
    # ------------------------------------------------------------------

    bank_shapes = []
    if bank_size is not None and slice_die is not None:
        slice_size = (slice_die[2] - slice_die[0], slice_die[3] - slice_die[1])
        for _, slice_origin, slice_orient in slices:
            for _, bank_origin, bank_orient in banks:
                boxes = [(0.0, 0.0) + bank_size] + bank_rects
                placed = []
                for box in boxes:
                    x1, y1, x2, y2 = place(box, bank_size, bank_origin, bank_orient)
                    local = (x1 - slice_die[0], y1 - slice_die[1], x2 - slice_die[0], y2 - slice_die[1])
                    placed.append(place(local, slice_size, slice_origin, slice_orient))
                bank_shapes.append((placed[0], placed[1:]))
    if not bank_shapes:
        faults.append(f"no {arguments.bank_master} found in the top, markers not judged")
    print(f"check_bank_pads banks {len(bank_shapes)} {arguments.bank_master} in {len(slices)} "
          f"{arguments.slice_master}, {pin_count} pins with {len(bank_rects)} M4 shapes each")

    # ------------------------------------------------------------------
    # Markers
    # ------------------------------------------------------------------

    markers = []
    other_rules = 0
    try:
        with open(arguments.markers) as lines:
            for number, line in enumerate(lines, 1):
                if not line.strip():
                    continue
                match = MARKER.match(line)
                if not match:
                    faults.append(f"line {number} of {arguments.markers} is not RULE x1 y1 x2 y2: {line.strip()[:60]}")
                elif match.group(1) == arguments.rule:
                    x1, y1, x2, y2 = map(float, match.groups()[1:])
                    markers.append((number, (min(x1, x2), min(y1, y2), max(x1, x2), max(y1, y2))))
                else:
                    other_rules += 1
                    faults.append(f"line {number} of {arguments.markers} is a marker of rule {match.group(1)}, "
                                  f"which this check does not stand in for")
    except OSError as error:
        faults.append(f"cannot read {arguments.markers} ({error.strerror})")
    else:
        if not markers:
            faults.append(f"{arguments.markers} lists no {arguments.rule} marker, nothing to show")

    # A pad that sign-off flags alone is accepted only where a bank M4 pin
    # covers it whole, because that pin is drawn in the memory's own layout.
    on_pins = 0
    for number, box in markers if bank_shapes else []:
        covered = any(inside(box, outline) and any(inside(box, rect) for rect in rects)
                      for outline, rects in bank_shapes)
        if covered:
            on_pins += 1
        else:
            faults.append(f"{arguments.rule} marker {' '.join(f'{value:.3f}' for value in box)} "
                          f"on line {number} lies on no bank M4 pin")

    # ------------------------------------------------------------------
    # Result
    # ------------------------------------------------------------------

    for fault in faults[:SHOWN_FAULTS]:
        print(f"check_bank_pads: FAIL, {fault}")
    if len(faults) > SHOWN_FAULTS:
        print(f"check_bank_pads: FAIL, {len(faults) - SHOWN_FAULTS} more not shown")
    counts = (f"{len(markers)} {arguments.rule} markers, {on_pins} on bank M4 pins, "
              f"{other_rules} of other rules, {len(bank_shapes)} banks")
    if faults:
        print(f"check_bank_pads: FAIL, {counts}")
        sys.exit(1)
    print(f"check_bank_pads: PASS, {counts}")


if __name__ == "__main__":
    main()
