#!/usr/bin/env python3
# ============================================================================
# equiv.py    eqcheck of one level's netlist against its RTL
# ============================================================================

# python3 tools/equiv.py --top T --netlist NET.v --hints DIR --kit KIT.tcl
#     --out DIR --wall SECONDS [--threads N] [--block-lib LIB..] [--box M]
#     RTL..
#
# Exits 0 only when eqcheck exits 0 and its report says EQUIVALENT.

import argparse
import json
import os
import re
import shutil
import signal
import subprocess
import sys
import time
from pathlib import Path

TOOLS = Path(__file__).resolve().parent
TEMPLATE = TOOLS / "equiv_job.yaml"

SCAN_OUT = "scan_out"
SCAN_IN = "scan_in"

# Time for eqcheck to close its reports after budget_wall_s has run out
GRACE_S = 300


def fail(message):
    print(f"equiv: FAIL, {message}", flush=True)
    sys.exit(1)


def kit_list(kit_text, key):
    match = re.search(r"^set kit\(" + key + r"\) (\{[^}]*\}|\S+)$", kit_text, re.M)
    if not match:
        fail(f"the kit has no {key}")
    return match.group(1).strip("{}").split()


# ----------------------------------------------------------------------------
# Netlist copy
# ----------------------------------------------------------------------------

def copy_netlist(source, target, box):
    text = source.read_text()

    # Scan outputs leave the port list and stay as wires, as the reference
    # loses them by --remove-port.
    header = re.search(r"^module\s+\S+\s*\(([^;]*)\);", text, re.M)
    if not header:
        fail(f"{source}: no module header")
    ports = [port.strip() for port in header.group(1).split(",")]
    if SCAN_OUT not in ports:
        fail(f"{source}: {SCAN_OUT} is not in the port list")
    ports.remove(SCAN_OUT)
    text = text[:header.start(1)] + ",\n    ".join(ports) + text[header.end(1):]
    text, count = re.subn(r"^(\s*)output(\s+\[\d+:0\])?\s+" + SCAN_OUT + ";",
                          r"\1wire\2 " + SCAN_OUT + ";", text, flags=re.M)
    if count != 1:
        fail(f"{source}: no declaration of {SCAN_OUT}")

    # Taps, fill and decaps have no Liberty view and no pin in use. Every
    # instance without connections goes, since it has no function.
    unconnected = {}
    def drop(match):
        unconnected[match.group(1)] = unconnected.get(match.group(1), 0) + 1
        return ""
    text = re.sub(r"^\s*([A-Za-z_]\w*) +\S+ +\(\);\n", drop, text, flags=re.M)

    # The stitched chains pass through the slice boxes, whose scan_in the RTL
    # ties low. The copy ties it low as well, because the slice reads it only
    # in shift mode, as its own proof with scan_en held low shows.
    tied = 0
    if box:
        def tie(match):
            nonlocal tied
            bits = match.group(2).count(",") + 1
            tied += 1
            return f"{match.group(1)}{bits}'b{'0' * bits})"
        text = re.sub(r"(^\s*" + box + r" +\S+ +\((?:(?!\);).)*?\." + SCAN_IN + r"\()\{([^}]*)\}\)",
                      tie, text, flags=re.M | re.S)

    target.write_text(text)
    return unconnected, tied


# ----------------------------------------------------------------------------
# Job
# ----------------------------------------------------------------------------

def write_job(path, top, libraries, threads, wall):
    fields = {
        "@TOP@": top,
        "@LIBRARIES@": ", ".join(f"'{library}'" for library in libraries),
        "@THREADS@": str(threads),
        "@WALL@": str(wall),
    }
    lines = []
    for line in TEMPLATE.read_text().splitlines():
        if not line.strip() or line.lstrip().startswith("#"):
            continue
        for field, value in fields.items():
            line = line.replace(field, value)
        lines.append(line)
    path.write_text("\n".join(lines) + "\n")
    return "\n".join(lines)


# The hints name keys that the job must hold for them to apply.
def check_hint_keys(hints, job_text):
    missing = []
    for line in (hints / "hints.lec").read_text().splitlines():
        match = re.match(r"#\s*the job needs (\w+): (.+)$", line)
        if match and not re.search(r"^" + match.group(1) + r": " + re.escape(match.group(2)) + r"$",
                                   job_text, re.M):
            missing.append(f"{match.group(1)}: {match.group(2)}")
    if missing:
        fail("the hints need " + ", ".join(missing) + ", which the job template lacks")


# ----------------------------------------------------------------------------
# Run
# ----------------------------------------------------------------------------

