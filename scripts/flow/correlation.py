#!/usr/bin/env python3
"""Correlation of the flow's parasitic estimates with sign-off's extraction, on one run's databases.

Stages are written by scripts/flow/correlation.tcl into one folder each (nets.tsv, endpoints.tsv, worst.json,
same.json). Commands:

    correlation.py ends EXTRACTION_DIR ENDS.txt
        the worst paths at extraction, as lines of endpoint, start pin and the path's pins, for the estimates
    correlation.py report --extraction DIR --stage NAME=DIR [--stage ...] --out REPORT.rst --plot PLOT.svg
        net classes, layers, endpoint slacks and each path's difference split into clocks, nets and cells
    correlation.py fit --extraction DIR [--extraction-fast DIR] --grt DIR --placement DIR --source RUN --out RC.tcl
        per-layer and per-class resistance and capacitance from the extraction, as a Tcl file for the flow

Every figure that the report prints comes from the stage folders named on its command line. A missing file,
an unparsed line or an endpoint absent from a stage stops the tool with an error.
"""
import argparse
import json
import math
import os
import sys

import numpy as np

ROUTING = ["Metal1", "Metal2", "Metal3", "Metal4", "Metal5", "TopMetal1", "TopMetal2"]
VIAS = ["Via1", "Via2", "Via3", "Via4", "TopVia1", "TopVia2"]
# Sign-off's cut resistances in ohm, as its extraction sets them ('signoff help timing': via resistance as
# for ir).
SIGNOFF_VIA_OHM = {"Via1": 20.0, "Via2": 20.0, "Via3": 20.0, "Via4": 20.0, "TopVia1": 4.0, "TopVia2": 2.2}


def fail(message):
    print(f"FAIL correlation: {message}", file=sys.stderr)
    sys.exit(1)


def need(path):
    if not os.path.isfile(path) or os.path.getsize(path) == 0:
        fail(f"missing or empty {path}")
    return path


# READING
def read_nets(folder, spef=None):
    """nets.tsv of a stage; each net's resistance from the stage's SPEF (the estimate's, or sign-off's)."""
    resistance = read_spef_res(spef or os.path.join(folder, "parasitics.spef"))
    nets = {}
    with open(need(os.path.join(folder, "nets.tsv"))) as f:
        header = f.readline().rstrip("\n").split("\t")
        for number, line in enumerate(f, 2):
            cells = line.rstrip("\n").split("\t")
            if len(cells) != len(header):
                fail(f"{folder}/nets.tsv line {number}: {len(cells)} fields, header has {len(header)}")
            row = dict(zip(header, cells))
            try:
                net = {
                    "type": row["type"],
                    "loads": int(row["loads"]),
                    "ndr": row["ndr"],
                    "macro": row["macro"] == "1",
                    "res": float(row["res"]),
                    "cap": float(row["cap"]) * 1e15,
                    "length": {layer: float(row[layer]) for layer in ROUTING},
                    "vias": {via: float(row[via]) for via in VIAS},
                }
            except (KeyError, ValueError) as error:
                fail(f"{folder}/nets.tsv line {number}: {error}")
            # A net without a D_NET (a port wired straight to its buffer) counts as no resistance.
            net["res"] = resistance.get(plain(row["net"]), 0.0)
            nets[row["net"]] = net
    if not nets:
        fail(f"{folder}/nets.tsv has no nets")
    return nets


def plain(name):
    return name.replace("\\", "")


