"""Holds the routed bus plan table against the written bus plan.

Usage: scripts/check_bus_plan.py TABLE.tsv doc/bus_plan.rst
"""
import argparse
import re
import sys

BUSES = ("redirect", "fill", "op", "feedthrough")
LAYERS = tuple(f"M{level}" for level in range(1, 8))
COLUMNS = ("bus", "bits", "unloaded_bits", "nets", "stations", "station_registers", "repeaters", "hold_cells") + tuple(
    f"{layer}_um" for layer in LAYERS) + ("other_um", "total_um", "m5_m7_percent", "worst_setup_slack_ps")


class Unreadable(Exception):
    pass


def read_plan(path):
    """Rules from the item and plan table under each bus's heading."""
    lines = open(path).read().splitlines()
    plan = {}
    bus = None
    row = None
    for number, line in enumerate(lines):
        if number + 1 < len(lines) and re.fullmatch(r"-{3,}", lines[number + 1]):
            words = line.split()
            bus = words[0].lower() if words and words[0].lower() in BUSES else None
            if bus:
                plan[bus] = {}
            continue
        if bus is None:
            continue
        item = re.match(r"^\s+\* - (.+)$", line)
        value = re.match(r"^\s+- (.+)$", line)
        if item:
            row = item.group(1).strip()
            plan[bus][row] = ""
        elif value and row is not None and plan[bus][row] == "":
            plan[bus][row] = value.group(1).strip()
        elif row is not None and line.strip() and line.startswith("       "):
            plan[bus][row] += " " + line.strip()
        elif not line.strip() or not line.startswith(" "):
            row = None

    rules = {}
    for bus in BUSES:
        items = plan.get(bus)
        if not items:
            raise Unreadable(f"{path}: no table for the {bus} bus")
        for key in ("stations", "layers", "checked"):
            if not items.get(key):
                raise Unreadable(f"{path}: the {bus} bus has no {key} row")
        stations = re.match(r"^(\d+)\b", items["stations"])
        layers = re.match(r"^M(\d) to M(\d)$", items["layers"])
        if not stations:
            raise Unreadable(f"{path}: {bus} stations row does not begin with a count: {items['stations']}")
        if not layers:
            raise Unreadable(f"{path}: {bus} layers row is not 'Mx to My': {items['layers']}")
        checked = items["checked"]
        share = re.search(r"share on the planned layers \(at least (\d+)% of routed length\)", checked)
        if "station count" not in checked or ("share" in checked and not share):
            raise Unreadable(f"{path}: {bus} checked row not understood: {checked}")
        rules[bus] = {
            "stations": int(stations.group(1)),
            "layers": tuple(f"M{level}" for level in range(int(layers.group(1)), int(layers.group(2)) + 1)),
            "share": float(share.group(1)) if share else None,
        }
    return rules


