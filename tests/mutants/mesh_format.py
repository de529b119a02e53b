#!/usr/bin/env python3
# ============================================================================
# mesh_format.py: hand mutants of the mesh-format logic
# ============================================================================

import argparse
import concurrent.futures
import json
import os
import shutil
import subprocess
import sys
from collections import namedtuple

Mutant = namedtuple("Mutant", "name file search replace reason")

# ---- mutants -----------------------------------------------------------------
# Each one is a search and replace on one file of a scratch copy of rtl/
# under build/. The search text must occur exactly once, else the check fails.
WALKER  = "dwe_top_walker.sv"
DECODER = "dwe_top_decoder.sv"

X_CLAMP = ("if (x_negative)\n        clamped_x <= '0;\n      else\n"
           "        clamped_x <= (point[15:0] > x_limit) ? x_limit : point[15:0];")
Y_CLAMP = ("if (y_negative)\n        clamped_y <= '0;\n      else\n"
           "        clamped_y <= (point[31:16] > y_limit) ? y_limit : point[31:16];")
WORKING_LOAD = "      mesh_signed     <= mesh_format_register;\n    end\n  end"
WORKING_LIVE = ("      mesh_signed     <= mesh_format_register;\n    end\n"
                "    if (reset_n)\n      mesh_signed <= mesh_format_register;\n  end")

MUTANTS = [
    Mutant("x_sign_bit14", WALKER,
           "assign x_negative = mesh_signed & point[15];",
           "assign x_negative = mesh_signed & point[14];",
           "horizontal sign read from bit 14, not bit 15"),
    Mutant("y_negative_0", WALKER,
           "assign y_negative = mesh_signed & point[31];",
           "assign y_negative = 1'b0;",
           "negative vertical points never clamp to 0"),
    Mutant("x_negative_0", WALKER,
           "assign x_negative = mesh_signed & point[15];",
           "assign x_negative = 1'b0;",
           "negative horizontal points never clamp to 0"),
    Mutant("x_ignores_mode", WALKER,
           "assign x_negative = mesh_signed & point[15];",
           "assign x_negative = point[15];",
           "horizontal bit 15 read as a sign in unsigned mode too"),
    Mutant("y_ignores_mode", WALKER,
           "assign y_negative = mesh_signed & point[31];",
           "assign y_negative = point[31];",
           "vertical bit 15 read as a sign in unsigned mode too"),
    Mutant("x_always_negative", WALKER,
           "assign x_negative = mesh_signed & point[15];",
           "assign x_negative = mesh_signed;",
           "every horizontal point clamps to 0 in signed mode"),
    Mutant("x_far_clamp_first", WALKER, X_CLAMP,
           "clamped_x <= (point[15:0] > x_limit) ? x_limit : (x_negative ? '0 : point[15:0]);",
           "horizontal far-edge clamp ahead of the clamp to 0"),
    Mutant("y_far_clamp_first", WALKER, Y_CLAMP,
           "clamped_y <= (point[31:16] > y_limit) ? y_limit : (y_negative ? '0 : point[31:16]);",
           "vertical far-edge clamp ahead of the clamp to 0"),
    Mutant("x_signed_compare", WALKER,
           "clamped_x <= (point[15:0] > x_limit) ? x_limit : point[15:0];",
           "clamped_x <= (mesh_signed ? ($signed(point[15:0]) > $signed(x_limit))"
           " : (point[15:0] > x_limit)) ? x_limit : point[15:0];",
           "signed far-edge compare, wrong on planes wider than 2,048 samples"),
    Mutant("y_signed_compare", WALKER,
           "clamped_y <= (point[31:16] > y_limit) ? y_limit : point[31:16];",
           "clamped_y <= (mesh_signed ? ($signed(point[31:16]) > $signed(y_limit))"
           " : (point[31:16] > y_limit)) ? y_limit : point[31:16];",
           "signed far-edge compare, wrong on planes taller than 2,048 samples"),
    Mutant("format_reset_1", DECODER,
           "mesh_format_register <= 1'b0;",
           "mesh_format_register <= 1'b1;",
           "MESH_FORMAT resets to 1"),
    Mutant("format_no_reset", DECODER,
           "mesh_format_register <= 1'b0;",
           "",
           "MESH_FORMAT keeps its value through a reset"),
    Mutant("format_bit1", DECODER,
           "mesh_format_register <= input_word[0];",
           "mesh_format_register <= input_word[1];",
           "MESH_FORMAT stored from bit 1"),
    Mutant("format_any_bit", DECODER,
           "mesh_format_register <= input_word[0];",
           "mesh_format_register <= |input_word;",
           "any set bit of the value selects signed mode"),
    Mutant("index_limit_6", DECODER,
           "if (register_index > 8'd7) begin",
           "if (register_index > 8'd6) begin",
           "index 7 still refused with error 3"),
    Mutant("index_limit_8", DECODER,
           "if (register_index > 8'd7) begin",
           "if (register_index > 8'd8) begin",
           "index 8 accepted"),
    Mutant("working_set_live", DECODER, WORKING_LOAD, WORKING_LIVE,
           "working copy follows MESH_FORMAT during a frame"),
    Mutant("working_no_load", DECODER,
           "mesh_signed     <= mesh_format_register;",
           "mesh_signed     <= 1'b0;",
           "working copy never loaded at a frame start"),
]

