# ----------------------------------------------------------------------------
# scan_shift_trace.py : scan chain tracing and netlist export
# ----------------------------------------------------------------------------

# Run under OpenROAD's Python:
#   openroad -no_splash -exit -python scripts/scan_shift_trace.py DATABASE NETLIST CHAINS

import json
import re
import sys

from openroad import Design, Tech

CHAIN_CLOCKS = ["clk"] * 14 + ["ring_clk"] * 2

NON_INVERTING = re.compile(r"^(BUF|HB|CKBUF)")
INVERTING = re.compile(r"^(INV|CKINV)")
FLOP = re.compile(r"^(SDF|DFF|DHL|DLL)")
RESET_SYNC_FLOP = re.compile(r"(^|\.)u_\w*reset_sync\.u_(first|second)$")

problems = []


def problem(message):
    print("FAIL  " + message)
    problems.append(message)


# ----------------------------------------------------------------------------
# Netlist walks
# ----------------------------------------------------------------------------

def driver(net):
    for term in net.getITerms():
        if term.isOutputSignal():
            return term
    return None


def source(net):
    """Port or scan flop that drives a net through buffers and inverters."""
    inverted = 0
    while net is not None:
        for bterm in net.getBTerms():
            if bterm.getIoType() == "INPUT":
                return "port", bterm.getName(), inverted
        term = driver(net)
        if term is None:
            return "undriven", net.getName(), inverted
        inst = term.getInst()
        master = inst.getMaster().getName()
        if master.startswith("SDFH") and term.getMTerm().getName() == "QN":
            return "flop", inst.getName(), inverted
        if NON_INVERTING.match(master):
            net = inst.findITerm("A").getNet()
        elif INVERTING.match(master):
            inverted ^= 1
            net = inst.findITerm("A").getNet()
        else:
            return "cell", f"{inst.getName()} ({master})", inverted
    return "open", None, inverted


def clock_root(iterm):
    net = iterm.getNet()
    while net is not None:
        for bterm in net.getBTerms():
            if bterm.getIoType() == "INPUT":
                return bterm.getName()
        term = driver(net)
        if term is None:
            return "undriven"
        inst = term.getInst()
        master = inst.getMaster().getName()
        if master.startswith("ICG"):
            net = inst.findITerm("CLK").getNet()
        elif NON_INVERTING.match(master) or INVERTING.match(master):
            net = inst.findITerm("A").getNet()
        else:
            return master
    return "open"


def output_source(block, index):
    """Last flop of chain index, seen back from its scan_out port."""
    port = block.findBTerm(f"scan_out[{index}]")
    if port is None or port.getNet() is None:
        return None, f"scan_out[{index}] is not connected"
    net = port.getNet()
    inverted = 0
    while True:
        term = driver(net)
        if term is None:
            return None, f"scan_out[{index}] is undriven"
        inst = term.getInst()
        master = inst.getMaster().getName()
        if NON_INVERTING.match(master):
            net = inst.findITerm("A").getNet()
        elif INVERTING.match(master):
            inverted ^= 1
            net = inst.findITerm("A").getNet()
        elif master.startswith("AND2"):
            break
        else:
            return None, f"scan_out[{index}] is driven by {inst.getName()} ({master})"

    inputs = [source(term.getNet()) for term in inst.getITerms() if term.isInputSignal()]
    enables = [entry for entry in inputs if entry[:2] == ("port", "scan_en") and entry[2] == 0]
    flops = [entry for entry in inputs if entry[0] == "flop"]
    if len(enables) != 1 or len(flops) != 1:
        return None, f"scan_out[{index}] gate {inst.getName()} has inputs {[entry[1] for entry in inputs]}"
    return (flops[0][1], flops[0][2] ^ inverted), None


# ----------------------------------------------------------------------------
# Chains
# ----------------------------------------------------------------------------

