#!/usr/bin/env python3
# ----------------------------------------------------------------------
# latency_mutants.py
# Update-latency checks against one-cycle delay mutants
# ----------------------------------------------------------------------
import argparse
import os
import re
import shutil
import subprocess
import sys
from concurrent.futures import ThreadPoolExecutor
from dataclasses import dataclass, field
from pathlib import Path

ROOT   = Path(__file__).resolve().parents[2]
CHECKS = ROOT / "tb" / "hunter_sync_update_checks.sv"
RUNNER = ROOT / "tests" / "assertions" / "run_assertions.sh"


@dataclass
class Mutant:
    name: str
    figure: str
    check: str              # text that the check passes to miss()
    source: str             # file under rtl/
    edits: list = field(default_factory=list)   # (old, new, count)
    run: int = 1            # bench run of design.json


def flop(name, value, width="", reset="1'b0", clear=True):
    declare = f"  logic {width + ' ' if width else ''}{name};\n\n"
    update = f"{value} & ~restart" if clear and not width else value
    return (declare +
            "  always_ff @(posedge clk or negedge rst_n) begin\n"
            f"    if (!rst_n) {name} <= {reset};\n"
            f"    else        {name} <= {update};\n"
            "  end\n\n")


# ======================================================================
# Mutants, one per figure of specification section 10.4
# ======================================================================
# Each edit list makes one update a cycle late. A register added to a
# gated unit also joins the unit's busy flag, else the unit clock stops
# before the extra stage has passed its value on.
LOOP_BUSY = "| addend_valid_q | step_loaded_q | restart | restart_ack;"

