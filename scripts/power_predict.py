#!/usr/bin/env python3
"""Workload power of a layout predicted from the base's sign-off breakdown"""

import argparse
import json
import os
import sys


def fail(text):
    sys.exit(f"power_predict: error: {text}")


def classes(path):
    if not os.path.isfile(path):
        fail(f"missing breakdown {path}")
    table = json.load(open(path)).get("classes")
    if not table:
        fail(f"no cell classes in {path}")
    return {name: entry["mw"] for name, entry in table.items()}


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--signoff", required=True, help="the base's sign-off breakdown (power_breakdown.py --json)")
    parser.add_argument("--base", required=True, help="the flow's estimate of the base at the same stage")
    parser.add_argument("--layout", required=True, help="the flow's estimate of the layout to predict")
    parser.add_argument("--goal", type=float, help="bound in mW; a prediction above it exits with 1")
    args = parser.parse_args()
    signoff, base, layout = classes(args.signoff), classes(args.base), classes(args.layout)

    # Scale each class of sign-off by the estimate's change; a class the base
    # estimate lacks (hold buffers, decoupling) takes the estimate's difference
    print(f"{'class':32s} {'sign-off':>9s} {'base est':>9s} {'layout est':>10s} {'predicted':>10s}")
    total = 0.0
    for name in sorted(set(signoff) | set(base) | set(layout), key=lambda key: -signoff.get(key, 0.0)):
        known, old, new = signoff.get(name, 0.0), base.get(name, 0.0), layout.get(name, 0.0)
        predicted = known * new / old if old > 1e-6 else known + new - old
        total += predicted
        print(f"{name:32s} {known:9.3f} {old:9.3f} {new:10.3f} {predicted:10.3f}")
    print(f"{'total':32s} {sum(signoff.values()):9.3f} {sum(base.values()):9.3f} {sum(layout.values()):10.3f} "
          f"{total:10.3f}")
    if args.goal is not None:
        verdict = "within" if total <= args.goal else "over"
        print(f"power_predict: {total:.2f} mW predicted, {verdict} the bound of {args.goal:.2f} mW")
        sys.exit(0 if total <= args.goal else 1)


if __name__ == "__main__":
    main()
