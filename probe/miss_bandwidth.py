#!/usr/bin/env python3
# ============================================================================
# miss_bandwidth.py    What bounds the streaming run's miss bandwidth
# ============================================================================
"""Builds the testbench with the occupancy probe bound into it and runs the
streaming run, once on the RTL as it stands and once for each what-if count
of result places per slice in the position merger (set in a copy of the RTL
under OUT, never in rtl/). Prints one table row per variant and fails if a
build, a run or a probe figure is missing.

usage: miss_bandwidth.py OUT THREADS SIMULATOR_BUILD...
"""

import re
import shutil
import subprocess
import sys
from pathlib import Path
from concurrent.futures import ThreadPoolExecutor

ROOT = Path(__file__).resolve().parent.parent
PLACES_LINE = "localparam int RESULT_DEPTH = 3;"
VARIANTS = {"as_built": None, "places_6": 6, "places_12": 12}
RUN_ARGS = ["+test=streaming", "+seed=5", "+verilator+rand+reset+2", "+verilator+seed+5", "+period_ns=0.714"]
FIGURES = ["reads_per_cycle", "reserved_places_per_slice", "busy_miss_registers_per_slice",
           "replay_entries_per_slice", "fetch_queue_entries"]


def run_variant(name, places, out, threads, build):
    folder = out / name
    shutil.rmtree(folder, ignore_errors=True)
    folder.mkdir(parents=True)
    for part in ("rtl", "sim", "tb", "tests"):
        shutil.copytree(ROOT / part, folder / part)
    if places is not None:
        top = folder / "rtl" / "kyanite_vaf.sv"
        text = top.read_text()
        if text.count(PLACES_LINE) != 1:
            return name, None, "the result places line of kyanite_vaf.sv was not found once"
        top.write_text(text.replace(PLACES_LINE, f"localparam int RESULT_DEPTH = {places};"))
    sources = sorted(str(p) for p in (folder / "rtl").glob("*.sv"))
    sources += sorted(str(p) for p in (folder / "sim").glob("*.sv"))
    sources += sorted(str(p) for p in (folder / "tb").glob("*.sv"))
    sources.append(str(ROOT / "probe" / "vaf_probe_miss_bandwidth.sv"))
    command = build + ["--binary", "--timing", "-Wno-fatal", "-Wno-lint", "-Wno-style", "-Wno-ZERODLY",
                       "--timescale", "1ns/1ps", "--x-initial", "unique", "--x-assign", "unique",
                       "--top-module", "kyanite_vaf_tb", "-j", str(threads), "--Mdir", str(folder / "obj"),
                       "-o", "tb"] + sources
    with open(folder / "build.log", "w") as log:
        if subprocess.run(command, stdout=log, stderr=subprocess.STDOUT, cwd=folder).returncode != 0:
            return name, None, f"the build failed, see {folder / 'build.log'}"
    with open(folder / "streaming.log", "w") as log:
        status = subprocess.run([str(folder / "obj" / "tb")] + RUN_ARGS, stdout=log, stderr=subprocess.STDOUT,
                                cwd=folder, timeout=600).returncode
    text = (folder / "streaming.log").read_text()
    lines = text.splitlines()
    verdict = [line for line in lines if line.startswith("BENCH ")]
    if status != 0 or not verdict or verdict[-1] != "BENCH PASS":
        return name, None, f"the streaming run did not pass, see {folder / 'streaming.log'}"
    row = {}
    match = re.search(r"^FIGURE miss_bytes_per_clk_mem (\S+)$", text, re.M)
    if not match:
        return name, None, "no miss bandwidth figure"
    row["bytes_per_cycle"] = match.group(1)
    for figure in FIGURES:
        match = re.search(rf"^PROBE {figure} (\S+)$", text, re.M)
        if not match:
            return name, None, f"no probe figure {figure}"
        row[figure] = match.group(1)
    match = re.search(r"^PROBE lookups (\d+) hit (\d+) merge (\d+) allocate (\d+) wait_free (\d+) retry (\d+)$",
                      text, re.M)
    if not match:
        return name, None, "no lookup outcome counts"
    row["lookups"] = "/".join(match.groups())
    return name, row, None


def main():
    if len(sys.argv) < 4:
        sys.exit(__doc__)
    out = Path(sys.argv[1]).resolve()
    threads = int(sys.argv[2])
    build = sys.argv[3:]
    with ThreadPoolExecutor(max_workers=len(VARIANTS)) as pool:
        results = list(pool.map(lambda item: run_variant(item[0], item[1], out, threads, build), VARIANTS.items()))
    columns = ["bytes_per_cycle"] + FIGURES + ["lookups"]
    print("variant    " + "  ".join(columns))
    failed = False
    for name, row, error in results:
        if error:
            print(f"{name:10s} FAIL: {error}")
            failed = True
        else:
            print(f"{name:10s} " + "  ".join(row[c] for c in columns))
    print("lookups: all/hit/merge/allocate/wait_free/retry")
    print("PROBE FAIL" if failed else "PROBE DONE")
    sys.exit(1 if failed else 0)


if __name__ == "__main__":
    main()
