#!/usr/bin/env python3
"""Bench runs on a routed netlist with the layout's delays, from SDF that the timer writes for each corner."""

import argparse
import json
import os
import re
import subprocess
import sys
import time
import tomllib
from pathlib import Path

HERE = Path(__file__).resolve().parent
sys.path.insert(0, str(HERE))
sys.path.insert(0, str(HERE.parent / "tools"))
import netlist as gate_netlist  # noqa: E402
import simulation  # noqa: E402
import sim_delays  # noqa: E402

SCOPE = "castine_tb.dut"
# Slow corners take the late values of the SDF and fast corners the early ones.
VALUES = {"slow": "max", "fast": "min"}
CHECKS = ("SETUP", "HOLD", "SETUPHOLD", "RECOVERY", "REMOVAL", "RECREM", "WIDTH", "PERIOD", "SKEW", "NOCHANGE")

# Every reset pin is low from time 0 for at least 40 core_clk cycles, so checks before this time see registers
# that leave their unknown start inside a reset.
START_NS = 250.0

# Violations that the synchronizers make by design. Any other fails the run.
EXPECTED = [
    (r"\.sync_meta(\[\d+\])?\$", {"setup", "hold"},
     "first flop of a synchronizer, which samples a signal of another clock or a reset pin"),
    (r"rst\w*\.sync_q\$", {"setup", "hold"},
     "second flop of a reset synchronizer, whose D falls with the clear that holds it"),
    (r"rst\w*\.sync_(meta|q)\$", {"recovery", "removal"},
     "reset synchronizer flop, released straight from its reset pin"),
]


def configuration(src, path):
    """Corners and macros of the sign-off configuration and the files it includes."""
    merged = {"corner": [], "macro": []}
    pending = [path]
    while pending:
        table = tomllib.loads((src / pending.pop(0)).read_text())
        pending += table.get("include", [])
        for key in merged:
            merged[key] += table.get(key, [])
    return merged


def liberty(src, platform, config, corner):
    """Liberty files of a corner: the kit's cells, every pad and bond pad view that sign-off names, and the SRAMs."""
    role = next(entry["role"] for entry in config["corner"] if entry["name"] == corner)
    libs = [platform / "lib" / f"sg13g2_stdcell_{corner}.lib"]
    for macro in config["macro"]:
        if "lib" in macro:
            libs.append(src / os.path.expandvars(macro["lib"][role]))
    for name in kit_macros(config):
        # The kit's SRAM views have a temperature of their own at the fast corner (-55 C), so they are
        # found by the corner's voltage.
        found = sorted((platform / "lib").glob(f"{name}_{'_'.join(corner.split('_')[:2])}_*.lib"))
        if len(found) != 1:
            raise FileNotFoundError(f"one Liberty file of {name} at {corner}, found {len(found)}")
        libs += found
    return role, list(dict.fromkeys(libs))


def kit_macros(config):
    """Macros that the configuration names alone, whose views come from the kit (the SRAMs)."""
    return [macro["name"] for macro in config["macro"] if set(macro) == {"name"}]


def unloaded_drivers(path):
    """Output pins, as instance/pin, whose net reaches no other pin and no port: cells that an ECO left
    without loads, which carry no delay."""
    design = gate_netlist.Netlist(path)
    uses = {}
    for master, pins in design.instances.values():
        for net in pins.values():
            uses[net] = uses.get(net, 0) + 1
    return {f"{name}/{pin}" for name, (master, pins) in design.instances.items() for pin, net in pins.items()
            if uses.get(net) == 1 and net not in design.ports}


def write_sdf(args, src, corner, spef, libs, work):
    """The timer's SDF of one corner. Returns an error message or None."""
    sdf = work / "castine.sdf"
    log = work / "sdf.log"
    environment = dict(os.environ, NETLIST=str(args.netlist), SPEF=str(spef), SDC=args.sdc, SDF=str(sdf),
                       LIBS=" ".join(str(lib) for lib in libs))
    command = [args.sta, "-no_splash", "-threads", str(args.threads), "-exit", str(HERE / "write_sdf.tcl")]
    with open(log, "w") as out:
        code = subprocess.run(command, cwd=src, env=environment, stdout=out, stderr=subprocess.STDOUT).returncode
    text = log.read_text(errors="replace")
    if code != 0 or "SDF WRITTEN" not in text or not sdf.is_file():
        return f"the timer gave exit {code} and no SDF ({log})"

    # The routed netlist leaves out the antenna diodes, whose pins the layout's SPEF still lists.
    netlist = Path(args.netlist).read_text()
    antennas = set()
    for line in text.splitlines():
        if not line.startswith("Warning"):
            continue
        match = re.search(r"(?:instance|net) (ANTENNA_\d+)(?::\w+)? not found\.$", line)
        if not match or re.search(r"\b%s\b" % match.group(1), netlist):
            return f"the timer warned: {line}"
        antennas.add(match.group(1))

    # Drivers without parasitics may only be ports, the pad pins on them, tie cells and the unused spare cells.
    listed = re.search(r"^Found (\d+) unannotated drivers\.\n(.*?)^Found (\d+) partially unannotated drivers\.",
                       text, re.M | re.S)
    if not listed:
        return f"no parasitic annotation report ({log})"
    drivers = listed.group(2).split()
    if len(drivers) != int(listed.group(1)) or int(listed.group(3)):
        return f"{listed.group(1)} drivers without parasitics and {listed.group(3)} partly without ({log})"
    unloaded = unloaded_drivers(args.netlist)
    left = 0
    for driver in drivers:
        if driver in unloaded:
            left += 1
        elif not re.fullmatch(r"[\w\[\]]+|u_pad_\w+/pad|.+/L_(LO|HI)|spare_\w+/[A-Z]+", driver):
            return f"{driver} drives a net without parasitics ({log})"
    print(f"  {corner}: SDF written, {len(antennas)} antenna diodes of the SPEF are not in the netlist, "
          f"{len(drivers)} drivers of ports, ties, spare cells and nets without loads ({left}) have no parasitics")
    return None


