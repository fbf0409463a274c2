#!/usr/bin/env python3
"""Check the hand-off views against the block: the Liberty model's port slack and the LEF abstract's pins."""

import argparse
import re
import sys
from collections import defaultdict


class Unreadable(Exception):
    pass


def slack(text, where):
    if text == "INF":
        return None
    try:
        return float(text)
    except ValueError:
        raise Unreadable(f"{where}: slack {text!r} is not a number")


def read_flat(path):
    table = {"ports": {}, "clocks": set(), "budgets": {}, "corner": None}
    for number, line in enumerate(open(path), 1):
        where = f"{path}:{number}"
        fields = line.split()
        if not fields:
            continue
        if fields[0] == "corner" and len(fields) == 2:
            table["corner"] = fields[1]
        elif fields[0] == "budget" and len(fields) == 5:
            table["budgets"][fields[1]] = (float(fields[2]), float(fields[3]), fields[4])
        elif fields[0] == "clock" and len(fields) == 2:
            table["clocks"].add(fields[1])
        elif fields[0] == "port" and len(fields) == 10 and fields[7] in ("cells", "macro") \
                and all(kind in ("none", "clock", "bound", "nolatency") for kind in fields[8:]):
            name = fields[1]
            table["ports"][name] = {
                "direction": fields[2],
                "setup": slack(fields[3], where), "hold": slack(fields[4], where),
                "setup_credit": slack(fields[5], where), "hold_credit": slack(fields[6], where),
                "estimate": fields[7] == "macro",
                "setup_kind": fields[8], "hold_kind": fields[9],
            }
        else:
            raise Unreadable(f"{where}: line not understood: {line.rstrip()}")
    if table["corner"] is None or not table["ports"]:
        raise Unreadable(f"{path}: no corner or no ports")
    return table


def read_top(path):
    table = {"ports": {}, "clocks": set(), "pins": set(), "corner": None, "model": None}
    for number, line in enumerate(open(path), 1):
        where = f"{path}:{number}"
        fields = line.split()
        if not fields:
            continue
        if fields[0] in ("corner", "model") and len(fields) == 2:
            table[fields[0]] = fields[1]
        elif fields[0] == "pin" and len(fields) == 2:
            table["pins"].add(fields[1])
        elif fields[0] == "clock" and len(fields) == 2:
            table["clocks"].add(fields[1])
        elif fields[0] == "port" and len(fields) == 5:
            table["ports"][fields[1]] = {
                "direction": fields[2], "setup": slack(fields[3], where), "hold": slack(fields[4], where)}
        else:
            raise Unreadable(f"{where}: line not understood: {line.rstrip()}")
    if table["corner"] is None or not table["ports"]:
        raise Unreadable(f"{path}: no corner or no ports")
    return table


def group_of(port):
    prefix = port.split("_")[0]
    return {"core": "reset", "cfg": "reset"}.get(prefix, prefix)


def figure(value):
    return "INF" if value is None else f"{value:.2f}"


