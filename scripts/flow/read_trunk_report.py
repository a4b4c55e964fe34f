#!/usr/bin/env python3
"""Reads back the clock trunk report among the hand-off views, as chip integration would read it.

Every line of the report must parse: the title, the layout, the rule, the summary, each net's header and
each of its wire segments and patches. The summary's counts of nets (and of those on clk), segments, pin
access segments, patches and segments off the rule must equal the lines counted; the vias are not listed
one by one, so their count is read but cannot be recounted. Every trunk net must be a wire or port of the
views' netlist. The report passes when all of that holds and no segment or patch is off the rule. Usage:

    read_trunk_report.py --report gienah_fpr_trunk.rpt --netlist gienah_fpr.v

It prints one PASS or FAIL line (with MISMATCH lines before a FAIL) and exits non-zero on a fail, and also
when a file is missing or a line does not parse.
"""
import argparse
import re
import sys

TITLE = "Clock trunk report of gienah_fpr"
SUMMARY = re.compile(r"^(\d+) trunk nets \((\d+) on clk\), (\d+) leaf nets, (\d+) wire segments, (\d+) of them pin "
                     r"access, (\d+) vias, (\d+) patches, (\d+) off rule, (\d+) of them closer to another net than "
                     r"twice the layer's minimum spacing$")
NET = re.compile(r"^net (\S+) \((clk|apb_pclk)\) from (.+), (\d+) sinks, rule (\S+)$")
POINT = r"\((-?[\d.]+), (-?[\d.]+)\) to \((-?[\d.]+), (-?[\d.]+)\)"
SEGMENT = re.compile(r"^  (\S+)\s+width\s+([\d.]+) um  length\s+([\d.]+) um  " + POINT + r"  (ok|pin access|OFF RULE: .+)$")
PATCH = re.compile(r"^  (\S+)\s+patch ([\d.]+) x ([\d.]+) um  " + POINT + r"  (patch|OFF RULE: .+)$")


def fail(message):
    print(f"FAIL trunk report: {message}")
    sys.exit(1)


def netlist_names(path):
    """Wire and port names of a Verilog netlist, escapes removed."""
    names = set()
    try:
        text = open(path).read()
    except OSError as error:
        fail(f"cannot read {path}: {error}")
    for match in re.finditer(r"^\s*(?:wire|input|output|inout)\s+(?:\[[^\]]*\]\s*)?(\\\S+|[A-Za-z_][\w$]*)\s*[;,]",
                             text, re.M):
        names.add(match.group(1).lstrip("\\"))
    if not names:
        fail(f"{path} declares no wire or port")
    return names


def main():
    parser = argparse.ArgumentParser(description=__doc__, formatter_class=argparse.RawDescriptionHelpFormatter)
    parser.add_argument("--report", required=True)
    parser.add_argument("--netlist", required=True)
    options = parser.parse_args()
    try:
        lines = open(options.report).read().split("\n")
    except OSError as error:
        fail(f"cannot read {options.report}: {error}")
    if len(lines) < 5 or lines[0] != TITLE:
        fail("the title line is missing")
    if not lines[1].startswith("layout ") or not lines[2].startswith("rule: "):
        fail("the layout or rule line is missing")
    summary = SUMMARY.match(lines[3])
    if not summary:
        fail(f"the summary line does not parse: {lines[3]}")
    stated = dict(zip(["nets", "clk", "leaves", "segments", "pin access", "vias", "patches", "off rule", "spacing"],
                      map(int, summary.groups())))
    counted = {"nets": 0, "clk": 0, "segments": 0, "pin access": 0, "patches": 0, "off rule": 0, "spacing": 0}
    nets = []
    for number, line in enumerate(lines[4:], 5):
        if line == "":
            continue
        net = NET.match(line)
        segment = SEGMENT.match(line)
        patch = PATCH.match(line)
        if net:
            counted["nets"] += 1
            counted["clk"] += net.group(2) == "clk"
            nets.append(net.group(1))
        elif segment or patch:
            if not nets:
                fail(f"line {number}: a shape before any net")
            status = (segment or patch).groups()[-1]
            counted["segments" if segment else "patches"] += 1
            counted["pin access"] += status == "pin access"
            if status.startswith("OFF RULE"):
                counted["off rule"] += 1
                counted["spacing"] += " um from " in status
        elif line == "  not routed":
            if not nets:
                fail(f"line {number}: 'not routed' before any net")
            counted["off rule"] += 1
        else:
            fail(f"line {number} does not parse: {line}")
    mismatches = [f"MISMATCH {key}: summary {stated[key]}, lines {counted[key]}" for key in counted
                  if stated[key] != counted[key]]
    names = netlist_names(options.netlist)
    missing = [name for name in nets if name.replace("\\", "") not in names]
    mismatches += [f"MISMATCH trunk net {name} is no wire or port of {options.netlist}" for name in missing[:10]]
    if len(missing) > 10:
        mismatches.append(f"MISMATCH {len(missing) - 10} more trunk nets missing from the netlist")
    for line in mismatches:
        print(line)
    figures = (f"{counted['nets']} trunk nets ({counted['clk']} on clk), {counted['segments']} segments, "
               f"{counted['pin access']} pin access, {counted['patches']} patches, {stated['vias']} vias (as stated), "
               f"{counted['off rule']} off rule")
    if mismatches or counted["off rule"]:
        fail(figures)
    print(f"PASS trunk report: {figures}; every trunk net is in the netlist")


if __name__ == "__main__":
    main()
