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

Release 1.0 is run release-1.0 (runs/release-1.0.rst): one `make signoff
RECORD=1 RELEASE=1` from a fresh clone of commit 3db9cbc with an empty
build folder, both levels, started at the session's sixth minute. The
command refused that commit's combined `--record --release` calls, so the
sign-off runs were made by hand in the same clone on the same databases
(fixed in commit 66f31b2, which runs the record and the release bars in
runs of their own).

The frozen block is **signed off**, with the release bars: `signoff run
signoff/thames_dhr.toml --release` ended **SIGNOFF PASS** (29 passed, its
record check 22 of 22 against signoff-10's figures), and every own check
passed. The release rebuilt run signoff-10's databases stage by stage
(same cells, places, connections and wire lengths).

The late change (`thames_dhr_eco`) is **not signed off**. Release 1.0's
ECO database is the first route of the edit list of commit eeb583d: it
routes with no violation, meets setup at every corner (+2.8 ps at SS) and
its final netlist is proved equivalent to the ECO synthesis by the
command, but `signoff run signoff/thames_dhr_eco.toml --record` ended
without a verdict: it and the `--release` run of the level were stopped
46 minutes in, before gatesim, mutants and drc had ended, so that the
session could land. Every check that ended passed except hold at FF and
two stale pending rows (equiv and rtl, which now prove the netlist). Hold misses by 2.6 ps at FF on one frozen path, and
check-clocks finds frozen clock arrivals moved by up to 10.4 ps at SS,
since the full detailed route lays every frozen clock net anew.
signoff/pending lists each miss with its figure and cause.

## Targets and results

Each figure names the run that made it. Both columns are run release-1.0
(commit 3db9cbc, runs/release-1.0.rst). Its frozen figures equal run
signoff-10's (commit 94f1bf3) one by one, apart from a run time and the
bench's shortest run; the late change's figures are its first routed
database of the edit list of commit eeb583d.

| Target | Specification | Frozen (release-1.0) | Late change (release-1.0) |
|---|---|---|---|
| Core clock, setup at SS with 5% OCV | 1176 ps | met, +15.6 ps | met, +2.8 ps |
| Ring clock | 5 ns | met | met |
| Hold at SS, TT and FF | met | met, +0.3 ps at FF after six swaps | **-2.6 ps at FF** on one frozen path; +18.9 ps SS, +7.9 ps TT |
| Shift mode | 10 ns, setup and hold | met | setup met; hold -2.6 ps at FF (the same path) |
| Port registers | within 58.8 ps of the mean arrival | -33.4 to +23.6 ps at SS (check-clocks) | all within the window at SS and FF (check-clocks) |
| Frozen clock arrivals (late change) | within 1 ps of signoff-10 | n/a | **up to +10.4 ps at SS, +6.6 ps at FF** (8,834 and 6,648 flops over 1 ps; check-clocks) |
| Slew, capacitance, fan-out | Liberty's limits | met | met |
| 64-binding all-hit draw | at most 32 cycles | 32 | 32; flagged draw 32 |
| Hit latency | at most 8 cycles | 7 | 7 |
| Testbench on the RTL | every run passes | 15 of 15 | 16 of 16 (late cases Q1 to Q9, lone_leave and plain_leave included) |
| Testbench on the netlists | every run passes | 22 of 22 | **not decided**: the run was stopped before gatesim ended (eco-11e: late run failed) |
| Mutants, coverage | 85%/70% of mutants, 90% of lines and branches | pass | coverage pass; mutants not decided (run stopped) |
| Equivalence | final netlist equals synthesis and RTL | pass | pass (12,139 registers) |
| Control outputs after reset | never unknown | 10 of 10 (check-xprop) | 10 of 10 (check-xprop) |
| Scan shift | every chain shifts | 16 of 16 (check-scan) | 16 of 16 (check-scan) |
| SLVT share | at most 32% of cells | 7.9% (check-vt) | 8.0% of 87,875 (check-vt) |
| Outline | 1:2 at 53% utilization | core 151.2 x 302.4 um, 52.8% | same outline |
| Size | about 50,000 cells | 65,632 synthesized | 3,419 added cells, 490.4 um2; 87,875 cells (check-vt) |
| Power | reported | 125.2 mW at TT | power check passed; figure not recorded (run stopped) |
| Static IR drop | at most 3% per rail | VDD 2.33%, VSS 2.07% | ir 2 of 2 passed |
| Routing, DRC, LVS | clean | pass | routing and LVS pass (0 router violations); **DRC not decided** (run stopped) |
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
| `make signoff` | both levels from an empty build folder: the frozen flow, `signoff run signoff/thames_dhr.toml`, the own checks, then `make eco`, `signoff run signoff/thames_dhr_eco.toml` and the same own checks, with steps that share no file side by side; RECORD=1 renews runs/signoff.csv, and RELEASE=1 adds a run of each level with the release bars |

## Known weaknesses and open items

- thames_dhr_eco is not signed off (signoff/pending): hold -2.6 ps at FF on
  one frozen path, frozen clock arrivals moved by up to 10.4 ps, and the
  command's gatesim, mutants and drc checks undecided on release-1.0's ECO
  database, whose runs were stopped before they ended.
- The ECO binds its cones to frozen nets by simulated value and structure.
  Only the command's equivalence check proves the result, and on eco-11e it
  did not: random vectors missed differences in rarely reached states, a
  net kept its name while its function moved, and split clock gates kept
  their old enables (runs/eco-11.rst, section 4).
- The late change's full detailed route lays every frozen net anew, frozen
  clock nets included; a route that keeps them has not been made.
- The late change adds 490.4 um2 (target about 450) and 244 buffers that shield
  frozen nets, which cost frozen paths a few picoseconds each.
- The lane hold slows runs of flagged draws of one or two bindings to four
  draws in six cycles per lane (specification section 17.3).
- The ring_clk branch of the two added command-crossing flops arrives 45 ps
  after its frozen partners.
- The queue proof (`make eco-equiv-queue`) assumes, as the count holds,
  that no write meets a full queue.
- Both levels from an empty folder took 5 h 10 min in release-1.0, and the
  ECO level's two sign-off runs side by side did not end within the
  session; the ECO's hold round spends 29 minutes routing seven buffers
  over the whole die (runs/release-1.0.rst).
- Bench case plain_leave (E22) catches its fault as a stalled lane, not as
  the lost mask of its counterexample (specification section 18.5).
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
