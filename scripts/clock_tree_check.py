import argparse
import os
import re
import sys

LEVELS = ("bfs_part", "bfs_engine")
CORNERS = {"SS": "slow", "TT": "typical", "FF": "fast"}
TOLERANCE = 1.0


def read_reference(path):
    """{(port, slew, source edge, sink edge, side): (ps, sink, clock)}, or an error. The slew is "sdc"
    for the SDC's own input slew, else a number in ps."""
    found = {}
    with open(path) as handle:
        for number, line in enumerate(handle, 1):
            if line.startswith("#") or not line.strip():
                continue
            fields = line.split()
            if len(fields) != 9 or fields[4] not in ("rise", "fall") or fields[5] not in ("rise", "fall") \
                    or fields[6] not in ("min", "max"):
                return None, f"line {number} unparsed: {line.strip()}"
            _level, clock, port, slew, source, sink, side, value, pin = fields
            try:
                slew = slew if slew == "sdc" else float(slew)
                found[(port, slew, source, sink, side)] = (float(value), pin, clock)
            except ValueError:
                return None, f"line {number} unparsed: {line.strip()}"
    if not found:
        return None, "no arrival in it"
    return found, None


def numbers(text):
    return [float(value) for value in text.split(",")]


def read_templates(text):
    """{name: index_1 list} of the one-dimensional templates over input_net_transition. A template of
    any other kind maps to None."""
    templates = {}
    for match in re.finditer(r"lu_table_template\s*\(\s*(\w+)\s*\)\s*\{([^}]*)\}", text):
        name, body = match.groups()
        variables = re.findall(r"variable_(\d)\s*:\s*(\w+)\s*;", body)
        index = re.search(r'index_1\s*\(\s*"([^"]*)"\s*\)', body)
        if variables == [("1", "input_net_transition")] and index:
            templates[name] = numbers(index.group(1))
        else:
            templates[name] = None
    return templates


def read_view(path):
    """{(pin, source edge, sink edge, side): {slew: ps}}, or an error. A scalar arc has the one slew
    "sdc", a table over input_net_transition has its index in ps. A positive-unate arc's cell_rise
    starts at the rising source edge, a negative-unate arc's at the falling one."""
    text = open(path).read()
    unit = re.search(r'time_unit\s*:\s*"([^"]+)"', text)
    if not unit or unit.group(1) != "1ps":
        return None, f"time unit {unit.group(1) if unit else 'missing'}, not 1ps"
    if not re.search(r'^\s*cell\s*\(\s*"?\w+"?\s*\)', text, re.M):
        return None, "no cell group"
    templates = read_templates(text)
    found = {}
    pin = sense = side = sink = index = None
    for number, line in enumerate(text.splitlines(), 1):
        match = re.match(r'\s*pin\s*\(\s*"?([^")]+?)"?\s*\)', line)
        if match:
            pin, side = match.group(1), None
            continue
        if re.match(r"\s*timing\s*\(\s*\)", line):
            sense = side = sink = None
            continue
        match = re.match(r"\s*timing_sense\s*:\s*(\w+);", line)
        if match:
            sense = match.group(1)
            continue
        match = re.match(r"\s*timing_type\s*:\s*(\w+);", line)
        if match:
            kind = re.fullmatch(r"(min|max)_clock_tree_path", match.group(1))
            side = kind.group(1) if kind else None
            continue
        if side is None:
            continue
        match = re.match(r"\s*cell_(rise|fall)\s*\(\s*(\w*)\s*\)\s*\{\s*$", line)
        if match:
            sink, template = match.groups()
            if template == "scalar":
                index = ["sdc"]
            elif templates.get(template):
                index = templates[template]
            else:
                return None, f"line {number}: clock-tree path of {pin} has the template '{template}', " \
                    f"neither scalar nor a table over input_net_transition alone"
            continue
        if re.match(r"\s*cell_(rise|fall)\s*\(", line):
            return None, f"line {number} unparsed: {line.strip()}"
        if not sink:
            continue
        match = re.match(r'\s*index_1\s*\(\s*"([^"]*)"\s*\)\s*;\s*$', line)
        if match and index != ["sdc"]:
            try:
                index = numbers(match.group(1))
            except ValueError:
                return None, f"line {number} unparsed: {line.strip()}"
            continue
        match = re.match(r'\s*values\s*\(\s*"([^"]*)"\s*\)\s*;\s*$', line)
        if not match:
            if line.strip() != "}":
                return None, f"line {number} unparsed in a clock-tree path of {pin}: {line.strip()}"
            continue
        if sense == "positive_unate":
            source = sink
        elif sense == "negative_unate":
            source = "fall" if sink == "rise" else "rise"
        else:
            return None, f"line {number}: clock-tree path of {pin} with timing sense {sense}"
        try:
            values = numbers(match.group(1))
        except ValueError:
            return None, f"line {number} unparsed: {line.strip()}"
        if len(values) != len(index):
            return None, f"line {number}: {len(values)} values against {len(index)} index points in a " \
                f"clock-tree path of {pin}"
        found[(pin, source, sink, side)] = dict(zip(index, values))
        sink = index = None
    return found, None


