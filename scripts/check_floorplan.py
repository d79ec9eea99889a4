# ----------------------------------------------------------------------------
# check_floorplan.py : placed design against the floorplan and scan targets
# ----------------------------------------------------------------------------

# Run under OpenROAD's Python:
#   openroad -no_splash -no_init -exit -python scripts/check_floorplan.py PLACED.odb flow/config.mk

import math
import re
import sys
import tomllib
from pathlib import Path

import odb

UTILIZATION_PCT = 53.0
UTILIZATION_TOLERANCE_PCT = 1.5
HALO_UM = 5.0
ECO_AREA_UM2 = (800.0, 1200.0)
SHADOW_EAST_GAP_UM = 15.0
SITE_UM = 0.054
ROW_UM = 0.27
CHAINS = {"clk": range(0, 14), "ring_clk": range(14, 16)}

# Each interface's pins and the edge they belong on.
PIN_SIDES = [
    (r"^(clk|rst_n|draw_.*|ring_.*|scan_.*|test_mode)$", "west"),
    (r"^(l2_.*|notify_.*)$", "south"),
    (r"^update_.*$", "east"),
]

failures = []


def check(condition, message):
    print(("ok    " if condition else "FAIL  ") + message)
    if not condition:
        failures.append(message)


def load(path):
    database = odb.dbDatabase.create()
    odb.read_db(database, str(path))
    return database.getChip().getBlock()


def settings(config):
    found = {}
    for line in Path(config).read_text().splitlines():
        match = re.match(r"^\s*export\s+(\w+)\s*\??=\s*(.*?)\s*$", line)
        if match:
            found[match.group(1)] = match.group(2)
    return found


def is_macro(inst):
    return inst.getMaster().isBlock()


def is_physical(inst):
    return re.match(r"^(TAPCELL|FILLER|DECAP)", inst.getMaster().getName()) is not None


def utilization(block):
    dbu = block.getDbUnitsPerMicron()
    core = block.getCoreArea()
    used = sum(inst.getMaster().getWidth() * inst.getMaster().getHeight()
               for inst in block.getInsts() if not is_physical(inst))
    return 100.0 * used / (core.dx() * core.dy()), dbu


# ----------------------------------------------------------------------------
# Clock domain and chain tracing
# ----------------------------------------------------------------------------

def driver(net):
    for term in net.getITerms():
        if term.isOutputSignal():
            return term
    return None


def clock_root(iterm):
    net = iterm.getNet()
    while net is not None:
        for bterm in net.getBTerms():
            if bterm.getIoType() == "INPUT":
                return bterm.getName()
        term = driver(net)
        if term is None:
            return None
        inst = term.getInst()
        name = inst.getMaster().getName()
        if name.startswith("ICG"):
            net = inst.findITerm("CLK").getNet()
        elif re.match(r"^(BUF|INV|HB)", name):
            net = inst.findITerm("A").getNet()
        else:
            return None
    return None


def loads(net):
    return [term for term in net.getITerms() if term.isInputSignal()]


def follow(net):
    """Scan flops and the output gate reached from a net through buffers."""
    reached = []
    for term in loads(net):
        inst = term.getInst()
        name = inst.getMaster().getName()
        if name.startswith("SDFH") and term.getMTerm().getName() == "SI":
            reached.append(("flop", inst))
        elif inst.getName().startswith("scan_out_gate_"):
            reached.append(("gate", inst))
        elif re.match(r"^(BUF|HB)", name):
            reached.extend(follow(inst.findITerm("Y").getNet()))
    return reached


def ports_through_buffers(net):
    """Ports reached from a net through any number of buffers. Hold repair
    may put buffers of its own ahead of the scan-output port buffer (run
    signoff-8: two buffers after the gate on four chains)."""
    names = [bterm.getName() for bterm in net.getBTerms()]
    for term in loads(net):
        if re.match(r"^(BUF|HB)", term.getInst().getMaster().getName()):
            names += ports_through_buffers(term.getInst().findITerm("Y").getNet())
    return names


def trace_chain(block, index):
    port = block.findBTerm(f"scan_in[{index}]")
    if port is None or port.getNet() is None:
        return None, "no scan_in net"
    flops = []
    net = port.getNet()
    while True:
        reached = follow(net)
        if len(reached) != 1:
            return flops, f"{len(reached)} scan loads after {len(flops)} flops"
        kind, inst = reached[0]
        if kind == "gate":
            names = ports_through_buffers(inst.findITerm("Y").getNet())
            enable = [t.getNet() for t in inst.getITerms() if t.isInputSignal() and t.getNet() != net]
            gated = any(n is not None and _reaches_port(n, "scan_en") for n in enable)
            if f"scan_out[{index}]" not in names:
                return flops, f"ends on {names}, not scan_out[{index}]"
            if not gated:
                return flops, "scan_out gate is not driven by scan_en"
            return flops, None
        flops.append(inst)
        net = inst.findITerm("QN").getNet()


