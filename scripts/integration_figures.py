#!/usr/bin/env python3
import argparse
import collections
import glob
import json
import os
import re
import sys

SECTIONS = [
    "Outline and placement",
    "Pins",
    "Supplies and power grid",
    "Layers",
    "Clock",
    "Constraints and timing views",
    "Timing models",
    "Streams",
    "Scan",
    "Power",
    "Estimates",
    "Abstract",
    "Known limitations",
]

CORNERS = {"slow": "SS", "typical": "TT", "fast": "FF"}


class Figures:
    def __init__(self, roots):
        self.roots = roots
        self.lines = collections.defaultdict(list)
        self.missing = []

    def where(self, path):
        path = os.path.abspath(path)
        best = None
        for root in self.roots:
            root = os.path.abspath(root)
            if path.startswith(root + os.sep):
                relative = os.path.relpath(path, root)
                if best is None or len(relative) < len(best):
                    best = relative
        return best or path

    def add(self, section, text, source):
        if isinstance(source, (list, tuple)):
            source = ", ".join(self.where(item) for item in source)
        else:
            source = self.where(source)
        self.lines[section].append(f"{section}: {text} ({source})")

    def lost(self, section, figure, looked):
        line = f"NOT FOUND: {figure} ({looked})"
        self.lines[section].append(line)
        self.missing.append(line)

    def report(self):
        for section in SECTIONS:
            if not self.lines[section]:
                continue
            print(section)
            for line in self.lines[section]:
                print("  " + line)
            print()
        count = sum(len(lines) for lines in self.lines.values())
        print(f"{count - len(self.missing)} figures found, {len(self.missing)} not found")
        for line in self.missing:
            print(line)


def number(value, digits=1):
    return f"{value:,.{digits}f}"


def signed(value, digits=1):
    return f"{value:+,.{digits}f}"


def read(path):
    with open(path, errors="replace") as handle:
        return handle.read()


def first(*paths):
    for path in paths:
        if path and os.path.isfile(path):
            return path
    return None


# sign-off report and its checks

def load_report(signoff):
    path = os.path.join(signoff, "report.json")
    data = json.load(open(path))
    checks = data.get("checks", {})
    if isinstance(checks, list):
        checks = dict(checks)
    items = {}
    notes = {}
    for name, check in checks.items():
        for item in check.get("items", []):
            items[f"{name}/{item['name']}"] = item.get("text", "")
        notes[name] = check.get("notes", [])
    return path, data.get("figures", {}), items, notes


def signoff_figures(out, signoff):
    try:
        path, figures, items, notes = load_report(signoff)
    except (OSError, ValueError) as error:
        out.lost("Outline and placement", "every sign-off figure", f"report.json in {signoff}: {error}")
        return None

    def figure(section, key, label, unit, scale=1.0, digits=1):
        if key in figures and figures[key] is not None:
            value = figures[key] * scale
            out.add(section, f"{label} {number(value, digits)} {unit}".rstrip(), path)
            return value
        out.lost(section, label, f"figure {key} in report.json")
        return None

    section = "Outline and placement"
    width = figures.get("die_width_um")
    height = figures.get("die_height_um")
    if width and height:
        out.add(section, f"outline {width:.3f} x {height:.3f} um, {number(figures.get('die_area_um2', width * height), 0)} um2", path)
    else:
        out.lost(section, "outline", "die_width_um and die_height_um in report.json")
    core_width = figures.get("core_width_um")
    core_height = figures.get("core_height_um")
    if core_width and core_height:
        out.add(section, f"core {core_width:.3f} x {core_height:.3f} um", path)
    else:
        out.lost(section, "core", "core_width_um and core_height_um in report.json")
    figure(section, "placed_cells", "placed cells", "", digits=0)
    figure(section, "cell_area_um2", "cell area", "um2", digits=0)
    figure(section, "utilisation_pct", "utilization of the core with taps and macros", "%", digits=1)

    section = "Layers"
    used = []
    for layer in ["M1", "M2", "M3", "M4", "M5", "M6", "M7", "M8", "M9", "Pad"]:
        key = f"wire_length_{layer}_um"
        if key in figures:
            out.add(section, f"signal wire on {layer} {number(figures[key], 0)} um", path)
            if figures[key] > 0:
                used.append(layer)
        else:
            out.lost(section, f"signal wire on {layer}", f"{key} in report.json")
    if used:
        out.add(section, f"layers carrying signal wire {', '.join(used)}", path)
    figure(section, "wire_length_um", "signal wire in all", "um", digits=0)
    figure(section, "vias", "vias", "", digits=0)

    section = "Clock"
    for corner in ["SS", "TT", "FF"]:
        figure(section, f"clock_arrival_clk_func_{corner}_ns", f"{corner} mean register arrival in sign-off", "ps", 1000.0, 1)

    section = "Constraints and timing views"
    figure(section, "setup_slack_func_SS_ns", "sign-off setup slack at SS in func", "ps", 1000.0, 1)
    figure(section, "setup_slack_shift_SS_ns", "sign-off setup slack at SS in shift", "ns", 1.0, 2)
    figure(section, "hold_slack_func_FF_ns", "sign-off hold slack at FF in func", "ps", 1000.0, 1)
    figure(section, "hold_slack_shift_FF_ns", "sign-off hold slack at FF in shift", "ps", 1000.0, 1)
    worst = None
    for mode in ["func", "shift"]:
        for corner in ["SS", "TT", "FF"]:
            value = figures.get(f"hold_slack_{mode}_{corner}_ns")
            if value is not None and (worst is None or value < worst[0]):
                worst = (value, mode, corner)
    if worst:
        out.add(section, f"sign-off hold slack, worst of every mode and corner {signed(worst[0] * 1000)} ps ({worst[1]}, {worst[2]})", path)
    for key, label in [("slack/output_setup/func/SS", "least output setup slack at SS in func"),
                       ("slack/output_hold/func/FF", "least output hold slack at FF in func")]:
        match = re.match(r"([-\d.eE+]+) ns .*?, (.*)$", items.get(key, ""))
        if match:
            out.add(section, f"{label} {signed(float(match.group(1)) * 1000)} ps, {match.group(2)}", path)
        else:
            out.lost(section, label, f"check item {key} in report.json")

    section = "Streams"
    figure(section, "bench_cycles_per_position_8x8", "bench cycles per position on 8x8 varblocks", "", digits=1)
    figure(section, "bench_cycles_per_position_64x64", "bench cycles per position on 64x64 varblocks", "", digits=1)

    section = "Scan"
    for corner in ["FF"]:
        key = f"slack/hold/func/{corner}"
        match = re.match(r"([-\d.eE+]+) ns .*?, (\S+) to (\S+)", items.get(key, ""))
        if match:
            end = match.group(3)
            kind = "a scan input (SI)" if end.endswith("/SI") else "a data pin"
            out.add(section, f"least hold slack at {corner} {signed(float(match.group(1)) * 1000)} ps, {match.group(2)} to {end}, which ends at {kind}", path)
        else:
            out.lost(section, f"least hold slack at {corner} and its path", f"check item {key} in report.json")

    section = "Known limitations"
    found = False
    for note in notes.get("drc", []):
        match = re.search(r"ran on (\d+) of the die's (\d+) windows", note)
        if match:
            out.add(section, f"sign-off drc windows drawn {match.group(1)} of {match.group(2)}", path)
            found = True
    if not found:
        out.lost(section, "drc windows drawn", "note of the drc check in report.json")

    return path, figures, items, notes


