import argparse
import csv
import hashlib
import json
import re
import sys
import tomllib
from collections import defaultdict
from pathlib import Path


class CensusError(Exception):
    pass


def need(path):
    path = Path(path)
    if not path.is_file():
        raise CensusError(f"no file {path}")
    return path


# ACTIVITY FROM THE SIGN-OFF ANNOTATION
# Rows of the form  set "::so::activity(NAME)" {DENSITY DUTY}, with the pin
# after the last dot, then the loop that applies them.
SIGNOFF_ROW = re.compile(r'^set "::so::activity\((.+)\)" \{(\S+) (\S+)\}$')


def unescape(name):
    return re.sub(r"\\(.)", r"\1", name)


def activity_from_signoff(source, target):
    rows = []
    lines = need(source).read_text().splitlines()
    for number, line in enumerate(lines, 1):
        match = SIGNOFF_ROW.match(line)
        if match:
            name = unescape(match.group(1))
            if "." in name:
                instance, pin = name.rsplit(".", 1)
                name = f"{instance}/{pin}"
            rows.append((name, float(match.group(2)), float(match.group(3))))
            continue
        if line.startswith("foreach {objects setter}") and len(lines) - number < 8:
            break
        raise CensusError(f"unparsed line {number} of {source}: {line[:120]}")
    if not rows:
        raise CensusError(f"no activity rows in {source}")
    write_activity(target, rows)
    print(f"activity: {len(rows)} pins from {source}")


def write_activity(target, rows):
    with open(target, "w") as out:
        out.write("pin\tdensity_per_s\tduty\n")
        for name, density, duty in rows:
            out.write(f"{name}\t{density:.6g}\t{duty:.6g}\n")


def read_activity(path):
    activity = {}
    with open(need(path)) as table:
        header = table.readline().rstrip("\n")
        if header != "pin\tdensity_per_s\tduty":
            raise CensusError(f"{path}: header {header!r}")
        for number, line in enumerate(table, 2):
            fields = line.rstrip("\n").split("\t")
            try:
                if len(fields) != 3:
                    raise ValueError
                activity[fields[0]] = (float(fields[1]), float(fields[2]))
            except ValueError:
                raise CensusError(f"unparsed line {number} of {path}: {line.strip()[:120]}")
    return activity


# NETLIST PINS
# Instances and their connected pins in a flat netlist.  A bus pin joined to
# a concatenation counts bit by bit, most significant first.
STATEMENT = re.compile(r"^\s*(\S+)\s+(\\\S+|[A-Za-z_][\w$]*)\s*\((.*)\)\s*$", re.S)
CONNECTION = re.compile(r"\.(\w+)\s*\(\s*(.*?)\s*\)\s*(?:,|$)", re.S)
KEYWORDS = {"module", "input", "output", "inout", "wire", "assign", "reg", "supply0", "supply1"}


def netlist_pins(path):
    text = need(path).read_text()
    if text.count("endmodule") != 1:
        raise CensusError(f"{path} is not a flat netlist of one module")
    top = text.split("endmodule")[0]
    pins = []
    ports = []
    for statement in top.split(";"):
        words = statement.split()
        if not words:
            continue
        if words[0] in ("input", "output", "inout"):
            if words[0] == "input":
                ports.extend(port_bits(statement))
            continue
        if words[0] in KEYWORDS:
            continue
        match = STATEMENT.match(statement)
        if not match:
            raise CensusError(f"unparsed statement in {path}: {statement.strip()[:120]}")
        instance = match.group(2).lstrip("\\")
        body = match.group(3).strip()
        if not body:
            continue
        connections = CONNECTION.findall(body)
        if len(connections) != len(re.findall(r"\.\w+\s*\(", body)):
            raise CensusError(f"unparsed connections of {instance} in {path}")
        for pin, net in connections:
            if not net:
                continue
            if net.startswith("{"):
                parts = [part.strip() for part in net.strip("{}").split(",")]
                for index, part in enumerate(parts):
                    if not part:
                        raise CensusError(f"unparsed connection of {instance}.{pin}: {net[:80]}")
                    pins.append((instance, f"{pin}[{len(parts) - 1 - index}]"))
            else:
                pins.append((instance, pin))
    if not pins:
        raise CensusError(f"no instances in {path}")
    return pins, ports


def port_bits(statement):
    match = re.match(r"\s*input\s+(?:\[(\d+):(\d+)\]\s+)?(\w+)\s*$", statement)
    if not match:
        raise CensusError(f"unparsed port declaration: {statement.strip()[:80]}")
    if match.group(1) is None:
        return [match.group(3)]
    high, low = int(match.group(1)), int(match.group(2))
    return [f"{match.group(3)}[{bit}]" for bit in range(min(high, low), max(high, low) + 1)]


