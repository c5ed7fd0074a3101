#!/usr/bin/env python3
"""Per-layer wire RC fitted to the extraction of a routed layout."""

import argparse
import os
import re
import sys

import numpy

SIGNAL_LAYERS = ["Metal1", "Metal2", "Metal3", "Metal4", "Metal5"]
CUT_LAYERS = ["Via1", "Via2", "Via3", "Via4"]
CORNER_SCALES = {"slow": 1.12, "fast": 0.88}
CLOCK_PORTS = {"clk", "pclk"}


class InputError(Exception):
    pass


def plain(name):
    return name.replace("\\", "")


def read_lef_vias(path):
    # Cut layer and cut count of each via of the technology LEF
    text = open(path).read()
    cuts = set(re.findall(r"^LAYER\s+(\S+)\s*\n\s*TYPE\s+CUT\s*;", text, re.MULTILINE))
    if not cuts:
        raise InputError(f"{path}: no cut layers")
    vias = {}
    for name, body in re.findall(r"^VIA\s+(\S+)[^\n]*\n(.*?)^\s*END\s+\S+", text, re.MULTILINE | re.DOTALL | re.IGNORECASE):
        layer = None
        count = 0
        for line in body.splitlines():
            words = line.split()
            if words[:1] == ["LAYER"]:
                layer = words[1].rstrip(";")
            elif words[:1] == ["RECT"] and layer in cuts:
                count += 1
                cut = layer
        if count:
            vias[name] = (cut, count)
    if not vias:
        raise InputError(f"{path}: no vias")
    return vias


def tokens(handle):
    for line in handle:
        yield from line.split()


def read_def(path, vias):
    """Routed length per layer (um) and via count per cut layer of each net."""
    layer_index = {layer: index for index, layer in enumerate(SIGNAL_LAYERS)}
    cut_index = {layer: index for index, layer in enumerate(CUT_LAYERS)}
    nets = {}
    clock_use = set()
    scale = None
    vias = dict(vias)
    with open(path) as handle:
        words = tokens(handle)
        for word in words:
            if word == "UNITS":
                next(words), next(words)
                scale = float(next(words))
            elif word == "VIAS":
                read_def_vias(words, vias)
            elif word == "NETS":
                if scale is None:
                    raise InputError(f"{path}: NETS before UNITS")
                read_def_nets(words, nets, clock_use, vias, layer_index, cut_index, scale, path)
                break
    if not nets:
        raise InputError(f"{path}: no routed nets")
    return nets, clock_use


def read_def_vias(words, vias):
    name = None
    for word in words:
        if word == "END":
            next(words)
            return
        if word == "-":
            name = next(words)
            layers, rows, columns = None, 1, 1
        elif word == "LAYERS":
            layers = [next(words), next(words), next(words)]
        elif word == "ROWCOL":
            rows, columns = int(next(words)), int(next(words))
        elif word == ";" and name and layers:
            vias[name] = (layers[1], rows * columns)
            name = None


def read_def_nets(words, nets, clock_use, vias, layer_index, cut_index, scale, path):
    name = None
    for word in words:
        if word == "END":
            return
        if word == "-":
            name = plain(next(words))
            lengths = numpy.zeros(len(SIGNAL_LAYERS))
            cuts = numpy.zeros(len(CUT_LAYERS))
            layer = None
            last = None
            nets[name] = (lengths, cuts)
            continue
        if name is None:
            continue
        if word == ";":
            name = None
        elif word == "USE":
            if next(words) == "CLOCK":
                clock_use.add(name)
        elif word in ("ROUTED", "FIXED", "COVER", "NEW"):
            layer = next(words)
            last = None
        elif word == "(" and layer is not None:
            x, y = next(words), next(words)
            closing = next(words)
            if closing != ")":
                closing = next(words)
            if closing != ")":
                raise InputError(f"{path}: net {name}: unexpected point")
            point = (float(x) if x != "*" else last[0], float(y) if y != "*" else last[1])
            if last is not None and layer in layer_index:
                lengths[layer_index[layer]] += (abs(point[0] - last[0]) + abs(point[1] - last[1])) / scale
            last = point
        elif word == "RECT":
            for _ in range(6):
                next(words)
            layer = None
        elif word in vias:
            cut, count = vias[word]
            if cut in cut_index:
                # Parallel cuts of one via count as one cut's worth of resistance
                cuts[cut_index[cut]] += 1.0 / count
        elif word in ("MASK", "STYLE", "TAPERRULE"):
            next(words)
        elif word.startswith("Via") or word.startswith("via"):
            raise InputError(f"{path}: net {name}: unknown via {word}")


