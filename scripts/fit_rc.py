#!/usr/bin/env python3
# ------------------------------------------------------------------
# fit_rc.py: layer RC fitted to extracted nets
# ------------------------------------------------------------------
"""Fit per-layer wire RC to the table that scripts/fit_rc.tcl writes.

Usage: scripts/fit_rc.py --table NETS.tsv --before build/platform/setrc.tcl
                         --database ROUTED.odb --out flow/layer_rc.tcl
                         [--method share] [--nets first|second]
                         [--estimate placement]
       scripts/fit_rc.py --judge CHECK.tsv --nets first|second
"""

import argparse
import hashlib
import re
import sys
import zlib

import numpy

# The check's own limits: nets over 20 um, total capacitance within 10%
MIN_LENGTH_UM = 20.0
TOLERANCE = 0.10
# A layer is fitted only where it carries this share of the estimated
# length, and a cut layer only with this many vias.
MIN_LAYER_SHARE = 0.01
MIN_VIAS = 1000
# Steps of the search on the share within tolerance, as fractions of each
# layer's capacitance
SEARCH_STEPS = (0.05, 0.02, 0.01, 0.005, 0.002, 0.001)


def fail(message):
    print(f"fit_rc: FAIL, {message}")
    sys.exit(1)


def read_before(path):
    layers = {}
    vias = {}
    try:
        text = open(path).read()
    except OSError:
        fail(f"no file {path}")
    for line in text.splitlines():
        words = line.split()
        if words[:2] == ["set_layer_rc", "-layer"]:
            options = dict(zip(words[1::2], words[2::2]))
            layers[options["-layer"]] = (float(options["-resistance"]), float(options["-capacitance"]))
        elif words[:2] == ["set_layer_rc", "-via"]:
            options = dict(zip(words[1::2], words[2::2]))
            vias[options["-via"]] = float(options["-resistance"])
    if not layers:
        fail(f"{path} has no set_layer_rc -layer line")
    return layers, vias


def read_table(path):
    try:
        lines = open(path).read().splitlines()
    except OSError:
        fail(f"no file {path}")
    if len(lines) < 2:
        fail(f"{path} has no nets")
    header = lines[0].split("\t")
    rows = [line.split("\t") for line in lines[1:]]
    columns = {name: numpy.array([float(row[i]) for row in rows]) for i, name in enumerate(header) if name != "net"}
    columns["net"] = [row[0] for row in rows]
    return header, columns


# Nets are split into two halves by a checksum of their name, so that a fit
# on one half can be judged on the other, in any database of the level.
def half_of(names):
    return numpy.array([zlib.crc32(name.encode()) % 2 for name in names])


def relative_fit(matrix, target, scale):
    """Least squares on each net's error relative to its scale."""
    weights = 1.0 / scale
    solution, _, rank, _ = numpy.linalg.lstsq(matrix * weights[:, None], target * weights, rcond=None)
    if rank < matrix.shape[1]:
        fail("the fit is singular, so some layer cannot be told from another")
    return solution


def within(estimate, extracted, pins):
    return numpy.abs(estimate - extracted) <= TOLERANCE * (extracted + pins)


def share_search(matrix, target, pins, start):
    """Coordinate search on the count of nets within tolerance."""
    values = start.copy()
    best = int(within(matrix @ values, target, pins).sum())
    for step in SEARCH_STEPS:
        improved = True
        while improved:
            improved = False
            for i in range(len(values)):
                for factor in (1 - step, 1 + step):
                    trial = values.copy()
                    trial[i] *= factor
                    count = int(within(matrix @ trial, target, pins).sum())
                    if count > best:
                        best, values, improved = count, trial, True
    return values


