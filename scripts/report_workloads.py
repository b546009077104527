#!/usr/bin/env python3

import argparse
import csv
import math
import os
import re
import struct
import subprocess
import sys
import time
import zlib
from pathlib import Path

import numpy

SCOPE = "castine_tb/dut"
WORKLOADS = {"workload": "full load", "sd": "SD", "idle": "idle"}
GROUPS = ["Sequential", "Combinational", "Clock", "Macro", "Pad", "Total"]
NUMBER = r"[-+0-9.eE]+"

# Pins that the bench's activity cannot name: the router's antenna diodes, which are not in the final netlist,
# the bond pads, which have no power model, and the outputs of the ECO's spare cells (spare_<kind>_<n>), which
# drive no net and whose inputs are tied. An input pin of a spare cell is not among them.
UNNAMED_PINS = re.compile(r"^(ANTENNA_\d+/A|IO_BOND_\S+/pad|spare_[a-z0-9]+_\d+/(X|Y|Q))$")


class Failure(Exception):
    pass


def run_openroad(args, script, environment, log_path):
    command = [args.openroad, "-no_splash", "-no_init", "-threads", str(args.threads), "-exit", str(script)]
    start = time.time()
    with open(log_path, "w") as log:
        try:
            result = subprocess.run(command, env={**os.environ, **environment}, stdout=log, stderr=subprocess.STDOUT,
                                    timeout=args.timeout)
        except subprocess.TimeoutExpired:
            raise Failure("%s timed out after %d s (%s)" % (script.name, args.timeout, log_path))
    text = Path(log_path).read_text()
    for line in text.splitlines():
        if line.startswith("FAIL "):
            raise Failure(line[5:])
    if result.returncode != 0 or re.search(r"^(Error|\[ERROR)", text, re.M):
        raise Failure("%s gave exit %d (%s)" % (script.name, result.returncode, log_path))
    return text, time.time() - start


def read_groups(path):
    groups = {}
    for line in open(path):
        words = line.split()
        if words and words[0] in GROUPS and len(words) >= 5:
            groups[words[0]] = float(words[4])
    missing = [group for group in GROUPS if group not in groups]
    if missing:
        raise Failure("%s: no %s line" % (path, ", ".join(missing)))
    return groups


def read_instances(path):
    powers = {}
    pattern = re.compile(r"^\s*(%s)\s+(%s)\s+(%s)\s+(%s)\s+(\S+)$" % (NUMBER, NUMBER, NUMBER, NUMBER))
    for line in open(path):
        match = pattern.match(line)
        if match:
            powers[match.group(5)] = float(match.group(4))
    if not powers:
        raise Failure("%s: no instance lines" % path)
    return powers


def check_annotation(path):
    text = Path(path).read_text()
    match = re.search(r"unannotated\s+(\d+)", text)
    if not match:
        raise Failure("%s: no unannotated count" % path)
    listed = text.split("Unannotated pins:", 1)[1].split() if "Unannotated pins:" in text else []
    if len(listed) != int(match.group(1)):
        raise Failure("%s: %s unannotated pins counted, %d listed" % (path, match.group(1), len(listed)))
    others = [pin for pin in listed if not UNNAMED_PINS.match(pin)]
    if others:
        raise Failure("%s: %d pins without activity, first %s" % (path, len(others), others[0]))
    return len(listed)


def cell_power(args, run, work):
    out_dir = work / run
    out_dir.mkdir(parents=True, exist_ok=True)
    environment = {"DEF": args.defin, "SPEF": args.spef, "SDC": args.sdc, "SCOPE": SCOPE,
                   "ACTIVITY": str(Path(args.activity) / ("%s.pins.saif" % run)),
                   "PLATFORM_DIR": args.platform_dir, "OUT_DIR": str(out_dir)}
    _, seconds = run_openroad(args, Path(__file__).parent / "workload_power.tcl", environment,
                              out_dir / "power.log")
    groups = read_groups(out_dir / "power.rpt")
    unnamed = check_annotation(out_dir / "annotation.rpt")
    instances = read_instances(out_dir / "instances.rpt")
    pads = read_instances(out_dir / "pads.rpt")
    srams = read_instances(out_dir / "macros.rpt")
    if len(srams) != args.srams:
        raise Failure("%s: %d SRAMs, expected %d" % (out_dir / "macros.rpt", len(srams), args.srams))

    # The grid carries the cells and SRAMs, and the pads draw from their own supplies as well.
    grid = {name: watts for name, watts in instances.items() if name not in pads}
    expected = sum(groups[group] for group in ("Sequential", "Combinational", "Clock", "Macro"))
    if abs(sum(grid.values()) - expected) > 1e-3 * expected:
        raise Failure("%s: instances add up to %.6e W, the groups to %.6e W" % (
            out_dir / "instances.rpt", sum(grid.values()), expected))
    return {"groups": groups, "grid": grid, "srams": srams, "unnamed": unnamed, "seconds": seconds}


