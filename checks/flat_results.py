import os
import re

SLICES = [f"u_slice{index}" for index in range(8)]

NUMBER = r"-?\d+(?:\.\d+)?"
FIGURE_LINES = [
    ("session", rf"session (\S+) (\S+) (\S+)"),
    ("unlinked", r"unlinked (\S+) (\S+)"),
    ("leaf_cells", r"leaf_cells (\d+)"),
    ("physical_only_cells", r"physical_only_cells (\d+)"),
    ("annotation_count", r"annotation_count (unannotated|partially_unannotated) (\d+)"),
    ("annotation_unloaded", r"annotation_unloaded (\S+)"),
    ("annotation_missing", r"annotation_missing (\S+) (\S+)"),
    ("deselected_checks", r"deselected_checks (D|SI) (\d+)"),
    ("scan_flops", r"scan_flops (\d+) se_free (\d+)"),
    ("se_free_pin", r"se_free_pin (\S+)"),
    ("clock", rf"clock (\S+) ({NUMBER}) propagated ([01])"),
    ("unclocked_sinks", r"unclocked_sinks (\d+)"),
    ("unclocked_sink", r"unclocked_sink (\S+)"),
    ("wns", rf"wns (setup|hold) ({NUMBER})"),
    ("tns", rf"tns (setup|hold) ({NUMBER})"),
    ("failing_endpoints", r"failing_endpoints (setup|hold) (\d+)"),
    ("worst", rf"worst (setup|hold) ({NUMBER}) (\S+) (\S+)"),
    ("boundary_pins", r"boundary_pins (\d+) (\d+) (\d+)"),
    ("cross", rf"cross (into|out) (setup|hold) ({NUMBER}) (\S+) (\S+)"),
    ("end", r"end"),
]

SINK_LINE = re.compile(rf"(flop|sram|port:\S+|source) (\S+) (rise|fall) ({NUMBER}) ({NUMBER}) (\S+)")


