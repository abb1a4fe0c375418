# Give a timing view the sign-off's on-chip variation and its inputs'
# slew. OpenSTA applies set_timing_derate to no arc of an extracted model,
# and write_timing_model leaves it out too, so the top timed the lane's
# clock-to-output 5% (8.9 ps at FF) earlier than flat timing did, and its
# input constraints without the variation on the lane's own data and
# capture clock paths. The view has no driving cell either, so its input
# constraints are scalars at an ideal slew.
#
#   ocv_view.py VIEW FACTOR [CORRECTIONS]
#
# The clock-to-output arcs are scaled by FACTOR: the delays of the slow
# view are made late and those of the fast view early. CORRECTIONS, written
# by flow/abstract.tcl, has a line 'slews: S0 S1 ...' (ps, from 0) and then
# lines 'PIN CHECK D0 D1 ...', CHECK one of setup_rise, setup_fall,
# hold_rise and hold_fall: the picoseconds that the derates and an input
# slew of S0, S1, ... add to that constraint of PIN. Each such scalar
# constraint becomes a table on the constrained pin's transition. Every
# line must find its arc in the view, the figures at an ideal slew must not
# be negative (the derates only cost), and a constraint that is a table
# already is refused. Each such input gets the largest slew as its
# max_transition.
import re
import sys

if len(sys.argv) not in (3, 4):
    sys.exit("usage: ocv_view.py VIEW FACTOR [CORRECTIONS]")
view, factor = sys.argv[1], float(sys.argv[2])
checks = ("setup_rise", "setup_fall", "hold_rise", "hold_fall")
corrections = {}
slews = None
if len(sys.argv) == 4:
    source = sys.argv[3]
    with open(source) as stream:
        for number, line in enumerate(stream, 1):
            where = f"{source}:{number}: {line.strip()!r}"
            if line.startswith("#") or not line.strip():
                continue
            fields = line.split()
            try:
                if fields[0] == "slews:":
                    slews = [float(field) for field in fields[1:]]
                    if len(slews) < 2 or slews[0] != 0 or slews != sorted(set(slews)):
                        sys.exit(f"FAIL: {where}: the slews must rise from 0")
                    continue
                figures = [float(field) for field in fields[2:]]
            except ValueError:
                sys.exit(f"FAIL: {where} has a figure that is not a number")
            if slews is None:
                sys.exit(f"FAIL: {where} comes before the slews line")
            if len(fields) != 2 + len(slews) or fields[1] not in checks:
                sys.exit(f"FAIL: {where} is not a pin, a check and {len(slews)} figures")
            if figures[0] < -0.05:
                sys.exit(f"FAIL: {where}: the derates gain {-figures[0]:.2f} ps at an ideal slew")
            corrections.setdefault(fields[0], {})[fields[1]] = figures
    if not corrections:
        sys.exit(f"FAIL: no pin in {source}")

with open(view) as stream:
    text = stream.read()

unit = re.search(r'time_unit\s*:\s*"1(ps|ns)"', text)
if not unit:
    sys.exit(f"FAIL: no time_unit of 1ps or 1ns in {view}")
to_view = 1.0 if unit.group(1) == "ps" else 1e-3

number = re.compile(r"-?\d+(?:\.\d*)?(?:[eE][-+]?\d+)?")


def scaled(values, scale=1.0, offset=0.0):
    return number.sub(lambda match: f"{float(match.group(0)) * scale + offset:.5f}", values)


# Groups as spans: a name, its argument, where its body starts and ends,
# and its parent. Attributes such as values("...") end in ';', not '{'.
groups = []
stack = []
for match in re.finditer(r'(\w+)\s*\(([^()]*)\)\s*\{|\}', text):
    if match.group(0) == "}":
        if not stack:
            sys.exit(f"FAIL: {view} closes a group it never opened at character {match.start()}")
        groups[stack.pop()]["end"] = match.start()
    else:
        groups.append({"name": match.group(1), "arg": match.group(2).strip().strip('"'),
                       "start": match.end(), "end": None, "parent": stack[-1] if stack else None})
        stack.append(len(groups) - 1)
if stack:
    sys.exit(f"FAIL: {view} ends inside a group")


def own_text(index):
    """The group's body without the bodies of its subgroups."""
    group = groups[index]
    body, cursor = [], group["start"]
    for child in groups:
        if child["parent"] == index:
            body.append(text[cursor:child["start"]])
            cursor = child["end"]
    body.append(text[cursor:group["end"]])
    return "".join(body)


def pin_name(index):
    """The full name of the pin a timing group belongs to, bus bits included."""
    while index is not None and groups[index]["name"] != "pin":
        index = groups[index]["parent"]
    if index is None:
        return None
    name = groups[index]["arg"]
    parent = groups[index]["parent"]
    if parent is not None and groups[parent]["name"] == "bus" and "[" not in name:
        name = f"{groups[parent]['arg']}[{name}]"
    return name


