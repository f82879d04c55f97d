import argparse
import json
import os
import re
import sys
import tempfile

LIMIT = 3.0
REPOSITORY = os.path.join(os.path.dirname(os.path.abspath(__file__)), "..", "..")
REPORTS = os.path.join(os.environ.get("VIEWS_BUILD", os.path.join(REPOSITORY, "build")), "signoff")


class ReportError(Exception):
    pass


def rail_drops(path):
    """Static drop in percent of each rail, from the ir check of a sign-off report."""
    try:
        with open(path) as handle:
            report = json.load(handle)
    except (OSError, ValueError) as error:
        raise ReportError(f"{path}: {error}")
    check = report.get("checks", {}).get("ir")
    if not isinstance(check, dict) or "items" not in check:
        raise ReportError(f"{path}: no ir check")
    figure = check.get("figures", {}).get("ir_drop_pct", {}).get("value")
    if not isinstance(figure, (int, float)):
        raise ReportError(f"{path}: the ir check gives no ir_drop_pct figure")
    drops = {}
    for item in check["items"]:
        if not item.get("name", "").startswith("drop/"):
            continue
        found = re.match(r"([0-9.]+) %", item.get("text", ""))
        if not found or item.get("status") not in ("pass", "fail"):
            raise ReportError(f"{path}: unreadable item {item.get('name')}: {item.get('text', '')[:60]!r}")
        drops[item["name"][5:]] = float(found.group(1))
    if not drops:
        raise ReportError(f"{path}: the ir check lists no rail")
    # the figure is the worst rail
    if abs(max(drops.values()) - figure) > 0.001:
        raise ReportError(f"{path}: ir_drop_pct {figure} is not the worst rail of {drops}")
    return report.get("name", path), drops


def judge(tile_path, top_path, limit):
    try:
        tile_name, tile = rail_drops(tile_path)
        top_name, top = rail_drops(top_path)
    except ReportError as error:
        print(f"ir_drop_total: {error}: FAIL")
        return False
    if set(tile) != set(top):
        print(f"ir_drop_total: the rails differ ({sorted(tile)} in {tile_name}, {sorted(top)} in {top_name}): FAIL")
        return False
    passed = True
    print(f"{'rail':8s}{tile_name:>12s}{top_name:>12s}{'total':>10s}")
    for rail in sorted(tile):
        total = tile[rail] + top[rail]
        verdict = "PASS" if total <= limit else "FAIL"
        passed &= total <= limit
        print(f"{rail:8s}{tile[rail]:11.3f}%{top[rail]:11.3f}%{total:9.3f}%  (at most {limit:g}): {verdict}")
    print(f"ir_drop_total: {'PASS' if passed else 'FAIL'}")
    return passed


def selftest():
    def report(name, drops):
        items = [{"name": f"drop/{rail}", "status": "pass", "text": f"{value} % (at most 2), 1 mV at x (0, 0)"}
                 for rail, value in drops.items()]
        return {"name": name, "checks": {"ir": {"status": "pass", "items": items,
                                                "figures": {"ir_drop_pct": {"value": max(drops.values())}}}}}

    cases = [
        ("within the limit", {"VDD": 0.27, "VSS": 0.29}, {"VDD": 1.8, "VSS": 1.9}, True),
        ("VSS over the limit in sum", {"VDD": 0.27, "VSS": 0.9}, {"VDD": 1.8, "VSS": 2.2}, False),
        ("no ir check in the top", {"VDD": 0.27, "VSS": 0.29}, None, False),
    ]
    failures = 0
    with tempfile.TemporaryDirectory() as folder:
        for name, tile, top, expected in cases:
            tile_path, top_path = os.path.join(folder, "tile.json"), os.path.join(folder, "top.json")
            with open(tile_path, "w") as handle:
                json.dump(report("esc_tile", tile), handle)
            with open(top_path, "w") as handle:
                json.dump(report("esc_cluster", top) if top else {"name": "esc_cluster", "checks": {}}, handle)
            print(f"== selftest: {name}")
            if judge(tile_path, top_path, LIMIT) != expected:
                print(f"selftest: {name} was {'rejected' if expected else 'accepted'}: FAIL")
                failures += 1
    print(f"ir_drop_total --selftest: {'PASS' if failures == 0 else 'FAIL'}")
    return failures == 0


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--selftest", action="store_true")
    parser.add_argument("--tile", default=os.path.join(REPORTS, "esc_tile", "report.json"))
    parser.add_argument("--top", default=os.path.join(REPORTS, "esc_cluster", "report.json"))
    arguments = parser.parse_args()
    if arguments.selftest:
        sys.exit(0 if selftest() else 1)
    sys.exit(0 if judge(arguments.tile, arguments.top, LIMIT) else 1)


if __name__ == "__main__":
    main()
