#!/usr/bin/env python3
# Slow-corner resistance of the estimates, calibrated on the worst setup paths

import argparse
import re
import sys
from pathlib import Path

sys.path.insert(0, str(Path(__file__).resolve().parent.parent / "checks"))
from correlation_session import Verdicts, existing, timing, use_layer_rc

# The fit over all nets matches their totals, but the worst paths of this block
# cross the macro arm in long met2 runs beside other bits, which extraction
# writes with their coupling at the far node, and their decode nets reach each
# pin through more cuts than the estimates count. Both show as resistance. So
# the slow corner's met1 and met2 resistance (global-route estimate) and signal
# wire resistance (placement estimate) are scaled until each estimate's wire
# delay over the worst paths equals the extracted one. Clock nets are routed on
# met3 and met4 and keep their figures, and so does the fast corner, where more
# resistance would hide hold misses.
parser = argparse.ArgumentParser()
parser.add_argument("--routed", required=True, type=Path)
parser.add_argument("--spef", required=True, type=Path, help="slow-corner SPEF of the routed database")
parser.add_argument("--layer-rc", required=True, type=Path, help="layer RC fitted over all nets")
parser.add_argument("--output", required=True, type=Path)
parser.add_argument("--work", required=True, type=Path)
parser.add_argument("--paths", default=500, type=int)
parser.add_argument("--source", help="the run of the routed database, for the generated file's header")
parser.add_argument("--wire-factor", type=float, help="signal wire factor to hold instead of fitting it")
parser.add_argument("--base-source", help="the run that the layer RC fitted over all nets comes from, for the header")
arguments = parser.parse_args()
work = arguments.work.resolve()
work.mkdir(parents=True, exist_ok=True)
verdicts = Verdicts(items=1 if arguments.wire_factor else 2)
routed = existing(verdicts, arguments.routed, "routed database")
spef = existing(verdicts, arguments.spef, "SPEF")
fitted = existing(verdicts, arguments.layer_rc, "layer RC").read_text()

layer_line = re.compile(r"^(    slow (met1|met2) )([0-9.e+-]+)( [0-9.e+-]+)$", re.M)
wire_line = re.compile(r"^(    slow signal )([0-9.e+-]+)( [0-9.e+-]+)$", re.M)
if len(layer_line.findall(fitted)) != 2 or len(wire_line.findall(fitted)) != 1:
    verdicts.give_up(f"{arguments.layer_rc} lacks the slow met1, met2 or signal wire line")


def scaled(route_factor, wire_factor):
    text = layer_line.sub(lambda m: f"{m[1]}{float(m[3]) * route_factor:.4e}{m[4]}", fitted)
    return wire_line.sub(lambda m: f"{m[1]}{float(m[2]) * wire_factor:.4e}{m[3]}", text)


def wire_delays(route_factor, wire_factor, name):
    trial = work / f"{name}.tcl"
    trial.write_text(scaled(route_factor, wire_factor))
    use_layer_rc(trial)
    rows = timing(verdicts, "paths", routed, spef, work, name, paths=arguments.paths)
    paths = [list(map(float, row[3:6])) for row in rows if len(row) == 6]
    if len(paths) != arguments.paths:
        verdicts.give_up(f"{len(paths)} paths of {arguments.paths} timed, see {work / (name + '.log')}")
    return [sum(path[column] for path in paths) / len(paths) for column in range(3)]


# Two trials give each estimate's wire delay as a line in its factor, and
# one more step along the secant follows where the line bends
extracted, route_base, wire_base = wire_delays(1.0, 1.0, "fitted")
points = [[(1.0, route_base)], [(1.0, wire_base)]]
factors = [1.5, arguments.wire_factor or 1.5]
fitted_tracks = [0] if arguments.wire_factor else [0, 1]
for step in range(3):
    _, route_delay, wire_delay = wire_delays(*factors, f"trial_{step + 1}")
    for index, delay in enumerate((route_delay, wire_delay)):
        points[index].append((factors[index], delay))
    if all(abs(points[index][-1][1] / extracted - 1.0) <= 0.01 for index in fitted_tracks):
        break
    for index in fitted_tracks:
        track = points[index]
        (low_factor, low_delay), (high_factor, high_delay) = track[-2], track[-1]
        if high_delay == low_delay:
            verdicts.give_up(f"wire delay did not move with resistance ({low_delay:.4f} ns)")
        factors[index] = low_factor + (high_factor - low_factor) * (extracted - low_delay) / (high_delay - low_delay)
        if not 0.5 <= factors[index] <= 3.0:
            verdicts.give_up(f"factor {factors[index]:.3f} lies outside 0.5 to 3")
route_factor, wire_factor = (track[-1][0] for track in points)
route_final, wire_final = (track[-1][1] for track in points)

how = "held at" if arguments.wire_factor else "by"
header = (f"# Slow-corner met1 and met2 resistance scaled by {route_factor:.3f} and signal wire resistance\n"
          f"# {how} {wire_factor:.3f}, by flow/fit_worst_paths.py on the {arguments.paths} worst setup paths of\n"
          f"# {arguments.source or routed.name}\n")
text = scaled(route_factor, wire_factor)
first, rest = text.split("\n", 1)
if not first.startswith("# Generated by flow/fit_layer_rc.tcl"):
    verdicts.give_up(f"{arguments.layer_rc} does not start with the fit's title line")
first = first.replace("flow/fit_layer_rc.tcl", "flow/fit_layer_rc.tcl and flow/fit_worst_paths.py").replace("the generator", "the generators")
if arguments.base_source:
    first, found = re.subn(r" from .*?;", f" from {arguments.base_source};", first, count=1)
    if not found:
        verdicts.give_up(f"{arguments.layer_rc} names no source in its title line")

report = work / "worst_paths_fit.txt"
lines = [f"paths {arguments.paths} of {routed.name}, slow corner, wire delay in ns a path",
         f"extracted {extracted:.4f}",
         f"global_route fitted {route_base:.4f} ({100 * (route_base / extracted - 1):+.1f}%) "
         f"calibrated {route_final:.4f} ({100 * (route_final / extracted - 1):+.1f}%) met1_met2_factor {route_factor:.3f}",
         f"placement fitted {wire_base:.4f} ({100 * (wire_base / extracted - 1):+.1f}%) "
         f"calibrated {wire_final:.4f} ({100 * (wire_final / extracted - 1):+.1f}%) signal_wire_factor {wire_factor:.3f}"]
report.write_text("\n".join(lines) + "\n")
print("\n".join(lines))
verdicts.record(abs(route_final / extracted - 1.0) <= 0.01, f"global-route estimate calibrated to {100 * (route_final / extracted - 1):+.1f}%")
if arguments.wire_factor:
    print(f"      placement estimate at the held factor reads {100 * (wire_final / extracted - 1):+.1f}%")
else:
    verdicts.record(abs(wire_final / extracted - 1.0) <= 0.01, f"placement estimate calibrated to {100 * (wire_final / extracted - 1):+.1f}%")

# The layer RC is written only once every item has passed
if verdicts.failed:
    verdicts.finish()
arguments.output.write_text(f"{first}\n{header}{rest}")
print(f"wrote {arguments.output}")
verdicts.finish()
