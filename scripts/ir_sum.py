import csv
import json
import re
import sys

LIMIT_PCT = 2.5
RAILS = ("VDD", "VSS")


def supply_volts(report):
    """The supply, from the exact figures of the worst rail's drop."""
    with open(report) as handle:
        figures = json.load(handle)["checks"]["ir"]["figures"]
    return figures["ir_drop_mv"]["value"] / figures["ir_drop_pct"]["value"] / 10.0


def own_drop(report):
    """Worst drop of each rail, in percent, from a level's sign-off report."""
    with open(report) as handle:
        items = json.load(handle)["checks"]["ir"]["items"]
    drops = {}
    for item in items:
        match = re.match(r"drop/(\w+)$", item["name"])
        value = re.match(r"([0-9.]+) %.*?([0-9.]+) mV", item["text"])
        if match and value:
            drops[match.group(1)] = (float(value.group(1)), float(value.group(2)))
    missing = [rail for rail in RAILS if rail not in drops]
    if missing:
        raise SystemExit(f"FAIL ir sum: no drop of {', '.join(missing)} in {report}")
    return drops


def node_drops(voltages, instance, rail, supply):
    """Worst drop, in percent, over the supply pins of one instance at the top."""
    worst = None
    with open(voltages) as handle:
        for row in csv.DictReader(handle):
            if row["Instance"] != instance:
                continue
            volts = float(row["Voltage"])
            drop = supply - volts if rail == "VDD" else volts
            worst = drop if worst is None else max(worst, drop)
    if worst is None:
        raise SystemExit(f"FAIL ir sum: no {rail} pin of {instance} in {voltages}")
    return 100.0 * worst / supply


def main(signoff, instances):
    top_report = f"{signoff}/response_checker/report.json"
    top = own_drop(top_report)
    supply = supply_volts(top_report)
    failed = False
    print(f"{'instance':18} {'rail':4} {'own %':>7} {'top %':>7} {'sum %':>7}  limit {LIMIT_PCT}%")
    for entry in instances:
        instance, level = entry.split("=")
        own = own_drop(f"{signoff}/{level}/report.json")
        for rail in RAILS:
            at_node = node_drops(f"{signoff}/response_checker/ir/{rail}.voltage.csv", instance, rail, supply)
            total = own[rail][0] + at_node
            verdict = "ok" if total <= LIMIT_PCT else "OVER"
            failed |= total > LIMIT_PCT
            print(f"{instance:18} {rail:4} {own[rail][0]:7.3f} {at_node:7.3f} {total:7.3f}  {verdict}")
    print("FAIL ir sum" if failed else "PASS ir sum")
    return 1 if failed else 0


if __name__ == "__main__":
    if len(sys.argv) < 3:
        raise SystemExit("FAIL ir sum: give the sign-off folder and INSTANCE=LEVEL pairs")
    try:
        sys.exit(main(sys.argv[1], sys.argv[2:]))
    except (OSError, KeyError, ValueError) as error:
        raise SystemExit(f"FAIL ir sum: {error}")
