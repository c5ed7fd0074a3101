#!/usr/bin/env python3
"""Ratio of the flow's extracted capacitance to sign-off's, net by net.

Reads the flow's SPEF of a routed layout (build/NAME/flow_timing/6_final_CORNER.spef)
and sign-off's SPEF of the same layout and corner (build/signoff/NAME/parasitics/),
each with its own *C_UNIT, and prints the ratio of the totals over the nets that
both hold, the median ratio of short (under 5 fF) and long (over 20 fF) nets, and
the capacitance scale that would make the flow's total equal sign-off's:
EXTRACT_CAP_SCALES (flow/config.mk) takes the corner's present scale over the
total ratio. Fails on a SPEF without nets or with no net in common.

    extract_scale.py --flow FLOW.spef --signoff SIGNOFF.spef --scale PRESENT
"""

import argparse
import statistics
import sys


def read(path):
    unit, caps, names = None, {}, {}
    with open(path) as handle:
        for line in handle:
            if line.startswith("*C_UNIT"):
                value, name = line.split()[1:3]
                unit = float(value) * {"PF": 1.0, "FF": 1e-3}[name.upper()]
            elif line.startswith("*D_NET"):
                _, net, cap = line.split()[:3]
                caps[net] = float(cap)
            elif line.startswith("*") and line[1:2].isdigit() and len(line.split()) == 2:
                key, value = line.split()
                names[key] = value
    if unit is None or not caps:
        sys.exit(f"extract_scale: {path} has no *C_UNIT or no *D_NET")
    return {names.get(net, net): cap * unit for net, cap in caps.items()}


def main():
    parser = argparse.ArgumentParser(description=__doc__, formatter_class=argparse.RawDescriptionHelpFormatter)
    parser.add_argument("--flow", required=True)
    parser.add_argument("--signoff", required=True)
    parser.add_argument("--scale", type=float, required=True, help="the corner's present EXTRACT_CAP_SCALES")
    args = parser.parse_args()
    flow, signoff = read(args.flow), read(args.signoff)
    common = [net for net in flow if net in signoff and signoff[net] > 0]
    if not common:
        sys.exit("extract_scale: no net in common")
    total = sum(flow[net] for net in common) / sum(signoff[net] for net in common)
    short = [flow[net] / signoff[net] for net in common if signoff[net] < 0.005]
    long = [flow[net] / signoff[net] for net in common if signoff[net] > 0.02]
    print(f"extract_scale: {len(common)} nets in common of {len(flow)} and {len(signoff)}")
    print(f"extract_scale: total ratio {total:.4f}; median ratio of {len(short)} nets under 5 fF "
          f"{statistics.median(short):.4f}, of {len(long)} nets over 20 fF {statistics.median(long):.4f}")
    print(f"extract_scale: scale {args.scale} / {total:.4f} = {args.scale / total:.4f}")


if __name__ == "__main__":
    main()
