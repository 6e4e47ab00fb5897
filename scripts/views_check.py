import argparse
import filecmp
import os
import re
import sys

import klayout.db as kdb

LEVELS = {
    # level: (hardened children in the GDS and the netlist, and how many)
    "bfs_part": ("fakeram_256x64", 6),
    "bfs_engine": ("bfs_part", 4),
}
CORNERS = {"slow": 0.63, "typical": 0.70, "fast": 0.77}
MODES = {"func": ("0", 1000.0), "shift": ("1", 10000.0)}


class Report:
    def __init__(self):
        self.lines = []
        self.failed = 0

    def check(self, ok, text):
        self.lines.append(("PASS " if ok else "FAIL ") + text)
        self.failed += not ok
        return ok

    def note(self, text):
        self.lines.append("     " + text)


def read_pins(path):
    """The pin order: die outline and {name: (edge, layer)}"""
    die, pins = None, {}
    with open(path) as handle:
        for line in handle:
            match = re.match(r"# die (\S+) (\S+) (\S+) (\S+) um", line)
            if match:
                die = [float(value) for value in match.groups()]
            if line.startswith("#") or not line.strip():
                continue
            name, _direction, edge, layer, _order, _x, _y = line.split()
            pins[name] = (edge, layer)
    return die, pins


def read_lef(path):
    text = open(path).read()
    macro = re.search(r"^MACRO (\S+)", text, re.M)
    size = re.search(r"SIZE (\S+) BY (\S+) ;", text)
    pins = re.findall(r"^  PIN (\S+)", text, re.M)
    supplies = re.findall(r"^  PIN (\S+)\s*\n(?:.*\n){0,2}?\s*USE (?:POWER|GROUND) ;", text, re.M)
    return (macro.group(1) if macro else None,
            (float(size.group(1)), float(size.group(2))) if size else None, pins, supplies)


def read_liberty(path):
    text = open(path).read()
    cell = re.search(r'cell\s*\(\s*"?([^")\s]+)"?\s*\)', text)
    voltage = re.search(r"nom_voltage\s*:\s*(\S+);", text)
    pins = set(re.findall(r'pin\s*\(\s*"?([^")]+?)"?\s*\)', text))
    kinds = {}
    for kind in re.findall(r"timing_type\s*:\s*(\w+);", text):
        kinds[kind] = kinds.get(kind, 0) + 1
    # The latest rising clock-tree path, a scalar or a table over the clock pin's slew. A table is read at
    # every slew, and a scalar as a table of one point.
    tree = re.search(r"timing_type : max_clock_tree_path;\s*cell_rise\([^)]*\) \{\s*"
                     r"(?:index_1\(\"[^\"]*\"\);\s*)?values\(\"([^\"]*)\"\)", text)
    # Mean of the clock-to-output tables
    values = []
    for block in re.split(r"timing_type\s*:\s*", text)[1:]:
        if block.startswith("rising_edge;"):
            table = re.search(r"cell_rise\([^)]*\)\s*\{\s*index_1\([^)]*\);\s*values\(([^)]*)\)", block)
            if table:
                values += [float(v) for v in re.findall(r"[-0-9.]+", table.group(1))]
    return {
        "cell": cell.group(1) if cell else None,
        "voltage": float(voltage.group(1)) if voltage else None,
        "pins": pins,
        "kinds": kinds,
        "tree": [float(v) for v in tree.group(1).split(",")] if tree else None,
        "clock_to_output": sum(values) / len(values) if values else None,
    }


def read_spef(path):
    design, nets = None, 0
    with open(path, errors="replace") as handle:
        for line in handle:
            if line.startswith("*DESIGN "):
                design = line.split()[1].strip('"')
            elif line.startswith("*D_NET"):
                nets += 1
    return design, nets


def read_sdc(path):
    text = open(path).read()
    return {
        "clocks": re.findall(r"create_clock -name (\S+) -period (\S+)", text),
        "scan_en": re.search(r"set_case_analysis (\S+) \[get_ports \{scan_en\}\]", text),
        "inputs": len(re.findall(r"^set_input_delay .* -max ", text, re.M)),
        "outputs": len(re.findall(r"^set_output_delay .* -max ", text, re.M)),
        "referenced": len(re.findall(r"-reference_pin", text)),
        "drivers": len(re.findall(r"^set_driving_cell", text, re.M)),
        "transitions": len(re.findall(r"^set_input_transition", text, re.M)),
    }


