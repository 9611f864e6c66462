# -----------------------------------------------------------------------------
# floorplan.py
# Die, slices, SRAMs, rows and taps of the top level
# -----------------------------------------------------------------------------

# The die is a vertical spine with two slices on each side:
#
#     +--------+-------+--------+
#     | slice0 |       | slice1 |     slice0 R0, slice1 MY
#     |        | spine |        |
#     +--------+       +--------+  <- west and east channels
#     | slice2 |       | slice3 |     slice2 MX, slice3 R180
#     |        |       |        |
#     +--------+-------+--------+
#
# Die height  = 2 slice heights + channel
# Die width   = 2 slice widths + spine
# Channel     = rows for the mouth pins on M4 and M6 at two tracks each,
#               one M6 supply pair of the grid and two margin rows at each
#               end, plus a rail gap to each slice and its track alignment
# Spine width = (top area at routing / utilization - area of the two
#               channels) / die height, and at least an SRAM with its halo,
#               its gap to the slice and a strip beside its pins for its
#               logic and for every route that passes the SRAM column
# Top area    = (synthesized cells + scan swap) * routing growth + SRAMs
#
# The slices touch the die edges, because no top net runs between a slice and
# the die edge: every port enters at the spine ends or at a channel mouth.

import math
import os
import re
import sys

import odb
from openroad import Design, Tech

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
import pins  # noqa: E402

# -----------------------------------------------------------------------------
# Settings
# -----------------------------------------------------------------------------

# The strip beside the SRAM column carries the SRAMs' own logic and every route
# between the spine's south end and the rest of the die. At 5.4 um, global
# routing overflowed where the column ends (409 overflows); at 7.56 um none.
SCAN_FLOP         = "SDFHx1_ASAP7_75t_L"
SRAM_MASTER       = "fakeregfile_128x64"
SLICE_MASTER      = "flm_slice"
SRAM_HALO         = 1.08     # um, north, south and pin side
SRAM_BACK_GAP     = 1.08     # um, SRAM back to slice edge, for the slice's M4 pins
SRAM_PIN_STRIP    = 7.56     # um beside the SRAM pins, for its logic and the routes past it
SUPPLY_PAIR       = 0.80     # um, one M6 VDD/VSS pair with its spacing
MARGIN_ROWS       = 3
TRACK_SHIFT       = 0.432    # um, the most that fin and track alignment move a slice up
FIN_PITCH         = 0.027    # um, the fin grid on which each slice stands
SLICE_EDGE_SITES  = 2        # sites between the spine's rows and a slice's edge
RAIL_GAP          = 0.10     # um from a channel's outer rail to the slice
TAP_DISTANCE      = 25

utilization = float(os.environ["TOP_UTILIZATION"])
growth = float(os.environ["TOP_GROWTH"])
report_path = os.path.join(os.environ["REPORTS"], "floorplan.txt")

tech = Tech()
design = Design(tech)
tcl = design.evalTclString

tcl("source flow/common/platform.tcl")
tcl("read_views")
tcl(f"read_lef {os.environ['SLICE_LEF']}")
tcl("read_libraries")
tcl(f"read_verilog {os.environ['IN']}")
tcl("link_design jishui_flm")

db = design.getDb()
block = design.getBlock()
dbu = block.getDbUnitsPerMicron()


def to_um(value):
    return value / dbu


def to_dbu(value):
    return int(round(value * dbu))


def snap_up(value, grid):
    return math.ceil(value / grid - 1e-9) * grid


def master_area(master):
    return to_um(master.getWidth()) * to_um(master.getHeight())


# -----------------------------------------------------------------------------
# Queries
# -----------------------------------------------------------------------------

site = None
for library in db.getLibs():
    for candidate in library.getSites():
        if candidate.getClass() == "CORE" and site is None:
            site = candidate
site_width = to_um(site.getWidth())
row_height = to_um(site.getHeight())

slice_master = db.findMaster(SLICE_MASTER)
slice_width = to_um(slice_master.getWidth())
slice_height = to_um(slice_master.getHeight())
sram_master = db.findMaster(SRAM_MASTER)
sram_width = to_um(sram_master.getWidth())
sram_height = to_um(sram_master.getHeight())


def instance_index(instance):
    return int(re.findall(r"\d+", instance.getName())[-1])


slices = sorted((i for i in block.getInsts() if i.getMaster() == slice_master),
                key=instance_index)
srams = sorted((i for i in block.getInsts() if i.getMaster() == sram_master),
               key=lambda i: i.getName())
