#!/usr/bin/env python3
"""Design description of a changed copy for the functional ECO

Writes a copy of the copy's design.json whose files, bench and vectors are
named from the project's root, where sign-off runs, so that a sign-off
configuration can take the changed design whole.
"""

import argparse
import json
import os


def main():
    parser = argparse.ArgumentParser(description=__doc__.split("\n")[0])
    parser.add_argument("--source", required=True, help="the patched copy, from the project's root")
    parser.add_argument("--out", required=True)
    arguments = parser.parse_args()

    source = arguments.source.rstrip("/")
    with open(os.path.join(source, "design.json")) as handle:
        design = json.load(handle)

    # Name every file from the project's root
    def moved(path):
        return f"{source}/{path}"

    for key in ("files", "inc"):
        design[key] = [moved(path) for path in design.get(key, [])]
    bench = design["bench"]
    for key in ("files", "inc", "data"):
        bench[key] = [moved(path) for path in bench.get(key, [])]
    design["model"] = moved(design["model"])

    # The bench reads its vectors from the copy
    vectors = moved("tests/cases/vectors")
    bench["plusargs"] = [f"{plusargs} +vectors={vectors}" for plusargs in bench["plusargs"]]
    for path in design["files"] + bench["files"] + [design["model"]]:
        if not os.path.exists(path):
            raise SystemExit(f"eco_design: {path} is missing")
    with open(arguments.out, "w") as handle:
        json.dump(design, handle, indent=2)
        handle.write("\n")
    print(f"eco_design: wrote {arguments.out}, {len(design['files'])} design files")


if __name__ == "__main__":
    main()