# ---- simulator ---------------------------------------------------------------
SRAM_MODELS = ["RM_IHPSG13_2P_512x32_c2_bm_bist.v", "RM_IHPSG13_2P_256x32_c2_bm_bist.v",
               "RM_IHPSG13_2P_core_behavioral_bm_bist_ideal.v"]
GATE_MODEL  = "tests/scan/clock_gate_model.v"
VERILATOR_FLAGS = ["--binary", "--timing", "--timescale", "1ns/1ps", "-O1", "-j", "1",
                   "-Wno-fatal", "-Wno-lint", "-Wno-style", "-Wno-UNOPTFLAT", "-Wno-MODDUP",
                   "-Wno-TIMESCALEMOD", "-Wno-ZERODLY", "-DFUNCTIONAL",
                   "--x-initial", "unique", "--x-assign", "unique"]
RTL_FOLDER = "rtl"


class Failure(Exception):
    pass


# Every design file must lie in the one RTL folder, which is the first file's
# folder when none is given.
def read_design(path, folder=RTL_FOLDER):
    if not os.path.isfile(path):
        raise Failure(f"design file {path} not found")
    with open(path) as stream:
        design = json.load(stream)
    bench = design["bench"]
    files = design["files"]
    if folder is None and files:
        folder = os.path.dirname(files[0])
    outside = [name for name in files if os.path.dirname(name) != folder]
    if outside:
        raise Failure(f"design files outside {folder}: {' '.join(outside)}")
    kit = os.environ.get("PDK_ROOT")
    if not kit:
        raise Failure("PDK_ROOT is not set")
    models = [os.path.join(kit, "ihp-sg13g2/libs.ref/sg13g2_sram/verilog", name) for name in SRAM_MODELS]
    models.append(GATE_MODEL)
    for name in models + files + bench["files"] + bench["data"]:
        if not os.path.exists(name):
            raise Failure(f"{name} not found")
    if not bench["plusargs"]:
        raise Failure("no bench runs in the design file")
    return {
        "models": models,
        "source": folder,
        "rtl": [os.path.basename(name) for name in files],
        "bench": bench["files"],
        "top": bench["top"],
        "runs": bench["plusargs"],
        "data": bench["data"],
        "seconds": bench["seconds"],
        "period": design["clocks"][0]["period_ns"],
    }


def apply(mutant, rtl):
    path = os.path.join(rtl, mutant.file)
    if not os.path.isfile(path):
        raise Failure(f"{mutant.file} not found")
    with open(path) as stream:
        text = stream.read()
    count = text.count(mutant.search)
    if count != 1:
        raise Failure(f"search text found {count} times in {mutant.file}, expected once")
    if mutant.replace == mutant.search:
        raise Failure("replacement equals the search text")
    with open(path, "w") as stream:
        stream.write(text.replace(mutant.search, mutant.replace))


def build(design, folder, rtl):
    sources = design["models"] + [os.path.join(rtl, name) for name in design["rtl"]] + design["bench"]
    command = (["verilator"] + VERILATOR_FLAGS + ["--top-module", design["top"],
               "--Mdir", os.path.join(folder, "obj"), "-o", "bench"] + sources)
    with open(os.path.join(folder, "build.log"), "w") as log:
        result = subprocess.run(command, stdout=log, stderr=subprocess.STDOUT)
    binary = os.path.join(folder, "obj", "bench")
    if result.returncode != 0 or not os.path.isfile(binary):
        raise Failure(f"build failed, see {folder}/build.log")
    return binary


