#!/usr/bin/env python3
# ============================================================================
# miss_bandwidth.py    Occupancy figures of the streaming run
# ============================================================================
"""usage: miss_bandwidth.py LOG

LOG is the streaming run of the testbench with the occupancy probe bound in.
"""

import re
import sys

FIGURES = ["reads_per_cycle", "tickets_per_slice", "taken_places_per_slice", "busy_miss_registers_per_slice",
           "replay_entries_per_slice", "fetch_queue_entries"]
OUTCOMES = (r"^PROBE lookups (\d+) hit (\d+) merge (\d+) allocate (\d+) no_register (\d+) other (\d+)"
            r" retry_issues (\d+)$")


def fail(text):
    print(f"PROBE FAIL: {text}")
    sys.exit(1)


def main():
    if len(sys.argv) != 2:
        sys.exit(__doc__)
    text = open(sys.argv[1]).read()
    verdicts = [line for line in text.splitlines() if line.startswith("BENCH ")]
    if not verdicts or verdicts[-1] != "BENCH PASS":
        fail(f"the streaming run did not pass, see {sys.argv[1]}")

    rows = []
    match = re.search(r"^FIGURE miss_bytes_per_clk_mem (\S+)$", text, re.M)
    if not match:
        fail("no miss bandwidth figure")
    rows.append(("bytes_per_cycle", match.group(1)))
    for figure in FIGURES:
        match = re.search(rf"^PROBE {figure} (\S+)$", text, re.M)
        if not match:
            fail(f"no probe figure {figure}")
        rows.append((figure, match.group(1)))
    match = re.search(OUTCOMES, text, re.M)
    if not match:
        fail("no lookup outcome counts")
    rows.append(("lookups all/hit/merge/allocate/no_register/other/retry_issues", "/".join(match.groups())))

    for name, value in rows:
        print(f"{name:48s} {value}")
    print("PROBE DONE")


if __name__ == "__main__":
    main()
