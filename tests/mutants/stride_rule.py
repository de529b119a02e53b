#!/usr/bin/env python3
# ============================================================================
# stride_rule.py: hand mutants of the destination stride rule
# ============================================================================

import argparse
import concurrent.futures
import os
import shutil
import sys

import mesh_format
from mesh_format import Failure, Mutant, build, judge

# ---- mutants -----------------------------------------------------------------
# Each one replaces one expression of the decoder's stride rule. The search
# text must occur exactly once in the decoder, else the check fails.
DECODER = "dwe_top_decoder.sv"

SHORT   = "~register_faults[5] & (dst_stride_register <= {5'd0, tile_column_register})"
JOIN    = "register_faults | {2'b00, stride_short, 4'b0000}"
REFUSAL = "rule_faults != 7'd0"
DETAIL  = "{9'd0, rule_faults}"


# Stride compare with register bits high down to low held at 0 (DST_STRIDE
# bits high + 4 down to low + 4)
def stride_cleared(high, low):
    stride = f"{{dst_stride_register[11:{high + 1}], {high - low + 1}'b0, dst_stride_register[{low - 1}:0]}}"
    return f"~register_faults[5] & ({stride} <= {{5'd0, tile_column_register}})"


MUTANTS = [
    Mutant("stride_less_than", DECODER, SHORT,
           "~register_faults[5] & (dst_stride_register < {5'd0, tile_column_register})",
           "a stride 16 bytes short of the width is accepted"),
    Mutant("stride_low_bits", DECODER, SHORT,
           "~register_faults[5] & (dst_stride_register[6:0] <= tile_column_register)",
           "stride bits 11 and up left out of the compare"),
    *[Mutant(f"stride_bit{bit + 4}", DECODER, SHORT, stride_cleared(bit, bit),
             f"stride bit {bit + 4} left out of the compare") for bit in (8, 9, 10)],
    Mutant("stride_bits_12_to_14", DECODER, SHORT, stride_cleared(10, 8),
           "stride bits 12 to 14 left out of the compare"),
    Mutant("width_plus_one", DECODER, SHORT,
           "~register_faults[5] & (dst_stride_register <= {5'd0, tile_column_register} + 12'd1)",
           "width taken one tile wider, so a stride equal to it is refused"),
    Mutant("width_minus_one", DECODER, SHORT,
           "~register_faults[5] & (dst_stride_register <= {5'd0, tile_column_register - 7'd1})",
           "width taken one tile narrower, so a stride 16 bytes short passes"),
    Mutant("size_gate_removed", DECODER, SHORT,
           "dst_stride_register <= {5'd0, tile_column_register}",
           "rule judged against the width of a broken OUT_SIZE"),
    Mutant("size_gate_inverted", DECODER, SHORT,
           "register_faults[5] & (dst_stride_register <= {5'd0, tile_column_register})",
           "rule judged only while OUT_SIZE is broken"),
    Mutant("stride_short_0", DECODER, SHORT,
           "1'b0",
           "rule never raised"),
    Mutant("rule_bit3", DECODER, JOIN,
           "register_faults | {3'b000, stride_short, 3'b000}",
           "short stride reported in detail bit 3 (DST_BASE)"),
    Mutant("rule_bit5", DECODER, JOIN,
           "register_faults | {1'b0, stride_short, 5'b00000}",
           "short stride reported in detail bit 5 (OUT_SIZE)"),
    Mutant("rule_hides_others", DECODER, JOIN,
           "stride_short ? 7'b0010000 : register_faults",
           "short stride clears the other broken rules from the detail"),
    Mutant("refusal_without_rule", DECODER, REFUSAL,
           "register_faults != 7'd0",
           "frame start whose only fault is a short stride is accepted"),
    Mutant("detail_without_rule", DECODER, DETAIL,
           "{9'd0, register_faults}",
           "short stride refused without bit 4 in the detail"),
]

# ---- bench runs ----------------------------------------------------------------
# A mutant changes only whether a frame start is refused and with which
# detail, and that follows from the register values at the start, which each
# case fixes. Runs that repeat a test with other seeds, gaps or latency, and
# the axi test (the workload and edges cases under bus stress), set no other
# values, so they are left out. The commands run and the edges run, which
# also plays the stride case, go first.
REPEAT_TESTS = {"axi"}


def choose_runs(runs):
    chosen = {}
    for plusargs in runs:
        test = next((word[len("+test="):] for word in plusargs.split() if word.startswith("+test=")), None)
        if test is None:
            raise Failure(f"bench run without +test: {plusargs}")
        if test not in REPEAT_TESTS and test not in chosen:
            chosen[test] = plusargs
    if not chosen:
        raise Failure("no bench run left to choose")
    first = ["+test=commands", "+test=edges"]
    return sorted(chosen.values(), key=lambda text: min([first.index(word) for word in text.split() if word in first] + [2]))


# ---- design file ---------------------------------------------------------------
def read_design(path):
    design = mesh_format.read_design(path, folder=None)
    design["runs"] = choose_runs(design["runs"])
    return design