def slew_name(slew):
    return "the SDC's input slew" if slew == "sdc" else f"input slew {slew:g} ps"


def check(views, references, report):
    failed = 0
    largest = []

    def say(ok, text):
        nonlocal failed
        failed += not ok
        report.append(("PASS " if ok else "FAIL ") + text)

    for level in LEVELS:
        for corner, name in CORNERS.items():
            view_path = os.path.join(views, level, f"{level}_{name}.lib")
            reference_path = os.path.join(references, f"{level}_{corner}.txt")
            label = f"{level} {name}"
            if not os.path.isfile(view_path):
                say(False, f"{label}: missing view {view_path}")
                continue
            if not os.path.isfile(reference_path):
                say(False, f"{label}: missing reference {reference_path}")
                continue
            view, error = read_view(view_path)
            if error:
                say(False, f"{label}: {view_path} {error}")
                continue
            reference, error = read_reference(reference_path)
            if error:
                say(False, f"{label}: {reference_path} {error}")
                continue
            if not view:
                say(False, f"{label}: {view_path} has no clock-tree path")
            edges = {(port, source, sink, side) for port, _slew, source, sink, side in reference}
            for key in sorted(set(view) - edges):
                pin, source, sink, side = key
                say(False, f"{label} {pin} {side}_clock_tree_path {source} to {sink}: in the view, but no "
                    f"sink of the routed tree has that edge")
            worst = None
            for key in sorted(edges, key=lambda key: (key[0], key[3] == "max", key[1], key[2])):
                port, source, sink, side = key
                arc = f"{label} {port} {side}_clock_tree_path {source} to {sink}"
                if key not in view:
                    say(False, f"{arc}: missing in the view")
                    continue
                points = view[key]
                differences = []
                for slew, value in points.items():
                    measured = reference.get((port, slew, source, sink, side))
                    if measured is None:
                        say(False, f"{arc} at {slew_name(slew)}: view {value:.2f} ps, no reference at that slew")
                        continue
                    ps, pin, clock = measured
                    difference = value - ps
                    differences.append((abs(difference), difference, slew))
                    if abs(difference) > TOLERANCE:
                        where = f"{'earliest' if side == 'min' else 'latest'} at {pin}"
                        say(False, f"{arc} ({clock}) at {slew_name(slew)}: view {value:.2f} ps, reference "
                            f"{ps:.2f} ps {where}, difference {difference:+.2f} ps")
                if differences and all(size <= TOLERANCE for size, _, _ in differences):
                    size, difference, slew = max(differences, key=lambda item: (item[0], str(item[2])))
                    kind = "scalar" if list(points) == ["sdc"] else f"table of {len(points)} slews"
                    say(True, f"{arc}: {kind}, largest difference {difference:+.2f} ps at {slew_name(slew)}")
                for size, difference, slew in differences:
                    if worst is None or size > worst[0]:
                        worst = (size, difference, f"{port} {side} {source} to {sink} at {slew_name(slew)}")
            if worst:
                largest.append(f"{label}: largest difference {worst[1]:+.2f} ps, {worst[2]}")
    report.extend(largest)
    return failed


def main():
    parser = argparse.ArgumentParser(description="Clock-tree paths of the timing views against the routed trees")
    parser.add_argument("--views", required=True)
    parser.add_argument("--references", required=True)
    parser.add_argument("--out", required=True)
    args = parser.parse_args()
    report = [f"== clock-tree paths of {args.views} against the routed trees in {args.references}, "
              f"at most {TOLERANCE:.0f} ps apart"]
    failed = check(args.views, args.references, report)
    report.append(f"FAIL clock-tree paths: {failed} checks failed" if failed else "PASS clock-tree paths")
    text = "\n".join(report) + "\n"
    print(text, end="")
    with open(args.out, "w") as handle:
        handle.write(text)
    sys.exit(1 if failed else 0)


if __name__ == "__main__":
    main()
