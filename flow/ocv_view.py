# Scale the delay arcs of a timing view by the sign-off's on-chip
# variation. OpenSTA applies set_timing_derate to no arc of an extracted
# model, and write_timing_model leaves it out too, so the top timed the
# lane's clock-to-output 5% (8.9 ps at FF) earlier than flat timing did.
# The delays of the slow view are made late and those of the fast view
# early. Setup and hold constraints of the inputs are kept as written.
import re
import sys

view, factor = sys.argv[1], float(sys.argv[2])
with open(view) as stream:
    text = stream.read()

arc = re.compile(r"timing\(\)\s*\{.*?\n      \}", re.S)
delay_table = re.compile(r"((?:cell_rise|cell_fall)\([^)]*\)\s*\{[^}]*?values\(\s*)([^)]*)(\))", re.S)
count = 0


def scale_table(match):
    global count
    count += 1
    numbers = re.sub(r"-?\d+\.\d+(?:e-?\d+)?", lambda number: f"{float(number.group(0)) * factor:.5f}",
                     match.group(2))
    return match.group(1) + numbers + match.group(3)


# clock-to-output arcs only; the clock tree's own arcs stay for the tree
def scale_arc(match):
    if "timing_type : rising_edge;" not in match.group(0):
        return match.group(0)
    return delay_table.sub(scale_table, match.group(0))


scaled = arc.sub(scale_arc, text)
if count == 0:
    sys.exit(f"FAIL: no delay table in {view}")
with open(view, "w") as stream:
    stream.write(scaled)
print(f"{count} delay tables of {view} scaled by {factor}")