# ACTIVITY FROM A VALUE CHANGE DUMP
# Transitions between 0 and 1 inside the window, and the share of the known
# time at 1.  A pin that is unknown for the whole window gets no row.
def activity_from_vcd(dump, log, netlist, target):
    window = None
    passed = False
    for line in need(log).read_text().splitlines():
        match = re.search(r"IDLE WINDOW (\d+) (\d+) ps", line)
        if match:
            window = int(match.group(1)), int(match.group(2))
        passed |= "IDLE PASS" in line
    if not passed or window is None:
        raise CensusError(f"{log}: no IDLE PASS with its IDLE WINDOW line")
    start, end = window
    pins, ports = netlist_pins(netlist)

    # HEADER
    scopes = []
    signals = {}
    widths = {}
    scale = None
    with open(need(dump)) as vcd:
        for number, line in enumerate(vcd, 1):
            words = line.split()
            if not words:
                continue
            if words[0] == "$scope":
                scopes.append(words[2])
            elif words[0] == "$upscope":
                scopes.pop()
            elif words[0] == "$var":
                if words[-1] != "$end" or len(words) not in (6, 7):
                    raise CensusError(f"unparsed line {number} of {dump}: {line.strip()}")
                width, code, name = int(words[2]), words[3], words[4]
                widths[code] = width
                if len(words) == 7:
                    first, last = (int(bit) for bit in words[5].strip("[]").split(":"))
                    step = -1 if first >= last else 1
                    labels = [f"{name}[{bit}]" for bit in range(first, last + step, step)]
                else:
                    labels = [name] if width == 1 else [f"{name}[{bit}]" for bit in range(width - 1, -1, -1)]
                if len(scopes) >= 2:
                    for index, label in enumerate(labels):
                        signals[(tuple(scopes[2:]), label)] = (code, index)
            elif words[0] == "$timescale":
                scale = " ".join(words[1:-1])
            elif words[0] == "$enddefinitions":
                break
            elif words[0] not in ("$date", "$version", "$comment") or words[-1] != "$end":
                raise CensusError(f"unparsed line {number} of {dump}: {line.strip()[:120]}")
        if scale not in ("1 ps", "1ps"):
            raise CensusError(f"{dump}: timescale {scale}, 1 ps expected")

        # Pins of the netlist against the dump.
        wanted = {}
        missing = []
        for instance, pin in pins:
            found = signals.get(((instance,), pin))
            if found is None:
                missing.append(f"{instance}/{pin}")
            else:
                wanted[f"{instance}/{pin}"] = found
        for port in ports:
            found = signals.get(((), port))
            if found is None:
                missing.append(port)
            else:
                wanted[port] = found
        codes = {code for code, _ in wanted.values()}

        # VALUE CHANGES
        value = {code: "x" * widths[code] for code in codes}
        since = {code: [start] * widths[code] for code in codes}
        high_time = {code: [0] * widths[code] for code in codes}
        known_time = {code: [0] * widths[code] for code in codes}
        toggles = {code: [0] * widths[code] for code in codes}
        now = start

        def change(code, new, at):
            old = value[code]
            width = widths[code]
            if len(new) < width:
                new = (new[0] if new[0] in "xz" else "0") * (width - len(new)) + new
            for bit in range(width):
                before, after = old[bit], new[bit]
                if before == after:
                    continue
                span = at - since[code][bit]
                if before in "01":
                    known_time[code][bit] += span
                    if before == "1":
                        high_time[code][bit] += span
                    if after in "01" and at > start:
                        toggles[code][bit] += 1
                since[code][bit] = at
            value[code] = new

        for number, line in enumerate(vcd, number + 1):
            head = line[:1]
            if head == "#":
                now = int(line[1:])
                if now > end:
                    break
                continue
            if head in "01xzXZ" and head != "":
                code = line[1:].strip()
                if code in value:
                    change(code, head.lower(), max(now, start))
            elif head in "bB":
                bits, code = line[1:].split()
                if code in value:
                    change(code, bits.lower(), max(now, start))
            elif head in "rR" or line.startswith("$") or not line.strip():
                continue
            else:
                raise CensusError(f"unparsed line {number} of {dump}: {line.strip()[:120]}")
    if now < start:
        raise CensusError(f"{dump} ends at {now} ps, before the window from {start} ps")
    for code in codes:
        change(code, "x" * widths[code], end)

    # ROWS
    seconds = (end - start) * 1e-12
    rows = []
    unknown = []
    for name, (code, bit) in wanted.items():
        if known_time[code][bit] == 0:
            unknown.append(name)
            continue
        rows.append((name, toggles[code][bit] / seconds, high_time[code][bit] / known_time[code][bit]))
    write_activity(target, rows)
    Path(f"{target}.unknown.txt").write_text("".join(f"{name}\n" for name in sorted(unknown + missing)))
    total = len(pins) + len(ports)
    share = 100.0 * len(rows) / total
    print(f"activity: {len(rows)} of {total} netlist pins known over {end - start} ps ({share:.2f}%), "
          f"{len(unknown)} unknown throughout, {len(missing)} not in the dump")
    return share



