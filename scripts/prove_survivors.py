#!/usr/bin/env python3
# ============================================================================
# prove_survivors.py    Formal equivalence of surviving RTL mutants
# ============================================================================

"""Proves mutants of the RTL equivalent to it, one module at a time.

Usage: prove_survivors.py [-j JOBS] BUILD_DIR [NAME ...]     (the default proofs when no name is given)

Each mutant is written into a copy of its RTL file. Yosys builds a miter of
the original and the mutant, and ABC's dprove (register correspondence,
induction and PDR) must find it unable to fail from a start of zeros. The
control mutants are not equivalent and must end in a counterexample, which
shows that the miter can fail.
"""

import shutil
import subprocess
import sys
import time
from concurrent.futures import ThreadPoolExecutor
from pathlib import Path

ROOT = Path(__file__).resolve().parents[1]
PROVE_SECONDS = 1800

CACHE_FILES = [
    "rtl/vaf_ram_128x64.sv",
    "rtl/vaf_clock_gate.sv",
    "rtl/vaf_slice_kept_lines.sv",
    "rtl/vaf_slice_miss_registers.sv",
    "rtl/vaf_slice_replay_queue.sv",
    "rtl/vaf_slice_cache.sv",
    "sim/ICGx1_ASAP7_75t_L.sv",
]

SLICE_FILES = [
    "rtl/vaf_ram_128x64.sv",
    "rtl/vaf_clock_gate.sv",
    "rtl/vaf_slice_kept_lines.sv",
    "rtl/vaf_slice_miss_registers.sv",
    "rtl/vaf_slice_replay_queue.sv",
    "rtl/vaf_slice_cache.sv",
    "rtl/vaf_regfile_128x64.sv",
    "rtl/vaf_sync.sv",
    "rtl/vaf_slice_link.sv",
    "rtl/vaf_slice_staging.sv",
    "rtl/vaf_slice_convert.sv",
    "rtl/vaf_slice_unpack.sv",
    "rtl/kyanite_vaf_slice.sv",
    "sim/ICGx1_ASAP7_75t_L.sv",
]

DECODER_FILES = [
    "rtl/vaf_clock_gate.sv",
    "sim/ICGx1_ASAP7_75t_L.sv",
    "rtl/vaf_top_descriptor_table.sv",
    "rtl/vaf_top_decoder.sv",
]

# ----------------------------------------------------------------------------
# Model of the RTL for the proof, the same on both sides
# ----------------------------------------------------------------------------

# The RAM is cut out at pins that count only while it is enabled, and its
# read data becomes an input that both sides share. Equal pins then give
# equal read data, whatever the RAM holds.
RAM_MODEL = """\
module vaf_ram_128x64 (
    input  logic        clk,
    input  logic        enable,
    input  logic        write,
    input  logic [6:0]  address,
    input  logic [63:0] write_data,
    output logic [63:0] read_data
);
    vaf_ram_pins u_pins (
        .enable     (enable),
        .write      (enable && write),
        .address    (enable ? address : 7'd0),
        .write_data ((enable && write) ? write_data : 64'd0),
        .read_data  (read_data)
    );
endmodule

module vaf_ram_pins (
    input  logic        enable,
    input  logic        write,
    input  logic [6:0]  address,
    input  logic [63:0] write_data,
    output logic [63:0] read_data
);
endmodule
"""

# The register file is cut out in the same way, each port counting only
# while it is enabled.
REGFILE_MODEL = """\
module vaf_regfile_128x64 (
    input  logic        write_clk,
    input  logic        write_enable,
    input  logic [6:0]  write_address,
    input  logic [63:0] write_data,
    input  logic        read_clk,
    input  logic        read_enable,
    input  logic [6:0]  read_address,
    output logic [63:0] read_data
);
    vaf_regfile_pins u_pins (
        .write_enable  (write_enable),
        .write_address (write_enable ? write_address : 7'd0),
        .write_data    (write_enable ? write_data : 64'd0),
        .read_enable   (read_enable),
        .read_address  (read_enable ? read_address : 7'd0),
        .read_data     (read_data)
    );
endmodule

module vaf_regfile_pins (
    input  logic        write_enable,
    input  logic [6:0]  write_address,
    input  logic [63:0] write_data,
    input  logic        read_enable,
    input  logic [6:0]  read_address,
    output logic [63:0] read_data
);
endmodule
"""

MODELS = {
    "rtl/vaf_ram_128x64.sv": RAM_MODEL,
    "rtl/vaf_regfile_128x64.sv": REGFILE_MODEL,
}

