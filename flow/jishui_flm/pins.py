# -----------------------------------------------------------------------------
# pins.py
# Ports and port registers by interface
# -----------------------------------------------------------------------------

# Ports enter where their logic sits:
#   west mouth   ingress (s_axis_) with clk_axis and rst_axis_n, between slice0 and slice2
#   east mouth   DAC (dac_) with clk_core and rst_core_n, between slice1 and slice3
#   north spine  ring (ring_) and epoch (epoch_) with clk_ring and rst_ring_n,
#                and the scan chains of the north slices (scan_in and scan_out
#                bits 0 to 3: slice0 and slice1)
#   south spine  the other scan ports (scan_), free of functional pins
# Each slice's scan pins lie at the end of its pin edge that is nearer its
# own die edge, so a north slice's chains leave at the north end. Taken to
# the south end, 240 um away, scan_out[0] and scan_out[2] missed their 400 ps
# output budget by 55 ps (top_signoff_1).
# The core and axis clocks enter at the channel mouths, which lie at the die's
# mid-height and so are the closest edge points to the die centre, where the
# slices' clock pins and the adder tree meet. Each clock pin is the middle pin
# of its mouth, with its reset beside it.
#
# The ingress and DAC port registers, found from their ports through logic,
# are placed in columns at their mouths, in the order of their ports, and held
# FIRM through global placement, which then places the rest around them. The
# placer's regions are not used, because it fails on a region whose members
# are all fixed (GPL-0304) and counts every fixed cell of the die against a
# small region (GPL-0302).

import os
import re

SIDES = {
    "west":  (r"^s_axis_", ["clk_axis", "rst_axis_n"]),
    "east":  (r"^dac_", ["clk_core", "rst_core_n"]),
    "north": (r"^(ring_|epoch_|scan_(in|out)\[[0-3]\]$)", ["clk_ring", "rst_ring_n"]),
    "south": (r"^scan_(?!(in|out)\[[0-3]\]$)", []),
}

LAYERS = {
    "west":  ["M4", "M6"],
    "east":  ["M4", "M6"],
    "north": ["M5", "M7"],
    "south": ["M5", "M7"],
}

PIN_LENGTH        = 0.2     # um, above every layer's minimum area
MOUTH_SETBACK     = 1.08    # um from the die edge to the first register
REGISTER_GAP      = 2       # sites between registers, for the pin wires
TRACK_STEP        = 2       # a pin on every second track
CORNER_KEEP       = 0.5     # um from a slice corner


def natural_key(name):
    return [int(part) if part.isdigit() else part for part in re.split(r"(\d+)", name)]


def ports_of_side(block, side):
    """Port names of one side: the clock and reset first, then the rest in bus order."""
    pattern, named = SIDES[side]
    others = sorted((b.getName() for b in block.getBTerms()
                     if re.match(pattern, b.getName())), key=natural_key)
    return [n for n in named if block.findBTerm(n) is not None] + others


