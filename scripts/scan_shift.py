# ----------------------------------------------------------------------------
# scan_shift.py : scan shift simulation through every chain
# ----------------------------------------------------------------------------

import argparse
import json
import os
import random
import re
import subprocess
import sys
import time
from pathlib import Path

ROOT         = Path(__file__).resolve().parent.parent
CHAIN_COUNT  = 16
PATTERN_SEED = 0x5CA1
BREAK_CHAIN  = 3

KIT_MODELS = ["asap7sc7p5t_INVBUF_RVT_TT_201020.v", "asap7sc7p5t_SIMPLE_RVT_TT_201020.v",
              "asap7sc7p5t_AO_RVT_TT_201020.v", "asap7sc7p5t_OA_RVT_TT_201020.v",
              "asap7sc7p5t_SEQ_RVT_TT_220101.v", "empty.v"]
THRESHOLDS = ["L", "SL"]


class ScanFailure(Exception):
    pass


def run(command, log, timeout, what):
    try:
        with open(log, "w") as handle:
            result = subprocess.run(command, stdout=handle, stderr=subprocess.STDOUT, timeout=timeout)
    except subprocess.TimeoutExpired:
        raise ScanFailure(f"{what} timed out after {timeout} s, see {log}")
    except OSError as error:
        raise ScanFailure(f"{what} could not start: {error}")
    return result.returncode


def need(path):
    if not Path(path).is_file():
        raise ScanFailure(f"missing file {path}")
    return Path(path)


# ----------------------------------------------------------------------------
# Netlist, chains and cell models
# ----------------------------------------------------------------------------

def trace(database, build, timeout):
    netlist = build / "thames_dhr_scan.v"
    chain_file = build / "chains.json"
    for stale in (netlist, chain_file):
        stale.unlink(missing_ok=True)

    log = build / "trace.log"
    status = run(["openroad", "-no_splash", "-threads", "4", "-exit", "-python",
                  str(need(ROOT / "scripts/scan_shift_trace.py")), str(database), str(netlist), str(chain_file)],
                 log, timeout, "chain trace")
    failures = [line[6:].strip() for line in log.read_text(errors="replace").splitlines()
                if line.startswith("FAIL  ")]
    if failures:
        more = f" (and {len(failures) - 1} more, see {log})" if len(failures) > 1 else ""
        raise ScanFailure(failures[0] + more)
    if status != 0 or not chain_file.is_file() or not netlist.is_file():
        raise ScanFailure(f"chain trace exited with status {status}, see {log}")

    chains = json.loads(chain_file.read_text())["chains"]
    if sorted(chain["index"] for chain in chains) != list(range(CHAIN_COUNT)):
        raise ScanFailure(f"{len(chains)} chains traced, {CHAIN_COUNT} expected")
    return netlist, sorted(chains, key=lambda chain: chain["index"])


def cell_models(build):
    """LVT and SLVT models, made from the kit's RVT Verilog."""
    kit = Path(os.environ.get("FLOW_HOME", "/opt/orfs/flow")) / "platforms/asap7/verilog/stdcell"
    models = []
    for threshold in THRESHOLDS:
        for name in KIT_MODELS:
            if "_RVT_" in name:
                target = build / "cells" / name.replace("_RVT_", f"_{threshold}VT_")
            else:
                target = build / "cells" / name.replace(".v", f"_{threshold}.v")
            target.parent.mkdir(parents=True, exist_ok=True)

            # Flop outputs get a 100 ps delay, so that in the zero-delay
            # netlist a flop behind a deeper clock tree cannot capture the
            # value that its neighbour has just loaded.
            with open(target, "w") as handle:
                status = subprocess.run(["sed", "-e", f"s/_ASAP7_75t_R\\b/_ASAP7_75t_{threshold}/g",
                                         "-e", r"s/^\(\s*\)buf (\(QN\?\), \(int_fwire_IQN\?\));/\1buf #0.1 (\2, \3);/",
                                         str(need(kit / name))], stdout=handle).returncode
            if status != 0:
                raise ScanFailure(f"sed failed on {kit / name}")
            models.append(target)
    return models


def verilog_name(name):
    name = name.replace("\\", "")
    if re.fullmatch(r"[A-Za-z_][A-Za-z0-9_$]*", name):
        return name
    return "\\" + name + " "


