# ------------------------------------------------------------------
# port_timing.py  Liberty port arcs against the SDC's port budgets
# ------------------------------------------------------------------
import re
import sys
from pathlib import Path

CORNERS = ["slow", "typ", "fast"]

# Ports by interface, with the clock that times them in mode func
GROUPS = [
    ("adc_coarse, adc_fine", "in", "core_clk", r"adc_(coarse|fine)\[\d+\]"),
    ("adc_skip, adc_ref_sel", "out", "core_clk", r"adc_skip|adc_ref_sel\[\d+\]"),
    ("cal_data, cal_fill, cal_valid", "out", "core_clk", r"cal_data\[\d+\]|cal_fill|cal_valid"),
    ("cfg_in_*, cfg_out_ready", "in", "fab_clk", r"cfg_in_data\[\d+\]|cfg_in_valid|cfg_out_ready"),
    ("cfg_out_*, cfg_in_ready", "out", "fab_clk", r"cfg_in_ready|cfg_out_data\[\d+\]|cfg_out_valid"),
]


def fail(message):
    sys.exit(f"port timing: FAIL {message}")


def read(path):
    if not path.is_file() or path.stat().st_size == 0:
        fail(f"no file {path}")
    return path.read_text()


# ------------------------------------------------------------------
# Liberty
# ------------------------------------------------------------------
TOKEN = re.compile(r'"[^"]*"|[{}();:,]|[^\s{}();:,"]+')


class Group:
    def __init__(self, kind, name):
        self.kind, self.name = kind, name
        self.attributes, self.groups = {}, []

    def every(self, kind):
        return [group for group in self.groups if group.kind == kind]


def parse_liberty(text):
    text = re.sub(r"/\*.*?\*/", "", text, flags=re.S).replace("\\\n", " ")
    tokens = TOKEN.findall(text)
    root = Group("root", "")
    stack = [root]
    i = 0
    while i < len(tokens):
        word = tokens[i]
        if word == "}":
            stack.pop()
            i += 1
        elif i + 1 < len(tokens) and tokens[i + 1] == ":":
            end = tokens.index(";", i)
            stack[-1].attributes[word] = " ".join(tokens[i + 2:end]).strip('"')
            i = end + 1
        elif i + 1 < len(tokens) and tokens[i + 1] == "(":
            end = tokens.index(")", i)
            arguments = [t.strip('"') for t in tokens[i + 2:end] if t != ","]
            if end + 1 < len(tokens) and tokens[end + 1] == "{":
                group = Group(word, arguments[0] if arguments else "")
                stack[-1].groups.append(group)
                stack.append(group)
                i = end + 2
            else:
                stack[-1].attributes[word] = arguments
                i = end + 2 if end + 1 < len(tokens) and tokens[end + 1] == ";" else end + 1
        else:
            fail(f"unparsed Liberty text near '{' '.join(tokens[i:i + 6])}'")
    if len(stack) != 1:
        fail("unbalanced braces in Liberty")
    return root


def numbers(values):
    return [float(v) for entry in values for v in entry.split(",") if v.strip()]


def at_load(table, load):
    """The table's value at one load, by linear interpolation over index_1."""
    index = numbers(table.attributes["index_1"]) if "index_1" in table.attributes else None
    values = numbers(table.attributes["values"])
    if index is None or len(values) == 1:
        return values[0]
    if len(values) != len(index):
        fail(f"table {table.kind} has {len(values)} values over {len(index)} loads")
    for k in range(1, len(index)):
        if load <= index[k] or k == len(index) - 1:
            share = (load - index[k - 1]) / (index[k] - index[k - 1])
            return values[k - 1] + share * (values[k] - values[k - 1])