template = "view_input_slew"
slew_index = ", ".join(f"{slew * to_view:.5f}" for slew in slews) if slews else ""
edits = []
delay_tables = 0
found = {}
for index, group in enumerate(groups):
    if group["name"] not in ("cell_rise", "cell_fall", "rise_constraint", "fall_constraint"):
        continue
    timing = group["parent"]
    if timing is None or groups[timing]["name"] != "timing":
        continue
    kind = re.search(r"timing_type\s*:\s*\"?(\w+)\"?\s*;", own_text(timing))
    kind = kind.group(1) if kind else "combinational"
    values = re.search(r"values\s*\(([^)]*)\)", text[group["start"]:group["end"]])
    if not values:
        sys.exit(f"FAIL: {group['name']} of {pin_name(timing)} in {view} has no values")
    span = (group["start"] + values.start(1), group["start"] + values.end(1))
    if group["name"] in ("cell_rise", "cell_fall"):
        # clock-to-output arcs only; the clock tree's own arcs stay for the tree
        if kind != "rising_edge":
            continue
        edits.append((span, scaled(text[span[0]:span[1]], factor)))
        delay_tables += 1
        continue
    check = "setup" if kind.startswith("setup") else "hold" if kind.startswith("hold") else None
    pin = pin_name(timing)
    if check is None or pin not in corrections:
        continue
    key = f"{check}_{'rise' if group['name'] == 'rise_constraint' else 'fall'}"
    if key not in corrections[pin]:
        continue
    if group["arg"] != "scalar":
        sys.exit(f"FAIL: the {key} constraint of {pin} in {view} is a table ({group['arg']}), not a scalar")
    base = [float(value) for value in number.findall(text[span[0]:span[1]])]
    if len(base) != 1:
        sys.exit(f"FAIL: the scalar {key} constraint of {pin} in {view} has {len(base)} values")
    # the whole group, from its template's name to its closing brace
    opening = text.rindex("(", 0, group["start"])
    table = ", ".join(f"{base[0] + delta * to_view:.5f}" for delta in corrections[pin][key])
    edits.append(((opening, group["end"]),
                  f"({template}) {{\n          index_1(\"{slew_index}\");\n          values(\"{table}\");\n        "))
    found.setdefault(pin, set()).add(key)

if delay_tables == 0:
    sys.exit(f"FAIL: no clock-to-output delay table in {view}")
missing = []
for pin, figures in corrections.items():
    wanted = set(figures)
    if not wanted <= found.get(pin, set()):
        missing.append(f"{pin} ({' '.join(sorted(wanted - found.get(pin, set())))})")
if missing:
    sys.exit(f"FAIL: {len(missing)} inputs of the corrections have no such arc in {view}: "
             + ", ".join(missing[:5]))

# Each corrected input takes the slew limit that its tables reach to, so
# that the top's repair and sign-off hold the lane's inputs to it: without
# a limit a 180 um net drove the lane's tx_ready at 593 ps on top route 19.
constraint_tables = len(edits) - delay_tables
if slews:
    for pin in found:
        index = next(i for i, group in enumerate(groups) if group["name"] == "pin"
                     and pin_name(i) == pin and re.search(r"direction\s*:\s*input\s*;", own_text(i)))
        direction = re.search(r"direction\s*:\s*input\s*;", text[groups[index]["start"]:groups[index]["end"]])
        if re.search(r"max_transition\s*:", own_text(index)):
            sys.exit(f"FAIL: input {pin} in {view} has a max_transition already")
        at = groups[index]["start"] + direction.end()
        edits.append(((at, at), f"\n      max_transition : {slews[-1] * to_view:.5f};"))
for (start, end), new in sorted(edits, reverse=True):
    text = text[:start] + new + text[end:]
if found:
    if re.search(rf"lu_table_template\(\s*{template}\s*\)", text):
        sys.exit(f"FAIL: {view} has a template {template} already")
    first = re.search(r"\n([ \t]*)lu_table_template\(", text)
    if not first:
        sys.exit(f"FAIL: {view} has no lu_table_template to put the slew template beside")
    indent = first.group(1)
    text = (text[:first.start()] + f"\n{indent}lu_table_template({template}) {{\n{indent}  variable_1 : constrained_pin_transition;"
            f"\n{indent}  index_1(\"{slew_index}\");\n{indent}}}" + text[first.start():])
with open(view, "w") as stream:
    stream.write(text)
largest = max((figures[0] for pin in corrections.values() for figures in pin.values()), default=0.0)
print(f"{delay_tables} delay tables of {view} scaled by {factor}; "
      f"{constraint_tables} constraint tables of {len(found)} inputs given their variation "
      f"(largest {largest:.1f} ps at an ideal slew) and their slew on {len(slews) if slews else 0} points, "
      f"up to a max_transition of {slews[-1] if slews else 0:.0f} ps")
