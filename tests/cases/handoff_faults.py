# ==========================================================================
# handoff_faults.py    Hand-off folder with one fault in every view
# ==========================================================================

import argparse
import os
import re
import shutil
import sys

import klayout.db as db

parser = argparse.ArgumentParser(description="Copy a checked hand-off folder with one fault in every view")
parser.add_argument("good")
parser.add_argument("faulty")
parser.add_argument("--top", required=True)
args = parser.parse_args()

top = args.top
good = lambda name: os.path.join(args.good, name)
faulty = lambda name: os.path.join(args.faulty, name)


def text(name):
    with open(good(name)) as source:
        return source.read()


def write(name, content):
    with open(faulty(name), "w") as target:
        target.write(content)


def replace_once(content, old, new, what):
    if old not in content:
        sys.exit(f"handoff_faults.py: {what} not found")
    return content.replace(old, new, 1)


shutil.rmtree(args.faulty, ignore_errors=True)
os.makedirs(args.faulty)
corners = sorted(re.sub(rf"^{top}_|\.lib$", "", name) for name in os.listdir(args.good) if name.endswith(".lib"))
slow = next(corner for corner in corners if corner.startswith("slow"))
typical = next(corner for corner in corners if corner.startswith("typ"))
fast = next(corner for corner in corners if corner.startswith("fast"))

# Files: one constraint view left out, one stray file
write("stray.txt", "not a view\n")

# Layout: a die of the right name without seal ring or fill
layout = db.Layout()
layout.dbu = 0.001
cell = layout.create_cell(top)
cell.shapes(layout.layer(8, 0)).insert(db.Box(0, 0, 100000, 100000))
layout.write(faulty(f"{top}.gds"))

# Abstract: tdo left out, and the pin layer blocked over the bond pads
lef = text(f"{top}.lef")
pin = re.search(r"\n  PIN tdo\n.*?\n  END tdo\n", lef, re.S)
size = re.search(r"SIZE (\S+) BY (\S+) ;", lef)
if not pin or not size:
    sys.exit("handoff_faults.py: pin tdo or the size not found in the abstract")
head, blockage = lef.replace(pin.group(0), "\n", 1).split("  OBS", 1)
blockage = re.sub(r"(LAYER TopMetal2 ;\n\s+RECT\s+)[^;]+;", rf"\g<1>0 0 {size.group(1)} {size.group(2)} ;", blockage)
write(f"{top}.lef", head + "  OBS" + blockage)

# Netlist: one lockup latch becomes a plain latch
write(f"{top}.v", replace_once(text(f"{top}.v"), " sg13g2_dllrq_1 ", " sg13g2_dlhq_1 ", "a lockup latch"))

# Timing models: the typical view is the fast one
shutil.copy(good(f"{top}_{slow}.lib"), faulty(f"{top}_{slow}.lib"))
shutil.copy(good(f"{top}_{fast}.lib"), faulty(f"{top}_{typical}.lib"))
shutil.copy(good(f"{top}_{fast}.lib"), faulty(f"{top}_{fast}.lib"))

# Parasitics: the slow corner carries the fast corner's
os.symlink(os.path.abspath(good(f"{top}_{fast}.spef")), faulty(f"{top}_{slow}.spef"))
os.symlink(os.path.abspath(good(f"{top}_{typical}.spef")), faulty(f"{top}_{typical}.spef"))
os.symlink(os.path.abspath(good(f"{top}_{fast}.spef")), faulty(f"{top}_{fast}.spef"))

# Constraints: no core clock in func, scan_en low in scan_shift, no mbist view
func = re.sub(r"^create_clock -name clk_core .*\n", "", text(f"{top}_func.sdc"), flags=re.M)
write(f"{top}_func.sdc", func)
write(f"{top}_scan_shift.sdc", replace_once(text(f"{top}_scan_shift.sdc"), "set_case_analysis 1 [get_ports {scan_en}]",
                                            "set_case_analysis 0 [get_ports {scan_en}]", "scan_en case analysis"))
shutil.copy(good(f"{top}_scan_capture.sdc"), faulty(f"{top}_scan_capture.sdc"))

# Maps: chain 3 loses its flop at position 10, and the clk pad moves by 1 um
write("scan_map.csv", re.sub(r"^3,10,.*\n", "", text("scan_map.csv"), count=1, flags=re.M))
pads = text("pad_map.csv")
row = re.search(r"^(\w+,\d+,\w+,\w+,clk,)([\d.]+)(,.*)$", pads, re.M)
if not row:
    sys.exit("handoff_faults.py: the clk pad not found in the pad map")
write("pad_map.csv", pads.replace(row.group(0), f"{row.group(1)}{float(row.group(2)) + 1:.1f}{row.group(3)}", 1))

print(f"handoff_faults.py: wrote {args.faulty}")
