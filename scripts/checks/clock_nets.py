import odb


def is_leaf(master):
    return master.isBlock() or master.isSequential() or master.findMTerm("GCLK") is not None


def passes_clock(master):
    return not master.isBlock() and (not master.isSequential() or master.findMTerm("GCLK") is not None)


# Every net from a clock port through buffers, inverters and clock gates. A trunk net drives no register,
# macro or clock gate.
def trunk_nets(block, roots):
    trunks = []
    leaves = 0
    for root in roots:
        bterm = block.findBTerm(root)
        if bterm is None or bterm.getNet() is None:
            raise ValueError(f"no net on port {root}")
        pending = [bterm.getNet()]
        seen = set()
        while pending:
            net = pending.pop()
            if net.getId() in seen:
                continue
            seen.add(net.getId())
            sinks = [iterm for iterm in net.getITerms() if iterm.isInputSignal()]
            if any(is_leaf(iterm.getInst().getMaster()) for iterm in sinks):
                leaves += 1
            else:
                trunks.append((root, net))
            for iterm in sinks:
                for output in iterm.getInst().getITerms():
                    if output.isOutputSignal() and output.getNet() is not None and passes_clock(output.getInst().getMaster()):
                        pending.append(output.getNet())
    return trunks, leaves


def wire_shapes(wire):
    paths = odb.dbWirePathItr()
    paths.begin(wire)
    path = odb.dbWirePath()
    piece = odb.dbWirePathShape()
    while paths.getNextPath(path):
        while paths.getNextShape(piece):
            yield piece.shape
