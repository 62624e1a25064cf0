#!/usr/bin/env python3
import argparse
import json
import os
import shlex
import subprocess
import sys

# PATCHED TEXT OF THE COUNT
DECLARATIONS = """  logic [3:0] overrun_count;
"""
STEP = "assign count_step = drop & (overrun_count != 4'd15);"
TOTAL = "assign overrun_total = overrun_count + {3'd0, count_step};"
RESET = """    if (!rst_n) begin
      overrun_count <= '0;
    end else if (stage_valid[CLASS_STAGE+5]) begin"""
LOAD = """    end else if (stage_valid[CLASS_STAGE+5]) begin
      overrun_count <= '0;
    end else begin"""
REGISTER = """    if (!rst_n) begin
      overrun_count <= '0;
    end else if (stage_valid[CLASS_STAGE+5]) begin
      overrun_count <= '0;
    end else begin
      overrun_count <= overrun_total;
    end"""
FIELD = "result.overrun_count = overrun_total;"
FLAG = "result.overrun = overrun | drop;"


def register_stuck(bit, value):
    mask = f"4'b{1 << bit:04b}"
    held = f"count_register | {mask}" if value else f"count_register & ~{mask}"
    return [(DECLARATIONS, DECLARATIONS + f"  logic [3:0] count_register;\n  assign overrun_count = {held};\n"),
            (REGISTER, REGISTER.replace("overrun_count <=", "count_register <="))]


# MUTANTS
# Each is a list of edits, and each edit's text must occur exactly once in the patched file.
MUTANTS = {}
for bit in range(4):
    mask = f"4'b{1 << bit:04b}"
    MUTANTS[f"field_bit{bit}_stuck0"] = [(FIELD, f"result.overrun_count = overrun_total & ~{mask};")]
    MUTANTS[f"field_bit{bit}_stuck1"] = [(FIELD, f"result.overrun_count = overrun_total | {mask};")]
    MUTANTS[f"field_bit{bit}_inverted"] = [(FIELD, f"result.overrun_count = overrun_total ^ {mask};")]
for bit in range(4):
    MUTANTS[f"register_bit{bit}_stuck0"] = register_stuck(bit, 0)
    MUTANTS[f"register_bit{bit}_stuck1"] = register_stuck(bit, 1)
MUTANTS.update({
    "saturate_at_14": [(STEP, STEP.replace("4'd15", "4'd14"))],
    "saturate_at_13": [(STEP, STEP.replace("4'd15", "4'd13"))],
    "saturate_at_12": [(STEP, STEP.replace("4'd15", "4'd12"))],
    "saturate_never": [(STEP, "assign count_step = drop;")],
    "saturate_inverted": [(STEP, STEP.replace("!=", "=="))],
    "field_unsaturated": [(FIELD, "result.overrun_count = overrun_count + {3'd0, drop};")],
    "step_without_drop": [(STEP, "assign count_step = overrun_count != 4'd15;")],
    "step_by_two": [(TOTAL, "assign overrun_total = overrun_count + {2'd0, count_step, 1'b0};")],
    "no_clear_on_load": [(LOAD, "    end else begin")],
    "load_drop_lost": [(FIELD, "result.overrun_count = overrun_count;")],
    "load_drop_twice": [(LOAD, LOAD.replace("overrun_count <= '0;", "overrun_count <= {3'd0, count_step};"))],
    "clear_on_lookup_only": [(LOAD, LOAD.replace("stage_valid[CLASS_STAGE+5]", "lookup[CLASS_STAGE+5]"))],
    "clear_on_write_only": [(LOAD, LOAD.replace("stage_valid[CLASS_STAGE+5]", "write[CLASS_STAGE+5]"))],
    "clear_one_stage_early": [(LOAD, LOAD.replace("stage_valid[CLASS_STAGE+5]", "stage_valid[CLASS_STAGE+4]"))],
    "no_reset_clear": [(RESET, "    if (stage_valid[CLASS_STAGE+5]) begin")],
    "reset_to_one": [(RESET, RESET.replace("overrun_count <= '0;", "overrun_count <= 4'd1;"))],
    "reset_after_load": [(REGISTER, """    if (stage_valid[CLASS_STAGE+5]) begin
      overrun_count <= '0;
    end else if (!rst_n) begin
      overrun_count <= '0;
    end else begin
      overrun_count <= overrun_total;
    end""")],
    "flag_from_count": [(FLAG, "result.overrun = overrun_total != 4'd0;")],
    "flag_from_register": [(FLAG, "result.overrun = overrun_count != 4'd0;")],
})