def read_spef(path):
    """Total capacitance (pF) and summed resistance (ohm) of each net."""
    names = {}
    nets = {}
    c_scale = r_scale = None
    section = None
    with open(path) as handle:
        for line in handle:
            if line.startswith("*C_UNIT"):
                value, unit = line.split()[1:3]
                c_scale = float(value) * {"PF": 1.0, "FF": 1e-3}[unit.upper()]
            elif line.startswith("*R_UNIT"):
                value, unit = line.split()[1:3]
                r_scale = float(value) * {"OHM": 1.0, "KOHM": 1e3}[unit.upper()]
            elif line.startswith("*NAME_MAP"):
                section = "map"
            elif line.startswith("*D_NET"):
                words = line.split()
                net = plain(names.get(words[1], words[1]))
                total = float(words[2]) * c_scale
                resistance = 0.0
                section = "net"
            elif line.startswith("*RES"):
                section = "res"
            elif line.startswith("*END"):
                nets[net] = (total, resistance * r_scale)
                section = None
            elif line.startswith("*"):
                if section == "map":
                    words = line.split()
                    if len(words) == 2:
                        names[words[0]] = words[1]
                    else:
                        section = None
                elif section == "res":
                    raise InputError(f"{path}: unexpected line in *RES: {line.strip()}")
            elif section == "res" and line.strip():
                resistance += float(line.split()[3])
    if c_scale is None or r_scale is None or not nets:
        raise InputError(f"{path}: no units or no nets")
    return nets


def nnls(matrix, target, sweeps=100):
    """Lawson and Hanson's non-negative least squares."""
    columns = matrix.shape[1]
    passive = numpy.zeros(columns, dtype=bool)
    solution = numpy.zeros(columns)
    for _ in range(sweeps):
        gradient = matrix.T @ (target - matrix @ solution)
        free = ~passive & (gradient > 1e-12 * numpy.abs(gradient).max())
        if not free.any():
            break
        passive[numpy.argmax(numpy.where(free, gradient, -numpy.inf))] = True
        while True:
            trial = numpy.zeros(columns)
            trial[passive] = numpy.linalg.lstsq(matrix[:, passive], target, rcond=None)[0]
            if (trial[passive] > 0).all():
                solution = trial
                break
            blocked = passive & (trial <= 0)
            step = numpy.min(solution[blocked] / (solution[blocked] - trial[blocked]))
            solution = solution + step * (trial - solution)
            passive &= solution > 1e-15
            solution[~passive] = 0.0
    return solution


def fit(matrix, target, weights):
    values = nnls(matrix * weights[:, None], target * weights)
    predicted = matrix @ values
    residual = target - predicted
    total = ((target - target.mean()) ** 2).sum()
    return values, {
        "r2": 1.0 - (residual ** 2).sum() / total,
        "explained": predicted.sum() / target.sum(),
        "relative": numpy.percentile(residual / target, [5, 50, 95]),
        "spread": residual.std(),
    }