def read_netlist(path):
    modules, cells = [], {}
    instance = re.compile(r"^\s+([A-Za-z_][\w$]*)\s+(\\\S+|[A-Za-z_][\w$.\[\]]*)\s*\(")
    with open(path) as handle:
        for line in handle:
            if line.startswith("module "):
                modules.append(line.split()[1].split("(")[0])
                continue
            match = instance.match(line)
            if match and match.group(1) not in ("input", "output", "wire", "inout"):
                cells[match.group(1)] = cells.get(match.group(1), 0) + 1
    return modules, cells


def size(path):
    return f"{os.path.getsize(path) / 1e6:8.2f} MB"


def check_level(level, views, build, report):
    """build: the folder of the views that the top was signed off with, or None"""
    child, copies = LEVELS[level]
    folder = os.path.join(views, level)
    files = [f"{level}{suffix}" for suffix in
             (".gds", ".lef", ".v", ".spef", "_pins.txt", "_pin_groups.txt")]
    files += [f"{level}_{corner}.lib" for corner in CORNERS] + [f"{level}_{mode}.sdc" for mode in MODES]
    report.lines.append(f"== {level}, in {folder}")
    complete = True
    for name in files:
        path = os.path.join(folder, name)
        present = os.path.isfile(path) and os.path.getsize(path) > 0
        complete &= report.check(present, f"{name:28s} {size(path) if present else 'missing'}")
    if not complete:
        return

    # PIN ORDER AND LEF
    die, pins = read_pins(os.path.join(folder, f"{level}_pins.txt"))
    width, height = die[2] - die[0], die[3] - die[1]
    edges = {}
    for edge, layer in pins.values():
        edges.setdefault(edge, set()).add(layer)
    report.check(die is not None and pins, f"pin order: {len(pins)} pins, die {width:.3f} x {height:.3f} um, "
                 + ", ".join(f"{edge} on {'/'.join(sorted(layers))}" for edge, layers in sorted(edges.items())))
    macro, lef_size, lef_pins, supplies = read_lef(os.path.join(folder, f"{level}.lef"))
    report.check(macro == level, f"LEF macro {macro}")
    report.check(lef_size is not None and abs(lef_size[0] - width) < 0.0005 and abs(lef_size[1] - height) < 0.0005,
                 f"LEF size {lef_size[0]:.3f} x {lef_size[1]:.3f} um against the die {width:.3f} x {height:.3f} um")
    signal = set(lef_pins) - set(supplies)
    report.check(signal == set(pins), f"LEF has {len(signal)} signal pins and the supplies {', '.join(supplies)}; "
                 f"pin order has {len(pins)}" + ("" if signal == set(pins) else
                 f", differing in {sorted(signal ^ set(pins))[:5]}"))
    report.check(set(supplies) == {"VDD", "VSS"}, "LEF supply pins VDD and VSS")

    # LIBERTY
    views_by_corner = {}
    for corner, voltage in CORNERS.items():
        lib = read_liberty(os.path.join(folder, f"{level}_{corner}.lib"))
        views_by_corner[corner] = lib
        lib_signal = lib["pins"] - {"VDD", "VSS"}
        report.check(lib["cell"] == level and lib_signal == set(pins) and lib["voltage"] == voltage,
                     f"{corner:7s} Liberty: cell {lib['cell']}, {len(lib_signal)} signal pins as in the LEF, "
                     f"{lib['voltage']} V, setup {lib['kinds'].get('setup_rising', 0)}, "
                     f"hold {lib['kinds'].get('hold_rising', 0)}, clock to output {lib['kinds'].get('rising_edge', 0)} arcs")
        tree = "none" if lib["tree"] is None else " to ".join(f"{lib['tree'][i]:.1f}" for i in {0, len(lib["tree"]) - 1})
        report.note(f"{corner:7s} clock tree {tree} ps (latest rise), clock to output "
                    f"{lib['clock_to_output']:.1f} ps (mean of the tables)")
    trees = [views_by_corner[corner]["tree"] for corner in CORNERS]
    outputs = [views_by_corner[corner]["clock_to_output"] for corner in CORNERS]
    report.check(None not in trees and len({len(tree) for tree in trees}) == 1
                 and all(slow > typical > fast for slow, typical, fast in zip(*trees)),
                 "clock tree through the views falls from slow to typical to fast, at every slew")
    report.check(None not in outputs and outputs[0] > outputs[1] > outputs[2],
                 "clock to output falls from slow to typical to fast (each corner in a session of its own)")

    # SPEF
    design, nets = read_spef(os.path.join(folder, f"{level}.spef"))
    report.check(design == level and nets > 0,
                 f"SPEF of {design}, {nets} nets, one file for every corner (one extraction rule set)")

    # SDC
    for mode, (case, period) in MODES.items():
        sdc = read_sdc(os.path.join(folder, f"{level}_{mode}.sdc"))
        clocks = {name: float(value) for name, value in sdc["clocks"]}
        report.check(clocks.get("clk") == period and sdc["scan_en"] and sdc["scan_en"].group(1) == case
                     and sdc["inputs"] and sdc["outputs"] and sdc["referenced"] and sdc["drivers"]
                     and not sdc["transitions"],
                     f"{mode:5s} SDC: clocks {clocks}, scan_en {case}, {sdc['inputs']} input and {sdc['outputs']} "
                     f"output budgets, {sdc['referenced']} delays with a reference pin, driving cells")

    # NETLIST
    modules, cells = read_netlist(os.path.join(folder, f"{level}.v"))
    physical = sum(count for cell, count in cells.items() if cell.startswith(("FILLER", "TAPCELL")))
    report.check(modules == [level] and cells.get(child) == copies and not physical,
                 f"netlist: module {', '.join(modules)}, {sum(cells.values())} instances, {cells.get(child)} of "
                 f"{child}, no taps or fill")

    # GDS
    layout = kdb.Layout()
    layout.read(os.path.join(folder, f"{level}.gds"))
    tops = layout.top_cells()
    top = tops[0] if len(tops) == 1 else None
    report.check(top is not None and top.name == level, f"GDS top cell {', '.join(cell.name for cell in tops)}")
    if top is not None:
        box = top.dbbox()
        report.check(abs(box.left) < 0.0005 and abs(box.bottom) < 0.0005 and abs(box.right - width) < 0.0005
                     and abs(box.top - height) < 0.0005,
                     f"GDS extent {box.left:.3f} {box.bottom:.3f} {box.right:.3f} {box.top:.3f} um")
        placed = [inst for inst in top.each_inst() if inst.cell.name == child]
        report.check(len(placed) == copies, f"GDS top cell holds {len(placed)} instances of {child}: " + ", ".join(
            f"{inst.dcplx_trans.disp.x:.3f} {inst.dcplx_trans.disp.y:.3f} {inst.dcplx_trans.to_s().split()[0]}"
            for inst in placed))
        if level == "bfs_engine":
            part = layout.cell("bfs_part")
            report.check(part is not None and not part.is_empty(), "GDS holds the partition's drawing, not an empty cell")

    # AGAINST THE SIGNED-OFF FILES
    # The top was built and signed off on the partition's views in PART_BUILD
    if level == "bfs_part" and build:
        for corner in CORNERS:
            signed = os.path.join(build, f"bfs_part_{corner}.lib")
            same = os.path.isfile(signed) and filecmp.cmp(signed, os.path.join(folder, f"bfs_part_{corner}.lib"), False)
            report.note(f"bfs_part_{corner}.lib {'is the same as' if same else 'differs from'} {signed}")
        signed = os.path.join(build, "bfs_part.lef")
        same = os.path.isfile(signed) and filecmp.cmp(signed, os.path.join(folder, "bfs_part.lef"), False)
        report.note(f"bfs_part.lef {'is the same as' if same else 'differs from'} {signed}")
        signed = os.path.join(build, "final.v")
        same = os.path.isfile(signed) and filecmp.cmp(signed, os.path.join(folder, "bfs_part.v"), False)
        report.note(f"bfs_part.v {'is the same as' if same else 'differs from'} {signed}")


def main():
    parser = argparse.ArgumentParser(description="Read back the hand-off views")
    parser.add_argument("--views", required=True)
    parser.add_argument("--part-build")
    parser.add_argument("--out", required=True)
    args = parser.parse_args()
    report = Report()
    check_level("bfs_part", args.views, args.part_build, report)
    check_level("bfs_engine", args.views, None, report)
    report.lines.append("FAIL views: %d checks failed" % report.failed if report.failed else "PASS views")
    text = "\n".join(report.lines) + "\n"
    print(text, end="")
    with open(args.out, "w") as handle:
        handle.write(text)
    sys.exit(1 if report.failed else 0)


if __name__ == "__main__":
    main()