def read_spef_res(path):
    """Each net's total resistance in ohm from a SPEF file, by net name without escapes."""
    units = {"OHM": 1.0, "KOHM": 1e3}
    names = {}
    res = {}
    scale = None
    divider = "/"
    net = None
    in_res = False
    in_map = False
    with open(need(path)) as f:
        for line in f:
            if line.startswith("*DIVIDER"):
                divider = line.split()[1]
            elif line.startswith("*R_UNIT"):
                parts = line.split()
                scale = float(parts[1]) * units[parts[2].upper()]
            elif line.startswith("*NAME_MAP"):
                in_map = True
            elif in_map and line.startswith("*") and not line.startswith("*PORTS") and " " in line \
                    and line[1:2].isdigit():
                key, value = line.split(None, 1)
                names[key] = plain(value.strip().replace(divider, "/"))
            elif line.startswith("*PORTS") or line.startswith("*D_NET"):
                in_map = False
                if line.startswith("*D_NET"):
                    key = line.split()[1]
                    net = names.get(key, plain(key.replace(divider, "/")))
                    res[net] = 0.0
                    in_res = False
            elif line.startswith("*RES"):
                in_res = True
            elif line.startswith("*END") or line.startswith("*CAP") or line.startswith("*CONN"):
                in_res = False
            elif in_res and net is not None:
                parts = line.split()
                if len(parts) != 4:
                    fail(f"{path}: unparsed resistor line {line.strip()}")
                res[net] += float(parts[3])
    if scale is None or not res:
        fail(f"{path}: no *R_UNIT or no nets")
    return {name: value * scale for name, value in res.items()}


def read_endpoints(folder):
    ends = {}
    with open(need(os.path.join(folder, "endpoints.tsv"))) as f:
        header = f.readline().rstrip("\n").split("\t")
        for number, line in enumerate(f, 2):
            cells = line.rstrip("\n").split("\t")
            if len(cells) != len(header):
                fail(f"{folder}/endpoints.tsv line {number}: {len(cells)} fields")
            row = dict(zip(header, cells))
            try:
                ends[row["endpoint"]] = {"slack": float(row["slack"]), "kind": row["kind"], "clock": row["clock"],
                                         "capture": float(row["capture"])}
            except ValueError as error:
                fail(f"{folder}/endpoints.tsv line {number}: {error}")
    return ends


def read_checks(path):
    """report_checks -format json, once or appended several times."""
    text = open(need(path)).read()
    decoder = json.JSONDecoder()
    checks = []
    index = 0
    while True:
        while index < len(text) and text[index].isspace():
            index += 1
        if index >= len(text):
            break
        try:
            document, index = decoder.raw_decode(text, index)
        except json.JSONDecodeError as error:
            fail(f"{path}: {error}")
        if "checks" not in document:
            fail(f"{path}: a document without checks")
        checks.extend(document["checks"])
    return checks


def path_parts(check, trunk_nets=None):
    """The path's pins with their arrival (ns), and its clock and margin terms."""
    # A path from an input port has no launch clock path: its input delay, which counts from the clock's
    # arrival at its reference pin, stands as the launch, and its start is the port. One to an output port has no capture clock path.
    launch = check.get("source_clock_path", [])
    capture = check.get("target_clock_path", [])
    data = check.get("source_path", [])
    if not data:
        fail(f"path to {check.get('endpoint')} lacks a data section")
    launch_at = launch[-1]["arrival"] * 1e9 if launch else data[0]["arrival"] * 1e9
    capture_at = capture[-1]["arrival"] * 1e9 if capture else 0.0
    cells = 0.0
    nets = 0.0
    previous = launch_at
    for index, point in enumerate(data):
        step = point["arrival"] * 1e9 - previous
        previous = point["arrival"] * 1e9
        # A point with a capacitance is a cell's output (the step is the cell's delay); one without is an input
        # pin (the step is the net's delay). The first point is the launching register's output.
        if "capacitance" in point or index == 0:
            cells += step
        else:
            nets += step
    # The launch clock's arrival split into the delays of trunk nets, of other clock nets and of cells.
    clock_split = {"trunk nets": 0.0, "other clock nets": 0.0, "clock cells": 0.0}
    previous = 0.0
    for point in launch:
        step = point["arrival"] * 1e9 - previous
        previous = point["arrival"] * 1e9
        if "capacitance" in point:
            clock_split["clock cells"] += step
        elif trunk_nets is not None and plain(point.get("net", "")) in trunk_nets:
            clock_split["trunk nets"] += step
        else:
            clock_split["other clock nets"] += step
    return {
        "clock_split": clock_split,
        "start": launch[-1]["pin"] if launch else data[0]["pin"],
        "pins": [point["pin"] for point in data],
        "launch": launch_at,
        "capture": capture_at,
        "crpr": check["crpr"] * 1e9,
        "margin": check["margin"] * 1e9,
        "cells": cells,
        "nets": nets,
        "slack": check["slack"] * 1e9,
        "endpoint": check["endpoint"],
    }