assert len(slices) == 4, f"expected four {SLICE_MASTER}, found {len(slices)}"
assert len(srams) == 2, f"expected two {SRAM_MASTER}, found {len(srams)}"

cells = [i for i in block.getInsts() if i.getMaster().isCore()]
cell_area = sum(master_area(i.getMaster()) for i in cells)
scan_master = db.findMaster(SCAN_FLOP)
plain_flops = [i for i in cells
               if design.isSequential(i.getMaster())
               and not i.getMaster().getName().startswith("SDF")
               and not i.getMaster().getName().startswith("ICG")]
scan_area = sum(master_area(scan_master) - master_area(i.getMaster()) for i in plain_flops)
sram_area = len(srams) * sram_width * sram_height
routed_area = (cell_area + scan_area) * growth + sram_area

# -----------------------------------------------------------------------------
# Die arithmetic
# -----------------------------------------------------------------------------

layers = {name: tech.getDB().getTech().findLayer(name) for name in ("M4", "M5", "M6", "M7")}
pitch = {name: to_um(layer.getPitch()) for name, layer in layers.items()}

# Mouth pins alternate between M4 and M6 at two tracks each
mouth_pins = max(len(pins.ports_of_side(block, "west")), len(pins.ports_of_side(block, "east")))
slots_per_um = 1 / (2 * pitch["M4"]) + 1 / (2 * pitch["M6"])
mouth_height = mouth_pins / slots_per_um + SUPPLY_PAIR
channel_rows = math.ceil(mouth_height / row_height) + 2 * MARGIN_ROWS
channel_rows += channel_rows % 2

# Provisional height for the area split, before track alignment
channel_height = channel_rows * row_height + 2 * RAIL_GAP
die_height = 2 * slice_height + channel_height

spine_by_area = (routed_area / utilization - 2 * slice_width * channel_height) / die_height
spine_by_sram = SRAM_BACK_GAP + sram_width + SRAM_HALO + SRAM_PIN_STRIP
spine_width = max(spine_by_area, spine_by_sram)

# The east slices sit flush with the die edge. A sliver of a site between a
# slice and the edge fails the legalizer's padding check (DPL-0011).
west_x = 0.0
die_width = snap_up(2 * slice_width + spine_width, site_width)
east_x = die_width - slice_width
spine_width = east_x - slice_width


def floorplan(height):
    """Die, core and tracks. The core stops one row short of the north and
    south edges, where a rail on the die edge would lose its vias (PDN-0195)."""
    tcl(f"initialize_floorplan -site {site.getName()} "
        f"-die_area {{0 0 {die_width:.3f} {height:.3f}}} "
        f"-core_area {{0 {row_height:.3f} {die_width:.3f} {height - row_height:.3f}}}")
    tcl("source $::env(PLATFORM_DIR)/openRoad/make_tracks.tcl")


floorplan(snap_up(die_height + 2 * TRACK_SHIFT, row_height))

# -----------------------------------------------------------------------------
# Macros
# -----------------------------------------------------------------------------

def horizontal_tracks(name):
    origin, _, step = block.findTrackGrid(layers[name]).getGridPatternY(0)
    return origin, step


tracks = {name: horizontal_tracks(name) for name in ("M4", "M6")}
off_track = []


def place(instance, x, y, orientation, row_grid=None):
    """Place an instance at or above y with its M4 and M6 signal pins on the top's tracks,
    and, given row_grid (um), with its origin on a multiple of it."""
    if row_grid is not None:
        y = snap_up(y, row_grid)
    instance.setOrient(orientation)
    instance.setLocation(to_dbu(x), to_dbu(y))
    centres = {}
    for terminal in instance.getITerms():
        if terminal.getSigType() != "SIGNAL":
            continue
        used = {box.getTechLayer().getName() for mpin in terminal.getMTerm().getMPins()
                for box in mpin.getGeometry()}
        if len(used) == 1 and used <= set(tracks) and not used <= set(centres):
            centres[used.pop()] = terminal.getBBox().yCenter()

    step = to_dbu(row_grid) if row_grid is not None else 1

    def shift_for(names):
        period = math.lcm(step, *(tracks[name][1] for name in names)) if names else step
        return next((delta for delta in range(0, period, step)
                     if all((centres[name] + delta - tracks[name][0]) % tracks[name][1] == 0
                            for name in names)), None)

    # A mirrored copy cannot put M4 and M6 pins on track together, because the
    # two layers' track offsets differ by 4 nm modulo 16: M4 then wins.
    shift = shift_for(list(centres))
    if shift is None:
        shift = shift_for(["M4"])
        off_track.append(f"{instance.getName()} {orientation}: M6 pins off track, M4 on track")
    instance.setLocation(to_dbu(x), to_dbu(y) + shift)
    instance.setPlacementStatus("FIRM")


