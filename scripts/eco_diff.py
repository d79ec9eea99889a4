# ----------------------------------------------------------------------------
# eco_diff.py : logic that the late change adds, by register
# ----------------------------------------------------------------------------

import re
import sys
from collections import Counter

import odb

from net_signatures import MASK, WIDTH, Signatures, kit_libraries, read_functions

REGISTER = re.compile(r"^(SDF|DFF|DHL|DLL)")
CLOCK_GATE = re.compile(r"^ICG")
GENERATED_NET = re.compile(r"^_\d+_$")


def load(path):
    db = odb.dbDatabase.create()
    odb.read_db(db, path)
    return db.getChip().getBlock()


def kind(inst):
    master = inst.getMaster()
    if master.isBlock():
        return "macro"
    name = master.getName()
    if REGISTER.match(name):
        return "register"
    if CLOCK_GATE.match(name):
        return "gate"
    return "logic"


def signal_terms(inst):
    return [term for term in inst.getITerms() if term.getSigType() not in ("POWER", "GROUND")]


def driver(net):
    for term in net.getITerms():
        if term.isOutputSignal():
            return term
    for term in net.getBTerms():
        if term.getIoType() == "INPUT":
            return term
    return None


def fail(message):
    print(f"eco_diff: {message}")
    sys.exit(1)


frozen_path, patched_path, out_path = sys.argv[1:4]
frozen = load(frozen_path)
patched = load(patched_path)

# ----------------------------------------------------------------------------
# Splices
# ----------------------------------------------------------------------------

# A splice NEW=REGISTER puts the added logic between a frozen register and
# its readers: each bit of the patched bus NEW takes over the functional
# loads of the register's output net in the frozen database. For the
# comparison of the two databases, NEW reads as the register itself, so
# the logic behind it stays frozen. A splice NEW=SIGNAL, where SIGNAL is a
# patched net that no register drives, does the same for the frozen nets
# that carry SIGNAL's value, found by their signatures below.
splices = {}
net_splices = {}
for pair in sys.argv[4].split() if len(sys.argv) > 4 else []:
    new_bus, register_bus = pair.split("=")
    bits = {}
    for net in patched.getNets():
        match = re.fullmatch(re.escape(new_bus) + r"\\\[(\d+)\\\]", net.getName())
        if match:
            bits[match.group(1)] = net.getName()
    if not bits:
        fail(f"splice {pair}: no net {new_bus} in the patched netlist")
    for bit, name in sorted(bits.items()):
        prefix = f"{register_bus}\\[{bit}\\]"
        signal = patched.findNet(prefix)
        if signal is not None and not any(inst.getName().startswith(prefix) and kind(inst) == "register"
                                          for inst in patched.getInsts()):
            net_splices[name] = prefix
            continue
        ends = []
        for block, label in ((frozen, "frozen"), (patched, "patched")):
            registers = [inst for inst in block.getInsts()
                         if inst.getName().startswith(prefix) and kind(inst) == "register"]
            if len(registers) != 1:
                fail(f"splice {pair}: {len(registers)} registers {prefix}* in the {label} database")
            outputs = [term for term in signal_terms(registers[0])
                       if term.isOutputSignal() and term.getNet() is not None]
            if len(outputs) != 1:
                fail(f"splice {pair}: {registers[0].getName()} has {len(outputs)} connected outputs")
            ends.append((outputs[0].getNet().getName(), outputs[0].getMTerm().getName().startswith("QN")))
        splices[name] = {"frozen": ends[0], "patched": ends[1]}

# ----------------------------------------------------------------------------
# Net signatures
# ----------------------------------------------------------------------------

# Both databases are simulated from one random assignment of the registers,
# ports and macro outputs, which keep their names. A patched net with the
# value of a frozen net is taken to be that net, and the equivalence check
# of the final netlist proves the match. The patched netlist runs with its
# added state acting, and the frozen one with every spliced net carrying
# the value of the patched net that takes over its readers. A frozen net
# that reaches a spliced signal's function by another way, as a gate that
# ANDs lane_open's two terms with a third does, then keeps the old value,
# so the registers behind it compare as changed and get cones of their own.
# With the splices taken as the old signals instead, such a gate had kept
# the lane hold from 18 registers of expand.
functions, stateful = read_functions(kit_libraries())
plain_frozen = Signatures(frozen, functions, stateful)
patched_values = Signatures(patched, functions, stateful)
for label, values in (("frozen", plain_frozen), ("patched", patched_values)):
    if values.unknown:
        fail(f"the {label} database has cells without a Liberty function: {' '.join(values.unknown[:5])}")
    if values.unsettled:
        fail(f"the {label} database has {len(values.unsettled)} cells on a combinational loop")
