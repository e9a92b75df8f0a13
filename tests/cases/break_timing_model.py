#!/usr/bin/env python3
# Bad timing models for scripts/compare_models.py: the six models of a views
# folder, with one arc of the func SS model dropped (--fault drop) or one of
# its values made unreadable (--fault garble)
import argparse
import os
import re
import shutil
import sys

parser = argparse.ArgumentParser()
parser.add_argument("views")
parser.add_argument("bad_views")
parser.add_argument("--fault", choices=("drop", "garble"), default="drop")
parser.add_argument("--pin", default="pipe_rx_data[0]")
arguments = parser.parse_args()

os.makedirs(arguments.bad_views, exist_ok=True)
for process in ("SS", "FF"):
    for mode in ("func", "shift", "capture"):
        name = f"snipe_ltssm_{mode}_{process}.lib"
        if (mode, process) != ("func", "SS"):
            shutil.copyfile(os.path.join(arguments.views, name), os.path.join(arguments.bad_views, name))

with open(os.path.join(arguments.views, "snipe_ltssm_func_SS.lib")) as handle:
    text = handle.read()

# The pin's setup arc, from "timing() {" to its closing brace
pin_start = text.index(f'pin("{arguments.pin}")')
arc_start = text.index("timing_type : setup_rising;", pin_start)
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
else:
    text = text[:arc_start] + re.sub(r'values\("([-\d.]+)"\)', r'values("\1 ps")', arc, count=1) + text[arc_end:]

with open(os.path.join(arguments.bad_views, "snipe_ltssm_func_SS.lib"), "w") as handle:
    handle.write(text)
print(f"break_timing_model: {arguments.fault} on the setup arc of {arguments.pin} in snipe_ltssm_func_SS.lib")
sys.exit(0)
