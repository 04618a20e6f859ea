#!/usr/bin/env python3
# ============================================================================
# xcheck.py
# Four-state check of control outputs after reset
# ============================================================================

import argparse
import glob
import json
import os
import re
import subprocess
import sys

ROOT = os.path.dirname(os.path.dirname(os.path.abspath(__file__)))


def fail(message):
    print(f"FAIL xcheck: {message}")
    return 1


def main():
    parser = argparse.ArgumentParser(description="Icarus four-state check of the tlpchk control outputs after reset")
    parser.add_argument("--design", default=os.path.join(ROOT, "design.json"))
    parser.add_argument("--files", nargs="+", help="design sources in place of the list in design.json")
    parser.add_argument("--work", default=os.path.join(ROOT, "build", "reports", "xcheck"))
    parser.add_argument("--timeout", type=int, default=600)
    arguments = parser.parse_args()

    # Sources
    if arguments.files:
        sources = [os.path.abspath(path) for path in arguments.files]
    else:
        with open(arguments.design) as handle:
            design = json.load(handle)
        sources = [os.path.join(ROOT, path) for path in design["files"]]
    models = sorted(glob.glob(os.path.join(ROOT, "tb", "models", "*.sv")))
    bench = os.path.join(ROOT, "tests", "xcheck_tb.sv")
    missing = [path for path in sources + models + [bench] if not os.path.isfile(path)]
    if missing:
        return fail(f"{len(missing)} source files are missing, first {missing[0]}")
    if not models:
        return fail("no macro model under tb/models")
    arguments.work = os.path.abspath(arguments.work)
    os.makedirs(arguments.work, exist_ok=True)

    # Elaborate
    # Icarus 13 cannot compile the RTL (a variable index ahead of a part
    # select or a struct member in packed arrays, and an internal assertion),
    # so slang elaborates it and yosys writes it out as plain Verilog. If and
    # case statements become ?: trees, which Icarus merges bit by bit under an
    # unknown select, so an unknown select is not read as false. Memory write
    # enables and latch enables stay plain if statements.
    elaborated = os.path.join(arguments.work, "tlpchk_elaborated.v")
    script = os.path.join(arguments.work, "elaborate.ys")
    with open(script, "w") as handle:
        handle.write("read_slang --top tlpchk --compat=vcs --ignore-assertions " + " ".join(sources + models) + "\n")
        handle.write("proc\n")
        handle.write("memory_collect\n")
        handle.write("pmuxtree\n")
        handle.write("opt_clean\n")
        handle.write(f"write_verilog -noattr {elaborated}\n")
    if os.path.exists(elaborated):
        os.remove(elaborated)
    log = os.path.join(arguments.work, "elaborate.log")
    try:
        result = subprocess.run(["yosys", "-q", "-l", log, "-s", script], capture_output=True, text=True,
                                timeout=arguments.timeout, env=dict(os.environ, TMPDIR="/tmp"))
    except (OSError, subprocess.TimeoutExpired) as error:
        return fail(f"yosys could not run: {error}")
    if result.returncode != 0 or not os.path.isfile(elaborated):
        for line in (result.stdout + result.stderr).splitlines()[-20:]:
            print("  " + line)
        return fail("yosys could not elaborate the design, so nothing was simulated")

    # Compile
    image = os.path.join(arguments.work, "xcheck.vvp")
    if os.path.exists(image):
        os.remove(image)
    command = ["iverilog", "-g2012", "-o", image, "-s", "xcheck_tb", elaborated, bench]
    try:
        result = subprocess.run(command, capture_output=True, text=True, timeout=arguments.timeout)
    except (OSError, subprocess.TimeoutExpired) as error:
        return fail(f"iverilog could not run: {error}")
    messages = (result.stdout + result.stderr).splitlines()
    with open(os.path.join(arguments.work, "compile.log"), "w") as handle:
        handle.write("\n".join(messages) + "\n")
    if result.returncode != 0 or not os.path.isfile(image):
        errors = [line for line in messages if re.search(r"error|sorry", line, re.I)]
        for line in errors[:20]:
            print("  " + line)
        print(f"FIGURE {'xcheck_compile_errors':<36} {len(errors)}")
        return fail(f"Icarus could not compile the elaborated design ({len(errors)} errors), so nothing was simulated")

    # Simulate
    try:
        result = subprocess.run(["vvp", "-n", image], capture_output=True, text=True,
                                timeout=arguments.timeout, cwd=arguments.work)
    except (OSError, subprocess.TimeoutExpired) as error:
        return fail(f"the simulation did not finish: {error}")
    output = result.stdout + result.stderr
    with open(os.path.join(arguments.work, "simulate.log"), "w") as handle:
        handle.write(output)

    figures = dict(re.findall(r"^FIGURE (\S+) (\S+)$", output, re.MULTILINE))
    for line in output.splitlines():
        if line.startswith(("UNKNOWN ", "FIRST UNKNOWN ", "STUCK ")):
            print("  " + line)
    for name, value in figures.items():
        print(f"FIGURE {name:<36} {value}")
    needed = ("xcheck_unknown_outputs", "xcheck_link_samples", "xcheck_host_samples", "xcheck_transfers_issued",
              "xcheck_transfers_done", "xcheck_drops_sent", "xcheck_reports")
    if result.returncode != 0 or any(name not in figures for name in needed):
        print(output[-2000:])
        return fail("the simulation ended without its figures")
    values = {name: int(figures[name]) for name in needed}

    # The transfer and report counts show that the stimulus reached the
    # design, so that a quiet design cannot pass.
    checks = [
        ("xcheck_unknown_outputs", values["xcheck_unknown_outputs"] == 0,
         f"{values['xcheck_unknown_outputs']} == 0"),
        ("xcheck_transfers_done", values["xcheck_transfers_done"] == values["xcheck_transfers_issued"] > 0,
         f"{values['xcheck_transfers_done']} == {values['xcheck_transfers_issued']}"),
        ("xcheck_reports", values["xcheck_reports"] == values["xcheck_drops_sent"] > 0,
         f"{values['xcheck_reports']} == {values['xcheck_drops_sent']}"),
    ]
    for name, met, text in checks:
        print(f"{'PASS' if met else 'FAIL'} {name:<38} {text}")
    if values["xcheck_link_samples"] == 0 or values["xcheck_host_samples"] == 0:
        return fail("no output was sampled")
    met = all(met for _, met, _ in checks)
    if met != ("XCHECK PASS" in output):
        return fail("the bench's verdict differs from its figures")
    return 0 if met else 1

if __name__ == "__main__":
    sys.exit(main())