# Mutants that no run can catch, each with its reason. A proof must show each equal to the patched RTL.
EQUIVALENT = {
    "reset_after_load": "reset and result load both clear the count, so their order changes nothing",
    "flag_from_count": "the flag is set exactly when the count is not zero",
}

# The flag equals the OR of the count only in states reached from reset, so that proof carries the invariant.
INVARIANT = {
    "flag_from_count": "u_join.overrun u_join.overrun_count",
}


# JOIN CHAIN BENCH
# The count's hold at 15 is out of reach from the top's ports, so this bench drives the join chain's drop input.
# It runs second, after the top bench's overrun run.
UNIT_BENCH = "tb/join_chain_tb.sv"
UNIT_RUN = ("join_chain_tb", "+test=join_drops +seed=1")


# MAKE'S SIMULATOR AND FILE LISTS
def make_value(expression, design_dir):
    command = ["make", "-s", "--no-print-directory", f"DESIGN_DIR={design_dir}",
               f"--eval=hand-mutant-value: ; @echo {expression}", "hand-mutant-value"]
    done = subprocess.run(command, capture_output=True, text=True)
    if done.returncode != 0 or not done.stdout.strip():
        sys.exit(f"make gave no value for {expression}: {done.stderr.strip()}")
    return done.stdout.strip().splitlines()[-1]


def simulate(files, run, log, design_dir):
    top, plusargs = run
    command = ["make", "-s", "--no-print-directory", f"DESIGN_DIR={design_dir}", f"HAND_FILES={files}",
               f"HAND_ARGS={plusargs}", f"HAND_TOP={top}",
               "--eval=hand-mutant-run: ; $(call sim_run,$(HAND_FILES),$(HAND_TOP),$(HAND_ARGS))",
               "hand-mutant-run"]
    with open(log, "w") as out:
        status = subprocess.run(command, stdout=out, stderr=subprocess.STDOUT).returncode
    lines = open(log).read().splitlines()
    test = plusargs.split()[0].split("=")[1]
    started = any(line.startswith(f"test {test},") for line in lines)
    passed = status == 0 and bool(lines) and lines[-1].startswith("BENCH PASS")
    return started, passed


