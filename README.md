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

The frozen database is laid out from the RTL of release 1.0. A later fix of
specification section 12.3 (a pending configuration image is applied only
at a draw start, never in the gap between two beats of one draw) is made
as an ECO on its routed database by the flow's fix stage (`make fix`),
which moves two gate inputs and removes one gate. The frozen sign-off
configuration checks the result against a synthesis of the fixed RTL.

<img src="runs/release-1.0-eco-layout.png" alt="Final late-change layout of run release-1.0" width="300">

The picture is the late change's final database of run release-1.0
(`make eco-image`), from the RTL before the fix: the frozen cells in grey,
the 3,419 cells that the ECO added in black (most in the free rows of the
north-west), the SRAM macros hatched and the late change's placement
blockage in green.

## Status

Neither level is signed off for the current RTL. Every figure in the
table below is release 1.0's (commit 3db9cbc), from the RTL before the
configuration-apply fix.

Run signoff-12 (runs/signoff-12.rst) rebuilt release 1.0's frozen database
from the base RTL on this flow, stage by stage with the same digests, and
its threshold swaps gave release 1.0's six swaps and slack (+15.61 ps
setup at SS, +0.32 ps hold at FF on the flow's extraction). The fix stage
then moved the two gate inputs, removed the gate and routed the changed
nets to 0 violations, and the flow's extraction of the fixed database read
+15.43 ps setup at SS and +0.30 ps hold at FF. Its finishing steps ended,
but the sign-off command and the own checks, started side by side in the
one build folder, raced on a stage checksum file and were stopped, so the
fixed database has no sign-off run and no own checks yet. A new run of the frozen flow from the fixed RTL
(signoff-11) missed setup by 147.7 ps and is not the way taken.

The late change has not been built on the fixed frozen database. `make
signoff` builds both levels in order, the late change with the held route
(ECO_ROUTE_HOLD = signal), which has not yet run to its end. Release 1.0's
late change missed hold by 2.6 ps at FF (signoff/pending).

Release 1.0 is run release-1.0 (runs/release-1.0.rst), `make signoff` of
both levels in one fresh clone of commit 3db9cbc. Its frozen level was
signed off with the release bars, and its late change was not.

## Targets and results

Each figure names the run that made it. Both columns are run release-1.0
(commit 3db9cbc, runs/release-1.0.rst), from its second session's
`--record` runs and own checks. Its frozen figures equal run signoff-10's
(commit 94f1bf3); the late change's figures are its first routed database
of the edit list of commit eeb583d.

