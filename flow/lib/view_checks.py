#!/usr/bin/env python3
"""Write a block's timing view with its setup and hold checks as tables over the data pin's slew.

usage: view_checks.py STOCK MARGINS OUT MAX_TRANSITION

STOCK is the view as write_timing_model gives it, with one scalar setup and one scalar hold value
for each input edge. MARGINS has a line 'SLEW PORT rise|fall setup|hold MARGIN' for every data
input, edge, check and slew, measured in the block alone (flow/lib/timing_model.tcl). Each scalar
check of a data input is replaced by a table over constrained_pin_transition, and each data input
gets MAX_TRANSITION as its max_transition. Every check of the stock view must find its margins and
every margin must find its check, or nothing is written and the exit status is 1.
"""
import re
import sys

PIN = re.compile(r'^(\s*)pin\("([^"]+)"\)\s*\{\s*$')
BUS = re.compile(r'^\s*bus\(')
TIMING_TYPE = re.compile(r'^\s*timing_type\s*:\s*(\w+)\s*;\s*$')
SCALAR = re.compile(r'^(\s*)(rise|fall)_constraint\(scalar\)\s*\{\s*$')
VALUES = re.compile(r'^\s*values\("\s*[-0-9.eE+]+\s*"\);\s*$')
DIRECTION = re.compile(r'^(\s*)direction\s*:\s*input\s*;\s*$')
TEMPLATE = re.compile(r'^(\s*)lu_table_template\(')
CHECKS = {"setup_rising": "setup", "hold_rising": "hold"}


def read_margins(path):
    margins = {}
    slews = set()
    for number, line in enumerate(open(path), 1):
        fields = line.split()
        if len(fields) != 5 or fields[2] not in ("rise", "fall") or fields[3] not in ("setup", "hold"):
            raise SystemExit(f"ERROR {path}:{number}: unparsed line: {line.rstrip()}")
        slew, port, edge, check, value = fields
        slews.add(float(slew))
        margins[(port, check, edge, float(slew))] = float(value)
    if not margins:
        raise SystemExit(f"ERROR {path}: no margins")
    return margins, sorted(slews)


def main():
    if len(sys.argv) != 5:
        raise SystemExit(__doc__)
    stock, margins_path, out, max_transition = sys.argv[1:5]
    max_transition = float(max_transition)
    margins, slews = read_margins(margins_path)
    index = ", ".join(f"{slew:.1f}" for slew in slews)
    ports = {key[0] for key in margins}

    lines = open(stock).read().split("\n")
    result = []
    used = set()
    template_written = False
    pin = None
    timing_type = None
    limits = 0
    position = 0
    while position < len(lines):
        line = lines[position]
        if not template_written and TEMPLATE.match(line):
            indent = TEMPLATE.match(line).group(1)
            result += [f"{indent}lu_table_template(check_slew) {{",
                       f"{indent}  variable_1 : constrained_pin_transition;",
                       f'{indent}  index_1("{index}");',
                       f"{indent}}}"]
            template_written = True
        if BUS.match(line):
            pin = None
            timing_type = None
        match = PIN.match(line)
        if match:
            pin = match.group(2)
            timing_type = None
        match = TIMING_TYPE.match(line)
        if match:
            timing_type = match.group(1)
        match = DIRECTION.match(line)
        if match and pin in ports:
            result.append(line)
            result.append(f"{match.group(1)}max_transition : {max_transition:.1f};")
            limits += 1
            position += 1
            continue
        match = SCALAR.match(line)
        if match and timing_type in CHECKS:
            indent, edge = match.groups()
            check = CHECKS[timing_type]
            if position + 2 >= len(lines) or not VALUES.match(lines[position + 1]) \
                    or lines[position + 2].strip() != "}":
                raise SystemExit(f"ERROR {stock}:{position + 1}: unparsed {check} check of {pin}")
            values = []
            for slew in slews:
                key = (pin, check, edge, slew)
                if key not in margins:
                    raise SystemExit(f"ERROR no {check} margin for {pin} {edge} at slew {slew}")
                used.add(key)
                values.append(f"{margins[key]:.5f}")
            result += [f"{indent}{edge}_constraint(check_slew) {{",
                       f'{indent}  index_1("{index}");',
                       f'{indent}  values("{", ".join(values)}");',
                       f"{indent}}}"]
            position += 3
            continue
        result.append(line)
        position += 1

    unused = sorted(set(margins) - used)
    if unused:
        raise SystemExit(f"ERROR {len(unused)} margins found no check in the view, first {unused[0]}")
    if not template_written:
        raise SystemExit(f"ERROR {stock}: no lu_table_template to place the check template beside")
    if limits != len(ports):
        raise SystemExit(f"ERROR {limits} input pins given a max_transition, against {len(ports)} with margins")
    open(out, "w").write("\n".join(result))
    print(f"view checks: {len(used)} check values over {len(slews)} slews for {len(ports)} inputs, "
          f"max_transition {max_transition:.1f}")


if __name__ == "__main__":
    main()