# ENDS
def command_ends(args):
    checks = read_checks(os.path.join(args.extraction, "worst.json"))
    with open(args.output, "w") as f:
        for check in checks:
            parts = path_parts(check)
            f.write(" ".join([parts["endpoint"], parts["start"]] + parts["pins"][1:]) + "\n")
    print(f"correlation: {len(checks)} paths written to {args.output}")


# CLASSES
def net_class(net):
    if net["type"] == "CLOCK":
        return "clock trunk (double width)" if net["ndr"] != "-" else "clock leaf and branch"
    if net["macro"]:
        return "signal to or from a macro pin"
    loads = net["loads"]
    if loads <= 1:
        return "signal, 1 load"
    if loads <= 3:
        return "signal, 2-3 loads"
    if loads <= 7:
        return "signal, 4-7 loads"
    return "signal, 8 or more loads"


CLASS_ORDER = ["clock trunk (double width)", "clock leaf and branch", "signal to or from a macro pin",
               "signal, 1 load", "signal, 2-3 loads", "signal, 4-7 loads", "signal, 8 or more loads"]


def table(header, rows):
    widths = [max(len(str(cell)) for cell in column) for column in zip(header, *rows)]
    rule = "  ".join("=" * width for width in widths)
    lines = [rule, "  ".join(str(cell).ljust(width) for cell, width in zip(header, widths)), rule]
    for row in rows:
        lines.append("  ".join(str(cell).ljust(width) for cell, width in zip(row, widths)))
    lines.append(rule)
    return "\n".join(lines)


def ratio(a, b):
    return f"{a / b:.3f}" if b else "-"


# PLOT
def svg_plot(path, series, title):
    """Scatter of stage slack (y) against sign-off slack (x), one colour a stage, with the y = x line and the
    0.10 ns band."""
    size, pad = 560, 60
    values = [v for _, points, _ in series for point in points for v in point]
    low, high = math.floor(min(values) * 10) / 10, math.ceil(max(values) * 10) / 10
    span = high - low or 1.0

    def px(v):
        return pad + (v - low) / span * (size - 2 * pad)

    def py(v):
        return size - pad - (v - low) / span * (size - 2 * pad)

    out = [f'<svg xmlns="http://www.w3.org/2000/svg" width="{size + 180}" height="{size}" font-family="sans-serif" '
           f'font-size="12">', f'<rect width="{size + 180}" height="{size}" fill="white"/>',
           f'<text x="{pad}" y="20" font-size="14">{title}</text>']
    for offset, dash in ((0.0, ""), (0.1, ' stroke-dasharray="4 4"'), (-0.1, ' stroke-dasharray="4 4"')):
        out.append(f'<line x1="{px(low)}" y1="{py(low + offset)}" x2="{px(high)}" y2="{py(high + offset)}" '
                   f'stroke="grey"{dash}/>')
    tick = 0.1 if span <= 1.5 else 0.2 if span <= 3 else 0.5
    value = math.ceil(low / tick) * tick
    while value <= high + 1e-9:
        out.append(f'<line x1="{px(value)}" y1="{size - pad}" x2="{px(value)}" y2="{size - pad + 5}" stroke="black"/>')
        out.append(f'<text x="{px(value)}" y="{size - pad + 18}" text-anchor="middle">{value:.1f}</text>')
        out.append(f'<line x1="{pad - 5}" y1="{py(value)}" x2="{pad}" y2="{py(value)}" stroke="black"/>')
        out.append(f'<text x="{pad - 8}" y="{py(value) + 4}" text-anchor="end">{value:.1f}</text>')
        value += tick
    out.append(f'<rect x="{pad}" y="{pad}" width="{size - 2 * pad}" height="{size - 2 * pad}" fill="none" '
               f'stroke="black"/>')
    out.append(f'<text x="{size / 2}" y="{size - 15}" text-anchor="middle">sign-off slack, ns</text>')
    out.append(f'<text x="15" y="{size / 2}" transform="rotate(-90 15 {size / 2})" text-anchor="middle">'
               f'estimated slack, ns</text>')
    for number, (name, points, colour) in enumerate(series):
        for x, y in points:
            out.append(f'<circle cx="{px(x):.1f}" cy="{py(y):.1f}" r="2.2" fill="{colour}" fill-opacity="0.6"/>')
        out.append(f'<circle cx="{size + 10}" cy="{pad + 20 * number}" r="4" fill="{colour}"/>')
        out.append(f'<text x="{size + 20}" y="{pad + 20 * number + 4}">{name}</text>')
    out.append("</svg>")
    with open(path, "w") as f:
        f.write("\n".join(out) + "\n")


