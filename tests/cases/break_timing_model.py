#!/usr/bin/env python3
# Bad timing models for scripts/compare_models.py: the models of a views
# folder, with one arc of one model dropped (--fault drop), one of its values
# made unreadable (--fault garble), or one of its values moved to the
# optimistic side (--fault optimistic)
import argparse
import os
import re
import shutil
import sys

parser = argparse.ArgumentParser()
parser.add_argument("views")
parser.add_argument("bad_views")
parser.add_argument("--fault", choices=("drop", "garble", "optimistic"), default="drop")
parser.add_argument("--model", default="snipe_ltssm_func_SS.lib")
parser.add_argument("--pin", default="pipe_rx_data[0]")
parser.add_argument("--arc", choices=("setup_rising", "hold_rising"), default="setup_rising")
parser.add_argument("--shift", type=float, default=2.0, help="ps toward optimism for --fault optimistic")
arguments = parser.parse_args()

os.makedirs(arguments.bad_views, exist_ok=True)
for process in ("SS", "FF"):
    for mode in ("func", "shift", "capture"):
        for suffix in ("", "_early"):
            name = f"snipe_ltssm_{mode}_{process}{suffix}.lib"
            if name != arguments.model:
                shutil.copyfile(os.path.join(arguments.views, name), os.path.join(arguments.bad_views, name))

with open(os.path.join(arguments.views, arguments.model)) as handle:
    text = handle.read()

# The pin's arc, from "timing() {" to its closing brace
pin_start = text.index(f'pin("{arguments.pin}")')
arc_start = text.index(f"timing_type : {arguments.arc};", pin_start)
arc_start = text.rindex("timing()", pin_start, arc_start)
depth = 0
for position in range(text.index("{", arc_start), len(text)):
    depth += {"{": 1, "}": -1}.get(text[position], 0)
    if depth == 0:
        arc_end = position + 1
        break
arc = text[arc_start:arc_end]

if arguments.fault == "drop":
    text = text[:arc_start] + text[arc_end:].lstrip(" ").removeprefix("\n")
    change = "dropped"
elif arguments.fault == "garble":
    text = text[:arc_start] + re.sub(r'values\("([-\d.]+)"\)', r'values("\1 ps")', arc, count=1) + text[arc_end:]
    change = "garbled"
else:
    # A smaller setup or hold constraint is the optimistic side
    match = re.search(r'rise_constraint\(scalar\) \{\s*values\("([-\d.]+)"\)', arc)
    value = float(match.group(1))
    arc = arc[:match.start(1)] + f"{value - arguments.shift:.5f}" + arc[match.end(1):]
    text = text[:arc_start] + arc + text[arc_end:]
    change = f"rise constraint {value:.3f} ps made {value - arguments.shift:.3f} ps"

with open(os.path.join(arguments.bad_views, arguments.model), "w") as handle:
    handle.write(text)
print(f"break_timing_model: {arguments.arc} arc of {arguments.pin} in {arguments.model} {change}")
sys.exit(0)
