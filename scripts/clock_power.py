#!/usr/bin/env python3
import argparse
import collections
import csv
import json
import re
import statistics
import sys

NAME = "clock_power"
LIMIT_PCT = 1.0

# parts in report order, with the register branch's own groups
PARTS = [
    ("trunk", "trunk, common delay stages at the clock pin"),
    ("branch", "register branch"),
    ("leaf", "leaf buffers"),
    ("gate", "clock gates"),
    ("feed", "clock-gate feed buffers"),
    ("sram", "SRAM branch"),
    ("wire", "clock wire"),
]
GROUPS = [
    ("inner", "inner buffers (clkbuf_*)"),
    ("delay", "delay buffers (delaybuf_*)"),
    ("dummy", "dummy loads (clkload*)"),
    ("balance", "balance buffers (clock_balance_*)"),
    ("split", "split buffers (clock_split_*)"),
    ("scattered", "scattered-register branches (clock_leaf_*)"),
]
NAMED = [
    ("clock_root_delay", "trunk", "root delay"),
    ("sram_clock_", "sram", "sram"),
    ("clock_gate_feed", "feed", "feed"),
    ("clock_balance_buffer", "branch", "balance"),
    ("clock_split_buffer", "branch", "split"),
    ("clock_leaf_buffer", "branch", "scattered"),
    ("clock_leaf_repeater", "branch", "scattered"),
    ("clkload", "branch", "dummy"),
]


class InputError(Exception):
    pass


def fail(message):
    print(f"FAIL {NAME}: {message}")
    sys.exit(1)


def read_lines(path):
    try:
        with open(path) as handle:
            return handle.read().splitlines()
    except OSError as error:
        raise InputError(f"cannot read {path}: {error.strerror}")


def number(text, path, line_number):
    try:
        return float(text)
    except ValueError:
        raise InputError(f"{path}:{line_number}: not a number: {text!r}")


def read_instances(path):
    lines = read_lines(path)
    header = "instance\tcell\tinternal_w\tswitching_w\tleakage_w\ttotal_w"
    if not lines or lines[0] != header:
        raise InputError(f"{path}: header is not {header!r}")
    power = {}
    for line_number, line in enumerate(lines[1:], 2):
        fields = line.split("\t")
        if len(fields) != 6:
            raise InputError(f"{path}:{line_number}: {len(fields)} fields, 6 expected")
        values = [number(field, path, line_number) for field in fields[2:]]
        power[fields[0]] = dict(cell=fields[1], internal=values[0], switching=values[1], leakage=values[2], total=values[3])
    return power


def read_groups(path):
    lines = read_lines(path)
    if "SCRIPT FINISHED" not in lines:
        raise InputError(f"{path}: the group script did not finish")
    clock = set()
    for line in lines:
        if line.startswith("GROUP clock "):
            fields = line.split()
            if len(fields) != 3:
                raise InputError(f"{path}: unparsed group line {line!r}")
            clock.add(fields[2])
    if not clock:
        raise InputError(f"{path}: no GROUP clock lines")
    return clock


def read_activity(path):
    pattern = re.compile(r'set "::so::activity\((.*)\)" \{(\S+) (\S+)\}')
    activity = {}
    for line_number, line in enumerate(read_lines(path), 1):
        if not line.startswith('set "::so::activity('):
            continue
        match = pattern.fullmatch(line)
        if not match:
            raise InputError(f"{path}:{line_number}: unparsed activity line")
        name = match.group(1).replace("\\", "")
        activity[name] = (number(match.group(2), path, line_number), number(match.group(3), path, line_number))
    if "clk" not in activity:
        raise InputError(f"{path}: no activity for clk")
    return activity


def read_figure(path):
    try:
        with open(path) as handle:
            report = json.load(handle)
        return float(report["figures"]["clock_power_mw"])
    except OSError as error:
        raise InputError(f"cannot read {path}: {error.strerror}")
    except (ValueError, KeyError, TypeError):
        raise InputError(f"{path}: no figures.clock_power_mw")