def mutate(text, edits, name):
    for old, new in edits:
        if text.count(old) != 1:
            sys.exit(f"{name}: the text to change occurs {text.count(old)} times")
        text = text.replace(old, new)
    return text


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("out", help="build folder for the mutants' copies and logs")
    parser.add_argument("--source", default="build/eco/source/rtl/join_chain.sv", help="patched join chain")
    parser.add_argument("--design-dir", default="designs/eco")
    parser.add_argument("--runs", nargs="+", help="plusargs of the runs, in order (default: the overrun run, then the rest)")
    parser.add_argument("--only", nargs="+", help="mutants to run")
    arguments = parser.parse_args()

    design = json.load(open(os.path.join(arguments.design_dir, "mashhad_pcl.json")))
    runs = arguments.runs or sorted(design["bench"]["plusargs"], key=lambda run: not run.startswith("+test=overrun"))
    runs = [(design["bench"]["top"], run) for run in runs]
    runs.insert(1, UNIT_RUN)
    bench_files = make_value("$(bench_files)", arguments.design_dir).split()
    unit_bench = os.path.join(os.path.dirname(os.path.dirname(arguments.source)), UNIT_BENCH)
    if not os.path.isfile(unit_bench):
        sys.exit(f"no join chain bench at {unit_bench}")
    bench_files.append(unit_bench)
    rtl_files = make_value("$(call rtl_files,mashhad_pcl)", arguments.design_dir).split()
    if bench_files.count(arguments.source) != 1 or rtl_files.count(arguments.source) != 1:
        sys.exit(f"{arguments.source} is not in the bench's file list once")
    boxes = make_value("$(MUTANT_BOXES)", arguments.design_dir)
    source = open(arguments.source).read()
    names = arguments.only or list(MUTANTS)

    # UNCHANGED COPY FIRST
    # Every run must pass without a mutant, or a failure proves nothing.
    os.makedirs(arguments.out, exist_ok=True)
    files = os.path.join(arguments.out, "unchanged.f")
    open(files, "w").write("\n".join(bench_files) + "\n")
    for index, run in enumerate(runs):
        log = os.path.join(arguments.out, f"unchanged.{index}.log")
        started, passed = simulate(files, run, log, arguments.design_dir)
        if not (started and passed):
            sys.exit(f"run '{run[1]}' fails without a mutant (log in {log})")

    verdicts = {}
    for name in names:
        folder = os.path.join(arguments.out, name)
        os.makedirs(folder, exist_ok=True)
        copy = os.path.join(folder, "join_chain.sv")
        open(copy, "w").write(mutate(source, MUTANTS[name], name))
        files = os.path.join(folder, "files.f")
        mutant_files = [copy if path == arguments.source else path for path in bench_files]
        open(files, "w").write("\n".join(mutant_files) + "\n")

        # RUNS UNTIL ONE FAILS
        verdict = "survived"
        for index, run in enumerate(runs):
            log = os.path.join(folder, f"run{index}.log")
            started, passed = simulate(files, run, log, arguments.design_dir)
            if not started:
                verdict = f"error: run '{run[1]}' did not start (log in {log})"
                break
            if not passed:
                verdict = f"killed by '{run[1]}'"
                break

        # PROOF OF A LISTED EQUIVALENT
        if verdict == "survived" and name in EQUIVALENT:
            proof = os.path.join(folder, "proof")
            os.makedirs(proof, exist_ok=True)
            environment = dict(os.environ, MUTANT_DIR=proof, MUTANT_REAL_FILES=" ".join(rtl_files),
                               MUTANT_FILES=" ".join(copy if path == arguments.source else path for path in rtl_files),
                               MUTANT_BOXES=boxes, MUTANT_INVARIANT=INVARIANT.get(name, ""))
            done = subprocess.run(["sh", "scripts/mutant_proof.sh"], env=environment, capture_output=True, text=True)
            open(os.path.join(proof, "proof.log"), "w").write(done.stdout + done.stderr)
            lines = done.stdout.strip().splitlines()
            if done.returncode == 0 and lines and lines[-1] == "MUTANT PROOF PASS":
                verdict = "proved equivalent"
            else:
                verdict = f"survived, proof failed: {lines[-1] if lines else 'no output'}"
        elif verdict.startswith("killed") and name in EQUIVALENT:
            verdict += ", though listed as equivalent"
        verdicts[name] = verdict
        print(f"{name:24} {verdict}", flush=True)

    # SUMMARY
    killed = sum(verdict.startswith("killed") and "listed" not in verdict for verdict in verdicts.values())
    proved = sum(verdict == "proved equivalent" for verdict in verdicts.values())
    missed = len(verdicts) - killed - proved
    print(f"{len(verdicts)} mutants: {killed} killed, {proved} proved equivalent, {missed} survived or not judged")
    return 1 if missed else 0


if __name__ == "__main__":
    sys.exit(main())
