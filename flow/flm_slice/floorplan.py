# -----------------------------------------------------------------------------
# floorplan.py
# Slice outline, SRAM placement, pins and taps
# -----------------------------------------------------------------------------

import math
import os
import re

import odb
from openroad import Design, Tech

tech = Tech()
design = Design(tech)


def tcl(command):
    # Run a Tcl command and stop on its error, which evalTclString only prints
    status = design.evalTclString(f"catch {{{command}}} flow_message")
    message = design.evalTclString("set flow_message")
    if status != "0":
        raise SystemExit(f"{command}: {message}")
    return message


tcl("source flow/common/platform.tcl")
tcl("read_views")
tcl("read_libraries")
tcl(f"read_verilog {os.environ['IN']}")
tcl("link_design flm_slice")

block = design.getBlock()
db = block.getDb()
dbu = block.getDbUnitsPerMicron()


def to_dbu(microns):
    return int(round(microns * dbu))


def area_um2(master):
    return master.getWidth() * master.getHeight() / dbu / dbu


def snap(value, grid):
    return round(value / grid) * grid


row_height = 0.27
site_width = 0.054

# -----------------------------------------------------------------------------
# Outline from the synthesized area
# -----------------------------------------------------------------------------

instances = list(block.getInsts())
srams = [inst for inst in instances if inst.getMaster().isBlock()]
cells = [inst for inst in instances if not inst.getMaster().isBlock()]
flops = [inst for inst in cells if inst.getMaster().getName().startswith("DFFHQN")]

scan_master = db.findMaster("SDFHx1_ASAP7_75t_L")
tap_master = db.findMaster(os.environ["TAP_CELL"])
cell_area = sum(area_um2(inst.getMaster()) for inst in cells)
scan_area = sum(area_um2(scan_master) - area_um2(inst.getMaster()) for inst in flops)
sram_area = sum(area_um2(inst.getMaster()) for inst in srams)

utilization = float(os.environ["SLICE_UTILIZATION"])
growth = float(os.environ["SLICE_GROWTH"])
tap_distance = 25.0

# Taps are counted in the utilization, so size twice with their estimate
tap_area = 0.0
for _ in range(2):
    routed_area = (cell_area + scan_area) * growth + tap_area + sram_area
    width = math.sqrt(routed_area / utilization / 1.5)
    height = 1.5 * width
    rows = height / row_height
    tap_area = rows * (width / tap_distance + 3) * area_um2(tap_master)

# The width sits on the site and M5 grids, the height on whole row pairs
width = snap(width, 0.432)
height = snap(height, 2 * row_height)

# The core stops one row short of the north and south edges, so that the
# outer supply rails and their vias lie inside the slice.
core_margin = row_height
tcl(f"initialize_floorplan -die_area {{0 0 {width} {height}}} "
    f"-core_area {{0 {core_margin} {width} {height - core_margin}}} -site asap7sc7p5t")
tcl(f"source $::env(PLATFORM_DIR)/openRoad/make_tracks.tcl")

# -----------------------------------------------------------------------------
# SRAMs
# -----------------------------------------------------------------------------

# One SRAM per lane, lanes in bands of equal height from south (lane 0) to
# north. The SRAMs stand in one column on the west edge, the one away from the
# spine, each at the middle of its band and mirrored (MY), so that the M4 pin
# edge faces east toward the lane's own datapath and the pins.
def lane_of(inst):
    match = re.search(r"\[(\d+)\]|lane_?(\d+)", inst.getName())
    if match is None:
        return None
    return int(next(group for group in match.groups() if group is not None))


srams.sort(key=lambda inst: (lane_of(inst) is None, lane_of(inst), inst.getName()))
lanes = int(os.environ["USERS_PER_SLICE"])
if len(srams) != lanes:
    raise SystemExit(f"expected {lanes} SRAMs, one for each lane, found {len(srams)}")

sram_width = srams[0].getMaster().getWidth() / dbu
sram_height = srams[0].getMaster().getHeight() / dbu
band = height / len(srams)

# Rows are cut this far beside each SRAM: pin escape on M4 and the macro grid
# on the pin edge, and room for the grid's vias above and below.
keepout_x = 3.0
keepout_y = 1.08