def read_table(path):
    lines = open(path).read().splitlines()
    while lines and not lines[-1].strip():
        lines.pop()
    if not lines or not lines[0].startswith("# "):
        raise Unreadable(f"{path}: first line is not a header comment")
    if len(lines) < 2 or tuple(lines[1].split("\t")) != COLUMNS:
        raise Unreadable(f"{path}: second line is not the column header")
    rows = {}
    for number, line in enumerate(lines[2:], start=3):
        fields = line.split("\t")
        if len(fields) != len(COLUMNS):
            raise Unreadable(f"{path}:{number}: {len(fields)} fields, expected {len(COLUMNS)}: {line!r}")
        row = dict(zip(COLUMNS, fields))
        if row["bus"] not in BUSES:
            raise Unreadable(f"{path}:{number}: unknown bus {row['bus']!r}")
        if row["bus"] in rows:
            raise Unreadable(f"{path}:{number}: {row['bus']} appears twice")
        try:
            live, bits = (int(part) for part in row["bits"].split("/"))
            row["live"], row["bits"] = live, bits
            row["unloaded_bits"] = int(row["unloaded_bits"])
            for column in COLUMNS[8:-2]:
                row[column] = float(row[column])
            stations = re.fullmatch(r"(\d+)(?:-(\d+))?|-", row["stations"])
            if not stations:
                raise ValueError(f"stations {row['stations']!r}")
            row["stations"] = None if row["stations"] == "-" else (
                int(stations.group(1)), int(stations.group(2) or stations.group(1)))
            row["slack"] = None if row["worst_setup_slack_ps"] == "-" else float(row["worst_setup_slack_ps"])
        except ValueError as error:
            raise Unreadable(f"{path}:{number}: {error}: {line!r}")
        rows[row["bus"]] = row
    return lines[0][2:], rows


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("table")
    parser.add_argument("plan")
    arguments = parser.parse_args()
    try:
        rules = read_plan(arguments.plan)
        header, rows = read_table(arguments.table)
    except (OSError, Unreadable) as error:
        print(f"bus plan: FAIL, {error}")
        return 1

    failures = []
    lines = [f"{'bus':<12} {'stations':>9} {'layers':>9} {'share':>7} {'least':>6} {'length um':>10} "
             f"{'slack ps':>9}  result"]
    for bus in BUSES:
        rule = rules[bus]
        row = rows.get(bus)
        if row is None:
            failures.append(f"{bus}: missing from the table")
            lines.append(f"{bus:<12} {'missing':>9}")
            continue
        problems = []
        total = row["total_um"]
        layer_sum = sum(row[f"{layer}_um"] for layer in LAYERS) + row["other_um"]
        if total <= 0:
            problems.append("no routed length")
        elif abs(layer_sum - total) > 0.05 * len(LAYERS) + 0.01 * total:
            problems.append(f"layer lengths add up to {layer_sum:.1f} um, not the total {total:.1f} um")
        if row["live"] == 0:
            problems.append("no bit reaches the end")
        elif row["live"] + row["unloaded_bits"] < row["bits"]:
            problems.append(f"{row['bits'] - row['unloaded_bits'] - row['live']} bits with a load do not reach the end")
        found = row["stations"]
        if found is None:
            problems.append("no station path found")
            station_text = "-"
        else:
            station_text = f"{found[0]}" if found[0] == found[1] else f"{found[0]}-{found[1]}"
            if found != (rule["stations"], rule["stations"]):
                problems.append(f"stations {station_text}, planned {rule['stations']}")
        planned = sum(row[f"{layer}_um"] for layer in rule["layers"])
        share = 100.0 * planned / total if total > 0 else 0.0
        if rule["share"] is not None and share < rule["share"]:
            problems.append(f"{share:.1f}% of routed length on {rule['layers'][0]} to {rule['layers'][-1]}, "
                            f"planned at least {rule['share']:.0f}%")
        if row["slack"] is None:
            problems.append("no setup slack")
        failures += [f"{bus}: {problem}" for problem in problems]
        least = "-" if rule["share"] is None else f"{rule['share']:.0f}%"
        slack = "-" if row["slack"] is None else f"{row['slack']:.1f}"
        lines.append(f"{bus:<12} {station_text + '/' + str(rule['stations']):>9} "
                     f"{rule['layers'][0] + '-' + rule['layers'][-1]:>9} {share:6.1f}% {least:>6} {total:10.1f} "
                     f"{slack:>9}  {'FAIL' if problems else 'pass'}")

    print(f"{arguments.table}: {header}")
    print("\n".join(lines))
    for failure in failures:
        print(f"FAIL {failure}")
    print(f"bus plan: {'FAIL' if failures else 'PASS'}, {arguments.table} against {arguments.plan}")
    return 1 if failures else 0


if __name__ == "__main__":
    try:
        sys.exit(main())
    except Exception as error:
        # A fault of this script must not pass for a broken plan.
        print(f"bus plan: did not run, {type(error).__name__}: {error}")
        sys.exit(2)