def trace(block):
    scan_flops = {}
    for inst in block.getInsts():
        master = inst.getMaster().getName()
        name = inst.getName()
        if master.startswith("SDFH"):
            scan_flops[name] = inst
        elif FLOP.match(master) and not (master.startswith("DFFASRHQN") and RESET_SYNC_FLOP.search(name)):
            problem(f"{name} ({master}) is a flop without a scan input")

    # scan enable of every flop
    stray_enables = [name for name, inst in scan_flops.items()
                     if source(inst.findITerm("SE").getNet()) != ("port", "scan_en", 0)]
    if stray_enables:
        problem(f"{len(stray_enables)} scan flops have SE off scan_en, e.g. {stray_enables[0]}")

    # successors from the scan input side
    followers = {}
    for name, inst in scan_flops.items():
        kind, origin, inverted = source(inst.findITerm("SI").getNet())
        if kind == "open":
            problem(f"SI of {name} is not connected")
            continue
        if kind == "undriven":
            problem(f"SI of {name} is on the undriven net {origin}")
            continue
        if kind == "cell" or not (kind == "flop" or origin.startswith("scan_in[")):
            problem(f"SI of {name} is driven by {origin}")
            continue
        followers.setdefault((kind, origin), []).append((name, inverted))

    chains = []
    seen = {}
    for index, expected_clock in enumerate(CHAIN_CLOCKS):
        ending, message = output_source(block, index)
        if message:
            problem(message)
            continue
        last_flop, output_inverted = ending

        flops = []
        polarity = output_inverted
        node = ("port", f"scan_in[{index}]")
        while True:
            next_stages = followers.get(node, [])
            if len(next_stages) != 1:
                break
            name, inverted = next_stages[0]
            if name in flops:
                problem(f"chain {index} loops back to {name}")
                break
            flops.append(name)
            polarity ^= inverted ^ 1
            node = ("flop", name)
        if len(followers.get(node, [])) > 1:
            problem(f"chain {index} forks after {node[1]} into {len(followers[node])} scan inputs")
        if not flops:
            problem(f"chain {index}: scan_in[{index}] reaches no scan flop")
            continue
        if flops[-1] != last_flop:
            problem(f"chain {index} ends on {flops[-1]}, but scan_out[{index}] is driven from {last_flop}")

        clocks = sorted({clock_root(scan_flops[name].findITerm("CLK")) for name in flops})
        if clocks != [expected_clock]:
            problem(f"chain {index} is clocked by {', '.join(clocks)}, expected {expected_clock}")
        if "first_stage" in flops[-1]:
            problem(f"chain {index} ends on the synchronizer first stage {flops[-1]}")

        for name in flops:
            seen.setdefault(name, []).append(index)
        chains.append({
            "index": index,
            "clock": ",".join(clocks),
            "length": len(flops),
            "inverted": polarity,
            "flops": flops,
        })
        print(f"chain {index:2d}  {','.join(clocks):8s}  {len(flops):5d} flops  "
              f"{'inverting' if polarity else 'non-inverting'}  ends on {flops[-1]}")

    # every scan flop on exactly one chain
    unchained = [name for name in scan_flops if name not in seen]
    if unchained:
        problem(f"{len(unchained)} of {len(scan_flops)} scan flops are on no chain, e.g. {unchained[0]}")
    doubled = [name for name, indices in seen.items() if len(indices) > 1]
    if doubled:
        problem(f"{len(doubled)} scan flops are on two chains, e.g. {doubled[0]} on {seen[doubled[0]]}")

    return chains, len(scan_flops)


def main():
    database, netlist, chain_file = sys.argv[1:4]
    # The design keeps a pointer into the technology, so both stay referenced.
    tech = Tech()
    design = Design(tech)
    design.readDb(database)
    design.evalTclString(f"write_verilog {netlist}")

    chains, flop_count = trace(design.getBlock())
    with open(chain_file, "w") as handle:
        json.dump({"database": database, "scan_flops": flop_count, "chains": chains,
                   "problems": problems}, handle, indent=1)
    print(f"scan trace: {len(chains)} chains, {flop_count} scan flops, {len(problems)} problems")
    sys.exit(1 if problems else 0)


main()