plain_index = plain_frozen.index()

# Every frozen net with the signal's value, or its inverse, is spliced
# unless its driver reads another such net, whose splice carries it along.
for name, signal in sorted(net_splices.items()):
    value = patched_values.values.get(signal)
    carriers = {net: False for net in plain_index.get(value, [])}
    carriers.update({net: True for net in plain_index.get(value ^ MASK, []) if value is not None})
    if not any(not inverted for inverted in carriers.values()):
        fail(f"splice {name}: no frozen net carries the value of {signal}")
    for net, inverted in sorted(carriers.items()):
        source = driver(frozen.findNet(net))
        if isinstance(source, odb.dbITerm) and any(
                term.getNet() is not None and term.getNet().getName() in carriers
                for term in signal_terms(source.getInst()) if term.isInputSignal()):
            continue
        splices[f"{name}#{net}"] = {"frozen": (net, inverted), "patched": None, "new": name}


def spliced_values(patched_run):
    def carry(new, inverted):
        return lambda values: patched_run.values[new] ^ MASK if inverted else patched_run.values[new]
    return {ends["frozen"][0]: carry(ends.get("new", name), ends["frozen"][1]) for name, ends in splices.items()}


frozen_values = Signatures(frozen, functions, stateful, overrides=spliced_values(patched_values))

# ----------------------------------------------------------------------------
# Logic that the change reaches
# ----------------------------------------------------------------------------

# Equal signatures do not make equal functions. A net that reads the change
# can differ from a frozen net in states that random vectors seldom reach:
# the intake's skid and header enables differed in 3 and 4 of 4,608
# vectors, and the frozen lane_register[0].load, which reads lane_open's
# terms in a gate of its own, kept its name. So a patched net whose cone
# reaches added state or a kept module is always built, and a frozen net
# after a moved reader of a signal splice is never a match. A register
# splice is exact, since a register's value leaves it only on its outputs,
# whose readers all move, so its new net counts as the register here.
def combinational_reach(block, starts, is_cut, stops=()):
    """Nets driven by logic in the fanout of starts, stopping at state"""
    reached = set()
    stack = list(starts)
    while stack:
        inst = stack.pop()
        for term in signal_terms(inst):
            net = term.getNet()
            if not term.isOutputSignal() or net is None or net.getName() in reached or net.getName() in stops:
                continue
            reached.add(net.getName())
            for load in net.getITerms():
                if load.isInputSignal() and not is_cut(load.getInst()):
                    stack.append(load.getInst())
    return reached


def is_state(inst):
    return kind(inst) != "logic"


def new_source(inst):
    return "/" in inst.getName() or (is_state(inst) and inst.getName() not in frozen_state_names)


frozen_state_names = {inst.getName() for inst in frozen.getInsts() if is_state(inst)}
register_splices = {name for name, ends in splices.items() if ends["patched"] is not None}
patched_reach = combinational_reach(
    patched, [inst for inst in patched.getInsts() if new_source(inst)],
    lambda inst: is_state(inst) and not new_source(inst), register_splices)

# A spliced net keeps its old value in the database, where only its readers
# moved, so it is no match for a patched net: bind_valid[0] of expand had
# taken the lane_open net for the held lane_open this way.
spliced_nets = {ends["frozen"][0] for ends in splices.values()}
spliced_readers = {load.getInst() for ends in splices.values() if ends["patched"] is None
                   for load in frozen.findNet(ends["frozen"][0]).getITerms()
                   if load.isInputSignal() and load.getMTerm().getName() != "SI" and not is_state(load.getInst())}