def judge(arguments):
    _, columns = read_table(arguments.judge)
    halves = half_of(columns["net"])
    inside = within(columns["estimated_wire_ff"], columns["extracted_wire_ff"], columns["pin_ff"])
    held = halves != (0 if arguments.nets == "first" else 1)
    ratio = columns["estimated_wire_ff"][held] / columns["extracted_wire_ff"][held]
    wire = within(columns["estimated_wire_ff"][held], columns["extracted_wire_ff"][held], 0.0)
    print(f"fit_rc: held-out nets of {arguments.judge}: {int(held.sum())} of {len(held)}")
    print(f"fit_rc: held-out total capacitance within {100 * TOLERANCE:.0f}%: {100 * inside[held].mean():.1f}%, "
          f"all nets {100 * inside.mean():.1f}%")
    print(f"fit_rc: held-out wire only within {100 * TOLERANCE:.0f}%: {100 * wire.mean():.1f}%, estimate over "
          f"extraction: median {numpy.percentile(ratio, 50):.3f}, 5% {numpy.percentile(ratio, 5):.3f}, "
          f"95% {numpy.percentile(ratio, 95):.3f}")


def fit_placement(arguments, layers, vias):
    """set_wire_rc by direction, fitted to each net's Steiner lengths."""
    _, columns = read_table(arguments.table)
    for name in ("steiner_h", "steiner_v"):
        if name not in columns:
            fail(f"{arguments.table} has no column {name}, so it predates the placement estimate")

    # ------------------------------------------------------------------
    # Nets
    # ------------------------------------------------------------------

    routed = sum(values for name, values in columns.items() if re.fullmatch(r"routed_M\d+", name))
    extracted = columns["extracted_ff"]
    pins = columns["pin_ff"]
    resistance = columns["resistance_ohm"] / 1000.0
    horizontal = columns["steiner_h"]
    vertical = columns["steiner_v"]
    judged = (routed > MIN_LENGTH_UM) & (extracted > 0) & (resistance > 0) & (horizontal + vertical > 0)
    halves = half_of(columns["net"])
    if arguments.nets == "all":
        chosen = judged
        held = numpy.zeros_like(judged)
    else:
        fitted_half = 0 if arguments.nets == "first" else 1
        chosen = judged & (halves == fitted_half)
        held = judged & (halves != fitted_half)
    if chosen.sum() < 100:
        fail(f"only {int(chosen.sum())} routed nets over {MIN_LENGTH_UM:.0f} um with extracted RC")

    # ------------------------------------------------------------------
    # Capacitance and resistance by direction
    # ------------------------------------------------------------------

    # Capacitance is fitted on total capacitance, as the check compares it.
    # The pin count stands in for the vias in the resistance fit and is not
    # written, because the placement estimate adds its own via to each pin.
    matrix = numpy.column_stack([horizontal, vertical])
    cap_fit = relative_fit(matrix[chosen], extracted[chosen], extracted[chosen] + pins[chosen])
    if (cap_fit <= 0).any():
        fail(f"a fitted capacitance is not positive: h {cap_fit[0]:.4f}, v {cap_fit[1]:.4f}")
    if arguments.method == "share":
        cap_fit = share_search(matrix[chosen], extracted[chosen], pins[chosen], cap_fit)
    res_matrix = numpy.column_stack([horizontal, vertical, columns["pins"]])
    res_fit = relative_fit(res_matrix[chosen], resistance[chosen], resistance[chosen])
    if (res_fit[:2] <= 0).any():
        fail(f"a fitted resistance is not positive: h {res_fit[0]:.5f}, v {res_fit[1]:.5f}")

    # ------------------------------------------------------------------
    # Quality on the table's nets
    # ------------------------------------------------------------------

    before = read_wire_rc(arguments.before)
    steiner = horizontal + vertical
    print(f"fit_rc: {int(chosen.sum())} nets over {MIN_LENGTH_UM:.0f} um fitted ({arguments.nets}), "
          f"{int(held.sum())} held out, {steiner[chosen].sum():.0f} um of Steiner length "
          f"({100 * horizontal[chosen].sum() / steiner[chosen].sum():.1f}% horizontal), method {arguments.method}")
    ratio = steiner[judged] / routed[judged]
    print(f"fit_rc: Steiner over routed length: median {numpy.percentile(ratio, 50):.3f}, "
          f"5% {numpy.percentile(ratio, 5):.3f}, 95% {numpy.percentile(ratio, 95):.3f}")
    for label, nets in (("fitted", chosen), ("held out", held)):
        if not nets.any():
            continue
        before_share = within(before[1] * steiner[nets], extracted[nets], pins[nets]).mean()
        fit_share = within(matrix[nets] @ cap_fit, extracted[nets], pins[nets]).mean()
        print(f"fit_rc: {label} nets, total capacitance within {100 * TOLERANCE:.0f}% on Steiner lengths: "
              f"before {100 * before_share:.1f}%, fitted {100 * fit_share:.1f}%")
    print(f"{'direction':11}{'C before':>10}{'fitted':>10}{'R before':>11}{'fitted':>11}   (fF/um, kohm/um)")
    for index, name in enumerate(("horizontal", "vertical")):
        print(f"{name:11}{before[1]:10.4f}{cap_fit[index]:10.4f}{before[0]:11.5f}{res_fit[index]:11.5f}")
    print(f"{'a pin':11}{'':31}{res_fit[2]:11.5f}   (kohm, not written)")

    # ------------------------------------------------------------------
    # Layer RC file
    # ------------------------------------------------------------------

    signal = (f"set_wire_rc -signal -h_resistance {res_fit[0]:.5E} -v_resistance {res_fit[1]:.5E} \\\n"
              f"    -h_capacitance {cap_fit[0]:.5E} -v_capacitance {cap_fit[1]:.5E}")
    method = {"least-squares": "by least squares on each net's relative error",
              "share": f"for the most nets within {100 * TOLERANCE:.0f}%"}[arguments.method]
    nets = {"all": "all its", "first": "the first half of its", "second": "the second half of its"}[arguments.nets]
    source = [
        f"# {nets} signal nets over {MIN_LENGTH_UM:.0f} um ({int(chosen.sum())}), against the horizontal",
        "# and vertical Steiner lengths of the placement estimate. Capacitance,",
        f"# pins included, is fitted {method}. Layer and via",
        "# values are the flow's own and are not refitted.",
    ]
    comment = ["# Signal wires get the values fitted by direction. Clock wires are",
               "# estimated on M5, where the tree is routed."]
    write_layer_rc(arguments, layers, vias, set(), source, comment, signal, kept_note=False)