# South slices on the die's south edge, then the channel's rows, then the
# north slices. The channel's outer rails stay RAIL_GAP clear of the slices,
# so that their vias up to the M5 straps fit below the slices' obstructions.
#
# The spine's rows end two sites short of each slice's spine edge, so that
# no top cell abuts a slice cell. Abutting there, the fins of the two rows
# met with a step and broke FIN.AUX.1, FIN.S.1, FIN.W.1 and FIN.W.1a, and
# the rails' vias M2.S.6 and V1.S.2 (top_signoff_1). Two sites keep the edge
# gates of both cells 108 nm apart, beyond the 100 nm within which GATE.S.1
# wants the exact 54 nm pitch. Each slice also stands on the 27 nm fin grid,
# with its M4 pins on the top's 48 nm tracks, so the origin moves in steps of
# 0.432 um at most.
orientations = ["R0", "MY", "MX", "R180"]
fin_pitch = FIN_PITCH
place(slices[2], west_x, 0.0, orientations[2], fin_pitch)
place(slices[3], east_x, 0.0, orientations[3], fin_pitch)
south_top = to_um(max(slices[2].getBBox().yMax(), slices[3].getBBox().yMax()))
channel_low = snap_up(south_top + RAIL_GAP, row_height)
channel_high = channel_low + channel_rows * row_height
place(slices[0], west_x, channel_high + RAIL_GAP, orientations[0], fin_pitch)
place(slices[1], east_x, channel_high + RAIL_GAP, orientations[1], fin_pitch)
north_bottom = to_um(min(slices[0].getBBox().yMin(), slices[1].getBBox().yMin()))
channel_height = north_bottom - south_top

die_height = snap_up(to_um(max(slices[0].getBBox().yMax(), slices[1].getBBox().yMax())), row_height)
floorplan(die_height)

# Both halves of the segment store are stacked at the south end against
# slice3, pins facing west. The slices' pin edges carry wide buses along
# almost their whole height, and an SRAM column shadows the pins behind it.
# At the south end it shadows only slice3's segment-write pins, whose nets
# are shared with slice2's pins straight across and so cross the SRAM on M6,
# and its few status, reset and scan pins. The north end is left to the ring
# node and epoch logic, and the centre to the adder tree.
sram_x = east_x - SRAM_BACK_GAP - sram_width
stack_y = snap_up(row_height + SRAM_HALO, row_height)
for instance in srams:
    place(instance, sram_x, stack_y, "R0")
    stack_y = to_um(instance.getBBox().yMax()) + SRAM_HALO

# The top crosses the slices on M7 only. The slice's abstract obstructs M1
# to M6; any of those layers that it leaves open gets a routing blockage over
# each slice, short of the pin edge.
open_layers = []
for name in ("M1", "M2", "M3", "M4", "M5", "M6"):
    layer = tech.getDB().getTech().findLayer(name)
    if not any(box.getTechLayer() == layer for box in slice_master.getObstructions()):
        open_layers.append(name)
        for instance in slices:
            box = instance.getBBox()
            pin_edge_west = instance.getOrient() in ("MY", "R180")
            odb.dbObstruction_create(block, layer,
                                     box.xMin() + (to_dbu(1.0) if pin_edge_west else 0), box.yMin(),
                                     box.xMax() - (0 if pin_edge_west else to_dbu(1.0)), box.yMax())

# -----------------------------------------------------------------------------
# Rows, taps and halos
# -----------------------------------------------------------------------------

# Rows are cut at the slices, which face the spine with their pins on M4:
# two sites short of each spine edge, and RAIL_GAP short of each slice's
# north and south edges, so that no rail or its vias reach under a slice.
# They are cut around each SRAM with its halo, which reaches the slice behind
# it.
tcl("cut_rows -halo_width_x 0 -halo_width_y 0")
keepouts = []
edge_gap = to_dbu(SLICE_EDGE_SITES * site_width)
for instance in slices:
    box = instance.getBBox()
    keepouts.append((box.xMin() - edge_gap, box.yMin() - to_dbu(RAIL_GAP),
                     box.xMax() + edge_gap, box.yMax() + to_dbu(RAIL_GAP)))
for instance in srams:
    box = instance.getBBox()
    keepouts.append((box.xMin() - to_dbu(SRAM_HALO), box.yMin() - to_dbu(SRAM_HALO),
                     to_dbu(east_x), box.yMax() + to_dbu(SRAM_HALO)))