def platform_values(path):
    values = {}
    for line in open(path):
        words = line.split()
        if words[:1] == ["set_layer_rc"] or words[:1] == ["set_wire_rc"]:
            options = {}
            for at, word in enumerate(words[1:-1], start=1):
                if word in ("-layer", "-via", "-resistance", "-capacitance"):
                    options[word] = words[at + 1]
            key = options.get("-layer") or options.get("-via") or ("clock" if "-clock" in words else "signal")
            values[key] = (float(options.get("-resistance", "nan")), float(options.get("-capacitance", "nan")))
    return values


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--def", dest="def_file", required=True, help="routed DEF")
    parser.add_argument("--spef", required=True, help="nominal SPEF of the same layout (no pin capacitance)")
    parser.add_argument("--lef", required=True, help="technology LEF")
    parser.add_argument("--platform", required=True, help="the platform's layer RC script, for comparison")
    parser.add_argument("--output", required=True, help="layer RC script to write")
    parser.add_argument("--report", required=True, help="fit report to write")
    arguments = parser.parse_args()

    try:
        print(f"fit_rc: reading {arguments.lef}")
        vias = read_lef_vias(arguments.lef)
        print(f"fit_rc: reading {arguments.def_file}")
        routed, clock_use = read_def(arguments.def_file, vias)
        print(f"fit_rc: reading {arguments.spef}")
        extracted = read_spef(arguments.spef)
    except (InputError, OSError, ValueError, KeyError) as error:
        print(f"fit_rc: FAIL: {error}", file=sys.stderr)
        return 1

    # Pair the nets of both files
    names = sorted(name for name in routed if name in extracted and routed[name][0].sum() > 0)
    missing = sum(1 for name in routed if name not in extracted)
    if len(names) < 1000:
        print(f"fit_rc: FAIL: only {len(names)} routed nets are in the SPEF", file=sys.stderr)
        return 1
    lengths = numpy.array([routed[name][0] for name in names])
    cuts = numpy.array([routed[name][1] for name in names])
    capacitance = numpy.array([extracted[name][0] for name in names])
    resistance = numpy.array([extracted[name][1] for name in names])
    usable = (capacitance > 0) & (resistance > 0)
    lengths, cuts, capacitance, resistance = lengths[usable], cuts[usable], capacitance[usable], resistance[usable]
    names = [name for name, keep in zip(names, usable) if keep]
    print(f"fit_rc: {len(names)} nets paired, {missing} routed nets not in the SPEF")

    # Weight each net by one over the root of its length
    # A net's error grows with its length, so plain least squares on totals
    # would be decided by the few longest nets.
    weights = 1.0 / numpy.sqrt(lengths.sum(axis=1))
    c_values, c_quality = fit(lengths, capacitance, weights)
    r_matrix = numpy.hstack([lengths, cuts])
    r_values, r_quality = fit(r_matrix, resistance, weights)

    # Layer-independent values of the clock and the signal wires
    # Capacitance is the total over the total routed length, so the load
    # summed over all nets is kept. Resistance, vias included, is the slope
    # of net resistance against net length through the origin: it is set by
    # the long nets, where wire resistance adds delay, and not by the many
    # short nets, whose dense vias would give twice as much per um.
    clock = numpy.array([name in clock_use or name.startswith("clknet_") or name in CLOCK_PORTS for name in names])
    wire = {}
    for kind, chosen in (("signal", ~clock), ("clock", clock)):
        net_length = lengths[chosen].sum(axis=1)
        wire[kind] = (
            (resistance[chosen] @ net_length) / (net_length @ net_length) * 1e-3,
            capacitance[chosen].sum() / net_length.sum(),
        )
    layer_r = r_values[:5] * 1e-3
    via_r = r_values[5:] * 1e-3

    platform = platform_values(arguments.platform)
    write_script(arguments, layer_r, c_values, via_r, wire, lengths.sum(axis=0))
    write_report(arguments, names, lengths, cuts, clock, clock_use, layer_r, c_values, via_r, wire,
                 c_quality, r_quality, platform)
    print(f"fit_rc: wrote {arguments.output} and {arguments.report}")
    return 0