def read_wire_rc(path):
    """Signal wire RC of the last plain set_wire_rc -signal line."""
    values = None
    for line in open(path).read().splitlines():
        words = line.split()
        if words[:2] == ["set_wire_rc", "-signal"] and "-capacitance" in words:
            options = dict(zip(words[2::2], words[3::2]))
            values = (float(options["-resistance"]), float(options["-capacitance"]))
    if values is None:
        fail(f"{path} has no set_wire_rc -signal line with one resistance and capacitance")
    return values


def write_layer_rc(arguments, layers, vias, fitted_metals, source, comment, signal, kept_note=True):
    digest = hashlib.sha256(open(arguments.database, "rb").read()).hexdigest()[:16]
    lines = [
        "# ------------------------------------------------------------------",
        "# layer_rc.tcl: layer RC fitted to OpenRCX extraction",
        "# ------------------------------------------------------------------",
        "#",
        "# Generated by scripts/fit_rc.tcl and scripts/fit_rc.py, do not edit.",
        f"# Source: {arguments.database} (sha256 {digest}),",
    ] + source + [
        "# Units are kohm and fF per um, and kohm a via.",
    ]
    if kept_note:
        lines += ["# Layers marked kept carry too little estimated length and keep the",
                  "# values that the flow used before."]
    lines += [
        "",
        "# ------------------------------------------------------------------",
        "# Wires",
        "# ------------------------------------------------------------------",
        "",
    ]
    for name in sorted(layers, key=lambda layer: int(layer[1:])):
        res, cap = layers[name]
        note = "" if name in fitted_metals or not kept_note else "  ;# kept"
        lines.append(f"set_layer_rc -layer {name:3} -resistance {res:.5E} -capacitance {cap:.5E}{note}")
    lines += ["", "# ------------------------------------------------------------------",
              "# Vias", "# ------------------------------------------------------------------", "",
              "# Kept as before, because OpenRCX reads via resistance from these lines",
              "# and sign-off uses the kit's values.", ""]
    for name in sorted(vias, key=lambda via: int(via[1:])):
        lines.append(f"set_layer_rc -via {name:3} -resistance {vias[name]:.5E}")
    lines += ["", "# ------------------------------------------------------------------",
              "# Estimates before routing", "# ------------------------------------------------------------------", ""]
    lines += comment + [signal, "set_wire_rc -clock -layer M5", ""]
    with open(arguments.out, "w") as handle:
        handle.write("\n".join(lines))
    print(f"fit_rc: wrote {arguments.out}")