def cut_row(row, x_low, x_high):
    """Replace a row by its pieces outside [x_low, x_high], on its own sites."""
    box = row.getBBox()
    site_dbu = row.getSite().getWidth()
    pieces = [(box.xMin(), x_low), (x_high, box.xMax())]
    for index, (start, end) in enumerate(pieces):
        start = box.xMin() + math.ceil((start - box.xMin()) / site_dbu) * site_dbu
        count = (end - start) // site_dbu
        if count > 0:
            odb.dbRow_create(block, f"{row.getName()}_{index}", row.getSite(), start, box.yMin(),
                             row.getOrient(), "HORIZONTAL", count, site_dbu)
    odb.dbRow_destroy(row)


changed = True
while changed:
    changed = False
    for row in list(block.getRows()):
        box = row.getBBox()
        hit = next(((x_low, x_high) for x_low, y_low, x_high, y_high in keepouts
                    if box.yMin() < y_high and box.yMax() > y_low
                    and box.xMin() < x_high and box.xMax() > x_low), None)
        if hit is not None:
            cut_row(row, *hit)
            changed = True

tcl(f"tapcell -distance {TAP_DISTANCE} -tapcell_master $::env(TAP_CELL) "
    f"-endcap_master $::env(TAP_CELL) -halo_width_x 0 -halo_width_y 0")

# -----------------------------------------------------------------------------
# Report
# -----------------------------------------------------------------------------


def box_um(instance):
    box = instance.getBBox()
    return [to_um(v) for v in (box.xMin(), box.yMin(), box.xMax(), box.yMax())]


slice_boxes = [box_um(i) for i in slices]
channels = {
    "west (slice0 to slice2)": slice_boxes[0][1] - slice_boxes[2][3],
    "east (slice1 to slice3)": slice_boxes[1][1] - slice_boxes[3][3],
    "north edge": die_height - max(slice_boxes[0][3], slice_boxes[1][3]),
    "south edge": min(slice_boxes[2][1], slice_boxes[3][1]),
    "west edge": min(slice_boxes[0][0], slice_boxes[2][0]),
    "east edge": die_width - max(slice_boxes[1][2], slice_boxes[3][2]),
}

lines = [
    "Floorplan of jishui_flm",
    "",
    f"slice (from its LEF)          {slice_width:9.3f} x {slice_height:.3f} um",
    f"SRAM {SRAM_MASTER}   {sram_width:9.3f} x {sram_height:.3f} um",
    f"site                          {site_width:9.3f} x {row_height:.3f} um",
    "",
    f"synthesized cells             {len(cells):9d}",
    f"synthesized cell area         {cell_area:9.1f} um2",
    f"flip-flops to swap for scan   {len(plain_flops):9d}  (+{scan_area:.1f} um2)",
    f"SRAM area                     {sram_area:9.1f} um2",
    f"top area at routing           {routed_area:9.1f} um2  "
    f"((cells + scan) x {growth:.2f} + SRAMs)",
    f"placeable area needed         {routed_area / utilization:9.1f} um2  (at {utilization:.0%})",
    "",
    f"mouth pins (largest side)     {mouth_pins:9d}",
    f"mouth height for pins         {mouth_height:9.3f} um  (M4 and M6, two tracks, one supply pair)",
    f"channel rows                  {channel_rows:9d}",
    f"die height                    {die_height:9.3f} um  (2 x slice + channel)",
    f"spine width by area           {spine_by_area:9.3f} um",
    f"spine width by SRAM           {spine_by_sram:9.3f} um",
    f"spine width                   {spine_width:9.3f} um  (snapped to sites)",
    f"die width                     {die_width:9.3f} um  (2 x slice + spine)",
    f"die area                      {die_width * die_height:9.1f} um2",
    "",
    "Channels (limit 10 um)",
]
lines += [f"  {name:28s}{round(width, 3) or 0.0:9.3f} um" for name, width in channels.items()]
lines += ["", f"slice layers open in the abstract  {' '.join(open_layers) or 'none'}"]
lines += ["", "Macros"] + [f"  {note}" for note in off_track]
for instance in slices + srams:
    x0, y0, x1, y1 = box_um(instance)
    lines.append(f"  {instance.getName():40s}{instance.getOrient():5s} "
                 f"({x0:8.3f} {y0:8.3f}) ({x1:8.3f} {y1:8.3f})")
report = "\n".join(lines) + "\n"
print(report)
with open(report_path, "w") as handle:
    handle.write(report)

worst = max(channels.values())
if worst > 10.0:
    raise SystemExit(f"channel of {worst:.3f} um exceeds 10 um")

design.writeDb(os.environ["OUT"])