def write_listing(path, grid, scale):
    with open(path, "w") as listing:
        for name, watts in grid.items():
            if watts > 0:
                listing.write("%s %.6e\n" % (name, watts * scale))


def read_ir(text):
    layout = {"blockages": [], "sources": []}
    results = {}
    current = None
    for line in text.splitlines():
        words = line.split()
        if line.startswith("DIE "):
            layout["die"] = [float(word) for word in words[1:3]]
        elif line.startswith("CORE "):
            layout["core"] = [float(word) for word in words[1:5]]
        elif line.startswith("BLOCKAGE "):
            layout["blockages"].append([float(word) for word in words[1:5]])
        elif line.startswith("SOURCE "):
            layout["sources"].append((words[1], words[2], float(words[3]), float(words[4]), float(words[5])))
        elif line.startswith("CASE ") and len(words) == 4 and words[2] == "NET":
            current = (words[1], words[3])
            results[current] = {}
        elif current and ":" in line:
            key, _, value = line.partition(":")
            match = re.match(r"\s*(%s)" % NUMBER, value)
            if match and key.strip() in ("Total power", "Supply voltage", "Worstcase IR drop", "Percentage drop"):
                results[current][key.strip()] = float(match.group(1))
    if "core" not in layout or "die" not in layout:
        raise Failure("no die or core area in the IR log")
    return layout, results


def worst_pin(path, supply):
    worst = None
    with open(path) as table:
        for row in csv.DictReader(table):
            volts = float(row["Voltage"])
            drop = supply - volts if supply else volts
            if worst is None or drop > worst[0]:
                worst = (drop, row["Instance"], float(row["X location"]), float(row["Y location"]), volts)
    if worst is None:
        raise Failure("%s: no instance voltages" % path)
    return worst


# IR MAP
def png_chunk(kind, data):
    return struct.pack(">I", len(data)) + kind + data + struct.pack(">I", zlib.crc32(kind + data) & 0xffffffff)


def write_png(path, pixels):
    height, width, _ = pixels.shape
    rows = b"".join(b"\x00" + pixels[row].astype(numpy.uint8).tobytes() for row in range(height))
    header = struct.pack(">IIBBBBB", width, height, 8, 2, 0, 0, 0)
    with open(path, "wb") as picture:
        picture.write(b"\x89PNG\r\n\x1a\n" + png_chunk(b"IHDR", header) + png_chunk(b"IDAT", zlib.compress(rows, 9))
                      + png_chunk(b"IEND", b""))


def draw_box(pixels, box, pitch, height, colour):
    x0, y0, x1, y1 = [int(value / pitch) for value in box]
    x1 = min(x1, pixels.shape[1] - 1)
    y0, y1 = height - 1 - min(y1, height - 1), height - 1 - y0
    pixels[y0, x0:x1 + 1] = colour
    pixels[y1, x0:x1 + 1] = colour
    pixels[y0:y1 + 1, x0] = colour
    pixels[y0:y1 + 1, x1] = colour


