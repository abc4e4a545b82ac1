#!/usr/bin/env python3
import argparse
import collections
import json
import os
import re
import sys

CORNERS = {"slow": "SS", "typical": "TT", "fast": "FF"}
WORDS = {1: "one", 2: "two", 3: "three", 4: "four", 5: "five", 6: "six", 7: "seven", 8: "eight", 9: "nine", 10: "ten", 11: "eleven", 12: "twelve"}


def row(first, cells):
    return r"\* - " + first + r"\s*\n" + "".join(r"\s+- (.*)\n" for _ in range(cells))


# figures of the integration notes
# Each row names the section of the notes, the figure, the key under which
# the readers below store its value, and a pattern whose groups give its
# value in the notes. Notes and file agree when their words and numbers
# match in order, units and "and" aside.
FIGURES = [
    ("Integration", "placed cells, rounded", "cells_thousands", r"about ([\d,]+) cells"),
    ("Integration", "SRAM macros", "macro_count_word", r"cells and (\w+) SRAM macros"),
    ("Outline and placement", "outline and its area", "outline", r"- outline\s*\n\s+- ([\d.]+ x [\d.]+) um \(([\d,]+) um2\)"),
    ("Outline and placement", "core", "core", r"- ([\d.]+ x [\d.]+) um, [\d.]+ um in from"),
    ("Outline and placement", "core edges from the outline, west and east, south and north", "core_margins",
     r"- [\d.]+ x [\d.]+ um, ([\d.]+) um in from the west and east edges and ([\d.]+) um from the south and north"),
    ("Outline and placement", "core edges, again in the text", "core_margins",
     r"core, ([\d.]+) um inside the west and east edges and ([\d.]+) um inside the south and north"),
    ("Outline and placement", "placement grid", "grid", r"outline is ([\d,]+) sites of ([\d.]+) um wide and ([\d,]+) rows of ([\d.]+) um"),
    ("Outline and placement", "placed cells, cell area, utilization", "cells", r"- ([\d,]+) cells, ([\d,]+) um2, ([\d.]+)% of the core"),
    ("Outline and placement", "macros by edge", "macro_edges",
     r"- (\w+) ``fakeram7_256x256`` along the (\w+) edge and (\w+) ``fakeram_256x64`` along the (\w+) edge"),
    ("Outline and placement", "macro halo free of cells", "macro_halo", r"each with a ([\d.]+) um halo (free of cells)"),
    ("Pins", "pin shapes, west and east, then south", "pin_shapes",
     r"west and east pins are ([\d.]+) um deep and ([\d.]+) um wide on (M\d), and the south pins are ([\d.]+) um wide and ([\d.]+) um deep on (M\d)"),
    ("Pins", "pin centres on the tracks", "pin_tracks", r"at ([\d.]+) um plus a multiple of ([\d.]+) um from the origin"),
    ("Pins", "buffers driven by clk", "clk_loads", r"``clk`` drives (\w+) buffers"),
    ("Pins", "reserved inputs", "unread_inputs", r"Bits (\d+) to (\d+) of ``s_axis_tdata`` are reserved"),
    ("Pins", "tied outputs", "tied_outputs", r"Bits (\d+) to (\d+), (\d+) and (\d+) of ``m_axis_tdata`` are constant and tied low by (\w+) tie cell"),
    ("Supplies and power grid", "VDD straps", "straps_VDD", row("``VDD``", 4)),
    ("Supplies and power grid", "VSS straps", "straps_VSS", row("``VSS``", 4)),
    ("Supplies and power grid", "supply at SS, TT and FF", "supplies", r"The supply is ([\d.]+) V at SS, ([\d.]+) V at TT and ([\d.]+) V at FF"),
] + [
    ("Supplies and power grid", f"grid on {layers}", "grid_" + layers.replace(", ", "_"), r"\* - " + layers + r"\s*\n\s+- .*\n\s+- ([\d.]+)\n\s+- ([\d.]+)")
    for layers in ["M1, M2", "M5", "M6", "M7", "M8", "M9"]
] + [
    ("Layers", "signal and clock layers", "route_layers", r"Signals route on (M\d) to (M\d) and clocks on (M\d) to (M\d)"),
    ("Layers", "grid layers", "grid_layers", r"grid takes (M\d), (M\d) and (M\d) to (M\d)"),
    ("Layers", "signal wire on M2 to M7", "wire", r"signal wire was ([\d,]+) um on M2, ([\d,]+) um on M3, ([\d,]+) um on M4, ([\d,]+) um on M5, ([\d,]+) um on M6 and ([\d,]+) um on M7"),
    ("Layers", "signal wire on M8 and M9", "wire_top", r"with (none) on M8 or M9"),
    ("Layers", "abstract layers", "obstruction_layers", r"The abstract covers (M\d) to (M\d) over the whole outline"),
    ("Clock", "least SRAM clock lead at FF", "sram_lead", r"at least ([\d.]+) ps at FF in run r\d+"),
    ("Clock", "clock table, SS", "clock_SS", row(r"SS, 0\.63 V, 100 C", 5)),
    ("Clock", "clock table, TT", "clock_TT", row(r"TT, 0\.70 V, 25 C", 5)),
    ("Clock", "clock table, FF", "clock_FF", row(r"FF, 0\.77 V, 0 C", 5)),
    ("Clock", "register clock pins", "register_pins", r"rising edge at the ([\d,]+) register clock pins"),
    ("Clock", "port register offset limit", "port_offset_limit", r"holds to ([\d.]+) ps \((\d+)% of the period\)"),
    ("Clock", "mean register arrival in sign-off, SS, TT and FF", "signoff_means", r"measured on its own extraction as ([\d.]+) ps at SS, ([\d.]+) ps at TT and ([\d.]+) ps at FF"),
    ("Clock", "flow's mean below sign-off's, most and where", "mean_offset", r"puts it up to ([\d.]+) ps lower at (\w+)"),
    ("Clock", "worst clock-pin slew at TT, register, clock gate, macro", "clock_slews",
     r"slew at TT was ([\d.]+) ps at a register, ([\d.]+) ps at a clock gate and ([\d.]+) ps at a macro"),
    ("Constraints and timing views", "units, first line", "sdc_units", r"first line sets the units to (\w+) and (\w+)"),
    ("Constraints and timing views", "uncertainty, setup and hold", "sdc_uncertainty", r"with ([\d.]+) ps setup and ([\d.]+) ps hold uncertainty"),
    ("Constraints and timing views", "derates, cells and nets, then macros", "sdc_derates", r"by ([\d.]+)% early and late and the SRAM macros by ([\d.]+)%"),
    ("Constraints and timing views", "input driver and output load", "sdc_drive", r"drive every input with a ``(\w+)`` and load every output with ([\d.]+) fF"),
    ("Constraints and timing views", "reference pin", "reference_pin", r"\(``(\S+)`` in run r\d+\)"),
    ("Constraints and timing views", "reference arrivals at SS", "reference_SS", row("SS", 3)),
    ("Constraints and timing views", "reference arrivals at FF", "reference_FF", row("FF", 3)),
    ("Constraints and timing views", "budget, input stream", "budget_stream_in", row(r"``s_axis_tdata``, ``s_axis_tvalid``, ``s_axis_tlast``", 2)),
    ("Constraints and timing views", "budget, s_axis_tready", "budget_s_axis_tready", row(r"``s_axis_tready``", 2)),
    ("Constraints and timing views", "budget, output stream", "budget_stream_out", row(r"``m_axis_tdata``, ``m_axis_tvalid``, ``m_axis_tlast``", 2)),
    ("Constraints and timing views", "budget, m_axis_tready", "budget_m_axis_tready", row(r"``m_axis_tready``", 2)),
    ("Constraints and timing views", "budget, rst_n and scan_in", "budget_south_in", row(r"``rst_n``, ``scan_in``", 2)),
    ("Constraints and timing views", "budget, scan_out", "budget_scan_out", row(r"``scan_out``", 2)),
    ("Constraints and timing views", "period and scan_en of each mode", "mode_periods",
     r"``func``, ([\d,]+) ps period, ``scan_en`` held at (\d)\n\s+- ``shift``, ([\d,]+) ps period, ``scan_en`` held at (\d)"),
    ("Constraints and timing views", "func budgets of the chip", "chip_share", r"therefore has ([\d,]+) ps from the clock edge .* and ([\d,]+) ps from an output pin"),
    ("Constraints and timing views", "func share of the block", "block_share", r"which is ([\d,]+) ps from an input pin to its first register and ([\d,]+) ps from its last register"),
    ("Constraints and timing views", "shift budget of the tester", "shift_budget", r"the tester has ([\d.]+) ns on every port"),
    ("Constraints and timing views", "sign-off setup at SS, func and shift", "signoff_setup", r"setup slack was ([-+\d.]+) ps at SS in ``func`` and ([-+\d.]+) ns in ``shift``"),
    ("Constraints and timing views", "sign-off hold at FF, both modes, least of all corners", "signoff_hold",
     r"hold slack ([-+\d.]+) ps at FF in (both modes)(?:, the |\. The )(least of all corners|least hold slack of all corners is at \w+)"),
    ("Constraints and timing views", "least output setup at SS and hold at FF", "output_slacks", r"with at least ([\d.]+) ps of setup slack at SS and ([\d.]+) ps of hold slack at FF"),
    ("Constraints and timing views", "insertion to the reference register at SS", "insertion_SS",
     r"Insertion to the reference register, late\s*\n(?:.*\n)*?\s+\* - SS\s*\n\s+- (.*)\n\s+- (.*)\n\s+- (.*)\n"),
    ("Constraints and timing views", "insertion to the reference register at FF", "insertion_FF",
     r"Insertion to the reference register, late\s*\n(?:.*\n)*?\s+\* - FF\s*\n\s+- (.*)\n\s+- (.*)\n\s+- (.*)\n"),
    ("Constraints and timing views", "model-side input max, stream and south inputs", "model_input_max", row(r"``s_axis_tdata``, ``s_axis_tvalid``, ``s_axis_tlast``, ``rst_n``, ``scan_en``, ``scan_in``", 3)),
    ("Constraints and timing views", "model-side input max, m_axis_tready", "model_tready_max", row(r"``m_axis_tready``\s*\n\s+- input, max", 2)),
    ("Constraints and timing views", "model-side input min", "model_input_min", row("every input", 3)),
    ("Constraints and timing views", "model-side output max", "model_output_max", row(r"``m_axis_tdata``, ``m_axis_tvalid``, ``m_axis_tlast``, ``s_axis_tready``, ``scan_out``", 3)),
    ("Constraints and timing views", "model-side output min", "model_output_min", row("every output", 3)),
    ("Constraints and timing views", "check-views-sdc largest difference and tolerance", "views_sdc_difference", r"largest difference was ([\d.]+) ps against a tolerance of ([\d.]+) ps"),
    ("Constraints and timing views", "check-views-sdc hand-off slacks", "views_sdc_slacks",
     r"setup was ([-+\d.,]+) ps at SS and hold ([-+\d.,]+) ps at FF in ``func``, and setup ([-+\d.,]+) ps at SS in ``shift``"),
    ("Timing models", "guard on every arc", "liberty_guard", r"Every arc is moved ([\d.]+) ps toward pessimism"),
    ("Timing models", "difference without the guard", "liberty_unguarded", r"came within ([\d.]+) ps of flat timing on either side"),
    ("Timing models", "model supplies at SS and FF", "liberty_voltages", r"``voltage_map`` of ([\d.]+) V at SS and ([\d.]+) V at FF"),
    ("Timing models", "allowed pessimism", "liberty_pessimism_limit", r"or more than ([\d.]+) ps below it"),
    ("Timing models", "inputs, setup, model less flat", "liberty_input_setup", row(r"(\d+) timed inputs\s*\n\s+- setup", 2)),
    ("Timing models", "inputs, hold, model less flat", "liberty_input_hold", row(r"(\d+) timed inputs\s*\n\s+- hold", 2)),
    ("Timing models", "outputs, setup, model less flat", "liberty_output_setup", row(r"(\d+) timed outputs\s*\n\s+- setup", 2)),
    ("Timing models", "outputs, hold, model less flat", "liberty_output_hold", row(r"(\d+) timed outputs\s*\n\s+- hold", 2)),
    ("Timing models", "largest pessimism at SS and FF", "liberty_largest", r"The largest pessimism is ([\d.]+) ps at SS and ([\d.]+) ps at FF"),
    ("Streams", "bench cycles per position, 8x8 and 64x64", "bench", r"measured ([\d.]+) cycle per position on 8x8 varblocks and ([\d.]+) cycles per position on 64x64"),
    ("Scan", "flip-flops on the chains", "flops", r"all ([\d,]+) are on (\w+) chains"),
    ("Scan", "SDFHx1_ASAP7_75t_R and the others", "flop_cells", r"In run r\d+, ([\d,]+) are ``SDFHx1_ASAP7_75t_R``, and repair resized or swapped to LVT the other ([\d,]+)"),
    ("Scan", "lockup latches", "lockup_latches", r"and have (no) lockup latches"),
] + [
    ("Scan", f"chain {chain}", f"chain_{chain}", row(str(chain), 4)) for chain in range(8)
] + [
    ("Scan", "shift clock", "shift_clock", r"``clk`` runs at (\d+) MHz"),
    ("Scan", "clock gates", "clock_gates", r"the (\d+) clock gates \(``(\w+)``\)"),
    ("Scan", "shifts for a load or unload", "shifts", r"takes ([\d,]+) shifts"),
    ("Scan", "capture period", "capture_period", r"timed by the ``func`` mode at ([\d.]+) ns"),
    ("Scan", "scan_en loads", "scan_enable_loads", r"reaches ([\d,]+) ``SE`` pins, (\d+) clock gates and the (\w+) SRAM enables"),
    ("Scan", "scan_en change at SS, to the farthest clock gate and its setup miss", "scan_enable_setup", r"took ([\d,.]+) ps at SS and missed setup by ([\d,.]+) ps"),
    ("Scan", "scan_en change at FF, least hold slack", "scan_enable_hold", r"At FF every endpoint met hold, the nearest ``SE`` pin by ([\d.]+) ps"),
    ("Scan", "scan_en change window", "scan_enable_window", r"must reach the pin at least ([\d.]+) ns before the next edge, so the cycle"),
    ("Scan", "shortest cycle of a scan_en change", "scan_enable_cycle", r"must be at least ([\d.]+) ns long, and a change between two cycles of ([\d.]+) ns fails"),
    ("Scan", "shift cycle, budget and what is left", "scan_enable_shift", r"In a (\d+) ns shift cycle the ``shift`` budget of (\d+) ns leaves ([\d.]+) ns"),
    ("Scan", "least hold slack at FF and where", "hold_link", r"least hold slack at FF \(([-+\d.]+) ps, run r\d+\) is on (a chain link)"),
    ("Scan description", "scan shift simulation", "scan_shift_sim", r"passed \((\d+) of (\d+) items\)"),
    ("Power", "workload", "workload", r"\(([\d.]+) us of the bench's ``workload`` test at (\d+) MHz, ([\d,]+) nJ\)"),
    ("Power", "clock network", "power_clock", row("clock network", 1)),
    ("Power", "sequential cells", "power_sequential", row("sequential cells", 1)),
    ("Power", "combinational cells", "power_combinational", row("combinational cells", 1)),
    ("Power", "cells, internal, switching, leakage and sum", "power_cells",
     r"\(internal ([\d.]+), switching ([\d.]+), leakage ([\d.]+)\)\s*\n\s+- ([\d.]+)"),
    ("Power", "SRAM macros, Liberty, each and in all", "power_macro_liberty", r"Liberty power \(about ([\d.]+) each\)\s*\n\s+- ([\d.]+)"),
    ("Power", "SRAM macros, the specification's stated power", "power_macro_stated",
     r"\((\d+) mW for each 256x64 and (\d+) mW for each 256x256 macro\)\s*\n\s+- ([\d.]+)"),
    ("Power", "total", "power_total", row("total", 1)),
    ("Power", "leakage in all and the macros'", "leakage", r"Leakage is ([\d.]+) mW in all, of which ([\d.]+) mW is the macros'"),
    ("Power", "Liberty power of the macros, again", "power_macro_liberty_total", r"by up to the ([\d.]+) mW of Liberty power"),
    ("Power", "static IR drop, VDD and VSS", "ir_drop", r"was ([\d.]+) mV \(([\d.]+)%\) on ``VDD`` and ([\d.]+) mV \(([\d.]+)%\) on ``VSS``"),
    ("Power", "worst IR drop instance", "ir_worst", r"both worst at ``(\S+)``"),
    ("Power", "IR drop limit", "ir_limit", r"the specification's ([\d.]+)% of ([\d.]+) V \(([\d.]+) mV\)"),
    ("Power", "supplies ideal at the straps", "ir_straps", r"ideal at all (\d+) ``VDD`` and (\d+) ``VSS`` (M\d) straps"),
    ("Estimates", "SRAM derate", "macro_derate", r"which timing derates by (\d+)%"),
    ("Estimates", "least hold slack at SS on a macro path", "macro_hold", r"from a macro in run r\d+ is ([-+\d.]+) ps"),
    ("Estimates", "macro input hold", "macro_input_hold", r"the (\d+) ps macro input hold"),
    ("Abstract", "abstract class and size", "abstract_size", r"class ``(\w+)``, ([\d.]+) by ([\d.]+) um with its origin at \((\d+), (\d+)\)"),
    ("Abstract", "abstract pins", "abstract_pins", r"It has (\d+) pins, the (\d+) signal pins"),
    ("Abstract", "obstructions", "obstructions",
     r"from \((\d+), (\d+)\) to \(([\d.]+), ([\d.]+)\), on (M\d) to (M\d), on (V\d) to (V\d) and on the implant layers of the cells in use \(``(\w+)``, ``(\w+)``, ``(\w+)``, ``(\w+)``, ``(\w+)``, ``(\w+)``\)"),
    ("Abstract", "notch beyond the pin", "abstract_notch", r"the pin shape grown by ([\d.]+) um on its three inner sides"),
    ("Abstract", "notch on M4", "abstract_notch_M4", row("M4", 3)),
    ("Abstract", "notch on M5", "abstract_notch_M5", row("M5", 3)),
    ("Abstract", "notch against the minimum spacing", "abstract_notch_spacing", r"The notch is ([\d.]+) um and not the minimum spacing of ([\d.]+) um"),
    ("Abstract", "least pin pitch, south and west and east", "abstract_pitch", r"narrower than the pin pitch \(([\d.]+) um on the south edge, ([\d.]+) um on the west and east edges\)"),
    ("Abstract", "supply shapes", "abstract_supplies", r"``VDD`` \((\d+) shapes\) and ``VSS`` \((\d+) shapes\)"),
    ("Abstract", "straps of the M8 and M9 mesh", "mesh_straps", r"all (\d+) straps of the M8 and M9 mesh"),
    ("Abstract", "check-views-abstract items, open parts and shapes", "abstract_check",
     r"All (\w+) items passed on the abstract written from the final database of run r\d+, with (\d+) open parts checked against ([\d,]+) wire and strap shapes"),
    ("Pin metal in the layout", "pin shapes drawn on M4, M5 and M9", "pin_metal_drawn", r"drew (\d+) pin shapes on M4, (\d+) on M5 and (\d+) on M9"),
    ("Pin metal in the layout", "signal pins, joined to their wires, without a wire", "pin_metal_joined",
     r"Of the (\d+) signal pins, (\d+) are joined to their nets' wires\. The other (\w+) are"),
    ("Keep-out and trial integration", "block place in the top", "trial_place", r"places ``dclf`` at \(([\d.]+), ([\d.]+)\) um"),
    ("Keep-out and trial integration", "DRC frame", "trial_frame", r"a band of the block (\d+) um deep inside each edge, in (\d+) tiles of (\d+) um"),
    ("Keep-out and trial integration", "keep-out of the trial", "trial_keepout", r"trial at a keep-out of (\d+)"),
    ("Keep-out and trial integration", "top die", "trial_die", row("top die", 1)),
    ("Keep-out and trial integration", "top instances", "trial_instances", r"- top instances\s*\n\s+- ([\d,]+),"),
    ("Keep-out and trial integration", "router markers", "trial_markers", row("router markers after detailed routing", 1)),
    ("Keep-out and trial integration", "top wire, vias, nets", "trial_wire", row("top wire, vias, nets", 1)),
    ("Keep-out and trial integration", "DRC markers of the parts", "trial_drc_parts", row("DRC markers, merged frame, block band alone, top alone", 1)),
    ("Keep-out and trial integration", "DRC markers of the integration", "trial_drc_new", row("DRC markers in the merged frame and in neither part", 1)),
    ("Keep-out and trial integration", "top nets joined to the block", "trial_connect", row("top nets joined to the block on the drawn metal and vias", 1)),
    ("Keep-out and trial integration", "block band with and without the pin metal", "trial_pin_band",
     r"[Tt]he block's band alone gave ([\d,]+) markers without the drawn pin metal and ([\d,]+) with it, (\d+) new"),
    ("Keep-out and trial integration", "release 2.0's GDS in the trial", "trial_undrawn",
     r"On release 2\.0's GDS the DRC finds (\d+) new markers in the merged frame \((.*?)\) and the connection check finds (\d+) of (\d+) pins open"),
    ("Keep-out and trial integration", "trial threads and time, DRC time", "trial_time", r"The trial was run with (\w+) threads and took ([\d,]+) s, of which ([\d,]+) s was the DRC"),
    ("Known limitations", "drc windows drawn", "drc_windows", r"drew (\d+) of the block's (\d+) windows"),
    ("Known limitations", "scan_en change window, again", "scan_enable_window_again", r"It must reach the pin about ([\d.]+) ns before the next edge"),
]

