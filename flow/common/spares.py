# -----------------------------------------------------------------------------
# spares.py
# Spare gate clusters on a grid over the placeable area
# -----------------------------------------------------------------------------

import math
import os
import re

import odb
from openroad import Design, Tech

tech = Tech()
design = Design(tech)
design.readDb(os.environ["IN"])

block = design.getBlock()
db = block.getDb()
dbu = block.getDbUnitsPerMicron()


def to_um(value):
    return value / dbu


def to_dbu(value):
    return int(round(value * dbu))


# -----------------------------------------------------------------------------
# Cluster
# -----------------------------------------------------------------------------

# Cells from west to east, with the tie in the middle to keep its net short.
# No flip-flop: a spare register would need a scan chain and the clock tree.
CLUSTER = [
    ("inv0",  "INVx2_ASAP7_75t_L"),
    ("inv1",  "INVx2_ASAP7_75t_L"),
    ("nand0", "NAND2x1_ASAP7_75t_L"),
    ("nor0",  "NOR2x1_ASAP7_75t_L"),
    ("aoi0",  "AOI22x1_ASAP7_75t_L"),
    ("tie",   "TIELOx1_ASAP7_75t_L"),
    ("oai0",  "OAI22x1_ASAP7_75t_L"),
    ("nor1",  "NOR2x1_ASAP7_75t_L"),
    ("nand1", "NAND2x1_ASAP7_75t_L"),
    ("buf0",  "BUFx2_ASAP7_75t_L"),
    ("xor0",  "XOR2x1_ASAP7_75t_L"),
]

masters = {}
for _, name in CLUSTER:
    masters[name] = db.findMaster(name)
    if masters[name] is None:
        raise SystemExit(f"master {name} not found")

cluster_width = sum(masters[name].getWidth() for _, name in CLUSTER)
cluster_area = sum(masters[name].getWidth() * masters[name].getHeight() for _, name in CLUSTER) / dbu / dbu

# -----------------------------------------------------------------------------
# Placeable area
# -----------------------------------------------------------------------------

# Rows are already cut around the SRAMs and their halos. At the top, spares
# stay in the spine between the west and east slices, out of the channels.
region = os.environ.get("SPARE_REGION", "core")
x_low, x_high = block.getCoreArea().xMin(), block.getCoreArea().xMax()
if region == "spine":
    slices = [inst for inst in block.getInsts() if inst.getMaster().isBlock()
              and inst.getMaster().getName() == "flm_slice"]
    middle = (block.getDieArea().xMin() + block.getDieArea().xMax()) / 2
    west = [inst.getBBox().xMax() for inst in slices if inst.getBBox().xMax() < middle]
    east = [inst.getBBox().xMin() for inst in slices if inst.getBBox().xMin() > middle]
    if not west or not east:
        raise SystemExit("no spine: slices not found on both sides")
    x_low, x_high = max(west), min(east)
elif region != "core":
    raise SystemExit(f"SPARE_REGION is core or spine, not {region}")

rows = []
for row in block.getRows():
    box = row.getBBox()
    low, high = max(box.xMin(), x_low), min(box.xMax(), x_high)
    if high - low >= cluster_width:
        rows.append((box.yMin(), box.yMax(), low, high, row))
if not rows:
    raise SystemExit("no row wide enough for a cluster")
y_bottom = min(row[0] for row in rows)
y_top = max(row[1] for row in rows)
site_width = rows[0][4].getSite().getWidth()


def free_intervals(y):
    """Row pieces at height y, merged, as (low, high, row)."""
    found = sorted((low, high, row) for y_low, y_high, low, high, row in rows if y_low <= y < y_high)
    return found


def row_near(y):
    """The row whose centre is nearest to y."""
    return min(rows, key=lambda row: abs((row[0] + row[1]) / 2 - y))


# -----------------------------------------------------------------------------
# Grid
# -----------------------------------------------------------------------------

