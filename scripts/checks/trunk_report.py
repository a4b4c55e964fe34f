import argparse
import sys
from pathlib import Path

import odb

sys.path.insert(0, str(Path(__file__).resolve().parent))
from clock_nets import trunk_nets, wire_shapes  # noqa: E402
from verdict import CannotRun, main  # noqa: E402

RESULTS = "build/flow/results/ihp-sg13g2/gienah_fpr/base"
ROOTS = ("clk", "apb_pclk")
TRUNK_LAYERS = ("Metal4", "Metal5")
PIN_ACCESS_UM = 2.0                    # longest wire below Metal4 that may land on a pin

parser = argparse.ArgumentParser()
parser.add_argument("--odb", default=f"{RESULTS}/6_final.odb")
parser.add_argument("--report", default="build/checks/trunk_report.txt")
options = parser.parse_args()


def touches(box, boxes):
    return any(box.xMin() <= other.xMax() and other.xMin() <= box.xMax() and
               box.yMin() <= other.yMax() and other.yMin() <= box.yMax() for other in boxes)


def check():
    database = odb.dbDatabase.create()
    if not Path(options.odb).exists() or odb.read_db(database, options.odb) is None:
        raise CannotRun(f"cannot read {options.odb}")
    block = database.getChip().getBlock()
    dbu = block.getDbUnitsPerMicron()

    # CLOCK NETWORK
    try:
        trunks, leaves = trunk_nets(block, ROOTS)
    except ValueError as error:
        raise CannotRun(str(error))
    if not trunks:
        raise CannotRun("the clock network has no trunk net; the tree is not built")

    # SEGMENTS
    lines = []
    failures = []
    counts = {"segments": 0, "pin access": 0, "vias": 0}
    for root, net in trunks:
        pins = [iterm.getBBox() for iterm in net.getITerms()] + [bterm.getBBox() for bterm in net.getBTerms()]
        rule = net.getNonDefaultRule()
        driver = next((f"{iterm.getInst().getName()}/{iterm.getMTerm().getName()}" for iterm in net.getITerms()
                       if iterm.isOutputSignal()), f"port {root}")
        lines.append(f"net {net.getName()} ({root}) from {driver}, {len(pins) - 1} sinks, "
                     f"rule {rule.getName() if rule else 'default'}")
        wire = net.getWire()
        if wire is None:
            failures.append(f"{net.getName()}: not routed")
            lines.append("  not routed")
            continue
        for shape in wire_shapes(wire):
            if shape.isVia():
                counts["vias"] += 1
                continue
            layer = shape.getTechLayer().getName()
            width = min(shape.getDX(), shape.getDY())
            length = max(shape.getDX(), shape.getDY()) - width
            default = shape.getTechLayer().getWidth()
            counts["segments"] += 1
            if layer in TRUNK_LAYERS and width >= 2 * default:
                status = "ok"
            elif layer not in TRUNK_LAYERS and length <= PIN_ACCESS_UM * dbu and touches(shape.getBox(), pins):
                status = "pin access"
                counts["pin access"] += 1
            elif layer in TRUNK_LAYERS:
                status = f"OFF RULE: {width / dbu:.2f} um wide, needs {2 * default / dbu:.2f}"
            else:
                status = f"OFF RULE: on {layer}"
            lines.append(f"  {layer:<7} width {width / dbu:5.2f} um  length {length / dbu:8.2f} um  "
                         f"({shape.xMin() / dbu:.2f}, {shape.yMin() / dbu:.2f}) to "
                         f"({shape.xMax() / dbu:.2f}, {shape.yMax() / dbu:.2f})  {status}")
            if status.startswith("OFF"):
                failures.append(f"{net.getName()}: {layer} segment at ({shape.xMin() / dbu:.2f}, "
                                f"{shape.yMin() / dbu:.2f}) {status[10:]}")

    # REPORT
    summary = (f"{len(trunks)} trunk nets ({sum(1 for root, _ in trunks if root == 'clk')} on clk), {leaves} leaf nets, "
               f"{counts['segments']} wire segments, {counts['pin access']} of them pin access, {counts['vias']} vias, "
               f"{len(failures)} off rule")
    report = Path(options.report)
    report.parent.mkdir(parents=True, exist_ok=True)
    report.write_text("\n".join([
        "Clock trunk report of gienah_fpr",
        f"layout {options.odb}",
        f"rule: trunk wires on {' or '.join(TRUNK_LAYERS)} at twice the layer's default width; vias, and wires "
        f"below Metal4 of up to {PIN_ACCESS_UM} um that land on a pin of the net, are pin access",
        summary, "", *lines, ""]))
    print(summary)
    print(f"report: {report}")
    return failures


main("trunk rule", check)