# REPORT
def command_report(args):
    extraction_nets = read_nets(args.extraction, args.extraction_spef)
    extraction_ends = read_endpoints(args.extraction)
    trunk_nets = {plain(n) for n, net in extraction_nets.items() if net["ndr"] != "-"}
    worst = [path_parts(check, trunk_nets) for check in read_checks(os.path.join(args.extraction, "worst.json"))]
    stages = []
    for item in args.stage:
        if "=" not in item:
            fail(f"--stage {item}: want NAME=DIR")
        name, folder = item.split("=", 1)
        stages.append((name, folder, read_nets(folder), read_endpoints(folder),
                       [path_parts(c, trunk_nets) for c in read_checks(os.path.join(folder, "same.json"))],
                       [path_parts(c, trunk_nets) for c in read_checks(os.path.join(folder, "worst.json"))]))
    folders = [os.path.basename(os.path.normpath(f)) for f in [args.extraction] + [s[1] for s in stages]]
    lines = [f"Generated by scripts/flow/correlation.py report from the stage folders {', '.join(folders)}; "
             f"do not edit.", ""]

    # Net classes.
    for name, folder, nets, _, _, _ in stages:
        rows = []
        for cls in CLASS_ORDER:
            members = [n for n, net in extraction_nets.items() if net_class(net) == cls and n in nets]
            if not members:
                continue
            rx = sum(extraction_nets[n]["res"] for n in members)
            cx = sum(extraction_nets[n]["cap"] for n in members)
            re_ = sum(nets[n]["res"] for n in members)
            ce = sum(nets[n]["cap"] for n in members)
            lx = sum(sum(extraction_nets[n]["length"].values()) for n in members)
            le = sum(sum(nets[n]["length"].values()) for n in members)
            vx = sum(sum(extraction_nets[n]["vias"].values()) for n in members)
            ve = sum(sum(nets[n]["vias"].values()) for n in members)
            rows.append([cls, len(members), f"{lx:.0f}", ratio(le, lx) if name.startswith("global route") else "-",
                         ratio(ve, vx) if name.startswith("global route") else "-", f"{cx / 1000:.1f}", ratio(ce, cx),
                         f"{rx / 1000:.0f}", ratio(re_, rx)])
        lines += [f"Nets by class, {name} estimate against sign-off's extraction (slow corner)", "",
                  table(["class", "nets", "routed um", "length est/routed", "vias est/routed",
                         "extracted C pF", "C est/extr", "extracted R kohm", "R est/extr"], rows), ""]
    # Layers.
    grt = [s for s in stages if s[0].startswith("global route")]
    if grt:
        nets = grt[0][2]
        rows = []
        for layer in ROUTING[1:5]:
            lx = sum(net["length"][layer] for net in extraction_nets.values())
            le = sum(nets[n]["length"][layer] for n in extraction_nets if n in nets)
            rows.append([layer, f"{lx:.0f}", f"{le:.0f}", ratio(le, lx)])
        for via in VIAS[:4]:
            vx = sum(net["vias"][via] for net in extraction_nets.values())
            ve = sum(nets[n]["vias"][via] for n in extraction_nets if n in nets)
            rows.append([via, f"{vx:.0f}", f"{ve:.0f}", ratio(ve, vx)])
        lines += ["Wire length (um) and via count by layer, detailed route against global route", "",
                  table(["layer", "detailed route", "global route", "global/detailed"], rows), ""]

    # Endpoints.
    worst_names = [p["endpoint"] for p in worst]
    series = []
    palette = ["#1f77b4", "#d62728", "#2ca02c", "#9467bd", "#ff7f0e", "#8c564b"]
    for name, folder, _, ends, same, own in stages:
        missing = [e for e in worst_names if e not in ends]
        if missing:
            fail(f"stage {name}: {len(missing)} of the worst endpoints absent, first {missing[0]}")
        diffs = [ends[e]["slack"] - extraction_ends[e]["slack"] for e in worst_names]
        checks = [e for e, v in extraction_ends.items() if v["kind"] == "check" and v["clock"] == "clk" and e in ends]
        all_diffs = [ends[e]["slack"] - extraction_ends[e]["slack"] for e in checks]
        worst_stage = min(ends[e]["slack"] for e in checks)
        worst_x = min(extraction_ends[e]["slack"] for e in checks)
        within = sum(abs(d) <= 0.10 for d in diffs)
        lines += [f"Endpoint slack, {name} estimate against sign-off (setup, func slow aged, clock clk)", "",
                  table(["figure", "value"], [
                      ["worst slack, estimate / sign-off (ns)", f"{worst_stage:+.3f} / {worst_x:+.3f}"],
                      ["difference of the worst slacks (ns)", f"{worst_stage - worst_x:+.3f}"],
                      [f"{len(worst_names)} worst endpoints: mean difference (ns)", f"{np.mean(diffs):+.3f}"],
                      [f"{len(worst_names)} worst endpoints: spread (standard deviation, ns)", f"{np.std(diffs):.3f}"],
                      [f"{len(worst_names)} worst endpoints: least and most difference (ns)",
                       f"{min(diffs):+.3f} / {max(diffs):+.3f}"],
                      [f"{len(worst_names)} worst endpoints within 0.10 ns", f"{within}"],
                      [f"all {len(all_diffs)} register endpoints: mean difference (ns)", f"{np.mean(all_diffs):+.3f}"],
                  ]), ""]
        series.append((f"{name}", [(extraction_ends[e]["slack"], ends[e]["slack"]) for e in worst_names],
                       palette[len(series) % len(palette)]))

        # Same path: split.
        by_end = {p["endpoint"]: p for p in same}
        rows = []
        totals = {"slack": [], "clock": [], "nets": [], "cells": []}
        for reference in worst:
            path = by_end.get(reference["endpoint"])
            if path is None or path["pins"] != reference["pins"]:
                fail(f"stage {name}: the forced path to {reference['endpoint']} is not extraction's")
            clock = (path["capture"] - reference["capture"]) - (path["launch"] - reference["launch"]) + \
                (path["crpr"] - reference["crpr"])
            nets_part = -(path["nets"] - reference["nets"])
            cells_part = -(path["cells"] - reference["cells"]) - (path["margin"] - reference["margin"])
            total = path["slack"] - reference["slack"]
            if abs(clock + nets_part + cells_part - total) > 0.002:
                fail(f"stage {name}: the split of {reference['endpoint']} does not add up "
                     f"({clock + nets_part + cells_part:+.4f} against {total:+.4f})")
            for key, value in (("slack", total), ("clock", clock), ("nets", nets_part), ("cells", cells_part)):
                totals[key].append(value)
            for key in path["clock_split"]:
                totals.setdefault(key, []).append(path["clock_split"][key] - reference["clock_split"][key])
            totals.setdefault("launch", []).append(path["launch"] - reference["launch"])
            totals.setdefault("capture", []).append(path["capture"] - reference["capture"])
        lines += [f"The same paths, {name} estimate less sign-off: mean of the {len(worst)} worst paths (ns)", "",
                  table(["part", "mean", "least", "most"],
                        [[k, f"{np.mean(v):+.3f}", f"{min(v):+.3f}", f"{max(v):+.3f}"] for k, v in (
                            ("slack difference", totals["slack"]), ("clocks (capture less launch, pessimism)",
                                                                   totals["clock"]),
                            ("net delays", totals["nets"]), ("cell delays and setup time (slews, loads)",
                                                            totals["cells"]),
                            ("launch clock arrival", totals["launch"]),
                            ("  of which trunk nets", totals["trunk nets"]),
                            ("  of which other clock nets", totals["other clock nets"]),
                            ("  of which clock cells", totals["clock cells"]),
                            ("capture clock arrival", totals["capture"]))]), ""]
    if args.plot:
        svg_plot(args.plot, series, f"Setup slack of sign-off's {len(worst_names)} worst endpoints, func slow aged")
    with open(args.out, "w") as f:
        f.write("\n".join(lines))
    print("\n".join(lines))