PIN_ROWS = [
    ["s_axis_tdata"], ["s_axis_tlast", "s_axis_tvalid"], ["s_axis_tready"],
    ["m_axis_tdata"], ["m_axis_tlast", "m_axis_tvalid"], ["m_axis_tready"],
    ["scan_in"], ["scan_en"], ["rst_n"], ["clk"], ["scan_out"],
]

for names in PIN_ROWS:
    label = ", ".join(f"``{name}``" if name not in ("s_axis_tdata", "m_axis_tdata", "scan_in", "scan_out") else f"``{name}[0]``" for name in names)
    if names[0] in ("s_axis_tdata", "m_axis_tdata"):
        label += " to ``[127]``"
    elif names[0] in ("scan_in", "scan_out"):
        label += " to ``[7]``"
    FIGURES.append(("Pins", f"pins {', '.join(names)}", "pins_" + "_".join(names), row(re.escape(label), 4)))

SECTION_ORDER = {}
for index, figure in enumerate(FIGURES):
    SECTION_ORDER.setdefault(figure[0], index)
FIGURES.sort(key=lambda figure: SECTION_ORDER[figure[0]])


# comparison

UNITS = {"ps", "ns", "um", "um2", "mv", "mw", "v", "mhz", "us", "nj"}
TOKEN = re.compile(r"[A-Za-z_][\w\[\]\.:/]*|[-+]?\d[\d,]*(?:\.\d+)?")