def main():
    from openroad import Design, Tech

    tech = Tech()
    design = Design(tech)
    tcl = design.evalTclString
    design.readDb(os.environ["IN"])
    tcl("source flow/common/platform.tcl")
    tcl("read_libraries")

    block = design.getBlock()
    dbu = block.getDbUnitsPerMicron()
    technology = design.getDb().getTech()
    die = block.getDieArea()

    slices = sorted((i for i in block.getInsts() if i.getMaster().getName() == "flm_slice"),
                    key=lambda i: int(re.findall(r"\d+", i.getName())[-1]))
    boxes = [i.getBBox() for i in slices]

    # Edge intervals between the slices, in dbu along the edge
    spans = {
        "west":  (boxes[2].yMax(), boxes[0].yMin()),
        "east":  (boxes[3].yMax(), boxes[1].yMin()),
        "north": (boxes[0].xMax(), boxes[1].xMin()),
        "south": (boxes[2].xMax(), boxes[3].xMin()),
    }

    # -------------------------------------------------------------------------
    # Ports
    # -------------------------------------------------------------------------

    def supply_intervals(layer, side):
        """Spans of the supply wires that reach this edge on this layer."""
        intervals = []
        spacing = layer.getSpacing()
        for net in block.getNets():
            if not net.isSpecial():
                continue
            for swire in net.getSWires():
                for box in swire.getWires():
                    if box.getTechLayer() != layer:
                        continue
                    if side in ("west", "east"):
                        touches = box.xMin() <= die.xMin() if side == "west" else box.xMax() >= die.xMax()
                        low, high = box.yMin(), box.yMax()
                    else:
                        touches = box.yMax() >= die.yMax() if side == "north" else box.yMin() <= die.yMin()
                        low, high = box.xMin(), box.xMax()
                    if touches:
                        intervals.append((low - spacing, high + spacing))
        return intervals

    def slots(side):
        """Free track positions along the edge, every second track of each layer."""
        low, high = spans[side]
        low += int(CORNER_KEEP * dbu)
        high -= int(CORNER_KEEP * dbu)
        found = []
        for name in LAYERS[side]:
            layer = technology.findLayer(name)
            grid = block.findTrackGrid(layer)
            if side in ("west", "east"):
                origin, count, step = grid.getGridPatternY(0)
            else:
                origin, count, step = grid.getGridPatternX(0)
            blocked = supply_intervals(layer, side)
            half = layer.getWidth() // 2 + layer.getSpacing()
            index = 0
            for k in range(count):
                position = origin + k * step
                if position < low or position > high:
                    continue
                if any(a - half < position < b + half for a, b in blocked):
                    continue
                if index % TRACK_STEP == 0:
                    found.append((position, name))
                index += 1
        return sorted(found)

    placed = {}
    for side in SIDES:
        names = ports_of_side(block, side)
        free = slots(side)
        if len(free) < len(names):
            raise SystemExit(f"{side}: {len(names)} pins, {len(free)} slots")

        # Centre the group on the mouth, clock in the middle
        first = (len(free) - len(names)) // 2
        chosen = free[first:first + len(names)]
        named = len(SIDES[side][1])
        half = (len(names) - named) // 2
        ordered = names[named:named + half] + names[:named] + names[named + half:]
        for name, (position, layer_name) in zip(ordered, chosen):
            layer = technology.findLayer(layer_name)
            width = layer.getWidth() / dbu
            inset = PIN_LENGTH / 2
            if side in ("west", "east"):
                x = die.xMin() / dbu + inset if side == "west" else die.xMax() / dbu - inset
                location = f"{x:.3f} {position / dbu:.3f}"
                size = f"{PIN_LENGTH} {width}"
            else:
                y = die.yMax() / dbu - inset if side == "north" else die.yMin() / dbu + inset
                location = f"{position / dbu:.3f} {y:.3f}"
                size = f"{width} {PIN_LENGTH}"
            tcl(f"place_pin -pin_name {{{name}}} -layer {layer_name} "
                f"-location {{{location}}} -pin_size {{{size}}} -placed_status")
            placed[name] = side

    missing = [b.getName() for b in block.getBTerms()
               if b.getName() not in placed and b.getSigType() not in ("POWER", "GROUND")]
    if missing:
        raise SystemExit(f"ports with no side: {' '.join(missing)}")

    # -------------------------------------------------------------------------
    # Port registers
    # -------------------------------------------------------------------------

    def port_registers(prefix, direction):
        """Flip-flops reached from the ports with this prefix through logic only."""
        found = set()
        frontier = [b.getNet() for b in block.getBTerms()
                    if b.getName().startswith(prefix) and b.getIoType() == direction
                    and b.getNet() is not None]
        seen = set()
        while frontier:
            net = frontier.pop()
            if net.getId() in seen:
                continue
            seen.add(net.getId())
            for iterm in net.getITerms():
                instance = iterm.getInst()
                master = instance.getMaster()
                if not master.isCore():
                    continue
                towards = iterm.isInputSignal() if direction == "INPUT" else iterm.isOutputSignal()
                if not towards:
                    continue
                if design.isSequential(master):
                    found.add(instance)
                    continue
                for other in instance.getITerms():
                    onward = other.isOutputSignal() if direction == "INPUT" else other.isInputSignal()
                    if onward and other.getNet() is not None:
                        frontier.append(other.getNet())
        return found

    def port_position(register, prefix, side):
        """Height of the port with the prefix on the register's own net, else the mouth's middle."""
        for iterm in register.getITerms():
            net = iterm.getNet()
            if net is None:
                continue
            for bterm in net.getBTerms():
                if bterm.getName().startswith(prefix):
                    return bterm.getBBox().yCenter()
        return (spans[side][0] + spans[side][1]) // 2

    def pack(registers, prefix, side):
        """Place the registers in columns at the mouth, in the order of their ports."""
        low, high = spans[side]
        rows = sorted((row for row in block.getRows()
                       if low <= row.getBBox().yMin() and row.getBBox().yMax() <= high
                       and (row.getBBox().xMin() == die.xMin() if side == "west"
                            else row.getBBox().xMax() == die.xMax())),
                      key=lambda row: row.getBBox().yMin())
        taken = {row.getId(): [] for row in rows}
        for instance in block.getInsts():
            if instance.isFixed() and instance.getMaster().isCore():
                box = instance.getBBox()
                for row in rows:
                    if box.yMin() < row.getBBox().yMax() and row.getBBox().yMin() < box.yMax():
                        taken[row.getId()].append((box.xMin(), box.xMax()))
        setback = int(MOUTH_SETBACK * dbu)
        cursor = {row.getId(): row.getBBox().xMin() + setback if side == "west"
                  else row.getBBox().xMax() - setback for row in rows}
        ordered = sorted(registers, key=lambda r: (port_position(r, prefix, side), r.getName()))
        reach = 0
        for start in range(0, len(ordered), len(rows)):
            column = ordered[start:start + len(rows)]
            for row, register in zip(rows, column):
                width = register.getMaster().getWidth()
                x = cursor[row.getId()]
                while True:
                    left, right = (x, x + width) if side == "west" else (x - width, x)
                    blocked = [b for b in taken[row.getId()] if b[0] < right and left < b[1]]
                    if not blocked:
                        break
                    x = max(b[1] for b in blocked) if side == "west" else min(b[0] for b in blocked)
                register.setOrient(row.getOrient())
                register.setLocation(left, row.getBBox().yMin())
                register.setPlacementStatus("FIRM")
                taken[row.getId()].append((left, right))
                gap = REGISTER_GAP * row.getSite().getWidth()
                cursor[row.getId()] = right + gap if side == "west" else left - gap
                reach = max(reach, abs(cursor[row.getId()] - (die.xMin() if side == "west" else die.xMax())))
        return reach / dbu, len(rows)

    ingress = port_registers("s_axis_", "INPUT") | port_registers("s_axis_", "OUTPUT")
    dac = port_registers("dac_", "OUTPUT")
    ingress_reach = pack(ingress, "s_axis_", "west")
    dac_reach = pack(dac, "dac_", "east")

    # -------------------------------------------------------------------------
    # Report
    # -------------------------------------------------------------------------

    report = ["Ports by side", ""]
    report += [f"  {side:8s}{sum(1 for s in placed.values() if s == side):5d} pins" for side in SIDES]
    report += ["", "Port registers placed at the mouths", "",
               f"  ingress {len(ingress):5d} registers, west channel, "
               f"{ingress_reach[1]} rows, {ingress_reach[0]:.3f} um from the edge",
               f"  dac     {len(dac):5d} registers, east channel, "
               f"{dac_reach[1]} rows, {dac_reach[0]:.3f} um from the edge"]
    text = "\n".join(report) + "\n"
    print(text)
    with open(os.path.join(os.environ["REPORTS"], "pins.txt"), "w") as handle:
        handle.write(text)
    design.writeDb(os.environ["OUT"])


if __name__ == "__main__":
    main()
