#!/usr/bin/env python3
# Port timing comparisons of the hand-off views

import argparse
import csv
import re
import sys

# Port groups of the model check: label, port pattern, checks
MODEL_GROUPS = [
    ("rec_tdata[*], rec_tvalid", r"^rec_t(data\[\d+\]|valid)$", ["max", "min"]),
    ("pix_*", r"^pix_", ["setup", "hold"]),
    ("rec_tready", r"^rec_tready$", ["setup", "hold"]),
    ("apb_* inputs", r"^apb_(paddr\[\d+\]|pwdata\[\d+\]|psel|penable|pwrite)$", ["setup", "hold"]),
    ("apb_prdata, apb_pready, apb_pslverr", r"^apb_(prdata\[\d+\]|pready|pslverr)$", ["max", "min"]),
]
CHECK_NAMES = {
    "setup": "setup, latest arrival",
    "hold": "hold, earliest arrival",
    "max": "clock to output, max",
    "min": "clock to output, min",
}


class Failure(Exception):
    pass


def read_table(path):
    """Rows of a port timing table, keyed by port and check"""
    try:
        with open(path) as source:
            rows = list(csv.DictReader(source, delimiter="\t"))
    except OSError as error:
        raise Failure(f"cannot read {path}: {error.strerror}")
    if not rows:
        raise Failure(f"{path} holds no port timing")
    table = {}
    for row in rows:
        try:
            table[(row["port"], row["check"])] = (row["clock"], float(row["time_ns"]), float(row["slack_ns"]))
        except (KeyError, TypeError, ValueError):
            raise Failure(f"{path}: unreadable row {row}")
    return table


def compare_sdc(arguments):
    """Port slack under the written SDC against the slack under sign-off's reading"""
    lines = []
    failed = 0
    for mode, corner, reference_path, view_path in arguments.pair:
        reference = read_table(reference_path)
        view = read_table(view_path)
        missing = sorted(set(reference) ^ set(view))
        worst = 0.0
        worst_key = None
        for key in reference:
            if key not in view:
                continue
            difference = abs(view[key][2] - reference[key][2]) * 1000
            if difference > worst:
                worst, worst_key = difference, key
        verdict = "PASS"
        if missing or worst > arguments.tolerance_ps:
            verdict = "FAIL"
            failed += 1
        where = f" at {worst_key[0]} {worst_key[1]}" if worst_key else ""
        line = f"{mode:6} {corner:5} {len(reference):4} port checks, largest slack difference {worst:6.2f} ps{where}  {verdict}"
        if missing:
            line += f" ({len(missing)} checks in one table only, first {missing[0][0]} {missing[0][1]})"
        lines.append(line)
        print(f"sdc_check: {line}", flush=True)
    header = [
        "Written SDC against sign-off's reading of the constraints",
        f"Slack at every port check, tolerance {arguments.tolerance_ps:g} ps (the SDC's delays are rounded to 1 ps).",
        "",
    ]
    write_text(arguments.out, header + lines)
    return failed


def group_rows(table, pattern, check):
    return {key[0]: value for key, value in table.items() if key[1] == check and re.match(pattern, key[0])}


def worst_time(rows, check):
    times = [value[1] for value in rows.values()]
    return min(times) if check in ("setup", "min") else max(times)


def compare_model(arguments):
    """Model in a wrapper against the flat layout, port group by port group"""
    lines = []
    failed = 0
    for corner, flat_path, model_path, flat_derated_path, model_derated_path in arguments.corner:
        tables = [read_table(path) for path in (flat_path, model_path, flat_derated_path, model_derated_path)]
        lines.append(f"{corner} corner")
        lines.append("")
        lines.append(f"{'ports':38} {'check':24} {'flat ns':>8} {'model ns':>9} {'diff ps':>8}  {'':4}  {'5% OCV diff ps':>14}")
        for label, pattern, checks in MODEL_GROUPS:
            for check in checks:
                flat, model, flat_derated, model_derated = [group_rows(table, pattern, check) for table in tables]
                if not flat or set(flat) != set(model) or set(flat_derated) != set(model_derated):
                    raise Failure(f"{corner} {label} {check}: ports differ between flat and model "
                                  f"({len(flat)} flat, {len(model)} model)")
                differences = [(model[port][1] - flat[port][1]) * 1000 for port in flat]
                largest = round(max(differences, key=abs), 1) + 0.0
                derated = [(model_derated[port][1] - flat_derated[port][1]) * 1000 for port in flat_derated]
                derated_largest = round(max(derated, key=abs), 1) + 0.0
                verdict = "ok"
                if abs(largest) > arguments.tolerance_ps:
                    verdict = "FAIL"
                    failed += 1
                lines.append(f"{label:38} {CHECK_NAMES[check]:24} {worst_time(flat, check):8.3f} "
                             f"{worst_time(model, check):9.3f} {largest:+8.1f}  {verdict:4}  {derated_largest:+14.1f}")
        lines.append("")
    verdict = "PASS" if not failed else f"FAIL ({failed} rows beyond {arguments.tolerance_ps:g} ps)"
    header = [
        "Timing model against the flat routed layout",
        "",
        "Each row takes the ports of a group under the view SDC of the corner, without the",
        "port drivers. An input's time is its latest (setup) or earliest (hold) allowed",
        "arrival, an output's its latest or earliest arrival, in ns from the clock edge at",
        "the block's clock port; the column gives the worst port of the group. diff is the",
        "largest model minus flat difference at one port, with no derates on either side,",
        f"and is held to {arguments.tolerance_ps:g} ps. The last column repeats it with the 5% derates",
        "applied to both, as a top applies them to the model: the model's setup and hold",
        "arcs carry none of the block's own derate, so that difference is the part of the",
        "block's on-chip variation that a top must add at these ports.",
        "",
    ]
    write_text(arguments.out, header + lines + [f"model_check: {verdict}"])
    for line in lines:
        print(f"model_check: {line}" if line else "model_check:", flush=True)
    print(f"model_check: {verdict}", flush=True)
    return failed


def write_text(path, lines):
    with open(path, "w") as target:
        target.write("\n".join(lines) + "\n")


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    commands = parser.add_subparsers(dest="command", required=True)
    sdc = commands.add_parser("sdc", help="written SDC against sign-off's reading")
    sdc.add_argument("--pair", nargs=4, action="append", required=True,
                     metavar=("MODE", "CORNER", "REFERENCE", "VIEW"))
    sdc.add_argument("--tolerance-ps", type=float, default=1.0)
    sdc.add_argument("--out", required=True)
    model = commands.add_parser("model", help="timing model against the flat layout")
    model.add_argument("--corner", nargs=5, action="append", required=True,
                       metavar=("CORNER", "FLAT", "MODEL", "FLAT_DERATED", "MODEL_DERATED"))
    model.add_argument("--tolerance-ps", type=float, default=20.0)
    model.add_argument("--out", required=True)
    arguments = parser.parse_args()
    try:
        failed = compare_sdc(arguments) if arguments.command == "sdc" else compare_model(arguments)
    except Failure as error:
        print(f"{arguments.command}_check: FAIL {error}", flush=True)
        return 1
    return 1 if failed else 0


if __name__ == "__main__":
    sys.exit(main())