MUTANTS = [
    Mutant("span_result", "Span result, 14", "span result", "gi_correlator.sv", [
        (".done    (span_valid),", ".done    (span_done),", 1),
        ("  vec_cordic #(\n", "  logic span_done;\n\n"
         "  always_ff @(posedge clk or negedge rst_n) begin\n"
         "    if (!rst_n) span_valid <= 1'b0;\n"
         "    else        span_valid <= span_done & ~restart;\n"
         "  end\n\n  vec_cordic #(\n", 1),
        ("assign busy      = busy_q | cordic_busy | settling;",
         "assign busy      = busy_q | cordic_busy | settling | span_done | span_valid;", 1)]),

    Mutant("gi_angle", "GI_ANGLE, 15", "GI_ANGLE change", "loop_filters.sv", [
        ("  assign gi_angle = span_angle_q;\n",
         "  always_ff @(posedge clk or negedge rst_n) begin\n"
         "    if (!rst_n) gi_angle <= '0;\n"
         "    else        gi_angle <= span_angle_q;\n"
         "  end\n", 1),
        (LOOP_BUSY, "| addend_valid_q | step_loaded_q | restart | restart_ack\n"
         "                   | (gi_angle != span_angle_q);", 1)]),

    Mutant("lock_state", "Acquisition state (lock), 16", "fractional lock", "sym_timing.sv", [
        ("  assign acq_state = state_q;\n",
         "  always_ff @(posedge clk or negedge rst_n) begin\n"
         "    if (!rst_n) acq_state <= STATE_IDLE;\n"
         "    else        acq_state <= state_q;\n"
         "  end\n", 1),
        ("  assign busy = busy_q | reduce_active_q | reduce_track",
         "  assign busy = busy_q | reduce_active_q | reduce_track | (acq_state != state_q)", 1)]),

    Mutant("lock_nco", "NCO step (lock, track), 20", "NCO step", "loop_filters.sv", [
        ("  assign step_select      = frequency_update | lock_q | integer_update;\n",
         flop("lock_late_q", "lock_q") +
         "  assign step_select      = frequency_update | lock_late_q | integer_update;\n", 1),
        ("    end else if (lock_q) begin\n      step_operand",
         "    end else if (lock_late_q) begin\n      step_operand", 1),
        ("addend_integer_q <= ~frequency_update & ~lock_q;",
         "addend_integer_q <= ~frequency_update & ~lock_late_q;", 1),
        (LOOP_BUSY, "| addend_valid_q | step_loaded_q | restart | restart_ack | lock_late_q;", 1)]),

    Mutant("track_nco", "NCO step (track), 20", "NCO step", "loop_filters.sv", [
        ("  assign step_select      = frequency_update | lock_q | integer_update;\n",
         flop("frequency_late_q", "frequency_update") +
         "  logic signed [23:0] frequency_value_q;\n\n"
         "  always_ff @(posedge clk) frequency_value_q <= span_out_value[31:8];\n\n"
         "  assign step_select      = frequency_late_q | lock_q | integer_update;\n", 1),
        ("    if (frequency_update) begin\n      step_operand = span_out_value[31:8];",
         "    if (frequency_late_q) begin\n      step_operand = frequency_value_q;", 1),
        ("    addend_track_q   <= frequency_update;\n    addend_integer_q <= ~frequency_update & ~lock_q;",
         "    addend_track_q   <= frequency_late_q;\n    addend_integer_q <= ~frequency_late_q & ~lock_q;", 1),
        (LOOP_BUSY, "| addend_valid_q | step_loaded_q | restart | restart_ack | frequency_late_q;", 1)]),

    Mutant("lock_window", "Window start W (lock), 24", "window start", "sym_timing.sv", [
        ("  assign reduce_track = ",
         flop("lock_late_q", "lock_now") + "  assign reduce_track = ", 1),
        ("assign reduce_start = lock_now | reduce_track;",
         "assign reduce_start = lock_late_q | reduce_track;", 1),
        ("    if (lock_now) begin\n      reduce_load",
         "    if (lock_late_q) begin\n      reduce_load", 1),
        ("      reduce_lock_q   <= lock_now;\n      reduce_step_q   <= STEP_FOLD;\n      if (!lock_now) begin",
         "      reduce_lock_q   <= lock_late_q;\n      reduce_step_q   <= STEP_FOLD;\n      if (!lock_late_q) begin", 1),
        ("  assign busy = busy_q | reduce_active_q | reduce_track",
         "  assign busy = busy_q | reduce_active_q | reduce_track | lock_late_q", 1)]),

    Mutant("track_window", "Window start W (track), 10", "window start", "sym_timing.sv", [
        ("  assign reduce_track = ",
         flop("offset_late_q", "offset_q", width="[15:0]", reset="'0") + "  assign reduce_track = ", 1),
        ("& (offset_q != offset_used_q);", "& (offset_late_q != offset_used_q);", 1),
        ("24'($signed(offset_q));", "24'($signed(offset_late_q));", 1),
        ("offset_used_q <= offset_q;", "offset_used_q <= offset_late_q;", 1),
        ("  assign busy = busy_q | reduce_active_q | reduce_track",
         "  assign busy = busy_q | reduce_active_q | reduce_track | (offset_late_q != offset_q)", 1)]),

    Mutant("integer_result", "Integer result, 10", "integer result", "cp_correlator.sv", [
        ("  assign agree    = ", flop("found_early_q", "argmax_valid & report & cp_run")
         + "  assign agree    = ", 1),
        ("      cp_found <= argmax_valid & report & cp_run;", "      cp_found <= found_early_q;", 1),
        ("| argmax_busy | argmax_valid | cp_found |", "| argmax_busy | argmax_valid | cp_found | found_early_q |", 1)]),

    Mutant("int_offset", "INT_OFFSET, 12", "INT_OFFSET change", "loop_filters.sv", [
        ("  hs_clock_gate u_lgate_status_cp (\n", flop("cp_late_q", "cp_valid_q")
         + "  hs_clock_gate u_lgate_status_cp (\n", 1),
        (".enable  (cp_valid_q | restart),", ".enable  (cp_late_q | restart),", 1),
        (LOOP_BUSY, "| addend_valid_q | step_loaded_q | restart | restart_ack | cp_late_q;", 1)]),

    Mutant("integer_nco", "NCO step (integer), 14", "NCO step", "loop_filters.sv", [
        ("  assign step_select      = frequency_update | lock_q | integer_update;\n",
         flop("integer_late_q", "integer_update") +
         "  assign step_select      = frequency_update | lock_q | integer_late_q;\n", 1),
        (LOOP_BUSY, "| addend_valid_q | step_loaded_q | restart | restart_ack | integer_late_q;", 1)]),

    Mutant("phase_detection", "Pilot phase detection, 6", "pilot phase detection", "sp_estimator.sv", [
        ("  logic [3:0] best_bin_now;\n", "  logic [3:0] best_bin_now;\n  logic       phase_first_q;\n", 1),
        ("      sp_phase_valid  <= 1'b0;\n", "      sp_phase_valid  <= 1'b0;\n      phase_first_q   <= 1'b0;\n", 1),
        ("      sp_phase_valid  <= phase_first & ~restart;\n",
         "      phase_first_q   <= phase_first & ~restart;\n"
         "      sp_phase_valid  <= phase_first_q & ~restart;\n", 1),
        ("| ev_phase_reload | ev_sp_order | restart | restart_ack;",
         "| ev_phase_reload | ev_sp_order | restart | restart_ack | phase_first_q;", 1)]),

    Mutant("timing_error", "Timing error, 13", "timing error", "sp_estimator.sv", [
        ("  logic cordic_busy;\n\n  vec_cordic u_cordic (",
         "  logic cordic_busy;\n  logic sp_err_done;\n\n"
         "  always_ff @(posedge clk or negedge rst_n) begin\n"
         "    if (!rst_n) sp_err_valid <= 1'b0;\n"
         "    else        sp_err_valid <= sp_err_done & ~restart;\n"
         "  end\n\n  vec_cordic u_cordic (", 1),
        (".done    (sp_err_valid),", ".done    (sp_err_done),", 1),
        ("| ev_phase_reload | ev_sp_order | restart | restart_ack;",
         "| ev_phase_reload | ev_sp_order | restart | restart_ack | sp_err_done;", 1)]),

    Mutant("sp_error", "SP_ERROR, 15", "SP_ERROR change", "loop_filters.sv", [
        ("  hs_clock_gate u_lgate_status_sp (\n", flop("sp_late_q", "sp_valid_q")
         + "  hs_clock_gate u_lgate_status_sp (\n", 1),
        (".enable  (sp_valid_q | restart),", ".enable  (sp_late_q | restart),", 1),
        (LOOP_BUSY, "| addend_valid_q | step_loaded_q | restart | restart_ack | sp_late_q;", 1)]),

    Mutant("rate_step", "R (RATE_STEP), 17", "rate step", "loop_filters.sv", [
        ("  hs_clock_gate u_lgate_rate (\n", flop("rate_late_q", "rate_out_valid")
         + "  hs_clock_gate u_lgate_rate (\n", 1),
        (".enable  (rate_out_valid | restart),", ".enable  (rate_late_q | restart),", 1),
        ("rate_loaded       <= rate_out_valid & ~restart;", "rate_loaded       <= rate_late_q & ~restart;", 1),
        (LOOP_BUSY, "| addend_valid_q | step_loaded_q | restart | restart_ack | rate_late_q;", 1)]),

    Mutant("farrow_step", "Farrow step register, 18", "Farrow step change", "fe_farrow.sv", [
        ("  logic [25:0] step_q;\n", "  logic [25:0] step_q;\n  logic [25:0] step_late_q;\n", 1),
        ("      step_q     <= ONE[25:0];\n", "      step_q     <= ONE[25:0];\n      step_late_q <= ONE[25:0];\n", 1),
        ("      step_q     <= rate_step;\n", "      step_late_q <= rate_step;\n      step_q     <= step_late_q;\n", 1),
        ("| output_next | restart;", "| output_next | restart | (rate_step != step_q);", 1)]),
]


