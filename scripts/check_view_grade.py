#!/usr/bin/env python3
# ==============================================================
# check_view_grade.py    rebuilt grade corners against the kit
# ==============================================================

import filecmp
import gzip
import os
import re
import sys

kit_dir, built_dir, rebuilt_dir, factor = sys.argv[1], sys.argv[2], sys.argv[3], float(sys.argv[4])
fresh_fast = sys.argv[5:]

failures = 0


def miss(message):
    global failures
    print("view_grade: " + message)
    failures += 1


def read_text(file_name):
    opener = gzip.open if file_name.endswith(".gz") else open
    with opener(file_name, "rt") as source:
        return source.read()


def kit_file(name):
    for candidate in (os.path.join(kit_dir, name + ".gz"), os.path.join(kit_dir, name)):
        if os.path.exists(candidate):
            return candidate
    return None


# First values row of a table in a pin's timing group of one cell
def first_values(text, cell, pin, table):
    start = re.search(r"cell\s*\(\s*\"?%s\"?\s*\)" % re.escape(cell), text)
    if not start:
        return None
    body = text[start.end():]
    body = body[:re.search(r"\n  cell\s*\(", body).start()] if re.search(r"\n  cell\s*\(", body) else body
    pin_start = re.search(r"\b(?:pin|bus)\s*\(\s*\"?%s\"?\s*\)" % re.escape(pin), body)
    if not pin_start:
        return None
    match = re.search(r"%s\s*\([^)]*\)\s*\{[^}]*?values\s*\([\s\\\\]*\"([^\"]*)\"" % table, body[pin_start.end():])
    if not match:
        return None
    return [float(value) for value in match.group(1).split(",")]


# ==============================================================
# Rebuilt files against the build's
# ==============================================================

compared = 0
for corner in ("SS_aged", "FF_aged"):
    names = sorted(os.listdir(os.path.join(rebuilt_dir, corner)))
    built = sorted(name for name in os.listdir(os.path.join(built_dir, corner)) if name.endswith(".lib"))
    names = [name for name in names if name.endswith(".lib")]
    if not names or names != built:
        miss("%s: %d rebuilt files against %d built" % (corner, len(names), len(built)))
    for name in names:
        compared += 1
        if not filecmp.cmp(os.path.join(rebuilt_dir, corner, name), os.path.join(built_dir, corner, name), shallow=False):
            miss("%s/%s differs from the rebuilt copy" % (corner, name))
print("view_grade: %d aged files rebuilt from the kit and compared" % compared)

# ==============================================================
# Sample arcs against the kit
# ==============================================================

# A cell delay, an output transition and a setup table of each aged corner,
# and one SRAM read delay from the typical view that both aged corners scale
samples = [
    ("asap7sc7p5t_INVBUF_RVT_%s_nldm_220122.lib", "INVx1_ASAP7_75t_R", "Y", "cell_rise", factor),
    ("asap7sc7p5t_INVBUF_RVT_%s_nldm_220122.lib", "INVx1_ASAP7_75t_R", "Y", "fall_transition", factor),
    ("asap7sc7p5t_SEQ_RVT_%s_nldm_220123.lib", "DFFHQNx1_ASAP7_75t_R", "D", "rise_constraint", 1.0),
    ("fakeram_256x128.lib", "fakeram_256x128", "rd_out", "cell_rise", factor),
]
print("%-8s %-22s %-16s %9s %9s %7s" % ("corner", "cell", "table", "kit", "aged", "ratio"))
for corner, kit_corner in (("SS_aged", "SS"), ("FF_aged", "FF")):
    for pattern, cell, pin, table, expected in samples:
        name = pattern % kit_corner if "%" in pattern else pattern
        source = kit_file(name)
        if source is None:
            miss("kit file %s is missing" % name)
            continue
        kit = first_values(read_text(source), cell, pin, table)
        aged = first_values(read_text(os.path.join(built_dir, corner, name)), cell, pin, table)
        if not kit or not aged or len(kit) != len(aged):
            miss("%s %s %s not found in %s" % (cell, pin, table, name))
            continue
        ratios = [a / k for k, a in zip(kit, aged) if k != 0]
        worst = max(abs(ratio - expected) for ratio in ratios)
        print("%-8s %-22s %-16s %9.4f %9.4f %7.4f" % (corner, cell, table, kit[-1], aged[-1], ratios[-1]))
        if worst > 1e-4:
            miss("%s %s %s: ratio off %.4f by %.5f" % (corner, cell, table, expected, worst))

# The fresh fast corner is the kit itself
for name in fresh_fast:
    if not os.path.realpath(name).startswith(os.path.realpath(kit_dir) + os.sep):
        miss("fresh FF file %s does not come from the kit" % name)
print("view_grade: %d fresh FF files read from the kit in place" % len(fresh_fast))
if not fresh_fast:
    miss("no fresh FF files")

print("view_grade: PASS" if failures == 0 else "view_grade: FAIL (%d)" % failures)
