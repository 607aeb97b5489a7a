# Threshold-voltage mix of a placed database

import argparse
import os
import re
import sys

import odb

SLVT_MAX = 35.0
RVT_MIN = 30.0
SUFFIX = re.compile(r"_ASAP7_75t_(SL|L|R)$")
CLASSES = {"SL": "SLVT", "L": "LVT", "R": "RVT"}


# Exit 1 when the design fails, 2 when the check cannot run
def stop(message, code):
    print(f"vt_count: {message}")
    print("vt_count: FAIL")
    sys.exit(code)


# Cells outside the shares, by kind: taps, fillers, decaps, antenna cells and macros
def physical_kind(master):
    if master.isBlock():
        return f"macro {master.getName()}"
    kind = master.getType()
    if kind == "CORE_WELLTAP":
        return "tap"
    if kind == "CORE_ANTENNACELL":
        return "antenna"
    if kind == "CORE_SPACER":
        return "decap" if master.getName().startswith("DECAP") else "filler"
    return None


def main():
    root = os.path.dirname(os.path.dirname(os.path.abspath(__file__)))
    parser = argparse.ArgumentParser(description="Count SLVT, LVT and RVT standard cells")
    parser.add_argument("database")
    parser.add_argument("--report", default=os.path.join(root, "build", "ownchecks", "vt_count.rpt"))
    parser.add_argument("--fault", action="store_true",
                        help="swap every RVT cell to SLVT in memory first, which must fail")
    args = parser.parse_args()

    if not os.path.isfile(args.database):
        stop(f"{args.database} not found", 2)
    print(f"vt_count: reading {args.database}")
    db = odb.dbDatabase.create()
    if odb.read_db(db, args.database) is None or db.getChip() is None or db.getChip().getBlock() is None:
        stop(f"cannot read a block from {args.database}", 2)
    block = db.getChip().getBlock()
    print(f"vt_count: {len(block.getInsts())} instances in {block.getName()}")

    # Swap RVT cells to their SLVT twins
    if args.fault:
        swapped = 0
        for inst in block.getInsts():
            master = inst.getMaster()
            if physical_kind(master) is None and master.getName().endswith("_ASAP7_75t_R"):
                twin = db.findMaster(master.getName()[:-1] + "SL")
                if twin is not None and inst.swapMaster(twin):
                    swapped += 1
        if swapped == 0:
            stop("fault: no RVT cell could be swapped to SLVT", 2)
        print(f"vt_count: fault: {swapped} RVT cells swapped to SLVT in memory")

    # Sort the instances
    counts = {"SLVT": 0, "LVT": 0, "RVT": 0}
    aside = {}
    unknown = {}
    for inst in block.getInsts():
        master = inst.getMaster()
        kind = physical_kind(master)
        if kind is not None:
            aside[kind] = aside.get(kind, 0) + 1
            continue
        match = SUFFIX.search(master.getName())
        if match:
            counts[CLASSES[match.group(1)]] += 1
        else:
            unknown[master.getName()] = unknown.get(master.getName(), 0) + 1
    if unknown:
        names = ", ".join(f"{name} ({n})" for name, n in sorted(unknown.items()))
        stop(f"no Vt flavour in the name of {names}", 2)

    total = sum(counts.values())
    if total == 0:
        stop("the database holds no standard cells", 2)
    shares = {vt: 100.0 * n / total for vt, n in counts.items()}
    print(f"vt_count: {total} standard cells sorted, {sum(aside.values())} other instances set apart")

    # Judge
    problems = []
    if shares["SLVT"] > SLVT_MAX:
        problems.append(f"SLVT share {shares['SLVT']:.1f}% is above {SLVT_MAX:.0f}%")
    if shares["RVT"] < RVT_MIN:
        problems.append(f"RVT share {shares['RVT']:.1f}% is below {RVT_MIN:.0f}%")

    lines = [f"Vt mix of {os.path.abspath(args.database)}", ""]
    lines.append(f"{'Flavour':<28}{'Cells':>8}{'Share':>9}")
    for vt in ("SLVT", "LVT", "RVT"):
        lines.append(f"{vt:<28}{counts[vt]:>8}{shares[vt]:>8.1f}%")
    lines.append(f"{'standard cells':<28}{total:>8}")
    lines.append("")
    lines.append(f"{'Not in the shares':<28}{'Cells':>8}")
    for kind in sorted(aside):
        lines.append(f"{kind:<28}{aside[kind]:>8}")
    lines.append("")
    lines.append(f"Bounds: SLVT at most {SLVT_MAX:.0f}%, RVT at least {RVT_MIN:.0f}% of the standard cells")
    lines += problems or ["Both bounds are met."]
    os.makedirs(os.path.dirname(os.path.abspath(args.report)), exist_ok=True)
    with open(args.report, "w") as handle:
        handle.write("\n".join(lines) + "\n")
    for line in lines[2:]:
        if line:
            print(f"vt_count: {line}")
    print(f"vt_count: report written to {args.report}")
    if problems:
        stop(f"{len(problems)} problems, the first: {problems[0]}", 1)
    print("vt_count: PASS")
    sys.exit(0)


# A crash is a check that cannot run
try:
    main()
except Exception as error:
    stop(f"crashed: {type(error).__name__}: {error}", 2)