def tokens(text):
    found = []
    for token in TOKEN.findall(text or ""):
        if token[0].isdigit() or token[0] in "+-":
            found.append(float(token.replace(",", "").rstrip(".")))
        elif token.lower() not in UNITS and token != "and":
            found.append(token.lower())
    return found


class Store:
    def __init__(self, roots):
        self.roots = [os.path.abspath(root) for root in roots]
        self.values = {}
        self.why = {}

    def where(self, path):
        path = os.path.abspath(path)
        best = None
        for root in self.roots:
            if path.startswith(root + os.sep):
                relative = os.path.relpath(path, root)
                if best is None or len(relative) < len(best):
                    best = relative
        return best or path

    def put(self, key, value, *sources):
        self.values[key] = (value, ", ".join(self.where(source) for source in sources))

    def miss(self, key, why):
        self.why.setdefault(key, why)


def sections(path):
    lines = read(path).splitlines()
    found = collections.OrderedDict()
    title = None
    for index, line in enumerate(lines):
        following = lines[index + 1] if index + 1 < len(lines) else ""
        if line.strip() and re.fullmatch(r"([=\-~^])\1{2,}", following.strip()) and len(following.strip()) >= len(line.strip()):
            title = line.strip()
            found[title] = []
            continue
        if title is not None and not re.fullmatch(r"([=\-~^])\1{2,}", line.strip()):
            found[title].append(line)
    return {name: "\n".join(body) + "\n" for name, body in found.items()}


def report(store, notes_path):
    notes = sections(notes_path)
    passed = 0
    failed = []
    current = None
    for section, label, key, pattern in FIGURES:
        if section != current:
            print()
            print(section)
            current = section
        match = re.search(pattern, notes.get(section, ""))
        in_notes = " / ".join(group for group in match.groups() if group is not None).strip() if match else None
        value, source = store.values.get(key, (None, None))
        if in_notes is None:
            verdict = "not in the notes"
        elif value is None:
            verdict = "not found in the files"
        elif tokens(in_notes) != tokens(value):
            verdict = "notes and file differ"
        else:
            verdict = None
        where = source if value is not None else store.why.get(key, "no file read gives it")
        line = f"{'FAIL' if verdict else 'PASS'} {key}: {label}, notes [{in_notes if in_notes is not None else '-'}], file [{value if value is not None else '-'}], {where}"
        if verdict:
            line += f", {verdict}"
            failed.append(f"{line} ({section})")
        else:
            passed += 1
        print(line)
    print()
    print(f"{passed} passed, {len(failed)} failed")
    for line in failed:
        print(line)
    return 1 if failed or not passed else 0


def number(value, digits=1):
    return f"{value:,.{digits}f}"


def read(path):
    with open(path, errors="replace") as handle:
        return handle.read()


def first(*paths):
    for path in paths:
        if path and os.path.isfile(path):
            return path
    return None


def word(count):
    return WORDS.get(count, str(count))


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
        for key in ["outline", "core", "cells", "wire", "signoff_means", "signoff_setup", "signoff_hold", "bench"]:
            out.miss(key, f"report.json in {signoff}: {error}")
        return None

    def have(*keys):
        return all(figures.get(key) is not None for key in keys)

    if have("die_width_um", "die_height_um"):
        width, height = figures["die_width_um"], figures["die_height_um"]
        out.put("outline", f"{width:.3f} x {height:.3f} / {number(figures.get('die_area_um2', width * height), 0)}", path)
    if have("core_width_um", "core_height_um"):
        out.put("core", f"{figures['core_width_um']:.3f} x {figures['core_height_um']:.3f}", path)
    if have("placed_cells", "cell_area_um2", "utilisation_pct"):
        out.put("cells", f"{figures['placed_cells']:,.0f} / {figures['cell_area_um2']:,.0f} / {figures['utilisation_pct']:.1f}", path)
        out.put("cells_thousands", f"{round(figures['placed_cells'], -3):,.0f}", path)

    layers = ["M2", "M3", "M4", "M5", "M6", "M7"]
    if have(*(f"wire_length_{layer}_um" for layer in layers)):
        out.put("wire", " / ".join(f"{figures[f'wire_length_{layer}_um']:,.0f}" for layer in layers), path)
    if have("wire_length_M8_um", "wire_length_M9_um"):
        top = figures["wire_length_M8_um"] + figures["wire_length_M9_um"]
        out.put("wire_top", "none" if top == 0 else f"{figures['wire_length_M8_um']:,.0f} / {figures['wire_length_M9_um']:,.0f}", path)

    means = [f"clock_arrival_clk_func_{corner}_ns" for corner in ["SS", "TT", "FF"]]
    if have(*means):
        out.put("signoff_means", " / ".join(f"{figures[key] * 1000:.1f}" for key in means), path)

    if have("setup_slack_func_SS_ns", "setup_slack_shift_SS_ns"):
        out.put("signoff_setup", f"{figures['setup_slack_func_SS_ns'] * 1000:+.1f} / {figures['setup_slack_shift_SS_ns']:+.2f}", path)
    holds = {key: value for key, value in figures.items() if re.match(r"hold_slack_(func|shift)_(SS|TT|FF)_ns$", key) and value is not None}
    if "hold_slack_func_FF_ns" in holds and "hold_slack_shift_FF_ns" in holds:
        func = f"{holds['hold_slack_func_FF_ns'] * 1000:+.1f}"
        shift = f"{holds['hold_slack_shift_FF_ns'] * 1000:+.1f}"
        both = "both modes" if func == shift else f"func, shift {shift}"
        least_key = min(holds, key=holds.get)
        least = "least of all corners" if holds[least_key] == min(holds["hold_slack_func_FF_ns"], holds["hold_slack_shift_FF_ns"]) \
            else f"least hold slack of all corners is at {least_key.split('_')[3]}"
        out.put("signoff_hold", f"{func} / {both} / {least}", path)

    setup = re.match(r"([-\d.eE+]+) ns", items.get("slack/output_setup/func/SS", ""))
    hold = re.match(r"([-\d.eE+]+) ns", items.get("slack/output_hold/func/FF", ""))
    if setup and hold:
        out.put("output_slacks", f"{float(setup.group(1)) * 1000:.1f} / {float(hold.group(1)) * 1000:.1f}", path)
    else:
        out.miss("output_slacks", "check items slack/output_setup/func/SS and slack/output_hold/func/FF in report.json")

    if have("bench_cycles_per_position_8x8", "bench_cycles_per_position_64x64"):
        out.put("bench", f"{figures['bench_cycles_per_position_8x8']:.1f} / {figures['bench_cycles_per_position_64x64']:.1f}", path)

    match = re.match(r"([-\d.eE+]+) ns .*?, (\S+) to (\S+)", items.get("slack/hold/func/FF", ""))
    if match:
        kind = "a chain link" if match.group(3).endswith("/SI") else "a data pin"
        out.put("hold_link", f"{float(match.group(1)) * 1000:+.1f} / {kind}", path)
    else:
        out.miss("hold_link", "check item slack/hold/func/FF in report.json")

    for note in notes.get("drc", []):
        match = re.search(r"ran on (\d+) of the die's (\d+) windows", note)
        if match:
            out.put("drc_windows", f"{match.group(1)} / {match.group(2)}", path)
    out.miss("drc_windows", "note of the drc check in report.json")
    return path, figures, items, notes


