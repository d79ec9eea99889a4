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

The frozen database is laid out from rtl/ with flow/fix.patch taken back,
that is without the rule of specification section 12.3 that a pending
configuration image is applied only at a draw start, never in the gap
between two beats of one draw. The flow's fix stage (`make fix`) makes
that change as an ECO on the routed database: it moves two gate inputs
and removes one gate. The frozen sign-off configuration checks the result
against a synthesis of rtl/ itself, and the late change is built on it.

<img src="runs/signoff-14-eco-layout.png" alt="Final late-change layout of run signoff-14" width="300">

The picture is the late change's final database of run signoff-14
(`make eco-image`): the frozen cells in grey, the 3,352 cells that the
ECO added in black (most in the free rows of the north-west), the SRAM
macros hatched and the late change's placement blockage in green. The
frozen final database, the same file in runs signoff-13 and signoff-14,
is runs/signoff-13-layout.png (`make image-final`).

## Status

Every figure in this README and in the integration notes is run
signoff-14's (runs/signoff-14.rst): `make signoff RECORD=1` of both
levels in a clean clone of commit 11cda53, on a copy of run signoff-13's
build folder. The frozen level's stages and the late change's stages up
to its first hold round are signoff-13's databases, whose inputs did not
change; the second hold round and the finishing steps were made in the
same folder by the run's second start (commit 2ca3445), whose sign-off
run failed only on a pending row that nothing failed under any longer.
The last start found every stage current and made both levels' sign-off
runs and own checks. A run of both levels from an empty build folder
takes longer than a working session and has not been made for these
databases.

- **thames_dhr, the frozen level, with the configuration-apply fix:
  signed off.** SIGNOFF PASS (28 checks passed, six not applicable), and
  the own checks pass.
- **thames_dhr_eco, the late change built on that database: signed off
  by the command, with one own check open.** SIGNOFF PASS (29 checks
  passed, five not applicable). check-clocks fails: the late change's
  route lays every frozen clock net anew, and 5,432 frozen flops arrive
  more than 1 ps away from the frozen level's arrivals at SS (worst
  11.84 ps) and 4,985 at FF (worst 7.08 ps). That item stands in
  signoff/pending. The other own checks pass.

## Targets and results

Each figure is run signoff-14's (commit 11cda53, runs/signoff-14.rst),
from its `--record` runs of the sign-off command and its own checks.

