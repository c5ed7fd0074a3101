#!/usr/bin/env python3
"""Flow timing against sign-off timing, as an RST fragment."""

import argparse
import glob
import os
import sys

CORNERS = ("slow", "fast")
CHECKS = (("setup", "max"), ("hold", "min"))
COUNT = 20


class InputError(Exception):
    pass


def read_flow(folder, corner, check):
    path = os.path.join(folder, f"{corner}_{check}.txt")
    if not os.path.isfile(path):
        raise InputError(f"{path}: missing")
    with open(path) as handle:
        lines = [line.rstrip("\n") for line in handle if line.strip()]
    if not lines:
        raise InputError(f"{path}: empty")
    words = lines[0].split()
    if words[:3] != ["worst", check, "slack"] or len(words) != 5 or words[4] != "ns":
        raise InputError(f"{path}:1: expected 'worst {check} slack VALUE ns', got '{lines[0]}'")
    worst = to_float(words[3], path, 1)
    ends = []
    for number, line in enumerate(lines[1:], start=2):
        words = line.split()
        if len(words) != 2:
            raise InputError(f"{path}:{number}: expected 'SLACK PIN', got '{line}'")
        ends.append((words[1], to_float(words[0], path, number)))
    if not ends:
        raise InputError(f"{path}: no endpoints")
    return worst, ends


def to_float(text, path, number):
    try:
        return float(text)
    except ValueError:
        raise InputError(f"{path}:{number}: '{text}' is no number") from None


def signoff_folder(root, mode, corner):
    found = sorted(glob.glob(os.path.join(root, mode, f"{corner}_*")))
    if len(found) != 1:
        raise InputError(f"{root}/{mode}: expected one folder {corner}_*, found {len(found)}")
    return found[0]


def read_signoff(folder):
    # sta.tsv holds one 'slack' line per endpoint and check role:
    # slack, max|min, role, is_port, slack in ns, endpoint, startpoint
    path = os.path.join(folder, "sta.tsv")
    if not os.path.isfile(path):
        raise InputError(f"{path}: missing")
    slacks = {"max": {}, "min": {}}
    worst = {}
    with open(path) as handle:
        for number, line in enumerate(handle, start=1):
            fields = line.rstrip("\n").split("\t")
            if fields[0] == "slack":
                if len(fields) != 7 or fields[1] not in slacks:
                    raise InputError(f"{path}:{number}: unexpected slack line")
                value = to_float(fields[4], path, number)
                side = slacks[fields[1]]
                side[fields[5]] = min(value, side.get(fields[5], value))
            elif fields[0] == "worst":
                if len(fields) != 3 or fields[1] not in slacks:
                    raise InputError(f"{path}:{number}: unexpected worst line")
                worst[fields[1]] = to_float(fields[2], path, number)
    for side in slacks:
        if side not in worst or not slacks[side]:
            raise InputError(f"{path}: no {side} slacks")
    return worst, slacks


def table(header, rows):
    cells = [header] + rows
    widths = [max(len(row[column]) for row in cells) for column in range(len(header))]
    rule = "  ".join("=" * width for width in widths)
    lines = [rule, "  ".join(text.ljust(width) for text, width in zip(header, widths)).rstrip(), rule]
    for row in rows:
        lines.append("  ".join(text.ljust(width) for text, width in zip(row, widths)).rstrip())
    lines.append(rule)
    return lines


def literal(name):
    return f"``{name}``"


def corner_section(corner, flow_dir, signoff_root, mode):
    folder = signoff_folder(signoff_root, mode, corner)
    print(f"correlation: {corner}: flow {flow_dir}, sign-off {folder}")
    signoff_worst, signoff_slacks = read_signoff(folder)
    title = f"{corner.capitalize()} corner"
    lines = [title, "~" * len(title), ""]

    summary = []
    details = []
    for check, side in CHECKS:
        flow_worst, flow_ends = read_flow(flow_dir, corner, check)
        flow_by_pin = dict(flow_ends)
        flow_floor = max(slack for _, slack in flow_ends)
        worst = signoff_worst[side]
        summary.append([check, f"{flow_worst:.3f}", f"{worst:.3f}", f"{flow_worst - worst:+.3f}"])
        print(f"correlation: {corner} {check}: flow {flow_worst:.3f} ns, sign-off {worst:.3f} ns")

        rows = []
        for pin, slack in flow_ends[:COUNT]:
            if pin not in signoff_slacks[side]:
                raise InputError(f"{folder}/sta.tsv: no {check} slack of {pin}")
            other = signoff_slacks[side][pin]
            rows.append([literal(pin), f"{slack:.3f}", f"{other:.3f}", f"{slack - other:+.3f}"])
        details += [f"Worst {check} endpoints by the flow (ns):", ""]
        details += table(["endpoint", "flow", "sign-off", "difference"], rows) + [""]

        ranked = sorted(signoff_slacks[side].items(), key=lambda item: item[1])[:COUNT]
        rows = []
        for pin, other in ranked:
            if pin in flow_by_pin:
                slack = flow_by_pin[pin]
                rows.append([literal(pin), f"{slack:.3f}", f"{other:.3f}", f"{slack - other:+.3f}"])
            else:
                rows.append([literal(pin), f">= {flow_floor:.3f}", f"{other:.3f}", f">= {flow_floor - other:+.3f}"])
        details += [f"Worst {check} endpoints by sign-off (ns); where the flow's list lacks one, "
                    f"its flow slack is at least the last of that list:", ""]
        details += table(["endpoint", "flow", "sign-off", "difference"], rows) + [""]

    lines += [f"Worst slack (ns), mode {mode}:", ""]
    lines += table(["check", "flow", "sign-off", "difference"], summary) + [""]
    return lines + details


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--flow", required=True, help="output folder of flow/flow_timing.tcl")
    parser.add_argument("--signoff", required=True, help="sign-off's timing folder (MODE/CORNER/sta.tsv)")
    parser.add_argument("--mode", default="func")
    parser.add_argument("--output", required=True, help="RST fragment to write")
    arguments = parser.parse_args()

    lines = []
    try:
        for corner in CORNERS:
            lines += corner_section(corner, arguments.flow, arguments.signoff, arguments.mode)
    except InputError as error:
        print(f"correlation: FAIL: {error}", file=sys.stderr)
        return 1
    with open(arguments.output, "w") as handle:
        handle.write("\n".join(lines).rstrip() + "\n")
    print(f"correlation: wrote {arguments.output}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