def compare(arguments):
    flat = read_flat(arguments.flat)
    top = read_top(arguments.top)
    tolerance = arguments.tolerance
    failures = []
    skipped = []

    if flat["corner"] != top["corner"]:
        raise Unreadable(f"corners differ: {flat['corner']} flat, {top['corner']} top")

    block_ports = set(flat["ports"]) | flat["clocks"]
    for name in sorted(block_ports - top["pins"]):
        failures.append(f"FAIL {name}: a port of the block without a pin in the model")
    for name in sorted(top["pins"] - block_ports):
        failures.append(f"FAIL {name}: a pin of the model without a port in the block")
    for name in sorted(set(flat["ports"]) - set(top["ports"])):
        failures.append(f"FAIL {name}: timed in the block, missing in the top")
    for name in sorted(set(top["ports"]) - set(flat["ports"])):
        failures.append(f"FAIL {name}: timed in the top, missing in the block")

    groups = defaultdict(lambda: {"ports": 0, "estimate": False, "credit": 0.0,
                                  "setup": [None, None, None], "hold": [None, None, None]})
    for name in sorted(set(flat["ports"]) & set(top["ports"])):
        block = flat["ports"][name]
        model = top["ports"][name]
        group = groups[group_of(name)]
        group["ports"] += 1
        group["estimate"] |= block["estimate"]
        if block["direction"] != model["direction"]:
            failures.append(f"FAIL {name}: {block['direction']} in the block, {model['direction']} in the top")
        for check in ("setup", "hold"):
            ours, theirs = block[check], model[check]
            if block[f"{check}_credit"] is not None and ours is not None:
                group["credit"] = max(group["credit"], block[f"{check}_credit"] - ours)
            if block[f"{check}_kind"] == "nolatency":
                skipped.append(f"{name} {check}: {figure(ours)} flat, {figure(theirs)} model")
                continue
            if ours is None or theirs is None:
                if ours is not theirs:
                    failures.append(f"FAIL {name} {check}: {figure(ours)} flat, {figure(theirs)} model")
                continue
            worst = group[check]
            worst[0] = ours if worst[0] is None else min(worst[0], ours)
            worst[1] = theirs if worst[1] is None else min(worst[1], theirs)
            difference = theirs - ours
            if worst[2] is None or abs(difference) > abs(worst[2][0]):
                worst[2] = (difference, name)
            if abs(difference) > tolerance:
                failures.append(f"FAIL {name} {check}: {ours:.2f} flat, {theirs:.2f} model, "
                                f"difference {difference:+.2f} ps")

    lines = [f"Port slack of the model against flat timing, corner {flat['corner']}",
             f"model {top['model']}",
             f"tolerance {tolerance:.2f} ps on each port's worst setup and hold slack, model minus flat",
             "flat slack without the clock reconvergence credit, which a model cannot carry",
             ""]
    for clock, (early, late, pin) in sorted(flat["budgets"].items()):
        lines.append(f"budgets on {clock} count from {pin}, early {early:.2f} ps, late {late:.2f} ps")
    lines.append("")

    header = ("group", "ports", "setup flat", "setup model", "largest setup difference",
              "hold flat", "hold model", "largest hold difference", "credit")
    rows = []
    largest = None
    for name in sorted(groups):
        group = groups[name]
        row = [name + (" *" if group["estimate"] else ""), str(group["ports"])]
        for check in ("setup", "hold"):
            ours, theirs, difference = group[check]
            row += [figure(ours), figure(theirs),
                    "none timed" if difference is None else f"{difference[0]:+.2f} ({difference[1]})"]
            if difference is not None and (largest is None or abs(difference[0]) > abs(largest[0])):
                largest = (difference[0], difference[1], check)
        row.append(f"{group['credit']:.2f}")
        rows.append(row)
    widths = [max(len(text) for text in column) for column in zip(header, *rows)]
    rule = "  ".join("=" * width for width in widths)
    lines += [rule, "  ".join(text.ljust(width) for text, width in zip(header, widths)).rstrip(), rule]
    lines += ["  ".join(text.ljust(width) for text, width in zip(row, widths)).rstrip() for row in rows]
    lines += [rule, ""]
    if any(group["estimate"] for group in groups.values()):
        lines.append("* estimate: a worst path of the group passes a memory macro, whose views are typical only")
    lines.append("credit: the largest clock reconvergence credit that flat timing gives a port of the group")
    if largest is not None:
        lines.append(f"largest difference {largest[0]:+.2f} ps, {largest[1]} {largest[2]}")
    if skipped:
        lines.append("")
        lines.append("not compared, as a delay bound without clock latency sets them in flat timing:")
        lines += ["  " + text for text in skipped]
    lines.append("")
    lines += failures or ["PASS: every port agrees within the tolerance"]
    report = "\n".join(lines) + "\n"
    open(arguments.report, "w").write(report)
    sys.stdout.write(report)
    return 1 if failures else 0


