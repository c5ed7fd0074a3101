#!/usr/bin/env python3
# Closing-pass queue case

import argparse
import os
import sys

import numpy as np

HERE = os.path.dirname(os.path.abspath(__file__))
sys.path.insert(0, os.path.join(HERE, "..", "cases"))

import make_cases as cases  # noqa: E402

model = cases.model
LINE = cases.LINE


def overlap_case(short_frames, ready_line, longest):
    """Frame 0 stalls its passes, short frames wait for their swaps, and the last frame's line 30 drains them."""
    rng = np.random.default_rng(700 + short_frames + 10 * longest)
    name = "overlap_%s%d" % ("longest" if longest else "wafer", short_frames)
    stream = cases.Stream(name, "passes queued to line 30 behind %d short frames" % short_frames)

    # Hold rec_tready low from the first beat
    stream.action(0, model.READY_LOW)

    # Frame 0: two tile rows and five lines, cut by the next start
    # The longest queue comes when label 0 closes in the pass after line 63, so that the pass stalls at its
    # first label: blank and logic tiles alternate in tile row 0, and tile row 1 is logic throughout.
    if longest:
        class_map = np.full((3, cases.COLUMNS), cases.LOGIC)
        class_map[0, ::2] = cases.BLANK
        stream.frame(cases.paint(class_map, rng)[:69])
    else:
        stream.frame(cases.wafer(69, rng))

    # Frames of 300 beats, each cut by the next start
    for _ in range(short_frames):
        start = stream.frame(cases.wafer(1, rng))
        stream.chunks[-1] = stream.chunks[-1][:300]
        stream.length = start + 300

    # Frame whose line 30 drains the queue, with rec_tready back at the given line
    last = stream.frame(cases.wafer(96, rng))
    stream.action(last + ready_line * LINE, model.READY_NORMAL)

    # A short frame ends the last one, so that its end pass runs
    start = stream.frame(cases.wafer(1, rng))
    stream.chunks[-1] = stream.chunks[-1][:300]
    stream.length = start + 300
    return stream


def main():
    parser = argparse.ArgumentParser(description="Write the closing-pass queue cases through the reference model")
    parser.add_argument("--out", required=True)
    parser.add_argument("--ready-line", type=int, default=33)
    arguments = parser.parse_args()
    os.makedirs(arguments.out, exist_ok=True)

    # Up to four short frames wait behind the stall, and from the fifth on each start passes over the oldest
    for longest in (False, True):
        for short_frames in (0, 1, 2, 3, 4):
            cases.write_case(overlap_case(short_frames, arguments.ready_line, longest), arguments.out)
    cases.write_case(overlap_case(7, arguments.ready_line, True), arguments.out)


if __name__ == "__main__":
    main()