def power_figures(out, signoff, report, repository):
    section = "Power"
    if report is None:
        out.lost(section, "power by part", "report.json")
        return
    path, figures, items, notes = report
    workload = figures.get("workload_ns")
    energy = figures.get("workload_energy_nj")
    period = figures.get("period_ns")
    if workload and energy:
        out.add(section, f"workload {workload / 1000:.1f} us, {number(energy, 0)} nJ", path)
    else:
        out.lost(section, "workload length and energy", "workload_ns and workload_energy_nj in report.json")
    if period:
        out.add(section, f"workload clock {1000 / period:.0f} MHz", path)
    parts = {}
    for key, label in [("clock_power_mw", "clock network"), ("sequential_power_mw", "sequential cells"),
                       ("combinational_power_mw", "combinational cells"), ("power_mw", "total"),
                       ("internal_power_mw", "internal, cells and macros' Liberty"),
                       ("switching_power_mw", "switching, cells and macros' Liberty"),
                       ("leakage_power_mw", "leakage, cells and macros' Liberty"),
                       ("macro_power_mw", "macros, Liberty and the specification's stated power")]:
        if key in figures:
            parts[key] = figures[key]
            out.add(section, f"{label} {figures[key]:.2f} mW", path)
        else:
            out.lost(section, label, f"{key} in report.json")

    table = os.path.join(signoff, "power", "instances.tsv")
    macros = collections.defaultdict(lambda: [0, 0.0, 0.0, 0.0])
    cells = [0.0, 0.0, 0.0]
    try:
        with open(table) as handle:
            header = handle.readline().rstrip("\n").split("\t")
            column = {name: index for index, name in enumerate(header)}
            for line in handle:
                row = line.rstrip("\n").split("\t")
                values = [float(row[column[name]]) * 1000 for name in ("internal_w", "switching_w", "leakage_w")]
                cell = row[column["cell"]]
                if re.search(r"_ASAP7_75t_(R|L|SL)$", cell):
                    for index in range(3):
                        cells[index] += values[index]
                else:
                    entry = macros[cell]
                    entry[0] += 1
                    for index in range(3):
                        entry[index + 1] += values[index]
    except (OSError, KeyError, ValueError, IndexError) as error:
        out.lost(section, "macros' own Liberty power", f"per-instance power in {table}: {error}")
        return

    if not macros:
        out.lost(section, "macros' own Liberty power", f"macro rows in {table}")
        return
    liberty = sum(sum(entry[1:]) for entry in macros.values())
    count = sum(entry[0] for entry in macros.values())
    for cell, entry in sorted(macros.items()):
        out.add(section, f"{cell} Liberty power {sum(entry[1:]):.2f} mW for {entry[0]} (internal {entry[1]:.2f}, switching {entry[2]:.3f}, leakage {entry[3]:.3f})", table)
    out.add(section, f"SRAM macros, Liberty power {liberty:.2f} mW, about {liberty / count:.2f} each", table)
    macro_internal = sum(entry[1] for entry in macros.values())
    macro_switching = sum(entry[2] for entry in macros.values())
    macro_leakage = sum(entry[3] for entry in macros.values())
    out.add(section, f"cells from the instance table: internal {cells[0]:.2f}, switching {cells[1]:.2f}, leakage {cells[2]:.2f}, sum {sum(cells):.2f} mW", table)
    if all(key in parts for key in ("internal_power_mw", "switching_power_mw", "leakage_power_mw")):
        internal = parts["internal_power_mw"] - macro_internal
        switching = parts["switching_power_mw"] - macro_switching
        leakage = parts["leakage_power_mw"] - macro_leakage
        out.add(section, f"cells, internal {parts['internal_power_mw']:.2f} - {macro_internal:.2f} = {internal:.2f} mW, "
                f"switching {parts['switching_power_mw']:.3f} - {macro_switching:.3f} = {switching:.2f} mW, "
                f"leakage {parts['leakage_power_mw']:.3f} - {macro_leakage:.3f} = {leakage:.2f} mW, sum {internal + switching + leakage:.2f} mW", [path, table])
        out.add(section, f"leakage {parts['leakage_power_mw']:.2f} mW in all, of which the macros' {macro_leakage:.2f} mW", [path, table])
    if all(key in parts for key in ("clock_power_mw", "sequential_power_mw", "combinational_power_mw")):
        total = parts["clock_power_mw"] + parts["sequential_power_mw"] + parts["combinational_power_mw"]
        out.add(section, f"cells, clock {parts['clock_power_mw']:.2f} + sequential {parts['sequential_power_mw']:.2f} + combinational {parts['combinational_power_mw']:.2f} = {total:.2f} mW", path)
    if "macro_power_mw" in parts:
        stated = parts["macro_power_mw"] - liberty
        out.add(section, f"SRAM macros, the specification's stated power {parts['macro_power_mw']:.2f} - {liberty:.2f} = {stated:.2f} mW", [path, table])
        limits = os.path.join(repository, "signoff", "dclf.limits.toml")
        try:
            import tomllib
            stated_mw = tomllib.load(open(limits, "rb")).get("power", {}).get("macro_mw", {})
            terms = [f"{entry[0]} x {stated_mw[cell]:g}" for cell, entry in sorted(macros.items()) if cell in stated_mw]
            product = sum(entry[0] * stated_mw[cell] for cell, entry in macros.items() if cell in stated_mw)
            if terms:
                out.add(section, f"the specification's stated power per macro, {' + '.join(terms)} = {product:.2f} mW", limits)
        except (OSError, ImportError, ValueError, KeyError):
            pass
        if "power_mw" in parts and all(key in parts for key in ("internal_power_mw", "switching_power_mw", "leakage_power_mw")):
            total = parts["internal_power_mw"] + parts["switching_power_mw"] + parts["leakage_power_mw"] + stated
            out.add(section, f"total, internal + switching + leakage + stated = {total:.2f} mW against {parts['power_mw']:.2f} mW", path)

    supply_v = None
    log = os.path.join(signoff, "ir", "VDD.log")
    if os.path.isfile(log):
        supply = re.search(r"Supply voltage\s*:\s*([\d.eE+-]+)", read(log))
        supply_v = float(supply.group(1)) if supply else None
    for net in ["VDD", "VSS"]:
        match = re.match(r"([\d.]+) % \(at most ([\d.]+)\), ([\d.]+) mV at (\S+) \(([-\d.]+), ([-\d.]+)\)", items.get(f"ir/drop/{net}", ""))
        if match:
            text = f"static IR drop on {net} {match.group(3)} mV ({float(match.group(1)):.2f}%), worst at {match.group(4)} ({match.group(5)}, {match.group(6)})"
            if supply_v:
                text += f", limit {match.group(2)}% of {supply_v:.2f} V = {float(match.group(2)) * supply_v * 10:.1f} mV"
            else:
                text += f", limit {match.group(2)}%"
            out.add(section, text, [path, log] if supply_v else path)
        else:
            out.lost(section, f"IR drop on {net} and its worst instance", f"check item ir/drop/{net} in report.json")
        log = os.path.join(signoff, "ir", f"{net}.log")
        if os.path.isfile(log):
            text = read(log)
            drop = re.search(r"Worstcase IR drop:\s*([\d.eE+-]+)", text)
            supply = re.search(r"Supply voltage\s*:\s*([\d.eE+-]+)", text)
            if drop:
                out.add(section, f"worst-case IR drop on {net} in the solver's log {float(drop.group(1)) * 1000:.2f} mV", log)
            if supply and net == "VDD":
                out.add("Supplies and power grid", f"supply in the IR analysis (TT) {float(supply.group(1)):.2f} V", log)
    for note in notes.get("ir", []):
        match = re.search(r"VDD over its (\d+) pin shapes on (\S+); VSS over its (\d+) pin shapes", note)
        if match:
            out.add(section, f"IR analysis supplies ideal at {match.group(1)} VDD and {match.group(3)} VSS straps on {match.group(2)}", path)
            break
    else:
        out.lost(section, "supply straps taken as ideal in the IR analysis", "note of the ir check in report.json")