# GROUPS
# Every instance falls in exactly one group, by its origin in the layout
# (flow/units.tcl), its master and its name.  Synthesis logic is split by
# unit, and an instance that fits none stops the census.
STANDARD_CELL = re.compile(r"_ASAP7_75t_(R|L|SL)$")
REGISTER = re.compile(r"^(DFF|SDF|DHL|DLL)")
PHYSICAL = re.compile(r"^(FILLER|TAPCELL|DECAP)")
ORIGIN_GROUPS = {
    "hold": "hold",
    "clock": "clock_tree",
    "setup_buffer": "repair_buffers",
    "electrical": "repair_buffers",
    "setup_logic": "repair_logic",
    "port": "port_buffers",
    "scan_enable": "scan_enable",
    "eco": "eco",
}
GROUP_LABELS = {
    "sram_clock": "SRAM clock pins",
    "sram_other": "SRAM other pins",
    "sram_leakage": "SRAM leakage",
    "registers": "registers",
    "clock_gate": "clock gates",
    "clock_tree": "clock tree buffers",
    "repair_logic": "setup repair logic (remap, clone)",
    "repair_buffers": "repair buffers and inverters",
    "port_buffers": "port buffers",
    "hold": "hold buffers",
    "scan_enable": "scan enable tree",
    "eco": "ECO cells",
    "spare": "spare cells",
    "physical": "fill and tap cells",
}
UNIT_PARTS = {
    "sram": "SRAM",
    "registers": "registers",
    "clock": "clock gates and tree",
    "logic": "logic",
    "layout": "repair, port, hold and scan buffers",
    "spare": "spares",
}


def unit_labels(units_tcl):
    text = need(units_tcl).read_text()
    block = re.search(r"^set units \{\n(.*?)^\}", text, re.S | re.M)
    if not block:
        raise CensusError(f"no unit list in {units_tcl}")
    labels = dict(re.findall(r'^\s*(\w+)\s+"([^"(]*?)\s*(?:\(|")', block.group(1), re.M))
    if not labels:
        raise CensusError(f"no units in {units_tcl}")
    return labels


def group_of(row, macros, units):
    name, cell, origin, unit = row["instance"], row["cell"], row["origin"], row["unit"]
    if name in macros:
        return "sram"
    if not STANDARD_CELL.search(cell):
        raise CensusError(f"unclassified instance {name}: master {cell}")
    if unit not in units:
        raise CensusError(f"unclassified instance {name}: unit {unit}")
    if name.startswith("spare_"):
        return "spare"
    if PHYSICAL.match(cell):
        return "physical"
    if origin in ORIGIN_GROUPS:
        return ORIGIN_GROUPS[origin]
    if origin != "-":
        raise CensusError(f"unclassified instance {name}: origin {origin}")
    if cell.startswith("ICG"):
        return "clock_gate"
    if REGISTER.match(cell):
        return "registers"
    return f"logic:{unit}"


def unit_part(group):
    if group.startswith("sram"):
        return "sram"
    if group in ("clock_gate", "clock_tree"):
        return "clock"
    if group.startswith("logic:") or group == "registers":
        return group.split(":")[0]
    if group in ("spare", "physical"):
        return "spare"
    return "layout"


def read_rows(path, columns):
    with open(need(path)) as table:
        reader = csv.DictReader(table, delimiter="\t")
        if reader.fieldnames != columns:
            raise CensusError(f"{path}: columns {reader.fieldnames}, {columns} expected")
        rows = list(reader)
    for number, row in enumerate(rows, 2):
        if None in row or None in row.values():
            raise CensusError(f"unparsed line {number} of {path}")
    if not rows:
        raise CensusError(f"no rows in {path}")
    return rows


def number(value, path, what):
    try:
        return float(value)
    except ValueError:
        raise CensusError(f"{path}: {what} {value!r} is not a number")


INSTANCE_COLUMNS = ["instance", "cell", "origin", "unit", "internal_w", "switching_w", "leakage_w", "total_w"]
SRAM_COLUMNS = ["instance", "cell", "clock_pins", "clock_density_per_s", "internal_w", "internal_still_w", "switching_w", "leakage_w"]
GATE_COLUMNS = ["gate", "cell", "unit", "registers", "source", "name"]
REGISTER_COLUMNS = ["register", "cell", "unit", "source", "name"]
SRAM_ENABLES = ("ce_in", "we_in", "ren_in", "wen_in")