# Registers behind a clock gate become registers with its enable, which is
# what the gate's latch and AND do at a rising edge of clk_mem.
MODEL_EDITS = {
    "rtl/vaf_slice_miss_registers.sv": [
        ("    always_ff @(posedge fill_clk) begin\n        fill_data_q <= fill_data;\n",
         "    always_ff @(posedge clk_mem) begin\n        if (fill_valid || scan_en) fill_data_q <= fill_data;\n"),
        ("        always_ff @(posedge buffer_clk[index]) begin\n            buffer_q <= ",
         "        always_ff @(posedge clk_mem) begin\n            if (take_fill[index] || scan_en) buffer_q <= "),
    ],
    "rtl/vaf_top_descriptor_table.sv": [
        ("        always_ff @(posedge entry_clk[a]) begin\n            entry_q <= store_word_q;\n",
         "        always_ff @(posedge clk) begin\n"
         "            if ((store_valid_q && (store_attribute_q == 4'(a))) || scan_en) entry_q <= store_word_q;\n"),
    ],
    "rtl/vaf_slice_kept_lines.sv": [
        ("        always_ff @(posedge data_clk[pass]) begin\n            if (load[pass]) begin\n",
         "        always_ff @(posedge clk_mem) begin\n            if ((gate_enable[pass] || scan_en) && load[pass]) begin\n"),
    ],
}

# ----------------------------------------------------------------------------
# Mutants
# ----------------------------------------------------------------------------

# Each edit is (old, new), and old must occur exactly once in the file. The
# proofs marked default=False gave no answer within the time limit, so they
# run only when named.
PROOFS = {
    # Top draw, survivor 106: l2_ways_pending_q loaded in every cycle
    "top_106": dict(
        top="vaf_slice_cache", files=CACHE_FILES, expect="PASS",
        edits={"rtl/vaf_slice_cache.sv": [
            ("            l2_ways_pending_q <= l1_ways_pending;\n", ""),
            ("    // L2: miss resolve, allocation and lock (edge 6 -> 7)\n",
             "    // L2: miss resolve, allocation and lock (edge 6 -> 7)\n"
             "    always_ff @(posedge clk_mem) begin\n"
             "        l2_ways_pending_q <= l1_ways_pending;\n"
             "    end\n"),
        ]}),

    # Top draw, survivor 14: bit 1 of the quiet-cycle increment inverted
    "top_14": dict(
        top="vaf_top_decoder", files=DECODER_FILES, expect="PASS",
        edits={"rtl/vaf_top_decoder.sv": [
            ("quiet_q <= quiet_q + 3'd1;", "quiet_q <= (quiet_q + 3'd1) ^ 3'b010;"),
        ]}),

    # Slice draw, survivor 27: l1_squash_q taken as 0 in pred_from_l1
    "slice_27": dict(
        top="vaf_slice_cache", files=CACHE_FILES, expect="PASS", default=False,
        edits={"rtl/vaf_slice_cache.sv": [
            ("assign pred_from_l1 = l1_valid_q && !l1_squash_q && l1_in_order",
             "assign pred_from_l1 = l1_valid_q && !1'b0 && l1_in_order"),
        ]}),

    # Slice draw, survivor 102: replay queue entry 15 pushed as issued is marked ready
    "slice_102": dict(
        top="vaf_slice_cache", files=CACHE_FILES, expect="PASS", default=False,
        edits={"rtl/vaf_slice_replay_queue.sv": [
            ("state_q[entry] <= push_issued ? STATE_ISSUED : STATE_READY;",
             "state_q[entry] <= (push_issued && entry != 15) ? STATE_ISSUED : STATE_READY;"),
        ]}),

    # Slice draw, survivor 9: bit 3 of the first stage of the read pointer synchronizer reset to 1
    "slice_9": dict(
        top="kyanite_vaf_slice", files=SLICE_FILES, expect="PASS", clocks="two", default=False,
        edits={
            "rtl/vaf_sync.sv": [
                ("    parameter logic [WIDTH-1:0] RESET_VALUE = '0\n",
                 "    parameter logic [WIDTH-1:0] RESET_VALUE = '0,\n"
                 "    parameter logic [WIDTH-1:0] FIRST_RESET_VALUE = RESET_VALUE\n"),
                ("            stage_first  <= RESET_VALUE;", "            stage_first  <= FIRST_RESET_VALUE;"),
            ],
            "rtl/vaf_slice_staging.sv": [
                ("        .RESET_VALUE (8'd0)\n    ) u_read_pointer_sync (",
                 "        .RESET_VALUE (8'd0),\n        .FIRST_RESET_VALUE (8'd8)\n    ) u_read_pointer_sync ("),
            ],
        }),

    # Control: req_idle raised while a request waits in the input register
    "control_idle": dict(
        top="vaf_slice_cache", files=CACHE_FILES, expect="FAIL",
        edits={"rtl/vaf_slice_cache.sv": [
            ("req_idle     <= !in_valid_q && queue_empty", "req_idle     <= queue_empty"),
        ]}),

    # Control: the quiet-cycle counter stepping by 2, which reaches 4 after two quiet cycles instead of four
    "control_14": dict(
        top="vaf_top_decoder", files=DECODER_FILES, expect="FAIL",
        edits={"rtl/vaf_top_decoder.sv": [
            ("quiet_q <= quiet_q + 3'd1;", "quiet_q <= quiet_q + 3'd2;"),
        ]}),
}