frozen_reach = combinational_reach(frozen, spliced_readers, is_state)
frozen_by_value = {value: kept for value, nets in frozen_values.index().items()
                   if (kept := [net for net in nets if net not in spliced_nets and net not in frozen_reach])}

# A nearly constant match must also hold in further passes from other
# random assignments, which are simulated when first needed.
EXTRA_PASSES = 8
extra = []


def extra_passes():
    if not extra:
        for number in range(1, EXTRA_PASSES + 1):
            salt = f"#{number}"
            patched_run = Signatures(patched, functions, stateful, salt=salt)
            extra.append((patched_run, Signatures(frozen, functions, stateful,
                                                  overrides=spliced_values(patched_run), salt=salt)))
    return extra


matched_by_value = []
weak_matches = []

splice_sources = {ends.get("new", name) for name, ends in splices.items()}


def buffered(net):
    source = driver(net)
    return isinstance(source, odb.dbITerm) and bool(re.match(r"^(BUF|HB)", source.getInst().getMaster().getName()))


# Every net driven inside a kept module is new logic and is never matched:
# an internal net of dhr_rebind (go_younger ANDed with two queue terms) was
# taken for a shadow data net with the same nearly constant signature. A
# nearly constant net outside them may still match a wrong frozen net, so
# each such match is listed, and the equivalence check of the database
# settles it.
def signature_match(net):
    source = driver(net)
    if isinstance(source, odb.dbITerm) and "/" in source.getInst().getName():
        return None
    value = patched_values.values.get(net.getName())
    if value is None:
        return None
    candidates = frozen_by_value.get(value)
    if not candidates:
        return None
    ones = bin(value).count("1")
    if min(ones, WIDTH - ones) < 32:
        weak_matches.append(net.getName())
        candidates = [name for name in candidates
                      if all(patched_pass.values.get(net.getName()) == frozen_pass.values.get(name)
                             for patched_pass, frozen_pass in extra_passes())]
        if not candidates:
            print(f"rebuild: {net.getName()} ({ones} of {WIDTH} ones), no frozen net equal in every pass")
            return None
    # Of several frozen nets with the value, the one with the fewest cells
    # behind it, which is most often the earliest
    nets = sorted((frozen.findNet(name) for name in candidates),
                  key=lambda item: (frozen_values.depth.get(item.getName(), 0), buffered(item), item.getName()))
    matched_by_value.append(net.getName())
    print(f"match: {net.getName()} as {nets[0].getName()} ({ones} of {WIDTH} ones, {len(nets)} candidates)")
    return nets[0].getName()

# ----------------------------------------------------------------------------
# Registers by name
# ----------------------------------------------------------------------------

patched_state = [inst for inst in patched.getInsts() if kind(inst) in ("register", "gate")]
frozen_state = {inst.getName() for inst in frozen.getInsts() if kind(inst) in ("register", "gate")}

added = [inst for inst in patched_state if inst.getName() not in frozen_state]
added_names = {inst.getName() for inst in added}
# The clock tree stage splits clock gates, so only a missing flop fails.
dropped = sorted(name for name in frozen_state - {inst.getName() for inst in patched_state}
                 if kind(frozen.findInst(name)) == "register")
if dropped:
    fail(f"{len(dropped)} frozen registers are gone from the patched netlist, first {dropped[0]}")

# ----------------------------------------------------------------------------
# Nets of the frozen database
# ----------------------------------------------------------------------------

# A patched net stands for a frozen one when it leaves a frozen register,
# gate or macro pin of the same name, enters at a port, or carries an RTL
# signal name that the frozen database still drives. Synthesis and repair
# keep a named signal's value on its net, so the cone stops there rather
# than rebuild logic that the block already has. Neither holds for a net
# that reads the change, whose name may stay while its function moves.
new_net_names = {}


def new_net(net):
    name = net.getName()
    if name not in new_net_names:
        new_net_names[name] = name if frozen.findNet(name) is None else f"eco_{name}"
    return new_net_names[name]


