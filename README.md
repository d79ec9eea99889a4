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

![Final layout of run signoff-1, coloured by unit](runs/signoff-1-layout.png)

The picture is the final database of run signoff-1, fill and taps left out:
cache data and tag macros in the south-west, the ROB register files in the
centre, the shadow sets in the north, the miss tracker (red) and hazard
table (orange) under the L2 pins in the south-east, and the emitter (brown)
at the east edge. The green bar is the placement blockage kept for the late
change.

## Status

The design is **not signed off**. The RTL is frozen at commit 6bc6194, and
later RTL changes need a reason from a report, a review or a failing test.
The outline is fixed in `flow/setup.tcl` from the frozen netlist: 9,488 um2
of scan-netlist cells and 14,673 um2 of macros at 53% give a 1:2 core of
151.2 x 302.4 um (52.8%) in a die of 153.36 x 306.72 um (47,040 um2).

The first full pass (run signoff-1) rebuilt the frozen netlist from a clean
clone of commit 6ecbba4 to GDS (2 h 01 min on 8 threads) and ran `make
signoff` in full: the verdict is SIGNOFF FAIL, with 25 checks passing and
`slack`, `electrical` and `ir` failing. Each miss stands in signoff/pending
with its figure: setup -58.2 ps at SS over 155 endpoints, hold -2.3 ps on two
scan inputs, 68 pins over the slew limit, 16 scan outputs without a port
buffer, and a static drop of 4.46% (VDD) and 4.04% (VSS) against 3% at the
ROB register files in the centre of the die. The own checks all passed on
the final database. A scripted timing ECO on the routed database
(`make repair`, runs/signoff-1.rst section 8) cleared the slew, port-buffer
and hold misses and brought setup to -13.3 ps over 13 endpoints (run
signoff-2), but its rerouted database broke the routing rules in thousands
of places and lost 12 wires in the GDS, so it stays out of the default flow
(REPAIR_IN_FLOW=0) and the release result is signoff-1.

The figures in this README come from the runs named in each row: signoff-1
(flow and configuration of commit 6ecbba4, RTL of 6bc6194), the clock
report corrected in a later commit and run again on signoff-1's final
database, and the function checks of that run. Runs are recorded in
[runs/](runs/README.rst); figures in runs/signoff.csv are signoff-1's.

| Target | Specification | Measured | Run |
|---|---|---|---|
| Core clock | 1176 ps, setup at SS with 5% OCV | WNS -58.2 ps, 155 of 27,297 endpoints miss (pending) | signoff-1 |
| Ring clock | 5 ns | met | signoff-1 |
| Hold at SS and FF | met | -0.19 ps at SS, -2.3 ps at FF, on scan inputs (pending) | signoff-1 |
| Shift mode | 10 ns, setup and hold | setup +5.53 ns; hold as func (pending) | signoff-1 |
| Port registers | within 58.8 ps of the mean clock arrival | +54.7 ps worst at SS, +45.5 ps at FF | signoff-1, make check-clocks |
| SRAM clock pins | ahead of the flops | 33.6 to 86.4 ps ahead at SS | make check-clocks on signoff-1 |
| Slew and capacitance | Liberty's limits | 68 pins over 0.32 ns at SS (pending); capacitance met | signoff-1 |
| Port buffers | every port | 16 scan outputs without (pending) | signoff-1 |
| 64-binding all-hit draw | at most 32 cycles | 32 cycles | signoff-1 goals |
| Hit latency, intake to first update | at most 8 cycles | 7 cycles | signoff-1 goals |
| Testbench | every run passes on the RTL and both netlists | 15 of 15 bench items on the RTL, 22 of 22 gate-level items | signoff-1 |
| Mutants | 85% of 30, 70% of 20 in control logic | 30 of 30, 20 of 20 | signoff-1 |
| Coverage | 90% of lines and branches | 100% of 751 lines, 100% of 402 branches | signoff-1 |
| Equivalence | final netlist equals synthesis and RTL | proved; 2 of 38,851 RTL compare points by 20,000 random cycles | signoff-1 |
| Control outputs after reset | never unknown | 10 of 10 known over 1,119 cycles, RTL and final netlist | make check-xprop in signoff-1 |
| Scan shift | every chain shifts | 16 of 16 chains on the final netlist | make check-scan in signoff-1 |
| SLVT share | at most 32% of cells | 7.3% of 79,658 | make check-vt in signoff-1 |
| Outline | 1:2 at 53% utilization | core 151.2 x 302.4 um, 52.8% | place-16c |
| Size | about 50,000 cells | 60,811 without buffers and ties (66,456 synthesized) | signoff-1 |
| Power | reported | 124.7 mW at TT on the workload | signoff-1 |
| Static IR drop | at most 3% per rail | VDD 4.46%, VSS 4.04% (pending) | signoff-1 |
| Global route | no overflow | 0 overflow on M2 to M7 | signoff-1 (grt-3) |
| Routing | signals on M1 to M7, no open or short | M2 to M7, 0 opens, 0 shorts, 0 rule violations | signoff-1 |
| DRC, LVS | clean | DRC pass (100 of 496 windows), LVS pass (connectivity; the kit has no LVS deck) | signoff-1 |
| Antennas | clean | not applicable: the kit has no antenna rules | signoff-1 |
| MSHR entries | 16 to 48 | 16 | synth-16 |

