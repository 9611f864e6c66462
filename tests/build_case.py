# -----------------------------------------------------------------------------
# build_case.py
# Small placed database from a case description
# -----------------------------------------------------------------------------

# Run as: openroad -python -exit tests/build_case.py CASE.json OUT.odb

import json
import os
import sys

import odb

LEFS = ["asap7_tech_1x_201209.lef", "asap7sc7p5t_28_R_1x_220121a.lef", "asap7sc7p5t_28_L_1x_220121a.lef",
        "fakeregfile_128x64.lef"]

# Spare cluster, west to east
SPARE_CELLS = [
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


def main():
    case = json.loads(open(sys.argv[1]).read())
    platform = os.path.join(os.environ.get("FLOW_HOME", "/opt/orfs/flow"), "platforms", "asap7", "lef")

    db = odb.dbDatabase.create()
    for name in LEFS:
        odb.read_lef(db, os.path.join(platform, name))
    for path in case.get("lefs", []):
        odb.read_lef(db, path)
    tech = db.getTech()
    chip = odb.dbChip.create(db, tech)
    block = odb.dbBlock.create(chip, case["name"])
    unit = block.getDbUnitsPerMicron()

    def dbu(value):
        return int(round(value * unit))

    block.setDieArea(odb.Rect(*(dbu(value) for value in case["die"])))
    block.setCoreArea(odb.Rect(*(dbu(value) for value in case["core"])))

    # Cells
    for inst in case["insts"]:
        master = db.findMaster(inst["master"])
        if master is None:
            raise SystemExit(f"no master {inst['master']}")
        placed = odb.dbInst.create(block, master, inst["name"])
        placed.setOrient(inst.get("orient", "R0"))
        placed.setLocation(dbu(inst["at"][0]), dbu(inst["at"][1]))
        placed.setPlacementStatus("PLACED")

    # Ports, each a small square on its die edge
    die = case["die"]
    size = 0.072
    for port in case["ports"]:
        net = odb.dbNet.create(block, port.get("net", port["name"]))
        term = odb.dbBTerm.create(net, port["name"])
        term.setIoType(port["dir"])
        pin = odb.dbBPin.create(term)
        side, offset = port["side"], port["offset"]
        x, y = {"west": (die[0], offset), "east": (die[2] - size, offset),
                "south": (offset, die[1]), "north": (offset, die[3] - size)}[side]
        odb.dbBox.create(pin, tech.findLayer(port.get("layer", "M4")), dbu(x), dbu(y), dbu(x + size), dbu(y + size))
        pin.setPlacementStatus("PLACED")

    # Spare clusters, numbered in order. A cluster can leave out cells ("omit"),
    # swap masters ("masters"), leave gates without dont_touch ("touchable"),
    # leave input pins open ("open", as role/pin) or stay unplaced ("unplaced").
    # A port may take a tie net's name ("net") to share it.
    untouchable = []
    for number, cluster in enumerate(case.get("spares", [])):
        prefix = f"spare_{number:02d}"
        low = block.findNet(f"{prefix}_low") or odb.dbNet.create(block, f"{prefix}_low")
        x, y = (dbu(value) for value in cluster["at"])
        for role, master_name in SPARE_CELLS:
            if role in cluster.get("omit", []):
                continue
            master_name = cluster.get("masters", {}).get(role, master_name)
            master = db.findMaster(master_name)
            if master is None:
                raise SystemExit(f"no master {master_name}")
            placed = odb.dbInst.create(block, master, f"{prefix}_{role}")
            placed.setLocation(x, y)
            placed.setPlacementStatus("UNPLACED" if cluster.get("unplaced") else "PLACED")
            x += master.getWidth()
            for term in placed.getITerms():
                tied = term.isOutputSignal() if role == "tie" else term.isInputSignal()
                if tied and f"{role}/{term.getMTerm().getName()}" not in cluster.get("open", []):
                    term.connect(low)
            if role != "tie" and role not in cluster.get("touchable", []):
                untouchable.append(placed)

    # Nets, by instance/pin or a port's own net. A spare pin named here leaves its tie net.
    for name, pins in case["nets"].items():
        net = block.findNet(name) or odb.dbNet.create(block, name)
        for pin in pins:
            inst_name, term_name = pin.rsplit("/", 1)
            term = block.findInst(inst_name).findITerm(term_name)
            if term is None:
                raise SystemExit(f"no pin {pin}")
            term.connect(net)

    # Only after the nets, because odb refuses to connect a dont_touch cell
    for inst in untouchable:
        inst.setDoNotTouch(True)

    odb.write_db(db, sys.argv[2])


if __name__ == "__main__":
    main()