def liberty_figures(path, loads):
    library = parse_liberty(read(path)).every("library")
    if len(library) != 1:
        fail(f"{path} holds {len(library)} libraries")
    cells = library[0].every("cell")
    if len(cells) != 1:
        fail(f"{path} holds {len(cells)} cells")
    arcs = {}
    insertion = {}
    for pin in cells[0].groups:
        if pin.kind == "bus":
            members = pin.every("pin")
        elif pin.kind == "pin":
            members = [pin]
        else:
            continue
        for member in members:
            for timing in member.every("timing"):
                kind = timing.attributes.get("timing_type", "combinational")
                tables = {table.kind: table for table in timing.groups}
                if kind.endswith("clock_tree_path"):
                    insertion[(member.name, kind)] = at_load(tables["cell_rise"], 0)
                elif kind in ("setup_rising", "hold_rising"):
                    value = max(at_load(tables[t], 0) for t in ("rise_constraint", "fall_constraint") if t in tables)
                    arcs.setdefault(member.name, {})[kind] = (timing.attributes.get("related_pin"), value)
                elif kind == "rising_edge":
                    load = loads.get(member.name)
                    if load is None:
                        fail(f"{member.name} has no set_load in the SDC")
                    delays = [at_load(tables[t], load) for t in ("cell_rise", "cell_fall") if t in tables]
                    arcs.setdefault(member.name, {})["clock_to_output"] = (
                        timing.attributes.get("related_pin"), min(delays), max(delays))
                elif kind != "combinational":
                    fail(f"{member.name} has an arc of type {kind} that this table does not read")
                else:
                    fail(f"{member.name} has a combinational arc")
    unit = library[0].attributes.get("time_unit", "1ns")
    return arcs, insertion, unit


# ------------------------------------------------------------------
# SDC
# ------------------------------------------------------------------
def sdc_figures(path):
    periods, uncertainty, delays, loads = {}, {}, {}, {}
    for line in read(path).splitlines():
        words = line.split()
        if not words or words[0].startswith("#"):
            continue
        ports = re.findall(r"get_ports \{([^}]*)\}", line)
        if words[0] == "create_clock":
            periods[words[words.index("-name") + 1]] = float(words[words.index("-period") + 1])
        elif words[0] == "set_clock_uncertainty":
            uncertainty[(words[-1], words[1])] = float(words[2])
        elif words[0] in ("set_input_delay", "set_output_delay"):
            clock = re.search(r"get_clocks \{(\S+)\}", line).group(1)
            side = "max" if "-max" in words else "min"
            for port in ports[0].split():
                delays[(port, side)] = (clock, float(words[1]))
        elif words[0] == "set_load":
            for port in ports[0].split():
                loads[port] = float(words[2])
    return periods, uncertainty, delays, loads


# ------------------------------------------------------------------
# Sign-off's own slack on the port paths
# ------------------------------------------------------------------
# signoff run writes one sta.tsv for each mode and corner, with a row
# 'slack max|min setup|hold 0 SLACK ENDPOINT STARTPOINT' per endpoint, in ns.
CORNER_FOLDERS = {"slow": ("SS", "slow"), "typ": ("TT", "typ"), "fast": ("FF", "fast")}


def signoff_slacks(timing, corner):
    folders = [path for path in timing.iterdir()
               if path.is_dir() and path.name.startswith(CORNER_FOLDERS[corner])]
    if len(folders) != 1:
        fail(f"{timing} has {len(folders)} folders for the {corner} corner")
    slacks = {}
    for line in read(folders[0] / "sta.tsv").splitlines():
        fields = line.split("\t")
        if fields[0] != "slack":
            continue
        if len(fields) < 7:
            fail(f"unparsed slack row in {folders[0] / 'sta.tsv'}: {line}")
        side, value, endpoint, startpoint = fields[1], float(fields[4]), fields[5], fields[6]
        for port in (startpoint, endpoint):
            if "/" not in port:
                key = (port, side)
                slacks[key] = min(slacks.get(key, value), value)
    return slacks


