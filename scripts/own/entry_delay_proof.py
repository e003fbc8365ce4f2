"""Proof in SymbiYosys that one stage of the pass control's entry delay may load during
reset without changing any output of ccs_pass_control, when a reset lasts two edges."""

import argparse
import os
import re
import signal
import subprocess
import sys
import time

RTL = ["rtl/ccs_pkg.sv", "rtl/ccs_pass_control.sv", "rtl/ccs_clock_gate.sv", "sim/ICGx1_ASAP7_75t_L.sv"]
RESET_LOOP = """        delayed[i] <= '0;
      end
"""
GATE_LATCH = "u_cell.enable_latch"


def line_length(source):
    """Stages of the entry delay at the default band width."""
    values = {}
    for name, expression in re.findall(r"^\s*parameter\s+int\s+(\w+)\s*=\s*([^,\n]+)", source, re.M):
        for known, value in values.items():
            expression = re.sub(rf"\b{known}\b", str(value), expression)
        if not re.fullmatch(r"[\d\s+*/()-]+", expression):
            return None
        values[name] = eval(expression.replace("/", "//"))
    return values.get("BACKWARD_ENTRY_DELAY")


def miter(source, stage, length, assume_reset):
    """The original and the changed copy side by side on the same inputs, outputs compared.
    The lemmas below the comparison make it inductive."""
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
    lines.append("""
  // Reset edges seen
  logic reset_before = 1'b0;
  logic reset_twice = 1'b0;

  always @(posedge clk) begin
    reset_before <= rst;
    reset_twice <= rst && reset_before;
  end""")
    if assume_reset:
        lines.append("""
  // A reset, once asserted, lasts at least two edges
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
    lines.append("  always @(*) begin\n    outputs_equal: assert (" + "\n            && ".join(f"a_{name} == b_{name}" for name in outputs)
                 + ");\n  end")

    # Lemmas: every register and gate latch agrees between the copies, but the changed
    # stage may differ after the first edge of a reset, when the whole line of the
    # original is clear.
    registers = sorted(set(re.findall(r"^\s*(\w+)(?:\[[^\]]*\])*(?:\.\w+)?(?:\[[^\]]*\])*\s*<=", source, re.M)) - {"delayed"})
    gates = re.findall(r"^\s*ccs_clock_gate\s+(\w+)", source, re.M)
    equal = [f"u_a.{name} == u_b.{name}" for name in registers]
    equal += [f"u_a.{gate}.{GATE_LATCH} == u_b.{gate}.{GATE_LATCH}" for gate in gates]
    equal += [f"u_a.delayed[{index}] == u_b.delayed[{index}]" for index in range(length) if index != stage]
    clear = [f"u_a.delayed[{index}] == 8'd0" for index in range(length)]
    joint = "\n" + " " * 25 + "&& "
    lines.append(f"""
`ifndef OUTPUTS_ONLY
  always @(*) begin
    state_equal: assert ({joint.join(equal)});
    stage_equal: assert (u_a.delayed[{stage}] == u_b.delayed[{stage}] || reset_before && !reset_twice);
    line_clear: assert (!reset_before || ({joint.join(clear)}));
    reset_order: assert (!reset_twice || reset_before);
  end
`endif

  always @(*) begin
    stage_differs: cover (u_a.delayed[{stage}] != u_b.delayed[{stage}]);
  end

endmodule
""")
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
    length = line_length(source)
    if source.count(RESET_LOOP) != 1 or "module ccs_pass_control\n" not in source or not length:
        result("FAIL", "unparsed", "the entry delay's reset loop or length was not found in rtl/ccs_pass_control.sv")
    if not 0 < args.stage < length:
        result("FAIL", "unparsed", f"stage {args.stage} is not in the line of {length}")

    # The changed copy: the stage takes the one before it on every edge, reset or not
    os.makedirs(args.work, exist_ok=True)
    changed = source.replace("module ccs_pass_control\n", "module ccs_pass_control_stage\n", 1)
    changed = changed.replace(RESET_LOOP, RESET_LOOP + f"      delayed[{args.stage}] <= delayed[{args.stage - 1}];\n")
    with open(os.path.join(args.work, "ccs_pass_control_stage.sv"), "w") as handle:
        handle.write(changed)
    with open(os.path.join(args.work, "miter.sv"), "w") as handle:
        handle.write(miter(source, args.stage, length, not args.no_reset_length))

    # The design's own assertions are removed, so that only the comparison is proved. The
    # clock gates' latches are modelled as they are (multiclock), and every flop starts at 0.
    # The search for a difference leaves out the lemmas, since they fail before an output.
    root = os.getcwd()
    sources = " ".join([os.path.join(root, RTL[0]), "miter.sv", "ccs_pass_control_stage.sv"]
                       + [os.path.join(root, path) for path in RTL[1:]])
    depths = {"prove": 6, "cover": 2 * args.stage + 8, "search": 2 * length + 12}
    with open(os.path.join(args.work, "proof.sby"), "w") as handle:
        handle.write(f"""[tasks]
prove
cover
search

[options]
prove: mode prove
cover: mode cover
search: mode bmc
{chr(10).join(f"{task}: depth {depth}" for task, depth in depths.items())}
multiclock on

[engines]
smtbmc yices

[script]
~search: read_slang --top miter --compat vcs --ignore-timing {sources}
search: read_slang --top miter --compat vcs --ignore-timing -D OUTPUTS_ONLY {sources}
chformal -remove a:src=*ccs_pass_control*
prep -top miter
memory_map
opt -fast
setundef -init -zero

[files]
miter.sv
ccs_pass_control_stage.sv
""")

    started = time.time()

    def run(task):
        log_path = os.path.join(args.work, f"proof_{task}.log")
        with open(log_path, "w") as log:
            try:
                process = subprocess.Popen(["sby", "-f", "proof.sby", task], cwd=args.work, stdout=log,
                                           stderr=subprocess.STDOUT, start_new_session=True)
            except FileNotFoundError as error:
                result("FAIL", "cannot-run", str(error))
            try:
                process.wait(timeout=max(1.0, started + args.timeout - time.time()))
            except subprocess.TimeoutExpired:
                os.killpg(process.pid, signal.SIGKILL)
                process.wait()
                result("FAIL", "time-out", f"no result after {args.timeout:.0f} s ({task})")
        with open(log_path, errors="replace") as handle:
            return log_path, handle.read()

    # Induction first, then a cover to show that the changed stage does differ under the
    # assumptions, so that the proof is not vacuous
    proof_log, proof = run("prove")
    if "DONE (PASS, rc=0)" in proof and "successful proof by k-induction" in proof:
        proof_seconds = time.time() - started
        cover_log, cover = run("cover")
        reached = re.search(r"reached cover statement miter\.stage_differs .*step (\d+)", cover)
        if "DONE (PASS, rc=0)" in cover and reached:
            result("PASS", "0", f"stage {args.stage}: every output equal under every input from a start of zeros "
                   f"(induction {proof_seconds:.0f} s, the stage differs at step {reached.group(1)})")
        result("FAIL", "vacuous", f"stage {args.stage}: proved, but the changed stage never differs within "
               f"{depths['cover']} steps (see {cover_log})")

    # Without a proof, look for an output that differs
    search_log, search = run("search")
    failed = re.search(r"failed assertion miter\.outputs_equal .*step (\d+)", search)
    if "DONE (FAIL" in search and failed:
        result("FAIL", "1", f"stage {args.stage}: an output differs at step {failed.group(1)} (see {search_log})")
    result("FAIL", "unproved", f"stage {args.stage}: no proof (see {proof_log}) and no difference within "
           f"{depths['search']} steps (see {search_log})")


if __name__ == "__main__":
    main()
