"""The engine's bench on the RTL with the assertions of tb/ccs_engine_checks.sv bound in."""

import argparse
import concurrent.futures
import json
import os
import re
import subprocess
import sys
import time

# Verilator 5.046 stops with an internal error in its DFG pass on the pass control's entry
# delay array once the checks are bound in, so that pass is off.
VERILATOR_FLAGS = ["--binary", "--timing", "--assert", "--timescale", "1ns/1ps", "-Wno-fatal", "-Wno-lint",
                   "-Wno-style", "-Wno-UNOPTFLAT", "-Wno-MODDUP", "-Wno-TIMESCALEMOD", "-Wno-ZERODLY",
                   "--x-initial", "unique", "--x-assign", "unique", "-fno-dfg"]
FAILURE = re.compile(r"BENCH FAIL|CHECKS |%Error|Assertion failed|\$error")
TRIGGERED = re.compile(r"^ASSERTED (\w+) (\d+)(?: least (-?\d+))?$")


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--name", required=True)
    parser.add_argument("--design", default="design.json")
    parser.add_argument("--rtl-root", default=".", help="folder that the RTL paths of the JSON start from")
    parser.add_argument("--checks", default="tb/ccs_engine_checks.sv")
    parser.add_argument("--models", nargs="*", default=[])
    parser.add_argument("--runs", nargs="*", help="plusargs of the runs, one string each; default: the bench's")
    parser.add_argument("--more-runs", nargs="*", default=[], help="plusargs of runs added to those")
    parser.add_argument("--work", required=True)
    parser.add_argument("--jobs", type=int, default=4)
    parser.add_argument("--timeout", type=float, default=300, help="seconds for each run")
    parser.add_argument("--require", help="text that a failing run must print, for a bad input")
    args = parser.parse_args()

    def cannot(figure, reason):
        print(f"{args.name}: {reason}")
        print(f"CHECK {args.name} FAIL {figure} (limit 0)")
        sys.exit(1)

    # Sources: the RTL from the design's JSON, then the bench and the bound checks
    if not os.path.isfile(args.design):
        cannot("missing", f"{args.design} does not exist")
    with open(args.design) as handle:
        design = json.load(handle)
    bench = design["bench"]
    rtl = [os.path.join(args.rtl_root, path) for path in design["files"]]
    sources = args.models + rtl + bench["files"] + [args.checks]
    missing = [path for path in sources if not os.path.isfile(path)]
    if missing:
        cannot("missing", "missing " + ", ".join(missing))
    runs = (args.runs or bench["plusargs"]) + args.more_runs
    period = design["clocks"][0]["period_ns"]

    # Build
    os.makedirs(args.work, exist_ok=True)
    folder = os.path.abspath(os.path.join(args.work, "obj"))
    command = ["verilator"] + VERILATOR_FLAGS + ["--Mdir", folder, "--top-module", bench["top"], "-o", "bench",
                                                 "-j", str(args.jobs), "-Irtl", "-Itb"] + sources
    started = time.time()
    with open(os.path.join(args.work, "build.log"), "w") as log:
        try:
            code = subprocess.run(command, stdout=log, stderr=subprocess.STDOUT, timeout=1800).returncode
        except FileNotFoundError as error:
            cannot("cannot-run", str(error))
        except subprocess.TimeoutExpired:
            cannot("time-out", "the build took over 1800 s")
    if code != 0:
        with open(os.path.join(args.work, "build.log"), errors="replace") as handle:
            cannot("crash", "verilator exited with %d:\n%s" % (code, "".join(handle.readlines()[-20:])))
    print(f"{args.name}: built in {time.time() - started:.0f} s")

    # Runs
    def run(plusargs):
        name = plusargs.replace("+", "").replace(" ", ",")
        log_path = os.path.join(args.work, f"run.{name}.log")
        began = time.time()
        with open(log_path, "w") as log:
            try:
                code = subprocess.run([os.path.join(folder, "bench")] + plusargs.split() + [f"+period_ns={period}"],
                                      stdout=log, stderr=subprocess.STDOUT, timeout=args.timeout).returncode
            except subprocess.TimeoutExpired:
                return name, False, "time-out", time.time() - began
        with open(log_path, errors="replace") as handle:
            lines = handle.read().splitlines()
        failures = [line for line in lines if FAILURE.search(line)]
        # Verilator's own report and the checks' counts follow the bench's last line
        own = [line for line in lines if not line.startswith("- ") and not TRIGGERED.match(line)]
        last = own[-1].strip() if own else ""
        passed = code == 0 and not failures and last == "BENCH PASS"
        reason = failures[0] if failures else ("" if passed else f"exit {code}, last line: {last}")
        triggered = [match.groups() for match in map(TRIGGERED.match, lines) if match]
        return name, passed, reason, time.time() - began, triggered

    # Each property must have met its condition in some run, or it has checked nothing
    with open(args.checks) as handle:
        properties = re.findall(r'\$display\("ASSERTED (\w+)', handle.read())
    counts = {name: 0 for name in properties}
    least = {}

    failed = 0
    seconds = 0.0
    reasons = []
    with concurrent.futures.ThreadPoolExecutor(max_workers=args.jobs) as pool:
        for name, passed, reason, spent, triggered in pool.map(run, runs):
            seconds += spent
            print(f"{args.name}: {name:28s} {'pass' if passed else 'FAIL'} {spent:5.1f} s {reason}")
            failed += not passed
            reasons.append(reason)
            for property_name, count, smallest in triggered:
                counts[property_name] = counts.get(property_name, 0) + int(count)
                if smallest is not None and int(count) > 0:
                    least[property_name] = min(least.get(property_name, int(smallest)), int(smallest))
    print(f"{args.name}: {len(runs)} runs, {seconds:.1f} s of simulation")
    if args.require:
        # A bad input must fail on the one assertion that it breaks
        if not any(args.require in reason for reason in reasons):
            cannot("unparsed", f"no run failed on '{args.require}'")
        print(f"CHECK {args.name} FAIL {failed} (limit 0)")
        sys.exit(1)
    for property_name, count in counts.items():
        note = f", least {least[property_name]} cycles" if property_name in least else ""
        print(f"{args.name}: {property_name:24s} condition met {count} times{note}")
        if count == 0:
            print(f"{args.name}: {property_name} never met its condition, so it checked nothing")
            failed += 1
    verdict = "PASS" if failed == 0 else "FAIL"
    print(f"CHECK {args.name} {verdict} {failed} (limit 0)")
    sys.exit(0 if verdict == "PASS" else 1)


if __name__ == "__main__":
    main()
