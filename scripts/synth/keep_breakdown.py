#!/usr/bin/env python3
import argparse
import collections
import json
import os
import re
import shutil
import subprocess
import sys

KEEP_LINE = "setattr -set keep 1 {t:$_DFF_P_}"

FLOP_TYPE = r"\$_(?:S?DFF|DFFSR|ALDFF)\w*_"
IDENTICAL = re.compile(r"^\s+Cell `(\S+)' is identical to cell `(\S+)'\.$")
REDIRECT = re.compile(r"^\s+Redirecting output \\Q: (.+) = (.+)$")
REMOVE = re.compile(r"^\s+Removing (\$\S+) cell `(\S+)' from module `(\S+)'\.$")
CONSTANT = re.compile(r"^Setting constant ([01x])-bit at position (\d+) on (\S+) \((\$\S+)\) from module (\S+)\.$")
CONVERT = re.compile(r"^Adding (EN|SRST|ARST|CE) signal on (\S+) \((\$\S+)\) from module (\S+) \(.*\bQ = (.+?)(?:, rval = \S+)?\)\.$")
CLEAN_MODULE = re.compile(r"^Finding unused cells or wires in module (\S+)\.\.$")
UNUSED = re.compile(r"^\s+removing unused `(\$\S+)' cell `(\S+)'\.$")
MODULE = re.compile(r"^module (\S+)\s*\(")
INSTANCE = re.compile(r"^\s+(\\\S+|[A-Za-z_]\w*)\s+(\\\S+|[A-Za-z_][\w$]*)\s*\(")
SUFFIX = re.compile(r"\$_[A-Z0-9_]+_$")


def fail(message):
    sys.exit(f"keep_breakdown: {message}")


def plain_name(name):
    return name[1:] if name.startswith("\\") else name


def wire_bit(text):
    # Yosys prints a bit as "\name [3]" and a one-bit wire as "\name".
    match = re.fullmatch(r"\\(\S+?)(?: \[(\d+)\])?", text.strip())
    if not match:
        return None
    return match.group(1) + (f"[{match.group(2)}]" if match.group(2) is not None else "")


def register_base(bit):
    return re.sub(r"\[\d+\]$", "", bit)


def module_kind(module):
    return plain_name(module).split("$", 1)[0]


# SYNTHESIS

def export_tree(repo, commit, target):
    if os.path.exists(target):
        shutil.rmtree(target)
    os.makedirs(target)
    archive = subprocess.run(["git", "-C", repo, "archive", "--format=tar", commit], capture_output=True)
    if archive.returncode:
        fail(f"git archive {commit}: {archive.stderr.decode().strip()}")
    subprocess.run(["tar", "-x", "-C", target], input=archive.stdout, check=True)


def synthesize(scratch, source, lanes):
    flow_home = os.environ.get("FLOW_HOME")
    if not flow_home:
        fail("FLOW_HOME is not set")

    kit = os.path.join(scratch, "kit")
    status = subprocess.run([sys.executable, "scripts/kit/make_kit.py", "--target", os.path.join(kit, "ihp-sg13g2")],
                            cwd=source, capture_output=True, text=True)
    if status.returncode:
        fail(f"kit build failed: {status.stdout}{status.stderr}")

    names = os.path.join(source, "flow", "synth_names.tcl")
    with open(names) as handle:
        lines = handle.readlines()
    kept = [line for line in lines if line.strip() == KEEP_LINE]
    if len(kept) != 1:
        fail(f"{names} has {len(kept)} lines '{KEEP_LINE}', expected 1")
    plain = os.path.join(scratch, "synth_names_plain.tcl")
    with open(plain, "w") as handle:
        handle.writelines(line for line in lines if line.strip() != KEEP_LINE)

    with open(os.path.join(source, "design.json")) as handle:
        rtl = " ".join(json.load(handle)["files"])

    work = os.path.join(scratch, "flow")
    if os.path.exists(work):
        shutil.rmtree(work)
    for variant, canonicalize in (("keep", names), ("plain", plain)):
        # The debug flag makes opt_merge and opt_clean log every cell that they remove.
        command = ["make", "--no-print-directory", "-f", os.path.join(flow_home, "Makefile"),
                   f"DESIGN_CONFIG={source}/flow/config.mk", f"WORK_HOME={work}", f"FLOW_VARIANT={variant}",
                   f"FPR_ROOT={source}", "FPR_PYTHON=python3", f"LANES={lanes}", f"FPR_RTL_FILES={rtl}",
                   f"PLATFORM_HOME={kit}", f"SYNTH_CANONICALIZE_TCL={canonicalize}", "YOSYS_FLAGS=-g", "NUM_CORES=1",
                   results(scratch, variant, "1_2_yosys.v")]
        print(f"keep_breakdown: synthesizing {variant} at LANES={lanes}", file=sys.stderr)
        with open(os.path.join(scratch, f"{variant}.make.log"), "w") as log:
            status = subprocess.run(command, cwd=source, stdout=log, stderr=subprocess.STDOUT)
        if status.returncode:
            fail(f"{variant} synthesis failed (exit {status.returncode}), see {log.name}")


