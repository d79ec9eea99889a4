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
20 SRAM macros.

![Placed trial netlist, coloured by unit](runs/place-trial.png)

The picture is the placed trial netlist (run place-16): cache data and tag
macros in the south-west, the reorder buffers in the centre, the shadow sets
in the north, the miss tracker (red) and hazard table (orange) under the L2
pins in the south-east, and the emitter (brown) at the east edge. The green
bar is the placement blockage kept for the late change.

## Status

The design is **not signed off**. The trial netlist is placed and meets the
placement timing goal. A first clock tree is built (run cts-split): setup
after the tree is -87.6 ps at SS, on clock-gate enables that need an RTL
change, and hold is met at FF with a 10 ps margin. Global routing finished
with no overflow, but its repair was stopped, and detailed routing, GDS and
the full `signoff run` have not been run, so the layout, power and deck
checks below are open.

The figures in this README come from the runs named in each row: the
placement runs on commit 7c38a2a, the function checks (bench, mutants,
coverage) on commit 5138151, and run cts-split on the flow of this commit. Runs are recorded in [runs/](runs/README.rst).

| Target | Specification | Measured | Run |
|---|---|---|---|
| Core clock | 1176 ps, setup at SS with 5% OCV | WNS +5.1 ps, TNS 0 at placement (ideal clocks) | place-16 |
| Ring clock | 5 ns | met at placement (2.8 ns of slack on the ring port) | place-16 |
| 64-binding all-hit draw | at most 32 cycles | 32 cycles | bench workload |
| Hit latency, intake to first update | at most 8 cycles | 7 cycles | bench workload |
| Testbench | every run passes on the RTL | 11 of 11 runs pass | signoff bench |
| Mutants | 26 of 30, and 14 of 20 in control logic | 30 of 30, 20 of 20 | signoff mutants |
| Coverage | 90% of lines and branches | 100% of 747 lines, 100% of 398 branches | signoff coverage |
| SLVT share | at most 32% of cells | 8.4% | place-16 |
| Outline | 1:2 at 53% utilization | core 151.2 x 302.4 um, 52.8% | place-16 |
| Size | about 50,000 cells | 66,095 synthesized, 69,106 placed | synth-16, place-16 |
| MSHR entries | 16 to 48 | 16 | synth-16 |
| Hold at SS and FF | met | not run (no clock tree yet) | - |
| Static IR drop | at most 3% per rail | not run | - |
| Routing layers | signals on M1 to M7 | set in the flow, not routed yet | - |
| DRC, LVS, antennas | clean | not run | - |

Flat timing across a hierarchy does not apply, because the block is one flat
level with no hardened partition.

## Tools

The project needs these installed tools: the `signoff` command (the
project's sign-off, `signoff help`), OpenROAD-flow-scripts with OpenROAD and
Yosys (in `$FLOW_HOME`), Verilator, Icarus Verilog, KLayout's Python module
(`$PYTHON_EXE`), and Debian's `rumur` for `make model`, which installs it
when it is missing.

## Use

The test command is `bash .ci/run`. It runs `signoff run
signoff/thames_dhr.toml --only lock,design,bench,coverage,mutants`, the flow through
detailed placement, `signoff run --early` on the placed database, the
floorplan and scan check, and the SLVT share check.

| Target | What it does |
|---|---|
| `make lint` | Verilator lint of the RTL |
| `make cases` | regenerates tests/cases from the reference model |
| `make bench` | the testbench on the RTL through `signoff` |
| `make mutants` | bench and mutants through `signoff` |
| `make model` | the two Murphi models (outside CI, about 8 minutes) |
| `make place` | synthesis, floorplan and placement into build/thames_dhr |
| `make report-place` | worst paths at placement |
| `make check-floorplan`, `make check-vt` | floorplan, scan and SLVT checks |
| `make signoff` | `signoff run signoff/thames_dhr.toml` (needs the routed database) |

## Layout of the repository

| Folder | Contents |
|---|---|
| rtl/ | the RTL, one module per file; rtl/models/ holds own models of the SRAM macros |
| tb/ | the self-checking testbench |
| model/ | the Python reference model and the Murphi models |
| tests/ | the case generator; tests/cases/ holds its output |
| constraints/ | SDC for the func and shift modes |
| flow/ | the ORFS configuration and the Tcl flow library |
| scripts/ | own checks: floorplan and scan, SLVT share |
| signoff/ | the sign-off configuration and the specification's limits |
| doc/ | specification, interface, integration notes, design review |
| runs/ | run table, run records and the layout picture |