# the flow's own reports and logs

def clock_report(out, build):
    section = "Clock"
    path = os.path.join(build, "reports", "final_clock.txt")
    if not os.path.isfile(path):
        out.lost(section, "clock table, per corner", f"{path}, written by the flow's clock report")
        return
    text = read(path)
    header = re.search(r"(\d+) registers, (\d+) on port paths", text)
    if header:
        out.add(section, f"register clock pins {int(header.group(1)):,}, of which {header.group(2)} on port paths", path)
    else:
        out.lost(section, "register clock pins", f"header line of {path}")
    rows = 0
    for line in text.splitlines():
        fields = line.split()
        if len(fields) == 6 and fields[0] in CORNERS:
            corner = CORNERS[fields[0]]
            earliest, latest, mean, skew, offset = (float(value) for value in fields[1:])
            out.add(section, f"{corner} earliest register {earliest:.1f} ps, latest {latest:.1f} ps, mean {mean:.1f} ps, skew {skew:.1f} ps, port registers off the mean {offset:.1f} ps", path)
            rows += 1
    if rows != 3:
        out.lost(section, "clock table rows for SS, TT and FF", f"rows slow, typical and fast in {path}")
    limit = re.search(r"port offset limit ([\d.]+) ps", text)
    if limit:
        out.add(section, f"port register offset limit {limit.group(1)} ps", path)
    for kind, label in [("registers", "register"), ("clock gates", "clock gate"), ("macros", "macro")]:
        match = re.search(rf"^{kind}\s+(\d+) pins\s+worst\s+([\d.]+) ps at (\S+)", text, re.M)
        if match:
            out.add(section, f"worst clock-pin slew at TT at a {label} {match.group(2)} ps at {match.group(3)} ({match.group(1)} pins)", path)
        elif kind != "macros":
            out.lost(section, f"worst clock-pin slew at TT at a {label}", f"line '{kind} ... worst' in {path}")


# check-final, check-floorplan and scan-shift-sim print to standard output
# only, so their lines are taken from a saved make log: the ones given, else
# any make*.log beside the build folder, as a clean run keeps it there.
def own_check_logs(build, views_root, given):
    found = sorted(glob.glob(os.path.join(build, "logs", "*.log")))
    found += sorted(glob.glob(os.path.join(views_root, "logs", "*.log")))
    if given:
        found += given
    else:
        parent = os.path.dirname(os.path.dirname(os.path.abspath(build)))
        found += sorted(glob.glob(os.path.join(parent, "make*.log")))
    return [path for path in dict.fromkeys(found) if os.path.isfile(path)]


def last_match(paths, pattern):
    best = None
    for path in paths:
        try:
            text = read(path)
        except OSError:
            continue
        matches = list(re.finditer(pattern, text, re.M))
        if matches:
            stamp = os.path.getmtime(path)
            if best is None or stamp >= best[0]:
                best = (stamp, path, matches[-1], text)
    return best


def final_check(out, logs, build):
    looked = "output of make check-final (scripts/check_final.tcl prints to standard output only); give it with --make-log"
    hit = last_match(logs, r"^(PASS|FAIL) sram_lead: (\d+) macros, least lead (\S+) ([\d.]+) ps at FF")
    if hit:
        _, path, match, _ = hit
        out.add("Clock", f"SRAM clock lead at FF, least {match.group(4)} ps at {match.group(3)} ({match.group(2)} macros, {match.group(1)})", path)
    else:
        out.lost("Clock", "least SRAM clock lead at FF", looked)
    hit = last_match(logs, r"^(PASS|FAIL) macro_halo: (\d+) cells within ([\d.]+) um of a macro")
    if hit:
        _, path, match, _ = hit
        out.add("Outline and placement", f"macro halo {match.group(3)} um, {match.group(2)} cells inside it ({match.group(1)})", path)
    else:
        out.lost("Outline and placement", "macro halo free of cells", "output of make check-floorplan, line macro_halo")
    hit = last_match(logs, r"^(PASS|FAIL) scan_enable: (\d+) of (\d+) scan flops and clock gates take scan_en")
    if hit:
        _, path, match, _ = hit
        out.add("Scan", f"scan flops and clock gates on scan_en {match.group(2)} of {match.group(3)} ({match.group(1)})", path)
    else:
        out.lost("Scan", "SE pins and clock-gate test enables reached by scan_en", "output of make check-floorplan, line scan_enable")
    hit = last_match(logs, r"scan_shift_sim\.tcl [^\n]*\n((?:.*\n)*?)(\d+) passed, (\d+) failed")
    if hit:
        _, path, match, _ = hit
        passed, failed = int(match.group(2)), int(match.group(3))
        out.add("Scan", f"scan shift simulation {passed} of {passed + failed} items passed", path)
    else:
        out.lost("Scan", "scan shift simulation items passed", "output of make scan-shift-sim")
    out.lost("Scan", "scan shift simulation run time", "scripts/scan_shift_sim.tcl prints no run time")
    hit = last_match(logs, r"^(PASS|FAIL) abstract\S*:.*$")
    if hit:
        _, path, _, text = hit
        lines = re.findall(r"^(?:PASS|FAIL) abstract\S*:.*$", text, re.M)
        failed = [line for line in lines if line.startswith("FAIL")]
        out.add("Abstract", f"check-views-abstract {len(lines) - len(failed)} of {len(lines)} items passed", path)
    else:
        out.lost("Abstract", "check-views-abstract result", "output of make check-views-abstract, in logs/views_all.log under make signoff")