| Target | Specification | Frozen (signoff-14) | Late change (signoff-14) |
|---|---|---|---|
| Core clock, setup at SS with 5% OCV | 1176 ps | met, +15.4 ps | met, +3.2 ps |
| Ring clock | 5 ns | met | met |
| Hold at SS, TT and FF | met | met, +0.3 ps at FF after six swaps; +21.9 ps SS, +11.4 ps TT | met, +5.0 ps at FF after two hold rounds; +21.8 ps SS, +11.1 ps TT |
| Shift mode | 10 ns, setup and hold | met | met |
| Port registers | within 58.8 ps of the mean arrival | -33.1 to +23.4 ps at SS (check-clocks) | -35.2 to +21.8 ps at SS, -23.9 to +25.9 ps at FF (check-clocks) |
| Frozen clock arrivals (late change) | within 1 ps of the frozen level | n/a | **not met: 5,432 flops over 1 ps at SS (worst 11.84 ps), 4,985 at FF (worst 7.08 ps)** (check-clocks; signoff/pending) |
| Slew, capacitance, fan-out | Liberty's limits | met | met |
| 64-binding all-hit draw | at most 32 cycles | 32 | 32; flagged draw 32 |
| Hit latency | at most 8 cycles | 7 | 7 |
| Testbench on the RTL | every run passes | 11 of 11 tests (bench 15 of 15 items) | 12 of 12 tests (bench 16 of 16 items) |
| Testbench on the netlists | every run passes | 22 of 22 (11 tests on the synthesized and the final netlist, four starts each) | 24 of 24 (12 tests on each netlist, four starts each) |
| Mutants, coverage | 85%/70% of mutants, 90% of lines and branches | mutants 100% (30 of 30, control 20 of 20), lines and branches 100% | mutants 100% (30 of 30, control 20 of 20), lines 841 of 841, branches 439 of 439 |
| Equivalence | final netlist equals synthesis and RTL | pass (11,685 registers against the synthesis of the fixed RTL, 11,951 against the RTL) | pass (12,139 registers against the synthesis of the patched RTL, 12,405 against the RTL) |
| Control outputs after reset | never unknown | 10 of 10 (check-xprop) | 10 of 10 (check-xprop) |
| Scan shift | every chain shifts | 16 of 16 (check-scan) | 16 of 16 (check-scan) |
| SLVT share | at most 32% of cells | 7.9% of 84,600 (check-vt) | 8.0% of 87,772 (check-vt) |
| Outline | 1:2 at 53% utilization | core 151.2 x 302.4 um, 52.8% | same outline |
| Size | about 50,000 cells | 64,449 synthesized (fixed RTL) | 68,498 synthesized; 3,352 cells added, 483.0 um2 |
| Power | reported | 125.2 mW at TT | 126.6 mW at TT |
| Static IR drop | at most 3% per rail | VDD 2.33%, VSS 2.07% | VDD 2.33%, VSS 2.07% |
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
| `make place`, `make cts`, `make grt`, `make route`, `make vtswap`, `make fix`, `make finish` | the frozen flow by stage into build/thames_dhr, each stage redone only when its inputs change; it synthesizes the RTL before the configuration-apply fix (rtl/ with flow/fix.patch taken back), and `fix` makes the fix as an ECO on the routed database |
| `make fix-synth` | synthesis of the fixed RTL, which the frozen level's equivalence check reads |
| `make eco-tree`, `make eco-bench`, `make eco-mutants` | the late change's patched copy and its function checks |
| `make eco-equiv-queue` | proof that the registered queue removal keeps dhr_rebind's outputs |
| `make eco` | the late change's database: `eco-synth`, `eco-db` (edit list, placement and global route, then repair and timing in sessions of their own), `eco-route` (the whole block's detailed route; ECO_ROUTE_HOLD = signal or clock selects the held route), `eco-vtswap`, `eco-hold` (a hold round on the routed database, then its detailed route), `eco-hold2` (a second round on the first's routed result), `eco-finish` and `eco-instances`; each stage after synthesis is redone when the checksum of its scripts and settings changes |
| `make eco-except` | the frozen cells that the ECO removed, from its log, in the form of the ECO configuration's [frozen] except list |
| `make eco-route-clocks`, `make eco-route-drc` | for the held route only: check-clocks on its database before the swaps, and the router's rule check of the frozen final database beside the route's own |
| `make views`, `make views-eco` | hand-off views of either final database, read back (integration notes, section 9) |
| `make check-scan`, `make check-xprop`, `make check-vt`, `make check-floorplan`, `make check-clocks` | the project's own checks of what the command does not measure |
| `make signoff` | both levels from an empty build folder: the frozen flow, `signoff run signoff/thames_dhr.toml`, the own checks, then `make eco`, `signoff run signoff/thames_dhr_eco.toml` and the same own checks, with steps that share no file side by side; RECORD=1 renews runs/signoff.csv, and RELEASE=1 adds a run of each level with the release bars |

## Known weaknesses and open items

- thames_dhr_eco's frozen clock arrivals are not held (check-clocks,
  signoff/pending): its route removes and lays anew every frozen clock
  net, and the held route that would keep them does not converge (below).
- A hold round's route moves endpoints that it gave no buffer: in
  signoff-14 the first round's route moved two of them by -7.86 and
  -7.15 ps at FF, past its 5 ps margin, and one to -0.05 ps. The second
  round buffered that one, and the command then read +5.0 ps; the moves
  of the second round's own route were not read by a third round, only by
  the command's run.
- The frozen database is laid out from the RTL before the
  configuration-apply fix, and the fix stage makes the fix on the routed
  database. It finds its gate by instance name (_112063_) and checks its
  connections first; on any other netlist it stops (on signoff-11's placed
  database: "fix: no AO21 gate _112063_").
- A layout of the fixed RTL from synthesis on is not closed: its flat
  synthesis changes the whole netlist, and run signoff-11 missed setup by
  147.7 ps after detailed route. flow/vt_swap.tcl then stopped with
  `invalid command name "NULL"` after 56 swaps; the error was not traced
  (runs/signoff-11.rst).
- config_busy clears once an image is staged in clk, before it is applied,
  so software cannot see whether an image is in force. A draw whose later
  beats never come keeps a staged image waiting, and STATUS does not show
  it.
- The gap trials of the order run leave out a change of CREDITS or ROOT_SIG
  in the gap, a reset of either domain while the image waits, an image that
  arrives exactly at a header or last-beat edge, writes while the header
  beat's misses are in flight, and seeds other than 1. The fixed RTL always
  gives the held draw the old image, so the bench's acceptance of the new
  image for the whole draw is never exercised.
- Two makes started by hand in one build folder while a stage is out of
  date both remake that stage, one under the other. `make signoff` starts
  its side-by-side steps only on stages that are current.