def break_chain(netlist, chain, build):
    """Netlist copy with the SI pins of two flops of one chain swapped."""
    flops = chain["flops"]
    first = flops[len(flops) // 3]
    second = flops[2 * len(flops) // 3]
    text = netlist.read_text()

    pins = []
    for flop in (first, second):
        match = re.search(r"\bSDFH\w+\s+" + re.escape(verilog_name(flop)) + r"\s*\([^;]*?\.SI\((\\\S+ |[^()\s]+)\)",
                          text)
        if match is None:
            raise ScanFailure(f"break: {flop} not found in {netlist}")
        pins.append(match)

    low, high = sorted(pins, key=lambda match: match.start(1))
    text = (text[:low.start(1)] + high.group(1) + text[low.end(1):high.start(1)]
            + low.group(1) + text[high.end(1):])
    broken = build / "thames_dhr_scan_broken.v"
    broken.write_text(text)
    print(f"scan break: SI of {first} and {second} swapped in chain {chain['index']}")
    return broken


# ----------------------------------------------------------------------------
# Simulation
# ----------------------------------------------------------------------------

def simulate(netlist, models, build, cycles, timeout):
    generator = random.Random(PATTERN_SEED)
    pattern = [generator.getrandbits(CHAIN_COUNT) for _ in range(cycles)]
    pattern_file = build / "pattern.hex"
    pattern_file.write_text("".join(f"{word:04x}\n" for word in pattern))

    sources = [need(ROOT / "scripts/scan_shift_tb.v"), *models, *sorted((ROOT / "rtl/models").glob("*.v")), netlist]
    if len(sources) < 3 + len(models):
        raise ScanFailure("missing macro models in rtl/models")

    image = build / "scan_shift.vvp"
    image.unlink(missing_ok=True)
    started = time.monotonic()
    status = run(["iverilog", "-g2005", "-s", "scan_shift_tb", "-o", str(image), *map(str, sources)],
                 build / "compile.log", timeout, "iverilog")
    if status != 0 or not image.is_file():
        raise ScanFailure(f"iverilog exited with status {status}, see {build / 'compile.log'}")

    samples = build / "samples.txt"
    samples.unlink(missing_ok=True)
    remaining = max(1, int(timeout - (time.monotonic() - started)))
    status = run(["vvp", "-n", str(image), f"+cycles={cycles}", f"+pattern={pattern_file}", f"+samples={samples}"],
                 build / "simulate.log", remaining, "vvp")
    if status != 0 or not samples.is_file():
        raise ScanFailure(f"vvp exited with status {status}, see {build / 'simulate.log'}")

    lines = samples.read_text().splitlines()
    if not lines or lines[-1] != "done":
        raise ScanFailure(f"simulation stopped early, see {build / 'simulate.log'}")

    outputs = {"clk": {}, "ring_clk": {}}
    for line in lines[:-1]:
        clock, cycle, bits = line.split()
        outputs[clock][int(cycle)] = bits[::-1]
    return pattern, outputs


def returned_after(pattern, observed, index, cycles):
    """Shift and polarity at which the pattern shows at a scan output."""
    for shift in range(1, cycles - 64):
        for inverted in (0, 1):
            if all(observed.get(t + shift, "x" * CHAIN_COUNT)[index] == str(((pattern[t] >> index) & 1) ^ inverted)
                   for t in range(cycles - shift)):
                return shift, inverted
    return None


def check(chain, pattern, outputs, cycles):
    index = chain["index"]
    length = chain["length"]
    observed = outputs[chain["clock"]]

    bad = []
    for t in range(cycles - length + 1):
        bit = observed.get(t + length, "-" * CHAIN_COUNT)[index]
        expected = str(((pattern[t] >> index) & 1) ^ chain["inverted"])
        if bit != expected:
            bad.append((t + length, bit, expected))
    checked = cycles - length + 1

    if not bad:
        return True, f"{checked} bits"
    cycle, bit, expected = bad[0]
    if bit in "xz":
        return False, f"scan_out[{index}] is {bit} at cycle {cycle}"
    found = returned_after(pattern, observed, index, cycles)
    if found is None:
        where = "the pattern never comes back"
    else:
        where = f"the pattern comes back after {found[0]} cycles{' inverted' if found[1] else ''}"
    return False, f"{len(bad)} of {checked} bits wrong from cycle {cycle}, {where}"


# ----------------------------------------------------------------------------
# Main
# ----------------------------------------------------------------------------

def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--database", required=True)
    parser.add_argument("--build", default="build/scan")
    parser.add_argument("--break-chain", type=int, default=0)
    parser.add_argument("--timeout", type=int, default=900)
    options = parser.parse_args()

    build = Path(options.build)
    build.mkdir(parents=True, exist_ok=True)
    try:
        netlist, chains = trace(need(options.database), build, options.timeout)
        models = cell_models(build)
        if options.break_chain:
            netlist = break_chain(netlist, chains[BREAK_CHAIN], build)

        # The pattern is at least twice the longest chain beyond the fill.
        longest = max(chain["length"] for chain in chains)
        cycles = 3 * longest + 16
        pattern, outputs = simulate(netlist, models, build, cycles, options.timeout)
    except ScanFailure as failure:
        print(f"scan shift: FAIL, {failure}")
        return 1

    passed = 0
    first_failure = None
    for chain in chains:
        good, detail = check(chain, pattern, outputs, cycles)
        polarity = "inverting" if chain["inverted"] else "non-inverting"
        print(f"chain {chain['index']:2d}  {chain['clock']:8s}  {chain['length']:5d} flops  {polarity:13s}  "
              f"{'pass' if good else 'FAIL'}  {detail}")
        passed += good
        if not good and first_failure is None:
            first_failure = f"chain {chain['index']}: {detail}"

    if first_failure:
        print(f"scan shift: FAIL, {first_failure}, {passed} of {len(chains)} chains pass")
        return 1
    print(f"scan shift: {passed} of {len(chains)} chains pass")
    return 0


sys.exit(main())
