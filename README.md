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

The design is **not signed off**. The RTL is frozen at commit 6bc6194, and
later RTL changes need a reason from a report, a review or a failing test.
The outline is fixed in `flow/setup.tcl` from the frozen netlist: 9,488 um2
of scan-netlist cells and 14,673 um2 of macros at 53% give a 1:2 core of
151.2 x 302.4 um (52.8%) in a die of 153.36 x 306.72 um (47,040 um2).

The frozen netlist is placed, and its clock tree (run cts-enables) meets
setup at SS with 0.03 ps to spare. Hold after the tree is -81.4 ps, on about
180 scan inputs whose repair the flow refused at zero setup margin. Global
routing (run grt-2) has no overflow, and its setup repair reached +0.21 ps,
but its hold repair had not ended, so detailed routing, the GDS and the full
`make signoff` have not been run on the frozen netlist, and the layout,
power, deck and scan-shift rows below are open.

The figures in this README come from the runs named in each row: the
placement and tree runs (place-16c, cts-enables) and the function checks
(bench, mutants, coverage, four-state check) on commit 6bc6194, with the flow
of this commit. Runs are recorded in [runs/](runs/README.rst).

| Target | Specification | Measured | Run |
|---|---|---|---|
| Core clock | 1176 ps, setup at SS with 5% OCV | WNS +0.03 ps, TNS 0 after the clock tree (placement parasitics) | cts-enables |
| Ring clock | 5 ns | met after the clock tree | cts-enables |
| Port registers | within 58.8 ps of the mean clock arrival | -33.3 to +14.6 ps at SS, -19.9 to +9.4 ps at FF | cts-enables |
| Hold at SS and FF | met | -81.4 ps after the tree, on scan inputs | cts-enables |
| 64-binding all-hit draw | at most 32 cycles | 32 cycles | bench workload |
| Hit latency, intake to first update | at most 8 cycles | 7 cycles | bench workload |
| Testbench | every run passes on the RTL | 11 of 11 runs pass | signoff bench |
| Mutants | 26 of 30, and 14 of 20 in control logic | 30 of 30, 20 of 20 | signoff mutants |
| Coverage | 90% of lines and branches | 100% of 751 lines, 100% of 402 branches | signoff coverage |
| Control outputs after reset | never unknown | 10 of 10 known over 1,119 cycles (RTL) | make check-xprop |
| SLVT share | at most 32% of cells | 7.3% | place-16c |
| Outline | 1:2 at 53% utilization | core 151.2 x 302.4 um, 52.8% | place-16c |
| Size | about 50,000 cells | 68,961 placed | place-16c |
| MSHR entries | 16 to 48 | 16 | synth-16 |
| Scan shift | every chain shifts | 16 of 16 chains on the placed database of the trial netlist; not run on a routed one | make check-scan |
| Static IR drop | at most 3% per rail | not run | - |
| Global route | no overflow | 0 overflow on M2 to M7, 82,232 nets | grt-2 |
| Routing layers | signals on M1 to M7 | M2 to M7 at global route; not routed in detail yet | grt-2 |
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
signoff/thames_dhr.toml --only lock,design,bench,coverage,mutants`, the
four-state check, the flow through detailed placement, `signoff run --early`
on the placed database, the floorplan and scan check, and the SLVT share
check.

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
| `make cts`, `make grt`, `make route`, `make finish` | the later stages, each redone only when its inputs change |
| `make check-clocks` | port register and SRAM clock arrivals (CLOCK_STAGE=cts or finish) |
| `make check-scan` | shifts a pattern through every scan chain of the final netlist |
| `make check-xprop` | four-state check of the control outputs after reset |
| `make bumps` | regenerates the supply feed points of the sign-off configuration |
| `make signoff` | the flow to GDS, `signoff run signoff/thames_dhr.toml` in full, then the own checks (scan shift, four-state, SLVT share, floorplan and utilization, clock arrivals); RECORD=1 renews runs/signoff.csv |

## Layout of the repository

| Folder | Contents |
|---|---|
| rtl/ | the RTL, one module per file; rtl/models/ holds own models of the SRAM macros |
| tb/ | the self-checking testbench; tb/xprop/ holds the four-state check's bench |
| model/ | the Python reference model and the Murphi models |
| tests/ | the case generator; tests/cases/ holds its output |
| constraints/ | SDC for the func and shift modes |
| flow/ | the ORFS configuration and the Tcl flow library |
| scripts/ | own checks: floorplan and scan, SLVT share, scan shift, four-state, clock arrivals, bump feed points |
| signoff/ | the sign-off configuration and the specification's limits |
| doc/ | specification, interface, integration notes, design review |
| runs/ | run table, run records and the layout picture |