def power_figures(out, signoff, report, repository):
    if report is None:
        return
    path, figures, items, notes = report
    workload = figures.get("workload_ns")
    energy = figures.get("workload_energy_nj")
    period = figures.get("period_ns")
    if workload and energy and period:
        out.put("workload", f"{workload / 1000:.1f} / {1000 / period:.0f} / {number(energy, 0)}", path)
    parts = {key: figures[key] for key in ["clock_power_mw", "sequential_power_mw", "combinational_power_mw", "power_mw",
                                           "internal_power_mw", "switching_power_mw", "leakage_power_mw", "macro_power_mw"] if key in figures}
    for key, name in [("clock_power_mw", "power_clock"), ("sequential_power_mw", "power_sequential"),
                      ("combinational_power_mw", "power_combinational"), ("power_mw", "power_total")]:
        if key in parts:
            out.put(name, f"{parts[key]:.2f}", path)

    table = os.path.join(signoff, "power", "instances.tsv")
    macros = collections.defaultdict(lambda: [0, 0.0, 0.0, 0.0])
    try:
        with open(table) as handle:
            header = handle.readline().rstrip("\n").split("\t")
            column = {name: index for index, name in enumerate(header)}
            for line in handle:
                row_fields = line.rstrip("\n").split("\t")
                cell_name = row_fields[column["cell"]]
                if not re.search(r"_ASAP7_75t_(R|L|SL)$", cell_name):
                    entry = macros[cell_name]
                    entry[0] += 1
                    for index, name in enumerate(("internal_w", "switching_w", "leakage_w")):
                        entry[index + 1] += float(row_fields[column[name]]) * 1000
    except (OSError, KeyError, ValueError, IndexError) as error:
        for key in ["power_cells", "power_macro_liberty", "power_macro_stated", "leakage", "power_macro_liberty_total"]:
            out.miss(key, f"per-instance power in {table}: {error}")
        return
    if not macros:
        out.miss("power_macro_liberty", f"macro rows in {table}")
        return
    count = sum(entry[0] for entry in macros.values())
    liberty = sum(sum(entry[1:]) for entry in macros.values())
    internal, switching, leakage = (sum(entry[index] for entry in macros.values()) for index in (1, 2, 3))
    out.put("power_macro_liberty", f"{liberty / count:.2f} / {liberty:.2f}", table)
    out.put("power_macro_liberty_total", f"{liberty:.2f}", table)
    if all(key in parts for key in ("internal_power_mw", "switching_power_mw", "leakage_power_mw", "clock_power_mw", "sequential_power_mw", "combinational_power_mw")):
        total = parts["clock_power_mw"] + parts["sequential_power_mw"] + parts["combinational_power_mw"]
        out.put("power_cells", f"{parts['internal_power_mw'] - internal:.2f} / {parts['switching_power_mw'] - switching:.2f} / "
                f"{parts['leakage_power_mw'] - leakage:.2f} / {total:.2f}", path, table)
        out.put("leakage", f"{parts['leakage_power_mw']:.2f} / {leakage:.2f}", path, table)
    if "macro_power_mw" in parts:
        limits = os.path.join(repository, "signoff", "dclf.limits.toml")
        try:
            import tomllib
            stated_mw = tomllib.load(open(limits, "rb"))["power"]["macro_mw"]
            out.put("power_macro_stated", f"{stated_mw['fakeram_256x64']:g} / {stated_mw['fakeram7_256x256']:g} / {parts['macro_power_mw'] - liberty:.2f}", limits, path, table)
        except (OSError, ImportError, ValueError, KeyError) as error:
            out.miss("power_macro_stated", f"stated macro power in {limits}: {error}")

    supply = None
    log = os.path.join(signoff, "ir", "VDD.log")
    if os.path.isfile(log):
        match = re.search(r"Supply voltage\s*:\s*([\d.eE+-]+)", read(log))
        supply = float(match.group(1)) if match else None
    drops = {}
    for net in ["VDD", "VSS"]:
        match = re.match(r"([\d.]+) % \(at most ([\d.]+)\), ([\d.]+) mV at (\S+)", items.get(f"ir/drop/{net}", ""))
        if match:
            drops[net] = match.groups()
    if len(drops) == 2:
        out.put("ir_drop", " / ".join(f"{float(drops[net][2]):.2f} / {float(drops[net][0]):.2f}" for net in ["VDD", "VSS"]), path)
        places = {drops[net][3] for net in drops}
        out.put("ir_worst", places.pop() if len(places) == 1 else " and ".join(drops[net][3] for net in ["VDD", "VSS"]), path)
        if supply:
            limit = float(drops["VDD"][1])
            out.put("ir_limit", f"{limit:g} / {supply:g} / {limit * supply * 10:.0f}", path, log)
        else:
            out.miss("ir_limit", f"supply voltage in {log}")
    else:
        out.miss("ir_drop", "check items ir/drop/VDD and ir/drop/VSS in report.json")
    for note in notes.get("ir", []):
        match = re.search(r"VDD over its (\d+) pin shapes on (\S+); VSS over its (\d+) pin shapes", note)
        if match:
            out.put("ir_straps", f"{match.group(1)} / {match.group(3)} / {match.group(2)}", path)
            break
    out.miss("ir_straps", "note of the ir check in report.json")
    return supply, log


def supply_voltages(out, views_dir, supply):
    found = {}
    for name, corner in [("dclf_slow_max.lib", "SS"), ("dclf_fast_max.lib", "FF")]:
        library = os.path.join(views_dir, name)
        match = re.search(r"nom_voltage\s*:\s*([\d.]+)", read(library)) if os.path.isfile(library) else None
        if match:
            found[corner] = (float(match.group(1)), library)
    if supply and "SS" in found and "FF" in found:
        out.put("supplies", f"{found['SS'][0]:.2f} / {supply[0]:.2f} / {found['FF'][0]:.2f}", found["SS"][1], supply[1], found["FF"][1])
    else:
        out.miss("supplies", "nom_voltage of dclf_slow_max.lib and dclf_fast_max.lib and the supply of the IR analysis")


# the flow's own reports

def clock_report(out, build, figures):
    path = os.path.join(build, "reports", "final_clock.txt")
    if not os.path.isfile(path):
        for key in ["clock_SS", "clock_TT", "clock_FF", "register_pins", "clock_slews"]:
            out.miss(key, f"{path}, written by the flow's clock report")
        return
    text = read(path)
    header = re.search(r"(\d+) registers, (\d+) on port paths", text)
    if header:
        out.put("register_pins", f"{int(header.group(1)):,}", path)
    means = {}
    for line in text.splitlines():
        fields = line.split()
        # corner, earliest, latest, mean, skew, port offset, then the worst
        # port register and its offset
        if len(fields) in (6, 8) and fields[0] in CORNERS:
            corner = CORNERS[fields[0]]
            values = [float(value) for value in fields[1:6]]
            means[corner] = values[2]
            out.put(f"clock_{corner}", " / ".join(f"{value:.1f}" for value in values), path)
    limit = re.search(r"port offset limit ([\d.]+) ps", text)
    if limit and figures and figures.get("period_ns"):
        out.put("port_offset_limit", f"{float(limit.group(1)):.1f} / {float(limit.group(1)) / (figures['period_ns'] * 10):.0f}", path)
    if figures and means:
        offsets = {corner: figures[f"clock_arrival_clk_func_{corner}_ns"] * 1000 - mean for corner, mean in means.items()
                   if figures.get(f"clock_arrival_clk_func_{corner}_ns") is not None}
        if offsets:
            corner = max(offsets, key=offsets.get)
            out.put("mean_offset", f"{offsets[corner]:.0f} / {corner}", path)
    slews = []
    for kind in ["registers", "clock gates", "macros"]:
        match = re.search(rf"^{kind}\s+(\d+) pins\s+worst\s+([\d.]+) ps at (\S+)", text, re.M)
        if match:
            slews.append(f"{float(match.group(2)):.1f}")
    if len(slews) == 3:
        out.put("clock_slews", " / ".join(slews), path)
    else:
        out.miss("clock_slews", f"lines 'registers', 'clock gates' and 'macros ... worst' in {path}")