Flat timing across a hierarchy does not apply, because the block is one flat
level with no hardened partition. The SDC sets no clock-path slew limit, so
the project has no own clock-slew check; the command's `clocks` check holds
the tree to 60 ps at TT, and passed in signoff-1.

## Known weaknesses

- The shadow write queue as built (one entry per macro, writes first)
  differs from the reads-first queue that the pipeline Murphi model checked.
- No directed case covers a configuration change at a draw boundary while
  the second lane's binding starts the next draw; its mutant is caught only
  by the throughput bound.
- Synthesis removes the header's draw_id and rebind_all bits, which nothing
  reads yet.
- The four-state check covers one reset scenario (both resets together from
  all-X). The scan-shift check simulates shift only, at zero delay.
- The bump array (43.2 um per rail on the M9 straps) is the project's
  assumption (integration notes, section 7); against it the drop is over the
  limit at the ROB register files.
- The flow's hold repair works before extraction, at a 10 ps margin, and
  two scan inputs still missed hold by up to 2.3 ps at sign-off; its setup
  read at global route (+0.03 ps) was 58 ps better than the extracted result.
- The detailed router, given a routed database with only the changed nets'
  wires removed, broke 6,703 nets and crashed; the timing ECO round
  therefore routes every net again (about an hour). That full reroute
  (run signoff-2) ended clean in the router's own count but broke the
  command's routing and DRC checks in thousands of places and lost 12
  wires in the GDS, for a cause not yet found.
- Until commit 88c579d the clock report timed a routed database
  without its extracted wires, so its figures in run signoff-1's log are
  low by a third; runs/signoff-1.rst gives the corrected ones.
- The command's DRC ran on 100 of the die's 496 windows, and two of the RTL
  compare points (u_config_cdc.command_held[2] and [3]) rest on 20,000
  random cycles rather than a proof.
- Macro power and drop are estimates from the stated macro power, since the
  macros' views are typical only.
- `duplicates` reports repeated port lists (tb/xprop and tb against the
  top), the two SRAM wrappers and models, a clock-root walk in
  scripts/scan_shift_trace.py like the one in scripts/check_floorplan.py,
  and the KLayout view set-up in scripts/map_image.py like
  flow/layout_image.py's; they are left as they are.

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
| `make cts`, `make grt`, `make route`, `make repair`, `make finish` | the later stages, each redone only when its inputs change; `repair` is one scripted timing ECO round on the routed database (port buffers, slew, setup and hold repair, then a full detailed route along the new global route); it feeds `finish` only with REPAIR_IN_FLOW=1, and otherwise writes 5_5_repair.odb beside the routed database |
| `make defs` | a DEF beside the database of each stage |
| `make image-final`, `make map-wires` | the layout picture of the final database, and its routed-wire map (share of each 5 um tile's tracks on the fullest layer) |
| `make map-drop` | maps of the static drop per 5 um tile from the last `signoff run`'s IR check |
| `make check-clocks` | port register and SRAM clock arrivals (CLOCK_STAGE=cts or finish) |
| `make check-scan` | shifts a pattern through every scan chain of the final netlist |
| `make check-xprop` | four-state check of the control outputs after reset |
| `make bumps` | regenerates the supply feed points of the sign-off configuration |
| `make signoff` | the flow to GDS, the DEFs, `signoff run signoff/thames_dhr.toml` in full, then the own checks (scan shift, four-state, SLVT share, floorplan and utilization, clock arrivals); RECORD=1 renews runs/signoff.csv |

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