def main():
    parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    parser.add_argument("--table")
    parser.add_argument("--before", help="layer RC that the flow uses now")
    parser.add_argument("--database")
    parser.add_argument("--out")
    parser.add_argument("--method", choices=["least-squares", "share"], default="least-squares")
    parser.add_argument("--estimate", choices=["global-route", "placement"], default="global-route",
                        help="estimate to fit: layer RC on global routes, or set_wire_rc on Steiner trees")
    parser.add_argument("--nets", choices=["all", "first", "second"], default="all",
                        help="half of the nets to fit, the other half held out")
    parser.add_argument("--judge", help="per-net table of scripts/check_rc.tcl, judged on the held-out half")
    arguments = parser.parse_args()

    if arguments.judge:
        if arguments.nets == "all":
            fail("--judge needs the half that was fitted, --nets first or second")
        judge(arguments)
        return
    for name in ("table", "before", "database", "out"):
        if getattr(arguments, name) is None:
            fail(f"--{name} is not given")

    before_layers, before_vias = read_before(arguments.before)
    if arguments.estimate == "placement":
        fit_placement(arguments, before_layers, before_vias)
        return
    header, columns = read_table(arguments.table)
    metals = [name[len("estimate_"):] for name in header if re.fullmatch(r"estimate_M\d+", name)]
    cuts = [name[len("guide_"):] for name in header if re.fullmatch(r"guide_V\d+", name)]
    for name in metals:
        if name not in before_layers:
            fail(f"{arguments.before} gives no RC for {name}")

    # ------------------------------------------------------------------
    # Nets
    # ------------------------------------------------------------------

    routed = sum(columns[f"routed_{name}"] for name in metals)
    extracted = columns["extracted_ff"]
    pins = columns["pin_ff"]
    resistance = columns["resistance_ohm"] / 1000.0
    estimated_length = sum(columns[f"estimate_{name}"] for name in metals)
    judged = (routed > MIN_LENGTH_UM) & (extracted > 0) & (resistance > 0) & (estimated_length > 0)
    halves = half_of(columns["net"])
    if arguments.nets == "all":
        chosen = judged
        held = numpy.zeros_like(judged)
    else:
        fitted_half = 0 if arguments.nets == "first" else 1
        chosen = judged & (halves == fitted_half)
        held = judged & (halves != fitted_half)
    if chosen.sum() < 100:
        fail(f"only {int(chosen.sum())} routed nets over {MIN_LENGTH_UM:.0f} um with extracted RC")

    def lengths(name):
        return columns[f"estimate_{name}"][chosen]

    total = {name: float(lengths(name).sum()) for name in metals}
    all_length = sum(total.values())
    fitted_metals = [name for name in metals if total[name] >= MIN_LAYER_SHARE * all_length]
    fixed_metals = [name for name in metals if name not in fitted_metals]
    fitted_cuts = [name for name in cuts if columns[f"guide_{name}"][chosen].sum() >= MIN_VIAS and name in before_vias]
    fixed_cuts = [name for name in cuts if name not in fitted_cuts]

    # ------------------------------------------------------------------
    # Capacitance
    # ------------------------------------------------------------------

    # The check compares total capacitance, pins included, so each net's
    # error is taken relative to that. Layers with too little length keep
    # their value, taken off the target first.
    metal_matrix = numpy.column_stack([lengths(name) for name in fitted_metals])
    fixed_cap = sum((before_layers[name][1] * lengths(name) for name in fixed_metals), numpy.zeros(int(chosen.sum())))
    cap_target = extracted[chosen] - fixed_cap
    cap_fit = relative_fit(metal_matrix, cap_target, extracted[chosen] + pins[chosen])
    if (cap_fit <= 0).any():
        fail("a fitted capacitance is not positive: " + ", ".join(f"{n} {c:.4f}" for n, c in zip(fitted_metals, cap_fit)))
    if arguments.method == "share":
        cap_fit = share_search(metal_matrix, cap_target, pins[chosen], cap_fit)

    # ------------------------------------------------------------------
    # Resistance
    # ------------------------------------------------------------------

    def vias(name):
        return columns[f"guide_{name}"][chosen]

    fixed_res = sum((before_layers[name][0] * lengths(name) for name in fixed_metals), numpy.zeros(int(chosen.sum())))
    fixed_res = fixed_res + sum((before_vias[name] * vias(name) for name in fixed_cuts if name in before_vias),
                                numpy.zeros(int(chosen.sum())))
    res_matrix = numpy.column_stack([metal_matrix] + [vias(name) for name in fitted_cuts])
    res_fit = relative_fit(res_matrix, resistance[chosen] - fixed_res, resistance[chosen])
    if (res_fit <= 0).any():
        names = fitted_metals + fitted_cuts
        fail("a fitted resistance is not positive: " + ", ".join(f"{n} {r:.5f}" for n, r in zip(names, res_fit)))

    layers = dict(before_layers)
    for name, cap, res in zip(fitted_metals, cap_fit, res_fit[: len(fitted_metals)]):
        layers[name] = (float(res), float(cap))
    # Vias are fitted only so that they do not bias the wires. OpenRCX reads
    # via resistance from the database, where set_layer_rc writes it, so a
    # fitted value only returns the flow's own.
    fitted_vias = {name: float(res) for name, res in zip(fitted_cuts, res_fit[len(fitted_metals):])}

    # ------------------------------------------------------------------
    # Quality on the table's nets
    # ------------------------------------------------------------------

    def estimate(values, nets):
        return sum(values[name][1] * columns[f"estimate_{name}"][nets] for name in metals)

    print(f"fit_rc: {int(chosen.sum())} nets over {MIN_LENGTH_UM:.0f} um fitted ({arguments.nets}), "
          f"{int(held.sum())} held out, {all_length:.0f} um estimated, method {arguments.method}")
    for label, nets in (("fitted", chosen), ("held out", held)):
        if not nets.any():
            continue
        before_share = within(estimate(before_layers, nets), extracted[nets], pins[nets]).mean()
        fit_share = within(estimate(layers, nets), extracted[nets], pins[nets]).mean()
        print(f"fit_rc: {label} nets, total capacitance within {100 * TOLERANCE:.0f}% on estimated lengths: "
              f"before {100 * before_share:.1f}%, fitted {100 * fit_share:.1f}%")
    print(f"{'layer':8}{'share':>8}{'C before':>10}{'fitted':>10}{'R before':>11}{'fitted':>11}   (fF/um, kohm/um)")
    for name in fitted_metals:
        print(f"{name:8}{100 * total[name] / all_length:7.1f}%{before_layers[name][1]:10.4f}{layers[name][1]:10.4f}"
              f"{before_layers[name][0]:11.5f}{layers[name][0]:11.5f}")
    for name in fitted_cuts:
        print(f"{name:8}{int(vias(name).sum()):8d}{'':20}{before_vias[name]:11.5f}{fitted_vias[name]:11.5f}   (kohm a via, not written)")

    # ------------------------------------------------------------------
    # Layer RC file
    # ------------------------------------------------------------------

    weights = numpy.array([total[name] for name in fitted_metals])
    signal_res = float(numpy.dot(weights, [layers[name][0] for name in fitted_metals]) / weights.sum())
    signal_cap = float(numpy.dot(weights, [layers[name][1] for name in fitted_metals]) / weights.sum())
    method = {"least-squares": "by least squares on each net's relative error",
              "share": f"for the most nets within {100 * TOLERANCE:.0f}%"}[arguments.method]
    nets = {"all": "all its", "first": "the first half of its", "second": "the second half of its"}[arguments.nets]
    source = [
        f"# {nets} signal nets over {MIN_LENGTH_UM:.0f} um ({int(chosen.sum())}), against the lengths",
        "# that the global-route estimate puts on each layer. Capacitance, pins",
        f"# included, is fitted {method}.",
    ]
    comment = ["# Signal wires get the fitted layers' mean, weighted by estimated length.",
               "# Clock wires are estimated on M5, where the tree is routed."]
    signal = f"set_wire_rc -signal -resistance {signal_res:.5E} -capacitance {signal_cap:.5E}"
    write_layer_rc(arguments, layers, before_vias, fitted_metals, source, comment, signal)


if __name__ == "__main__":
    main()