def read_tree(path):
    lines = read_lines(path)
    header = "kind\tinstance\tmaster\tdriver\tnet\tsig_type\twire_f\tpin_f"
    if not lines or lines[0] != header:
        raise InputError(f"{path}: header is not {header!r}")
    rows = []
    for line_number, line in enumerate(lines[1:], 2):
        fields = line.split("\t")
        if len(fields) != 8 or fields[0] not in ("cell", "register", "macro", "other", "port", "unreached"):
            raise InputError(f"{path}:{line_number}: unparsed tree line")
        row = dict(zip(header.split("\t"), fields))
        row["wire_f"] = number(row["wire_f"], path, line_number)
        row["pin_f"] = number(row["pin_f"], path, line_number)
        rows.append(row)
    if not any(row["kind"] == "port" for row in rows):
        raise InputError(f"{path}: no port row, the tree walk did not finish")
    return rows


def spread(values, scale=1.0, digits=1):
    if not values:
        return "-"
    low, middle, high = min(values), statistics.median(values), max(values)
    return f"{low * scale:.{digits}f} / {middle * scale:.{digits}f} / {high * scale:.{digits}f}"


def masters_text(counter, shown=4):
    names = [f"{master.replace('_ASAP7_75t', '')} {count}" for master, count in counter.most_common()]
    if len(names) > shown:
        names = names[:shown] + [f"{len(names) - shown} more"]
    return ", ".join(names)


