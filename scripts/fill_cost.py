import json
import pathlib
import sys


def fail(message):
    print("fill_cost: FAIL, " + message)
    sys.exit(1)


def figures(folder):
    path = pathlib.Path(folder) / "report.json"
    try:
        report = json.loads(path.read_text())
    except (OSError, ValueError) as error:
        fail("cannot read %s (%s)" % (path, error))
    if report["checks"].get("slack", {}).get("status") != "pass":
        fail("the slack check of %s did not pass" % path)
    values = report["figures"]
    try:
        return values["period_ns"], values["setup_slack_ns"], values["hold_slack_ns"]
    except KeyError as error:
        fail("%s has no figure %s" % (path, error))


runs = sys.argv[1:]
if not runs or len(runs) % 2:
    fail("give the runs with and without fill of each grade")
print("%-8s %10s %10s %10s %10s %10s %10s" % ("period", "setup", "no fill", "cost", "hold", "no fill", "change"))
for filled, bare in zip(runs[0::2], runs[1::2]):
    period, setup, hold = figures(filled)
    bare_period, bare_setup, bare_hold = figures(bare)
    if abs(period - bare_period) > 1e-6:
        fail("%s and %s time different periods" % (filled, bare))
    print("%-8.3f %+10.3f %+10.3f %10.3f %+10.3f %+10.3f %+10.3f"
          % (period, setup, bare_setup, bare_setup - setup, hold, bare_hold, hold - bare_hold))
