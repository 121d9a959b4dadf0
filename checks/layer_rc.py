import argparse
import csv
import math
import statistics
import sys
from pathlib import Path

LAYERS = ["Metal2", "Metal3", "Metal4", "Metal5"]
SOURCES = ["placement", "global_routing"]
SUMMARY_COLUMNS = ["layer", "nets", "layer_rc_pf_per_um", "median_ratio", "mean_ratio",
                   "placement_median_ratio", "global_routing_median_ratio", "fit_pf_per_um"]
NET_COLUMNS = ["net", "layer", "length_um", "layer_rc_ff", "placement_ff", "global_routing_ff",
               "extracted_ff"]
CAPACITANCE_TOLERANCE = 0.08
DELAY_TOLERANCE = 0.05
PATH_COLUMNS = ["endpoint"] + [f"{source}_{figure}_ns" for figure in ("arrival", "slack")
                               for source in SOURCES + ["extracted"]]


def fail(message):
    print(f"FAIL {message}")
    print("LAYER RC FAILED")
    sys.exit(1)


def number(text, where, optional=False):
    if optional and text == "":
        return None
    try:
        value = float(text)
    except ValueError:
        fail(f"{where}: '{text}' is not a number")
    if not math.isfinite(value):
        fail(f"{where}: '{text}' is not a finite number")
    return value


def read_table(path, columns):
    if not path.is_file():
        fail(f"{path} is missing")
    with path.open(newline="") as file:
        rows = list(csv.reader(file))
    if not rows:
        fail(f"{path} is empty")
    header = rows[0]
    absent = [column for column in columns if column not in header]
    if absent:
        fail(f"{path}: no column {', '.join(absent)}")
    table = []
    for line_number, row in enumerate(rows[1:], 2):
        if len(row) != len(header):
            fail(f"{path}:{line_number}: {len(row)} fields where the header has {len(header)}")
        table.append((f"{path}:{line_number}", dict(zip(header, row))))
    return table


