# ----------------------------------------------------------------------------
# net_signatures.py : random-simulation signatures of a block's nets
# ----------------------------------------------------------------------------

import glob
import gzip
import hashlib
import os
import re

import odb

WIDTH = 512
MASK = (1 << WIDTH) - 1

# ----------------------------------------------------------------------------
# Cell functions
# ----------------------------------------------------------------------------

# Each combinational output's Liberty function, made a Python expression on
# the pin values. Cells with state (flops, latches, clock gates) have none,
# and their outputs are sources.
STATE_GROUP = re.compile(r"\b(ff|latch|statetable|clock_gating_integrated_cell)\b")
CELL = re.compile(r"^\s*cell\s*\(\s*\"?([A-Za-z0-9_]+)\"?\s*\)")
PIN = re.compile(r"^\s*pin\s*\(\s*\"?([A-Za-z0-9_]+)\"?\s*\)")
FUNCTION = re.compile(r"^\s*function\s*:\s*\"([^\"]*)\"")
DIRECTION = re.compile(r"^\s*direction\s*:\s*(\w+)")


def read_functions(paths):
    functions = {}
    stateful = set()
    for path in paths:
        opener = gzip.open if path.endswith(".gz") else open
        cell = pin = direction = None
        with opener(path, "rt") as lib:
            for line in lib:
                match = CELL.match(line)
                if match:
                    cell, pin = match.group(1), None
                    functions.setdefault(cell, {})
                    continue
                if cell is None:
                    continue
                if STATE_GROUP.search(line) and "(" in line and "function" not in line:
                    stateful.add(cell)
                match = PIN.match(line)
                if match:
                    pin, direction = match.group(1), None
                    continue
                match = DIRECTION.match(line)
                if match and pin is not None:
                    direction = match.group(1)
                    continue
                match = FUNCTION.match(line)
                if match and pin is not None and direction == "output":
                    functions[cell][pin] = match.group(1)
    return functions, stateful


def compile_function(text):
    expression = text.replace("!", "~").replace("*", "&").replace("+", "|")
    expression = re.sub(r"\b1\b", "MASK", expression)
    names = sorted(set(re.findall(r"[A-Za-z_][A-Za-z0-9_]*", expression)) - {"MASK"})
    code = compile(f"({expression}) & MASK", text, "eval")
    return names, code


def kit_libraries():
    lib_dir = os.path.join(os.environ.get("FLOW_HOME", "/opt/orfs/flow"), "platforms/asap7/lib/NLDM")
    paths = sorted(glob.glob(f"{lib_dir}/asap7sc7p5t_*_LVT_SS_*") + glob.glob(f"{lib_dir}/asap7sc7p5t_*_SLVT_SS_*"))
    return [path for path in paths if "FAKE" not in path]


# ----------------------------------------------------------------------------
# Simulation
# ----------------------------------------------------------------------------

# Half of the vectors set each source with probability 1/2, a quarter with
# 7/8 and a quarter with 1/8, so that wide ANDs and ORs also toggle and
# their signatures tell them apart.
EVEN = (1 << (WIDTH // 2)) - 1
HIGH = ((1 << (3 * WIDTH // 4)) - 1) ^ EVEN
LOW = MASK ^ EVEN ^ HIGH


def source_value(*key, salt=""):
    words = []
    for word in ("", "\1", "\2"):
        digest = hashlib.blake2b(("\0".join(key) + salt + word).encode(), digest_size=WIDTH // 8).digest()
        words.append(int.from_bytes(digest, "little"))
    first, second, third = words
    return (first & EVEN) | ((first | second | third) & HIGH) | ((first & second & third) & LOW)


class Signatures:
    """Values of every signal net of a block under one random assignment of
    its sources: input ports, register and clock-gate outputs by instance
    name, and macro outputs by instance and pin. Two blocks whose registers
    share names get the same source values, so a net of one equals a net of
    the other where both compute the same function of those sources. An
    override gives a combinational net its value from the others instead.
    depth counts the cells between a net and its sources. An override of a
    source net replaces its random value."""

    def __init__(self, block, functions, stateful, cell_name=None, overrides=None, salt=""):
        self.values = {}
        self.depth = {}
        overrides = overrides or {}
        cell_name = cell_name or (lambda inst: inst.getName())
        compiled = {}
        pending = {}
        waiting = {}
        ready = []
        unknown = set()

        for port in block.getBTerms():
            if port.getIoType() == "INPUT" and port.getNet() is not None:
                self.values[port.getNet().getName()] = source_value("port", port.getName(), salt=salt)

        for inst in block.getInsts():
            master = inst.getMaster()
            outputs = [term for term in inst.getITerms()
                       if term.isOutputSignal() and term.getNet() is not None
                       and term.getSigType() not in ("POWER", "GROUND")]
            if not outputs:
                continue
            name = master.getName()
            if master.isBlock() or name in stateful or name not in functions:
                if not master.isBlock() and name not in stateful:
                    unknown.add(name)
                base = source_value("state", cell_name(inst), salt=salt)
                for term in outputs:
                    pin = term.getMTerm().getName()
                    if master.isBlock():
                        value = source_value("macro", cell_name(inst), pin, salt=salt)
                    else:
                        value = base ^ MASK if pin.startswith("QN") else base
                    self.values[term.getNet().getName()] = value
                continue
            inputs = {}
            for term in inst.getITerms():
                if term.isInputSignal() and term.getNet() is not None:
                    inputs[term.getMTerm().getName()] = term.getNet().getName()
            entry = []
            for term in outputs:
                pin = term.getMTerm().getName()
                text = functions[name].get(pin)
                if text is None:
                    unknown.add(name)
                    continue
                if text not in compiled:
                    compiled[text] = compile_function(text)
                entry.append((term.getNet().getName(), compiled[text]))
            needed = {net for net in inputs.values()}
            pending[inst.getName()] = (inputs, entry, needed)

        self.unknown = sorted(unknown)
        for net, value in overrides.items():
            if net in self.values:
                self.values[net] = value(self.values)

        # An undriven net reads 0
        driven = set(self.values)
        for inputs, entry, needed in pending.values():
            driven.update(net for net, _ in entry)
        for inputs, entry, needed in pending.values():
            for net in needed - driven:
                self.values[net] = 0

        # Kahn's order over the combinational cells
        count = {}
        for inst, (inputs, entry, needed) in pending.items():
            missing = [net for net in needed if net not in self.values]
            count[inst] = len(missing)
            for net in missing:
                waiting.setdefault(net, []).append(inst)
            if not missing:
                ready.append(inst)
        while ready:
            inst = ready.pop()
            inputs, entry, _ = pending[inst]
            scope = {pin: self.values.get(net, 0) for pin, net in inputs.items()}
            scope["MASK"] = MASK
            level = 1 + max((self.depth.get(net, 0) for net in inputs.values()), default=0)
            for net, (names, code) in entry:
                for pin in names:
                    scope.setdefault(pin, 0)
                self.depth[net] = level
                value = eval(code, {}, scope)
                if net in overrides:
                    value = overrides[net](self.values)
                self.values[net] = value
                for other in waiting.pop(net, []):
                    count[other] -= 1
                    if count[other] == 0:
                        ready.append(other)
        self.unsettled = sorted(inst for inst, left in count.items() if left > 0)

    def index(self):
        """Nets by value, constants left out"""
        table = {}
        for net, value in self.values.items():
            if value in (0, MASK):
                continue
            table.setdefault(value, []).append(net)
        return table