# own checks
# make check-floorplan, check-final and scan-shift-sim write their output to
# the reports folder, named after the database they read.
def own_check_reports(out, build, repository, scan):
    reports = os.path.join(build, "reports")
    floorplan = first(os.path.join(reports, "check_floorplan_final.txt"))
    if floorplan:
        text = read(floorplan)
        match = re.search(r"^PASS macro_halo: (\d+) cells within ([\d.]+) um of a macro", text, re.M)
        if match:
            out.put("macro_halo", f"{float(match.group(2)):g} / " + ("free of cells" if match.group(1) == "0" else f"{match.group(1)} cells inside"), floorplan)
        match = re.search(r"^PASS routing_layers: signal layers (M\d)-(M\d) in the flow settings and (M\d)-(M\d) in the database", text, re.M)
        settings = os.path.join(repository, "flow", "settings.tcl")
        clocks = re.search(r"^set clock_layers (M\d)-(M\d)", read(settings), re.M)
        if match and clocks and match.group(1, 2) == match.group(3, 4):
            out.put("route_layers", f"{match.group(3)} / {match.group(4)} / {clocks.group(1)} / {clocks.group(2)}", floorplan, settings)
        match = re.search(r"^PASS scan_enable: (\d+) of (\d+) scan flops and clock gates take scan_en", text, re.M)
        if match and scan:
            flops, gates, enables, source = scan
            if int(match.group(1)) == flops + gates:
                out.put("scan_enable_loads", f"{flops:,} / {gates} / {word(enables)}", floorplan, source)
            else:
                out.put("scan_enable_loads", f"{match.group(1)} of {flops:,} flops and {gates} gates", floorplan, source)
    for key in ["macro_halo", "route_layers", "scan_enable_loads"]:
        out.miss(key, f"PASS lines of {os.path.join(reports, 'check_floorplan_final.txt')}, written by make check-floorplan PLACED_ODB=final.odb")

    final = first(os.path.join(reports, "check_final.txt"))
    if final:
        match = re.search(r"^PASS sram_lead: \d+ macros, least lead \S+ ([\d.]+) ps at FF", read(final), re.M)
        if match:
            out.put("sram_lead", f"{float(match.group(1)):.1f}", final)
    out.miss("sram_lead", f"PASS sram_lead in {os.path.join(reports, 'check_final.txt')}, written by make check-final")

    shift = first(os.path.join(reports, "scan_shift_sim_final.txt"))
    if shift:
        match = re.search(r"^(\d+) passed, (\d+) failed", read(shift), re.M)
        if match:
            passed, failed = int(match.group(1)), int(match.group(2))
            out.put("scan_shift_sim", f"{passed} / {passed + failed}", shift)
    out.miss("scan_shift_sim", f"count line of {os.path.join(reports, 'scan_shift_sim_final.txt')}, written by make scan-shift-sim PLACED_ODB=final.odb")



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
        for key in ["core_margins", "grid", "macro_edges", "grid_layers"]:
            out.miss(key, path)
        return
    rows, macros, grid = parse_def(path)
    unit = 1000.0
    if rows and die:
        width, height = die
        west = min(row_entry[0] for row_entry in rows) / unit
        south = min(row_entry[1] for row_entry in rows) / unit
        east = width - max(row_entry[0] + row_entry[2] * row_entry[3] for row_entry in rows) / unit
        heights = sorted({row_entry[1] for row_entry in rows})
        row_height = pitch(heights) / unit
        north = height - (heights[-1] / unit + row_height)
        site = collections.Counter(row_entry[3] for row_entry in rows).most_common(1)[0][0] / unit
        if abs(west - east) < 0.0005 and abs(south - north) < 0.0005:
            out.put("core_margins", f"{west:.3f} / {south:.3f}", path)
        else:
            out.put("core_margins", f"west {west:.3f}, east {east:.3f} / south {south:.3f}, north {north:.3f}", path)
        out.put("grid", f"{width / site:,.0f} / {site:.3f} / {height / row_height:,.0f} / {row_height:.3f}", path)
    if macros and die:
        edges = collections.Counter()
        for _, master, _, y in macros:
            edges[(master, "north" if y / unit > die[1] / 2 else "south")] += 1
        big = [(edge, count) for (master, edge), count in edges.items() if master == "fakeram7_256x256"]
        small = [(edge, count) for (master, edge), count in edges.items() if master == "fakeram_256x64"]
        if len(big) == 1 and len(small) == 1:
            out.put("macro_edges", f"{word(big[0][1])} / {big[0][0]} / {word(small[0][1])} / {small[0][0]}", path)
        else:
            out.put("macro_edges", ", ".join(f"{count} {master} {edge}" for (master, edge), count in sorted(edges.items())), path)
        out.put("macro_count_word", word(len(macros)), path)

    if not grid:
        out.miss("grid_layers", f"SPECIALNETS of {path}")
        return
    layers = sorted({layer for _, layer in grid}, key=lambda name: int(name[1:]) if name[1:].isdigit() else 99)
    runs = []
    for layer in layers:
        if runs and int(layer[1:]) == int(runs[-1][-1][1:]) + 1:
            runs[-1].append(layer)
        else:
            runs.append([layer])
    parts = []
    for run in runs:
        parts += run if len(run) < 3 else [run[0], run[-1]]
    out.put("grid_layers", " / ".join(parts), path)

    def describe(layer):
        found = []
        for net in ["VDD", "VSS"]:
            entry = grid.get((net, layer))
            if not entry:
                return None
            direction = "vertical" if len(entry["vertical"]) > len(entry["horizontal"]) else "horizontal"
            step = pitch(entry[direction])
            found.append((direction, tuple(sorted(entry["widths"])), step))
        if found[0] != found[1] or len(found[0][1]) != 1:
            return None
        return found[0][0], found[0][1][0] / unit, found[0][2] / unit

    for layers_of_row, key in [(["M1", "M2"], "grid_M1_M2"), (["M5"], "grid_M5"), (["M6"], "grid_M6"), (["M7"], "grid_M7"), (["M8"], "grid_M8"), (["M9"], "grid_M9")]:
        described = {describe(layer) for layer in layers_of_row}
        if len(described) == 1 and None not in described:
            direction, width_um, step_um = described.pop()
            digits = 3 if width_um < 1 else 1
            out.put(key, f"{width_um:.{digits}f} / {step_um:g}", path)
        else:
            out.miss(key, f"one width and pitch for VDD and VSS on {'/'.join(layers_of_row)} in {path}")
    straps = sum(len(grid[key]["vertical"] | grid[key]["horizontal"]) for key in grid if key[1] in ("M8", "M9"))
    out.put("mesh_straps", f"{straps}", path)


def parse_lef(path):
    text = read(path)
    size = re.search(r"SIZE\s+([\d.]+)\s+BY\s+([\d.]+)", text)
    origin = re.search(r"ORIGIN\s+([-\d.]+)\s+([-\d.]+)", text)
    klass = re.search(r"CLASS\s+(\w+)", text)
    pins = {}
    for match in re.finditer(r"^\s*PIN (\S+)\s*\n(.*?)^\s*END \1\s*$", text, re.M | re.S):
        name, body = match.groups()
        use = re.search(r"USE (\w+)", body)
        direction = re.search(r"DIRECTION (\w+)", body)
        shapes = []
        layer = None
        for line in body.splitlines():
            layer_match = re.match(r"\s*LAYER (\S+)", line)
            if layer_match:
                layer = layer_match.group(1)
            rect = re.match(r"\s*RECT\s+([-\d.]+)\s+([-\d.]+)\s+([-\d.]+)\s+([-\d.]+)", line)
            if rect:
                shapes.append((layer, *(float(value) for value in rect.groups())))
        pins[name] = {"use": use.group(1) if use else "", "direction": direction.group(1) if direction else "", "shapes": shapes}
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


def pin_figures(out, path, lef):
    width, height = lef["size"]
    signals = {name: pin for name, pin in lef["pins"].items() if pin["use"] not in ("POWER", "GROUND")}
    placed = {}
    sizes = collections.defaultdict(set)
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
        placed[name] = (edge, layer, along, pin["direction"])
        sizes[edge].add((layer, round(x2 - x1, 3), round(y2 - y1, 3)))
        if abs(((along - 0.012) / 0.048) - round((along - 0.012) / 0.048)) < 1e-3:
            on_track += 1
    if len(placed) == len(signals):
        out.put("pin_tracks", "0.012 / 0.048" if on_track == len(placed) else f"{len(placed) - on_track} of {len(placed)} off the tracks", path)
    if all(len(sizes[edge]) == 1 for edge in ("west", "east", "south")) and sizes["west"] == sizes["east"]:
        side_layer, side_x, side_y = next(iter(sizes["west"]))
        south_layer, south_x, south_y = next(iter(sizes["south"]))
        out.put("pin_shapes", f"{side_x:.3f} / {side_y:.3f} / {side_layer} / {south_x:.3f} / {south_y:.3f} / {south_layer}", path)
    else:
        out.miss("pin_shapes", f"one pin shape on each edge in {path}")

    directions = {"INPUT": "in", "OUTPUT": "out", "INOUT": "inout"}
    for names in PIN_ROWS:
        key = "pins_" + "_".join(names)
        members = []
        for name in names:
            bits = sorted((bus_key(pin)[1], pin) for pin in placed if bus_key(pin)[0] == name and bus_key(pin)[1] is not None)
            members.append(bits if bits else [(None, name)] if name in placed else [])
        if not all(members):
            out.miss(key, f"pins {', '.join(names)} in {path}")
            continue
        facts = {placed[pin][3] for bits in members for _, pin in bits}, {placed[pin][0] for bits in members for _, pin in bits}, {placed[pin][1] for bits in members for _, pin in bits}
        if any(len(fact) != 1 for fact in facts):
            out.put(key, f"mixed directions, edges or layers: {facts}", path)
            continue
        direction, edge, layer = (next(iter(fact)) for fact in facts)
        axis = "y" if edge in ("west", "east") else "x"
        if members[0][0][0] is None:
            centres = ", ".join(f"{placed[bits[0][1]][2]:.3f}" for bits in members)
        else:
            centres_list = [placed[pin][2] for _, pin in members[0]]
            steps = sorted({round(b - a, 3) for a, b in zip(centres_list, centres_list[1:])})
            order = "" if centres_list == sorted(centres_list) else ", bits not in order"
            centres = f"{centres_list[0]:.3f} to {centres_list[-1]:.3f}, {' or '.join(f'{step:.3f}' for step in steps)} apart{order}"
        out.put(key, f"{directions.get(direction, direction)} / {edge} / {layer} / {axis} = {centres}", path)


def port_loads(out, signoff):
    path = os.path.join(signoff, "timing", "func", "SS", "sta.tsv")
    if not os.path.isfile(path):
        for key in ["clk_loads", "unread_inputs", "tied_outputs"]:
            out.miss(key, f"port rows of {path}")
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
    unread = []
    tied = collections.defaultdict(list)
    for name, (direction, loads) in ports.items():
        if direction == "input":
            if not loads:
                unread.append(name)
            if name == "clk" and all(load.startswith("buffer ") for load in loads):
                out.put("clk_loads", word(len(loads)), path)
        elif loads and loads[0].startswith("logic "):
            tied[loads[0].split()[1].split("/")[0]].append(name)
    bits = sorted(bus_key(name)[1] for name in unread if bus_key(name)[0] == "s_axis_tdata")
    if bits and bits == list(range(bits[0], bits[-1] + 1)) and len(bits) == len(unread):
        out.put("unread_inputs", f"{bits[0]} / {bits[-1]}", path)
    else:
        out.put("unread_inputs", ", ".join(sorted(unread)) or "none", path)
    if len(tied) == 1:
        names = next(iter(tied.values()))
        bits = sorted(bus_key(name)[1] for name in names if bus_key(name)[0] == "m_axis_tdata")
        runs = []
        for bit in bits:
            if runs and bit == runs[-1][-1] + 1:
                runs[-1].append(bit)
            else:
                runs.append([bit])
        text = " / ".join(f"{run[0]} / {run[-1]}" if len(run) > 2 else " / ".join(str(bit) for bit in run) for run in runs)
        out.put("tied_outputs", f"{text} / one", path)
    else:
        out.miss("tied_outputs", f"outputs tied by one cell in {path}, found {len(tied)} cells")
    return macro_pins


def supply_figures(out, path, lef):
    for net in ["VDD", "VSS"]:
        pin = lef["pins"].get(net)
        if not pin or not pin["shapes"]:
            out.miss(f"straps_{net}", f"PIN {net} in {path}")
            continue
        layers = sorted({shape[0] for shape in pin["shapes"]})
        centres = sorted((shape[1] + shape[3]) / 2 for shape in pin["shapes"])
        widths = sorted({round(shape[3] - shape[1], 3) for shape in pin["shapes"]})
        low = min(shape[2] for shape in pin["shapes"])
        high = max(shape[4] for shape in pin["shapes"])
        steps = sorted({round(b - a, 3) for a, b in zip(centres, centres[1:])})
        out.put(f"straps_{net}", f"{len(centres)} on {'/'.join(layers)} / {'/'.join(f'{w:g}' for w in widths)} um / "
                f"{centres[0]:.2f} to {centres[-1]:.2f}, every {'/'.join(f'{s:g}' for s in steps)} / {low:.3f} to {high:.3f}", path)
    out.put("abstract_supplies", " / ".join(str(len(lef["pins"].get(net, {}).get("shapes", []))) for net in ["VDD", "VSS"]), path)