| Target | Specification | Frozen (release-1.0, before the fix) | Late change (release-1.0, before the fix) |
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
| Testbench on the RTL | every run passes | 11 of 11 tests (bench 15 of 15 items) | 12 of 12 tests (bench 16 of 16 items; late cases Q1 to Q9; lone_leave and plain_leave joined after the run's commit) |
| Testbench on the netlists | every run passes | 22 of 22 (11 tests on each netlist, four starts each) | 24 of 24 (12 tests on the synthesized and the final netlist, four starts each) |
| Mutants, coverage | 85%/70% of mutants, 90% of lines and branches | pass | pass (mutants 100%, lines and branches 100%) |
| Equivalence | final netlist equals synthesis and RTL | pass | pass (12,139 registers against synthesis, 12,405 against the RTL) |
| Control outputs after reset | never unknown | 10 of 10 (check-xprop) | 10 of 10 (check-xprop) |
| Scan shift | every chain shifts | 16 of 16 (check-scan) | 16 of 16 (check-scan) |
| SLVT share | at most 32% of cells | 7.9% (check-vt) | 8.0% of 87,875 (check-vt) |
| Outline | 1:2 at 53% utilization | core 151.2 x 302.4 um, 52.8% | same outline |
| Size | about 50,000 cells | 65,632 synthesized | 3,419 added cells, 490.4 um2; 87,875 cells (check-vt) |
| Power | reported | 125.2 mW at TT | 126.7 mW at TT |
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
| `make eco` | the late change's database: `eco-synth`, `eco-db` (edit list, placement and global route, then repair and timing in sessions of their own), `eco-route` (held route, ECO_ROUTE_HOLD = signal, clock or none), `eco-vtswap`, `eco-hold` (one hold round on the routed database, its buffers routed with every other wire held), `eco-finish` and `eco-instances` |
| `make eco-route-clocks`, `make eco-route-drc` | check-clocks on the held route's database before the swaps, and the router's rule check of the frozen final database beside the route's own |
| `make views`, `make views-eco` | hand-off views of either final database, read back (integration notes, section 9) |
| `make check-scan`, `make check-xprop`, `make check-vt`, `make check-floorplan`, `make check-clocks` | the project's own checks of what the command does not measure |
| `make signoff` | both levels from an empty build folder: the frozen flow, `signoff run signoff/thames_dhr.toml`, the own checks, then `make eco`, `signoff run signoff/thames_dhr_eco.toml` and the same own checks, with steps that share no file side by side; RECORD=1 renews runs/signoff.csv, and RELEASE=1 adds a run of each level with the release bars |

## Known weaknesses and open items

- The late change has not been built on the fixed frozen database, so it is
  not signed off for the current RTL (see Status).
- The fix stage finds its gate by instance name (_112063_) in the rebuilt
  database and checks its connections first. On any other netlist it stops
  (on signoff-11's placed database: "fix: no AO21 gate _112063_").
- A new run of the frozen flow from the fixed RTL (run signoff-11) changed
  the whole synthesized netlist and missed setup by 147.7 ps after its
  detailed route, against +15.6 ps for the base netlist. flow/vt_swap.tcl
  then stopped with `invalid command name "NULL"` after 56 swaps; the error
  was not traced (runs/signoff-11.rst).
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
- Two makes in one build folder at once can race on a stage's checksum
  file (`*.sum.new`) and remake a stage under a running check (run
  signoff-12). `make signoff` runs its steps that share a folder one after
  another.
- A full `make signoff` of both levels from an empty build folder takes
  longer than a working session: the base frozen flow alone took 2 h 40
  min, and release 1.0's late change about 3 h more.
- thames_dhr_eco is not signed off (signoff/pending): hold -2.6 ps at FF on
  one frozen path in func and shift mode, which the hold round's own route
  left worse than the threshold swaps had, and frozen clock arrivals moved
  by up to 10.4 ps (check-clocks), both in run release-1.0. The hold round
  now buffers below a 5 ps margin and routes only its buffers, with every
  other wire held, but it has not yet run on a held-route database.
- The ECO binds its cones to frozen nets by simulated value and structure.
  Only the command's equivalence check proves the result, and on eco-11e it
  did not: random vectors missed differences in rarely reached states, a
  net kept its name while its function moved, and split clock gates kept
  their old enables (runs/eco-11.rst, section 4).
- `make eco-route` now holds every frozen clock net that the ECO did not
  change, as drawn, and routes the rest in a scratch session
  (runs/eco-12.rst). Its first route, eco-12a, started as release-1.0's
  had (39,221 violations after the first pass) but stayed at 17 from the
  eighth pass on, most likely on held clock wires over the ECO's new
  cells, so no held-route database has been through the threshold swaps,
  the hold round or the command's run, and the late change's figures in
  this README are still release-1.0's. The signal variant (eco-12b), which
  also holds the untouched frozen signal nets, began with a third of that
  first-pass count (12,991) but stood at 12 to 14 violations from its
  tenth pass on; it was stopped after its sixteenth, before its rule check
  and mending passes.
- The router skips some rules against the special wires that stand for
  held nets (a corner spacing to a held clock net, seen on the platform's
  gcd). drt::check_drc reads each spliced database, and mending passes
  route the nets that it names again, the held ones among them last.
- The late change adds 490.4 um2 (target about 450) and 244 buffers that shield
  frozen nets, which cost frozen paths a few picoseconds each.
- The lane hold slows runs of flagged draws of two bindings to four draws in
  six cycles (specification section 17.3). Draws of one binding run at one
  a cycle, flagged or not.
- The ring_clk branch of the two added command-crossing flops arrives 45 ps
  after its frozen partners.
- The queue proof (`make eco-equiv-queue`) assumes, as the count holds,
  that no write meets a full queue.
- The release run does not fit one session: both levels' stages and own
  checks from an empty folder took 5 h 10 min, and its sign-off runs were
  made by a second `make signoff RECORD=1` in a second session (1 h 1 min,
  no stage remade). The ECO's hold round spends 29 minutes routing seven
  buffers over the whole die (runs/release-1.0.rst).
- Release 1.0's bench is commit 3db9cbc's, without the late cases
  lone_leave and plain_leave, which CI runs on later commits.
- The ECO level's record check fails on the current bench until a
  `--record` run renews two rows of runs/signoff.csv: lone_leave and
  plain_leave now run ahead of the late workload, which starts at
  49,481 ns and ends at 53,233 ns (`make eco-bench` on commit dc1f24f's
  bench) against the 47,651 and 51,398 ns that release-1.0 recorded.
- Bench case plain_leave (E22) catches its fault as a stalled lane, not as
  the lost mask of its counterexample (specification section 18.5).
- Hold at FF of the frozen block is met by 0.3 ps only, after threshold
  swaps; the command's DRC draws 100 of 496 windows a run.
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
  is left as it is.
- Weaknesses recorded before release 1.0 are kept in runs/history.rst.
- Two locked limits are not what they may seem, though neither misstates
  the requirements. `cells = 100000` is a ceiling at twice the
  requirements' estimate of about 50,000 cells, not a target; the block
  synthesizes to 65,632 cells. The scan ports' locked budgets cover shift
  mode only and leave func mode to the project, whose func configuration
  gives scan_* the intake's 530 ps.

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