# ----------------------------------------------------------------------------
# One proof
# ----------------------------------------------------------------------------


def apply(text, edits, where):
    for old, new in edits:
        count = text.count(old)
        if count != 1:
            raise SystemExit(f"prove_survivors: {where}: the text to change occurs {count} times: {old.strip()}")
        text = text.replace(old, new)
    return text


def write_side(folder, spec, mutant):
    folder.mkdir(parents=True)
    paths = []
    for path in spec["files"]:
        target = folder / Path(path).name
        if path in MODELS:
            target.write_text(MODELS[path])
        else:
            text = apply((ROOT / path).read_text(), MODEL_EDITS.get(path, []), path)
            if mutant and path in spec["edits"]:
                text = apply(text, spec["edits"][path], f"mutant of {path}")
            target.write_text(text)
        paths.append(target.name)
    if mutant and not set(spec["edits"]) <= set(spec["files"]):
        raise SystemExit("prove_survivors: a mutated file is not among the files read")
    return paths


def read_side(side, paths, top):
    return [
        f"read_slang --top {top} -j 1 --single-unit --ignore-timing --ignore-assertions "
        f"--blackboxed-module vaf_ram_pins --blackboxed-module vaf_regfile_pins "
        + " ".join(f"{side}/{path}" for path in paths),
        f"hierarchy -top {top}",
        "proc",
        "flatten",
        "expose -evert t:vaf_ram_pins t:vaf_regfile_pins",
        "opt_clean",
        f"rename {top} {side}",
        f"design -stash {side}",
    ]


def prove(build, name, spec):
    folder = build / name
    if folder.exists():
        shutil.rmtree(folder)
    gold = write_side(folder / "gold", spec, False)
    gate = write_side(folder / "gate", spec, True)

    # Both sides start from zeros, as the sign-off command's own proofs do.
    script = read_side("gold", gold, spec["top"]) + read_side("gate", gate, spec["top"]) + [
        "design -copy-from gold -as gold gold",
        "design -copy-from gate -as gate gate",
        "miter -equiv -flatten -make_assert gold gate miter",
        "hierarchy -top miter",
        "memory_map",
        "opt -fast",
    ] + (["clk2fflogic"] if spec.get("clocks") == "two" else []) + [
        "setundef -zero -init",
        "async2sync",
        "techmap",
        "opt -fast",
        "dffunmap",
        "aigmap",
        "delete t:$scopeinfo",
        "setundef -zero",
        "opt_clean",
        "write_aiger -zinit miter.aig",
    ]
    (folder / "miter.ys").write_text("\n".join(script) + "\n")
    result = subprocess.run(["yosys", "-q", "-l", "miter.log", "miter.ys"], cwd=folder,
                            stdout=subprocess.DEVNULL, stderr=subprocess.STDOUT)
    if result.returncode != 0:
        return "ERROR", folder / "miter.log"

    commands = f"read_aiger miter.aig; fold; strash; print_stats; dprove -v -F 8 -T {PROVE_SECONDS}"
    try:
        result = subprocess.run(["yosys-abc", "-c", commands], cwd=folder, capture_output=True, text=True,
                                timeout=PROVE_SECONDS + 600)
        output = result.stdout + result.stderr
    except subprocess.TimeoutExpired as expired:
        output = (expired.stdout or b"").decode() + "\nno answer in time\n"
    (folder / "prove.log").write_text(output)
    if "networks are equivalent" in output.lower():
        return "PASS", folder / "prove.log"
    if "networks are not equivalent" in output.lower():
        return "FAIL", folder / "prove.log"
    return "UNDECIDED", folder / "prove.log"


def main(arguments):
    jobs = 1
    if arguments[:1] == ["-j"] and len(arguments) > 1:
        jobs = int(arguments[1])
        arguments = arguments[2:]
    if not arguments:
        raise SystemExit(__doc__)
    build = Path(arguments[0]).resolve()
    names = arguments[1:] or [name for name, spec in PROOFS.items() if spec.get("default", True)]
    for name in names:
        if name not in PROOFS:
            raise SystemExit(f"prove_survivors: no proof named {name}")

    def run(name):
        start = time.time()
        verdict, log = prove(build, name, PROOFS[name])
        return name, verdict, time.time() - start, log

    failed = False
    with ThreadPoolExecutor(max_workers=jobs) as pool:
        for name, verdict, seconds, log in pool.map(run, names):
            expect = PROOFS[name]["expect"]
            good = verdict == expect
            failed = failed or not good
            print(f"{name:12s} {verdict:9s} expected {expect:4s} {seconds:7.1f} s  "
                  f"{'ok   ' if good else 'WRONG'}  {log}", flush=True)
    print("prove_survivors: " + ("FAIL" if failed else "PASS"))
    return 1 if failed else 0


if __name__ == "__main__":
    sys.exit(main(sys.argv[1:]))