def abstract_figures(out, path, lef):
    width, height = lef["size"]
    out.put("abstract_size", f"{lef['class']} / {width:g} / {height:g} / {lef['origin'][0]:g} / {lef['origin'][1]:g}", path)
    signals = [name for name, pin in lef["pins"].items() if pin["use"] not in ("POWER", "GROUND")]
    out.put("abstract_pins", f"{len(lef['pins'])} / {len(signals)}", path)
    boxes = {layer: (min(r[0] for r in rects), min(r[1] for r in rects), max(r[2] for r in rects), max(r[3] for r in rects))
             for layer, rects in lef["obstructions"].items()}
    if len(set(boxes.values())) != 1:
        out.miss("obstructions", f"one obstruction extent in {path}, found {len(set(boxes.values()))}")
        return
    box = next(iter(boxes.values()))
    metals = sorted((layer for layer in boxes if re.match(r"M\d+$", layer)), key=lambda name: int(name[1:]))
    vias = sorted((layer for layer in boxes if re.match(r"V\d+$", layer)), key=lambda name: int(name[1:]))
    implants = sorted(layer for layer in boxes if layer not in metals and layer not in vias)
    out.put("obstructions", " / ".join([f"{box[0]:g}", f"{box[1]:g}", f"{box[2]:g}", f"{box[3]:g}", metals[0], metals[-1], vias[0], vias[-1]] + implants), path)
    out.put("obstruction_layers", f"{metals[0]} / {metals[-1]}", path)
    pitches = {}
    for edge in ["south", "west_east"]:
        centres = []
        for name, pin in lef["pins"].items():
            if pin["use"] in ("POWER", "GROUND") or not pin["shapes"]:
                continue
            layer, x0, y0, x1, y1 = pin["shapes"][0]
            if edge == "south" and y0 <= 0.0:
                centres.append((x0 + x1) / 2)
            elif edge == "west_east" and x0 <= 0.0:
                centres.append((y0 + y1) / 2)
        centres.sort()
        if len(centres) > 1:
            pitches[edge] = min(round(b - a, 3) for a, b in zip(centres, centres[1:]))
    if len(pitches) == 2:
        out.put("abstract_pitch", f"{pitches['south']:.3f} / {pitches['west_east']:.3f}", path)
    else:
        out.miss("abstract_pitch", f"south and west pins in {path}")
    lef["pin_shapes"] = {}
    for name, pin in lef["pins"].items():
        if pin["use"] not in ("POWER", "GROUND") and pin["shapes"]:
            layer, x0, y0, x1, y1 = pin["shapes"][0]
            lef["pin_shapes"].setdefault(layer, (round(x1 - x0, 3), round(y1 - y0, 3)))


def abstract_check(out, logs, lef, repository):
    lines = []
    source = None
    for log in logs:
        if os.path.isfile(log):
            found = re.findall(r"^(?:PASS|FAIL) [a-z_]+:.*$", read(log), re.M)
            found = [line for line in found if re.match(r"(PASS|FAIL) (inputs|pin_plan|abstract\w*):", line)]
            if found:
                lines, source = found, log
                break
    if not lines:
        for key in ["abstract_check", "abstract_notch", "abstract_notch_M4", "abstract_notch_M5", "abstract_notch_spacing"]:
            out.miss(key, "PASS and FAIL lines of check-views-abstract in " + ", ".join(logs))
        return
    failed = [line for line in lines if line.startswith("FAIL")]
    exposed = re.search(r"PASS abstract_exposed: (\d+) open parts .* among (\d+) wire and strap shapes", "\n".join(lines))
    if not failed and exposed:
        out.put("abstract_check", f"{word(len(lines))} / {exposed.group(1)} / {int(exposed.group(2)):,}", source)
    else:
        out.miss("abstract_check", f"{len(failed)} of {len(lines)} items failed in {source}")
    cuts = re.search(r"PASS abstract_cuts: .*\(M4 ([\d.]+) um, M5 ([\d.]+) um\)", "\n".join(lines))
    if cuts and cuts.group(1) == cuts.group(2) and lef and "M4" in lef.get("pin_shapes", {}) and "M5" in lef.get("pin_shapes", {}):
        cut = float(cuts.group(1))
        out.put("abstract_notch", f"{cut:.3f}", source)
        west_depth, west_width = lef["pin_shapes"]["M4"]
        south_width, south_depth = lef["pin_shapes"]["M5"]
        out.put("abstract_notch_M4", f"west and east / {west_depth:.3f} deep, {west_width:.3f} wide / {west_depth + cut:.3f} deep, {west_width + 2 * cut:.3f} wide", source)
        out.put("abstract_notch_M5", f"south / {south_width:.3f} wide, {south_depth:.3f} deep / {south_width + 2 * cut:.3f} wide, {south_depth + cut:.3f} deep", source)
        tech = read(os.path.join(os.environ.get("FLOW_HOME", "/opt/orfs/flow"), "platforms", "asap7", "lef", "asap7_tech_1x_201209.lef"))
        layer = re.search(r"^LAYER M4\s*$(.*?)^END M4", tech, re.M | re.S)
        spacing = re.search(r"^\s*SPACING ([\d.]+) ;", layer.group(1), re.M) if layer else None
        if spacing:
            out.put("abstract_notch_spacing", f"{cut:.3f} / {float(spacing.group(1)):.3f}", source)
        else:
            out.miss("abstract_notch_spacing", "SPACING of M4 in the kit's technology LEF")
    else:
        for key in ["abstract_notch", "abstract_notch_M4", "abstract_notch_M5", "abstract_notch_spacing"]:
            out.miss(key, f"abstract_cuts line in {source} and the pin shapes of the abstract")


def pin_metal_figures(out, build):
    log = os.path.join(build, "logs", "finish.log")
    text = read(log) if os.path.isfile(log) else ""
    drawn = re.search(r"^pin_metal_draw: pin shapes drawn on M4 (\d+), M5 (\d+), M9 (\d+)$", text, re.M)
    joined = re.search(r"^PASS pin_metal: (\d+) signal pins of the DEF .*?, (\d+) pins of nets without a load drawn", text, re.M)
    if drawn:
        out.put("pin_metal_drawn", " / ".join(drawn.groups()), log)
    else:
        out.miss("pin_metal_drawn", f"the pin_metal_draw line of {log}")
    if joined:
        wired, loose = int(joined.group(1)), int(joined.group(2))
        out.put("pin_metal_joined", f"{wired + loose} / {wired} / {word(loose)}", log)
    else:
        out.miss("pin_metal_joined", f"PASS pin_metal in {log}")


def trial_pin_metal(out, folder):
    connect_log = os.path.join(folder, "connect.log")
    connect = re.search(r"^PASS trial_connect: (\d+) of (\d+) top nets joined .*?: (\d+) to the block's wire behind their pin, (\d+) to the drawn metal", read(connect_log), re.M) if os.path.isfile(connect_log) else None
    if connect:
        out.put("trial_connect", f"{connect.group(1)} of {connect.group(2)}: {connect.group(3)} to the block's wire behind their pin, {connect.group(4)} to the drawn metal of their pin", connect_log)
    else:
        out.miss("trial_connect", f"PASS trial_connect in {connect_log}")
    band_file = os.path.join(folder, "pin_metal_markers.txt")
    band = re.search(r"^block band: (\d+) markers before, (\d+) after, (\d+) new", read(band_file), re.M) if os.path.isfile(band_file) else None
    if band:
        out.put("trial_pin_band", f"{int(band.group(1)):,} / {int(band.group(2)):,} / {band.group(3)}", band_file)
    else:
        out.miss("trial_pin_band", f"the block band line of {band_file} (scripts/trial_pin_metal.sh)")
    drc_log = os.path.join(folder, "drc_undrawn.log")
    bad_log = os.path.join(folder, "faults", "connect_bad.log")
    drc = re.search(r"^FAIL trial_drc: (\d+) new markers in the merged frame .*?: (.*)$", read(drc_log), re.M) if os.path.isfile(drc_log) else None
    bad = re.search(r"^FAIL trial_connect: (\d+) of (\d+) pins: ", read(bad_log), re.M) if os.path.isfile(bad_log) else None
    if drc and bad:
        out.put("trial_undrawn", f"{drc.group(1)} / {drc.group(2)} / {bad.group(1)} / {bad.group(2)}", drc_log, bad_log)
    else:
        out.miss("trial_undrawn", f"FAIL trial_drc in {drc_log} and FAIL trial_connect in {bad_log}")