def write_script(arguments, layer_r, layer_c, via_r, wire, layer_length):
    lines = [
        "# Wire resistance and capacitance per corner",
        "#",
        "# Generated by scripts/fit_rc.py; do not edit. Fitted to the routed base",
        f"# ({os.path.basename(arguments.def_file)}) against its extraction with the kit's rules",
        f"# ({os.path.basename(arguments.spef)}); the slow corner takes 1.12 times the",
        "# capacitance and the fast corner 0.88 times, resistance is the same.",
        "# Regenerate with make fit-rc. Units: kohm and pF, per um on layers.",
    ]
    for corner, scale in CORNER_SCALES.items():
        lines += ["", f"# {corner.capitalize()} corner"]
        for layer, resistance, capacitance, length in zip(SIGNAL_LAYERS, layer_r, layer_c, layer_length):
            if length == 0:
                lines.append(f"# {layer} carries no routed wire in the fitted layout and is left unset")
                continue
            lines.append(f"set_layer_rc -corner {corner} -layer {layer} "
                         f"-resistance {resistance:.5e} -capacitance {capacitance * scale:.5e}")
        for layer, resistance in zip(CUT_LAYERS, via_r):
            lines.append(f"set_layer_rc -corner {corner} -via {layer} -resistance {resistance:.5e}")
        for kind in ("signal", "clock"):
            resistance, capacitance = wire[kind]
            lines.append(f"set_wire_rc -corner {corner} -{kind} "
                         f"-resistance {resistance:.5e} -capacitance {capacitance * scale:.5e}")
    with open(arguments.output, "w") as handle:
        handle.write("\n".join(lines) + "\n")


def write_report(arguments, names, lengths, cuts, clock, clock_use, layer_r, layer_c, via_r, wire,
                 c_quality, r_quality, platform):
    def quality(label, values):
        low, middle, high = values["relative"]
        return (f"{label}: R^2 {values['r2']:.4f}, fit explains {values['explained'] * 100:.1f}% of the total, "
                f"residual standard deviation {values['spread']:.4g}, "
                f"relative residual 5/50/95%: {low * 100:+.1f}% / {middle * 100:+.1f}% / {high * 100:+.1f}%")

    lines = [
        "Wire RC fit",
        f"DEF   {arguments.def_file}",
        f"SPEF  {arguments.spef}",
        f"nets  {len(names)} ({int(clock.sum())} clock: DEF USE CLOCK {len(clock_use)}, "
        f"clknet_* or clock port), routed length {lengths.sum() / 1e3:.1f} mm",
        "",
        "Nominal values (the slow corner is 1.12 x C, the fast 0.88 x C)",
        f"{'layer':8} {'length mm':>10} {'share':>6} {'R kohm/um':>11} {'platform':>11} "
        f"{'C pF/um':>11} {'platform':>11}",
    ]
    total = lengths.sum()
    for index, layer in enumerate(SIGNAL_LAYERS):
        reference = platform.get(layer, (float("nan"), float("nan")))
        lines.append(f"{layer:8} {lengths[:, index].sum() / 1e3:10.1f} {lengths[:, index].sum() / total:6.1%} "
                     f"{layer_r[index]:11.4e} {reference[0]:11.4e} {layer_c[index]:11.4e} {reference[1]:11.4e}")
    lines += ["", f"{'via':8} {'count':>10} {'R kohm':>11} {'platform':>11}"]
    for index, layer in enumerate(CUT_LAYERS):
        reference = platform.get(layer, (float("nan"), float("nan")))
        lines.append(f"{layer:8} {cuts[:, index].sum():10.0f} {via_r[index]:11.4e} {reference[0]:11.4e}")
    lines += ["", f"{'wire':8} {'R kohm/um':>11} {'platform':>11} {'C pF/um':>11} {'platform':>11}"]
    for kind in ("signal", "clock"):
        reference = platform.get(kind, (float("nan"), float("nan")))
        lines.append(f"{kind:8} {wire[kind][0]:11.4e} {reference[0]:11.4e} {wire[kind][1]:11.4e} {reference[1]:11.4e}")
    lines += ["", quality("capacitance", c_quality), quality("resistance", r_quality)]
    with open(arguments.report, "w") as handle:
        handle.write("\n".join(lines) + "\n")


if __name__ == "__main__":
    sys.exit(main())