# layout files

def parse_def(path):
    rows = []
    macros = []
    grid = collections.defaultdict(lambda: {"widths": set(), "vertical": set(), "horizontal": set(), "shapes": 0})
    section = None
    net = None
    shape = re.compile(r"(M\d+|Pad) (\d+) \+ SHAPE (STRIPE|FOLLOWPIN) \( (\S+) (\S+) \) \( (\S+) (\S+) \)")
    with open(path, errors="replace") as handle:
        for line in handle:
            if line.startswith("ROW "):
                fields = line.split()
                rows.append((int(fields[3]), int(fields[4]), int(fields[7]), int(fields[11])))
            elif line.startswith("COMPONENTS "):
                section = "components"
            elif line.startswith("END COMPONENTS"):
                section = None
            elif line.startswith("SPECIALNETS "):
                section = "special"
            elif line.startswith("END SPECIALNETS"):
                break
            elif section == "components" and line.startswith("    - "):
                fields = line.split()
                master = fields[2]
                if not re.search(r"_ASAP7_75t_(R|L|SL)$", master) and "(" in fields:
                    at = fields.index("(")
                    macros.append((fields[1].replace("\\", ""), master, int(fields[at + 1]), int(fields[at + 2])))
            elif section == "special":
                if line.startswith("    - "):
                    net = line.split()[1]
                match = shape.search(line)
                if match and net:
                    layer, width, _, x1, y1, x2, y2 = match.groups()
                    x2 = x1 if x2 == "*" else x2
                    y2 = y1 if y2 == "*" else y2
                    entry = grid[(net, layer)]
                    entry["widths"].add(int(width))
                    entry["shapes"] += 1
                    if x1 == x2:
                        entry["vertical"].add(int(x1))
                    else:
                        entry["horizontal"].add(int(y1))
    return rows, macros, grid


def pitch(centres):
    centres = sorted(centres)
    steps = collections.Counter(b - a for a, b in zip(centres, centres[1:]))
    return steps.most_common(1)[0][0] if steps else None


def layout_figures(out, build, die):
    path = os.path.join(build, "final.def")
    if not os.path.isfile(path):
        out.lost("Outline and placement", "core offsets, placement grid and macros", f"{path}")
        out.lost("Supplies and power grid", "power grid layers, widths and pitches", f"{path}")
        return
    rows, macros, grid = parse_def(path)
    unit = 1000.0
    section = "Outline and placement"
    if rows and die:
        width, height = die
        west = min(row[0] for row in rows) / unit
        south = min(row[1] for row in rows) / unit
        east_edge = max(row[0] + row[2] * row[3] for row in rows) / unit
        heights = sorted({row[1] for row in rows})
        row_height = pitch(heights) / unit
        north_edge = heights[-1] / unit + row_height
        site = collections.Counter(row[3] for row in rows).most_common(1)[0][0] / unit
        out.add(section, f"core edges from the outline, west {west:.3f}, east {width - east_edge:.3f}, south {south:.3f}, north {height - north_edge:.3f} um", path)
        out.add(section, f"placement grid, outline of {width / site:,.0f} sites of {site:.3f} um and {height / row_height:,.0f} rows of {row_height:.3f} um", path)
    else:
        out.lost(section, "core edges and placement grid", f"ROW lines of {path}")
    if macros and die:
        edges = collections.Counter()
        for _, master, _, y in macros:
            edges[(master, "north" if y / unit > die[1] / 2 else "south")] += 1
        for (master, edge), count in sorted(edges.items()):
            out.add(section, f"macros, {count} {master} along the {edge} edge", path)
        out.add(section, f"macros in all {len(macros)}", path)
    else:
        out.lost(section, "macros and their edges", f"macro components of {path}")

    section = "Supplies and power grid"
    if not grid:
        out.lost(section, "power grid layers, widths and pitches", f"SPECIALNETS of {path}")
        return
    layers = sorted({layer for _, layer in grid}, key=lambda name: int(name[1:]) if name[1:].isdigit() else 99)
    for layer in layers:
        texts = []
        for net in ["VDD", "VSS"]:
            entry = grid.get((net, layer))
            if not entry:
                continue
            direction = "vertical" if len(entry["vertical"]) > len(entry["horizontal"]) else "horizontal"
            centres = entry[direction]
            step = pitch(centres)
            widths = "/".join(f"{width / unit:g}" for width in sorted(entry["widths"]))
            step_text = f"pitch {step / unit:g}" if step else "one position"
            texts.append(f"{net} {direction} {len(centres)} positions, width {widths} um, {step_text} um")
        out.add(section, f"grid on {layer}, " + "; ".join(texts), path)
    out.add("Layers", f"grid layers {', '.join(layers)}", path)
    straps = sum(len(grid[key]["vertical"] | grid[key]["horizontal"]) for key in grid if key[1] in ("M8", "M9"))
    out.add("Abstract", f"straps of the M8 and M9 mesh {straps}", path)


def parse_lef(path):
    text = read(path)
    size = re.search(r"SIZE\s+([\d.]+)\s+BY\s+([\d.]+)", text)
    origin = re.search(r"ORIGIN\s+([-\d.]+)\s+([-\d.]+)", text)
    klass = re.search(r"CLASS\s+(\w+)", text)
    pins = {}
    for match in re.finditer(r"^\s*PIN (\S+)\s*\n(.*?)^\s*END \1\s*$", text, re.M | re.S):
        name, body = match.groups()
        use = re.search(r"USE (\w+)", body)
        shapes = []
        layer = None
        for line in body.splitlines():
            layer_match = re.match(r"\s*LAYER (\S+)", line)
            if layer_match:
                layer = layer_match.group(1)
            rect = re.match(r"\s*RECT\s+([-\d.]+)\s+([-\d.]+)\s+([-\d.]+)\s+([-\d.]+)", line)
            if rect:
                shapes.append((layer, *(float(value) for value in rect.groups())))
        pins[name] = {"use": use.group(1) if use else "", "shapes": shapes}
    obstructions = collections.defaultdict(list)
    block = re.search(r"^\s*OBS\s*\n(.*?)^\s*END\s*$", text, re.M | re.S)
    if block:
        layer = None
        for line in block.group(1).splitlines():
            layer_match = re.match(r"\s*LAYER (\S+)", line)
            if layer_match:
                layer = layer_match.group(1)
            rect = re.match(r"\s*RECT\s+([-\d.]+)\s+([-\d.]+)\s+([-\d.]+)\s+([-\d.]+)", line)
            if rect and layer:
                obstructions[layer].append(tuple(float(value) for value in rect.groups()))
    return {
        "size": (float(size.group(1)), float(size.group(2))) if size else None,
        "origin": (float(origin.group(1)), float(origin.group(2))) if origin else (0.0, 0.0),
        "class": klass.group(1) if klass else None,
        "pins": pins,
        "obstructions": obstructions,
    }