# FIT
def least_squares(rows, targets):
    a = np.array(rows)
    b = np.array(targets)
    solution, *_ = np.linalg.lstsq(a, b, rcond=None)
    return solution


def spef_cap_scale(path):
    with open(need(path)) as f:
        for line in f:
            if line.startswith("*C_UNIT"):
                parts = line.split()
                units = {"PF": 1.0, "FF": 1e-3}
                return float(parts[1]) * units[parts[2].upper()]
            if line.startswith("*NAME_MAP") or line.startswith("*D_NET"):
                break
    fail(f"{path}: no *C_UNIT")


def steiner_lengths(nets, kind, kit_cap, slow_scale):
    """A placement estimate's Steiner length of each net, from its wire capacitance and the kit's capacitance
    per micron that made it (scaled to the slow corner as the kit copy scales it)."""
    return {name: net["cap"] / (kit_cap * 1e3 * slow_scale) for name, net in nets.items()
            if net["type"] == kind and net["cap"] > 0}


def command_fit(args):
    slow_spef = args.extraction_spef
    extraction = read_nets(args.extraction, slow_spef)
    grt = read_nets(args.grt)
    placement = read_nets(args.placement)
    slow = spef_cap_scale(slow_spef)
    fast = spef_cap_scale(args.fast_spef)
    layers = ROUTING[1:5]
    vias = VIAS[:4]
    signal = [n for n, net in extraction.items() if net["type"] == "SIGNAL" and n in grt]
    # Capacitance per layer against the global route's lengths, so that the estimate reads the extraction's
    # capacitance from the lengths that the global route gives (its Metal2 runs long, over the pins' cells).
    rows = np.array([[grt[n]["length"][layer] for layer in layers] for n in signal])
    cap = least_squares(rows, [extraction[n]["cap"] for n in signal])
    # Resistance per layer with the cuts at sign-off's resistance, against the detailed route's lengths: the
    # wire's own resistance per micron.
    rows = np.array([[extraction[n]["length"][layer] for layer in layers] for n in signal])
    via_ohm = np.array([sum(extraction[n]["vias"][via] * SIGNOFF_VIA_OHM[via] for via in vias) for n in signal])
    res = least_squares(rows, np.array([extraction[n]["res"] for n in signal]) - via_ohm)
    # Placement: per micron of Steiner length, capacitance through the origin and resistance as the slope of a
    # line whose intercept stands for each net's pin vias.
    wire = {}
    for kind, kit_cap in (("SIGNAL", args.kit_signal_cap), ("CLOCK", args.kit_clock_cap)):
        lengths = steiner_lengths(placement, kind, kit_cap, slow)
        names = [n for n in lengths if n in extraction]
        length = np.array([lengths[n] for n in names])
        c = float(length @ np.array([extraction[n]["cap"] for n in names]) / (length @ length))
        slope, _ = least_squares(np.vstack([length, np.ones_like(length)]).T,
                                 [extraction[n]["res"] for n in names])
        wire[kind] = (float(slope), c, len(names))
    if min(cap) <= 0 or min(res) <= 0 or min(w[0] for w in wire.values()) <= 0:
        fail(f"fit gave a value not above zero: C {cap}, R {res}, wire {wire}")

    def nominal_cap(value):
        return value / slow * 1e-3   # fF/um at the slow corner to pF/um nominal

    lines = [f"# Generated by scripts/flow/correlation.py fit; do not edit. Source: run {args.source}, sign-off's",
             f"# extraction of its routed base ({len(signal)} signal nets), its global route and its placement",
             "# estimate (scripts/flow/correlation.tcl). Units: kohm and pF per micron, kohm per cut.",
             "# Layers: capacitance against the global route's lengths, resistance against the detailed route's",
             "# with the cuts at sign-off's resistance. Wires (placement): per micron of Steiner length.",
             f"# Corners: capacitance times {slow:g} at slow and {fast:g} at fast, as sign-off's SPEF files give it;",
             "# resistance as extracted at every corner. Metal1 keeps the kit's values (no route runs on it).",
             "set_layer_rc -layer Metal1 -resistance 8.54576E-03 -capacitance 1e-10"]
    body = []
    for layer, c, r in zip(layers, cap, res):
        body.append(("set_layer_rc -layer " + layer + f" -resistance {r * 1e-3:.5e}", nominal_cap(c)))
    for kind, flag in (("SIGNAL", "-signal"), ("CLOCK", "-clock")):
        r, c, _ = wire[kind]
        body.append((f"set_wire_rc {flag} -resistance {r * 1e-3:.5e}", nominal_cap(c)))
    for command, c in body:
        lines.append(f"{command} -capacitance {c:.5e}")
    for via in vias + ["TopVia1", "TopVia2"]:
        lines.append(f"set_layer_rc -via {via} -resistance {SIGNOFF_VIA_OHM[via] * 1e-3:.5e}")
    lines += ["", "foreach {corner factor} {" + f"slow {slow:g} fast {fast:g}" + "} {",
              '  if {[sta::find_scene $corner] eq "NULL"} {', "    continue", "  }"]
    for command, c in body:
        lines.append(f"  {command.replace('set_layer_rc', 'set_layer_rc -corner $corner').replace('set_wire_rc', 'set_wire_rc -corner $corner')}"
                     f" -capacitance [expr {{{c:.5e} * $factor}}]")
    lines.append("}")
    with open(args.out, "w") as f:
        f.write("\n".join(lines) + "\n")
    print("\n".join(lines))


