# Thames-DHR

Thames-DHR is the bindless descriptor-heap resolver of a GPU's graphics
command processor. For each indirect draw it expands up to 16 root-argument
indices into descriptor addresses, resolves two descriptors per cycle through
a two-bank, two-way cache of 256 descriptors backed by a 256-bit AXI4 read
port to L2, holds back gathers that overlap a heap write in progress,
restores per-draw order, drops bindings that equal the shadow copy of the
resource table and sends the rest to the table, two 256-bit updates per cycle
under credits. Configuration and counters sit on a register ring with its own
clock. The block is one flat level, `thames_dhr`, in ASAP7 at 850 MHz, with
20 SRAM macros. A late change (specification section 17) adds rebind masks
for flagged draws as an ECO on the signed-off database.

<img src="runs/signoff-9-layout.png" alt="Final layout of run signoff-9" width="300">

The picture is the frozen block's final database (run signoff-9, which
signoff-10 rebuilt unchanged): cache macros in the south-west, ROB register
files in the centre, shadow sets in the north.

## Status

The frozen block is **signed off**: run signoff-10, one `make signoff
SIGNOFF_ECO=0 RECORD=1` from a clean checkout of commit 94f1bf3, ended
**SIGNOFF PASS** with every own check passing (runs/signoff-10.rst). Its
hand-off views are built and read back by `make views` (integration notes,
section 9).

The late change (`thames_dhr_eco`) is **not signed off**. Its best routed
database is eco-11e (runs/eco-11.rst, ECO files of commit 91100a6 with the
hold round of c0cc1d4): it routes with no violation and meets setup at
every corner, but `signoff run signoff/thames_dhr_eco.toml` ends SIGNOFF
FAIL. Hold misses by 2.0 ps at FF on one frozen path, the full reroute
moves frozen clock arrivals by up to 14.0 ps, and its netlist is not
equivalent to the patched RTL: the lane hold does not reach all of the
intake and expand, and the late bench fails on the final netlist. The
committed ECO flow (commit eeb583d and later) builds a database that the
command proves equivalent at global route (eco-11f), which has not been
routed. signoff/pending lists each miss with its figure and cause.

Release 1.0 has not been made: its run needs a session of its own from the
first minute (plan in runs/release-plan.rst). The frozen figures come from
commit 94f1bf3 (run signoff-10) and the late change's from commits 91100a6
and c0cc1d4 (run eco-11e) and eeb583d (run eco-11f).

## Targets and results