def bus_key(name):
    match = re.match(r"(.+)\[(\d+)\]$", name)
    return (match.group(1), int(match.group(2))) if match else (name, None)


def pin_figures(out, views_dir, lef):
    path = os.path.join(views_dir, "dclf.lef")
    section = "Pins"
    width, height = lef["size"]
    signals = {name: pin for name, pin in lef["pins"].items() if pin["use"] not in ("POWER", "GROUND")}
    placed = {}
    sizes = collections.Counter()
    on_track = 0
    for name, pin in signals.items():
        if len(pin["shapes"]) != 1:
            continue
        layer, x1, y1, x2, y2 = pin["shapes"][0]
        if x1 <= 0.0005:
            edge = "west"
        elif x2 >= width - 0.0005:
            edge = "east"
        elif y1 <= 0.0005:
            edge = "south"
        else:
            edge = "north"
        along = (y1 + y2) / 2 if edge in ("west", "east") else (x1 + x2) / 2
        placed[name] = (edge, layer, along)
        sizes[(edge, layer, round(x2 - x1, 3), round(y2 - y1, 3))] += 1
        if abs(((along - 0.012) / 0.048) - round((along - 0.012) / 0.048)) < 1e-3:
            on_track += 1
    for (edge, layer, dx, dy), count in sorted(sizes.items()):
        out.add(section, f"{count} {edge} pins on {layer}, {dx:.3f} um in x by {dy:.3f} um in y", path)
    out.add(section, f"pin centres at 0.012 um plus a multiple of 0.048 um, {on_track} of {len(placed)}", path)

    groups = collections.OrderedDict()
    for name in sorted(placed, key=lambda item: (placed[item][0], placed[item][2])):
        base, bit = bus_key(name)
        groups.setdefault(base if bit is not None else name, []).append((bit, name))
    for base, members in groups.items():
        edge, layer, _ = placed[members[0][1]]
        if members[0][0] is None:
            out.add(section, f"{base} {edge} {layer} centre {placed[base][2]:.3f} um", path)
            continue
        members.sort()
        centres = [placed[name][2] for _, name in members]
        steps = sorted({round(b - a, 3) for a, b in zip(centres, centres[1:])})
        direction = "south" if edge in ("west", "east") else "west"
        order = f"bit 0 at the {direction} end" if centres == sorted(centres) else "bits not in order along the edge"
        axis = "y" if edge in ("west", "east") else "x"
        apart = " or ".join(f"{step:.3f}" for step in steps)
        out.add(section, f"{base}[{members[0][0]}] to [{members[-1][0]}] {edge} {layer} {axis} = {centres[0]:.3f} to {centres[-1]:.3f} um, {apart} apart, {order}", path)
    out.add(section, f"signal pins {len(signals)}", path)


def port_loads(out, signoff):
    section = "Pins"
    path = os.path.join(signoff, "timing", "func", "SS", "sta.tsv")
    if not os.path.isfile(path):
        out.lost(section, "buffers at the pins, reserved inputs, tied outputs", f"port rows of {path}")
        return None
    ports = {}
    macro_pins = set()
    with open(path) as handle:
        for line in handle:
            if line.startswith("port\t"):
                fields = line.rstrip("\n").split("\t")
                ports[fields[1]] = (fields[2], fields[6:])
            elif line.startswith("macro_pin\t"):
                macro_pins.add(line.rstrip("\n").split("\t")[1])
    if not ports:
        out.lost(section, "buffers at the pins", f"port rows of {path}")
        return macro_pins
    drivers = collections.Counter()
    unread = []
    tied = collections.defaultdict(list)
    for name, (direction, loads) in ports.items():
        if direction == "input":
            if not loads:
                unread.append(name)
            drivers[(len(loads), all(load.startswith("buffer ") for load in loads))] += 1
            if len(loads) > 1:
                out.add(section, f"{name} drives {len(loads)} cells: {', '.join(load.split()[1] for load in loads)}", path)
        elif loads and loads[0].startswith("logic "):
            tied[loads[0].split()[1].split("/")[0]].append(name)
    one = drivers.get((1, True), 0)
    out.add(section, f"inputs that drive exactly one buffer {one} of {sum(drivers.values())}", path)
    if unread:
        out.add(section, f"inputs that connect to nothing {len(unread)}: {compress(unread)}", path)
    for cell, names in tied.items():
        out.add(section, f"outputs tied by one cell ({cell}) {len(names)}: {compress(names)}", path)
    return macro_pins


def compress(names):
    buses = collections.defaultdict(list)
    plain = []
    for name in names:
        base, bit = bus_key(name)
        if bit is None:
            plain.append(name)
        else:
            buses[base].append(bit)
    parts = []
    for base, bits in sorted(buses.items()):
        bits.sort()
        runs = []
        start = previous = bits[0]
        for bit in bits[1:]:
            if bit != previous + 1:
                runs.append((start, previous))
                start = bit
            previous = bit
        runs.append((start, previous))
        parts.append(base + "[" + ", ".join(f"{a}:{b}" if a != b else f"{a}" for a, b in runs) + "]")
    return ", ".join(parts + sorted(plain))


def supply_figures(out, views_dir, lef):
    path = os.path.join(views_dir, "dclf.lef")
    section = "Supplies and power grid"
    for net in ["VDD", "VSS"]:
        pin = lef["pins"].get(net)
        if not pin or not pin["shapes"]:
            out.lost(section, f"{net} straps", f"PIN {net} in {path}")
            continue
        layers = sorted({shape[0] for shape in pin["shapes"]})
        centres = sorted((shape[1] + shape[3]) / 2 for shape in pin["shapes"])
        widths = sorted({round(shape[3] - shape[1], 3) for shape in pin["shapes"]})
        low = min(shape[2] for shape in pin["shapes"])
        high = max(shape[4] for shape in pin["shapes"])
        steps = sorted({round(b - a, 3) for a, b in zip(centres, centres[1:])})
        out.add(section, f"{net} {len(centres)} straps on {'/'.join(layers)}, {'/'.join(f'{w:g}' for w in widths)} um wide, "
                f"centres x = {centres[0]:.2f} to {centres[-1]:.2f} every {'/'.join(f'{s:g}' for s in steps)} um, y = {low:.3f} to {high:.3f} um, USE {pin['use']}", path)


