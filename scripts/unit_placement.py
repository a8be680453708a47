# Where each unit of gomelo_core was placed (run with openroad -python)
import argparse
import csv

import odb
from openroad import Design, Tech

# First match wins; cells that synthesis or the flow named flat carry no unit
UNITS = [
    ("u_core.trial[0].", "trial 0"),
    ("u_core.trial[1].", "trial 1"),
    ("u_core.trial[2].", "trial 2"),
    ("u_core.trial[3].", "trial 3"),
    ("u_core.u_select.", "select"),
    ("u_core.u_output.", "output stage"),
    ("u_core.u_tx_link.", "tx link"),
    ("u_core.u_tx_fifo.", "tx FIFO"),
    ("u_core.u_rx_link.", "rx link"),
    ("u_core.u_rx_fifo.", "rx FIFO"),
    ("u_core.u_receive.", "receive stage"),
    ("u_core.u_pipeline.", "pipeline control"),
    ("u_core.u_banks.", "bank control"),
    ("u_core.u_registers.", "registers and SPI"),
    ("u_core.u_spi.", "registers and SPI"),
    ("u_core.u_mbist.", "MBIST"),
]

parser = argparse.ArgumentParser()
parser.add_argument("odb")
parser.add_argument("--csv", required=True, help="one row a placed standard cell with a unit, and the macros")
args = parser.parse_args()

tech = Tech()
design = Design(tech)
design.readDb(args.odb)
block = design.getBlock()
scale = block.getDbUnitsPerMicron()


def unit_of(name):
    plain = name.replace("\\", "")
    for prefix, unit in UNITS:
        if plain.startswith(prefix):
            return unit
    return None


# Named cells first, then flat-named logic takes the unit of the labelled cells in its fan-out,
# by the majority of their input pins, as scripts/power_units.tcl attributes power
PHYSICAL = ("CORE_SPACER", "CORE_WELLTAP", "CORE_ANTENNACELL", "ENDCAP", "COVER")
unit_of_inst = {}
logic = []
macros = []
for inst in block.getInsts():
    master = inst.getMaster()
    kind = str(master.getType())
    if master.isBlock():
        macros.append(inst)
        continue
    if kind.startswith("PAD") or kind in PHYSICAL or master.getName().startswith(("sg13g2_fill", "sg13g2_decap", "sg13g2_antenna")):
        continue
    logic.append(inst)
    unit = unit_of(inst.getName())
    if unit is not None:
        unit_of_inst[inst.getName()] = unit

frontier = list(unit_of_inst)
while frontier:
    candidates = set()
    for name in frontier:
        for iterm in block.findInst(name).getITerms():
            net = iterm.getNet()
            if not iterm.isInputSignal() or net is None:
                continue
            for other in net.getITerms():
                driver = other.getInst()
                if other.isOutputSignal() and driver.getName() not in unit_of_inst and not driver.getMaster().isBlock():
                    candidates.add(driver.getName())
    labelled = []
    for name in candidates:
        votes = {}
        for iterm in block.findInst(name).getITerms():
            net = iterm.getNet()
            if not iterm.isOutputSignal() or net is None:
                continue
            for load in net.getITerms():
                unit = unit_of_inst.get(load.getInst().getName())
                if load.isInputSignal() and unit is not None:
                    votes[unit] = votes.get(unit, 0) + 1
        if votes:
            labelled.append((name, max(sorted(votes), key=lambda unit: votes[unit])))
    frontier = []
    for name, unit in labelled:
        if name in unit_of_inst:
            continue
        unit_of_inst[name] = unit
        frontier.append(name)

cells = {}
rows = []
for inst in macros:
    box = inst.getBBox()
    rows.append(["macro " + inst.getName(), box.xMin() / scale, box.yMin() / scale, box.xMax() / scale, box.yMax() / scale])
unlabelled = 0
for inst in logic:
    unit = unit_of_inst.get(inst.getName())
    if unit is None:
        unlabelled += 1
        continue
    box = inst.getBBox()
    corners = [box.xMin() / scale, box.yMin() / scale, box.xMax() / scale, box.yMax() / scale]
    rows.append([unit] + corners)
    cells.setdefault(unit, []).append(((corners[0] + corners[2]) / 2, (corners[1] + corners[3]) / 2))
print(f"standard cells {len(logic)}, with a unit {len(logic) - unlabelled}, without one {unlabelled}")

with open(args.csv, "w", newline="") as out:
    writer = csv.writer(out)
    die = block.getDieArea()
    core = block.getCoreArea()
    writer.writerow(["die", die.xMin() / scale, die.yMin() / scale, die.xMax() / scale, die.yMax() / scale])
    writer.writerow(["core", core.xMin() / scale, core.yMin() / scale, core.xMax() / scale, core.yMax() / scale])
    writer.writerows(rows)


def percentile(values, fraction):
    ordered = sorted(values)
    return ordered[min(len(ordered) - 1, int(fraction * len(ordered)))]


# Centroid and the box of the middle 90% of a unit's cells in x and in y
print(f"{'unit':<20} {'cells':>6} {'centre x':>9} {'centre y':>9}   {'x 5%..95%':>17}   {'y 5%..95%':>17}")
for unit in dict.fromkeys(name for _, name in UNITS):
    points = cells.get(unit, [])
    if not points:
        print(f"{unit:<20} {0:>6}")
        continue
    xs = [x for x, _ in points]
    ys = [y for _, y in points]
    print(f"{unit:<20} {len(points):>6} {sum(xs) / len(xs):>9.0f} {sum(ys) / len(ys):>9.0f}   "
          f"{percentile(xs, 0.05):>7.0f} .. {percentile(xs, 0.95):>6.0f}   {percentile(ys, 0.05):>7.0f} .. {percentile(ys, 0.95):>6.0f}")
