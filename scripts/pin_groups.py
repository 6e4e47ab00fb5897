import re
import sys


def read_pins(path):
    pins = []
    with open(path) as handle:
        for line in handle:
            if line.startswith("#") or not line.strip():
                continue
            name, direction, edge, layer, order, x, y = line.split()
            along = float(x) if edge in ("north", "south") else float(y)
            pins.append((name, direction, edge, layer, int(order), along))
    if not pins:
        sys.exit(f"{path} lists no pins")
    return pins


def split(name):
    match = re.fullmatch(r"(.*)\[(\d+)\]", name)
    return (match.group(1), int(match.group(2))) if match else (name, None)


def groups(pins):
    """Runs of consecutive pins on one edge that share a bus name"""
    runs = []
    for pin in pins:
        base, bit = split(pin[0])
        run = runs[-1] if runs else None
        if run and run["edge"] == pin[2] and run["base"] == base and bit is not None and run["bits"][0] is not None:
            run["bits"].append(bit)
            run["pins"].append(pin)
            continue
        runs.append({"edge": pin[2], "base": base, "bits": [bit], "pins": [pin]})
    return runs


def label(run):
    """The bus and its bits, first bit along the edge first, and whether they stand in bit order"""
    bits = run["bits"]
    if bits[0] is None:
        return run["base"], ""
    if len(bits) == 1:
        return f"{run['base']}[{bits[0]}]", ""
    step = 1 if bits[-1] > bits[0] else -1
    if bits == list(range(bits[0], bits[-1] + step, step)):
        return f"{run['base']}[{bits[0]}:{bits[-1]}]", ""
    low, high = min(bits), max(bits)
    whole = sorted(bits) == list(range(low, high + 1))
    return f"{run['base']}[{high}:{low}]", "not in bit order" if whole else f"{len(bits)} bits, not in bit order"


def main():
    if len(sys.argv) != 2:
        sys.exit("usage: pin_groups.py PIN_ORDER_FILE")
    pins = read_pins(sys.argv[1])
    print(f"# groups of {sys.argv[1]}: edge, orders, span along the edge in um, layers, direction")
    for run in groups(pins):
        first, last = run["pins"][0], run["pins"][-1]
        layers = "/".join(sorted({pin[3] for pin in run["pins"]}))
        directions = "/".join(sorted({pin[1] for pin in run["pins"]}))
        name, order = label(run)
        print(f"{name:28s} {run['edge']:5s} {first[4]:4d} to {last[4]:4d}  "
              f"{first[5]:8.3f} to {last[5]:8.3f}  {layers:6s} {directions:6s} {order}".rstrip())


if __name__ == "__main__":
    main()