# ======================================================================
# Mutant copy, assertion run and verdict
# ======================================================================
def check_line(text):
    pattern = re.compile(r'miss\((\$sformatf\()?"' + re.escape(text))
    for number, line in enumerate(CHECKS.read_text().splitlines(), 1):
        if pattern.search(line):
            return number
    return None


def run_clean(out):
    folder = out / "clean"
    shutil.rmtree(folder, ignore_errors=True)
    env = dict(os.environ, ASSERT_THREADS="1", ASSERT_RUNS="1")
    result = subprocess.run([str(RUNNER), str(folder / "check"), str(ROOT)], env=env,
                            capture_output=True, text=True)
    folder.mkdir(parents=True, exist_ok=True)
    (folder / "check.out").write_text(result.stdout + result.stderr)
    last = result.stdout.strip().splitlines()[-1:] or ["no output"]
    return result.returncode == 0, last[0]


def run_mutant(mutant, out):
    folder = out / mutant.name
    shutil.rmtree(folder, ignore_errors=True)
    shutil.copytree(ROOT / "rtl", folder / "rtl")
    path = folder / "rtl" / mutant.source
    text = path.read_text()
    for old, new, count in mutant.edits:
        found = text.count(old)
        if found != count:
            return mutant, "FAIL", f"edit text found {found} times, not {count}: {old.strip()[:50]!r}", ""
        text = text.replace(old, new)
    path.write_text(text)
    with open(folder / "mutant.diff", "w") as diff:
        subprocess.run(["diff", "-u", str(ROOT / "rtl" / mutant.source), str(path)], stdout=diff)

    env = dict(os.environ, ASSERT_THREADS="1", ASSERT_RUNS=str(mutant.run))
    result = subprocess.run([str(RUNNER), str(folder / "check"), str(folder)], env=env,
                            capture_output=True, text=True)
    (folder / "check.out").write_text(result.stdout + result.stderr)
    log = folder / "check" / f"run_{mutant.run}.log"
    if not log.exists():
        last = result.stdout.strip().splitlines()[-1:] or ["no output"]
        return mutant, "FAIL", "no run log, " + last[0], ""
    messages = [line.strip() for line in log.read_text(errors="replace").splitlines()
                if "update latency:" in line]
    own = [m for m in messages if "update latency: " + mutant.check in m]
    if result.returncode == 0:
        return mutant, "FAIL", "assertion run passed", ""
    if not own:
        first = messages[0] if messages else "no update check fired"
        return mutant, "FAIL", "own check silent; " + first[:120], ""
    return mutant, "PASS", own[0][own[0].index("update latency:"):], f"{len(messages)} messages"