def main():
    parser = argparse.ArgumentParser(description=__doc__, formatter_class=argparse.RawDescriptionHelpFormatter)
    sub = parser.add_subparsers(dest="command", required=True)
    p = sub.add_parser("ends")
    p.add_argument("extraction")
    p.add_argument("output")
    p = sub.add_parser("report")
    p.add_argument("--extraction", required=True)
    p.add_argument("--extraction-spef", required=True)
    p.add_argument("--stage", action="append", default=[])
    p.add_argument("--out", required=True)
    p.add_argument("--plot")
    p = sub.add_parser("fit")
    p.add_argument("--extraction", required=True)
    p.add_argument("--extraction-spef", required=True)
    p.add_argument("--fast-spef", required=True)
    p.add_argument("--kit-signal-cap", type=float, default=1.73072e-4, help="the kit's set_wire_rc -signal pF/um")
    p.add_argument("--kit-clock-cap", type=float, default=1.44812e-4, help="the kit's set_wire_rc -clock pF/um")
    p.add_argument("--grt", required=True)
    p.add_argument("--placement", required=True)
    p.add_argument("--source", required=True)
    p.add_argument("--out", required=True)
    args = parser.parse_args()
    {"ends": command_ends, "report": command_report, "fit": command_fit}[args.command](args)


if __name__ == "__main__":
    main()