def mw(value):
    return value * 1e3


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--tree", required=True)
    parser.add_argument("--instances", required=True)
    parser.add_argument("--groups", required=True)
    parser.add_argument("--activity", required=True)
    parser.add_argument("--report", required=True)
    parser.add_argument("--spef", required=True)
    parser.add_argument("--run", default="")
    parser.add_argument("--text", required=True)
    parser.add_argument("--csv", required=True)
    args = parser.parse_args()

    try:
        tree = read_tree(args.tree)
        power = read_instances(args.instances)
        clock_group = read_groups(args.groups)
        activity = read_activity(args.activity)
        figure_mw = read_figure(args.report)
    except InputError as error:
        fail(str(error))

    # tree structure
    cells = {row["instance"]: row for row in tree if row["kind"] == "cell"}
    loads = collections.defaultdict(list)
    for row in tree:
        if row["kind"] in ("cell", "register", "macro", "other"):
            loads[row["driver"]].append(row)
    others = [row["instance"] for row in tree if row["kind"] == "other"]
    unreached = [row["instance"] for row in tree if row["kind"] == "unreached"]
    if others:
        fail(f"{len(others)} clock loads are neither a tree cell nor a register or macro clock pin, first {others[0]}")
    if unreached:
        fail(f"{len(unreached)} CLOCK nets are not reached from clk, first {unreached[0]}")

    def load_kinds(name):
        kinds = set()
        for row in loads[name]:
            if row["kind"] != "cell":
                kinds.add(row["kind"])
            elif row["net"] == "-":
                kinds.add("dummy")
            else:
                kinds.add("cell")
        return kinds

    # parts
    part_of = {}
    group_of = {}
    for name, row in cells.items():
        part, group = None, None
        for prefix, named_part, named_group in NAMED:
            if name.startswith(prefix):
                part, group = named_part, named_group
                break
        if row["master"].startswith("ICG"):
            part, group = "gate", "gate"
        elif part is None and (name.startswith("clkbuf_") or name.startswith("delaybuf_")):
            kinds = load_kinds(name)
            if "register" in kinds and not kinds & {"cell", "macro"}:
                part, group = "leaf", "leaf"
            elif name.startswith("delaybuf_"):
                part, group = "branch", "delay"
            else:
                part, group = "branch", "inner"
        if part is None:
            fail(f"tree cell {name} ({row['master']}) falls in no part")
        part_of[name] = part
        group_of[name] = group

    # sign-off's clock network against the tree
    missing_power = sorted(name for name in clock_group | set(cells) if name not in power)
    if missing_power:
        fail(f"{len(missing_power)} clock-network instances have no row in {args.instances}, first {missing_power[0]}")
    outside_tree = sorted(clock_group - set(cells))
    if outside_tree:
        fail(f"{len(outside_tree)} instances of sign-off's clock network fall in no part, first {outside_tree[0]}")
    outside_group = sorted(set(cells) - clock_group)
    if outside_group:
        fail(f"{len(outside_group)} tree cells are not in sign-off's clock network, first {outside_group[0]}")

    # A net that reaches no pin has no wire to extract, and is listed instead.
    idle = sorted(name for name, row in cells.items() if row["net"] != "-" and row["wire_f"] <= 0.0 and row["pin_f"] <= 0.0)
    unannotated = sorted(name for name, row in cells.items()
                         if row["net"] != "-" and row["wire_f"] <= 0.0 and name not in idle)
    if unannotated:
        fail(f"{len(unannotated)} clock nets have no wire capacitance in {args.spef}, first driven by {unannotated[0]}")

    driven = [row["net"] for row in cells.values() if row["net"] != "-"]
    not_clock = sorted(row["net"] for row in cells.values() if row["net"] != "-" and row["sig_type"] != "CLOCK")

    # switching split by wire and pin capacitance
    wire_share = {}
    wire_by_part = collections.defaultdict(lambda: [0, 0.0, 0.0, 0.0])
    for name, row in cells.items():
        capacitance = row["wire_f"] + row["pin_f"]
        if row["net"] == "-" or capacitance <= 0.0:
            wire_share[name] = 0.0
            continue
        wire_share[name] = power[name]["switching"] * row["wire_f"] / capacitance
        entry = wire_by_part[part_of[name]]
        entry[0] += 1
        entry[1] += row["wire_f"]
        entry[2] += row["pin_f"]
        entry[3] += wire_share[name]

    def summary(names):
        result = dict(count=len(names), masters=collections.Counter(cells[name]["master"] for name in names),
                      internal=0.0, switching=0.0, leakage=0.0)
        for name in names:
            result["internal"] += power[name]["internal"]
            result["switching"] += power[name]["switching"] - wire_share[name]
            result["leakage"] += power[name]["leakage"]
        result["total"] = result["internal"] + result["switching"] + result["leakage"]
        return result

    part_rows = {}
    for part, _ in PARTS:
        if part == "wire":
            share = sum(wire_share.values())
            part_rows[part] = dict(count=sum(entry[0] for entry in wire_by_part.values()), masters=None,
                                   internal=0.0, switching=share, leakage=0.0, total=share)
        else:
            part_rows[part] = summary([name for name in cells if part_of[name] == part])
    group_rows = {group: summary([name for name in cells if group_of[name] == group]) for group, _ in GROUPS}
    parts_mw = mw(sum(row["total"] for row in part_rows.values()))
    difference_mw = parts_mw - figure_mw
    difference_pct = 100.0 * difference_mw / figure_mw if figure_mw else float("inf")

    # registers below each cell and the gate above each
    gate_above = {}
    def gate_of(name):
        if name in gate_above:
            return gate_above[name]
        chain = []
        found = "-"
        while name in cells:
            if name in gate_above:
                found = gate_above[name]
                break
            chain.append(name)
            if part_of[name] == "gate":
                found = name
                break
            name = cells[name]["driver"]
        for member in chain:
            gate_above[member] = found
        return found

    registers = [row for row in tree if row["kind"] == "register"]
    register_gate = {row["instance"]: gate_of(row["driver"]) for row in registers}
    gates = sorted(name for name in cells if part_of[name] == "gate")
    below = collections.defaultdict(list)
    for name in cells:
        gate = gate_of(name)
        if gate != "-":
            below[gate].append(name)
    gated_count = collections.Counter(register_gate.values())

    # cells that lead only to ungated registers
    reaches_gate = {}
    def leads_to_gate_or_macro(name):
        if name not in reaches_gate:
            reaches_gate[name] = part_of[name] == "gate" or any(
                row["kind"] == "macro" or (row["kind"] == "cell" and leads_to_gate_or_macro(row["instance"]))
                for row in loads[name])
        return reaches_gate[name]

    # a dummy load goes with the cell that drives it
    def serves_shared(name):
        if cells[name]["net"] == "-" and cells[name]["driver"] in cells:
            return leads_to_gate_or_macro(cells[name]["driver"])
        return leads_to_gate_or_macro(name)

    ungated = [name for name in cells if gate_of(name) == "-" and part_of[name] not in ("sram", "feed")]
    free_tree = [name for name in ungated if not serves_shared(name)]
    shared_tree = [name for name in ungated if serves_shared(name)]

    # enable rate from the workload's activity
    clock_rate = activity["clk"][0]
    if clock_rate <= 0.0:
        fail(f"{args.activity}: clk does not toggle")
    gate_rows = []
    for gate in gates:
        for pin in ("GCLK", "ENA"):
            if f"{gate}.{pin}" not in activity:
                fail(f"{args.activity}: no activity for {gate}/{pin}")
        feeds = [row["instance"] for row in tree if row["kind"] == "cell" and part_of.get(row["instance"]) == "feed"
                 and any(load["instance"] == gate for load in loads[row["instance"]])]
        subtree = below[gate]
        gate_rows.append(dict(
            gate=gate,
            registers=gated_count[gate],
            buffers=sum(1 for name in subtree if name != gate and cells[name]["net"] != "-"),
            dummy_loads=sum(1 for name in subtree if cells[name]["net"] == "-"),
            gclk_rate=activity[f"{gate}.GCLK"][0],
            enable_rate=activity[f"{gate}.GCLK"][0] / clock_rate,
            ena_probability=activity[f"{gate}.ENA"][1],
            gate_mw=mw(power[gate]["total"]),
            subtree_mw=mw(sum(power[name]["total"] for name in subtree)),
            feed=feeds[0] if feeds else "-",
            feed_mw=mw(sum(power[name]["total"] for name in feeds)),
        ))
    gate_rows.sort(key=lambda row: -row["subtree_mw"])
    free_registers = gated_count["-"]
    free_rates = [activity.get(f"{row['instance']}.CLK", (0.0, 0.0))[0] for row in registers
                  if register_gate[row["instance"]] == "-"]
    free_enable = statistics.mean(free_rates) / clock_rate if free_rates else 0.0
    gated_registers = len(registers) - free_registers

    # clock-pin share of the flops, from flops with no data activity
    # A flop whose other pins never toggle spends its internal power on the
    # clock pin alone, which gives each master's energy per clock toggle.
    flop_pins = collections.defaultdict(dict)
    flop_names = {row["instance"] for row in registers}
    for key, value in activity.items():
        instance, _, pin = key.rpartition(".")
        if instance in flop_names:
            flop_pins[instance][pin] = value
    energy_samples = collections.defaultdict(list)
    for row in registers:
        name = row["instance"]
        pins = flop_pins[name]
        if "CLK" not in pins:
            fail(f"{args.activity}: no activity for {name}/CLK")
        quiet = all(rate == 0.0 for pin, (rate, _) in pins.items() if pin != "CLK")
        if quiet and pins["CLK"][0] > 0.0 and name in power:
            energy_samples[row["master"]].append(power[name]["internal"] / pins["CLK"][0])
    if not energy_samples:
        fail("no flop without data activity, the clock-pin share cannot be attributed")
    energy = {master: statistics.median(values) for master, values in energy_samples.items()}
    fallback_master = max(energy_samples, key=lambda master: len(energy_samples[master]))
    register_pin_w = 0.0
    fallback_count = 0
    for row in registers:
        master = row["master"]
        if master not in energy:
            fallback_count += 1
        register_pin_w += flop_pins[row["instance"]]["CLK"][0] * energy.get(master, energy[fallback_master])
    samples = [value for values in energy_samples.values() for value in values]

    # leaf statistics
    leaves = [name for name in cells if part_of[name] == "leaf"]
    leaf_fanout = [sum(1 for row in loads[name] if row["kind"] == "register") for name in leaves]
    leaf_dummies = [sum(1 for row in loads[name] if row["kind"] == "cell") for name in leaves]
    leaf_wire = [cells[name]["wire_f"] for name in leaves]
    leaf_load = [cells[name]["wire_f"] + cells[name]["pin_f"] for name in leaves]
    leaf_gated = sum(1 for name in leaves if gate_of(name) != "-")
    named_leaves = [name for name in cells if part_of[name] == "branch" and load_kinds(name) == {"register"}]

    # report
    out = []
    title = f"Clock network power at TT on the workload{', run ' + args.run if args.run else ''}"
    out.append(title)
    out.append("")
    out.append("Sign-off's clock network is every instance with an output pin that carries a propagated clock in")
    out.append(f"its power session (GROUP clock lines of {args.groups}): {len(clock_group)} instances, exactly the")
    out.append(f"{len(cells)} cells reached from the clk port through buffers, inverters and clock gates of the final")
    out.append("database. Flops and macros stop the clock and fall in the sequential and macro groups.")
    if idle:
        out.append(f"{len(idle)} tree cells drive a net that reaches no pin: {', '.join(idle)}.")
    if not_clock:
        out.append(f"{len(not_clock)} driven nets of the tree lack sig type CLOCK, first {not_clock[0]}.")
    else:
        out.append(f"Every one of the {len(driven)} nets that the tree's cells drive has sig type CLOCK.")
    out.append(f"Power per instance from {args.instances}, activity from {args.activity}.")
    out.append(f"Wire and pin capacitance of each clock net from {args.spef} and the TT Liberty.")
    out.append("")
    line = "{:<48} {:>6} {:>10} {:>10} {:>10} {:>10}  {}"
    out.append(line.format("part", "cells", "internal", "switching", "leakage", "total", "masters"))
    out.append(line.format("", "", "mW", "mW", "mW", "mW", ""))
    for part, label in PARTS:
        row = part_rows[part]
        masters = masters_text(row["masters"]) if row["masters"] is not None else f"{row['count']} driven nets"
        out.append(line.format(label, row["count"] if row["masters"] is not None else "-",
                               f"{mw(row['internal']):.4f}", f"{mw(row['switching']):.4f}",
                               f"{mw(row['leakage']):.4f}", f"{mw(row['total']):.4f}", masters))
        if part == "branch":
            for group, group_label in GROUPS:
                row = group_rows[group]
                out.append(line.format("  " + group_label, row["count"], f"{mw(row['internal']):.4f}",
                                       f"{mw(row['switching']):.4f}", f"{mw(row['leakage']):.4f}",
                                       f"{mw(row['total']):.4f}", masters_text(row["masters"])))
    out.append("")
    out.append("Inner, delay and dummy-load cells are the tree builder's. Balance, split and scattered-register")
    out.append("buffers are added by the clock tree stage. Switching of every part but the clock wire is the")
    out.append("share of its drivers' switching that charges pin capacitance.")
    out.append(f"sum of parts            {parts_mw:.4f} mW")
    out.append(f"sign-off clock network  {figure_mw:.4f} mW (report.json clock_power_mw)")
    out.append(f"difference              {difference_mw:+.4f} mW ({difference_pct:+.3f}%, limit {LIMIT_PCT:.0f}%)")
    out.append("")
    out.append("clock wire by driving part")
    wire_line = "{:<48} {:>6} {:>10} {:>10} {:>10}"
    out.append(wire_line.format("part", "nets", "wire pF", "pin pF", "wire mW"))
    for part, label in PARTS:
        if part in wire_by_part:
            nets, wire, pin, share = wire_by_part[part]
            out.append(wire_line.format(label, nets, f"{wire * 1e12:.3f}", f"{pin * 1e12:.3f}", f"{mw(share):.4f}"))
    out.append("The clk port's own net has no driving cell, so its wire is in no instance's power.")
    out.append("")
    out.append(f"register clock pins     {mw(register_pin_w):.4f} mW, estimated, in the sequential group, not in the clock network")
    out.append(f"  {len(registers)} flops, energy per clock toggle from the internal power of the {len(samples)} flops whose")
    out.append(f"  other pins never toggle: {spread(samples, 1e15, 3)} fJ (min / median / max)")
    for master in sorted(energy_samples):
        out.append(f"  {master:<22} {len(energy_samples[master]):>5} quiet flops, {energy[master] * 1e15:.3f} fJ")
    if fallback_count:
        out.append(f"  {fallback_count} flops of masters with no quiet flop take the {fallback_master} figure")
    out.append("")
    out.append("leaf buffers (tree builder's buffers whose loads are registers)")
    out.append(f"  count                {len(leaves)} ({leaf_gated} below a clock gate, {len(leaves) - leaf_gated} free-running)")
    out.append(f"  fanout, registers    {spread(leaf_fanout, 1, 0)} (min / median / max)")
    out.append(f"  dummy loads          {sum(leaf_dummies)} on {sum(1 for count in leaf_dummies if count)} leaf nets, {spread(leaf_dummies, 1, 0)} per leaf")
    out.append(f"  wire capacitance     {spread(leaf_wire, 1e15, 2)} fF")
    out.append(f"  total load           {spread(leaf_load, 1e15, 2)} fF (wire and pins)")
    out.append(f"  masters              {masters_text(collections.Counter(cells[name]['master'] for name in leaves))}")
    out.append(f"  Also {len(named_leaves)} split and branch buffers of the register branch drive only registers.")
    out.append("")
    out.append(f"clock gates, {len(gates)}, by subtree power (gate and every cell below it)")
    gate_line = "{:<52} {:>6} {:>8} {:>8} {:>8} {:>9}  {}"
    out.append(gate_line.format("gate", "flops", "enable", "ENA p1", "gate", "subtree", "feed"))
    out.append(gate_line.format("", "", "per clk", "", "mW", "mW", ""))
    for row in gate_rows:
        feed = f"{row['feed']} {row['feed_mw']:.4f} mW" if row["feed"] != "-" else ""
        out.append(gate_line.format(row["gate"], row["registers"], f"{row['enable_rate']:.4f}",
                                    f"{row['ena_probability']:.4f}", f"{row['gate_mw']:.4f}",
                                    f"{row['subtree_mw']:.4f}", feed))
    weighted = sum(row["registers"] * row["enable_rate"] for row in gate_rows) / max(1, gated_registers)
    out.append(f"{gated_registers} gated flops, mean enable rate weighted by flops {weighted:.4f} GCLK pulses per clk cycle")
    out.append("")
    subtree_sum = sum(row["subtree_mw"] for row in gate_rows)
    feed_sum = mw(sum(power[name]["total"] for name in cells if part_of[name] == "feed"))
    free_mw = mw(sum(power[name]["total"] for name in free_tree))
    shared_mw = mw(sum(power[name]["total"] for name in shared_tree))
    sram_mw = mw(sum(power[name]["total"] for name in cells if part_of[name] == "sram"))
    tree_line = "{:<48} {:>6} {:>6} {:>10}"
    out.append("clock network by what it serves")
    out.append(tree_line.format("", "cells", "flops", "total mW"))
    out.append(tree_line.format("gated subtrees", sum(len(below[gate]) for gate in gates), gated_registers, f"{subtree_sum:.4f}"))
    out.append(tree_line.format("clock-gate feeds", sum(1 for name in cells if part_of[name] == "feed"), "-", f"{feed_sum:.4f}"))
    out.append(tree_line.format("free-running flops, cells that serve only them", len(free_tree), free_registers, f"{free_mw:.4f}"))
    out.append(tree_line.format("shared ungated tree, serving gates too", len(shared_tree), "-", f"{shared_mw:.4f}"))
    out.append(tree_line.format("SRAM branch, 9 macros", sum(1 for name in cells if part_of[name] == "sram"), "-", f"{sram_mw:.4f}"))
    out.append(tree_line.format("sum", len(cells), len(registers), f"{subtree_sum + feed_sum + free_mw + shared_mw + sram_mw:.4f}"))

    passed = abs(difference_pct) <= LIMIT_PCT
    out.append("")
    out.append(f"{'PASS' if passed else 'FAIL'} {NAME}: parts add up to {parts_mw:.4f} mW against sign-off's clock network "
               f"{figure_mw:.4f} mW ({difference_pct:+.3f}%, limit {LIMIT_PCT:.0f}%), every one of {len(cells)} instances in a part")

    try:
        with open(args.text, "w") as handle:
            handle.write("\n".join(out) + "\n")
        with open(args.csv, "w", newline="") as handle:
            writer = csv.writer(handle)
            writer.writerow(["gate", "registers", "buffers", "dummy_loads", "gclk_toggle_rate_per_s", "enable_rate",
                             "ena_probability", "gate_mw", "subtree_mw", "feed", "feed_mw"])
            for row in gate_rows:
                writer.writerow([row["gate"], row["registers"], row["buffers"], row["dummy_loads"],
                                 f"{row['gclk_rate']:.6g}", f"{row['enable_rate']:.6f}", f"{row['ena_probability']:.6f}",
                                 f"{row['gate_mw']:.6f}", f"{row['subtree_mw']:.6f}", row["feed"], f"{row['feed_mw']:.6f}"])
            writer.writerow(["free-running", free_registers, len(free_tree), "", f"{free_enable * clock_rate:.6g}", f"{free_enable:.6f}", "",
                             "", f"{free_mw:.6f}", "", ""])
    except OSError as error:
        fail(f"cannot write the report: {error.strerror}")

    print("\n".join(out))
    if not passed:
        sys.exit(1)


if __name__ == "__main__":
    main()
