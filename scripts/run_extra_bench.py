#!/usr/bin/env python3
"""Every run of the extra benches that the sign-off configuration lists, in the project's simulator."""

import argparse
import shlex
import sys
import time
import tomllib
from pathlib import Path

sys.path.insert(0, str(Path(__file__).parent))
import simulation  # noqa: E402

# The design's own bench takes these from the sign-off configuration's pad macros and the kit.
CELL_MODELS = ["tb/kit_cells.sv", "tb/pad_cells.sv"]


def main():
    parser = argparse.ArgumentParser()
    simulation.add_arguments(parser, timeout_s=600)
    parser.add_argument("--config", default="signoff/castine.toml")
    parser.add_argument("--only", nargs="*", default=[], help="run names (test=NAME) to run, default all")
    parser.add_argument("--misses", default="tests/extra/misses",
                        help="runs that fail on the design as it stands, one a line with the reason")
    parser.add_argument("--var", action="append", default=[], metavar="NAME=VALUE",
                        help="a value for $NAME in the configuration's file names, as signoff run -D gives it")
    args = parser.parse_args()

    benches = tomllib.loads((simulation.ROOT / args.config).read_text()).get("extra_bench", [])
    for setting in args.var:
        name, _, value = setting.partition("=")
        for bench in benches:
            bench["files"] = [path.replace("$" + name, value) for path in bench["files"]]
    if not benches:
        print(f"FAIL extra bench: {args.config} lists no [[extra_bench]]")
        return 1

    # A listed miss runs with the others and is reported, but only fails the step once it passes,
    # since its row must then be removed.
    misses = {}
    misses_path = simulation.ROOT / args.misses
    if misses_path.is_file():
        for line in misses_path.read_text().splitlines():
            if line.strip() and not line.startswith("#"):
                entry, _, reason = line.partition("  ")
                misses[entry.strip()] = reason.strip()

    work = Path(args.work)
    failed = 0
    passed = 0
    missed = 0
    for bench in benches:
        top = bench["top"]
        files = simulation.file_list(work / f"{top}.f", bench=CELL_MODELS + bench["files"])
        entries = list(bench.get("plusargs", [""]))
        if bench is benches[0]:
            entries += [entry for entry in misses if entry not in entries]
        for entry in entries:
            words = shlex.split(entry)
            name = ",".join(word.lstrip("+") for word in words) or "default"
            if args.only and name not in args.only:
                continue
            start = time.time()
            code, text = simulation.run(simulation.command(args.sim, files=files, top=top) + words,
                                        work / f"{top}.{name}.log", args.timeout)
            verdict = simulation.bench_verdict(text)
            seconds = time.time() - start
            if entry in misses:
                if code == 0 and verdict == "PASS":
                    failed += 1
                    print(f"FAIL {top} {name}: listed as a miss in {args.misses} but passes; remove its row")
                else:
                    missed += 1
                    print(f"MISS {top} {name}: {verdict or 'no verdict'}, listed: {misses[entry]} "
                          f"({seconds:.0f} s, {work / f'{top}.{name}.log'})")
            elif code == 0 and verdict == "PASS":
                passed += 1
                print(f"PASS {top} {name} ({seconds:.0f} s)")
            else:
                failed += 1
                print(f"FAIL {top} {name}: exit {code}, {verdict or 'no verdict'} ({seconds:.0f} s, "
                      f"{work / f'{top}.{name}.log'})")
    print(f"{passed} passed, {failed} failed, {missed} listed misses")
    return 1 if failed or not passed else 0


if __name__ == "__main__":
    try:
        sys.exit(main())
    except Exception as error:  # noqa: BLE001
        # A bench that cannot be built or read is a failure.
        print("FAIL extra bench: %s: %s" % (type(error).__name__, error))
        sys.exit(1)