def census_case(prefix, limits, report, units_tcl, tolerance_pct):
    units = unit_labels(units_tcl)
    coverage = read_rows(f"{prefix}.coverage.tsv", ["pins", "annotated", "coverage_pct"])[0]
    activity = read_activity(f"{prefix}.activity.tsv")

    # SRAM SPLIT
    sram = {}
    for row in read_rows(f"{prefix}.sram.tsv", SRAM_COLUMNS):
        path = f"{prefix}.sram.tsv"
        internal = number(row["internal_w"], path, "internal power")
        still = number(row["internal_still_w"], path, "internal power")
        densities = [number(value, path, "density") for value in row["clock_density_per_s"].split(",")]
        enables = {pin: activity.get(f"{row['instance']}/{pin}") for pin in SRAM_ENABLES}
        sram[row["instance"]] = {
            "cell": row["cell"],
            "clock_pins": row["clock_pins"].split(","),
            "clock_density": densities,
            "clock_w": internal - still,
            "other_w": still + number(row["switching_w"], path, "switching power"),
            "leakage_w": number(row["leakage_w"], path, "leakage"),
            "enables": {pin: value for pin, value in enables.items() if value is not None},
        }

    # INSTANCES
    groups = defaultdict(lambda: [0, 0.0])
    parts = defaultdict(lambda: [0.0, 0.0, 0.0])
    by_unit = defaultdict(lambda: defaultdict(float))
    leakage = defaultdict(float)
    power = {}
    path = f"{prefix}.instances.tsv"
    for row in read_rows(path, INSTANCE_COLUMNS):
        values = [number(row[column], path, column) for column in ("internal_w", "switching_w", "leakage_w", "total_w")]
        group = group_of(row, sram, units)
        power[row["instance"]] = values[3]
        by_unit[row["unit"]][unit_part(group)] += values[3]
        if group == "sram":
            macro = sram[row["instance"]]
            for key, value in (("sram_clock", macro["clock_w"]), ("sram_other", macro["other_w"]), ("sram_leakage", macro["leakage_w"])):
                groups[key][0] += 1
                groups[key][1] += value
            leakage["SRAM"] += values[2]
        else:
            groups[group][0] += 1
            groups[group][1] += values[3]
            for index in range(3):
                parts[group][index] += values[index]
            leakage[STANDARD_CELL.search(row["cell"]).group(1)] += values[2]
    missing = set(sram) - set(power)
    if missing:
        raise CensusError(f"SRAM {sorted(missing)[0]} is not among the instances")
    cells_w = sum(power.values())
    split_w = sum(value for _, value in groups.values())
    if abs(cells_w - split_w) > 1e-9:
        raise CensusError(f"groups add up to {split_w * 1e3:.4f} mW, the instances to {cells_w * 1e3:.4f} mW")

    # SPECIFICATION'S SRAM FIGURES
    limits_data = tomllib.loads(need(limits).read_text())
    figures = limits_data.get("power", {}).get("macro_mw", {})
    spec_w = 0.0
    for instance, macro in sram.items():
        if macro["cell"] not in figures:
            raise CensusError(f"{limits}: no [power] macro_mw for {macro['cell']}")
        spec_w += figures[macro["cell"]] * 1e-3

    # SIGN-OFF FIGURES
    signoff = None
    if report:
        data = json.loads(need(report).read_text())
        try:
            signoff = {"power_mw": float(data["figures"]["power_mw"]), "macro_power_mw": float(data["figures"]["macro_power_mw"])}
        except (KeyError, TypeError, ValueError):
            raise CensusError(f"{report}: no figures power_mw and macro_power_mw")
        difference = (cells_w + spec_w) * 1e3 - signoff["power_mw"]
        if abs(difference) > tolerance_pct / 100.0 * signoff["power_mw"]:
            raise CensusError(f"{(cells_w + spec_w) * 1e3:.3f} mW against the sign-off's {signoff['power_mw']:.3f} mW "
                              f"({difference:+.3f} mW, over {tolerance_pct}%)")

    # CLOCK GATES AND REGISTERS
    gates = {}
    for row in read_rows(f"{prefix}.clock_gates.tsv", GATE_COLUMNS):
        enable = activity.get(f"{row['gate']}/ENA")
        gated = activity.get(f"{row['gate']}/GCLK")
        clock = activity.get(f"{row['gate']}/CLK")
        passed = gated[0] / clock[0] if gated and clock and clock[0] > 0 else None
        gates[row["gate"]] = {"unit": row["unit"], "registers": int(row["registers"]), "source": row["source"], "clock": row["name"],
                              "enable_duty": enable[1] if enable else None, "passed": passed,
                              "power_w": power.get(row["gate"], 0.0)}
    ungated = defaultdict(lambda: {"count": 0, "power_w": 0.0, "clocks": set()})
    for row in read_rows(f"{prefix}.registers.tsv", REGISTER_COLUMNS):
        if row["register"].startswith("spare_") or row["source"] == "gate":
            continue
        if row["source"] != "port":
            raise CensusError(f"register {row['register']} is clocked from {row['source']} {row['name']}")
        entry = ungated[row["unit"]]
        entry["count"] += 1
        entry["power_w"] += power[row["register"]]
        entry["clocks"].add(row["name"])

    sram_sources = sorted({(row["source"], row["name"]) for row in
                           read_rows(f"{prefix}.sram_clocks.tsv", ["instance", "pin", "source", "name"])})

    result = {
        "sram_sources": sram_sources,
        "coverage": {key: float(value) for key, value in coverage.items()},
        "groups": {key: value for key, value in groups.items()},
        "parts": parts,
        "units": by_unit,
        "leakage": leakage,
        "sram": sram,
        "spec_w": spec_w,
        "cells_w": cells_w,
        "signoff": signoff,
        "gates": gates,
        "ungated": {unit: dict(entry, clocks=sorted(entry["clocks"])) for unit, entry in ungated.items()},
        "unit_labels": units,
    }
    Path(f"{prefix}.census.json").write_text(json.dumps(result, indent=1))
    print_case(prefix, result)
    return result


def group_order(units):
    order = ["sram_clock", "sram_other", "sram_leakage", "registers", "clock_gate", "clock_tree"]
    order += [f"logic:{unit}" for unit in units]
    order += ["repair_logic", "repair_buffers", "port_buffers", "hold", "scan_enable", "eco", "spare", "physical"]
    return order


def group_label(key, units):
    if key.startswith("logic:"):
        return f"logic, {units[key[6:]]}"
    return GROUP_LABELS[key]