# Each band of the grid takes its columns evenly along the free length of
# the row at its middle, so that SRAM halos shorten a band instead of
# leaving a hole in it.
# Where a band is too narrow for its columns side by side, as beside the
# SRAM column in the spine, each column moves four rows up from the last.
columns, bands = (int(value) for value in os.environ["SPARE_GRID"].split())
row_pitch = rows[0][1] - rows[0][0]
sites = []
for band in range(bands):
    y = y_bottom + (band + 0.5) * (y_top - y_bottom) / bands
    y_row = row_near(y)
    pieces = free_intervals((y_row[0] + y_row[1]) // 2)
    length = sum(high - low for low, high, _ in pieces)
    narrow = length < columns * (cluster_width + 4 * site_width)
    for column in range(columns):
        if narrow:
            y_row = row_near(y + column * 4 * row_pitch)
            pieces = free_intervals((y_row[0] + y_row[1]) // 2)
            length = sum(high - low for low, high, _ in pieces)
        distance = (column + 0.5) * length / columns
        for low, high, row in pieces:
            if distance <= high - low:
                sites.append((low + distance, row))
                break
            distance -= high - low

# At the top, a group of clusters beside the ring node's response register,
# where the first metal change lands: two columns of clusters on rows ten
# apart, centred on the register's bits.
near = os.environ.get("SPARE_NEAR", "").split()
register_centre = None
if near:
    count = int(near[0])
    pattern = re.compile(os.environ.get("SPARE_NEAR_REGISTER", r"^u_ring_node\.ring_out_data\\?\[(\d+)\\?\]"))
    bits = [inst for inst in block.getInsts()
            if (match := pattern.match(inst.getName())) and int(match.group(1)) < 32]
    if len(bits) != 32:
        raise SystemExit(f"response register: found {len(bits)} of 32 bits")
    centre_x = sum((inst.getBBox().xMin() + inst.getBBox().xMax()) / 2 for inst in bits) / len(bits)
    centre_y = sum((inst.getBBox().yMin() + inst.getBBox().yMax()) / 2 for inst in bits) / len(bits)
    register_centre = (centre_x, centre_y)
    for index in range(count):
        side = -1 if index % 2 == 0 else 1
        level = index // 2 - (count // 2 - 1) / 2
        y_row = row_near(centre_y + level * 10 * row_pitch)
        pieces = free_intervals((y_row[0] + y_row[1]) // 2)
        x = centre_x + side * (cluster_width / 2 + 2 * site_width)
        low, high, row = min(pieces, key=lambda piece: 0 if piece[0] <= x <= piece[1]
                             else min(abs(x - piece[0]), abs(x - piece[1])))
        sites.append((min(max(x, low + cluster_width / 2), high - cluster_width / 2), row))

# -----------------------------------------------------------------------------
# Clusters
# -----------------------------------------------------------------------------

# Each cluster starts on a site, inside its row piece. Detailed placement
# legalizes it with the logic around it.
for index, (x_centre, row) in enumerate(sites):
    prefix = f"spare_{index:02d}"
    box = row.getBBox()
    start = x_centre - cluster_width / 2
    start = box.xMin() + int(round((start - box.xMin()) / site_width)) * site_width
    start = min(max(start, box.xMin(), x_low), min(box.xMax(), x_high) - cluster_width)

    low_net = odb.dbNet_create(block, f"{prefix}_low")
    x = start
    for suffix, master_name in CLUSTER:
        master = masters[master_name]
        inst = odb.dbInst_create(block, master, f"{prefix}_{suffix}")
        inst.setOrient(row.getOrient())
        inst.setLocation(int(x), box.yMin())
        inst.setPlacementStatus("PLACED")
        x += master.getWidth()
        for iterm in inst.getITerms():
            if iterm.getSigType() in ("POWER", "GROUND"):
                continue
            if suffix == "tie" and iterm.isOutputSignal():
                iterm.connect(low_net)
            elif suffix != "tie" and iterm.isInputSignal():
                iterm.connect(low_net)

# Supplies first, since global_connect skips a dont_touch cell. Repair and
# the tree then leave the spares and their tie nets alone.
design.evalTclString("global_connect")
for inst in block.getInsts():
    if inst.getName().startswith("spare_"):
        inst.setDoNotTouch(True)
for net in block.getNets():
    if net.getName().startswith("spare_"):
        net.setDoNotTouch(True)

# -----------------------------------------------------------------------------
# Report
# -----------------------------------------------------------------------------

cell_area = sum(inst.getMaster().getWidth() * inst.getMaster().getHeight()
                for inst in block.getInsts()
                if inst.getMaster().isCore() and not inst.getName().startswith("spare_")
                and not inst.getMaster().getName().startswith("TAPCELL")) / dbu / dbu
spare_area = len(sites) * cluster_area
print(f"spare clusters {len(sites)} of {len(CLUSTER)} cells, {cluster_area:.3f} um2 each, "
      f"{spare_area:.1f} um2 in all, {100 * spare_area / cell_area:.2f}% of {cell_area:.1f} um2 of cells")
for index, (x_centre, row) in enumerate(sites):
    y_centre = (row.getBBox().yMin() + row.getBBox().yMax()) / 2
    line = f"  spare_{index:02d} at ({to_um(x_centre):8.3f}, {to_um(y_centre):8.3f})"
    if register_centre is not None:
        reach = math.hypot(x_centre - register_centre[0], y_centre - register_centre[1])
        line += f", {to_um(reach):6.2f} um from the response register"
    print(line)

design.writeDb(os.environ["OUT"])
