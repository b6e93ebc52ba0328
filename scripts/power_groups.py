"""Instance power of a sign-off run's power table, summed by group."""
import csv
import re
import sys

GROUPS = (
    ("SRAMs, Liberty", lambda name, cell: cell.startswith(("fakeram", "fakeregfile"))),
    ("clock network", lambda name, cell: cell.startswith("ICG")
        or re.match(r"(clkbuf_|clkload\d|macro_clock\d|port_clock_leaf_\d)", name) or re.search(r"_root\d*$", name)),
    ("registers", lambda name, cell: cell.startswith(("SDF", "DFF", "DHL", "DLL"))),
    ("hold buffers", lambda name, cell: re.match(r"hold\d+$", name)),
    ("scan enable tree", lambda name, cell: name.startswith("scan_enable_buffer_")),
    ("spare cells", lambda name, cell: name.startswith("spare_")),
    ("fill and taps", lambda name, cell: cell.startswith(("FILLER", "TAPCELL", "DECAP")) or name.startswith("PHY_")),
    ("combinational logic and repair buffers", lambda name, cell: True),
)


def main(path):
    power = {label: 0.0 for label, _ in GROUPS}
    count = {label: 0 for label, _ in GROUPS}
    with open(path) as table:
        rows = list(csv.DictReader(table, delimiter="\t"))
    if not rows or "total_w" not in rows[0]:
        sys.exit(f"power groups: no instance rows with total_w in {path}")
    for row in rows:
        name = row["instance"].replace("\\", "")
        for label, member in GROUPS:
            if member(name, row["cell"]):
                power[label] += float(row["total_w"])
                count[label] += 1
                break
    for label, _ in GROUPS:
        print(f"{label:40s} {count[label]:8d} {power[label] * 1e3:8.2f} mW")
    print(f"{'all instances':40s} {sum(count.values()):8d} {sum(power.values()) * 1e3:8.2f} mW")


if __name__ == "__main__":
    if len(sys.argv) != 2:
        sys.exit("usage: power_groups.py INSTANCES.tsv")
    main(sys.argv[1])