Each figure names the run that made it. The frozen level is run
signoff-10 (commit 94f1bf3); the late change's level is run eco-11e
(commit 91100a6 with c0cc1d4's hold round, runs/eco-11.rst).

| Target | Specification | Frozen (signoff-10) | Late change (eco-11e) |
|---|---|---|---|
| Core clock, setup at SS with 5% OCV | 1176 ps | met, +15.6 ps | met, +4.4 ps |
| Ring clock | 5 ns | met | met |
| Hold at SS, TT and FF | met | met, +0.3 ps at FF after six swaps | **-2.0 ps at FF** on one frozen path; +18.4 ps SS, +8.1 ps TT |
| Shift mode | 10 ns, setup and hold | met | setup met; hold -2.0 ps at FF (the same path) |
| Port registers | within 58.8 ps of the mean arrival | -33.4 to +23.6 ps at SS (check-clocks) | all within the window at SS and FF (check-clocks); port skew 36.0 ps (command) |
| Frozen clock arrivals (late change) | within 1 ps of signoff-10 | n/a | **up to +14.0 ps at SS, +8.7 ps at FF** (8,173 and 6,467 flops over 1 ps; check-clocks) |
| Slew, capacitance, fan-out | Liberty's limits | met | met |
| 64-binding all-hit draw | at most 32 cycles | 32 | 32; flagged draw 32 |
| Hit latency | at most 8 cycles | 7 | 7 |
| Testbench on the RTL | every run passes | 15 of 15 | 16 of 16 (late cases Q1 to Q9 included) |
| Testbench on the netlists | every run passes | 22 of 22 | **late run fails on the final netlist** (23 of 24) |
| Mutants, coverage | 85%/70% of mutants, 90% of lines and branches | pass | pass |
| Equivalence | final netlist equals synthesis and RTL | pass | **191 registers differ** (eco-11f at global route: all proved) |
| Control outputs after reset | never unknown | 10 of 10 (check-xprop) | 10 of 10 (check-xprop) |
| Scan shift | every chain shifts | 16 of 16 (check-scan) | 16 of 16 (check-scan) |
| SLVT share | at most 32% of cells | 7.9% (check-vt) | 8.0% of 87,684 (check-vt) |
| Outline | 1:2 at 53% utilization | core 151.2 x 302.4 um, 52.8% | same outline |
| Size | about 50,000 cells | 65,632 synthesized | 68,041 synthesized; 3,113 added cells, 463.1 um2 |
| Power | reported | 125.2 mW at TT | 126.6 mW at TT |
| Static IR drop | at most 3% per rail | VDD 2.33%, VSS 2.07% | 2.33% on the worse rail |
| Routing, DRC, LVS | clean | pass | pass (0 router violations) |
| Antennas | clean | not applicable (no kit rules) | not applicable |

## Build, test and sign off

The project needs these installed tools: the `signoff` command (the
project's sign-off; `signoff help`), OpenROAD-flow-scripts with OpenROAD and
Yosys (`$FLOW_HOME`), Verilator, Icarus Verilog, SymbiYosys with Yices
(`make eco-equiv-queue`), KLayout's Python module (`$PYTHON_EXE`), and
Debian's `rumur` for `make model`, which installs it when it is missing.

The test command is `bash .ci/run`. It runs `signoff run
signoff/thames_dhr.toml --only lock,design,bench,coverage,mutants`, the same
checks of the late change on its patched copy (signoff/thames_dhr_eco.toml),
the four-state check, the flow through detailed placement, `signoff run
--early` on the placed database, the floorplan and scan check and the SLVT
share check.

| Target | What it does |
|---|---|
| `make bench`, `make mutants`, `make lint` | the testbench and mutants through `signoff`, and Verilator lint |
| `make model` | the Murphi models (about 9 minutes) |
| `make place`, `make cts`, `make grt`, `make route`, `make vtswap`, `make finish` | the frozen flow by stage into build/thames_dhr, each stage redone only when its inputs change |
| `make eco-tree`, `make eco-bench`, `make eco-mutants` | the late change's patched copy and its function checks |
| `make eco-equiv-queue` | proof that the registered queue removal keeps dhr_rebind's outputs |
| `make eco` | the late change's database: `eco-synth`, `eco-db` (edit list, placement and global route, then repair and timing in sessions of their own), `eco-route`, `eco-vtswap`, `eco-hold` (one hold round on the routed database), `eco-finish` and `eco-instances` |
| `make views`, `make views-eco` | hand-off views of either final database, read back (integration notes, section 9) |
| `make check-scan`, `make check-xprop`, `make check-vt`, `make check-floorplan`, `make check-clocks` | the project's own checks of what the command does not measure |
| `make signoff` | both levels from an empty build folder: the frozen flow, `signoff run signoff/thames_dhr.toml`, the own checks, then `make eco`, `signoff run signoff/thames_dhr_eco.toml` and the same own checks; RECORD=1 renews runs/signoff.csv |

## Known weaknesses and open items

- thames_dhr_eco is not signed off (signoff/pending): hold -2.0 ps at FF,
  equivalence, RTL comparison and the late gate-level run fail on eco-11e's
  netlist, and its frozen clock arrivals move by up to 14 ps. The fixed edit
  list (eco-11f) is proved equivalent at global route only.
- The ECO binds its cones to frozen nets by simulated value and structure.
  Only the command's equivalence check proves the result, and on eco-11e it
  did not: random vectors missed differences in rarely reached states, a
  net kept its name while its function moved, and split clock gates kept
  their old enables (runs/eco-11.rst, section 4).
- The late change's full detailed route lays every frozen net anew, frozen
  clock nets included; a route that keeps them has not been made.
- eco-11f adds 489.9 um2 (target about 450) and 244 buffers that shield
  frozen nets, which cost frozen paths a few picoseconds each.
- The lane hold slows runs of flagged draws of one or two bindings to four
  draws in six cycles per lane (specification section 17.3).
- The ring_clk branch of the two added command-crossing flops arrives 45 ps
  after its frozen partners.
- The queue proof (`make eco-equiv-queue`) assumes, as the count holds,
  that no write meets a full queue.
- The release run is estimated at about 6 h 20 min, above a session's six
  hours of work; the ECO's hold round spends 30 minutes routing six buffers
  (runs/release-plan.rst).
- Hold at FF of the frozen block is met by 0.3 ps only, after threshold
  swaps; the command's DRC draws 100 of 496 windows a run.
- `duplicates --change --base 54f4cbe` lists 30 pairs, most in the queue
  proof's miter (two port lists, and the reference module's copy of
  dhr_rebind's ports) or same-shape port lists of the RTL; flow/eco_procs.tcl's
  record of cells and nets repeats flow/repair.tcl's. They are left as they
  are.
- Weaknesses recorded before release 1.0 are kept in runs/history.rst.
- Limits that misstate the requirements: the locked `cells = 100000` is
  twice the requirements' estimate of about 50,000 cells, and the locked
  port budgets give the scan ports a budget in shift mode only (the project
  adds the intake's 530 ps in func mode).

## Repository

| Folder | Contents |
|---|---|
| rtl/ | the RTL, one module per file; rtl/models/ holds models of the SRAM macros |
| tb/ | the self-checking testbench; tb/xprop/ holds the four-state check's bench |
| model/ | the Python reference model and the Murphi models |
| tests/ | the case generator and its cases |
| constraints/ | SDC for the func and shift modes |
| flow/ | the ORFS configuration, the flow's Tcl and the ECO stage |
| scripts/ | own checks and analysis scripts |
| signoff/ | sign-off configurations, the specification's limits and the pending list |
| eco/ | the late change as patches, its design file and the queue proof |
| doc/ | specification, interface, integration notes, design review |
| runs/ | the run table, run records, layout pictures and the project's history |
