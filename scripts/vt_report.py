import argparse
import glob
import os
import re
import sys

import openroad

MAX_SLVT = 32.0
MIN_RVT = 30.0
CLASSES = {"L": "LVT", "R": "RVT", "SL": "SLVT"}
EXCLUDED = ("TAPCELL", "FILLER", "DECAP")
MACRO_LIBERTY = ["fakeram_256x64.lib", "fakeram7_64x256.lib"]

problems = []


def percent(part, whole):
    return 100.0 * part / whole if whole else 0.0


def liberty_files(flow_home):
    directory = os.path.join(flow_home, "platforms", "asap7", "lib", "NLDM")
    files = []
    for threshold in ("RVT", "LVT", "SLVT"):
        # the multi-bit flop libraries marked FAKE have no LEF in the platform and are never placed
        found = sorted(path for path in glob.glob(os.path.join(directory, f"asap7sc7p5t_*_{threshold}_TT_*.lib*"))
                       if "FAKE" not in os.path.basename(path))
        if not found:
            problems.append(f"no TT Liberty files for {threshold} in {directory}")
        files += found
    for name in MACRO_LIBERTY:
        path = os.path.join(directory, name)
        if not os.path.isfile(path):
            problems.append(f"missing {path}")
        files.append(path)
    return files


def tcl(design, command):
    if design.evalTclString(f"catch {{{command}}} vt_report_result") != "0":
        raise RuntimeError(f"{command}: {design.evalTclString('set vt_report_result')}")
    return design.evalTclString("set vt_report_result")


def group_of(master):
    name = master.getName()
    if master.isBlock():
        return "macro", name
    for excluded in EXCLUDED:
        if name.startswith(excluded):
            return "excluded", excluded
    match = re.search(r"_(SL|L|R)$", name)
    if match:
        return "mix", CLASSES[match.group(1)]
    return "unknown", name


def main():
    parser = argparse.ArgumentParser(description="Vt mix and TT leakage by Vt class of a placed or routed block")
    parser.add_argument("odb")
    parser.add_argument("report")
    parser.add_argument("--sdc", help="constraints that set the clocks for the state probabilities")
    parser.add_argument("--flow-home", default=os.environ.get("FLOW_HOME", "/opt/orfs/flow"))
    arguments = parser.parse_args()

    for path in (arguments.odb, arguments.sdc):
        if path and not os.path.isfile(path):
            print(f"FAIL cannot read {path}")
            return 1
    libraries = liberty_files(arguments.flow_home)
    if problems:
        for problem in problems:
            print(f"FAIL {problem}")
        return 1

    # libraries, then the database
    tech = openroad.Tech()
    design = openroad.Design(tech)
    try:
        tcl(design, "suppress_message STA 1212")
        for library in libraries:
            tech.readLiberty(library)
        design.readDb(arguments.odb)
        if arguments.sdc:
            tcl(design, f"read_sdc {{{arguments.sdc}}}")
    except RuntimeError as error:
        print(f"FAIL {error}")
        return 1
    block = design.getBlock()
    if block is None:
        print(f"FAIL no block in {arguments.odb}")
        return 1
    timing = openroad.Timing(design)
    corner = timing.getCorners()[0]
    micron = block.getDbUnitsPerMicron()

    # instances by group and class
    rows = {}
    modelled = {}
    for inst in block.getInsts():
        master = inst.getMaster()
        group, label = group_of(master)
        row = rows.setdefault((group, label), {"instances": 0, "area": 0.0, "leakage": 0.0, "unmodelled": 0})
        row["instances"] += 1
        row["area"] += master.getWidth() * master.getHeight() / (micron * micron)

        name = master.getName()
        if name not in modelled:
            modelled[name] = int(tcl(design, f"llength [get_lib_cells -quiet {{{name}}}]")) > 0
            if not modelled[name] and group in ("mix", "macro"):
                problems.append(f"no TT Liberty model for {name}")
        if modelled[name]:
            row["leakage"] += timing.staticPower(inst, corner)
        else:
            row["unmodelled"] += 1

    for (group, label), row in rows.items():
        if group == "unknown":
            problems.append(f"{row['instances']} instances of {label} have no Vt suffix")

    empty = {"instances": 0, "area": 0.0, "leakage": 0.0, "unmodelled": 0}
    mix = {label: rows.get(("mix", label), empty) for label in CLASSES.values()}
    mix_total = {key: sum(row[key] for row in mix.values()) for key in empty}
    block_total = {key: sum(row[key] for row in rows.values()) for key in empty}
    mix_instances = mix_total["instances"]
    mix_area = mix_total["area"]
    block_leakage = block_total["leakage"]
    if mix_instances == 0:
        problems.append("no standard cells in the Vt mix")

    # table
    lines = ["group\tclass\tinstances\tinstances_pct_of_mix\tarea_um2\tarea_pct_of_mix\tleakage_uw\tleakage_pct_of_block"]

    def line(group, label, row, in_mix):
        instance_share = f"{percent(row['instances'], mix_instances):.2f}" if in_mix else ""
        area_share = f"{percent(row['area'], mix_area):.2f}" if in_mix else ""
        # cells without a Liberty model (taps, fill, decap) add no leakage
        if row["instances"] and row["unmodelled"] == row["instances"]:
            leakage = "no model"
            leakage_share = ""
        else:
            leakage = f"{row['leakage'] * 1e6:.3f}"
            leakage_share = f"{percent(row['leakage'], block_leakage):.2f}"
        lines.append(f"{group}\t{label}\t{row['instances']}\t{instance_share}\t{row['area']:.3f}\t{area_share}\t"
                     f"{leakage}\t{leakage_share}")

    for label in CLASSES.values():
        line("mix", label, mix[label], True)
    line("mix", "total", mix_total, True)
    for (group, label), row in sorted(rows.items()):
        if group != "mix":
            line(group, label, row, False)
    line("block", "total", block_total, False)

    # limits of the mix
    checks = []
    for measure, key, total in (("instances", "instances", mix_instances), ("area", "area", mix_area)):
        slvt = percent(mix["SLVT"][key], total)
        rvt = percent(mix["RVT"][key], total)
        checks.append((f"slvt_{measure}", slvt, f"at most {MAX_SLVT:g}", slvt <= MAX_SLVT))
        checks.append((f"rvt_{measure}", rvt, f"at least {MIN_RVT:g}", rvt >= MIN_RVT))

    lines += ["", "check\tmeasured_pct\tlimit_pct\tverdict"]
    for name, measured, limit, passed in checks:
        lines.append(f"{name}\t{measured:.2f}\t{limit}\t{'pass' if passed else 'FAIL'}")
    for problem in problems:
        lines.append(f"error\t\t\t{problem}")

    with open(arguments.report, "w") as report:
        report.write("\n".join(lines) + "\n")

    print(f"database {arguments.odb}, TT leakage from {len(libraries)} Liberty files")
    print("\n".join(lines))
    failed = problems or not all(passed for _, _, _, passed in checks)
    print(f"vt_report: {'FAIL' if failed else 'PASS'}, written to {arguments.report}")
    return 1 if failed else 0


if __name__ == "__main__":
    sys.exit(main())