# RUN REPORT
def read_report(path):
    if not path.is_file():
        fail(f"{path} is missing")
    lines = path.read_text().splitlines()
    if not lines or lines[-1].strip() != "complete":
        fail(f"{path} does not end with 'complete', so the run stopped early")
    fields = {}
    for line in lines:
        key, _, value = line.partition(" ")
        fields.setdefault(key, value.strip())
    for key in ("database", "nets", "unmapped", "not_annotated", "sources"):
        if key not in fields:
            fail(f"{path}: no '{key}' line")
    return fields


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("directory", nargs="?", default="build/correlation")
    directory = Path(parser.parse_args().directory)

    report = read_report(directory / "layer_rc.rpt")
    summary = read_table(directory / "layer_rc.csv", SUMMARY_COLUMNS)
    nets = read_table(directory / "layer_rc_nets.csv", NET_COLUMNS)
    paths = read_table(directory / "layer_rc_paths.csv", PATH_COLUMNS)

    # LAYER VALUES
    layer_rc = {}
    summary_counts = {}
    for where, row in summary:
        if row["layer"] not in LAYERS:
            fail(f"{where}: unknown layer '{row['layer']}'")
        layer_rc[row["layer"]] = number(row["layer_rc_pf_per_um"], where)
        summary_counts[row["layer"]] = int(number(row["nets"], where))
    for layer in LAYERS:
        if layer not in layer_rc:
            fail(f"layer_rc.csv has no row for {layer}")

    # NET RATIOS
    # The fit subtracts the set_layer_rc figure for the wire on other layers, as the run does.
    ratios = {layer: [] for layer in LAYERS}
    source_ratios = {(layer, source): [] for layer in LAYERS for source in SOURCES}
    fit_sums = {layer: [0.0, 0.0] for layer in LAYERS}
    not_annotated = 0
    for where, row in nets:
        layer = row["layer"]
        if layer not in LAYERS:
            fail(f"{where}: unknown layer '{layer}'")
        if f"{layer}_um" not in row:
            fail(f"{where}: no column {layer}_um")
        layer_length = number(row[f"{layer}_um"], where)
        estimate = number(row["layer_rc_ff"], where)
        extracted = number(row["extracted_ff"], where)
        if estimate <= 0:
            fail(f"{where}: estimate {estimate} fF is not positive")
        if extracted <= 0:
            not_annotated += 1
            continue
        ratios[layer].append(extracted / estimate)
        for source in SOURCES:
            value = number(row[f"{source}_ff"], where, optional=True)
            if value:
                source_ratios[layer, source].append(extracted / value)
        rest = estimate - layer_length * layer_rc[layer] * 1000
        fit_sums[layer][0] += layer_length * (extracted - rest)
        fit_sums[layer][1] += layer_length ** 2

    if len(nets) != int(number(report["nets"], "layer_rc.rpt nets")):
        fail(f"layer_rc_nets.csv holds {len(nets)} nets, the run report {report['nets']}")
    if report["unmapped"] != "0":
        fail(f"{report['unmapped']} qualifying nets were not found in the timer")
    if not_annotated:
        fail(f"{not_annotated} nets read no extracted capacitance, so the SPEF did not annotate them")
    for layer in LAYERS:
        if summary_counts[layer] != len(ratios[layer]):
            fail(f"layer_rc.csv counts {summary_counts[layer]} nets on {layer}, the net table {len(ratios[layer])}")

    print(f"database {report['database']}")
    print(f"nets {len(nets)}, sources {report['sources']}")
    for key in sorted(report):
        if key.startswith("wns_"):
            print(f"{key} {report[key]}")
    print()
    print(f"{'layer':<8}{'nets':>6}{'layer_rc':>12}{'median':>9}{'mean':>9}"
          f"{'placement':>11}{'global':>9}{'fit_pf_um':>12}")
    empty = []
    for layer in LAYERS:
        if not ratios[layer]:
            empty.append(layer)
            print(f"{layer:<8}{0:>6}{layer_rc[layer]:>12.4e}")
            continue
        medians = []
        for source in SOURCES:
            values = source_ratios[layer, source]
            medians.append(f"{statistics.median(values):.3f}" if values else "-")
        fit = fit_sums[layer][0] / fit_sums[layer][1] / 1000
        print(f"{layer:<8}{len(ratios[layer]):>6}{layer_rc[layer]:>12.4e}"
              f"{statistics.median(ratios[layer]):>9.3f}{statistics.mean(ratios[layer]):>9.3f}"
              f"{medians[0]:>11}{medians[1]:>9}{fit:>12.4e}")

    # PATH RATIOS
    print()
    if not paths:
        fail("layer_rc_paths.csv holds no endpoint")
    misses = []
    for source in SOURCES:
        values = []
        for where, row in paths:
            estimate = number(row[f"{source}_arrival_ns"], where, optional=True)
            extracted = number(row["extracted_arrival_ns"], where)
            if estimate is not None and estimate > 0:
                values.append((estimate / extracted, row["endpoint"]))
        if len(values) != len(paths):
            misses.append(f"{len(paths) - len(values)} of {len(paths)} endpoints have no {source} arrival")
            if not values:
                continue
        values.sort()
        ratios_only = [value for value, name in values]
        last = len(values) - 1
        worst_ratio, worst_name = max(values, key=lambda value: abs(value[0] - 1.0))
        print(f"arrival {source}/extracted over {len(values)} endpoints: min {ratios_only[0]:.3f} "
              f"p10 {ratios_only[round(0.1 * last)]:.3f} median {statistics.median(ratios_only):.3f} "
              f"p90 {ratios_only[round(0.9 * last)]:.3f} max {ratios_only[-1]:.3f}; "
              f"worst error {100 * (worst_ratio - 1):+.1f}% at {worst_name}")
        if abs(worst_ratio - 1.0) > DELAY_TOLERANCE:
            misses.append(f"{source} arrival at {worst_name} is {100 * (worst_ratio - 1):+.1f}% off the "
                          f"extracted one (at most {100 * DELAY_TOLERANCE:.0f}%)")

    # CAPACITANCE BAR
    # The ratio is estimated over extracted capacitance, the set_layer_rc figure times the net's
    # routed length on each layer against OpenRCX.
    for layer in LAYERS:
        if not ratios[layer]:
            continue
        median = statistics.median(1.0 / ratio for ratio in ratios[layer])
        if abs(median - 1.0) > CAPACITANCE_TOLERANCE:
            misses.append(f"{layer}: median estimated/extracted capacitance {median:.3f} "
                          f"(within {100 * CAPACITANCE_TOLERANCE:.0f}%)")

    if empty:
        misses.append(f"no qualifying net on {', '.join(empty)}")
    for miss in misses:
        print(f"FAIL {miss}")
    if misses:
        print("LAYER RC FAILED")
        sys.exit(1)
    print("LAYER RC PASS")


if __name__ == "__main__":
    main()