def frozen_net(net):
    if net.getName() in splice_sources:
        return None
    source = driver(net)
    if source is None:
        fail(f"net {net.getName()} has no driver in the patched netlist")
    if isinstance(source, odb.dbBTerm):
        port = frozen.findBTerm(source.getName())
        return ("frozen", port.getNet().getName())

    inst = source.getInst()
    if kind(inst) == "logic":
        name = net.getName()
        if name in patched_reach:
            return None
        match = None if GENERATED_NET.match(name) else frozen.findNet(name)
        if match is not None and driver(match) is not None and name not in frozen_reach:
            return ("frozen", name)
        twin = signature_match(net)
        if twin is not None:
            return ("frozen", twin)
        return None

    if inst.getName() in added_names:
        return ("new", new_net(net))
    twin = frozen.findInst(inst.getName())
    if twin is None:
        fail(f"{inst.getName()} is neither frozen nor added")
    pin = twin.findITerm(source.getMTerm().getName())
    if pin.getNet() is None:
        fail(f"{inst.getName()}/{source.getMTerm().getName()} has no net in the frozen database")
    return ("frozen", pin.getNet().getName())


# ----------------------------------------------------------------------------
# Cones
# ----------------------------------------------------------------------------

# A patched cell whose inputs are all frozen nets is looked up among the
# frozen cells of the same function by its input nets, each traced back
# through buffers, and its output net is reused when one matches. Buffers
# are never built, since repair sizes the new nets.
SIZE = re.compile(r"x\d+(p\d+)?f?_ASAP7_75t_[A-Z]+$")
SYMMETRIC = re.compile(r"^(AND|OR|NAND|NOR|XOR|XNOR)\d$")


def family(inst):
    return SIZE.sub("", inst.getMaster().getName())


roots = {}


def root(name):
    if name not in roots:
        net = frozen.findNet(name)
        source = driver(net)
        roots[name] = name
        if isinstance(source, odb.dbITerm) and family(source.getInst()) == "BUF":
            upstream = source.getInst().findITerm("A").getNet()
            if upstream is not None:
                roots[name] = root(upstream.getName())
    return roots[name]


def match_key(name, pins):
    if SYMMETRIC.match(name):
        return (name, tuple(sorted(net for _, net in pins)))
    return (name, tuple(sorted(pins)))


frozen_cells = {}
for inst in frozen.getInsts():
    if kind(inst) != "logic" or family(inst).startswith("TIE"):
        continue
    outputs = [term for term in signal_terms(inst) if term.isOutputSignal() and term.getNet() is not None]
    inputs = [term for term in signal_terms(inst) if term.isInputSignal() and term.getNet() is not None]
    if len(outputs) == 1 and inputs and outputs[0].getNet().getName() not in frozen_reach:
        pins = [(term.getMTerm().getName(), root(term.getNet().getName())) for term in inputs]
        frozen_cells.setdefault(match_key(family(inst), pins), outputs[0].getNet().getName())

resolved = {}
reads_added = {}
built_by = {}
alias = {}
in_frozen = set()


def resolve(net):
    """Frozen or new net that carries a patched net, building its cone."""
    key = net.getName()
    if key in resolved:
        return resolved[key]
    stack = [net]
    while stack:
        current = stack[-1]
        name = current.getName()
        if name in resolved:
            stack.pop()
            continue
        leaf = frozen_net(current)
        if leaf is not None:
            resolved[name] = leaf[1]
            reads_added[name] = leaf[0] == "new"
            if leaf[0] == "frozen":
                in_frozen.add(name)
            stack.pop()
            continue
        cell = driver(current).getInst()
        if sum(term.isOutputSignal() for term in signal_terms(cell)) > 1:
            fail(f"{cell.getName()} has several outputs, which the edit list cannot build")
        inputs = [term.getNet() for term in signal_terms(cell)
                  if term.isInputSignal() and term.getNet() is not None]
        pending = [item for item in inputs if item.getName() not in resolved]
        if pending:
            stack.extend(pending)
            continue
        stack.pop()
        reads_added[name] = any(reads_added[item.getName()] for item in inputs)
        if family(cell) == "BUF":
            alias[name] = inputs[0]
            resolved[name] = resolved[inputs[0].getName()]
            if inputs[0].getName() in in_frozen:
                in_frozen.add(name)
            continue
        if inputs and all(item.getName() in in_frozen for item in inputs):
            pins = [(term.getMTerm().getName(), root(resolved[term.getNet().getName()]))
                    for term in signal_terms(cell) if term.isInputSignal() and term.getNet() is not None]
            twin = frozen_cells.get(match_key(family(cell), pins))
            if twin is not None:
                resolved[name] = twin
                in_frozen.add(name)
                continue
        built_by[name] = cell
        resolved[name] = new_net(current)
    return resolved[key]