def model_voltages(out, views_dir):
    section = "Supplies and power grid"
    for name, corner in [("dclf_slow.lib", "SS"), ("dclf_fast.lib", "FF")]:
        library = os.path.join(views_dir, name)
        match = re.search(r"nom_voltage\s*:\s*([\d.]+)", read(library)) if os.path.isfile(library) else None
        if match:
            out.add(section, f"supply at {corner} {float(match.group(1)):.2f} V", library)
        else:
            out.lost(section, f"supply at {corner}", f"nom_voltage in {library}")


def abstract_figures(out, views_dir, lef):
    path = os.path.join(views_dir, "dclf.lef")
    section = "Abstract"
    width, height = lef["size"]
    out.add(section, f"macro class {lef['class']}, {width:g} x {height:g} um, origin ({lef['origin'][0]:g}, {lef['origin'][1]:g})", path)
    signals = [name for name, pin in lef["pins"].items() if pin["use"] not in ("POWER", "GROUND")]
    out.add(section, f"pins {len(lef['pins'])}, of which {len(signals)} signal pins", path)
    for net in ["VDD", "VSS"]:
        if net in lef["pins"]:
            out.add(section, f"{net} shapes {len(lef['pins'][net]['shapes'])}, USE {lef['pins'][net]['use']}", path)
    extents = collections.defaultdict(list)
    for layer, rects in lef["obstructions"].items():
        box = (min(r[0] for r in rects), min(r[1] for r in rects), max(r[2] for r in rects), max(r[3] for r in rects))
        extents[box].append(layer)
    if not extents:
        out.lost(section, "obstruction extent", f"OBS in {path}")
    for box, layers in extents.items():
        metals = sorted((layer for layer in layers if re.match(r"M\d+$", layer)), key=lambda name: int(name[1:]))
        others = [layer for layer in layers if layer not in metals]
        names = (f"{metals[0]} to {metals[-1]}" if metals else "") + (f" and {', '.join(others)}" if others else "")
        out.add(section, f"obstructions on {names} from ({box[0]:g}, {box[1]:g}) to ({box[2]:g}, {box[3]:g}), open strip along the north edge {height - box[3]:.3f} um", path)
    covered = 0
    for name in signals:
        layer, x1, y1, x2, y2 = lef["pins"][name]["shapes"][0]
        for rect in lef["obstructions"].get(layer, []):
            if rect[0] <= x1 and rect[1] <= y1 and x2 <= rect[2] and y2 <= rect[3]:
                covered += 1
                break
    out.add(section, f"signal pins inside the obstruction of their layer {covered} of {len(signals)}", path)


# hand-off views and their checks

def sdc_delays(path):
    delays = collections.defaultdict(set)
    facts = {}
    reference = set()
    text = read(path)
    facts["first line"] = text.splitlines()[0] if text else ""
    for line in text.splitlines():
        match = re.match(r"set_(input|output)_delay (\S+) .*?-(min|max)\b(.*)\[get_ports (?:\{([^}]+)\}|(\S+))\]\s*$", line)
        if match:
            kind, value, side, middle, braced, bare = match.groups()
            ports = braced or bare
            pin = re.search(r"-reference_pin \[get_pins (?:\{([^}]+)\}|(\S+))\]", middle)
            if pin:
                reference.add(pin.group(1) or pin.group(2))
            for port in ports.split():
                delays[(kind, side, port)].add(float(value))
            continue
        match = re.match(r"create_clock .*-period (\S+)", line)
        if match:
            facts["period"] = float(match.group(1))
        match = re.match(r"set_clock_uncertainty -(setup|hold) (\S+)", line)
        if match:
            facts[f"uncertainty {match.group(1)}"] = float(match.group(2))
        match = re.match(r"set_timing_derate -(early|late) (\S+)$", line)
        if match:
            facts[f"derate {match.group(1)}"] = float(match.group(2))
        match = re.match(r"set_timing_derate -cell_delay -(early|late) (\S+) \[get_lib_cells ", line)
        if match:
            facts.setdefault(f"macro derate {match.group(1)}", set()).add(float(match.group(2)))
        match = re.match(r"set_driving_cell -lib_cell (\S+)", line)
        if match:
            facts.setdefault("driving cell", set()).add(match.group(1))
        match = re.match(r"set_load -pin_load (\S+)", line)
        if match:
            facts.setdefault("load", set()).add(float(match.group(1)))
        match = re.match(r"set_case_analysis (\S+) \[get_ports \{?(\w+)", line)
        if match:
            facts[f"case {match.group(2)}"] = match.group(1)
    return delays, facts, reference


PORT_GROUPS = [
    ("s_axis_tdata, s_axis_tvalid, s_axis_tlast", r"s_axis_t(data\[\d+\]|valid|last)$"),
    ("s_axis_tready", r"s_axis_tready$"),
    ("m_axis_tdata, m_axis_tvalid, m_axis_tlast", r"m_axis_t(data\[\d+\]|valid|last)$"),
    ("m_axis_tready", r"m_axis_tready$"),
    ("rst_n, scan_en, scan_in", r"(rst_n|scan_en|scan_in\[\d+\])$"),
    ("scan_out", r"scan_out\[\d+\]$"),
]


def group_values(delays, kind, side, pattern):
    values = set()
    for (k, s, port), found in delays.items():
        if k == kind and s == side and re.match(pattern, port):
            values |= found
    return values


def format_set(values, digits=0):
    return " or ".join(f"{value:,.{digits}f}" for value in sorted(values)) if values else "none"


