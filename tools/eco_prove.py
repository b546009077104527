#!/usr/bin/env python3
import argparse
import json
import os
import shutil
import subprocess
import sys
import tempfile


def main():
    parser = argparse.ArgumentParser(description="Proves two combinational modules equal output by output with "
                                                 "eqcheck, and writes the verdict and every witness it finds.")
    parser.add_argument("--golden", required=True)
    parser.add_argument("--candidate", required=True)
    parser.add_argument("--top", required=True)
    parser.add_argument("--out", required=True)
    parser.add_argument("--threads", type=int, default=4)
    parser.add_argument("--wall", type=int, default=1800)
    args = parser.parse_args()

    # eqcheck refuses inputs in its working folder and paths through links, so the job runs in a real folder
    # with its inputs one folder below.
    folder = os.path.realpath(tempfile.mkdtemp(prefix="eco_prove_"))
    try:
        os.mkdir(os.path.join(folder, "in"))
        shutil.copy(args.golden, os.path.join(folder, "in", "golden.v"))
        shutil.copy(args.candidate, os.path.join(folder, "in", "candidate.v"))
        command = ["eqcheck", "in/golden.v", "in/candidate.v", "--top", args.top, "--report", "report.json",
                   "--threads", str(args.threads), "--wall", str(args.wall)]
        run = subprocess.run(command, cwd=folder, capture_output=True, text=True)
        report_path = os.path.join(folder, "report.json")
        if run.returncode not in (0, 1) or not os.path.exists(report_path):
            print("eco_prove.py: eqcheck gave no verdict (exit %d): %s" %
                  (run.returncode, (run.stdout + run.stderr)[-600:]), file=sys.stderr)
            return 1
        report = json.load(open(report_path))
    finally:
        shutil.rmtree(folder, ignore_errors=True)

    if run.returncode == 0:
        result = {"verdict": "equal", "differences": []}
    else:
        differences = []
        for entry in report.get("comparison", {}).get("differences", []):
            differences.append({"output": entry["golden"], "proved": True, "witness": entry.get("witness", {})})
        for entry in report.get("diagnosis", {}).get("failing", []):
            differences.append({"output": entry["golden"], "proved": False, "witness": entry.get("leaves", {})})
        if not any(entry["proved"] for entry in differences):
            print("eco_prove.py: eqcheck found the modules unequal but named no refuted output", file=sys.stderr)
            return 1
        result = {"verdict": "different", "differences": differences}
    json.dump(result, open(args.out, "w"), indent=1)
    return 0


if __name__ == "__main__":
    sys.exit(main())
