import argparse
import statistics
import sys
from collections import Counter

SECTIONS = ("layout", "reference", "registers", "buffers", "end")
STREAMS = ("edge", "active", "fill", "psum")
KINDS = ("head", "spare")
STAGES = ("route", "final", "-")
# The partial-sum skid takes its data from the eviction collector, the
# other three from their stream's data port.
STARTS = {"edge": "port", "active": "port", "fill": "port", "psum": "register"}
NUMBERS = ("bit", "clock_ss", "clock_ff", "capture_ff", "capture_less_reference", "check_time", "input_delay",
           "buffers", "buffer_delay", "delay_without", "slack", "slack_without", "worst_slack")


class TraceError(Exception):
    pass


# TABLE
# Sections open with a line "section<TAB>NAME" and a header line; the
# layout and reference sections hold key and value pairs.
def read_table(path):
    try:
        lines = open(path).read().splitlines()
    except OSError as error:
        raise TraceError(f"cannot read {path}: {error}")
    sections = {}
    name = None
    header = None
    for number, line in enumerate(lines, 1):
        fields = line.split("\t")
        if fields[0] == "section":
            if len(fields) != 2 or fields[1] not in SECTIONS or fields[1] in sections:
                raise TraceError(f"unparsed line {number} of {path}: {line[:120]}")
            name = fields[1]
            sections[name] = []
            header = None
            continue
        if name is None or name == "end":
            raise TraceError(f"unparsed line {number} of {path}: {line[:120]}")
        if header is None:
            header = fields
            continue
        if len(fields) != len(header):
            raise TraceError(f"unparsed line {number} of {path}: {line[:120]}")
        sections[name].append((number, dict(zip(header, fields))))
    for name in SECTIONS:
        if name not in sections:
            raise TraceError(f"{path} has no {name} section")

    trace = {"path": path}
    for name in ("layout", "reference"):
        trace[name] = {row["key"]: row["value"] for number, row in sections[name]}
    for key in ("early_ff", "middle_ff", "mean_ff", "middle_ss", "mean_ss", "present_middle_ff"):
        trace["reference"][key] = number_of(trace["reference"], key, path, "reference")

    registers = []
    seen = set()
    for number, row in sections["registers"]:
        for key in NUMBERS:
            row[key] = number_of(row, key, path, f"line {number}")
        stream = row["stream"]
        if stream not in STREAMS or row["kind"] not in KINDS:
            raise TraceError(f"register {row['instance']} of {path} (line {number}) cannot be classed: "
                             f"stream {stream}, kind {row['kind']}")
        if row["start_kind"] != STARTS[stream] or not start_matches(row):
            raise TraceError(f"register {row['instance']} of {path} (line {number}) cannot be classed: "
                             f"its input path starts at {row['start']} ({row['start_kind']})")
        key = (stream, row["kind"], row["bit"])
        if key in seen:
            raise TraceError(f"register {row['instance']} of {path} (line {number}) is listed twice")
        seen.add(key)
        registers.append(row)
    if not registers:
        raise TraceError(f"{path} lists no skid registers")
    trace["registers"] = registers

    buffers = []
    for number, row in sections["buffers"]:
        if row["stage"] not in STAGES:
            raise TraceError(f"unparsed line {number} of {path}: stage {row['stage']}")
        ends = [] if row["ends"] == "-" else row["ends"].split(",")
        for end in ends:
            stream, _, kind = end.partition(".")
            if stream not in STREAMS or kind not in KINDS:
                raise TraceError(f"unparsed line {number} of {path}: end {end}")
        row["ends"] = ends
        buffers.append(row)
    trace["buffers"] = buffers
    return trace


def number_of(row, key, path, where):
    try:
        return float(row[key])
    except (KeyError, ValueError):
        raise TraceError(f"unparsed {key} in {where} of {path}: {row.get(key)}")


def start_matches(row):
    if row["start_kind"] == "port":
        return row["start"] == f"{row['stream']}_data[{int(row['bit'])}]"
    return row["start"].startswith("u_evict.")