def input_net(inst, pin):
    term = inst.findITerm(pin)
    if term is None or term.getNet() is None:
        fail(f"{inst.getName()}/{pin} is not connected in the patched netlist")
    return term.getNet()


# A frozen register or gate has changed when its next state or enable reads
# the change, follows a moved reader of a splice, or has a value other than
# its twin's in the frozen database with the splices in. One that the clock
# tree split has no twin and is judged by whether it reads added state.
DATA_PIN = {"register": "D", "gate": "ENA"}
changed = []
for inst in patched_state:
    if inst.getName() in added_names:
        continue
    net = input_net(inst, DATA_PIN[kind(inst)])
    twin = frozen.findInst(inst.getName())
    twin_pin = twin.findITerm(DATA_PIN[kind(inst)]) if twin is not None else None
    if twin_pin is not None and twin_pin.getNet() is not None:
        twin_net = twin_pin.getNet().getName()
        if net.getName() not in patched_reach and twin_net not in frozen_reach and \
                patched_values.values.get(net.getName()) == frozen_values.values.get(twin_net):
            continue
        resolve(net)
        changed.append(inst)
        continue
    resolve(net)
    if reads_added[net.getName()]:
        changed.append(inst)

# The clock tree stage split each clock gate into copies named after it
# (u_cell_split973), which the patched netlist lacks. Every copy of a
# changed gate takes the new enable, or the flops on it keep the old one.
SPLIT = re.compile(r"^(.*)_split\d+$")
copies = {}
for inst in frozen.getInsts():
    match = SPLIT.match(inst.getName())
    if kind(inst) == "gate" and match and patched.findInst(match.group(1)) is not None:
        copies.setdefault(match.group(1), []).append(inst.getName())

# The scan outputs are stitched after synthesis, so only the others compare.
for port in patched.getBTerms():
    if port.getIoType() == "OUTPUT" and port.getNet() is not None and not port.getName().startswith("scan_out"):
        frozen_port = frozen.findBTerm(port.getName())
        if frozen_port is not None and frozen_port.getNet() is not None and \
                patched_values.values.get(port.getNet().getName()) == frozen_values.values.get(frozen_port.getNet().getName()):
            continue
        fail(f"output {port.getName()} differs from the frozen one")

# ----------------------------------------------------------------------------
# Clocks
# ----------------------------------------------------------------------------

def clock_source(inst):
    net = input_net(inst, "CLK")
    source = driver(net)
    if isinstance(source, odb.dbBTerm):
        return ("port", source.getName())
    gate = source.getInst()
    if kind(gate) != "gate":
        fail(f"{inst.getName()} is clocked by {gate.getName()}, which is no clock gate")
    if gate.getName() in added_names:
        return ("net", new_net(net))
    return ("tree", frozen.findInst(gate.getName()).findITerm("GCLK").getNet().getName())


for inst in changed:
    if kind(inst) == "register" and clock_source(inst)[0] == "net":
        fail(f"frozen register {inst.getName()} is now clocked by an added gate")

# ----------------------------------------------------------------------------
# Cells to build
# ----------------------------------------------------------------------------

# Only the cones of added and changed state are built. Cones resolved for
# the other frozen registers served the comparison alone. A cone cell is
# named after the unit of the first register that needs it
# (eco_dedupe_012345_).
def unit(inst):
    return inst.getName().split(".")[0].removeprefix("u_")


cone_cells = []
cell_names = {}
stack = [(input_net(inst, DATA_PIN[kind(inst)]), unit(inst)) for inst in added + changed]
stack += [(patched.findNet(name), unit(patched.findNet(name))) for name in sorted(splice_sources)]
for net, _ in stack:
    resolve(net)
