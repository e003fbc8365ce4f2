"""Proof in SymbiYosys that one stage of the pass control's entry delay may load during
reset without changing any output of ccs_pass_control, when a reset lasts two edges."""

import argparse
import os
import re
import subprocess
import sys

RTL = ["rtl/ccs_pkg.sv", "rtl/ccs_pass_control.sv", "rtl/ccs_clock_gate.sv", "sim/ICGx1_ASAP7_75t_L.sv"]
RESET_LOOP = """        delayed[i] <= '0;
      end
"""


def miter(source, assume_reset):
    """The original and the changed copy side by side on the same inputs, outputs compared."""
    header = source[source.index(") (") + 3:source.index(");\n\n")]
    ports = re.findall(r"^\s*(input|output)\s+(logic|column_t)\s*(signed)?\s*(\[[^\]]*\])?\s*(\w+)", header, re.M)
    widths = {name: (kind, signed or "", (width or "").replace("BAND_WIDTH", "26")) for _, kind, signed, width, name in ports}
    lines = ["module miter", "  import ccs_pkg::*;", "("]
    lines.append(",\n".join(f"  input {' '.join(filter(None, widths[name]))} {name}"
                            for direction, *_, name in ports if direction == "input"))
    lines.append(");")
    outputs = [name for direction, *_, name in ports if direction == "output"]
    for name in outputs:
        for side in "ab":
            lines.append(f"  {' '.join(filter(None, widths[name]))} {side}_{name};")
    for side, module in (("a", "ccs_pass_control"), ("b", "ccs_pass_control_stage")):
        connections = ",\n".join(f"    .{name}({name if direction == 'input' else side + '_' + name})"
                                 for direction, *_, name in ports)
        lines.append(f"  {module} u_{side} (\n{connections}\n  );")
    if assume_reset:
        lines.append("""
  // A reset, once asserted, lasts at least two edges
  logic reset_before = 1'b0;
  logic reset_twice = 1'b0;

  always @(posedge clk) begin
    reset_before <= rst;
    reset_twice <= rst && reset_before;
  end

  always @(posedge clk) begin
    if (reset_before && !reset_twice) begin
      assume (rst);
    end
  end""")
    lines.append("""
  always @(*) begin
    assume (!test_mode);
  end
""")
    lines.append("  always @(*) begin\n    assert (" + "\n            && ".join(f"a_{name} == b_{name}" for name in outputs)
                 + ");\n  end\n\nendmodule\n")
    return "\n".join(lines)


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--name", required=True)
    parser.add_argument("--stage", type=int, required=True, help="the stage that keeps loading during reset")
    parser.add_argument("--no-reset-length", action="store_true", help="drop the assumption on the reset's length")
    parser.add_argument("--work", required=True)
    parser.add_argument("--timeout", type=float, default=1500)
    args = parser.parse_args()

    def result(verdict, figure, reason):
        print(f"{args.name}: {reason}")
        print(f"CHECK {args.name} {verdict} {figure} (limit 0)")
        sys.exit(0 if verdict == "PASS" else 1)

    missing = [path for path in RTL if not os.path.isfile(path)]
    if missing:
        result("FAIL", "missing", "missing " + ", ".join(missing))
    with open("rtl/ccs_pass_control.sv") as handle:
        source = handle.read()
    if source.count(RESET_LOOP) != 1 or "module ccs_pass_control\n" not in source:
        result("FAIL", "unparsed", "the entry delay's reset loop was not found in rtl/ccs_pass_control.sv")

    # The changed copy: the stage takes the one before it on every edge, reset or not
    os.makedirs(args.work, exist_ok=True)
    changed = source.replace("module ccs_pass_control\n", "module ccs_pass_control_stage\n", 1)
    changed = changed.replace(RESET_LOOP, RESET_LOOP + f"      delayed[{args.stage}] <= delayed[{args.stage - 1}];\n")
    with open(os.path.join(args.work, "ccs_pass_control_stage.sv"), "w") as handle:
        handle.write(changed)
    with open(os.path.join(args.work, "miter.sv"), "w") as handle:
        handle.write(miter(source, not args.no_reset_length))

    # The design's own assertions are removed, so that only the comparison is proved. The
    # clock gates' latches are modelled as they are (multiclock), and every flop starts at 0.
    root = os.getcwd()
    with open(os.path.join(args.work, "proof.sby"), "w") as handle:
        handle.write(f"""[options]
mode prove
multiclock on

[engines]
abc pdr

[script]
read_slang --top miter --compat vcs --ignore-timing {os.path.join(root, RTL[0])} miter.sv ccs_pass_control_stage.sv {" ".join(os.path.join(root, path) for path in RTL[1:])}
chformal -remove a:src=*ccs_pass_control*
prep -top miter
memory_map
opt_clean
setundef -init -zero

[files]
miter.sv
ccs_pass_control_stage.sv
""")
    log_path = os.path.join(args.work, "proof.log")
    try:
        with open(log_path, "w") as log:
            subprocess.run(["sby", "-f", "proof.sby"], cwd=args.work, stdout=log, stderr=subprocess.STDOUT,
                           timeout=args.timeout)
    except FileNotFoundError as error:
        result("FAIL", "cannot-run", str(error))
    except subprocess.TimeoutExpired:
        result("FAIL", "time-out", f"no result after {args.timeout:.0f} s")
    with open(log_path, errors="replace") as handle:
        text = handle.read()
    if "engine_0 (abc pdr) returned PASS" in text:
        result("PASS", "0", f"stage {args.stage}: every output equal under every input from a start of zeros")
    if "engine_0 (abc pdr) returned FAIL" in text:
        result("FAIL", "1", f"stage {args.stage}: an output differs (see {log_path})")
    result("FAIL", "unparsed", f"no verdict in {log_path}")


if __name__ == "__main__":
    main()