class Session:
    """One sta session's figures, read strictly: a line of no known form is a fault."""

    def __init__(self, directory, view, mode, corner):
        self.directory = directory
        self.name = f"{view} {mode} {corner}"
        self.faults = []
        self.records = {key: [] for key, _ in FIGURE_LINES}
        path = os.path.join(directory, "figures.txt")
        if not os.path.exists(path):
            self.faults.append(f"missing {path}")
            return
        with open(path) as figures:
            for number, line in enumerate(figures, 1):
                line = line.rstrip("\n")
                for key, pattern in FIGURE_LINES:
                    match = re.fullmatch(pattern, line)
                    if match:
                        self.records[key].append(match.groups())
                        break
                else:
                    self.faults.append(f"unparsed line {number} of {path}: {line}")
        if self.records["session"] != [(view, mode, corner)]:
            self.faults.append(f"{path} is not from the session {self.name}")
        if not self.records["end"]:
            self.faults.append(f"{path} has no end line, so the session stopped early")

    def value(self, key, label):
        found = [float(fields[1]) for fields in self.records[key] if fields[0] == label]
        if len(found) != 1:
            self.faults.append(f"{self.name}: no single '{key} {label}' figure")
            return None
        return found[0]

    def health(self, slices):
        """Faults that make the session's figures meaningless: linkage, parasitics, constraints."""
        faults = list(self.faults)
        unlinked = [f"{name} ({reason})" for name, reason in self.records["unlinked"]]
        if unlinked:
            faults.append(f"linkage {self.name}: {summary(unlinked)}")
        counts = dict(self.records["annotation_count"])
        if set(counts) != {"unannotated", "partially_unannotated"}:
            faults.append(f"parasitics {self.name}: annotation summary missing")
        for section in ("unannotated", "partially_unannotated"):
            pins = [pin for kind, pin in self.records["annotation_missing"] if kind == section]
            if pins:
                faults.append(f"parasitics {self.name}: {section.replace('_', ' ')} drivers {summary(pins)}")
        if sorted(input for input, _ in self.records["deselected_checks"]) != ["D", "SI"] \
                or len(self.records["scan_flops"]) != 1:
            faults.append(f"constraints {self.name}: count of scan flops and their deselected checks missing")
        elif int(self.records["scan_flops"][0][1]):
            names = [name for (name,) in self.records["se_free_pin"]]
            faults.append(f"constraints {self.name}: {self.records['scan_flops'][0][1]} scan flops have an SE "
                          f"that the mode does not hold, first {', '.join(names[:3])}")
        clocks = self.records["clock"]
        if not clocks:
            faults.append(f"constraints {self.name}: no clock")
        for name, period, propagated in clocks:
            if propagated != "1":
                faults.append(f"constraints {self.name}: clock {name} is ideal")
        unclocked = self.records["unclocked_sinks"]
        if len(unclocked) != 1:
            faults.append(f"clocks {self.name}: count of unclocked registers missing")
        elif int(unclocked[0][0]):
            names = [name for (name,) in self.records["unclocked_sink"]]
            faults.append(f"clocks {self.name}: {unclocked[0][0]} register clock pins see no clock edge, "
                          f"first {', '.join(names[:3])}")
        pins = self.records["boundary_pins"]
        if len(pins) != 1 or int(pins[0][0]) == 0 or int(pins[0][1]) == 0 or int(pins[0][2]) != len(slices):
            faults.append(f"linkage {self.name}: slice ports not found ({pins})")
        faults += self.log_faults()
        faults += self.setup_faults()
        return faults

    def log_faults(self):
        path = os.path.join(self.directory, "session.log")
        if not os.path.exists(path):
            return [f"missing {path}"]
        faults = []
        inside = None
        with open(path) as log:
            for line in log:
                line = line.rstrip("\n")
                if line == "sdc begin":
                    inside = True
                elif line == "sdc end":
                    inside = False
                elif inside and re.match(r"(Warning|Error)", line):
                    faults.append(line)
        faults = [f"constraints {self.name}: {summary(faults)}"] if faults else []
        if inside is not False:
            faults.append(f"constraints {self.name}: the SDC was not read to its end")
        return faults

    def setup_faults(self):
        path = os.path.join(self.directory, "check_setup.rpt")
        if not os.path.exists(path):
            return [f"missing {path}"]
        with open(path) as report:
            lines = [line.rstrip("\n") for line in report if line.strip()]
        # in shift the session sets every clock gate's SE to don't-care over the SDC's constant, on purpose
        overridden = re.compile(r"Warning 1521: propagated logic value 1 differs from constraint value of X on pin \S+/SE\.")
        headings = [line for line in lines if not line.startswith(" ") and not overridden.fullmatch(line)]
        return [f"constrained {self.name}: {summary(headings)}"] if headings else []


def summary(items, shown=3):
    """A count and the first few of a long list."""
    text = ", ".join(items[:shown])
    return f"{len(items)}: {text}" + (", ..." if len(items) > shown else "")


def read_sinks(directory):
    """Clock arrivals of one session: {kind: [(clocks, edge, early, late, pin)]} and faults."""
    path = os.path.join(directory, "sinks.txt")
    sinks = []
    faults = []
    unclocked = []
    if not os.path.exists(path):
        return sinks, [f"missing {path}"]
    with open(path) as lines:
        for number, line in enumerate(lines, 1):
            match = SINK_LINE.fullmatch(line.rstrip("\n"))
            if line.startswith("unclocked "):
                unclocked.append(line.split()[1])
                continue
            if not match:
                faults.append(f"unparsed line {number} of {path}: {line.rstrip()}")
                continue
            kind, clocks, edge, early, late, pin = match.groups()
            sinks.append((kind, clocks, edge, float(early), float(late), pin.replace("\\", "")))
    if unclocked:
        faults.append(f"no clock edge reaches {summary(unclocked)} ({path})")
    return sinks, faults


def slice_of(pin, slices):
    for name in slices:
        if pin.startswith(name + "/"):
            return name
    return None
