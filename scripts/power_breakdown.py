#!/usr/bin/env python3
# Workload power of a sign-off run by group, by unit and by register bank
import argparse
import collections
import re
import sys

CLOCK_TREE = re.compile(r"(^|/)(clkbuf_|clkload|sram_clock_|microcode_clock_|condition_leaf|\w+_(pad|root|port|match)_?\d*$)")
SRAMS = ("fakeregfile_32x46", "fakeram_256x64", "fakeram7_256x32")


def group_of(name, cell):
    leaf = name.rsplit("/", 1)[-1]
    if cell in SRAMS:
        return f"SRAM {cell}"
    if cell.startswith(("FILLER", "DECAP", "TAPCELL", "TIE")):
        return "fill, decap, taps and ties"
    if cell.startswith("ICG") or name.startswith("u_clocks/") and cell.startswith(("AO22", "INV")):
        return "clock gates and muxes"
    if cell.startswith(("SDF", "DFF", "DHL", "DLL", "ASYNC")):
        return "registers"
    if leaf.startswith("hold"):
        return "hold buffers"
    if CLOCK_TREE.search(name) and cell.startswith(("BUF", "CKINV", "INV", "HB")):
        return "clock tree buffers"
    return "other logic"


def unit_of(name):
    parts = name.split("/")
    if len(parts) == 1:
        return "top level"
    unit = parts[0]
    if unit == "u_pclk_core" and len(parts) > 2:
        unit += "/" + re.sub(r"\[\d+\]", "[*]", parts[1].split(".")[0])
    return unit


def bank_of(name):
    bank = re.sub(r"\[\d+\]", "[*]", name)
    bank = re.sub(r"\$_\w+_$", "", bank)
    return re.sub(r"(\[\*\])+$", "", bank)


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("instances", help="power/instances.tsv of a signoff run")
    parser.add_argument("--banks", type=int, default=25, help="register banks to list")
    args = parser.parse_args()

    groups = collections.defaultdict(lambda: [0, 0.0, 0.0])
    units = collections.defaultdict(float)
    banks = collections.defaultdict(lambda: [0, 0.0])
    total = 0.0
    with open(args.instances) as handle:
        header = handle.readline().rstrip("\n").split("\t")
        if header != ["instance", "cell", "internal_w", "switching_w", "leakage_w", "total_w"]:
            sys.exit(f"power_breakdown: FAIL: unexpected header {header}")
        for number, line in enumerate(handle, 2):
            fields = line.rstrip("\n").split("\t")
            if len(fields) != 6:
                sys.exit(f"power_breakdown: FAIL: line {number} has {len(fields)} fields")
            name, cell = fields[0], re.sub(r"_ASAP7_75t_\w+$", "", fields[1])
            leakage, power = float(fields[4]) * 1e3, float(fields[5]) * 1e3
            group = group_of(name, cell)
            entry = groups[group]
            entry[0] += 1
            entry[1] += power
            entry[2] += leakage
            units[unit_of(name)] += power
            if group == "registers":
                bank = banks[bank_of(name)]
                bank[0] += 1
                bank[1] += power
            total += power
    if total <= 0:
        sys.exit("power_breakdown: FAIL: no power in the file")

    print(f"Total {total:.2f} mW over {sum(entry[0] for entry in groups.values())} instances\n")
    print(f"{'Group':<30} {'Cells':>7} {'mW':>8} {'leakage mW':>11}")
    for group, (count, power, leakage) in sorted(groups.items(), key=lambda item: -item[1][1]):
        print(f"{group:<30} {count:>7} {power:>8.2f} {leakage:>11.3f}")
    print(f"\n{'Unit':<40} {'mW':>8}")
    for unit, power in sorted(units.items(), key=lambda item: -item[1]):
        print(f"{unit:<40} {power:>8.2f}")
    print(f"\n{'Register bank (lanes as [*])':<80} {'Flops':>6} {'mW':>7}")
    for bank, (count, power) in sorted(banks.items(), key=lambda item: -item[1][1])[:args.banks]:
        print(f"{bank:<80} {count:>6} {power:>7.3f}")


if __name__ == "__main__":
    main()