- A full `make signoff` of both levels from an empty build folder takes
  longer than a working session: run signoff-12 took 3 h 53 min from
  synthesis to the end of the fix stage, and in run signoff-13 the late
  change's database, route, swaps, hold round and finishing steps and both
  levels' sign-off runs took 3 h 11 min more (runs/signoff-13.rst), the
  late change's synthesis not counted. Runs signoff-13 and signoff-14
  began from earlier runs' stage databases (see Status); signoff-14's
  late-change stamps before the second hold round were adopted by hand
  (runs/signoff-14.rst, section 1).
- The ECO binds its cones to frozen nets by simulated value and structure.
  Only the command's equivalence check proves the result, and on eco-11e it
  did not: random vectors missed differences in rarely reached states, a
  net kept its name while its function moved, and split clock gates kept
  their old enables (runs/eco-11.rst, section 4).
- The late change's route removes every signal wire and routes the whole
  block again, so frozen clock and signal nets are laid anew. The held
  route, which keeps the wires of unchanged frozen nets, did not converge:
  in run signoff-13's first start (policy signal, commit 9403d1c) its first
  route stood at 25 violations after 20 passes, and drt::check_drc read
  2,515 on the spliced database, 1,078 of them between held nets alone
  (runs/signoff-13.rst, section 4). The router's rule check of the frozen
  final database alone, for comparison, has not run to its end (it was
  ended by the out-of-memory killer at 16.9 GB beside another route).
- The router skips some rules against the special wires that stand for
  held nets (a corner spacing to a held clock net, seen on the platform's
  gcd).
- The late change adds 483.0 um2 (target about 450), and 237 frozen nets
  drive their added loads through a buffer, which costs those frozen paths
  a few picoseconds each.
- The lane hold slows runs of flagged draws of two bindings to four draws in
  six cycles (specification section 17.3). Draws of one binding run at one
  a cycle, flagged or not.
- The ring_clk branch of the two added command-crossing flops arrives 45.6
  ps after its 21 frozen partners (217.3 against 171.7 ps at SS on the
  placement parasitics of the late change's database, which runs
  signoff-13 and signoff-14 share).
- The queue proof (`make eco-equiv-queue`) assumes, as the count holds,
  that no write meets a full queue.
- Bench case plain_leave (E22) catches its fault as a stalled lane, not as
  the lost mask of its counterexample (specification section 18.5).
- Hold at FF of the frozen block is met by 0.3 ps only, after threshold
  swaps (signoff-13 and signoff-14); the command's DRC draws 100 of 496 windows a run.
- `duplicates --change --base 54f4cbe` lists 30 pairs, most in the queue
  proof's miter (two port lists, and the reference module's copy of
  dhr_rebind's ports) or same-shape port lists of the RTL; flow/eco_procs.tcl's
  record of cells and nets repeats flow/repair.tcl's. They are left as they
  are. `duplicates --change --base dc1f24f` lists two pairs for the held
  route: flow/route_args.tcl repeats the router settings of
  flow/repair_route.tcl, a script of the frozen level that stays as it is,
  and scripts/splice_wires.py finds technology and block vias by two
  methods of the same shape.
- `duplicates --change --base 931c533` lists one pair: the fix stage's
  restart loop in flow/flow.mk has the shape of the repair round's, which
  is left as it is. `duplicates --change --base 10edc11` lists one: the
  second hold round's call of flow/eco_hold.tcl in the Makefile has the
  shape of the first round's; the two were not merged into one recipe,
  since the second round's recipe had run and a merged one would not have
  before landing.
- Weaknesses recorded before release 1.0 are kept in runs/history.rst.
- Two locked limits are not what they may seem, though neither misstates
  the requirements. `cells = 100000` is a ceiling at twice the
  requirements' estimate of about 50,000 cells, not a target; the block
  synthesizes to 64,449 cells. The scan ports' locked budgets cover shift
  mode only and leave func mode to the project, whose func configuration
  gives scan_* the intake's 530 ps.

### Scripts that the layout does not use

These stay in the tree; neither `make signoff` nor CI runs them.

- The held route of the late change (ECO_ROUTE_HOLD = signal or clock,
  ECO_HOLD_ROUTE_HOLD = kept): flow/held_prep.tcl, flow/check_drc.tcl,
  scripts/held_route.sh, scripts/held_route.py, scripts/splice_wires.py,
  scripts/wire_shapes.py and scripts/drc_pairs.py, with `make
  eco-route-clocks` and `make eco-route-drc`. They last ran in run
  signoff-13's first start, at commit 9403d1c, where policy signal was the
  default; that run was stopped in its first mending pass. Later commits
  run them when those settings are given on make's command line.
- The routed timing ECO round of the frozen level (`make repair`,
  REPAIR_IN_FLOW = 1, flow/repair.tcl): its last run is repair-6
  (runs/repair-eco.rst), at commit b63b138, and neither script has changed
  since.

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