def main():
    parser = argparse.ArgumentParser(description="Update-latency checks against one-cycle delay mutants")
    parser.add_argument("out")
    parser.add_argument("--jobs", type=int, default=4)
    parser.add_argument("--only", default="")
    args = parser.parse_args()

    chosen = [m for m in MUTANTS if not args.only or m.name in args.only.split(",")]
    if not chosen:
        print("latency mutants: FAIL (no mutant of that name)")
        return 1
    for mutant in chosen:
        if check_line(mutant.check) is None:
            print(f"latency mutants: FAIL (no check for '{mutant.check}' in {CHECKS.name})")
            return 1
    out = Path(args.out).resolve()
    if out in (ROOT, ROOT / "build", Path("/"), Path.home()):
        print(f"latency mutants: FAIL (output folder {out} would remove sources)")
        return 1
    out.mkdir(parents=True, exist_ok=True)

    # Run 1 must pass on the design as it stands, else no mutant counts
    with ThreadPoolExecutor(max_workers=args.jobs) as pool:
        clean = pool.submit(run_clean, out)
        results = list(pool.map(lambda m: run_mutant(m, out), chosen))
        clean_pass, clean_text = clean.result()

    print(f"{'PASS' if clean_pass else 'FAIL':5} {'none':16} {'clean design':30} run 1, {clean_text}")
    caught = 0
    for mutant, verdict, detail, extra in results:
        caught += verdict == "PASS"
        line = check_line(mutant.check)
        print(f"{verdict:5} {mutant.name:16} {mutant.figure:30} run {mutant.run}, "
              f"{CHECKS.name}:{line}: {detail}" + (f" ({extra})" if extra else ""))
    status = "PASS" if caught == len(results) and clean_pass else "FAIL"
    print(f"latency mutants: {status} ({caught} of {len(results)} caught by their own check)")
    return 0 if status == "PASS" else 1


if __name__ == "__main__":
    sys.exit(main())
