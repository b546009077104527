#!/usr/bin/env python3
"""Standard-cell power of the idle and SD workloads against full load, on the final netlist."""

import argparse
import os
import re
import subprocess
import sys
from pathlib import Path

sys.path.insert(0, str(Path(__file__).parent))
import simulation  # noqa: E402
from netlist import Netlist  # noqa: E402
from saif import Activity, write_by_pin  # noqa: E402

SCOPE = "castine_tb/dut"
GROUPS = ["Sequential", "Combinational", "Clock", "Macro", "Pad", "Total"]
LIMITS = {"idle": 15.0, "sd": 40.0}


def read_power(path):
    groups = {}
    for line in open(path):
        words = line.split()
        if words and words[0] in GROUPS and len(words) >= 5:
            groups[words[0]] = float(words[4]) * 1e3
    missing = [group for group in GROUPS if group not in groups]
    if missing:
        raise ValueError("%s: no %s line" % (path, ", ".join(missing)))
    return groups


def window(work, run):
    """The picture window that the run on the netlist printed."""
    log = work / ("%s.log" % run)
    numbers = simulation.figures(log.read_text()) if log.is_file() else {}
    if "picture_start_ns" not in numbers or "picture_end_ns" not in numbers:
        raise RuntimeError("no picture window in %s" % log)
    return numbers["picture_start_ns"], numbers["picture_end_ns"]


