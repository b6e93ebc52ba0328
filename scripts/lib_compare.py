"""Port-by-port differences between two Liberty timing models of one block."""
import re
import sys

TABLES = ("rise_constraint", "fall_constraint", "cell_rise", "cell_fall", "rise_transition", "fall_transition")


def parse(path):
    text = open(path).read()
    pins = {}
    for match in re.finditer(r'\bpin\("([^"]+)"\)\s*\{', text):
        name = match.group(1)
        start = match.end()
        depth = 1
        index = start
        while depth:
            char = text[index]
            depth += {"{": 1, "}": -1}.get(char, 0)
            index += 1
        body = text[start:index - 1]
        arcs = {}
        capacitance = re.search(r"^\s*capacitance\s*:\s*([-0-9.eE]+)\s*;", body, re.M)
        if capacitance:
            arcs[("capacitance", "-", "-")] = [float(capacitance.group(1))]
        for timing in re.finditer(r"timing\(\)\s*\{(.*?)\n\s{6}\}", body, re.S):
            group = timing.group(1)
            related = re.search(r'related_pin\s*:\s*"([^"]+)"', group)
            kind = re.search(r"timing_type\s*:\s*(\w+)", group)
            if not related and not (kind and kind.group(1).endswith("clock_tree_path")):
                sys.exit(f"lib compare: timing group of pin {name} without related_pin in {path}")
            related_name = related.group(1) if related else "-"
            kind_name = kind.group(1) if kind else "combinational"
            for table in TABLES:
                values = re.search(table + r"\([^)]*\)\s*\{\s*values\((.*?)\);", group, re.S)
                if values:
                    numbers = [float(value) for value in re.findall(r"[-0-9.eE]+", values.group(1))]
                    arcs[(related_name, kind_name, table)] = numbers
        pins[name] = arcs
    if not pins:
        sys.exit(f"lib compare: no pins in {path}")
    return pins


def main(old_path, new_path, floor_ps):
    old = parse(old_path)
    new = parse(new_path)
    if set(old) != set(new):
        print("PORTS DIFFER: only in the first: %s; only in the second: %s"
              % (sorted(set(old) - set(new)), sorted(set(new) - set(old))))
    rows = []
    for name in sorted(set(old) & set(new)):
        for arc in sorted(set(old[name]) | set(new[name])):
            if arc not in old[name] or arc not in new[name]:
                rows.append((name, arc, None))
                continue
            before, after = old[name][arc], new[name][arc]
            if len(before) != len(after):
                rows.append((name, arc, None))
                continue
            change = max((b - a for a, b in zip(before, after)), key=abs)
            if abs(change) >= floor_ps:
                rows.append((name, arc, change))
    print(f"{old_path} -> {new_path}: {len(old)} pins, {len(rows)} arcs that moved by {floor_ps} or more")
    for name, (related, kind, table), change in rows:
        text = "arc only in one model" if change is None else f"{change:+.2f}"
        print(f"{name}\t{related}\t{kind}\t{table}\t{text}")


if __name__ == "__main__":
    if len(sys.argv) != 4:
        sys.exit("usage: lib_compare.py OLD.lib NEW.lib FLOOR")
    main(sys.argv[1], sys.argv[2], float(sys.argv[3]))