def run_checker(work, limit):
    started = time.monotonic()
    with open(work / "eqcheck.out", "w") as log:
        process = subprocess.Popen(["eqcheck", "--config", "job.yaml"], cwd=work,
                                   stdout=log, stderr=subprocess.STDOUT, start_new_session=True)
        while True:
            pid, status, usage = os.wait4(process.pid, os.WNOHANG)
            if pid:
                break
            if time.monotonic() - started > limit:
                os.killpg(process.pid, signal.SIGKILL)
                pid, status, usage = os.wait4(process.pid, 0)
                return None, time.monotonic() - started, usage.ru_maxrss
            time.sleep(1)
    return os.waitstatus_to_exitcode(status), time.monotonic() - started, usage.ru_maxrss


def main():
    parser = argparse.ArgumentParser(description="Equivalence of one level against its RTL")
    parser.add_argument("--top", required=True)
    parser.add_argument("--netlist", required=True, type=Path)
    parser.add_argument("--hints", required=True, type=Path)
    parser.add_argument("--kit", required=True, type=Path)
    parser.add_argument("--out", required=True, type=Path)
    parser.add_argument("--wall", required=True, type=int)
    parser.add_argument("--threads", type=int, default=4)
    parser.add_argument("--block-lib", action="append", default=[], type=Path)
    parser.add_argument("--box")
    parser.add_argument("sources", nargs="+", type=Path)
    args = parser.parse_args()

    for tool in ["gatesyn", "eqcheck"]:
        if not shutil.which(tool):
            fail(f"{tool} is not on PATH")
    for path in [args.netlist, args.hints / "hints.lec", args.kit, *args.block_lib, *args.sources]:
        if not path.is_file():
            fail(f"{path} is missing")

    # eqcheck refuses paths through links, so the work folder is the real one
    work = args.out.resolve()
    inputs = work / "in"
    shutil.rmtree(work, ignore_errors=True)
    inputs.mkdir(parents=True)

    # Libraries as in synthesis. A block's timing view makes it a box.
    kit_text = args.kit.read_text()
    libraries = kit_list(kit_text, "libs_slow") + kit_list(kit_text, "macro_libs")
    for library in args.block_lib:
        shutil.copy(library, inputs / library.name)
        libraries.append(str(inputs / library.name))
    libraries = [str(Path(library).resolve()) for library in libraries]

    # Reference
    command = ["gatesyn", "ref", "--top", args.top, "--threads", str(args.threads),
               "--remove-port", SCAN_OUT, "--findings", str(inputs / "ref.findings"),
               "-o", str(inputs / "ref.v")]
    for library in libraries:
        command += ["--lib", library]
    command += [str(source) for source in args.sources]
    with open(work / "ref.log", "w") as log:
        if subprocess.run(command, stdout=log, stderr=subprocess.STDOUT).returncode != 0:
            print((work / "ref.log").read_text()[-3000:])
            fail("the reference could not be written")

    unconnected, tied = copy_netlist(args.netlist, inputs / "net.v", args.box)
    if args.box and tied == 0:
        fail(f"no {args.box} instance with a stitched {SCAN_IN} in {args.netlist}")
    shutil.copytree(args.hints, inputs / "hints")

    job_text = write_job(work / "job.yaml", args.top, libraries, args.threads, args.wall)
    check_hint_keys(args.hints, job_text)

    dropped = ", ".join(f"{count} {cell}" for cell, count in sorted(unconnected.items())) or "none"
    print(f"equiv: {args.top}: {args.netlist}", flush=True)
    print(f"equiv: cells without connections left out: {dropped}", flush=True)
    if args.box:
        print(f"equiv: {SCAN_IN} tied low at {tied} {args.box} boxes", flush=True)
    exit_code, seconds, peak_kb = run_checker(work, args.wall + GRACE_S)

    verdict = ""
    report = work / "report.json"
    if report.is_file():
        verdict = json.loads(report.read_text()).get("verdict", "")
    summary = (f"{args.top}  {args.netlist.name}  exit {exit_code}  {verdict or 'no report'}  "
               f"{seconds:.0f} s  {peak_kb / 1048576:.2f} GB")
    (work / "summary.txt").write_text(summary + "\n")
    print(f"equiv: {summary}", flush=True)

    if exit_code == 0 and verdict == "EQUIVALENT":
        verdict_lines = [line for line in (work / "eqcheck.out").read_text().splitlines()
                         if "Verdict:" in line]
        print(verdict_lines[-1] if verdict_lines else "")
        print(f"equiv: PASS {args.top}")
        return 0

    print("\n".join((work / "eqcheck.out").read_text().splitlines()[-15:]))
    if exit_code is None:
        fail(f"{args.top}: eqcheck ran past {args.wall + GRACE_S} s and was stopped")
    fail(f"{args.top}: eqcheck exit {exit_code}, {verdict or 'no report'}")


if __name__ == "__main__":
    sys.exit(main())