def results(scratch, variant, name):
    return os.path.join(scratch, "flow", "results", "ihp-sg13g2", "gienah_fpr", variant, name)


def logs(scratch, variant):
    folder = os.path.join(scratch, "flow", "logs", "ihp-sg13g2", "gienah_fpr", variant)
    return [os.path.join(folder, name) for name in ("1_1_yosys_canonicalize.log", "1_2_yosys.log")]


# NETLIST

def flop_cells(liberty):
    cells = set()
    current = None
    with open(liberty) as handle:
        for line in handle:
            match = re.match(r"\s*cell\s*\(\s*\"?(\w+)\"?\s*\)", line)
            if match:
                current = match.group(1)
            elif current and re.match(r"\s*ff\s*\(", line):
                cells.add(current)
    if not cells:
        fail(f"no flip-flop cells in {liberty}")
    return cells


def netlist_flops(path, flop_types):
    if not os.path.isfile(path):
        fail(f"missing netlist {path}")
    flops = set()
    instances = collections.Counter()
    module = None
    with open(path) as handle:
        for line in handle:
            match = MODULE.match(line)
            if match:
                module = match.group(1)
                continue
            match = INSTANCE.match(line)
            if not match or module is None:
                continue
            kind, name = match.groups()
            if kind in flop_types:
                flops.add((module, name))
            elif kind not in ("module", "input", "output", "wire", "assign", "inout"):
                instances[kind] += 1
    for module in {module for module, _ in flops}:
        if instances[module] > 1:
            fail(f"{path}: module {module} is instanced {instances[module]} times, counts would need weights")
    return flops


# LOGS

def read_log(path):
    if not os.path.isfile(path):
        fail(f"missing log {path}")
    with open(path, errors="replace") as handle:
        lines = handle.read().splitlines()
    if not any(line.startswith("End of script.") for line in lines[-20:]):
        fail(f"{path} does not end with yosys's 'End of script.' line, the run is incomplete")
    if not any("Executing OPT_MERGE pass" in line for line in lines) and "1_2_" in path:
        fail(f"{path} has no opt_merge pass")
    return lines


