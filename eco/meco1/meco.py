# -----------------------------------------------------------------------------
# meco.py
# CAPABILITY register and ID revision 2 in spare gates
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
tcl("source eco/round.tcl")
tcl(f"read_db {os.environ['IN']}")
tcl("set_top_layers")

block = design.getBlock()
dbu = block.getDbUnitsPerMicron()
reports = os.environ["REPORTS"]
os.makedirs(reports, exist_ok=True)

users_per_slice = int(os.environ["USERS_PER_SLICE"])
users = 4 * users_per_slice
capability = (4 << 12) | (users_per_slice << 8) | users
id_change = 0x464C4D01 ^ 0x464C4D02


def escaped(name):
    return name.replace("[", "\\[").replace("]", "\\]")


def instance(name):
    inst = block.findInst(escaped(name))
    if inst is None:
        raise SystemExit(f"instance {name} not found")
    return inst


def output_net(name):
    """Net on the QN pin of a register, which holds the complement of its state."""
    net = instance(name).findITerm("QN").getNet()
    if net is None:
        raise SystemExit(f"{name}/QN drives no net")
    return net


def centre(inst):
    box = inst.getBBox()
    return ((box.xMin() + box.xMax()) / 2, (box.yMin() + box.yMax()) / 2)


# -----------------------------------------------------------------------------
# Registers of the ring node
# -----------------------------------------------------------------------------

# The request's fields and the ring reset, each as the complement that the
# scan flip-flop's QN gives: address a[7:0], node n[5:0], command bit 1,
# valid, and ring_reset itself from the synchronizer's last stage
# (rst_ring_n_ring).
address_n = [output_net(f"u_ring_node.in_address[{bit}]$_DFF_P_") for bit in range(8)]
node_n = [output_net(f"u_ring_node.in_data[{40 + bit}]$_DFF_P_") for bit in range(6)]
command_1_n = output_net("u_ring_node.in_command[1]$_DFF_P_")
valid_n = output_net("u_ring_node.in_valid$_SDFF_PN0_")
ring_reset = output_net("rst_ring_n_ring$_DFF_P_")

response = {}
for inst in block.getInsts():
    match = re.match(r"^u_ring_node\.ring_out_data\\\[(\d+)\\\]", inst.getName())
    if match and int(match.group(1)) < 32:
        response[int(match.group(1))] = inst
if len(response) != 32:
    raise SystemExit(f"response register: found {len(response)} of 32 bits")
register_x = sum(centre(inst)[0] for inst in response.values()) / 32
register_y = sum(centre(inst)[1] for inst in response.values()) / 32

# -----------------------------------------------------------------------------
# Logic
# -----------------------------------------------------------------------------

# The response register loads {..., response} when a request to this node
# executes, and 0 in reset. The new values differ from the base only at
# address 0x03 (every CAPABILITY bit that is set) and at 0x00 (ID bits 0 and
# 1). The base loads 0 into each of those bits at 0x03, and the base ID bit
# at 0x00, so each new D input is the old one XOR the address term.
#
#   execute_ok = valid & ~command[1] & node == 1 & ~ring_reset & a[7:2] == 0
#   term_3     = execute_ok & a[1] & a[0]
#   term_0     = execute_ok & ~a[1] & ~a[0]
#
# Gates are (name, kind, inputs); an input is a net or an earlier gate.
gates = [
    ("upper_23",   "nand", [address_n[2], address_n[3]]),
    ("upper_45",   "nand", [address_n[4], address_n[5]]),
    ("upper_67",   "nand", [address_n[6], address_n[7]]),
    ("node_12",    "nand", [node_n[1], node_n[2]]),
    ("node_34",    "nand", [node_n[3], node_n[4]]),
    ("node_5_cmd", "nand", [node_n[5], command_1_n]),
    ("upper_low",  "nor",  ["upper_23", "upper_45"]),
    ("upper_node", "nor",  ["upper_67", "node_12"]),
    ("node_cmd",   "nor",  ["node_34", "node_5_cmd"]),
    ("node_valid", "nor",  [node_n[0], valid_n]),
    ("match_a",    "nand", ["upper_low", "upper_node"]),
    ("match_b",    "nand", ["node_cmd", "node_valid"]),
    ("match",      "nor",  ["match_a", "match_b"]),
    ("match_n",    "inv",  ["match"]),
    ("execute_ok", "nor",  ["match_n", ring_reset]),
    ("execute_n",  "inv",  ["execute_ok"]),
    ("low_11",     "nor",  [address_n[0], address_n[1]]),
    ("term_3_n",   "nand", ["execute_ok", "low_11"]),
    ("term_3",     "inv",  ["term_3_n"]),
    ("low_00_n",   "nand", [address_n[0], address_n[1]]),
    ("term_0",     "nor",  ["execute_n", "low_00_n"]),
]
changed_bits = {bit: "term_3" for bit in range(16) if capability >> bit & 1}
changed_bits.update({bit: "term_0" for bit in range(32) if id_change >> bit & 1})
for bit in sorted(changed_bits):
    gates.append((f"data_{bit}", "xor", [response[bit].findITerm("D").getNet(), changed_bits[bit]]))

# -----------------------------------------------------------------------------
# Spares
# -----------------------------------------------------------------------------

KINDS = {"nand": "NAND2x1", "nor": "NOR2x1", "inv": "INVx2", "xor": "XOR2x1"}