def understood(sdf, macros):
    """Entries that the simulator leaves unapplied with reason: zero wires onto output ports, the SRAM views'
    conditional checks (their models time the macros at the pins) and empty rise values of reset arcs."""
    counts = {"port_wires": 0, "macro_conditions": 0, "empty_values": 0}
    cell = None
    with open(sdf) as lines:
        for line in lines:
            entry = line.strip()
            if entry.startswith("(CELLTYPE"):
                cell = entry.split('"')[1]
            elif entry.startswith("(INTERCONNECT"):
                words = entry.split()
                values = re.findall(r"-?\d+\.\d+", " ".join(words[3:]))
                if not re.search(r"(?<!\\)\.", words[2]) and all(float(value) == 0.0 for value in values):
                    counts["port_wires"] += 1
            elif cell in macros and entry.startswith(tuple("(" + check for check in CHECKS)) and "(COND" in entry:
                counts["macro_conditions"] += 1
            if "(IOPATH" in entry:
                counts["empty_values"] += entry.count("()")
    return counts


def judge_annotation(text, sdf, expected):
    """Failures of the annotation, against the entries that are understood."""
    counts = sim_delays.annotation(text, str(sdf))
    if counts is None:
        return ["no annotation summary of %s" % sdf], None
    failures = []
    for name in ("cells_not_found", "celltype_mismatch", "interconnect_unresolved", "clamped", "skipped",
                 "parse_errors", "infeasible", "instances_bare", "paths_at_default"):
        if counts[name]:
            failures.append(f"{name.replace('_', ' ')}: {counts[name]}")
    if counts["cells"] != counts["cells_total"] or counts["macros"] != counts["macros_total"]:
        failures.append(f"cells matched {counts['cells']} of {counts['cells_total']}, macros {counts['macros']} "
                        f"of {counts['macros_total']}")
    if counts["iopath_applied"] != counts["iopath"]:
        failures.append(f"IOPATH applied {counts['iopath_applied']} of {counts['iopath']}")
    wires = counts["interconnect"] - counts["interconnect_applied"]
    checks = counts["checks"] - counts["checks_applied"]
    if wires > expected["port_wires"]:
        failures.append(f"{wires} INTERCONNECT not applied, {expected['port_wires']} of them zero wires onto ports")
    if checks > expected["macro_conditions"]:
        failures.append(f"{checks} TIMINGCHECK not applied, {expected['macro_conditions']} of them conditional "
                        f"SRAM checks")
    if counts["empty_values"] > expected["empty_values"]:
        failures.append(f"{counts['empty_values']} empty delay values, {expected['empty_values']} in reset arcs")
    for line in sim_delays.warnings(text):
        number = sim_delays.unapplied(line)
        if number is None or number > wires + checks:
            failures.append(f"warning not understood: {line}")
    return failures, counts