def log_events(paths):
    merged = {}
    constant = {}
    unused = {}
    converted = collections.defaultdict(list)
    for path in paths:
        lines = read_log(path)
        clean_module = None
        for number, line in enumerate(lines):
            where = f"{path}:{number + 1}"

            # opt_merge
            match = REMOVE.match(line)
            if match and re.fullmatch(FLOP_TYPE, match.group(1)):
                kind, name, module = match.groups()
                identical = IDENTICAL.match(lines[number - 2]) if number >= 2 else None
                redirect = REDIRECT.match(lines[number - 1])
                if not identical or not redirect or identical.group(1) != name:
                    fail(f"{where}: flop removal without its 'identical' and 'Redirecting output \\Q' lines")
                removed_bit, kept_bit = wire_bit(redirect.group(1)), wire_bit(redirect.group(2))
                if removed_bit is None or kept_bit is None:
                    fail(f"{where}: cannot read the Q bits in '{line.strip()}' / '{redirect.group(0).strip()}'")
                merged.setdefault((module, name), (identical.group(2), removed_bit, kept_bit, where))
                continue
            if REMOVE.match(line) is None and "Removing $_" in line and "DFF" in line and " cell " in line:
                fail(f"{where}: unreadable flop removal '{line.strip()}'")

            # opt_dff
            if line.startswith("Setting constant"):
                match = CONSTANT.match(line)
                if not match:
                    fail(f"{where}: unreadable line '{line}'")
                value, position, name, kind, module = match.groups()
                if re.fullmatch(FLOP_TYPE, kind):
                    constant.setdefault(("\\" + module, name_with_slash(name)), (value, where))
                continue
            if re.match(r"^Adding \w+ signal on ", line):
                match = CONVERT.match(line)
                if not match:
                    fail(f"{where}: unreadable line '{line}'")
                _, name, kind, module, q_text = match.groups()
                bit = wire_bit(q_text)
                if bit is not None:
                    converted[("\\" + module, bit)].append((name_with_slash(name), where))
                continue

            # opt_clean
            match = CLEAN_MODULE.match(line)
            if match:
                clean_module = match.group(1)
                continue
            match = UNUSED.match(line)
            if match and re.fullmatch(FLOP_TYPE, match.group(1)):
                if clean_module is None:
                    fail(f"{where}: unused flop outside a module section")
                unused.setdefault((clean_module, match.group(2)), where)
    return merged, constant, unused, converted


def name_with_slash(name):
    return name if name.startswith("$") or name.startswith("\\") else "\\" + name


# BREAKDOWN

def register_of(module, name, converted_keep):
    # A flop named by the flow's last rename carries its Q wire, which can be a port. The keep log ties that
    # wire back to the register that synth_names.tcl named.
    bit = plain_name(SUFFIX.sub("", name))
    if name.endswith("$_DFF_P_"):
        return bit
    for source, _ in converted_keep.get((module, bit), []):
        if source.endswith("$_DFF_P_"):
            return plain_name(SUFFIX.sub("", source))
    return bit


def survivor(module, partner, kept_bit, converted):
    if partner.endswith("$_DFF_P_"):
        return partner
    for source, _ in converted.get((module, kept_bit), []):
        if source.endswith("$_DFF_P_"):
            return source
    fail(f"cannot name the register that {plain_name(module)}/{partner} stands for")


def rtl_keep(path):
    kept = set()
    module = None
    keep = False
    with open(path) as handle:
        for line in handle:
            words = line.split()
            if not words:
                continue
            if words[0] == "module":
                module = words[1]
            elif words[0] == "attribute":
                keep = keep or (words[1] == "\\keep" and re.fullmatch(r"(\d+')?0*1", words[2]) is not None)
                continue
            elif words[0] == "cell" and keep:
                kept.add((module, words[2]))
            keep = False
    return kept


def merge_kind(module, removed, kept, rtl_kept):
    if (module, removed) in rtl_kept or (module, kept) in rtl_kept:
        return "copy with RTL keep"
    if register_base(plain_name(SUFFIX.sub("", removed))) == register_base(plain_name(SUFFIX.sub("", kept))):
        return "bits of one register"
    return "equal registers"


