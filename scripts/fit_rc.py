#!/usr/bin/env python3
# ------------------------------------------------------------------
# fit_rc.py: layer RC fitted to extracted nets by least squares
# ------------------------------------------------------------------
"""Fit per-layer wire RC to the table that scripts/fit_rc.tcl writes.

Usage: scripts/fit_rc.py --table NETS.tsv --before build/platform/setrc.tcl
                         --database ROUTED.odb --out flow/layer_rc.tcl
"""

import argparse
import hashlib
import re
import sys

import numpy

# Nets shorter than this are mostly pin access and are left out of the fit.
MIN_LENGTH_UM = 20.0
# A layer is fitted only where it carries this share of the routed length,
# and a cut layer only with this many vias.
MIN_LAYER_SHARE = 0.01
MIN_VIAS = 1000
TOLERANCE = 0.10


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
    return header, columns


def relative_fit(matrix, target):
    """Least squares on the relative error of each net."""
    weights = 1.0 / target
    solution, _, rank, _ = numpy.linalg.lstsq(matrix * weights[:, None], numpy.ones_like(target), rcond=None)
    if rank < matrix.shape[1]:
        fail("the fit is singular, so some layer cannot be told from another")
    return solution


def share_within(estimate, target):
    return float(numpy.mean(numpy.abs(estimate - target) <= TOLERANCE * target))