while stack:
    net, owner = stack.pop()
    if net.getName() in alias:
        stack.append((alias[net.getName()], owner))
        continue
    cell = built_by.get(net.getName())
    if cell is None or cell.getName() in cell_names:
        continue
    name = cell.getName()
    cell_names[name] = name if "/" in name else f"eco_{owner}{name}"
    cone_cells.append(cell)
    stack += [(term.getNet(), owner) for term in signal_terms(cell)
              if term.isInputSignal() and term.getNet() is not None]

# ----------------------------------------------------------------------------
# Edit list
# ----------------------------------------------------------------------------

lines = []
for inst in added:
    for term in signal_terms(inst):
        if term.isOutputSignal() and term.getNet() is not None:
            lines.append(("net", new_net(term.getNet())))
    lines.append((kind(inst), inst.getName(), inst.getMaster().getName()))

for inst in added:
    data = DATA_PIN[kind(inst)]
    lines.append(("connect", inst.getName(), data, resolve(input_net(inst, data))))
    if kind(inst) == "gate":
        lines.append(("connect", inst.getName(), "SE", resolve(input_net(inst, "SE"))))
    for term in signal_terms(inst):
        if term.isOutputSignal() and term.getNet() is not None:
            lines.append(("connect", inst.getName(), term.getMTerm().getName(), new_net(term.getNet())))
    lines.append(("clock", inst.getName(), "CLK", *clock_source(inst)))

for inst in changed:
    data = DATA_PIN[kind(inst)]
    for name in [inst.getName()] + sorted(copies.get(inst.getName(), [])):
        lines.append(("changed", name, data, resolve(input_net(inst, data))))

# A register read through its inverted output needs the new value inverted
for index, (name, ends) in enumerate(sorted(splices.items())):
    net, inverted = ends["frozen"]
    source = new_net(patched.findNet(ends.get("new", name)))
    if inverted:
        lines.append(("net", f"eco_splice_{index}"))
        lines.append(("cell", f"eco_splice_inverter_{index}", "INVx2_ASAP7_75t_L"))
        lines.append(("connect", f"eco_splice_inverter_{index}", "A", source))
        lines.append(("connect", f"eco_splice_inverter_{index}", "Y", f"eco_splice_{index}"))
        source = f"eco_splice_{index}"
    lines.append(("splice", net, source))

for cell in cone_cells:
    for term in signal_terms(cell):
        if term.isOutputSignal() and term.getNet() is not None:
            lines.append(("net", new_net(term.getNet())))
    lines.append(("cell", cell_names[cell.getName()], cell.getMaster().getName()))
    for term in signal_terms(cell):
        net = term.getNet()
        if net is None:
            continue
        target = new_net(net) if term.isOutputSignal() else resolve(net)
        lines.append(("connect", cell_names[cell.getName()], term.getMTerm().getName(), target))

# A module that synthesis kept whole names its cells with a slash, which
# the flat database reads as hierarchy, so the edit list flattens the
# name as synthesis does for the rest.
lines = [tuple(field.replace("/", ".") for field in line) for line in lines]

# Nets first, so that every connect finds its net
lines.sort(key=lambda line: 0 if line[0] == "net" else 1)
seen = set()
with open(out_path, "w") as out:
    for line in lines:
        if line[0] == "net":
            if line in seen:
                continue
            seen.add(line)
        out.write("\t".join(line) + "\n")

# ----------------------------------------------------------------------------
# Summary
# ----------------------------------------------------------------------------

counts = Counter(kind(inst) for inst in added)
print(f"eco_diff: {counts['register']} added registers, {counts['gate']} added clock gates, "
      f"{len(changed)} changed, {len(cone_cells)} cone cells, "
      f"{len({line[1] for line in lines if line[0] == 'net'})} new nets")
print(f"eco_diff: {len(set(matched_by_value))} patched nets taken as frozen nets by their signature, "
      f"{len(set(weak_matches))} of them nearly constant")
for name, ends in sorted(splices.items()):
    print(f"eco_diff: splice {ends.get('new', name)} onto the readers of {ends['frozen'][0]}"
          f"{' through an inverter' if ends['frozen'][1] else ''}")
for inst in changed:
    split = len(copies.get(inst.getName(), []))
    print(f"eco_diff: changed {inst.getName()}{f' and its {split} copies' if split else ''}")
print(f"eco_diff: wrote {out_path}")