def breakdown(scratch, liberty):
    flop_types = flop_cells(liberty)
    keep = netlist_flops(results(scratch, "keep", "1_2_yosys.v"), flop_types)
    plain = netlist_flops(results(scratch, "plain", "1_2_yosys.v"), flop_types)
    merged, constant, unused, converted = log_events(logs(scratch, "plain"))
    _, constant_keep, _, converted_keep = log_events(logs(scratch, "keep"))
    rtl_kept = rtl_keep(results(scratch, "plain", "1_1_yosys_canonicalize.rtlil"))

    keep_only = keep - plain
    plain_only = plain - keep

    # Survivors under another name
    renamed = {}
    for module, name in sorted(plain_only):
        bit = plain_name(SUFFIX.sub("", name))
        sources = [source for source, _ in converted.get((module, bit), []) if (module, source) in keep_only]
        if len(sources) != 1:
            fail(f"plain flop {plain_name(module)}/{name} matches {len(sources)} keep flops, expected 1")
        renamed[(module, sources[0])] = name

    rows = collections.Counter()
    evidence = []
    for module, name in sorted(keep_only):
        if (module, name) in renamed:
            continue
        bit = plain_name(SUFFIX.sub("", name))
        register = register_of(module, name, converted_keep)
        cell = "\\" + register + "$_DFF_P_"
        cause = None
        if (module, name) in merged:
            partner, _, kept_bit, where = merged[(module, name)]
            cause = ("merged", survivor(module, partner, kept_bit, converted), where)
        elif (module, name) in constant:
            value, where = constant[(module, name)]
            cause = (f"constant {value}", "", where)
        elif (module, name) in unused:
            cause = ("unused", "", unused[(module, name)])
        else:
            hits = [(key, event) for key, event in merged.items()
                    if key[0] == module and key[1].startswith("$") and event[1] == bit]
            if len(hits) == 1:
                partner, _, kept_bit, where = hits[0][1]
                cause = ("merged", survivor(module, partner, kept_bit, converted), where)
        if cause is None:
            fail(f"no plain-log event removes {plain_name(module)}/{name}")
        kind, partner, where = cause
        if kind == "merged":
            kind = merge_kind(module, cell, partner, rtl_kept)
            partner = register_base(plain_name(SUFFIX.sub("", partner)))
        rows[(module_kind(module), register_base(register), kind, partner, module)] += 1
        evidence.append((plain_name(module), name, register, kind, partner, where))

    extra = len(keep) - len(plain)
    if sum(rows.values()) != extra:
        fail(f"{sum(rows.values())} flops classified, but keep {len(keep)} - plain {len(plain)} = {extra}")

    # Constants in the keep run
    held = sorted(key for key in constant_keep if key in keep)
    if held:
        fail(f"{len(held)} flops set constant in the keep run are still in its netlist, first {held[0]}")
    return keep, plain, renamed, rows, evidence, len(constant_keep)


def report(keep, plain, renamed, rows, evidence, constants, scratch):
    print(f"keep netlist   {len(keep)} flops")
    print(f"plain netlist  {len(plain)} flops")
    print(f"difference     {len(keep) - len(plain)} flops")
    print(f"opt_dff set {constants} flops constant in the keep run, none of them is in its netlist")
    for (module, name), other in sorted(renamed.items()):
        print(f"same flop, other name: {plain_name(module)}/{name} (keep) is {other} (plain)")
    print()

    grouped = collections.defaultdict(lambda: [0, set()])
    for (module, register, kind, partner, instance), count in rows.items():
        grouped[(module, register, kind, partner)][0] += count
        grouped[(module, register, kind, partner)][1].add(instance)
    header = ("module", "register", "kind", "merged into", "instances", "flops")
    table = [header] + [(module, register, kind, partner or "-", str(len(instances)), str(count))
                        for (module, register, kind, partner), (count, instances) in sorted(grouped.items())]
    widths = [max(len(row[column]) for row in table) for column in range(len(header))]
    for row in table:
        print("  ".join(cell.ljust(width) for cell, width in zip(row, widths)).rstrip())
    print()

    kinds = collections.Counter()
    for (_, _, kind, _, _), count in rows.items():
        kinds[kind] += count
    for kind, count in sorted(kinds.items()):
        print(f"{kind:22} {count}")
    print(f"{'total':22} {sum(kinds.values())}")

    path = os.path.join(scratch, "evidence.txt")
    with open(path, "w") as handle:
        for row in evidence:
            handle.write("\t".join(row) + "\n")
    print(f"log line of every flop: {path}")


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("scratch")
    parser.add_argument("--commit", default="HEAD")
    parser.add_argument("--lanes", type=int, default=6)
    parser.add_argument("--reuse", action="store_true", help="parse the netlists and logs already in scratch")
    options = parser.parse_args()

    scratch = os.path.abspath(options.scratch)
    source = os.path.join(scratch, "source")
    if not options.reuse:
        repo = os.path.dirname(os.path.dirname(os.path.dirname(os.path.abspath(__file__))))
        export_tree(repo, options.commit, source)
        synthesize(scratch, source, options.lanes)

    liberty = os.path.join(scratch, "kit", "ihp-sg13g2", "lib", "sg13g2_stdcell_slow_1p08V_125C.lib")
    report(*breakdown(scratch, liberty), scratch)


if __name__ == "__main__":
    main()