# ---- mutant schema -------------------------------------------------------------
# Every mutant is built into one copy of the RTL and chosen at run time with
# +mutant=N (0 runs the design unmutated), so two builds serve all mutants.
# Each searched expression becomes a select between its replacements and
# itself, and the select is declared after the module's port list.
SELECT = "\n  int unsigned mutant_select = 0;\n  initial void'($value$plusargs(\"mutant=%d\", mutant_select));\n"


def write_schema(mutants, rtl):
    for file in sorted({mutant.file for mutant in mutants}):
        path = os.path.join(rtl, file)
        if not os.path.isfile(path):
            raise Failure(f"{file} not found")
        with open(path) as stream:
            text = stream.read()

        spans = []
        for search in dict.fromkeys(mutant.search for mutant in mutants if mutant.file == file):
            count = text.count(search)
            if count != 1:
                raise Failure(f"search text found {count} times in {file}, expected once: {search}")
            choices = ""
            for number, mutant in enumerate(mutants, 1):
                if mutant.file == file and mutant.search == search:
                    if mutant.replace == search:
                        raise Failure(f"{mutant.name}: replacement equals the search text")
                    choices += f"(mutant_select == {number}) ? ({mutant.replace}) : "
            start = text.index(search)
            spans.append((start, start + len(search), f"({choices}({search}))"))

        spans.sort()
        if any(left[1] > right[0] for left, right in zip(spans, spans[1:])):
            raise Failure(f"search texts overlap in {file}")
        for start, end, replacement in reversed(spans):
            text = text[:start] + replacement + text[end:]
        if text.count("\n);\n") != 1:
            raise Failure(f"no single end of the port list in {file}")
        text = text.replace("\n);\n", "\n);\n" + SELECT, 1)
        with open(path, "w") as stream:
            stream.write(text)


def prepare(design, out, name, mutants):
    folder = os.path.join(out, name)
    shutil.rmtree(folder, ignore_errors=True)
    rtl = os.path.join(folder, "rtl")
    shutil.copytree(design["source"], rtl)
    if mutants:
        write_schema(mutants, rtl)
    return build(design, folder, rtl)


# ---- runs ----------------------------------------------------------------------
def check(design, out, binary, number, mutant):
    name = mutant.name if mutant else "unmutated" if number is None else "schema"
    folder = os.path.join(out, name)
    os.makedirs(folder, exist_ok=True)
    select = "" if number is None else f" +mutant={number}"
    try:
        return judge(design, binary, design["runs"], folder, mutant, select)
    except Failure as error:
        return False, f"ERROR    {error}"


def main():
    parser = argparse.ArgumentParser(description="Hand mutants of the destination stride rule on the top's bench")
    parser.add_argument("--design", default="designs/dwe_top.json")
    parser.add_argument("--out", default="build/mutants/stride_rule")
    parser.add_argument("--jobs", type=int, default=4)
    parser.add_argument("names", nargs="*", help="mutants to run, every one if none")
    arguments = parser.parse_args()

    unknown = [name for name in arguments.names if name not in {mutant.name for mutant in MUTANTS}]
    chosen = [mutant for mutant in MUTANTS if not arguments.names or mutant.name in arguments.names]
    out = arguments.out
    try:
        if unknown:
            raise Failure(f"unknown mutants {' '.join(unknown)}")
        design = read_design(arguments.design)
        os.makedirs(out, exist_ok=True)
        with concurrent.futures.ThreadPoolExecutor(max_workers=min(2, arguments.jobs)) as pool:
            plain = pool.submit(prepare, design, out, "unmutated", [])
            schema = pool.submit(prepare, design, out, "schema", chosen)
            binaries = (plain.result(), schema.result())
    except Failure as error:
        print(f"stride_rule: {error}")
        print("stride_rule: FAIL")
        return 1
    print(f"stride_rule: runs {', '.join(design['runs'])}", flush=True)

    # unmutated copy, schema with no mutant, mutants
    entries = [(None, binaries[0], None), (None, binaries[1], 0)]
    entries += [(mutant, binaries[1], number) for number, mutant in enumerate(chosen, 1)]
    lines = []
    killed = 0
    passed = True
    with concurrent.futures.ThreadPoolExecutor(max_workers=arguments.jobs) as pool:
        futures = [pool.submit(check, design, out, binary, number, mutant) for mutant, binary, number in entries]
        for (mutant, binary, number), future in zip(entries, futures):
            good, text = future.result()
            label = mutant.name if mutant else "unmutated" if number is None else "schema"
            line = f"{label:22s} {text}"
            print(line, flush=True)
            lines.append(line)
            passed &= good
            killed += bool(mutant and good)

    summary = f"stride_rule: {killed} of {len(chosen)} mutants killed"
    verdict = f"stride_rule: {'PASS' if passed else 'FAIL'}"
    with open(os.path.join(out, "results.txt"), "w") as stream:
        stream.write("\n".join(lines + [summary, verdict]) + "\n")
    print(summary)
    print(verdict)
    return 0 if passed else 1


if __name__ == "__main__":
    sys.exit(main())