def judge_violations(text, report):
    """(failures, classes) of the timing checks; classes counts the violations by reason."""
    summary = sim_delays.check_summary(text)
    if summary is None or not report.is_file():
        return ["no timing-check summary or report"], {}
    rows = sim_delays.violations(report)
    failures = []
    if len(rows) != summary[1]:
        failures.append(f"{summary[1]} violations in the summary, {len(rows)} in {report}")
    classes = {}
    for row in rows:
        if row["ns"] < START_NS:
            reason = f"start before {START_NS:.0f} ns, all resets held"
        else:
            reason = next((why for pattern, checks, why in EXPECTED
                           if row["check"] in checks and re.search(pattern, row["instance"])), None)
        if reason is None:
            failures.append(f"{row['check']} at {row['ns']:.3f} ns on {row['instance']} ({row['cell']}), short by "
                            f"{row['short_ps']} ps")
            reason = "unexpected"
        classes[reason] = classes.get(reason, 0) + 1
    return failures, classes


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--netlist", required=True)
    parser.add_argument("--corner", action="append", required=True, metavar="NAME=SPEF")
    parser.add_argument("--runs", nargs="+", required=True, help="bench tests, run as +test=NAME")
    parser.add_argument("--plusarg", action="append", default=[], help="more plusargs of every run")
    parser.add_argument("--src", default=str(simulation.ROOT), help="source copy with the bench, cases and constraints")
    parser.add_argument("--config", default="signoff/castine.toml")
    parser.add_argument("--sdc", default="constraints/castine_func.sdc")
    parser.add_argument("--platform-dir", required=True)
    parser.add_argument("--sta", default="sta")
    parser.add_argument("--threads", type=int, default=4)
    parser.add_argument("--sim-sdf", required=True, help="annotation options with {values}, {scope}, {sdf} and "
                                                          "{violations}")
    simulation.add_arguments(parser, timeout_s=1500)
    args = parser.parse_args()

    # INPUTS
    src = Path(args.src).resolve()
    work = Path(args.work).resolve()
    args.netlist = str(Path(args.netlist).resolve())
    design = json.loads((src / "design.json").read_text())
    bench = [src / name for name in design["bench"]["files"]]
    corners = [entry.partition("=") for entry in args.corner]
    needed = [Path(args.netlist), src / args.sdc, src / "tests" / "cases"] + bench
    needed += [Path(spef) for _, _, spef in corners]
    missing = [str(path) for path in needed if not path.exists()]
    if missing:
        print("FAIL delay simulation: missing " + ", ".join(missing))
        return 1
    config = configuration(src, args.config)
    macros = set(kit_macros(config))

    failed = 0
    rows = []
    for corner, _, spef in corners:
        folder = work / corner
        folder.mkdir(parents=True, exist_ok=True)
        role, libs = liberty(src, Path(args.platform_dir), config, corner)
        missing = [str(lib) for lib in libs if not lib.is_file()]
        error = ("missing " + ", ".join(missing)) if missing else None
        error = error or (None if role in VALUES else f"no delay values for a corner of role {role}")
        error = error or write_sdf(args, src, corner, Path(spef).resolve(), libs, folder)
        if error:
            print(f"FAIL delay simulation {corner}: {error}")
            failed += len(args.runs)
            continue
        sdf = folder / "castine.sdf"
        expected = understood(sdf, macros)
        files = simulation.file_list(folder / "netlist.f", netlist=Path(args.netlist), bench=bench)

        # RUNS
        for name in args.runs:
            report = folder / f"{name}.violations"
            report.unlink(missing_ok=True)
            command = simulation.command(args.sim, files=files, top=design["bench"]["top"])
            command += simulation.command(args.sim_sdf, values=VALUES[role], scope=SCOPE, sdf=sdf, violations=report)
            command += [f"+test={name}"] + args.plusarg
            log = folder / f"{name}.log"
            start = time.time()
            with open(log, "w") as out:
                out.write(" ".join(str(word) for word in command) + "\n")
                out.flush()
                try:
                    code = subprocess.run(command, cwd=src, stdout=out, stderr=subprocess.STDOUT,
                                          timeout=args.timeout).returncode
                except subprocess.TimeoutExpired:
                    code = None
            seconds = time.time() - start
            text = log.read_text(errors="replace")

            verdict = simulation.bench_verdict(text)
            failures = [] if code == 0 and verdict == "PASS" else [f"exit {code}, {verdict or 'no verdict'}"]
            failures += re.findall(r"^BENCH FAIL .*$", text, re.M)[:10]
            annotation_failures, counts = judge_annotation(text, sdf, expected)
            check_failures, classes = judge_violations(text, report)
            failures += annotation_failures + check_failures

            status = "FAIL" if failures else "PASS"
            failed += bool(failures)
            print(f"{status} {name} {corner} ({seconds:.0f} s, {log})")
            if counts:
                print(f"  annotated: cells {counts['cells']}/{counts['cells_total']}, IOPATH "
                      f"{counts['iopath_applied']}/{counts['iopath']}, INTERCONNECT {counts['interconnect_applied']}/"
                      f"{counts['interconnect']} ({expected['port_wires']} zero wires onto ports), TIMINGCHECK "
                      f"{counts['checks_applied']}/{counts['checks']} ({expected['macro_conditions']} conditional "
                      f"SRAM checks)")
            for reason, number in classes.items():
                print(f"  {number} violations: {reason}")
            for failure in failures:
                print(f"  {failure}")
            rows.append((name, corner, status, seconds))

    print("\n%-12s %-18s %-6s %8s" % ("run", "corner", "result", "seconds"))
    for name, corner, status, seconds in rows:
        print("%-12s %-18s %-6s %8.0f" % (name, corner, status, seconds))
    total = len(corners) * len(args.runs)
    print(f"{total - failed} passed, {failed} failed")
    return 1 if failed else 0


if __name__ == "__main__":
    try:
        sys.exit(main())
    except Exception as error:  # noqa: BLE001
        # An input that cannot be read fails the check.
        print("FAIL delay simulation: %s: %s" % (type(error).__name__, error))
        sys.exit(1)