def trial_figures(out, build, logs):
    folder = os.path.join(build, "trial")
    trial_log = os.path.join(folder, "trial.log")
    check_log = os.path.join(folder, "check.log")
    drc_log = os.path.join(folder, "drc.log")
    place = re.search(r"^trial: block at \(([\d.]+), ([\d.]+)\) um, keep-out ([\d.]+) by ([\d.]+) um, die ([\d.]+ x [\d.]+) um, (\d+) instances", read(trial_log), re.M) if os.path.isfile(trial_log) else None
    if place:
        out.put("trial_place", f"{place.group(1)} / {place.group(2)}", trial_log)
        out.put("trial_die", f"{place.group(5)} um", trial_log)
        out.put("trial_instances", f"{int(place.group(6)):,}", trial_log)
    else:
        for key in ["trial_place", "trial_die", "trial_instances"]:
            out.miss(key, f"the 'trial: block at' line of {trial_log}")
    route = re.search(r"^PASS trial_route: (\d+) markers in route_drc.rpt, (\d+) um of wire and (\d+) vias on (\d+) nets", read(check_log), re.M) if os.path.isfile(check_log) else None
    outline = re.search(r"^PASS trial_outline: .*\(keep-out ([\d.]+) by ([\d.]+) um\)", read(check_log), re.M) if os.path.isfile(check_log) else None
    if route:
        out.put("trial_markers", route.group(1), check_log)
        out.put("trial_wire", f"{int(route.group(2)):,} um, {int(route.group(3)):,} vias, {route.group(4)} nets", check_log)
    else:
        for key in ["trial_markers", "trial_wire"]:
            out.miss(key, f"PASS trial_route in {check_log}")
    if outline and float(outline.group(1)) == float(outline.group(2)):
        out.put("trial_keepout", f"{float(outline.group(1)):g}", check_log)
    else:
        out.miss("trial_keepout", f"PASS trial_outline with one keep-out in {check_log}")
    drc = re.search(r"^PASS trial_drc: (\d+) new markers in the merged frame \((\d+) merged, (\d+) block only, (\d+) top only\), (\d+) tiles of (\d+) um, block cut (\d+) um inside its outline, (\d+) s", read(drc_log), re.M) if os.path.isfile(drc_log) else None
    if drc:
        out.put("trial_drc_new", drc.group(1), drc_log)
        out.put("trial_drc_parts", f"{int(drc.group(2)):,}, {int(drc.group(3)):,}, {int(drc.group(4)):,}", drc_log)
        out.put("trial_frame", f"{drc.group(7)} / {drc.group(5)} / {drc.group(6)}", drc_log)
    else:
        for key in ["trial_drc_new", "trial_drc_parts", "trial_frame"]:
            out.miss(key, f"PASS trial_drc in {drc_log}")
    for log in logs:
        text = read(log) if os.path.isfile(log) else ""
        total = re.search(r"^trial: (\d+) s$", text, re.M)
        threads = re.search(r"^trial: top with keep-out .*, (\d+) threads$", text, re.M)
        if total and threads and drc:
            out.put("trial_time", f"{word(int(threads.group(1)))} / {int(total.group(1)):,} / {int(drc.group(8)):,}", log, drc_log)
            return
    out.miss("trial_time", "the make output of trial-top, given with --check-log")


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
    ("stream_in", r"s_axis_t(data\[\d+\]|valid|last)$"),
    ("s_axis_tready", r"s_axis_tready$"),
    ("stream_out", r"m_axis_t(data\[\d+\]|valid|last)$"),
    ("m_axis_tready", r"m_axis_tready$"),
    ("south_in", r"(rst_n|scan_en|scan_in\[\d+\])$"),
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
    files = {}
    for mode in ["func", "shift"]:
        path = os.path.join(views_dir, f"dclf_{mode}.sdc")
        if os.path.isfile(path):
            files[mode] = (path, *sdc_delays(path))
    if len(files) != 2:
        out.miss("mode_periods", f"dclf_func.sdc and dclf_shift.sdc in {views_dir}")
        return None
    func_path, func_delays, func_facts, reference = files["func"]
    shift_path, shift_delays, shift_facts, _ = files["shift"]
    units = re.match(r"set_units -time (\w+) -capacitance (\w+)", func_facts["first line"])
    if units and func_facts["first line"] == shift_facts["first line"]:
        out.put("sdc_units", f"{units.group(1)} / {units.group(2)}", func_path, shift_path)
    same = all(func_facts.get(key) == shift_facts.get(key) for key in ["uncertainty setup", "uncertainty hold", "derate early", "derate late",
                                                                      "macro derate early", "macro derate late", "driving cell", "load"])
    if same:
        out.put("sdc_uncertainty", f"{func_facts['uncertainty setup']:g} / {func_facts['uncertainty hold']:g}", func_path, shift_path)
        late = func_facts["derate late"]
        early = func_facts["derate early"]
        macro_late = func_facts["macro derate late"]
        if abs((late - 1) - (1 - early)) < 1e-9 and len(macro_late) == 1:
            out.put("sdc_derates", f"{(late - 1) * 100:.0f} / {(next(iter(macro_late)) - 1) * 100:.0f}", func_path, shift_path)
            out.put("macro_derate", f"{(next(iter(macro_late)) - 1) * 100:.0f}", func_path)
        out.put("sdc_drive", f"{'/'.join(sorted(func_facts['driving cell']))} / {format_set(func_facts['load'])}", func_path, shift_path)
    out.put("mode_periods", f"{func_facts['period']:,.0f} / {func_facts.get('case scan_en')} / {shift_facts['period']:,.0f} / {shift_facts.get('case scan_en')}", func_path, shift_path)
    for label, pattern in PORT_GROUPS:
        text = []
        for delays in (func_delays, shift_delays):
            kind = "input" if group_values(delays, "input", "max", pattern) else "output"
            text.append(f"{kind} delay {format_set(group_values(delays, kind, 'max', pattern))} ps max, {format_set(group_values(delays, kind, 'min', pattern))} min")
        out.put(f"budget_{label}", " / ".join(text), func_path, shift_path)
    period = func_facts["period"]
    setup = func_facts["uncertainty setup"]
    inputs = group_values(func_delays, "input", "max", PORT_GROUPS[0][1])
    outputs = group_values(func_delays, "output", "max", PORT_GROUPS[2][1])
    if len(inputs) == 1 and len(outputs) == 1:
        value_in, value_out = next(iter(inputs)), next(iter(outputs))
        out.put("chip_share", f"{value_in:,.0f} / {value_out:,.0f}", func_path)
        out.put("block_share", f"{period - value_in - setup:,.0f} / {period - value_out - setup:,.0f}", func_path)
    tester = {value for (kind, side, port), found in shift_delays.items() if side == "max" for value in found}
    if len(tester) == 1:
        out.put("shift_budget", f"{next(iter(tester)) / 1000:g}", shift_path)
    if len(reference) == 1:
        out.put("reference_pin", next(iter(reference)), func_path)
    else:
        out.miss("reference_pin", f"one -reference_pin in {func_path}, found {len(reference)}")

    table = first(os.path.join(views_root, "reports", "views_sdc_func.txt"), os.path.join(views_root, "logs", "views_sdc_func.log"))
    arrivals = {}
    if table:
        for line in read(table).splitlines():
            fields = line.split()
            if len(fields) == 6 and fields[0] in CORNERS:
                arrivals[CORNERS[fields[0]]] = [float(value) for value in fields[1:]]
    for corner in ["SS", "FF"]:
        if corner in arrivals:
            mean, early, late, midway, offset = arrivals[corner]
            out.put(f"reference_{corner}", f"{mean:.2f} / {early:.2f} and {late:.2f} / {offset:+.2f}", table)
        else:
            out.miss(f"reference_{corner}", "table 'corner mean early late midway offset' in reports/views_sdc_func.txt")

    checks = os.path.join(views_root, "views_checks", "liberty")
    model = {}
    for corner, name in [("SS", "slow"), ("FF", "fast")]:
        path = os.path.join(checks, f"wrapper_{name}.sdc")
        if os.path.isfile(path):
            model[corner] = (path, sdc_delays(path)[0])
    if len(model) == 2:
        sources = [model["SS"][0], model["FF"][0]]
        for key, kind, side, groups in [("model_input_max", "input", "max", ["stream_in", "south_in"]),
                                        ("model_tready_max", "input", "max", ["m_axis_tready"]),
                                        ("model_input_min", "input", "min", [label for label, _ in PORT_GROUPS]),
                                        ("model_output_max", "output", "max", [label for label, _ in PORT_GROUPS]),
                                        ("model_output_min", "output", "min", [label for label, _ in PORT_GROUPS])]:
            values = []
            for corner in ["SS", "FF"]:
                found = set()
                for label, pattern in PORT_GROUPS:
                    if label in groups:
                        found |= group_values(model[corner][1], kind, side, pattern)
                values.append(format_set(found, 2))
            prefix = "" if key == "model_tready_max" else f"{kind}, {side} / "
            out.put(key, prefix + " / ".join(values), *sources)
    else:
        for key in ["model_input_max", "model_tready_max", "model_input_min", "model_output_max", "model_output_min"]:
            out.miss(key, f"wrapper_slow.sdc and wrapper_fast.sdc in {checks}, written by check-views-liberty")
    return files


def read_pairs(path):
    pairs = {}
    for line in read(path).splitlines():
        fields = line.split()
        if len(fields) == 2:
            pairs[fields[0]] = fields[1]
    return pairs


def sdc_check(out, views_root, repository):
    folder = os.path.join(views_root, "views_checks", "sdc")
    worst = None
    found = {}
    for mode in ["func", "shift"]:
        for corner in ["slow", "fast"]:
            project = os.path.join(folder, f"project_{mode}_{corner}.txt")
            handoff = os.path.join(folder, f"handoff_{mode}_{corner}.txt")
            if not (os.path.isfile(project) and os.path.isfile(handoff)):
                continue
            ours = read_pairs(project)
            theirs = read_pairs(handoff)
            found[(mode, corner)] = theirs
            for key, value in ours.items():
                if key in theirs and "none" not in (value, theirs[key]):
                    difference = abs(float(theirs[key]) - float(value))
                    if worst is None or difference > worst:
                        worst = difference
    script = os.path.join(repository, "scripts", "check_views_sdc.tcl")
    tolerance = re.search(r"^set tolerance_ps ([\d.]+)", read(script), re.M)
    if worst is not None and tolerance:
        out.put("views_sdc_difference", f"{worst:.2f} / {float(tolerance.group(1)):g}", folder, script)
    else:
        out.miss("views_sdc_difference", f"project_* and handoff_* figures in {folder} and tolerance_ps in {script}")
    wanted = [("func", "slow", "setup_wns"), ("func", "fast", "hold_wns"), ("shift", "slow", "setup_wns")]
    if all((mode, corner) in found and key in found[(mode, corner)] for mode, corner, key in wanted):
        out.put("views_sdc_slacks", " / ".join(f"{float(found[(mode, corner)][key]):+,.2f}" for mode, corner, key in wanted), folder)
    else:
        out.miss("views_sdc_slacks", f"handoff_func_slow, handoff_func_fast and handoff_shift_slow in {folder}")


def liberty_check(out, views_root, repository):
    folder = os.path.join(views_root, "views_checks", "liberty")
    script = os.path.join(repository, "scripts", "check_views_liberty.tcl")
    writer = os.path.join(repository, "scripts", "views_model.tcl")
    limit = re.search(r"^set pessimism_ps ([\d.]+)", read(script), re.M)
    if limit:
        out.put("liberty_pessimism_limit", f"{float(limit.group(1)):g}", script)
    else:
        out.miss("liberty_pessimism_limit", f"pessimism_ps in {script}")
    guard = re.search(r"^set guard_ps ([\d.]+)", read(writer), re.M)
    if guard:
        out.put("liberty_guard", f"{float(guard.group(1)):g}", writer)
    else:
        out.miss("liberty_guard", f"guard_ps in {writer}")
    ranges = {}
    for corner in ["slow", "fast"]:
        path = os.path.join(folder, f"liberty_{corner}.txt")
        if not os.path.isfile(path):
            continue
        differences = collections.defaultdict(list)
        for line in read(path).splitlines()[1:]:
            fields = line.split()
            if len(fields) == 6:
                differences[(fields[1], fields[2])].append(float(fields[5]))
        ranges[CORNERS[corner]] = (differences, path)
    keys = ["liberty_input_setup", "liberty_input_hold", "liberty_output_setup", "liberty_output_hold", "liberty_largest", "liberty_unguarded"]
    if not all(corner in ranges for corner in ["SS", "FF"]):
        for key in keys:
            out.miss(key, f"liberty_slow.txt and liberty_fast.txt in {folder}, written by check-views-liberty")
        return
    sources = [ranges[corner][1] for corner in ["SS", "FF"]]
    for kind in ["input", "output"]:
        for check in ["setup", "hold"]:
            cells = []
            counts = set()
            for corner in ["SS", "FF"]:
                values = ranges[corner][0].get((kind, check), [])
                counts.add(len(values))
                cells.append(f"{min(values):+.1f} to {max(values):+.1f}" if values else "none")
            count = counts.pop() if len(counts) == 1 else "/".join(str(count) for count in sorted(counts))
            out.put(f"liberty_{kind}_{check}", f"{count} / " + " / ".join(cells), *sources)
    every = {corner: [value for values in ranges[corner][0].values() for value in values] for corner in ["SS", "FF"]}
    out.put("liberty_largest", " / ".join(f"{-min(every[corner]):.1f}" for corner in ["SS", "FF"]), *sources)
    if guard:
        unguarded = max(abs(value + float(guard.group(1))) for corner in ["SS", "FF"] for value in every[corner])
        out.put("liberty_unguarded", f"{unguarded:.1f}", *sources, writer)