spares = {}
for inst in block.getInsts():
    match = re.match(r"^spare_(\d+)_([a-z]+)\d$", inst.getName())
    if match is None:
        continue
    inputs = [iterm for iterm in inst.getITerms() if iterm.isInputSignal()]
    unused = all(iterm.getNet() is not None and iterm.getNet().getName() == f"spare_{match.group(1)}_low"
                 for iterm in inputs)
    unused = unused and not any(iterm.getNet() is not None for iterm in inst.getITerms() if iterm.isOutputSignal())
    if unused:
        spares.setdefault(inst.getMaster().getName().split("_")[0], []).append(inst)


def distance_um(inst):
    x, y = centre(inst)
    return math.hypot(x - register_x, y - register_y) / dbu


for candidates in spares.values():
    candidates.sort(key=lambda inst: (distance_um(inst), inst.getName()))

used = {}
for name, kind, _ in gates:
    candidates = spares.get(KINDS[kind], [])
    if not candidates:
        raise SystemExit(f"no unused {KINDS[kind]} spare left for {name}")
    used[name] = candidates.pop(0)

# -----------------------------------------------------------------------------
# Edits
# -----------------------------------------------------------------------------

# The clock nets' non-default rule comes off before pin access: read afresh,
# a routed top holds its double spacing at places that the router cannot
# clear, while the same wires pass the default rules.
cleared = 0
for net in block.getNets():
    if net.getNonDefaultRule() is not None:
        net.setNonDefaultRule(None)
        cleared += 1
print(f"Non-default rule taken off {cleared} nets")

tcl(f"set_global_routing_layer_adjustment M2-M7 {os.environ['TOP_LAYER_ADJUSTMENT']}")
tcl("pin_access")
tcl("global_route -start_incremental")

touched = {}
tie_nets = set()
for name, inst in used.items():
    inst.setDoNotTouch(False)
    for iterm in inst.getITerms():
        if iterm.isInputSignal() and iterm.getNet() is not None:
            tie_nets.add(iterm.getNet())
for net in tie_nets:
    net.setDoNotTouch(False)
    touched[net.getName()] = net

outputs = {}
for name, kind, _ in gates:
    net = odb.dbNet_create(block, f"meco1_{name}")
    if net is None:
        raise SystemExit(f"net meco1_{name} exists already")
    outputs[name] = net
    touched[net.getName()] = net

for name, kind, inputs in gates:
    inst = used[name]
    pins = [iterm for iterm in inst.getITerms() if iterm.isInputSignal()]
    pins.sort(key=lambda iterm: iterm.getMTerm().getName())
    if len(pins) != len(inputs):
        raise SystemExit(f"{inst.getName()} has {len(pins)} inputs, {name} needs {len(inputs)}")
    for iterm, source in zip(pins, inputs):
        net = outputs[source] if isinstance(source, str) else source
        iterm.disconnect()
        iterm.connect(net)
        touched[net.getName()] = net
    output = next(iterm for iterm in inst.getITerms() if iterm.isOutputSignal())
    output.connect(outputs[name])

# Each changed bit's register now takes its D input from its XOR
for bit in changed_bits:
    iterm = response[bit].findITerm("D")
    iterm.disconnect()
    iterm.connect(outputs[f"data_{bit}"])

for net in tie_nets:
    net.setDoNotTouch(True)

for net in touched.values():
    if net.getWire() is not None:
        odb.dbWire_destroy(net.getWire())
tcl(f"global_route -end_incremental -congestion_report_file {reports}/meco1_congestion.rpt")

# -----------------------------------------------------------------------------
# Detailed route
# -----------------------------------------------------------------------------

drc_report = f"{reports}/meco1_drc.rpt"
if os.path.exists(drc_report):
    os.remove(drc_report)
tcl(f"detailed_route_with_retry 3 -output_drc {drc_report} -drc_report_iter_step 10 -verbose 1")
tcl(f"require_clean_route {drc_report}")
if tcl(f"check_antennas -report_file {reports}/meco1_antenna.rpt") != "0":
    raise SystemExit("antenna violations after detailed route")
tcl("global_connect")

# -----------------------------------------------------------------------------
# Record
# -----------------------------------------------------------------------------

lines = [
    f"Metal ECO 1 on {os.environ['IN']}",
    f"  users {users}, CAPABILITY 32'h{capability:08X}, ID 32'h464C_4D02",
    f"  response register centre ({register_x / dbu:.3f}, {register_y / dbu:.3f}) um",
    f"  bits changed: {', '.join(f'{bit} ({term})' for bit, term in sorted(changed_bits.items()))}",
    f"  spare gates used {len(used)}, nets touched {len(touched)}, "
    f"clusters {len({inst.getName()[:8] for inst in used.values()})}",
    "",
    f"  {'gate':12s} {'spare':18s} {'master':22s} distance",
]
for name, kind, _ in gates:
    inst = used[name]
    lines.append(f"  {name:12s} {inst.getName():18s} {inst.getMaster().getName():22s} {distance_um(inst):6.2f} um")
lines += ["", "  nets touched"] + [f"    {name}" for name in sorted(touched)]
with open(f"{reports}/meco1_changes.rpt", "w") as handle:
    handle.write("\n".join(lines) + "\n")
print("\n".join(lines))

tcl(f"write_db {os.environ['OUT']}")
