import argparse
import json
import math
import re
import sys
from pathlib import Path

STAGES = {"synthesis": "synth", "place": "place", "cts": "cts", "global_route": "global_route",
          "finish": "finish"}
MARGINED = ["synthesis", "place", "cts", "global_route"]
MARGIN = re.compile(r"set\s+setup_margin\((\w+)\)\s+(\S+)")
FIGURE = "setup_slack_func_slow_1p08V_125C_ns"
FIELD = re.compile(r"([a-z_0-9]+)\s+(\S+)")


def fail(message):
    print(f"FAIL {message}")
    print("STAGE MARGINS FAILED")
    sys.exit(1)


def number(text, where):
    try:
        value = float(text)
    except ValueError:
        fail(f"{where}: '{text}' is not a number")
    if not math.isfinite(value):
        fail(f"{where}: '{text}' is not a finite number")
    return value


# STAGE REPORTS
def stage_wns(path, stage):
    if not path.is_file():
        fail(f"stage report {path} is missing")
    fields = {}
    for line_number, line in enumerate(path.read_text().splitlines(), 1):
        if not line.strip():
            continue
        match = FIELD.fullmatch(line.strip())
        if match is None:
            fail(f"{path}:{line_number}: cannot parse '{line}'")
        fields[match[1]] = match[2]
    if fields.get("stage") != stage:
        fail(f"{path}: names stage '{fields.get('stage')}', expected '{stage}'")
    if "wns_ns" not in fields:
        fail(f"{path}: no wns_ns line")
    return number(fields["wns_ns"], f"{path}: wns_ns")


# SIGN-OFF SLACK
def signoff_slack(path, figure):
    if not path.is_file():
        fail(f"sign-off report {path} is missing")
    try:
        report = json.loads(path.read_text())
    except (json.JSONDecodeError, UnicodeDecodeError) as error:
        fail(f"{path}: not readable as JSON ({error})")
    figures = report.get("figures") if isinstance(report, dict) else None
    if not isinstance(figures, dict):
        fail(f"{path}: no figures table")
    if figure not in figures:
        known = sorted(name for name in figures if name.startswith("setup_slack"))
        fail(f"{path}: no figure {figure} (setup figures present: {', '.join(known) or 'none'})")
    value = figures[figure]
    if isinstance(value, bool) or not isinstance(value, (int, float)):
        fail(f"{path}: figure {figure} is '{value}', not a number")
    return number(str(value), f"{path}: {figure}")


# DOCUMENTED MARGINS
def margins(path):
    if not path.is_file():
        fail(f"margin file {path} is missing")
    found = {}
    for line_number, line in enumerate(path.read_text().splitlines(), 1):
        match = MARGIN.match(line.strip())
        if match:
            found[match[1]] = number(match[2], f"{path}:{line_number}")
    missing = [stage for stage in MARGINED if stage not in found]
    if missing:
        fail(f"{path}: no setup margin for {', '.join(missing)}")
    return found


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--build", default="build")
    parser.add_argument("--report", help="sign-off report.json (default BUILD/signoff/sse/report.json)")
    parser.add_argument("--figure", default=FIGURE)
    parser.add_argument("--margins", default=str(Path(__file__).resolve().parent.parent / "flow" / "margins.tcl"))
    arguments = parser.parse_args()
    build = Path(arguments.build)
    report = Path(arguments.report) if arguments.report else build / "signoff" / "sse" / "report.json"

    slack = signoff_slack(report, arguments.figure)
    margin = margins(Path(arguments.margins))
    rows = [(stage, stage_wns(build / folder / f"{stage}.rpt", stage)) for stage, folder in STAGES.items()]

    # TABLE
    # The stage reports time the flow SDC with scan_mode free, so a stage's worst path can be a
    # shift or capture path that the func sign-off mode does not time. A positive gap means the
    # stage was optimistic by that much, and its margin must cover it.
    print(f"sign-off {arguments.figure}: {slack:.3f} ({report})")
    print(f"{'stage':<14}{'wns_ns':>10}{'signoff_ns':>12}{'gap_ns':>10}{'margin_ns':>11}")
    short = []
    for stage, wns in rows:
        gap = wns - slack
        if stage in margin:
            print(f"{stage:<14}{wns:>10.3f}{slack:>12.3f}{gap:>10.3f}{margin[stage]:>11.3f}")
            if margin[stage] < gap:
                short.append(f"{stage} margin {margin[stage]:.3f} ns is below its gap of {gap:.3f} ns")
        else:
            print(f"{stage:<14}{wns:>10.3f}{slack:>12.3f}{gap:>10.3f}{'':>11}")
    if short:
        for line in short:
            print(f"FAIL {line}")
        print("STAGE MARGINS FAILED")
        sys.exit(1)
    print("STAGE MARGINS PASS")


if __name__ == "__main__":
    main()
