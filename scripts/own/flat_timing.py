"""Flat timing and clock skew across the hierarchy, from one sta session a mode and corner."""

import argparse
import concurrent.futures
import os
import re
import subprocess
import sys

CORNERS = ("slow", "fast")
SKEW_LIMIT_PS = 100.0
RESULT = re.compile(r"^RESULT (slack|skew|unclocked|end)\b(.*)$")
SLACK = re.compile(r"^ (setup|hold) (\S+) (\S+) (\d+)$")
SKEW = re.compile(r"^ (\S+) (all|registers) (\S+) (\d+) (\S+) (\S+) (\S+) (\S+)$")


def session(args, mode, corner):
    """Runs one sta session; returns its results, or the reason it gave none."""
    log_path = os.path.join(args.work, f"{mode}_{corner}.log")
    sdc = [path.replace("MODE", mode) for path in args.sdc] + args.extra_sdc
    env = dict(os.environ,
               OWN_MODE=mode, OWN_CORNER=corner, OWN_LIB_DIR=args.lib_dir,
               OWN_TOP_NETLIST=args.top_netlist, OWN_PARTITION_NETLIST=args.partition_netlist,
               OWN_TOP_SPEF=args.top_spef.replace("CORNER", corner) if args.top_spef else "",
               OWN_PARTITION_SPEF=args.partition_spef.replace("CORNER", corner) if args.partition_spef else "",
               OWN_SDC=" ".join(sdc), OWN_CLOCK_TREE="0" if args.ideal_clocks else "1")
    command = ["sta", "-no_splash", "-no_init", "-threads", "1", "-exit",
               os.path.join(os.path.dirname(os.path.abspath(__file__)), "flat_timing.tcl")]
    try:
        with open(log_path, "w") as log:
            code = subprocess.run(command, stdout=log, stderr=subprocess.STDOUT, env=env,
                                  timeout=args.timeout).returncode
    except FileNotFoundError as error:
        return {"error": ("cannot-run", str(error))}
    except subprocess.TimeoutExpired:
        return {"error": ("time-out", f"{mode} {corner}: no result after {args.timeout:.0f} s")}

    found = {"slack": None, "skew": {}, "ended": False}
    with open(log_path, errors="replace") as handle:
        lines = handle.read().splitlines()
    for line in lines:
        match = RESULT.match(line)
        if not match:
            if re.match(r"^(Error|\[ERROR)", line):
                return {"error": ("crash", f"{mode} {corner}: {line}")}
            continue
        kind, rest = match.groups()
        if kind == "slack" and SLACK.match(rest):
            check, wns, tns, count = SLACK.match(rest).groups()
            found["slack"] = (check, float(wns), float(tns), int(count))
        elif kind == "skew" and SKEW.match(rest):
            clock, group, spread, pins, early_pin, early, late_pin, late = SKEW.match(rest).groups()
            found["skew"][clock, group] = (float(spread), int(pins), early_pin, float(early), late_pin, float(late))
        elif kind == "unclocked" and re.match(r"^ \d+", rest):
            found["unclocked"] = rest.split()
        elif kind == "end" and not rest:
            found["ended"] = True
        else:
            return {"error": ("unparsed", f"{mode} {corner}: {line}")}
    if code != 0 or not found["ended"] or found["slack"] is None or "unclocked" not in found:
        return {"error": ("crash", f"{mode} {corner}: sta exited with {code}; see {log_path}")}
    return found


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--check", choices=("timing", "skew"), required=True)
    parser.add_argument("--name", required=True)
    parser.add_argument("--top-netlist", required=True)
    parser.add_argument("--partition-netlist", required=True)
    parser.add_argument("--top-spef", help="with CORNER for the corner's name")
    parser.add_argument("--partition-spef", help="with CORNER for the corner's name")
    parser.add_argument("--no-spef", action="store_true", help="netlists without parasitics (placement)")
    parser.add_argument("--ideal-clocks", action="store_true", help="before the tree")
    parser.add_argument("--sdc", nargs="+", required=True, help="with MODE for the mode's name")
    parser.add_argument("--extra-sdc", nargs="*", default=[])
    parser.add_argument("--modes", nargs="+", default=["func", "shift"])
    parser.add_argument("--corners", nargs="+", choices=CORNERS, default=list(CORNERS))
    parser.add_argument("--clocks", nargs="+", default=["core_clk", "res_clk"])
    parser.add_argument("--lib-dir", default=os.path.join(os.environ.get("FLOW_HOME", "/opt/orfs/flow"),
                                                          "platforms/asap7/lib/NLDM"))
    parser.add_argument("--work", required=True)
    parser.add_argument("--jobs", type=int, default=4)
    parser.add_argument("--timeout", type=float, default=1200)
    args = parser.parse_args()
    limit = "0ps" if args.check == "timing" else f"{SKEW_LIMIT_PS:.0f}ps"

    def cannot(figure, reason):
        print(f"{args.name}: {reason}")
        print(f"CHECK {args.name} FAIL {figure} (limit {limit})")
        sys.exit(1)

    # Inputs
    needed = [args.top_netlist, args.partition_netlist] + args.extra_sdc
    needed += [path.replace("MODE", mode) for path in args.sdc for mode in args.modes]
    if args.no_spef:
        if args.top_spef or args.partition_spef:
            cannot("unparsed", "--no-spef with SPEF files named")
    elif not (args.top_spef and args.partition_spef):
        cannot("missing", "no SPEF named for the top and the partition")
    else:
        needed += [path.replace("CORNER", corner) for path in (args.top_spef, args.partition_spef)
                   for corner in args.corners]
    missing = [path for path in dict.fromkeys(needed) if not os.path.isfile(path)]
    if missing:
        cannot("missing", "missing " + ", ".join(missing))
    os.makedirs(args.work, exist_ok=True)
    if args.no_spef or args.ideal_clocks:
        print(f"{args.name}: {'no parasitics' if args.no_spef else 'parasitics'}, "
              f"{'ideal' if args.ideal_clocks else 'propagated'} clocks")

    # Sessions
    runs = [(mode, corner) for mode in args.modes for corner in args.corners]
    with concurrent.futures.ThreadPoolExecutor(max_workers=min(args.jobs, len(runs))) as pool:
        futures = {run: pool.submit(session, args, *run) for run in runs}
        results = {run: future.result() for run, future in futures.items()}
    for run, result in results.items():
        if "error" in result:
            cannot(*result["error"])

    if args.check == "timing":
        worst = None
        for (mode, corner), result in results.items():
            check, wns, tns, count = result["slack"]
            print(f"{args.name}: {mode:5s} {corner} {check:5s} WNS {wns:9.1f} ps  TNS {tns:11.1f} ps  "
                  f"{count} failing endpoints")
            worst = wns if worst is None else min(worst, wns)
        verdict = "PASS" if worst >= 0 else "FAIL"
        print(f"CHECK {args.name} {verdict} {worst:.1f}ps (limit {limit})")
    else:
        worst = 0.0
        registers_worst = 0.0
        for (mode, corner), result in results.items():
            count, *example = result["unclocked"]
            if int(count):
                cannot("unclocked", f"{mode} {corner}: {count} clock pins have no clock arrival, such as {example[0]}")
            for clock in args.clocks:
                if (clock, "all") not in result["skew"] or (clock, "registers") not in result["skew"]:
                    cannot("unparsed", f"{mode} {corner}: no flops found on {clock}")
                spread, pins, early_pin, early, late_pin, late = result["skew"][clock, "all"]
                registers = result["skew"][clock, "registers"]
                print(f"{args.name}: {mode:5s} {corner} {clock:8s} {spread:7.1f} ps over {pins} clock pins "
                      f"({pins - registers[1]} SRAMs), {early:.1f} ps at {early_pin} to {late:.1f} ps at {late_pin}")
                print(f"{args.name}: {'':19s} registers {registers[0]:7.1f} ps over {registers[1]} flops, "
                      f"{registers[3]:.1f} ps at {registers[2]} to {registers[5]:.1f} ps at {registers[4]}")
                worst = max(worst, spread)
                registers_worst = max(registers_worst, registers[0])
        print(f"{args.name}: widest spread over the registers alone {registers_worst:.1f} ps, "
              f"with the SRAMs {worst:.1f} ps")
        verdict = "PASS" if worst <= SKEW_LIMIT_PS else "FAIL"
        print(f"CHECK {args.name} {verdict} {worst:.1f}ps (limit {limit})")
    sys.exit(0 if verdict == "PASS" else 1)


if __name__ == "__main__":
    main()