# ------------------------------------------------------------------
# Margins by interface and corner
# ------------------------------------------------------------------
# The SDC counts each port delay from the register nearest the mean clock
# arrival. The Liberty counts from the clock pin and gives the tree's
# shortest and longest path, so each margin takes the end of that range that
# is worse for it.
def margins(kit, views, timing=None):
    periods, uncertainty, delays, loads = sdc_figures(views / "ortalis_cal_func.sdc")
    rows, failed = [], 0
    for corner in CORNERS:
        arcs, insertion, unit = liberty_figures(views / f"ortalis_cal_{corner}.lib", loads)
        slacks = signoff_slacks(timing, corner) if timing else None
        for label, direction, clock, pattern in GROUPS:
            ports = sorted({port for port, side in delays if re.fullmatch(pattern, port)})
            if not ports:
                fail(f"{corner}: the SDC gives no delay on {label}")
            if any(related != clock for port in ports for related, *_ in arcs.get(port, {}).values()):
                fail(f"{corner}: a port of {label} has an arc on another clock than {clock}")
            try:
                period = periods[clock]
                setup_uncertainty = uncertainty[(clock, "-setup")]
                hold_uncertainty = uncertainty[(clock, "-hold")]
                early = insertion[(clock, "min_clock_tree_path")]
                late = insertion[(clock, "max_clock_tree_path")]
                budget = max(delays[(port, "max")][1] for port in ports)
                floor = min(delays[(port, "min")][1] for port in ports)
            except KeyError as missing:
                fail(f"{corner}: {label} has no figure for {missing}")
            if any(delays[(port, side)][0] != clock for port in ports for side in ("min", "max")):
                fail(f"{corner}: {label} is not timed on {clock} in the SDC")
            if direction == "in":
                try:
                    setup = max(arcs[port]["setup_rising"][1] for port in ports)
                    hold = max(arcs[port]["hold_rising"][1] for port in ports)
                except KeyError:
                    fail(f"{corner}: a port of {label} lacks a setup or hold arc")
                setup_margin = period - setup_uncertainty - budget - late - setup
                hold_margin = early + floor - hold_uncertainty - hold
                figures = (setup, hold)
            else:
                try:
                    fastest = min(arcs[port]["clock_to_output"][1] for port in ports)
                    slowest = max(arcs[port]["clock_to_output"][2] for port in ports)
                except KeyError:
                    fail(f"{corner}: a port of {label} lacks a clock-to-output arc")
                setup_margin = period - setup_uncertainty + early - budget - slowest
                hold_margin = fastest - late + floor - hold_uncertainty
                figures = (slowest, fastest)
            failed += setup_margin < 0 or hold_margin < 0
            checked = []
            if slacks is not None:
                scale = 1000.0 if unit.endswith("ps") else 1.0
                for side in ("max", "min"):
                    found = [slacks[(port, side)] for port in ports if (port, side) in slacks]
                    if len(found) != len(ports):
                        fail(f"{corner}: sign-off times {len(found)} of the {len(ports)} ports of {label} ({side})")
                    checked.append(min(found) * scale)
            rows.append([kit, corner, label, direction, budget, *figures, early, late,
                         setup_margin, hold_margin, checked, unit])
    return rows, failed


def main():
    # KIT VIEWS, or KIT VIEWS TIMING with sign-off's timing folder of mode func
    arguments = sys.argv[1:]
    levels = []
    while arguments:
        if len(arguments) >= 3 and Path(arguments[2]).is_dir():
            levels.append((arguments[0], Path(arguments[1]), Path(arguments[2])))
            arguments = arguments[3:]
        elif len(arguments) >= 2 and (len(arguments) == 2 or not Path(arguments[2]).exists()):
            levels.append((arguments[0], Path(arguments[1]), None))
            arguments = arguments[2:]
        else:
            sys.exit("usage: scripts/port_timing.py KIT VIEWS [TIMING] [KIT VIEWS [TIMING]]")
    with_signoff = any(timing for _, _, timing in levels)
    if with_signoff and not all(timing for _, _, timing in levels):
        sys.exit("port timing: give sign-off's timing folder for every level or for none")
    rows, failed = [], 0
    for kit, folder, timing in levels:
        found, misses = margins(kit, folder, timing)
        rows += found
        failed += misses

    header = ["Kit", "Corner", "Ports", "Dir", "Delay", "Setup, CQ max", "Hold, CQ min",
              "Insertion", "Setup margin", "Hold margin"]
    if with_signoff:
        header += ["Sign-off setup", "Sign-off hold"]
    lines = []
    for kit, corner, label, direction, budget, high, low, early, late, setup, hold, checked, unit in rows:
        digits = 1 if unit.endswith("ps") else 3
        lines.append([kit, corner, label, direction, f"{budget:.{digits}f}", f"{high:.{digits}f}",
                      f"{low:.{digits}f}", f"{early:.{digits}f} to {late:.{digits}f}",
                      f"{setup:+.{digits}f}", f"{hold:+.{digits}f}"]
                     + [f"{value:+.{digits}f}" for value in checked])
    widths = [max(len(str(row[k])) for row in [header] + lines) for k in range(len(header))]
    rule = " ".join("=" * width for width in widths)
    print(rule)
    print(" ".join(text.ljust(width) for text, width in zip(header, widths)).rstrip())
    print(rule)
    for line in lines:
        print(" ".join(text.ljust(width) for text, width in zip(line, widths)).rstrip())
    print(rule)
    units = sorted({f"{row[-1].lstrip('1')} ({row[0]})" for row in rows})
    print(f"port timing: times in {', '.join(units)}")
    if failed:
        fail(f"{failed} rows with a negative margin")
    print(f"port timing: {len(rows)} rows, every margin at least 0")


main()