def main():
    parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    parser.add_argument("--table", required=True)
    parser.add_argument("--before", required=True, help="layer RC that the flow uses now")
    parser.add_argument("--database", required=True)
    parser.add_argument("--out", required=True)
    arguments = parser.parse_args()

    before_layers, before_vias = read_before(arguments.before)
    header, columns = read_table(arguments.table)
    metals = [name for name in header if re.fullmatch(r"M\d+", name)]
    cuts = [name for name in header if re.fullmatch(r"V\d+", name)]
    for name in metals:
        if name not in before_layers:
            fail(f"{arguments.before} gives no RC for {name}")

    # ------------------------------------------------------------------
    # Nets
    # ------------------------------------------------------------------

    length = sum(columns[name] for name in metals)
    capacitance = columns["ground_ff"] + columns["coupling_ff"]
    resistance = columns["resistance_ohm"] / 1000.0
    chosen = (length >= MIN_LENGTH_UM) & (capacitance > 0) & (resistance > 0)
    if chosen.sum() < 100:
        fail(f"only {int(chosen.sum())} routed nets over {MIN_LENGTH_UM:.0f} um with extracted RC")
    total = {name: float(columns[name][chosen].sum()) for name in metals}
    all_length = sum(total.values())
    fitted_metals = [name for name in metals if total[name] >= MIN_LAYER_SHARE * all_length]
    fixed_metals = [name for name in metals if name not in fitted_metals]
    fitted_cuts = [name for name in cuts if columns[name][chosen].sum() >= MIN_VIAS and name in before_vias]
    fixed_cuts = [name for name in cuts if name not in fitted_cuts]

    # ------------------------------------------------------------------
    # Capacitance
    # ------------------------------------------------------------------

    # Layers with too little length keep their value, taken off the
    # target first.
    def metal_matrix(names):
        return numpy.column_stack([columns[name][chosen] for name in names])

    fixed_cap = sum(before_layers[name][1] * columns[name][chosen] for name in fixed_metals)
    cap_target = capacitance[chosen] - fixed_cap
    cap_fit = relative_fit(metal_matrix(fitted_metals), cap_target)
    if (cap_fit <= 0).any():
        fail("a fitted capacitance is not positive: " + ", ".join(f"{n} {c:.4f}" for n, c in zip(fitted_metals, cap_fit)))

    # ------------------------------------------------------------------
    # Resistance
    # ------------------------------------------------------------------

    def via_vector(values):
        return sum(values[name] * columns[name][chosen] for name in fixed_cuts if name in values)

    fixed_res = sum(before_layers[name][0] * columns[name][chosen] for name in fixed_metals) + via_vector(before_vias)
    res_matrix = numpy.column_stack([metal_matrix(fitted_metals)] + [columns[name][chosen] for name in fitted_cuts])
    res_fit = relative_fit(res_matrix, resistance[chosen] - fixed_res)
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
    # Quality on the fitted nets
    # ------------------------------------------------------------------

    def estimate(values, index):
        return sum(values[name][index] * columns[name][chosen] for name in metals)

    before_share = share_within(estimate(before_layers, 1), capacitance[chosen])
    fit_share = share_within(estimate(layers, 1), capacitance[chosen])
    print(f"fit_rc: {int(chosen.sum())} nets over {MIN_LENGTH_UM:.0f} um, {all_length:.0f} um routed")
    print(f"fit_rc: wire capacitance within {100 * TOLERANCE:.0f}% on routed lengths: "
          f"before {100 * before_share:.1f}%, fitted {100 * fit_share:.1f}%")
    print(f"{'layer':8}{'share':>8}{'C before':>10}{'fitted':>10}{'R before':>11}{'fitted':>11}   (fF/um, kohm/um)")
    for name in metals:
        if name in fitted_metals:
            print(f"{name:8}{100 * total[name] / all_length:7.1f}%{before_layers[name][1]:10.4f}{layers[name][1]:10.4f}"
                  f"{before_layers[name][0]:11.5f}{layers[name][0]:11.5f}")
    for name in fitted_cuts:
        print(f"{name:8}{int(columns[name][chosen].sum()):8d}{'':20}{before_vias[name]:11.5f}{fitted_vias[name]:11.5f}   (kohm a via, not written)")

    # ------------------------------------------------------------------
    # Layer RC file
    # ------------------------------------------------------------------

    digest = hashlib.sha256(open(arguments.database, "rb").read()).hexdigest()[:16]
    weights = numpy.array([total[name] for name in fitted_metals])
    signal_res = float(numpy.dot(weights, [layers[name][0] for name in fitted_metals]) / weights.sum())
    signal_cap = float(numpy.dot(weights, [layers[name][1] for name in fitted_metals]) / weights.sum())

    lines = [
        "# ------------------------------------------------------------------",
        "# layer_rc.tcl: layer RC fitted to OpenRCX extraction",
        "# ------------------------------------------------------------------",
        "#",
        "# Generated by scripts/fit_rc.tcl and scripts/fit_rc.py, do not edit.",
        f"# Source: {arguments.database} (sha256 {digest}),",
        f"# {int(chosen.sum())} signal nets over {MIN_LENGTH_UM:.0f} um. Units are kohm and fF per um, and",
        "# kohm a via. Layers marked kept carry too little routed length there and",
        "# keep the values that the flow used before.",
        "",
        "# ------------------------------------------------------------------",
        "# Wires",
        "# ------------------------------------------------------------------",
        "",
    ]
    for name in sorted(layers, key=lambda layer: int(layer[1:])):
        res, cap = layers[name]
        note = "" if name in fitted_metals else "  ;# kept"
        lines.append(f"set_layer_rc -layer {name:3} -resistance {res:.5E} -capacitance {cap:.5E}{note}")
    lines += ["", "# ------------------------------------------------------------------",
              "# Vias", "# ------------------------------------------------------------------", "",
              "# Kept as before, because OpenRCX reads via resistance from these lines",
              "# and sign-off uses the kit's values.", ""]
    for name in sorted(before_vias, key=lambda via: int(via[1:])):
        lines.append(f"set_layer_rc -via {name:3} -resistance {before_vias[name]:.5E}")
    lines += ["", "# ------------------------------------------------------------------",
              "# Estimates before routing", "# ------------------------------------------------------------------", "",
              "# Signal wires get the fitted layers' mean, weighted by routed length.",
              "# Clock wires are estimated on M5, where the tree is routed.",
              f"set_wire_rc -signal -resistance {signal_res:.5E} -capacitance {signal_cap:.5E}",
              "set_wire_rc -clock -layer M5", ""]
    with open(arguments.out, "w") as handle:
        handle.write("\n".join(lines))
    print(f"fit_rc: wrote {arguments.out}")


if __name__ == "__main__":
    main()