def print_case(prefix, result):
    units = result["unit_labels"]
    print(f"{prefix}: activity on {result['coverage']['coverage_pct']:.2f}% of {int(result['coverage']['pins'])} pins")
    for key in group_order(units):
        if key in result["groups"]:
            count, value = result["groups"][key]
            print(f"  {group_label(key, units):52s} {count:7d} {value * 1e3:9.3f} mW")
    print(f"  {'cells (Liberty)':52s} {'':7s} {result['cells_w'] * 1e3:9.3f} mW")
    print(f"  {'specification SRAM figures':52s} {'':7s} {result['spec_w'] * 1e3:9.3f} mW")
    print(f"  {'total':52s} {'':7s} {(result['cells_w'] + result['spec_w']) * 1e3:9.3f} mW")
    if result["signoff"]:
        print(f"  {'sign-off power_mw':52s} {'':7s} {result['signoff']['power_mw']:9.3f} mW")



# RECORD
CASES = (("workload", "1ghz", "workload, 1.0 GHz"), ("workload", "900mhz", "workload, 900 MHz"),
         ("idle", "1ghz", "idle, 1.0 GHz"), ("idle", "900mhz", "idle, 900 MHz"))


def load_case(prefix):
    return json.loads(need(f"{prefix}.census.json").read_text())


def mw(value):
    return f"{value * 1e3:.3f}"


def duty(value):
    return "-" if value is None else f"{value:.3f}"


def list_table(title, header, rows, widths=None):
    lines = [f".. list-table:: {title}", "   :header-rows: 1"]
    if widths:
        lines.append(f"   :widths: {' '.join(str(width) for width in widths)}")
    lines.append("")
    for row in [header] + rows:
        lines.append(f"   * - {row[0]}")
        lines.extend(f"     - {cell}" for cell in row[1:])
    return "\n".join(lines) + "\n"


def signoff_instance_power(path):
    reference = {}
    for row in read_rows(path, ["instance", "cell", "internal_w", "switching_w", "leakage_w", "total_w"]):
        reference[row["instance"]] = number(row["total_w"], path, "total power")
    return reference