# FIGURES BY STREAM
def stream_figures(trace, stream):
    reference = trace["reference"]
    rows = [row for row in trace["registers"] if row["stream"] == stream]
    if not rows:
        return None
    clock = [row["capture_less_reference"] for row in rows]
    on_paths = set()
    for row in rows:
        if row["buffer_names"] != "-":
            on_paths.update(row["buffer_names"].split(","))
    distances = [float(row["distance_um"]) for row in rows if row["distance_um"] != "-"]
    at_pins = [buffer for buffer in trace["buffers"] if any(end.startswith(stream + ".") for end in buffer["ends"])]
    return {
        "registers": len(rows),
        "clock_mean": statistics.mean(clock),
        "clock_min": min(clock),
        "clock_max": max(clock),
        "lead": statistics.mean(row["clock_ff"] for row in rows) - reference["mean_ff"],
        "distance": statistics.mean(distances) if distances else None,
        "delay": statistics.mean(row["input_delay"] for row in rows),
        "delay_without": statistics.mean(row["delay_without"] for row in rows),
        "on_paths": len(on_paths),
        "at_pins": len(at_pins),
        "at_spare": sum(1 for buffer in at_pins if stream + ".spare" in buffer["ends"]),
        "stages": Counter(buffer["stage"] for buffer in at_pins),
        "masters": Counter(buffer["master"] for buffer in at_pins),
        "slack": statistics.mean(row["slack"] for row in rows),
        "slack_min": min(row["slack"] for row in rows),
        "slack_without": statistics.mean(row["slack_without"] for row in rows),
        "missing": sum(1 for row in rows if row["slack_without"] < 0),
    }


def distance(figures):
    return "-" if figures["distance"] is None else f"{figures['distance']:.1f}"


def distance_change(before, after):
    if before["distance"] is None or after["distance"] is None:
        return ""
    return f"{after['distance'] - before['distance']:+.1f}"


def short_master(name):
    return name.replace("_ASAP7_75t_", "_")


# REPORT
def reference_lines(label, trace):
    reference = trace["reference"]
    return [
        f"  {label:<40} {reference['pin']}",
        f"  {'':<40} early {reference['early_ff']:.1f}, middle {reference['middle_ff']:.1f} against the mean "
        f"{reference['mean_ff']:.1f} ({reference['middle_ff'] - reference['mean_ff']:+.1f}); at SS "
        f"{reference['middle_ss'] - reference['mean_ss']:+.1f}",
        f"  {'':<40} chosen on these parasitics: {reference['present_pin']} "
        f"({reference['present_middle_ff'] - reference['mean_ff']:+.1f})",
    ]


FINAL_HEADER = (f"  {'stream':<7} {'release':<8} {'regs':>5} {'clk-ref mean':>12} {'min':>6} {'max':>6} {'lead':>6} "
                f"{'dist':>5} {'in delay':>8} {'w/o buf':>7} {'on paths':>8} {'at D':>5} {'spare D':>7} {'route':>5} {'final':>5} "
                f"{'slack':>6} {'min':>6} {'w/o buf':>7} {'miss':>5}  masters")


def final_line(stream, label, figures):
    masters = ", ".join(f"{short_master(name)} {count}" for name, count in sorted(figures["masters"].items())) or "-"
    return (f"  {stream:<7} {label:<8} {figures['registers']:>5} {figures['clock_mean']:>12.1f} {figures['clock_min']:>6.1f} "
            f"{figures['clock_max']:>6.1f} {figures['lead']:>+6.1f} {distance(figures):>5} {figures['delay']:>8.1f} "
            f"{figures['delay_without']:>7.1f} "
            f"{figures['on_paths']:>8} {figures['at_pins']:>5} {figures['at_spare']:>7} {figures['stages']['route']:>5} "
            f"{figures['stages']['final']:>5} {figures['slack']:>6.1f} {figures['slack_min']:>6.1f} "
            f"{figures['slack_without']:>+7.1f} {figures['missing']:>5}  {masters}")


ROUTE_HEADER = (f"  {'stream':<7} {'release':<8} {'regs':>5} {'clk-ref mean':>12} {'min':>6} {'max':>6} {'lead':>6} "
                f"{'w/o buf':>7} {'slack w/o':>9} {'miss':>5}")