# Each SRAM's origin sits on a multiple of 2.16 um, where rows (0.27 um) and
# M4 tracks (48 nm) meet, so that its M4 pins lie on tracks. Off the tracks,
# the detailed router finds no path into some of them (DRT-0255).
sram_grid = 2.16
placements = [(0.0, snap(lane * band + (band - sram_height) / 2, sram_grid))
              for lane in range(len(srams))]
for lane, (inst, (x, y)) in enumerate(zip(srams, placements)):
    inst.setOrient("MY")
    inst.setLocation(to_dbu(x), to_dbu(y))
    inst.setPlacementStatus("FIRM")
    box = inst.getBBox()
    print(f"lane {lane}: {inst.getName()} MY at ({box.xMin() / dbu:.3f}, {box.yMin() / dbu:.3f})"
          f" to ({box.xMax() / dbu:.3f}, {box.yMax() / dbu:.3f})")

# -----------------------------------------------------------------------------
# Taps
# -----------------------------------------------------------------------------

tcl(f"tapcell -distance {tap_distance} -tapcell_master {tap_master.getName()} "
    f"-endcap_master {tap_master.getName()} -halo_width_x {keepout_x} -halo_width_y {keepout_y}")

# -----------------------------------------------------------------------------
# Pins
# -----------------------------------------------------------------------------

# Every signal pin is on the east edge, which faces the spine. From south to
# north: the chip write bus (its ingress registers lie south of the slice),
# the user outputs, the clocks at the middle, segment writes, epoch swap and
# lane enables, and then the slow status, reset and scan pins.
def bit_of(name):
    match = re.search(r"\[(\d+)\]$", name)
    return int(match.group(1)) if match else 0


terms = {term.getName(): term for term in block.getBTerms()
         if term.getSigType() not in ("POWER", "GROUND")}


def group(prefix):
    return sorted((name for name in terms if name.startswith(prefix)), key=bit_of)


lane_outputs = sorted(group("lane_out_i") + group("lane_out_q"),
                      key=lambda name: (bit_of(name) // 16, name.startswith("lane_out_q"), bit_of(name)))
order = (group("chip_wr_valid") + group("chip_wr_lane") + group("chip_wr_data")
         + lane_outputs
         + ["clk_axis", "clk_core"]
         + group("seg_wr_valid") + group("seg_wr_lane") + group("seg_wr_data")
         + ["epoch_swap"] + group("lane_en")
         + group("status_underrun") + group("status_overrun")
         + ["rst_core_n", "rst_axis_n"]
         + ["scan_en", "scan_mode"] + group("scan_in") + group("scan_out"))

missing = sorted(set(terms) - set(order))
unknown = sorted(set(order) - set(terms))
if missing or unknown:
    raise SystemExit(f"pin order does not match the ports: missing {missing}, unknown {unknown}")

# Every signal pin is on M4. The top mirrors two copies about the x axis, and
# M4 and M6 tracks start 12 and 16 nm from the origin on 48 and 64 nm pitches,
# so no offset of a mirrored copy puts pins of both layers on the top's tracks.
layer_name, offset, track_pitch, pin_width = ("M4", 0.012, 0.048, 0.024)
layer = db.getTech().findLayer(layer_name)
pin_length = 0.24
margin = 1.0
pitch = (height - 2 * margin) / (len(order) - 1)
for index, name in enumerate(order):
    y = offset + round((margin + index * pitch - offset) / track_pitch) * track_pitch
    pin = odb.dbBPin_create(terms[name])
    odb.dbBox_create(pin, layer, to_dbu(width - pin_length), to_dbu(y - pin_width / 2),
                     to_dbu(width), to_dbu(y + pin_width / 2))
    pin.setPlacementStatus("FIRM")

# -----------------------------------------------------------------------------
# Record
# -----------------------------------------------------------------------------

print(f"synthesized cell area {cell_area:.1f} um2, scan growth {scan_area:.1f} um2, "
      f"SRAMs {sram_area:.1f} um2, growth to routing {growth}")
print(f"slice outline {width:.3f} x {height:.3f} um, {width * height:.1f} um2, "
      f"expected routed utilization {100 * routed_area / (width * height):.1f}%")

design.writeDb(os.environ["OUT"])