def read_def_pins(path):
    pins = {}
    name = None
    inside = False
    for line in open(path):
        fields = line.split()
        if not inside:
            inside = fields[:1] == ["PINS"]
            continue
        if fields[:2] == ["END", "PINS"]:
            break
        if fields[:1] == ["-"]:
            name = fields[1]
            pins[name] = {"direction": None, "layers": set()}
        if name is None:
            continue
        for at, field in enumerate(fields[:-1]):
            if field == "DIRECTION":
                pins[name]["direction"] = fields[at + 1]
            elif field == "LAYER":
                pins[name]["layers"].add(fields[at + 1])
    if not pins:
        raise Unreadable(f"{path}: no PINS section")
    return pins


def read_lef(path):
    pins = {}
    obstructions = defaultdict(list)
    size = None
    section = None
    layer = None
    for number, line in enumerate(open(path), 1):
        fields = line.replace(";", " ").split()
        if not fields:
            continue
        if fields[0] == "SIZE" and len(fields) == 4:
            size = (float(fields[1]), float(fields[3]))
        elif fields[0] == "PIN" and len(fields) == 2:
            section = fields[1]
            pins[section] = {"direction": None, "layers": set()}
        elif fields[0] == "OBS":
            section = "OBS"
        elif fields[0] == "END" and len(fields) == 2 and fields[1] == section:
            section = None
        elif fields == ["END"] and section == "OBS":
            section = None
        elif fields[0] == "DIRECTION" and section in pins:
            pins[section]["direction"] = fields[1]
        elif fields[0] == "LAYER" and section is not None:
            layer = fields[1]
            if section in pins:
                pins[section]["layers"].add(layer)
        elif fields[0] == "RECT" and section == "OBS":
            try:
                obstructions[layer].append(tuple(float(value) for value in fields[-4:]))
            except ValueError:
                raise Unreadable(f"{path}:{number}: rectangle not understood: {line.rstrip()}")
    if size is None or not pins:
        raise Unreadable(f"{path}: no SIZE or no pins")
    return size, pins, obstructions


def check_lef(arguments):
    block = read_def_pins(arguments.layout)
    (width, height), pins, obstructions = read_lef(arguments.abstract)
    failures = []

    for name in sorted(set(block) - set(pins)):
        failures.append(f"FAIL {name}: a port of the block without a pin in the abstract")
    for name in sorted(set(pins) - set(block)):
        failures.append(f"FAIL {name}: a pin of the abstract without a port in the block")
    for name in sorted(set(block) & set(pins)):
        ours, theirs = block[name], pins[name]
        if ours["layers"] != theirs["layers"]:
            failures.append(f"FAIL {name}: on {' '.join(sorted(ours['layers']))} in the block, "
                            f"on {' '.join(sorted(theirs['layers']))} in the abstract")
        if ours["direction"] != theirs["direction"]:
            failures.append(f"FAIL {name}: {ours['direction']} in the block, {theirs['direction']} in the abstract")
        for layer in sorted(theirs["layers"] & set(arguments.free)):
            failures.append(f"FAIL {name}: a pin on {layer}, which the top keeps for its grid")
    for layer in arguments.blocked:
        whole = any(left <= 0 and bottom <= 0 and right >= width and top >= height
                    for left, bottom, right, top in obstructions.get(layer, []))
        if not whole:
            failures.append(f"FAIL {layer}: not obstructed over the whole block")
    for layer in arguments.free:
        if obstructions.get(layer):
            failures.append(f"FAIL {layer}: obstructed, though the top keeps it for its grid")

    layers = defaultdict(int)
    for pin in pins.values():
        for layer in pin["layers"]:
            layers[layer] += 1
    lines = [f"LEF abstract {arguments.abstract} against {arguments.layout}",
             f"block {width:.3f} x {height:.3f} um, {len(block)} ports, {len(pins)} pins in the abstract",
             "pins by layer: " + ", ".join(f"{layer} {count}" for layer, count in sorted(layers.items())),
             "obstructed layers: " + " ".join(sorted(obstructions)),
             f"to be obstructed whole: {' '.join(arguments.blocked)}, to be left free: {' '.join(arguments.free)}",
             ""]
    lines += failures or ["PASS: every port is a pin on its own layers, and the obstructions are as required"]
    report = "\n".join(lines) + "\n"
    open(arguments.report, "w").write(report)
    sys.stdout.write(report)
    return 1 if failures else 0