def draw_map(path, voltages, supply, die, layout, keepout, pitch):
    """Worst drop at the cell supply pins in each square of pitch um, blue for the least and red for the most."""
    width, height = int(math.ceil(die[0] / pitch)), int(math.ceil(die[1] / pitch))
    drops = numpy.full((height, width), numpy.nan)
    with open(voltages) as table:
        for row in csv.DictReader(table):
            column = min(int(float(row["X location"]) / pitch), width - 1)
            line = height - 1 - min(int(float(row["Y location"]) / pitch), height - 1)
            drop = supply - float(row["Voltage"])
            if not drop <= drops[line, column]:
                drops[line, column] = drop
    low, high = numpy.nanmin(drops), numpy.nanmax(drops)
    level = numpy.clip(numpy.nan_to_num((drops - low) / (high - low), nan=0.0), 0.0, 1.0)
    pixels = numpy.zeros((height, width, 3))
    pixels[..., 0] = 255 * numpy.clip(2 * level - 1, 0, 1)
    pixels[..., 1] = 255 * (1 - numpy.abs(2 * level - 1))
    pixels[..., 2] = 255 * numpy.clip(1 - 2 * level, 0, 1)
    pixels[numpy.isnan(drops)] = (60, 60, 60)
    draw_box(pixels, layout["core"], pitch, height, (255, 255, 255))
    if keepout:
        draw_box(pixels, keepout, pitch, height, (255, 0, 255))
    for net, _, x, y, size in layout["sources"]:
        colour = (255, 255, 0) if net == "VDD" else (0, 255, 255)
        box = (x - size / 2, y - size / 2, x + size / 2, y + size / 2)
        draw_box(pixels, box, pitch, height, colour)
    write_png(path, pixels)
    return low, high


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--def", dest="defin", required=True, help="final layout")
    parser.add_argument("--spef", required=True)
    parser.add_argument("--sdc", required=True, help="final constraints, for the board loads")
    parser.add_argument("--activity", required=True, help="folder with WORKLOAD.pins.saif of the power check")
    parser.add_argument("--platform-dir", required=True)
    parser.add_argument("--work", required=True)
    parser.add_argument("--run", default="", help="name of the layout run, printed with the figures")
    parser.add_argument("--openroad", default="openroad")
    parser.add_argument("--threads", type=int, default=4)
    parser.add_argument("--timeout", type=int, default=1800, help="seconds for each OpenROAD session")
    parser.add_argument("--supply", type=float, default=1.2, help="core supply at the typical corner, V")
    parser.add_argument("--margin", type=float, default=1.25, help="factor on full-load power for the IR budget")
    parser.add_argument("--srams", type=int, default=11)
    parser.add_argument("--map-pitch", type=float, default=8.0, help="um per pixel of the IR map")
    args = parser.parse_args()

    work = Path(args.work)
    inputs = [args.defin, args.spef, args.sdc] + [str(Path(args.activity) / ("%s.pins.saif" % run))
                                                  for run in WORKLOADS]
    for path in inputs:
        if not Path(path).is_file():
            print("FAIL workload report: missing input %s" % path)
            return 1
    work.mkdir(parents=True, exist_ok=True)

    # POWER
    power = {}
    for run in WORKLOADS:
        power[run] = cell_power(args, run, work)
        print("power of %s: %.0f s, %d pins without activity (antenna diodes, bond pads and spare outputs)" % (
            run, power[run]["seconds"], power[run]["unnamed"]))

    # IR DROP
    full = "workload_x%g" % args.margin
    cases = {"workload": ("workload", 1.0), full: ("workload", args.margin), "sd": ("sd", 1.0),
             "idle": ("idle", 1.0)}
    for case, (run, scale) in cases.items():
        write_listing(work / ("%s.power" % case), power[run]["grid"], scale)
    environment = {"DEF": args.defin, "PLATFORM_DIR": args.platform_dir, "WORK": str(work.resolve()),
                   "CASES": " ".join(cases), "SUPPLY_VOLTS": str(args.supply)}
    text, seconds = run_openroad(args, Path(__file__).parent / "workload_ir.tcl", environment, work / "ir.log")
    print("IR drop of %d cases: %.0f s" % (len(cases), seconds))
    layout, results = read_ir(text)
    core = layout["core"]
    corner = (core[2], core[3])
    keepouts = [box for box in layout["blockages"] if (box[2], box[3]) == corner]
    keepout = keepouts[0] if keepouts else None

    drops = {}
    for case in cases:
        for net in ("VDD", "VSS"):
            figures = results.get((case, net), {})
            if "Worstcase IR drop" not in figures or "Total power" not in figures:
                raise Failure("no IR report of %s on %s in %s" % (case, net, work / "ir.log"))
            grid_w = sum(power[cases[case][0]]["grid"].values()) * cases[case][1]
            # The solver prints three digits of the power that it was given.
            if abs(figures["Total power"] - grid_w) > 0.01 * grid_w:
                raise Failure("the IR drop of %s on %s took %.3e W, the cells and SRAMs draw %.3e W" % (
                    case, net, figures["Total power"], grid_w))
            drop, instance, x, y, _ = worst_pin(work / ("%s.%s.voltage.csv" % (case, net)),
                                                 args.supply if net == "VDD" else 0.0)
            drops[case, net] = (figures["Worstcase IR drop"], grid_w, instance, x, y, drop)

    # TABLES
    label = " (run %s)" % args.run if args.run else ""
    print()
    print("Power at typ_1p20V_25C and static IR drop at %.2f V%s, in mW and %% of the supply" % (args.supply, label))
    header = ("workload", "seq", "comb", "clock", "cells", "SRAM*", "pads", "total*", "grid*", "IR VDD %*",
              "IR VSS %*")
    print("%-16s %7s %7s %7s %7s %7s %7s %7s %7s %10s %10s" % header)
    for case, (run, scale) in cases.items():
        groups = power[run]["groups"]
        name = WORKLOADS[run] if scale == 1.0 else "%s x %g" % (WORKLOADS[run], scale)
        cells = (groups["Sequential"] + groups["Combinational"] + groups["Clock"]) * scale
        if scale == 1.0:
            row = [groups[group] * 1e3 for group in ("Sequential", "Combinational", "Clock")]
            row += [cells * 1e3, groups["Macro"] * 1e3, groups["Pad"] * 1e3, groups["Total"] * 1e3]
            text_row = ["%7.3f" % value for value in row]
        else:
            text_row = ["%7s" % "-"] * 3 + ["%7.3f" % (cells * 1e3), "%7.3f" % (groups["Macro"] * scale * 1e3),
                                            "%7s" % "-", "%7s" % "-"]
        grid_mw = drops[case, "VDD"][1] * 1e3
        ir = ["%10.3f" % (100 * drops[case, net][0] / args.supply) for net in ("VDD", "VSS")]
        print("%-16s %s %7.3f %s" % (name, " ".join(text_row), grid_mw, " ".join(ir)))
    print("* rests on the SRAMs' own Liberty power: an estimate. grid: the power that the core grid carries "
          "(cells and SRAMs); pads draw from their own supplies and are left out of the IR drop.")

    print()
    print("Worst drop on each rail (solver's worst node; location of the worst cell supply pin), distance from the "
          "core's northeast corner (%.1f, %.1f) um" % corner)
    print("%-16s %-4s %9s %9s  %-34s %20s %9s" % ("workload", "rail", "drop mV", "pin mV", "cell", "at (um)",
                                                  "NE (um)"))
    for case, (run, scale) in cases.items():
        name = WORKLOADS[run] if scale == 1.0 else "%s x %g" % (WORKLOADS[run], scale)
        for net in ("VDD", "VSS"):
            drop, _, instance, x, y, pin_drop = drops[case, net]
            distance = math.hypot(corner[0] - x, corner[1] - y)
            print("%-16s %-4s %9.3f %9.3f  %-34s %20s %9.0f" % (
                name, net, drop * 1e3, pin_drop * 1e3, instance[:34], "(%.1f, %.1f)" % (x, y), distance))
    if keepout:
        print("keep-out square (%.1f, %.1f) to (%.1f, %.1f) um, %.1f um on a side" % (
            keepout[0], keepout[1], keepout[2], keepout[3], keepout[2] - keepout[0]))
    print("supply pads: %s" % ", ".join("%s %s (%.0f, %.0f)" % (net, name.replace("IO_BOND_u_pad_", ""), x, y)
                                        for net, name, x, y, _ in layout["sources"]))

    srams = sorted(power["workload"]["srams"].items(), key=lambda item: -item[1])
    sram_text = ", ".join("%s %.1f" % (name.replace("\\", "").replace("u_core.", "").replace(".u_mem", ""), watts * 1e6)
                          for name, watts in srams)
    print("SRAM power at full load, uW*: %s" % sram_text)

    # IR MAP
    picture = work / "ir_vdd_workload.png"
    low, high = draw_map(picture, work / "workload.VDD.voltage.csv", args.supply, layout["die"], layout, keepout,
                         args.map_pitch)
    print("IR map %s: VDD at full load, drop at the cell pins from %.3f mV (blue) to %.3f mV (red), %g um a pixel; "
          "core white, keep-out magenta, VDD pads yellow, VSS pads cyan" % (picture, low * 1e3, high * 1e3,
                                                                            args.map_pitch))
    print("PASS workload report: power and IR drop of %d cases" % len(cases))
    return 0


if __name__ == "__main__":
    try:
        sys.exit(main())
    except Failure as failure:
        print("FAIL workload report: %s" % failure)
        sys.exit(1)
    except Exception as error:  # noqa: BLE001
        # Any input that the script cannot read is a failure of the report.
        print("FAIL workload report: %s: %s" % (type(error).__name__, error))
        sys.exit(1)
