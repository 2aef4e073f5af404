"""Write a block's derated setup and hold constraints into its timing view.

Usage: view_derate.py VIEW.lib NOMINAL.txt DERATED.txt REPORT.txt [KEEP_PORT ...]

write_timing_model leaves out set_timing_derate (see view_derate.tcl). The
timer measures every input's setup and hold constraint twice in the view's
own session: NOMINAL after unset_timing_derate, DERATED with the SDC's
derates. Every check arc of the view must equal its NOMINAL figure within
TOLERANCE_PS, which shows that the measurement is the model's own; the view
is then rewritten in place with the DERATED figures. Any check arc without a
measurement, any measurement without an arc, or any miss of the tolerance
stops the script with exit 1, before the view is touched. Only the arcs of
a KEEP_PORT (named in the design's settings with its reason) may miss their
nominal figure or have no figure: they are then left as written and listed
in the report.
"""
import re
import sys

TOLERANCE_PS = 0.5

PIN = re.compile(r'^(\s*)pin\("([^"]+)"\)\s*\{')
RELATED = re.compile(r'related_pin\s*:\s*"([^"]+)"')
TYPE = re.compile(r'timing_type\s*:\s*(setup_rising|hold_rising)\s*;')
CONSTRAINT = re.compile(r'^(\s*)(rise|fall)_constraint\(scalar\)\s*\{')
VALUES = re.compile(r'^(\s*values\(")([-0-9.eE+]+)("\);\s*)$')


def read_figures(path):
    figures = {}
    with open(path) as f:
        for number, line in enumerate(f, 1):
            fields = line.split()
            if len(fields) != 5 or fields[2] not in ("setup", "hold") or fields[3] not in ("rise", "fall"):
                sys.exit(f"view_derate: {path}:{number}: unparsed line: {line.rstrip()}")
            key = (fields[0], fields[1], fields[2] + "_rising", fields[3])
            if key in figures:
                sys.exit(f"view_derate: {path}:{number}: repeated {key}")
            figures[key] = float(fields[4])
    if not figures:
        sys.exit(f"view_derate: {path}: no figures")
    return figures


def check_arcs(lines):
    """(line index of the values line, key) for every scalar check constraint"""
    arcs = []
    pin = related = kind = None
    transition = None
    for index, line in enumerate(lines):
        m = PIN.match(line)
        if m:
            pin, related, kind = m.group(2), None, None
            continue
        if "timing()" in line:
            related = kind = None
            continue
        m = RELATED.search(line)
        if m:
            related = m.group(1)
            continue
        m = TYPE.search(line)
        if m:
            kind = m.group(1)
            continue
        if "timing_type" in line:
            kind = None
            continue
        m = CONSTRAINT.match(line)
        if m and kind:
            transition = m.group(2)
            continue
        if "_constraint(" in line and kind:
            sys.exit(f"view_derate: line {index + 1}: a check table that is not scalar: {line.strip()}")
        m = VALUES.match(line)
        if m and transition:
            if pin is None or related is None:
                sys.exit(f"view_derate: line {index + 1}: a check value outside a pin or without related_pin")
            arcs.append((index, (pin, related, kind, transition)))
            transition = None
    return arcs


def main():
    if len(sys.argv) < 5:
        sys.exit(__doc__)
    view, nominal_path, derated_path, report_path = sys.argv[1:5]
    keep_ports = set(sys.argv[5:])
    nominal = read_figures(nominal_path)
    derated = read_figures(derated_path)
    with open(view) as f:
        lines = f.readlines()
    arcs = check_arcs(lines)
    if not arcs:
        sys.exit(f"view_derate: {view}: no check arcs")
    keys = [key for _, key in arcs]
    if len(set(keys)) != len(keys):
        sys.exit(f"view_derate: {view}: a check arc is written twice")
    problems = []
    unmeasured = set()
    for key in sorted(set(keys) - (set(nominal) & set(derated))):
        if key[0] in keep_ports:
            unmeasured.add(key)
        else:
            problems.append(f"arc without a nominal or derated figure: {' '.join(key)}")
    for key in sorted(set(nominal) - set(keys)):
        problems.append(f"nominal figure without an arc: {' '.join(key)}")
    if {k for k in nominal if k[0] not in keep_ports} != {k for k in derated if k[0] not in keep_ports}:
        problems.append("the nominal and derated figures name different arcs")
    worst_miss = 0.0
    kept = []
    for index, key in arcs:
        if key in unmeasured:
            kept.append((index, key, float(VALUES.match(lines[index]).group(2))))
            continue
        if key not in nominal:
            continue
        written = float(VALUES.match(lines[index]).group(2))
        miss = abs(written - nominal[key])
        if miss > TOLERANCE_PS and key[0] in keep_ports:
            kept.append((index, key, written))
            continue
        worst_miss = max(worst_miss, miss)
        if miss > TOLERANCE_PS:
            problems.append(f"{' '.join(key)}: view {written:.3f} ps, nominal measurement {nominal[key]:.3f} ps")
    if problems:
        for line in problems[:40]:
            print("view_derate:", line)
        sys.exit(f"view_derate: {view}: {len(problems)} problems, view left as written")
    shifts = {"setup_rising": [], "hold_rising": []}
    kept_lines = {index for index, _, _ in kept}
    for index, key in arcs:
        if index in kept_lines:
            continue
        m = VALUES.match(lines[index])
        lines[index] = f"{m.group(1)}{derated[key]:.5f}{m.group(3)}"
        shifts[key[2]].append((derated[key] - nominal[key], key))
    with open(view, "w") as f:
        f.writelines(lines)
    with open(report_path, "w") as f:
        f.write(f"view {view}\n")
        f.write(f"check arcs {len(arcs)}, largest difference view to nominal measurement {worst_miss:.3f} ps "
                f"(tolerance {TOLERANCE_PS} ps)\n")
        for index, key, written in kept:
            measured = f"{nominal[key]:.3f} ps" if key in nominal else "none"
            f.write(f"kept as written (port in the keep list, nominal measurement {measured}): "
                    f"{' '.join(key)} {written:.3f} ps\n")
        for kind, values in shifts.items():
            if not values:
                continue
            values.sort()
            mean = sum(v for v, _ in values) / len(values)
            low, high = values[0], values[-1]
            f.write(f"{kind} arcs {len(values)}: derated minus nominal mean {mean:+.2f} ps, "
                    f"from {low[0]:+.2f} ({' '.join(low[1][::3])}) to {high[0]:+.2f} ({' '.join(high[1][::3])})\n")
    print(open(report_path).read(), end="")


if __name__ == "__main__":
    main()