def spoil(arguments):
    text = open(arguments.model).read()
    if arguments.layer is not None:
        start = text.find(f"  PIN {arguments.port}\n")
        end = text.find(f"  END {arguments.port}\n", start)
    else:
        start = text.find(f'pin("{arguments.port}")')
        end = start
        depth = 0
        for end in range(text.find("{", start), len(text)):
            depth += {"{": 1, "}": -1}.get(text[end], 0)
            if depth == 0:
                break
    if start < 0 or end < 0:
        raise Unreadable(f"{arguments.model}: no pin {arguments.port}")
    pin = text[start:end]
    if arguments.layer is not None:
        changed = re.sub(r"LAYER \S+ ;", f"LAYER {arguments.layer} ;", pin)
    elif arguments.delay is not None:
        changed = re.sub(r'(cell_(?:rise|fall)\s*\([^)]*\)\s*\{\s*values\s*\()([^)]*)(\))',
                         lambda table: table.group(1) + re.sub(
                             r"-?\d+(?:\.\d+)?(?:e-?\d+)?",
                             lambda number: f"{float(number.group(0)) + arguments.delay:.3f}",
                             table.group(2)) + table.group(3),
                         pin)
    else:
        changed = re.sub(r'related_pin\s*:\s*"[^"]*"', f'related_pin : "{arguments.related_pin}"', pin)
    if changed == pin:
        raise Unreadable(f"{arguments.model}: nothing to change in pin {arguments.port}")
    open(arguments.copy, "w").write(text[:start] + changed + text[end:])
    return 0


def main():
    parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    commands = parser.add_subparsers(dest="command", required=True)
    check = commands.add_parser("compare")
    check.add_argument("--tolerance", type=float, required=True, help="ps")
    check.add_argument("--report", required=True)
    check.add_argument("flat")
    check.add_argument("top")
    change = commands.add_parser("spoil")
    change.add_argument("--port", required=True)
    kind = change.add_mutually_exclusive_group(required=True)
    kind.add_argument("--delay", type=float, help="ps added to every delay of the port's arcs")
    kind.add_argument("--related-pin", help="clock that the port's arcs are put against")
    kind.add_argument("--layer", help="layer that the port's pin is moved to, in a LEF abstract")
    change.add_argument("model", help="Liberty model, or LEF abstract with --layer")
    change.add_argument("copy")
    abstract = commands.add_parser("lef")
    abstract.add_argument("--report", required=True)
    abstract.add_argument("--blocked", type=str.split, required=True, help="layers to be obstructed over the whole block")
    abstract.add_argument("--free", type=str.split, required=True, help="layers with no shape at all")
    abstract.add_argument("layout", help="the block's DEF")
    abstract.add_argument("abstract", help="its LEF abstract")
    arguments = parser.parse_args()
    # a table that can't be read exits with 2, so that it is never taken for a disagreement
    try:
        return {"compare": compare, "spoil": spoil, "lef": check_lef}[arguments.command](arguments)
    except (Unreadable, OSError, ValueError) as error:
        sys.stderr.write(f"check_handoff: {error}\n")
        return 2


if __name__ == "__main__":
    sys.exit(main())
