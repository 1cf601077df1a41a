# ----------------------------------------------------------------------
# ir_drop_sum.py  Static drop of slice and top added per rail
# ----------------------------------------------------------------------

# Usage: python3 checks/ir_drop_sum.py [SLICE_REPORT.json TOP_REPORT.json]

import json
import pathlib
import re
import sys

ROOT = pathlib.Path(__file__).resolve().parent.parent
BUDGET_PCT = 2.5
RAILS = ("VDD", "VSS")
LEVELS = (("mfmv_slice", ROOT / "build/signoff/mfmv_slice/report.json"),
          ("mfmv_top", ROOT / "build/signoff/mfmv_top/report.json"))

# Item text as signoff writes it: "0.41234 % (at most 0.5), 2.87 mV at INST (x, y)"
DROP = re.compile(r"^(?P<pct>[-+0-9.eE]+) % \(at most [^)]*\), (?P<mv>[-+0-9.eE]+) mV at (?P<where>.*)$")


class CannotRun(Exception):
    pass


def drops(level, path):
    """{rail: (percent, millivolts, place)} from one level's report."""
    try:
        report = json.loads(pathlib.Path(path).read_text())
    except (OSError, ValueError) as error:
        raise CannotRun(f"{path}: {error}")
    if report.get("name") != level or report.get("top") != level:
        raise CannotRun(f"{path} is the report of {report.get('name')}, not {level}")
    if report.get("early"):
        raise CannotRun(f"{path} is an early run, which has no ir check")
    check = report.get("checks", {}).get("ir")
    if check is None:
        raise CannotRun(f"{path} holds no ir check (not run: {', '.join(report.get('not_run', [])) or 'none'})")

    found = {}
    for item in check.get("items", []):
        name = item.get("name", "")
        if not name.startswith("drop/"):
            continue
        rail = name[len("drop/"):]
        if item.get("status") == "error":
            raise CannotRun(f"{path}: ir {name} did not run: {item.get('text')}")
        match = DROP.match(item.get("text", ""))
        if not match:
            raise CannotRun(f"{path}: ir {name} has no figure in {item.get('text')!r}")
        found[rail] = (float(match["pct"]), float(match["mv"]), match["where"])
    missing = [rail for rail in RAILS if rail not in found]
    if missing:
        raise CannotRun(f"{path}: ir has no drop for {', '.join(missing)}")
    return found


def main(argv):
    if len(argv) not in (1, 3):
        print("ir_drop_sum: FAIL cannot run: usage: python3 checks/ir_drop_sum.py [SLICE_REPORT.json TOP_REPORT.json]")
        return 1
    levels = LEVELS if len(argv) == 1 else tuple(zip((level for level, _ in LEVELS), argv[1:]))

    try:
        figures = {level: drops(level, path) for level, path in levels}
    except CannotRun as error:
        print(f"ir_drop_sum: FAIL cannot run: {error}")
        return 1

    # Per rail: the slice's drop from its pins, on top of the top's drop to them
    totals = {}
    for rail in RAILS:
        parts = [figures[level][rail] for level, _ in levels]
        totals[rail] = sum(pct for pct, _, _ in parts)
        print(f"ir_drop_sum: {rail}: " + " + ".join(
            f"{level} {pct:.3f}% ({mv:.3g} mV at {where})" for (level, _), (pct, mv, where) in zip(levels, parts))
            + f" = {totals[rail]:.3f}%")

    summary = ", ".join(f"{rail} {totals[rail]:.3f}%" for rail in RAILS)
    over = [rail for rail in RAILS if totals[rail] > BUDGET_PCT]
    verdict = "FAIL" if over else "PASS"
    print(f"ir_drop_sum: {verdict} slice and top drops added: {summary}, limit {BUDGET_PCT}% a rail")
    return 1 if over else 0


if __name__ == "__main__":
    sys.exit(main(sys.argv))