def constraint_figures(out, views_dir, views_root):
    section = "Constraints and timing views"
    files = {}
    for mode in ["func", "shift"]:
        path = os.path.join(views_dir, f"dclf_{mode}.sdc")
        if not os.path.isfile(path):
            out.lost(section, f"{mode} budgets", f"{path}")
            continue
        files[mode] = (path, *sdc_delays(path))
    for mode, (path, delays, facts, reference) in files.items():
        text = f"{mode} first line '{facts['first line']}', period {facts.get('period', 0):,.0f} ps, uncertainty setup {facts.get('uncertainty setup', 0):g} ps and hold {facts.get('uncertainty hold', 0):g} ps"
        if "derate early" in facts:
            text += f", derate {facts['derate early']:g} early and {facts['derate late']:g} late"
        if "macro derate early" in facts:
            text += f", macros {format_set(facts['macro derate early'], 2)} early and {format_set(facts['macro derate late'], 2)} late"
        text += f", driving cell {'/'.join(sorted(facts.get('driving cell', [])))}, load {format_set(facts.get('load', set()), 0)} fF, scan_en at {facts.get('case scan_en', 'none')}"
        out.add(section, text, path)
        for label, pattern in PORT_GROUPS:
            kind = "input" if group_values(delays, "input", "max", pattern) else "output"
            out.add(section, f"{mode} {label} {kind} delay {format_set(group_values(delays, kind, 'max', pattern))} ps max, {format_set(group_values(delays, kind, 'min', pattern))} min", path)
    if "func" in files:
        path, delays, facts, reference = files["func"]
        period = facts.get("period")
        setup = facts.get("uncertainty setup")
        inputs = group_values(delays, "input", "max", PORT_GROUPS[0][1])
        outputs = group_values(delays, "output", "max", PORT_GROUPS[2][1])
        if period and setup is not None and len(inputs) == 1 and len(outputs) == 1:
            value_in = next(iter(inputs))
            value_out = next(iter(outputs))
            out.add(section, f"block's share in func, input pin to first register {period:g} - {value_in:g} - {setup:g} = {period - value_in - setup:g} ps, "
                    f"last register to output pin {period:g} - {value_out:g} - {setup:g} = {period - value_out - setup:g} ps", path)
        if len(reference) == 1:
            out.add(section, f"reference pin {next(iter(reference))}", path)
        else:
            out.lost(section, "reference pin", f"one -reference_pin in {path}, found {len(reference)}")

    table = first(os.path.join(views_root, "reports", "views_sdc_func.txt"), os.path.join(views_root, "logs", "views_sdc_func.log"))
    arrivals = {}
    if table:
        text = read(table)
        for line in text.splitlines():
            fields = line.split()
            if len(fields) == 6 and fields[0] in CORNERS:
                arrivals[CORNERS[fields[0]]] = [float(value) for value in fields[1:]]
    for corner in ["SS", "FF"]:
        if corner in arrivals:
            mean, early, late, midway, offset = arrivals[corner]
            out.add(section, f"{corner} mean register arrival {mean:.2f} ps, reference pin early {early:.2f} and late {late:.2f} ps, midway less mean {offset:+.2f} ps", table)
        else:
            out.lost(section, f"{corner} reference pin arrivals", "table 'corner mean early late midway offset' in reports/views_sdc_func.txt or logs/views_sdc_func.log")

    checks = os.path.join(views_root, "views_checks", "liberty")
    for corner, name in [("SS", "slow"), ("FF", "fast")]:
        path = os.path.join(checks, f"wrapper_budget_{name}.sdc")
        if not os.path.isfile(path):
            out.lost(section, f"model-side port delays at {corner}", f"{path}, written by check-views-liberty")
            continue
        delays, _, _ = sdc_delays(path)
        measured = os.path.join(checks, f"flat_budget_{name}.txt")
        pairs = read_pairs(measured) if os.path.isfile(measured) else {}
        if "reference_early" in pairs and "reference_late" in pairs:
            early, late, source = float(pairs["reference_early"]), float(pairs["reference_late"]), measured
        elif corner in arrivals:
            early, late, source = arrivals[corner][1], arrivals[corner][2], table
        else:
            early = late = source = None
        for kind in ["input", "output"]:
            for side in ["max", "min"]:
                rows = collections.OrderedDict()
                for label, pattern in PORT_GROUPS:
                    values = group_values(delays, kind, side, pattern)
                    if not values:
                        continue
                    budget = group_values(files["func"][1], kind, side, pattern) if "func" in files else set()
                    key = (format_set(values, 2), format_set(budget))
                    rows.setdefault(key, []).append(label)
                for (values, budget), labels in rows.items():
                    text = f"model-side {corner} {kind} {side} {values} ps for {', '.join(labels)}"
                    if source and " or " not in budget and budget != "none":
                        shift = late if side == "max" else early
                        value = float(budget.replace(",", ""))
                        derived = value + shift if kind == "input" else value - shift
                        sign = "+" if kind == "input" else "-"
                        text += f", from budget {value:g} {sign} reference {'late' if side == 'max' else 'early'} {shift:.3f} = {derived:.2f}"
                    out.add(section, text, [path, source] if source else path)

    sdc_check(out, views_root)


def read_pairs(path):
    pairs = {}
    for line in read(path).splitlines():
        fields = line.split()
        if len(fields) == 2:
            pairs[fields[0]] = fields[1]
    return pairs


def sdc_check(out, views_root):
    section = "Constraints and timing views"
    folder = os.path.join(views_root, "views_checks", "sdc")
    worst = None
    found = {}
    for mode in ["func", "shift"]:
        for corner in ["slow", "fast"]:
            project = os.path.join(folder, f"project_{mode}_{corner}.txt")
            handoff = os.path.join(folder, f"handoff_{mode}_{corner}.txt")
            if not (os.path.isfile(project) and os.path.isfile(handoff)):
                out.lost(section, f"check-views-sdc {mode} {CORNERS[corner]}", f"{project} and {handoff}")
                continue
            ours = read_pairs(project)
            theirs = read_pairs(handoff)
            found[(mode, corner)] = (theirs, ours, handoff)
            for key, value in ours.items():
                if key in theirs and "none" not in (value, theirs[key]):
                    difference = abs(float(theirs[key]) - float(value))
                    if worst is None or difference > worst[0]:
                        worst = (difference, key, mode, corner, handoff)
    if worst:
        out.add(section, f"check-views-sdc largest difference {worst[0]:.2f} ps ({worst[1]}, {worst[2]} at {CORNERS[worst[3]]})", folder)
    for mode, corner, key, label in [("func", "slow", "setup_wns", "setup"), ("func", "fast", "hold_wns", "hold"),
                                     ("shift", "slow", "setup_wns", "setup"), ("shift", "fast", "hold_wns", "hold")]:
        if (mode, corner) in found and key in found[(mode, corner)][0]:
            theirs, ours, path = found[(mode, corner)]
            out.add(section, f"check-views-sdc {label} at {CORNERS[corner]} in {mode} {float(theirs[key]):+,.2f} ps on the hand-off SDC, {float(ours.get(key, 'nan')):+,.2f} ps on the project's", path)
    out.lost(section, "registers left clocked in shift with the kit's sequential Liberty", "measured by hand in run r05, no run file holds it")


def liberty_check(out, views_root):
    section = "Timing models"
    folder = os.path.join(views_root, "views_checks", "liberty")
    for variant in ["nominal", "budget"]:
        for corner in ["slow", "fast"]:
            path = os.path.join(folder, f"liberty_{variant}_{corner}.txt")
            if not os.path.isfile(path):
                out.lost(section, f"check-views-liberty {variant} ranges at {CORNERS[corner]}", f"{path}")
                continue
            differences = collections.defaultdict(list)
            for line in read(path).splitlines()[1:]:
                fields = line.split()
                if len(fields) == 8:
                    differences[(fields[1], fields[2])].append(float(fields[7]))
            what = "without derates" if variant == "nominal" else "with the top's 5% on the model and sign-off's on the flat layout"
            for kind in ["input", "output"]:
                for check in ["setup", "hold"]:
                    values = differences.get((kind, check))
                    if values:
                        out.add(section, f"{CORNERS[corner]} {len(values)} timed {kind}s {check}, model less flat {what}, {min(values):+.1f} to {max(values):+.1f} ps", path)
                    else:
                        out.lost(section, f"{CORNERS[corner]} {kind} {check} range {what}", f"rows in {path}")
            inputs = differences.get(("input", "setup"), []) + differences.get(("input", "hold"), [])
            if variant == "budget" and inputs:
                out.add(section, f"{CORNERS[corner]} every input with derates, up to {max(inputs):.1f} ps", path)
            if variant == "nominal" and differences.get(("output", "hold")):
                out.add(section, f"{CORNERS[corner]} outputs' hold without derates, up to {max(differences[('output', 'hold')]):.1f} ps", path)
    out.lost(section, "clock root lateness of flat timing against the model", "check-views-liberty writes no such figure")