def _reaches_port(net, port):
    while net is not None:
        if any(b.getName() == port for b in net.getBTerms()):
            return True
        term = driver(net)
        if term is None or not re.match(r"^(BUF|HB)", term.getInst().getMaster().getName()):
            return False
        net = term.getInst().findITerm("A").getNet()
    return False


# ----------------------------------------------------------------------------
# Checks
# ----------------------------------------------------------------------------

def main(placed, config):
    placed = Path(placed)
    block = load(placed)
    flow = settings(config)
    dbu = block.getDbUnitsPerMicron()
    die = block.getDieArea()
    core = block.getCoreArea()

    # outline and utilization
    check(die.dy() == 2 * die.dx(), f"die {die.dx() / dbu:.3f} x {die.dy() / dbu:.3f} um is 1:2")
    check(core.dy() == 2 * core.dx(), f"core {core.dx() / dbu:.3f} x {core.dy() / dbu:.3f} um is 1:2")
    floorplan = placed.with_name("2_1_floorplan.odb")
    if floorplan.exists():
        at_floorplan, _ = utilization(load(floorplan))
        check(abs(at_floorplan - UTILIZATION_PCT) <= UTILIZATION_TOLERANCE_PCT,
              f"utilization at the floorplan {at_floorplan:.1f}% is {UTILIZATION_PCT:.0f}% "
              f"within {UTILIZATION_TOLERANCE_PCT}")
    else:
        check(False, f"{floorplan} exists")
    at_placement, _ = utilization(block)
    print(f"info  utilization at placement {at_placement:.1f}%")

    # macros
    macros = [inst for inst in block.getInsts() if is_macro(inst)]
    check(len(macros) == 20, f"{len(macros)} macros, 20 expected")
    site = round(SITE_UM * dbu)
    row = round(ROW_UM * dbu)
    for inst in macros:
        box = inst.getBBox()
        name = inst.getName()
        check(inst.getOrient() in ("R0", "MY"), f"{name} orientation {inst.getOrient()} is R0 or MY")
        check((box.xMin() - core.xMin()) % site == 0 and (box.yMin() - core.yMin()) % row == 0,
              f"{name} at ({box.xMin() / dbu:.3f}, {box.yMin() / dbu:.3f}) is on the placement grid")
        check(inst.getPlacementStatus() in ("FIRM", "LOCKED", "COVER"), f"{name} is fixed")
        check(core.xMin() <= box.xMin() and box.xMax() <= core.xMax()
              and core.yMin() <= box.yMin() and box.yMax() <= core.yMax(), f"{name} lies in the core")

    shadow = [m for m in macros if re.search(r"dedupe|shadow", m.getName(), re.I)
              and m.getMaster().getName() == "fakeram7_64x256"]
    data = [m for m in macros if m.getMaster().getName() == "fakeram7_64x256" and m not in shadow]
    check(len(shadow) == 4 and len(data) == 4, "four cache data and four shadow macros")
    if shadow:
        gap = (core.xMax() - max(m.getBBox().xMax() for m in shadow)) / dbu
        check(abs(gap - SHADOW_EAST_GAP_UM) < 0.1, f"shadow sets {gap:.2f} um off the east edge")
        check(all(m.getBBox().yMin() > core.yMin() + core.dy() / 2 for m in shadow), "shadow sets in the north half")
    if data:
        check(all(m.getBBox().xMax() < core.xMin() + core.dx() * 0.75 and m.getBBox().yMax() < core.yMin() + core.dy() / 2
                  for m in data), "cache data in the south-west")

    # halos: no cell within the halo of a macro
    halo = round(HALO_UM * dbu) - row // 10
    boxes = [inst.getBBox() for inst in macros]
    intruders = []
    for inst in block.getInsts():
        if is_macro(inst) or not inst.getPlacementStatus() in ("PLACED", "FIRM", "LOCKED"):
            continue
        cell = inst.getBBox()
        for box in boxes:
            if (cell.xMax() > box.xMin() - halo and cell.xMin() < box.xMax() + halo
                    and cell.yMax() > box.yMin() - halo and cell.yMin() < box.yMax() + halo):
                intruders.append(inst.getName())
                break
    check(not intruders, f"no cell inside a {HALO_UM} um macro halo ({len(intruders)} found"
          + (f", e.g. {intruders[0]})" if intruders else ")"))

    # late-change blockage beside the shadow channel
    partial = [b for b in block.getBlockages() if 0 < b.getMaxDensity() < 100]
    found = False
    for blockage in partial:
        box = blockage.getBBox()
        area = box.getDX() * box.getDY() / dbu / dbu
        near = any(abs(box.yMax() - m.getBBox().yMin()) <= round(2 * HALO_UM * dbu) for m in shadow)
        if ECO_AREA_UM2[0] <= area <= ECO_AREA_UM2[1] and near:
            found = True
            print(f"info  late-change blockage {area:.0f} um2 at {blockage.getMaxDensity():.0f}% density")
    check(found, "a partial blockage of about 1,000 um2 beside the shadow channel")

    # pins by interface
    middle = core.yMin() + core.dy() // 2
    for bterm in block.getBTerms():
        name = bterm.getName()
        if bterm.getSigType() in ("POWER", "GROUND"):
            continue
        pins = bterm.getBPins()
        if not pins:
            check(False, f"pin {name} is placed")
            continue
        box = pins[0].getBBox()
        x, y = box.xCenter(), box.yCenter()
        if box.xMin() <= die.xMin():
            side = "west"
        elif box.xMax() >= die.xMax():
            side = "east"
        elif box.yMin() <= die.yMin():
            side = "south"
        elif box.yMax() >= die.yMax():
            side = "north"
        else:
            side = "inside"
        wanted = next((edge for pattern, edge in PIN_SIDES if re.match(pattern, name)), None)
        good = side == wanted
        if good and re.match(r"^ring_", name):
            good = y > middle
        if good and re.match(r"^(scan_|test_mode)", name):
            good = y < middle
        if not good:
            check(False, f"pin {name} on the {side} edge at ({x / dbu:.2f}, {y / dbu:.2f})")
    check(not [f for f in failures if f.startswith("pin ")], "every pin on its interface's edge")

    # routing layers
    top = flow.get("MAX_ROUTING_LAYER")
    check(top == "M7", f"MAX_ROUTING_LAYER is {top}, M7 expected")
    limits = Path(config).resolve().parent.parent / "signoff" / "thames_dhr.limits.toml"
    if limits.exists():
        wanted = tomllib.loads(limits.read_text()).get("routing", {}).get("top_layer")
        check(top == wanted, f"MAX_ROUTING_LAYER matches the limits' top layer {wanted}")
    tech = block.getDataBase().getTech()
    ceiling = tech.findLayer("M7").getRoutingLevel()
    high = []
    for bterm in block.getBTerms():
        for pin in bterm.getBPins():
            for box in pin.getBoxes():
                if box.getTechLayer().getRoutingLevel() > ceiling and bterm.getSigType() not in ("POWER", "GROUND"):
                    high.append(bterm.getName())
    check(not high, "no signal pin above M7")

    # scan chains
    scan = [inst for inst in block.getInsts() if inst.getMaster().getName().startswith("SDFH")]
    plain = [inst.getName() for inst in block.getInsts()
             if re.match(r"^DFF(HQ|LQ)", inst.getMaster().getName())]
    check(not plain, f"no flop outside the scan chains but the reset synchronizers ({len(plain)} found)")
    chained = set()
    for clock, indices in CHAINS.items():
        for index in indices:
            flops, problem = trace_chain(block, index)
            if problem is None and flops:
                domains = {clock_root(flop.findITerm("CLK")) for flop in flops}
                last = flops[-1].getName()
                check(domains == {clock}, f"chain {index}: {len(flops)} flops on {sorted(map(str, domains))}")
                check("first_stage" not in last, f"chain {index} ends on {last}, no synchronizer first stage")
                chained.update(flop.getName() for flop in flops)
            else:
                check(False, f"chain {index}: {problem or 'empty'}")
    check(len(chained) == len(scan), f"{len(chained)} of {len(scan)} scan flops are in a chain")

    print(f"{'FAIL' if failures else 'PASS'} check_floorplan: {len(failures)} failures")
    return 1 if failures else 0


if __name__ == "__main__":
    if len(sys.argv) != 3:
        print("usage: check_floorplan.py PLACED.odb CONFIG.mk")
        sys.exit(2)
    sys.exit(main(sys.argv[1], sys.argv[2]))
