"""Classes the failing setup ends of a timing census by path.

Reads the per-bit list that the layout tool writes for every end that
misses setup at SS, puts each end into the first class whose pattern
matches its end and start registers, and prints one reStructuredText
table: count, worst and total slack, and the mean share of logic, wire
and skew on the worst path of each class.  Any end that no class takes
fails the script, so that a new path class is never folded into another."""
import csv
import re
import sys

# CLASSES
# (name, end pattern, start pattern); the first match wins.
BANK = r"g_psum_bank\[\d+\]\.u_psum_bank\."
CLASSES = [
    ("adder stage 1: classify, compare and align", BANK + r"u_add\.stage1_", r""),
    ("adder stage 2: add and leading zeros", BANK + r"u_add\.stage2_", r""),
    ("adder stage 3: normalize, round and pack", BANK + r"u_add\.(sum|out_valid)", r""),
    ("adder stage 4", BANK + r"u_add\.stage3_", r""),
    ("register-file read into the adder", BANK + r"(operand_12|evict_12)", r"u_ram|fakeregfile"),
    ("in-flight check and forward select", BANK + r"(valid_1\d|key_1\d|index_1\d|value_1\d|source_1\d|capture_1\d|forward_1\d|operand_1\d|evict_1\d|count_stall)", r""),
    ("partial-sum crossbar arbitration into the banks", BANK + r"(head_|skid_|update_ready)", r""),
    ("partial-sum crossbar and arbitration", r"u_psum_xbar\.", r""),
    ("feature crossbar and arbitration", r"u_feature_xbar\.g_bank|u_feature_xbar\.(beat_|return_|write_|same_|fill_|pending)", r""),
    ("feature RAM address and data", r"fakeram|u_feature_ram|g_feature_bank", r""),
    ("lane multiplier", r"u_lane\.u_multiply\.", r""),
    ("lanes", r"u_feature_xbar\.g_lane\[\d+\]\.u_lane\.", r""),
    ("eviction collector in", r"u_evict\.", r""),
    ("eviction collector out to the partial-sum stream", r"u_stream_in\.u_psum\.|^psum_", r"u_evict\."),
    ("stream inputs and ready outputs", r"u_stream_in\.|u_merge\.|_ready$", r""),
    ("dispatch", r"u_dispatch\.", r""),
    ("counters and control", r"u_ctrl\.|u_core_cdc\.|u_ahb_regs\.", r""),
    ("scan ports", r"^scan_", r""),
]


def main():
    if len(sys.argv) != 3:
        sys.exit("usage: census_table.py FAILING.tsv TITLE")
    path, title = sys.argv[1:]
    try:
        rows = list(csv.DictReader(open(path), delimiter="\t"))
    except OSError as error:
        sys.exit(f"census: cannot read {path}: {error}")
    if not rows and "register" not in open(path).readline():
        sys.exit(f"census: {path} has no header line")

    classes = {name: [] for name, _, _ in CLASSES}
    unclassed = []
    for row in rows:
        try:
            slack = float(row["slack"])
            parts = {key: float(row[key]) for key in ("logic", "buffer", "wire", "skew")}
        except (KeyError, ValueError):
            sys.exit(f"census: unparsed line in {path}: {row}")
        end = row["register"] or row["end"]
        start = row["start_register"] or row["start"]
        for name, end_pattern, start_pattern in CLASSES:
            if re.search(end_pattern, end) and re.search(start_pattern, start):
                classes[name].append((slack, parts, end, start))
                break
        else:
            unclassed.append(end)
    if unclassed:
        sys.exit(f"census: {len(unclassed)} ends in no class, first {unclassed[0]}")

    print(f".. Written by scripts/census_table.py from {path.rsplit('/', 1)[-1]}.")
    print()
    print(title)
    print("=" * len(title))
    print()
    print(".. list-table::")
    print("   :header-rows: 1")
    print()
    print("   * - class")
    print("     - ends")
    print("     - worst (ps)")
    print("     - total (ps)")
    print("     - logic, buffers, wire, skew on the worst path (ps)")
    total_ends = 0
    total_slack = 0.0
    for name, _, _ in CLASSES:
        ends = classes[name]
        if not ends:
            continue
        worst = min(ends, key=lambda end: end[0])
        total = sum(end[0] for end in ends)
        total_ends += len(ends)
        total_slack += total
        shares = ", ".join(f"{worst[1][key]:.0f}" for key in ("logic", "buffer", "wire", "skew"))
        print(f"   * - {name}")
        print(f"     - {len(ends)}")
        print(f"     - {worst[0]:.1f}")
        print(f"     - {total:.1f}")
        print(f"     - {shares}")
    worst_all = min((row_slack for row in classes.values() for row_slack, *_ in row), default=0.0)
    print("   * - all")
    print(f"     - {total_ends}")
    print(f"     - {worst_all:.1f}")
    print(f"     - {total_slack:.1f}")
    print("     -")
    print()


if __name__ == "__main__":
    main()