def scan_figures(out, views_dir, build):
    section = "Scan"
    path = os.path.join(views_dir, "dclf_scan.json")
    try:
        data = json.load(open(path))
    except (OSError, ValueError) as error:
        out.lost(section, "chains, lengths, polarity and flip-flop cells", f"{path}: {error}")
        data = None
    if data:
        chains = data.get("chains", [])
        cells = collections.Counter(cell["cell"] for chain in chains for cell in chain.get("cells", []))
        total = sum(cells.values())
        out.add(section, f"flip-flops {data.get('flops', 0):,}, on {len(chains)} chains {total:,}", path)
        sdfh = sum(count for cell, count in cells.items() if cell.startswith("SDFH"))
        out.add(section, f"flip-flops of the SDFH family {sdfh:,} of {total:,}", path)
        out.add(section, f"SDFHx1_ASAP7_75t_R {cells.get('SDFHx1_ASAP7_75t_R', 0):,}, others {total - cells.get('SDFHx1_ASAP7_75t_R', 0)} "
                f"({', '.join(f'{cell} {count}' for cell, count in cells.most_common() if cell != 'SDFHx1_ASAP7_75t_R')})", path)
        for chain in chains:
            polarity = "inverted" if chain.get("scan_out_inverted") else "upright"
            latches = len(chain.get("lockup_latches", []))
            out.add(section, f"chain {chain.get('chain')} {chain.get('scan_in')} to {chain.get('scan_out')} length {chain.get('length'):,}, {polarity} at scan_out, {latches} lockup latches", path)
        if chains:
            out.add(section, f"shifts for a load or unload {max(chain.get('length', 0) for chain in chains):,}", path)
        shift = data.get("shift", {})
        clock = shift.get("clock", {})
        if clock.get("period_ns"):
            out.add(section, f"shift clock {clock.get('port')} {clock.get('edge')}, {clock['period_ns']:g} ns ({1000 / clock['period_ns']:g} MHz)", path)
        gates = shift.get("clock_gates", {})
        out.add(section, f"clock gates {gates.get('count')}, test enable {gates.get('test_enable')}", path)
        enables = shift.get("macro_enables", [])
        held = collections.Counter(entry.get("value") for entry in enables)
        out.add(section, f"macro enables held in shift {len(enables)} ({', '.join(f'{count} at {value}' for value, count in held.items())})", path)

    timing = first(os.path.join(build, "reports", "scan_enable_timing.txt"), os.path.join(views_dir, "..", "reports", "scan_enable_timing.txt"))
    if timing:
        for line in read(timing).splitlines():
            if re.search(r"\d", line):
                out.add(section, f"scan_en change: {line.strip()}", timing)
    else:
        out.lost(section, "scan_en change timing (clock-gate test enable at SS, SE hold at FF, the 21 ps and 2.8 ns window)",
                 "measured by hand in run r05; reports/scan_enable_timing.txt is not there")


def macro_hold(out, signoff, macro_pins):
    section = "Estimates"
    path = os.path.join(signoff, "timing", "func", "SS", "sta.tsv")
    if not os.path.isfile(path):
        out.lost(section, "least hold slack at SS on a macro path", f"slack rows of {path}")
        return
    instances = {pin.rsplit("/", 1)[0] for pin in macro_pins or ()}
    best = None
    with open(path) as handle:
        for line in handle:
            if not line.startswith("slack\tmin\t"):
                continue
            fields = line.rstrip("\n").split("\t")
            if len(fields) < 7:
                continue
            end, start = fields[5], fields[6]
            if end.rsplit("/", 1)[0] in instances or start.rsplit("/", 1)[0] in instances:
                slack = float(fields[4])
                if best is None or slack < best[0]:
                    best = (slack, start, end)
    if best:
        out.add(section, f"least hold slack at SS in func on a macro path {best[0] * 1000:+.1f} ps, {best[1]} to {best[2]} (worst path of each endpoint only)", path)
    else:
        out.lost(section, "least hold slack at SS on a macro path", f"hold rows with a macro pin in {path}")


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--build", required=True)
    parser.add_argument("--signoff", required=True)
    parser.add_argument("--views")
    parser.add_argument("--make-log", action="append", default=[])
    arguments = parser.parse_args()
    build = arguments.build
    views_root = arguments.views or build
    views_dir = os.path.join(views_root, "views")
    repository = os.path.dirname(os.path.dirname(os.path.abspath(__file__)))

    out = Figures([build, arguments.signoff, views_root])
    print(f"build {os.path.abspath(build)}")
    print(f"signoff {os.path.abspath(arguments.signoff)}")
    print(f"views {os.path.abspath(views_root)}")
    logs = own_check_logs(build, views_root, arguments.make_log)
    print(f"logs searched for the own checks' output: {len(logs)}, the make logs among them {', '.join(path for path in logs if os.path.basename(path).startswith('make')) or 'none'}")
    print()

    report = signoff_figures(out, arguments.signoff)
    die = None
    if report:
        figures = report[1]
        if figures.get("die_width_um") and figures.get("die_height_um"):
            die = (figures["die_width_um"], figures["die_height_um"])
    layout_figures(out, build, die)
    macro_pins = port_loads(out, arguments.signoff)

    lef_path = os.path.join(views_dir, "dclf.lef")
    if os.path.isfile(lef_path):
        lef = parse_lef(lef_path)
        if lef["size"]:
            pin_figures(out, views_dir, lef)
            supply_figures(out, views_dir, lef)
            abstract_figures(out, views_dir, lef)
        else:
            out.lost("Abstract", "abstract size, pins and obstructions", f"SIZE in {lef_path}")
    else:
        for section in ["Pins", "Supplies and power grid", "Abstract"]:
            out.lost(section, "pins, supply straps and obstructions", f"{lef_path}")

    model_voltages(out, views_dir)
    clock_report(out, build)
    final_check(out, logs, build)
    constraint_figures(out, views_dir, views_root)
    liberty_check(out, views_root)
    scan_figures(out, views_dir, build)
    power_figures(out, arguments.signoff, report, repository)
    macro_hold(out, arguments.signoff, macro_pins)

    out.report()
    return 1 if out.missing else 0


if __name__ == "__main__":
    sys.exit(main())