def write_record(prefixes, signoff_tables, layout_def, target, title):
    cases = [load_case(prefix) for prefix in prefixes]
    units = cases[0]["unit_labels"]
    digest = hashlib.sha256(need(layout_def).read_bytes()).hexdigest()
    names = [label for _, _, label in CASES]
    out = []
    out.append(title)
    out.append("=" * len(title) + "\n")
    out.append(f"This record is generated by ``make power-census-record`` (``scripts/power_census.py``) and is not "
               f"edited by hand. It takes the power of one routed layout (final DEF sha256 ``{digest[:16]}``) at TT, "
               "by group, by unit and by clock gate, on the sign-off workload activity at 1.0 GHz and at 900 MHz "
               "and on an idle window of the routed netlist at both grades.\n")
    out.append("Every figure here is an estimate. The SRAM macros have typical-only Liberty views, whose clock "
               "pins charge a fixed energy on every edge, and the specification's SRAM figures are added on top as "
               "the sign-off power check adds them.\n")

    # SUMMARY
    workload, idle = cases[0], cases[2]
    idle_share = idle["cells_w"] / workload["cells_w"]
    sram_clock = idle["groups"]["sram_clock"][1]
    tree = idle["groups"]["clock_tree"][1] + idle["groups"]["clock_gate"][1]
    ungated_macros = all(source == "port" for source, _ in workload["sram_sources"])
    ungated_tree = all(entry["source"] == "port" for entry in workload["gates"].values())
    reason = ""
    if ungated_macros and ungated_tree:
        reason = ", since no clock gate feeds the macros and the tree runs up to every gate"
    out.append(f"At 1.0 GHz the cells take {mw(workload['cells_w'])} mW on the workload and {mw(idle['cells_w'])} mW "
               f"in idle ({100 * idle_share:.0f}%), {mw(workload['cells_w'] + workload['spec_w'])} and "
               f"{mw(idle['cells_w'] + idle['spec_w'])} mW with the specification's SRAM figures. In idle the SRAM "
               f"clock pins take {mw(sram_clock)} mW and the clock tree with its gates {mw(tree)} mW{reason}.\n")

    # METHOD
    out.append("Method\n------\n")
    coverage = ", ".join(f"{case['coverage']['coverage_pct']:.2f}% ({label})" for case, label in zip(cases, names))
    idle_log = need(f"{prefixes[2]}.sim.log").read_text()
    window = re.search(r"IDLE WINDOW (\d+) (\d+) ps, (\d+) core cycles of \d+ ps, hclk (\d+) ps", idle_log)
    if not window:
        raise CensusError(f"{prefixes[2]}.sim.log: no IDLE WINDOW line")
    cycles, bus_period = window.group(3), int(window.group(4)) / 1000.0
    unknown = need(f"{prefixes[2]}.activity.tsv.unknown.txt").read_text().split()
    unknown_sram = sum(1 for pin in unknown if pin.rsplit("/", 1)[0] in cases[2]["sram"])
    out.append("- The power tool reads the TT Liberty of every threshold voltage and the macros' typical views, the "
               "layout, sign-off's TT extraction of the grade and the port loads and input drivers of the grade's "
               "functional constraints. Its clocks are taken out again, so that the clock network keeps the annotated "
               "activity, as in sign-off. Every connected pin of a Liberty cell gets a transition density and a duty. "
               f"The share annotated is {coverage}, and a run under 95% fails.\n"
               "- The workload activity is sign-off's, from its gate-level workload run at each grade.\n"
               "- The idle activity comes from ``tests/idle/idle_tb.sv`` on the routed netlist in the four-state "
               "simulator without cell delays. Every scan chain first shifts in random bits, standing in for the "
               "random power-up state of registers without reset. Both resets follow, then TILE_BASE and ENABLE, "
               "one tile of fill beats, and 64 core cycles. The window then runs for "
               f"{cycles} ``clk_core`` cycles at the grade's period with ``hclk`` at {bus_period:.3f} ns, no stream traffic, "
               "``psum_ready`` high and no bus transfer. "
               f"{len(unknown)} pins stay unknown through the whole window, {unknown_sram} of them SRAM outputs, "
               "because the feature bank model leaves ``rd_out`` unknown after a write and the fill ends with writes. "
               "These pins get no annotation, and the power tool takes them as still.\n"
               "- The SRAM clock-pin share is found by computing each macro's power again with its clock pins' "
               "activity set to zero. The difference is the clock pins' internal power. Their switching power is "
               "counted at the clock buffers that drive them.\n"
               "- Each instance falls in one group, by the origin rules of ``flow/units.tcl``, its master and its "
               "name, as below. Logic is the synthesized logic of each unit, and a cell without a unit name goes to "
               "the unit that it drives.\n")
    out.append(list_table("Groups", ["group", "instances"], [
        ["SRAM", "the macros, split into clock pins, other pins and leakage"],
        ["registers", "masters ``DFF*``, ``SDF*``, ``DHL*``, ``DLL*``"],
        ["clock gates", "masters ``ICG*``"],
        ["clock tree buffers", "``clkbuf_*``, ``clkload*``, ``macro_clock*``, ``port_clock_leaf_*``, ``*_root``"],
        ["setup repair logic", "``remap*``, ``clone*``"],
        ["repair buffers and inverters", "``rebuffer*``, ``split*``, ``load_slew*``, ``max_cap*``, ``max_length*``, "
                                         "``fanout*``, ``wire*``"],
        ["port buffers", "``input*``, ``output*``, ``input_buffer_*``"],
        ["hold buffers", "``hold*``"],
        ["scan enable tree", "``scan_enable_buffer_*``"],
        ["spare cells", "``spare_*``"],
        ["fill and tap cells", "masters ``FILLER*``, ``TAPCELL*``, ``DECAP*``"],
        ["logic", "every other cell, by unit"],
    ]))

    # GROUPS
    out.append("Power by group\n--------------\n")
    out.append("Figures are in mW. Every case has the same cells, counted in the second column.\n")
    rows = []
    for key in group_order(units):
        if all(key not in case["groups"] for case in cases):
            continue
        count = cases[0]["groups"].get(key, [0, 0.0])[0]
        rows.append([group_label(key, units), str(count)] + [mw(case["groups"].get(key, [0, 0.0])[1]) for case in cases])
    rows.append(["**cells (Liberty)**", ""] + [f"**{mw(case['cells_w'])}**" for case in cases])
    rows.append(["specification's SRAM figures", "10"] + [mw(case["spec_w"]) for case in cases])
    rows.append(["**total with the specification's figures**", ""] + [f"**{mw(case['cells_w'] + case['spec_w'])}**" for case in cases])
    rows.append(["sign-off ``power_mw``", ""] + [f"{case['signoff']['power_mw']:.3f}" if case["signoff"] else "-" for case in cases])
    rows.append(["difference", ""] + [f"{(case['cells_w'] + case['spec_w']) * 1e3 - case['signoff']['power_mw']:+.4f}"
                                      if case["signoff"] else "-" for case in cases])
    out.append(list_table("Power by group (mW, estimates)", ["group", "cells"] + names, rows, [40, 10, 12, 12, 12, 12]))

    for case, label, prefix, reference in zip(cases, names, prefixes, signoff_tables):
        if not case["signoff"] or not reference:
            continue
        theirs = signoff_instance_power(reference)
        ours = read_rows(f"{prefix}.instances.tsv", INSTANCE_COLUMNS)
        by_group = defaultdict(float)
        largest = 0.0
        for row in ours:
            if row["instance"] not in theirs:
                raise CensusError(f"{reference}: no instance {row['instance']}")
            delta = float(row["total_w"]) - theirs[row["instance"]]
            largest = max(largest, abs(delta))
            by_group[group_label(group_of(row, case["sram"], units), units) if row["instance"] not in case["sram"] else "SRAM"] += delta
        if len(theirs) != len(ours):
            raise CensusError(f"{reference}: {len(theirs)} instances against {len(ours)}")
        top = sorted(by_group.items(), key=lambda item: -abs(item[1]))[:2]
        out.append(f"At the {label.split(', ')[1]} workload the cells come to {mw(case['cells_w'])} mW against "
                   f"{case['signoff']['power_mw'] - case['spec_w'] * 1e3:.3f} mW in sign-off's instance table, "
                   f"which is sign-off's total less the specification's figures. No instance differs by more than "
                   f"{largest * 1e9:.1f} nW, and most of the difference lies in "
                   + " and ".join(f"{name} ({value * 1e6:+.2f} uW)" for name, value in top)
                   + ". Both runs read the same extraction, activity and libraries, and the cause of the rest "
                   "was not traced.\n")

    # SRAM
    out.append("SRAM macros\n-----------\n")
    rows = []
    for case, label in zip(cases, names):
        clock = case["groups"]["sram_clock"][1]
        liberty = clock + case["groups"]["sram_other"][1] + case["groups"]["sram_leakage"][1]
        pins = sum(len(macro["clock_pins"]) for macro in case["sram"].values())
        edges = sum(sum(macro["clock_density"]) for macro in case["sram"].values())
        energy = clock / edges * 1e12 if edges else 0.0
        rows.append([label, mw(clock), f"{100 * clock / liberty:.1f}", f"{100 * clock / case['cells_w']:.1f}",
                     f"{100 * clock / (case['cells_w'] + case['spec_w']):.1f}", str(pins), f"{energy:.3f}"])
    feeds = " and ".join(f"the ``{name}`` port" if source == "port" else f"the {source} ``{name}``"
                         for source, name in workload["sram_sources"])
    out.append(f"The {len(workload['sram'])} macros take their clock pins from {feeds} through the clock tree, and in "
               "the typical views each clock edge costs the same energy whatever the enables do.\n")
    out.append(list_table("SRAM clock pins (estimates)", ["case", "clock pins (mW)", "% of SRAM Liberty",
                                                          "% of cells", "% of total with figures", "clock pins",
                                                          "pJ per edge"], rows))
    rows = []
    for instance in cases[0]["sram"]:
        for pin in SRAM_ENABLES:
            if pin not in cases[0]["sram"][instance]["enables"]:
                continue
            values = []
            for case in cases:
                entry = case["sram"][instance]["enables"].get(pin)
                values.append(duty(entry[1]) if entry else "-")
            rows.append([f"``{instance}``", f"``{pin}``"] + values)
    out.append(list_table("Duty of the SRAM enables (share of time high)", ["macro", "pin"] + names, rows))

    # LEAKAGE
    out.append("Leakage by threshold voltage\n----------------------------\n")
    rows = []
    for flavour, label in (("R", "RVT (``_R``)"), ("L", "LVT (``_L``)"), ("SL", "SLVT (``_SL``)"), ("SRAM", "SRAM macros")):
        rows.append([label] + [mw(case["leakage"].get(flavour, 0.0)) for case in cases])
    rows.append(["all"] + [mw(sum(case["leakage"].values())) for case in cases])
    out.append("Leakage is part of each group above. Here it is summed by the threshold voltage of the master.\n")
    out.append(list_table("Leakage (mW, estimates)", ["cells"] + names, rows))

    # UNITS
    out.append("Power by unit\n-------------\n")
    out.append("Each cell counts in its unit, by instance name, or else in the unit of the cells that it drives, "
               "so the clock tree, repair and hold buffers are shared out among the units.\n")
    parts = list(UNIT_PARTS)
    rows = []
    for unit, label in units.items():
        values = cases[0]["units"].get(unit, {})
        if not values and all(unit not in case["units"] for case in cases):
            continue
        rows.append([label] + [mw(values.get(part, 0.0)) for part in parts] + [mw(sum(values.values()))])
    out.append(list_table("Power by unit at the 1.0 GHz workload (mW, estimates)",
                          ["unit"] + [UNIT_PARTS[part] for part in parts] + ["total"], rows))
    rows = []
    for unit, label in units.items():
        if all(unit not in case["units"] for case in cases):
            continue
        rows.append([label] + [mw(sum(case["units"].get(unit, {}).values())) for case in cases])
    out.append(list_table("Unit totals (mW, estimates)", ["unit"] + names, rows))

    # CLOCK GATES
    out.append("Clock gates\n-----------\n")
    gates = cases[0]["gates"]
    out.append(f"The layout has {len(gates)} clock gates. The enable duty is the share of time that the gate's "
               "``ENA`` pin is high, and the clock share is the share of clock edges that reach ``GCLK``. A gate's "
               "registers are those whose clock pins it reaches through buffers and inverters alone.\n")
    rows = []
    for unit, label in units.items():
        members = [gate for gate, entry in gates.items() if entry["unit"] == unit]
        if not members:
            continue
        registers = sum(gates[gate]["registers"] for gate in members)

        def weighted(case, key):
            values = [(case["gates"][gate][key], gates[gate]["registers"]) for gate in members if case["gates"][gate][key] is not None]
            weight = sum(count for _, count in values)
            return sum(value * count for value, count in values) / weight if weight else None

        rows.append([label, str(len(members)), str(registers),
                     duty(weighted(cases[0], "enable_duty")), duty(weighted(cases[2], "enable_duty")),
                     str(sum(1 for gate in members if (cases[0]["gates"][gate]["enable_duty"] or 0) > 0.9)),
                     str(sum(1 for gate in members if (cases[2]["gates"][gate]["passed"] or 0) > 0)),
                     mw(sum(cases[0]["gates"][gate]["power_w"] for gate in members)),
                     mw(sum(cases[2]["gates"][gate]["power_w"] for gate in members))])
    out.append(list_table("Clock gates by unit, 1.0 GHz (mean duties weighted by registers)",
                          ["unit", "gates", "registers", "enable duty, workload", "enable duty, idle",
                           "open over 90% on workload", "passing edges in idle", "gate power, workload (mW)",
                           "gate power, idle (mW)"], rows))

    out.append("Registers without a clock gate\n------------------------------\n")
    rows = []
    totals = [0, 0.0, 0.0, 0.0, 0.0]
    for unit, label in units.items():
        entry = cases[0]["ungated"].get(unit)
        if not entry:
            continue
        values = [case["ungated"].get(unit, {}).get("power_w", 0.0) for case in cases]
        totals[0] += entry["count"]
        for index, value in enumerate(values):
            totals[index + 1] += value
        rows.append([label, str(entry["count"]), ", ".join(f"``{clock}``" for clock in entry["clocks"])] + [mw(value) for value in values])
    rows.append(["all", str(totals[0]), ""] + [mw(value) for value in totals[1:]])
    out.append("These registers take their clock straight from a clock port through the tree. Their power is the "
               "registers' own instance power.\n")
    out.append(list_table("Ungated registers by unit (power in mW, estimates)", ["unit", "registers", "clock"] + names, rows))

    out.append("Every clock gate\n----------------\n")
    header = ["gate", "unit", "registers"] + [f"enable duty, {label}" for label in names]
    header += ["clock share, workload, 1.0 GHz", "clock share, idle, 1.0 GHz"]
    lines = [".. csv-table:: Clock gates: registers, enable duty and clock share",
             "   :header: " + ", ".join(f'"{cell}"' for cell in header), ""]
    for gate in sorted(gates, key=lambda name: (gates[name]["unit"], name)):
        entry = gates[gate]
        cells = [f"``{gate}``", entry["unit"], str(entry["registers"])]
        cells += [duty(case["gates"][gate]["enable_duty"]) for case in cases]
        cells += [duty(cases[0]["gates"][gate]["passed"]), duty(cases[2]["gates"][gate]["passed"])]
        lines.append("   " + ", ".join(cells))
    out.append("\n".join(lines) + "\n")

    out.append("Not covered\n-----------\n")
    out.append("- The activity comes from runs without cell delays, so glitch power is left out, as in sign-off.\n"
               "- The SRAM views are typical only. Their clock pins charge the same energy with the enables low, "
               "which a real macro may not do, so the SRAM rows are the least certain.\n"
               "- The idle case is one window after one fill. Idle with the bus polling, or between tiles with "
               "ENABLE clear, was not run.\n")
    Path(target).write_text("\n".join(out).rstrip() + "\n")
    print(f"record: {target}")