# One run of the bench. A run passes only on exit 0 with BENCH PASS and no
# BENCH FAIL, and a run past the bench's seconds budget is an error, neither
# a kill nor a pass.
def run(design, binary, plusargs, log):
    command = [binary, "+verilator+seed+1"] + plusargs.split() + [f"+period_ns={design['period']}"]
    log.write(f"==== {plusargs}\n")
    log.flush()
    try:
        result = subprocess.run(command, capture_output=True, text=True, timeout=design["seconds"])
    except subprocess.TimeoutExpired:
        raise Failure(f"{plusargs}: time-out after {design['seconds']} s")
    log.write(result.stdout + result.stderr)
    lines = result.stdout.splitlines()
    passed = result.returncode == 0 and "BENCH PASS" in lines and not any("BENCH FAIL" in line for line in lines)
    if passed:
        return None
    detail = [line for line in lines if "BENCH FAIL" in line or line.startswith("error")]
    return detail[0] if detail else f"exit {result.returncode}, no BENCH PASS"


# The runs go in the given order up to the first that fails. The unmutated
# copy must pass every run, and a mutant must fail one.
def judge(design, binary, runs, folder, mutant, select=""):
    with open(os.path.join(folder, "runs.log"), "w") as log:
        for plusargs in runs:
            failure = run(design, binary, plusargs + select, log)
            if failure and not mutant:
                return False, f"FAIL     {plusargs}: {failure}"
            if failure:
                return True, f"killed   {plusargs}: {failure}"
    if not mutant:
        return True, f"PASS     {len(runs)} of {len(runs)} runs pass"
    return False, f"SURVIVED {len(runs)} runs pass ({mutant.reason})"


def check(design, out, mutant):
    name = mutant.name if mutant else "unmutated"
    folder = os.path.join(out, name)
    shutil.rmtree(folder, ignore_errors=True)
    rtl = os.path.join(folder, "rtl")
    shutil.copytree(design["source"], rtl)
    try:
        if mutant:
            apply(mutant, rtl)
        binary = build(design, folder, rtl)
        return judge(design, binary, design["runs"], folder, mutant)
    except Failure as error:
        return False, f"ERROR    {error}"


# the runs that read MESH_FORMAT and the index limit go first, so that a
# killed mutant stops early
def order_runs(runs):
    return sorted(runs, key=lambda text: 0 if "signed" in text else 1 if "commands" in text else 2)


# Builds the unmutated copy and each chosen mutant on its own and runs them
# on the runs that order_runs returns, in that order, and writes results.txt
# under out. A mutant must fail a run, and the unmutated copy must pass every
# run.
def run_mutants(tool, description, mutants, default_out, order_runs):
    parser = argparse.ArgumentParser(description=description)
    parser.add_argument("--design", default="designs/dwe_top.json")
    parser.add_argument("--out", default=default_out)
    parser.add_argument("--jobs", type=int, default=4)
    parser.add_argument("names", nargs="*", help="mutants to run, every one if none")
    arguments = parser.parse_args()

    try:
        design = read_design(arguments.design)
        design["runs"] = order_runs(design["runs"])
    except Failure as error:
        print(f"{tool}: {error}")
        print(f"{tool}: FAIL")
        return 1
    unknown = [name for name in arguments.names if name not in {mutant.name for mutant in mutants}]
    if unknown:
        print(f"{tool}: unknown mutants {' '.join(unknown)}")
        print(f"{tool}: FAIL")
        return 1
    chosen = [mutant for mutant in mutants if not arguments.names or mutant.name in arguments.names]
    os.makedirs(arguments.out, exist_ok=True)

    # unmutated copy and mutants
    lines = []
    killed = 0
    passed = True
    with concurrent.futures.ThreadPoolExecutor(max_workers=arguments.jobs) as pool:
        futures = [pool.submit(check, design, arguments.out, mutant) for mutant in [None] + chosen]
        for mutant, future in zip([None] + chosen, futures):
            good, text = future.result()
            line = f"{mutant.name if mutant else 'unmutated':20s} {text}"
            print(line, flush=True)
            lines.append(line)
            passed &= good
            killed += bool(mutant and good)

    summary = f"{tool}: {killed} of {len(chosen)} mutants killed"
    verdict = f"{tool}: {'PASS' if passed else 'FAIL'}"
    with open(os.path.join(arguments.out, "results.txt"), "w") as stream:
        stream.write("\n".join(lines + [summary, verdict]) + "\n")
    print(summary)
    print(verdict)
    return 0 if passed else 1


def main():
    return run_mutants("mesh_format", "Hand mutants of the mesh-format logic on the top's bench", MUTANTS,
                       "build/mutants/mesh_format", order_runs)


if __name__ == "__main__":
    sys.exit(main())