def route_line(stream, label, figures):
    return (f"  {stream:<7} {label:<8} {figures['registers']:>5} {figures['clock_mean']:>12.1f} {figures['clock_min']:>6.1f} "
            f"{figures['clock_max']:>6.1f} {figures['lead']:>+6.1f} {figures['delay_without']:>7.1f} "
            f"{figures['slack_without']:>+9.1f} {figures['missing']:>5}")


def die_report(name, labels, finals, routes):
    lines = [name, "=" * len(name), ""]
    lines.append("Register the port delays count from, at FF (ps)")
    for label, trace in zip(labels, finals):
        lines += reference_lines(f"{label} final extraction", trace)
    for label, trace in zip(labels, routes):
        lines += reference_lines(f"{label} global routes before hold repair", trace)
    lines.append("")

    lines.append("Final layouts on their extraction, at FF (ps): clock arrival less the reference, lead of the middle")
    lines.append("arrival on the mean, distance from the port (um), input path delay with and without its hold buffers,")
    lines.append("hold buffers on the input paths and ending at the D pins (all, at spare registers, by stage and")
    lines.append("master), input path slack with and without the buffers, and registers that miss hold without them")
    lines.append(FINAL_HEADER)
    totals = {label: Counter() for label in labels}
    for stream in STREAMS:
        figures = [stream_figures(trace, stream) for trace in finals]
        if any(figure is None for figure in figures):
            raise TraceError(f"{name}: no {stream} registers in one of the tables")
        for label, figure in zip(labels, figures):
            lines.append(final_line(stream, label, figure))
            totals[label].update({key: figure[key] for key in ("registers", "at_pins", "at_spare", "on_paths")})
        before, after = figures
        lines.append(f"  {stream:<7} {'change':<8} {'':>5} {after['clock_mean'] - before['clock_mean']:>+12.1f} {'':>6} {'':>6} "
                     f"{after['lead'] - before['lead']:>+6.1f} {distance_change(before, after):>5} {'':>8} "
                     f"{after['delay_without'] - before['delay_without']:>+7.1f} "
                     f"{after['on_paths'] - before['on_paths']:>+8} {after['at_pins'] - before['at_pins']:>+5} "
                     f"{after['at_spare'] - before['at_spare']:>+7}")
    for label in labels:
        lines.append(f"  {'all':<7} {label:<8} {totals[label]['registers']:>5} {'':>12} {'':>6} {'':>6} {'':>6} {'':>5} {'':>8} {'':>7} "
                     f"{totals[label]['on_paths']:>8} {totals[label]['at_pins']:>5} {totals[label]['at_spare']:>7}")
    for label, trace in zip(labels, finals):
        lines.append(f"  {label}: {trace['layout']['hold_buffers']} hold buffers in the layout")
    lines.append("")

    lines.append("Routing stage on global routes, before its hold repair, at FF (ps)")
    lines.append(ROUTE_HEADER)
    for stream in STREAMS:
        figures = [stream_figures(trace, stream) for trace in routes]
        if any(figure is None for figure in figures):
            raise TraceError(f"{name}: no {stream} registers in one of the routing tables")
        for label, figure in zip(labels, figures):
            lines.append(route_line(stream, label, figure))
    lines.append("")
    return lines


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--die", nargs=7, action="append", required=True,
                        metavar=("NAME", "BEFORE", "BEFORE_FINAL", "BEFORE_ROUTE", "AFTER", "AFTER_FINAL", "AFTER_ROUTE"),
                        help="a die, and for each release its label, final table and routing table")
    parser.add_argument("--report", required=True)
    arguments = parser.parse_args()
    lines = []
    try:
        for name, before, before_final, before_route, after, after_final, after_route in arguments.die:
            finals = [read_table(before_final), read_table(after_final)]
            routes = [read_table(before_route), read_table(after_route)]
            lines += die_report(name, [before, after], finals, routes)
    except TraceError as error:
        sys.exit(f"SKID HOLD TRACE FAIL: {error}")
    with open(arguments.report, "w") as out:
        out.write("\n".join(lines) + "\n")
    print("\n".join(lines))
    print(f"SKID HOLD TRACE PASS: every skid register of {4 * len(arguments.die)} tables classed, report {arguments.report}")


if __name__ == "__main__":
    main()