def simulate(args, files, top, period, work, run):
    """Run the bench on the netlist for its window, then again for the activity over that window."""
    # The ring runs at its nominal 10 MHz in the window, as in sign-off's workload.
    plusargs = ["+test=%s" % run, "+period_ns=%s" % period, "+ring_window_nominal"]
    base = simulation.command(args.sim, files=files, top=top) + simulation.command(args.sim_netlist)
    code, text = simulation.run(base + plusargs, work / ("%s.log" % run), args.timeout)
    verdict = simulation.bench_verdict(text)
    if code is None or verdict != "PASS":
        raise RuntimeError("run %s on the netlist gave exit %s and BENCH %s (%s)" % (run, code, verdict,
                                                                                   work / ("%s.log" % run)))
    start, end = window(work, run)

    # The second run stops at the window's end, so its activity covers the window alone.
    activity_path = work / ("%s.saif" % run)
    activity_path.unlink(missing_ok=True)
    options = simulation.command(args.sim_activity, activity=activity_path, scope=SCOPE.replace("/", "."),
                                 from_ps=int(round(start * 1000)), to_ps=int(round(end * 1000)))
    code, text = simulation.run(base + options + plusargs, work / ("%s.activity.log" % run), args.timeout)
    if code is None or not activity_path.is_file():
        raise RuntimeError("activity run %s gave exit %s and no activity (%s)" % (
            run, code, work / ("%s.activity.log" % run)))
    return start, end


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--netlist", required=True)
    parser.add_argument("--spef", required=True)
    parser.add_argument("--sdc", required=True)
    parser.add_argument("--platform-dir", required=True)
    parser.add_argument("--work", required=True)
    parser.add_argument("--sim", required=True, help="simulator command template with {files} and {top}")
    parser.add_argument("--sim-netlist", default="", help="options for a gate-level run")
    parser.add_argument("--sim-activity", required=True,
                        help="options that record activity, with {activity}, {scope}, {from_ps} and {to_ps}")
    parser.add_argument("--openroad", default="openroad")
    parser.add_argument("--threads", type=int, default=4)
    parser.add_argument("--timeout", type=int, default=1800, help="seconds for each simulation")
    parser.add_argument("--runs", nargs="+", default=["workload", "sd", "idle"])
    parser.add_argument("--activity-only", action="store_true", help="simulate and stop")
    parser.add_argument("--reuse-activity", action="store_true", help="take the activity of an earlier run")
    args = parser.parse_args()

    work = Path(args.work)
    work.mkdir(parents=True, exist_ok=True)
    for path in (args.netlist, args.spef, args.sdc):
        if not Path(path).is_file():
            print("FAIL workload power ratios: missing input %s" % path)
            return 1

    bench = simulation.design()["bench"]
    period = simulation.design()["clocks"][0]["period_ns"]
    try:
        files = simulation.file_list(work / "netlist.f", netlist=Path(args.netlist).resolve(), bench=bench["files"])
    except FileNotFoundError as missing:
        print("FAIL workload power ratios: missing simulation source %s" % missing)
        return 1
    try:
        design = Netlist(args.netlist)
    except ValueError as error:
        print("FAIL workload power ratios: %s" % error)
        return 1

    results = {}
    for run in args.runs:
        activity_path = work / ("%s.saif" % run)
        try:
            if args.reuse_activity:
                start, end = window(work, run)
                if not activity_path.is_file():
                    raise RuntimeError("no activity of %s in %s" % (run, work))
            else:
                start, end = simulate(args, files, bench["top"], period, work, run)
        except RuntimeError as error:
            print("FAIL workload power ratios: %s" % error)
            return 1
        try:
            activity = Activity(activity_path, SCOPE)
        except ValueError as error:
            print("FAIL workload power ratios: %s" % error)
            return 1
        if abs(activity.duration_ns - (end - start)) > period:
            print("FAIL workload power ratios: activity of %s covers %.1f ns, the window %.1f ns" % (
                run, activity.duration_ns, end - start))
            return 1
        found, missing = write_by_pin(activity, design, SCOPE, work / ("%s.pins.saif" % run))
        if missing:
            print("FAIL workload power ratios: %d pins of %s have no activity" % (missing, run))
            return 1
        if args.activity_only:
            print("activity of %s over %.0f to %.0f ns, %d pins" % (run, start, end, found))
            continue

        # POWER
        out_dir = work / run
        out_dir.mkdir(exist_ok=True)
        environment = {"NETLIST": args.netlist, "SPEF": args.spef, "SDC": args.sdc,
                       "ACTIVITY": str(work / ("%s.pins.saif" % run)), "SCOPE": SCOPE,
                       "PLATFORM_DIR": args.platform_dir, "OUT_DIR": str(out_dir)}
        script = Path(__file__).parent / "workload_power.tcl"
        with open(out_dir / "power.log", "w") as log:
            try:
                result = subprocess.run([args.openroad, "-exit", "-no_init", "-threads", str(args.threads), str(script)],
                                        env={**os.environ, **environment}, stdout=log,
                                        stderr=subprocess.STDOUT, timeout=1800)
                code = result.returncode
            except subprocess.TimeoutExpired:
                code = None
        try:
            if code != 0:
                raise ValueError("power analysis of %s gave exit %s (%s)" % (run, code, out_dir / "power.log"))
            groups = read_power(out_dir / "power.rpt")
            annotation = (out_dir / "annotation.rpt").read_text()
            unannotated = int(re.search(r"unannotated\s+(\d+)", annotation).group(1))
            pins = re.findall(r"^ (\S+)$", annotation.split("Unannotated pins:", 1)[-1], re.M)
        except (ValueError, OSError, AttributeError) as error:
            print("FAIL workload power ratios: %s" % error)
            return 1
        # The spare cells' outputs drive no net, and their inputs are tied, so they have no activity to take.
        spares = [pin for pin in pins if pin.startswith("spare_")]
        if len(pins) != unannotated:
            print("FAIL workload power ratios: %d unannotated pins counted but %d listed in %s" % (
                unannotated, len(pins), out_dir / "annotation.rpt"))
            return 1
        if unannotated > len(spares):
            print("FAIL workload power ratios: %d pins without activity in the power analysis of %s, such as %s" % (
                unannotated - len(spares), run, next(pin for pin in pins if not pin.startswith("spare_"))))
            return 1
        if spares:
            print("note: %s: %d unloaded outputs of spare cells have no activity" % (run, len(spares)))
        groups["cells"] = groups["Sequential"] + groups["Combinational"] + groups["Clock"]
        results[run] = (start, end, groups)

    if args.activity_only:
        return 0

    # RATIOS
    print("%-9s %12s %10s %9s %9s %9s %9s %9s %9s %9s" % ("run", "window (ns)", "length", "seq mW", "comb mW",
                                                          "clock mW", "cells mW", "macro mW", "pad mW", "total mW"))
    for run, (start, end, groups) in results.items():
        print("%-9s %12.0f %10.0f %9.3f %9.3f %9.3f %9.3f %9.3f %9.3f %9.3f" % (
            run, start, end - start, groups["Sequential"], groups["Combinational"], groups["Clock"], groups["cells"],
            groups["Macro"], groups["Pad"], groups["Total"]))
    if "workload" not in results:
        print("FAIL workload power ratios: no full-load run")
        return 1
    full = results["workload"][2]["cells"]
    failed = False
    figures = []
    for run, limit in LIMITS.items():
        if run not in results:
            print("FAIL workload power %s: not run" % run)
            failed = True
            continue
        ratio = 100.0 * results[run][2]["cells"] / full
        verdict = "PASS" if ratio <= limit else "FAIL"
        failed |= verdict == "FAIL"
        figures.append("%s %.1f %%" % (run, ratio))
        print("%s workload power %s: %.3f mW, %.1f %% of full load (limit %.0f %%)" % (
            verdict, run, results[run][2]["cells"], ratio, limit))
    print("%s workload power ratios: %s of full-load standard-cell power %.3f mW, macros and pads excluded" % (
        "FAIL" if failed else "PASS", ", ".join(figures) or "none", full))
    return 1 if failed else 0


if __name__ == "__main__":
    try:
        sys.exit(main())
    except Exception as error:  # noqa: BLE001
        # Any input that the script cannot read is a failure of the check.
        print("FAIL workload power ratios: %s: %s" % (type(error).__name__, error))
        sys.exit(1)