def main():
    parser = argparse.ArgumentParser()
    commands = parser.add_subparsers(dest="command", required=True)
    command = commands.add_parser("signoff-activity")
    command.add_argument("source")
    command.add_argument("target")
    command = commands.add_parser("dump-activity")
    command.add_argument("dump")
    command.add_argument("log")
    command.add_argument("netlist")
    command.add_argument("target")
    command.add_argument("--coverage-min", type=float, default=95.0)
    command = commands.add_parser("case")
    command.add_argument("prefix")
    command.add_argument("--limits", required=True)
    command.add_argument("--report")
    command.add_argument("--units", default="flow/units.tcl")
    command.add_argument("--tolerance-pct", type=float, default=0.1)
    command = commands.add_parser("goal")
    command.add_argument("prefix")
    command.add_argument("--max-mw", type=float, required=True)
    command = commands.add_parser("record")
    command.add_argument("--workload", nargs=2, required=True, metavar=("PREFIX_1GHZ", "PREFIX_900MHZ"))
    command.add_argument("--idle", nargs=2, required=True, metavar=("PREFIX_1GHZ", "PREFIX_900MHZ"))
    command.add_argument("--signoff-instances", nargs=2, metavar=("TABLE_1GHZ", "TABLE_900MHZ"))
    command.add_argument("--def", dest="layout_def", required=True)
    command.add_argument("--title", required=True)
    command.add_argument("target")
    arguments = parser.parse_args()
    try:
        if arguments.command == "signoff-activity":
            activity_from_signoff(arguments.source, arguments.target)
        elif arguments.command == "dump-activity":
            share = activity_from_vcd(arguments.dump, arguments.log, arguments.netlist, arguments.target)
            if share < arguments.coverage_min:
                raise CensusError(f"the dump gives {share:.2f}% of the netlist pins, under {arguments.coverage_min}%")
        elif arguments.command == "case":
            census_case(arguments.prefix, arguments.limits, arguments.report, arguments.units, arguments.tolerance_pct)
        elif arguments.command == "goal":
            case = load_case(arguments.prefix)
            total = (case["cells_w"] + case["spec_w"]) * 1e3
            if total > arguments.max_mw:
                raise CensusError(f"{arguments.prefix}: {total:.3f} mW with the specification's SRAM figures, "
                                  f"over the goal of {arguments.max_mw} mW")
            print(f"POWER GOAL PASS: {arguments.prefix}: {total:.3f} mW with the specification's SRAM figures, "
                  f"goal {arguments.max_mw} mW")
        elif arguments.command == "record":
            tables = list(arguments.signoff_instances or [None, None]) + [None, None]
            write_record(arguments.workload + arguments.idle, tables, arguments.layout_def, arguments.target, arguments.title)
    except CensusError as error:
        sys.exit(f"POWER CENSUS FAIL: {error}")


if __name__ == "__main__":
    main()