def model_figures(out, build, views_dir):
    found = {}
    for corner, name in [("SS", "slow"), ("FF", "fast")]:
        path = os.path.join(build, "reports", f"views_model_{name}.txt")
        if os.path.isfile(path):
            found[corner] = (read_pairs(path), path)
    for corner in ["SS", "FF"]:
        pairs, path = found.get(corner, ({}, None))
        if all(key in pairs for key in ["insertion_late", "insertion_early", "clock_pin_slew"]):
            out.put(f"insertion_{corner}", f"{float(pairs['insertion_late']):.2f} / {float(pairs['insertion_early']):.2f} / {float(pairs['clock_pin_slew']):.2f}", path)
        else:
            out.miss(f"insertion_{corner}", f"insertion_late, insertion_early and clock_pin_slew in reports/views_model_*.txt")
    voltages = []
    for name in ["dclf_slow_max.lib", "dclf_fast_max.lib"]:
        library = os.path.join(views_dir, name)
        match = re.search(r"voltage_map \(VDD, ([\d.]+)\)", read(library)) if os.path.isfile(library) else None
        if match:
            voltages.append((match.group(1), library))
    if len(voltages) == 2:
        out.put("liberty_voltages", " / ".join(value for value, _ in voltages), *(path for _, path in voltages))
    else:
        out.miss("liberty_voltages", "voltage_map of VDD in dclf_slow_max.lib and dclf_fast_max.lib")


def scan_figures(out, views_dir, build, files):
    path = os.path.join(views_dir, "dclf_scan.json")
    try:
        data = json.load(open(path))
    except (OSError, ValueError) as error:
        for key in ["flops", "flop_cells", "lockup_latches", "shift_clock", "clock_gates", "shifts"]:
            out.miss(key, f"{path}: {error}")
        return None
    chains = data.get("chains", [])
    cells = collections.Counter(entry["cell"] for chain in chains for entry in chain.get("cells", []))
    total = sum(cells.values())
    out.put("flops", f"{total:,} / {word(len(chains))}" if total == data.get("flops") else f"{total:,} of {data.get('flops')} / {word(len(chains))}", path)
    plain = cells.get("SDFHx1_ASAP7_75t_R", 0)
    out.put("flop_cells", f"{plain:,} / {total - plain:,}", path)
    latches = sum(len(chain.get("lockup_latches", [])) for chain in chains)
    out.put("lockup_latches", "no" if latches == 0 else str(latches), path)
    for chain in chains:
        polarity = "inverted" if chain.get("scan_out_inverted") else "upright"
        out.put(f"chain_{chain.get('chain')}", f"``{chain.get('scan_in')}`` / ``{chain.get('scan_out')}`` / {chain.get('length'):,} / {polarity}", path)
    longest = max((chain.get("length", 0) for chain in chains), default=0)
    out.put("shifts", f"{longest:,}", path)
    shift = data.get("shift", {})
    clock = shift.get("clock", {})
    if clock.get("period_ns"):
        out.put("shift_clock", f"{1000 / clock['period_ns']:g}", path)
    gates = shift.get("clock_gates", {})
    out.put("clock_gates", f"{gates.get('count')} / ICGx1_ASAP7_75t_R", path)
    enables = shift.get("macro_enables", [])
    scan = (total, gates.get("count", 0), len(enables), path)

    timing = first(os.path.join(build, "reports", "scan_enable_timing.txt"))
    if not timing:
        for key in ["scan_enable_setup", "scan_enable_hold", "scan_enable_window", "scan_enable_cycle", "scan_enable_shift", "scan_enable_window_again"]:
            out.miss(key, f"{os.path.join(build, 'reports', 'scan_enable_timing.txt')}, written by make scan-enable-timing")
        return scan
    text = read(timing)
    gate = re.search(r"scan_en setup at SS to clock-gate SE: slack ([-\d.]+) ps, arrival [\d.]+ ps \(([\d.]+) ps from the pin\)", text)
    # the notes describe a met hold at FF, so a change may come at the edge itself
    hold = re.search(r"scan_en hold at FF: a change may reach the pin up to ([\d.]+) ps before an edge", text)
    before = re.search(r"scan_en setup at SS: a change must reach the pin at least ([\d.]+) ps before the next edge", text)
    if gate:
        out.put("scan_enable_setup", f"{float(gate.group(2)):,.1f} / {-float(gate.group(1)):,.1f}", timing)
    if hold:
        out.put("scan_enable_hold", f"{float(hold.group(1)):.1f}", timing)
    else:
        out.miss("scan_enable_hold", f"a met hold at FF in {timing}")
    if before:
        before_ns = float(before.group(1)) / 1000
        out.put("scan_enable_window", f"{before_ns:.1f}", timing)
        out.put("scan_enable_window_again", f"{before_ns:.1f}", timing)
        if files:
            func = files["func"][2]["period"] / 1000
            out.put("scan_enable_cycle", f"{before_ns:.1f} / {func:g}", timing, files["func"][0])
            shift_period = files["shift"][2]["period"] / 1000
            budgets = {value for (kind, side, port), found in files["shift"][1].items() if kind == "input" and side == "max" for value in found}
            if len(budgets) == 1:
                budget = next(iter(budgets)) / 1000
                out.put("scan_enable_shift", f"{shift_period:g} / {budget:g} / {shift_period - budget - before_ns:.1f}", timing, files["shift"][0])
            out.put("capture_period", f"{func:g}", files["func"][0])
    return scan


def macro_hold(out, signoff, macro_pins):
    path = os.path.join(signoff, "timing", "func", "SS", "sta.tsv")
    if not os.path.isfile(path):
        out.miss("macro_hold", f"slack rows of {path}")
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
                if best is None or slack < best:
                    best = slack
    if best is not None:
        out.put("macro_hold", f"{best * 1000:+.1f}", path)
    else:
        out.miss("macro_hold", f"hold rows with a macro pin in {path}")


def macro_input_hold(out, flow_home):
    values = set()
    libraries = [os.path.join(flow_home, "platforms", "asap7", "lib", "NLDM", f"{name}.lib") for name in ["fakeram_256x64", "fakeram7_256x256"]]
    for library in libraries:
        if not os.path.isfile(library):
            out.miss("macro_input_hold", f"{library}")
            return
        text = read(library)
        scale = 1000.0 if re.search(r'time_unit\s*:\s*"1ns"', text) else 1.0
        for block in re.findall(r"timing_type : hold_rising ;.*?values \((.*?)\)", text, re.S):
            values |= {float(value) * scale for value in re.findall(r"[\d.]+", block)}
    if values:
        out.put("macro_input_hold", f"{max(values):.0f}", *libraries)


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--build", required=True)
    parser.add_argument("--signoff", required=True)
    parser.add_argument("--views", help="folder that holds views/, views_checks/ and logs/ (default: --build)")
    parser.add_argument("--notes", help="integration notes (default: doc/integration.rst of this repository)")
    parser.add_argument("--check-log", action="append", default=[], help="make output that holds the view checks' PASS and FAIL lines (default: logs/views_all.log)")
    arguments = parser.parse_args()
    build = arguments.build
    views_root = arguments.views or build
    views_dir = os.path.join(views_root, "views")
    repository = os.path.dirname(os.path.dirname(os.path.abspath(__file__)))
    notes = arguments.notes or os.path.join(repository, "doc", "integration.rst")
    flow_home = os.environ.get("FLOW_HOME", "/opt/orfs/flow")

    out = Store([build, arguments.signoff, views_root, repository])
    print(f"build {os.path.abspath(build)}")
    print(f"signoff {os.path.abspath(arguments.signoff)}")
    print(f"views {os.path.abspath(views_root)}")
    print(f"notes {os.path.abspath(notes)}")

    report_data = signoff_figures(out, arguments.signoff)
    figures = report_data[1] if report_data else {}
    die = (figures["die_width_um"], figures["die_height_um"]) if figures.get("die_width_um") and figures.get("die_height_um") else None
    layout_figures(out, build, die)
    macro_pins = port_loads(out, arguments.signoff)

    lef_path = os.path.join(views_dir, "dclf.lef")
    lef = parse_lef(lef_path) if os.path.isfile(lef_path) else None
    if lef and lef["size"]:
        pin_figures(out, lef_path, lef)
        supply_figures(out, lef_path, lef)
        abstract_figures(out, lef_path, lef)
    else:
        for key in ["pin_shapes", "pin_tracks", "straps_VDD", "straps_VSS", "abstract_size", "abstract_pins", "obstructions", "abstract_pitch", "abstract_supplies"]:
            out.miss(key, f"SIZE, PIN and OBS in {lef_path}")

    supply = power_figures(out, arguments.signoff, report_data, repository)
    supply_voltages(out, views_dir, supply if supply and supply[0] else None)
    clock_report(out, build, figures)
    files = constraint_figures(out, views_dir, views_root)
    sdc_check(out, views_root, repository)
    liberty_check(out, views_root, repository)
    model_figures(out, build, views_dir)
    scan = scan_figures(out, views_dir, build, files)
    own_check_reports(out, build, repository, scan)
    macro_hold(out, arguments.signoff, macro_pins)
    macro_input_hold(out, flow_home)
    abstract_check(out, arguments.check_log or [os.path.join(views_root, "logs", "views_all.log")], lef, repository)
    pin_metal_figures(out, build)
    trial_figures(out, build, arguments.check_log)
    trial_pin_metal(out, os.path.join(build, "trial"))
    return report(out, notes)


if __name__ == "__main__":
    sys.exit(main())
