#!/usr/bin/env python3
# ------------------------------------------------------------------
# check_bank_pads.py: top M4 width markers on bank pins
# ------------------------------------------------------------------

import argparse
import collections
import json
import re
import sys

TOLERANCE    = 0.001
SHOWN_FAULTS = 20
SHOWN_RULES  = 5
STOCK_FIGURE = "drc_stock_markers"

NUMBER    = r"-?\d+(?:\.\d+)?(?:[eE][-+]?\d+)?"
MARKER    = re.compile(rf"^(\S+)\s+({NUMBER})\s+({NUMBER})\s+({NUMBER})\s+({NUMBER})\s*$")
PLACEMENT = re.compile(r"\+\s*(?:FIXED|PLACED|FIRM)\s*\(\s*(-?\d+)\s+(-?\d+)\s*\)\s*(\w+)")
POINT     = re.compile(r"\(\s*(-?\d+)\s+(-?\d+)\s*\)")
COUNT     = re.compile(r"^(\d+) of ")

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


def figure_value(figures):
    if not isinstance(figures, dict) or STOCK_FIGURE not in figures:
        return None
    figure = figures[STOCK_FIGURE]

    # A check keeps each figure as {value, recorded, scale}, the report's own
    # figures table as the bare value.
    if isinstance(figure, dict):
        figure = figure.get("value")
    return figure


def read_report(path, faults):
    try:
        with open(path) as text:
            report = json.load(text)
    except OSError as error:
        faults.append(f"cannot read {path} ({error.strerror})")
        return None, None
    except ValueError as error:
        faults.append(f"{path} is not JSON ({error})")
        return None, None

    # DRC check
    checks = report.get("checks") if isinstance(report, dict) else None
    drc = checks.get("drc") if isinstance(checks, dict) else None
    if not isinstance(drc, dict):
        faults.append(f"{path} holds no drc check, so sign-off did not run it")
        return None, None
    items = drc.get("items")
    if drc.get("status") not in ("pass", "fail", "open") or not isinstance(items, list):
        notes = "".join(f": {note}" for note in drc.get("notes") or [])
        faults.append(f"sign-off's drc in {path} judged nothing (status {drc.get('status')}){notes}")
        return None, None
    errors = [item for item in items if isinstance(item, dict) and item.get("status") == "error"]
    for item in errors:
        faults.append(f"sign-off's drc in {path} could not run: {item.get('name')}: {item.get('text')}")
    if errors:
        return None, None

    # Judged rules
    judged = {}
    for item in items:
        name = item.get("name") if isinstance(item, dict) else None
        if isinstance(name, str) and name.startswith("rule/"):
            judged[name[len("rule/"):]] = item

    # Stock rule markers
    stock = figure_value(drc.get("figures"))
    if stock is None:
        stock = figure_value(report.get("figures"))
    if stock is None:
        faults.append(f"{path} gives no {STOCK_FIGURE} figure, neither in checks.drc.figures nor in figures")
    elif isinstance(stock, bool) or not isinstance(stock, (int, float)) or not float(stock).is_integer():
        faults.append(f"{path} gives {STOCK_FIGURE} as {stock!r}, not a whole number")
        stock = None
    else:
        stock = int(stock)
    return judged, stock


def main():
    parser = argparse.ArgumentParser(description="M4 width markers of the top lie on bank M4 pins")
    parser.add_argument("--markers",      default="build/signoff/mvu/drc/violations.txt")
    parser.add_argument("--top-def",      default="build/mvu/final.def")
    parser.add_argument("--slice-def",    default="build/mvu_slice/final.def")
    parser.add_argument("--bank-lef",     default="build/platform/lef/fakeram_256x64.lef")
    parser.add_argument("--report",       default="build/signoff/mvu/report.json")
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
    # Sign-off report
    # ------------------------------------------------------------------

    # Sign-off judges only the rules that stock blocks do not break, each as
    # an item rule/NAME. The markers of the other rules stay in the marker
    # file unjudged, and their total is its drc_stock_markers figure.
    judged, stock = read_report(arguments.report, faults)
    reported_markers = None
    if judged is not None:
        for name, item in sorted(judged.items()):
            if name != arguments.rule and item.get("status") != "pass":
                faults.append(f"sign-off fails rule {name}: {item.get('text')}")
        if arguments.rule in judged:
            text = str(judged[arguments.rule].get("text"))
            match = COUNT.match(text)
            if match:
                reported_markers = int(match.group(1))
            else:
                faults.append(f"{arguments.report} gives no marker count for rule/{arguments.rule}: {text[:60]}")

    # ------------------------------------------------------------------
    # Markers
    # ------------------------------------------------------------------

    markers = []
    judged_markers = 0
    unjudged = collections.Counter()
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
                elif judged is not None and match.group(1) in judged:
                    judged_markers += 1
                    faults.append(f"line {number} of {arguments.markers} is a marker of rule {match.group(1)}, "
                                  f"which sign-off judges and this check does not stand in for")
                else:
                    unjudged[match.group(1)] += 1
    except OSError as error:
        faults.append(f"cannot read {arguments.markers} ({error.strerror})")
    else:
        if not markers:
            faults.append(f"{arguments.markers} lists no {arguments.rule} marker, nothing to show")

        # Marker file against the report
        if judged is not None:
            if arguments.rule not in judged and markers:
                faults.append(f"{arguments.report} has no item rule/{arguments.rule}, "
                              f"but {arguments.markers} lists {len(markers)} of its markers")
            elif reported_markers is not None and reported_markers != len(markers):
                faults.append(f"{arguments.markers} lists {len(markers)} {arguments.rule} markers, "
                              f"{arguments.report} counts {reported_markers}")
        if stock is not None and stock != sum(unjudged.values()):
            faults.append(f"{arguments.markers} lists {sum(unjudged.values())} markers of unjudged rules, "
                          f"{arguments.report} counts {stock} as {STOCK_FIGURE}")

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

    for name, count in unjudged.most_common():
        print(f"check_bank_pads unjudged {name:<20} {count:>8}")
    for fault in faults[:SHOWN_FAULTS]:
        print(f"check_bank_pads: FAIL, {fault}")
    if len(faults) > SHOWN_FAULTS:
        print(f"check_bank_pads: FAIL, {len(faults) - SHOWN_FAULTS} more not shown")
    rules = ", ".join(f"{name} {count}" for name, count in unjudged.most_common(SHOWN_RULES))
    if len(unjudged) > SHOWN_RULES:
        rules += f" and {len(unjudged) - SHOWN_RULES} more"
    counts = (f"{len(markers)} {arguments.rule} markers, {on_pins} on bank M4 pins, "
              f"{judged_markers} of other judged rules, {sum(unjudged.values())} unjudged "
              f"in {len(unjudged)} rules{f' ({rules})' if rules else ''}, {len(bank_shapes)} banks")
    if faults:
        print(f"check_bank_pads: FAIL, {counts}")
        sys.exit(1)
    print(f"check_bank_pads: PASS, {counts}")


if __name__ == "__main__":
    main()
