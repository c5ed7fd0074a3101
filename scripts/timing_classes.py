#!/usr/bin/env python3
"""Endpoints by timing class of a sign-off timing run (doc/plan.rst, Speed grade).

Runs scripts/timing_classes.tcl in OpenROAD on the layout, Liberty and
parasitics that a sign-off run left in its output folder, for one corner, with
the project's functional constraints, and prints the class table. A missing
file or a session without its closing line fails.

Usage: scripts/timing_classes.py SIGNOFF_OUT WORK [--corner slow_1p08V_125C]
       [--margin 0.5] [--hold-margin 0.1] [--sdc constraints/func.sdc]
"""
import argparse
import glob
import os
import subprocess
import sys

ROOT = os.path.dirname(os.path.dirname(os.path.abspath(__file__)))
KIT_LIB = "/opt/orfs/flow/platforms/ihp-sg13g2/lib"
SRAM_LIB = os.path.join(os.environ.get("PDK_ROOT", "/opt/pdk"), "ihp-sg13g2/libs.ref/sg13g2_sram/lib")
MACROS = ["RM_IHPSG13_1P_256x64_c2_bm_bist", "RM_IHPSG13_1P_256x16_c2_bm_bist"]


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("signoff_out")
    parser.add_argument("work")
    parser.add_argument("--corner", default="slow_1p08V_125C")
    parser.add_argument("--margin", default="0.5")
    parser.add_argument("--hold-margin", default="0.1")
    parser.add_argument("--sdc", default=os.path.join(ROOT, "constraints/func.sdc"))
    args = parser.parse_args()
    flow_home = os.environ.get("FLOW_HOME", "/opt/orfs/flow")
    libs = [os.path.join(flow_home, "platforms/ihp-sg13g2/lib", f"sg13g2_stdcell_{args.corner}.lib")]
    # The macros' views name their own temperature (fast: -55 C against the cells' -40 C)
    macro_corner = "_".join(args.corner.split("_")[:2]) + "_*"
    for macro in MACROS:
        # sign-off's run-time copy of a macro's view where it made one, else the kit's
        copies = glob.glob(os.path.join(args.signoff_out, "liberty", "**", f"{macro}_{macro_corner}.lib"), recursive=True)
        kit = glob.glob(os.path.join(SRAM_LIB, f"{macro}_{macro_corner}.lib"))
        if len(copies + kit) == 0:
            sys.exit(f"timing_classes: no {args.corner} view of {macro}")
        libs.append((copies or kit)[0])
    odb = os.path.join(args.signoff_out, "layout", "final.odb")
    spef = os.path.join(args.signoff_out, "parasitics", f"{args.corner}.spef")
    for path in libs + [odb, spef, args.sdc]:
        if not os.path.isfile(path):
            sys.exit(f"timing_classes: {path} is missing")
    os.makedirs(args.work, exist_ok=True)
    table = os.path.join(args.work, f"classes_{args.corner}.tsv")
    paths = os.path.join(args.work, f"class_paths_{args.corner}.rpt")
    env = dict(os.environ, CLASS_ODB=odb, CLASS_SPEF=spef, CLASS_LIBS=" ".join(libs),
               CLASS_SDC=os.path.abspath(args.sdc), CLASS_OUT=table, CLASS_PATHS=paths,
               CLASS_MARGIN_NS=args.margin, CLASS_HOLD_MARGIN_NS=args.hold_margin)
    log = os.path.join(args.work, f"classes_{args.corner}.log")
    with open(log, "w") as handle:
        result = subprocess.run(["openroad", "-no_splash", "-no_init", "-threads", "4", "-exit",
                                 os.path.join(ROOT, "scripts/timing_classes.tcl")],
                                stdout=handle, stderr=subprocess.STDOUT, env=env, cwd=ROOT)
    text = open(log).read()
    if result.returncode != 0 or "timing_classes: wrote" not in text:
        sys.exit(f"timing_classes: the session failed; see {log}")
    print(open(table).read(), end="")
    print(f"paths: {paths}")


if __name__ == "__main__":
    main()
