# ----------------------------------------------------------------------------
# Makefile : build, check and sign off the Thames-DHR block
# ----------------------------------------------------------------------------

SHELL      := /bin/bash
BUILD      ?= build
CONFIG     := signoff/thames_dhr.toml

.PHONY: all lint cases bench mutants model place early check signoff clean

all: place

# ----------------------------------------------------------------------------
# Function
# ----------------------------------------------------------------------------

# The kit ships Verilog of its RVT cells only. The LVT names used in the RTL
# are made from them at run time, outside the repository.
KIT_SEQ_MODEL := $(FLOW_HOME)/platforms/asap7/verilog/stdcell/asap7sc7p5t_SEQ_RVT_TT_220101.v

$(BUILD)/cells/seq_lvt.v: $(KIT_SEQ_MODEL)
	mkdir -p $(@D)
	sed 's/ASAP7_75t_R\b/ASAP7_75t_L/g' $< > $@
	echo '`verilator_config' > $(@D)/seq_lvt.vlt
	echo 'lint_off -file "*/seq_lvt.v"' >> $(@D)/seq_lvt.vlt

lint: $(BUILD)/cells/seq_lvt.v
	verilator --lint-only -Wall -Wno-DECLFILENAME -Wno-UNUSEDSIGNAL -Wno-SPECIFYIGN --top-module thames_dhr \
	    $(BUILD)/cells/seq_lvt.vlt $(BUILD)/cells/seq_lvt.v rtl/models/*.v rtl/*.v

cases:
	python3 tests/gen_cases.py

bench:
	signoff run $(CONFIG) --only lock,design,bench --out $(BUILD)/signoff/bench

mutants:
	signoff run $(CONFIG) --only lock,design,bench,mutants --out $(BUILD)/signoff/mutants

model:
	command -v rumur >/dev/null || (apt-get update -qq && apt-get install -y -qq rumur)
	$(MAKE) -C model/murphi model

# ----------------------------------------------------------------------------
# Implementation
# ----------------------------------------------------------------------------

include flow/flow.mk

# ----------------------------------------------------------------------------
# Sign-off
# ----------------------------------------------------------------------------

# The command's full run on the final database, then the project's own
# checks of what it does not measure. The late change's level follows: its
# ECO database on the frozen final one, the command's run on that, and the
# same own checks on its final database (SIGNOFF_ECO=0 leaves it out). Every
# step runs, and any failure fails the target. RECORD=1 renews
# runs/signoff.csv; RELEASE=1 adds a run of each level with the command's
# release bars, which compare the figures with that record. The command
# takes no --record in a release run, so with both a level is run twice,
# first to write the record and then with the bars.
#
# Steps that share no file run side by side: the ECO database is built
# (4 threads) while the command judges the frozen level; the frozen own
# checks (4 threads, a few GB) run beside the ECO's route and later stages;
# the ECO's own checks run beside the command's run of the ECO level. The
# ECO's detailed route never starts before the frozen run has ended. Each
# background step's output goes to a log under build/signoff-logs, printed
# when it ends.
SIGNOFF_OWN = check-scan check-xprop check-vt check-floorplan check-clocks
SIGNOFF_ECO ?= 1
SIGNOFF_PASSES = $(if $(RECORD),--record) $(if $(RELEASE),--release)
SIGNOFF_LOGS  = $(BUILD)/signoff-logs

ECO_FINAL      = $(BUILD)/eco/thames_dhr/results/asap7/thames_dhr/base/6_final
SIGNOFF_ECO_DB = CHECK_DB_finish=$(ECO_FINAL).odb CLOCK_DB_finish=$(ECO_FINAL).odb \
	CLOCK_SDC=$(abspath $(BUILD))/eco/tree/constraints/thames_dhr_func.sdc CLOCK_TAG=_eco \
	CLOCK_REFERENCE=$(FLOW_BUILD)/clock_arrivals \
	$(if $(filter none,$(ECO_ROUTE_HOLD)),,CLOCK_REROUTED=$(abspath $(ECO_RESULTS))/5_2_eco_held_routed_clock_pins.txt) \
	SCAN_DB=$(ECO_FINAL).odb SCAN_BUILD=$(BUILD)/scan-eco \
	XPROP_NETLIST=$(ECO_FINAL).v XPROP_BUILD=$(BUILD)/xprop-eco

signoff: finish fix-synth defs
	@status=0; logs=$(SIGNOFF_LOGS); mkdir -p $$logs; rm -f $$logs/*; \
	stamp() { echo "make signoff: $$(date -u +%H:%M:%S) $$*"; }; \
	judge() { result=0; for pass in $(or $(strip $(SIGNOFF_PASSES)),plain); do \
		flag=$$pass; [ $$pass = plain ] && flag=; \
		stamp "signoff run $$1 $$flag"; signoff run $$1 $$flag || result=1; \
		stamp "signoff run $$1 $$flag ended"; \
	done; return $$result; }; \
	if [ "$(SIGNOFF_ECO)" = 1 ]; then \
		stamp "ECO database started beside the frozen run"; \
		$(MAKE) --no-print-directory eco-db > $$logs/eco-db.log 2>&1 & dbpid=$$!; \
	fi; \
	judge $(CONFIG) || status=1; \
	if [ "$(SIGNOFF_ECO)" = 1 ]; then \
		wait $$dbpid; dbstatus=$$?; cat $$logs/eco-db.log; \
		[ $$dbstatus = 0 ] || { echo "make signoff: the ECO database failed"; exit 1; }; \
		stamp "ECO database ended; ECO route and later stages started"; \
		$(MAKE) --no-print-directory eco > $$logs/eco.log 2>&1 & ecopid=$$!; \
	fi; \
	for target in $(SIGNOFF_OWN); do \
		$(MAKE) --no-print-directory $$target CHECK_STAGE=finish CLOCK_STAGE=finish \
			|| { echo "make signoff: $$target failed"; status=1; }; \
	done; \
	stamp "frozen own checks ended"; \
	if [ "$(SIGNOFF_ECO)" = 1 ]; then \
		wait $$ecopid; ecostatus=$$?; cat $$logs/eco.log; \
		[ $$ecostatus = 0 ] || { echo "make signoff: the ECO database failed"; exit 1; }; \
		stamp "ECO stages ended; ECO run and its own checks started"; \
		( ownstatus=0; for target in $(SIGNOFF_OWN); do \
			$(MAKE) --no-print-directory $$target CHECK_STAGE=finish CLOCK_STAGE=finish $(SIGNOFF_ECO_DB) \
				|| { echo "make signoff: $$target on the ECO database failed"; ownstatus=1; }; \
		  done; exit $$ownstatus ) > $$logs/eco-own.log 2>&1 & ownpid=$$!; \
		judge $(ECO_CONFIG) || status=1; \
		wait $$ownpid || status=1; cat $$logs/eco-own.log; \
		stamp "ECO own checks ended"; \
	fi; \
	exit $$status

# Maps of the static drop per 5 um tile, from the pin voltages of the last
# full sign-off run's IR check, at the kit's 0.7 V
SIGNOFF_IR = $(BUILD)/signoff/thames_dhr/ir

.PHONY: map-drop
map-drop:
	python3 scripts/drop_map.py $(SIGNOFF_IR)/VDD.voltage.csv 0.7 0 $(BUILD)/drop_vdd.tsv 5
	python3 scripts/drop_map.py $(SIGNOFF_IR)/VSS.voltage.csv 0.7 1 $(BUILD)/drop_vss.tsv 5
	$(PYTHON_EXE) scripts/map_image.py $(BUILD)/drop_vdd.tsv drop_pct 5 1,2,3,4 $(BUILD)/drop_vdd.png 300
	$(PYTHON_EXE) scripts/map_image.py $(BUILD)/drop_vss.tsv drop_pct 5 1,2,3,4 $(BUILD)/drop_vss.png 300

# Static drop per layer: each rail solved again on the final database with
# the last sign-off run's instance powers and feed points, once as drawn and
# once with each layer made ideal. DROP_PDN names a trial grid script that
# replaces the database's grid.
DROP_PDN ?=

.PHONY: drop-layers
drop-layers:
	python3 scripts/drop_layers.py $(SIGNOFF_IR) $(FLOW_RESULTS)/6_final.odb "$(DROP_PDN)" $(BUILD)/drop_layers 4

# Regenerates flow/layer_rc.tcl from a sign-off run: RC_FIT_DB and
# RC_FIT_SDC name the globally routed database and its SDC, RC_FIT_SPEF the
# run's SS SPEF and RC_FIT_PATHS its func SS timing table (sta.tsv).
RC_FIT_DB    ?=
RC_FIT_SDC   ?=
RC_FIT_SPEF  ?=
RC_FIT_PATHS ?=
RC_FIT_BUILD ?= $(BUILD)/rc_fit
RC_FIT_INPUTS = RC_FIT_DB RC_FIT_SDC RC_FIT_SPEF RC_FIT_PATHS

.PHONY: rc-fit
rc-fit:
	@$(foreach name,$(RC_FIT_INPUTS),\
		test -n "$($(name))" || { echo "make rc-fit: $(name) is not set"; exit 1; }; \
		test -f "$($(name))" || { echo "make rc-fit: $(name) $($(name)) does not exist"; exit 1; };)
	mkdir -p $(RC_FIT_BUILD)
	RC_FIT_DB=$(RC_FIT_DB) RC_FIT_SDC=$(RC_FIT_SDC) RC_FIT_SPEF=$(RC_FIT_SPEF) RC_FIT_PATHS=$(RC_FIT_PATHS) \
	RC_FIT_BUILD=$(RC_FIT_BUILD) RC_FIT_PLATFORM=$(FLOW_HOME)/platforms/asap7 \
		openroad -no_splash -no_init -exit -threads 2 scripts/rc_fit.tcl > $(RC_FIT_BUILD)/rc_fit.log 2>&1 \
		|| { grep -i 'error' $(RC_FIT_BUILD)/rc_fit.log | tail -5; echo "make rc-fit: openroad failed, see $(RC_FIT_BUILD)/rc_fit.log"; exit 1; }
	grep '^rc_fit:' $(RC_FIT_BUILD)/rc_fit.log
	python3 scripts/rc_fit.py $(RC_FIT_BUILD) $(RC_FIT_SPEF) $(FLOW_HOME)/platforms/asap7/setRC.tcl flow/layer_rc.tcl

clean:
	rm -rf $(BUILD)/*

# ----------------------------------------------------------------------------
# Four-state check
# ----------------------------------------------------------------------------

# XPROP_BREAK=1 runs the check on a copy of the RTL with one reset removed,
# and must fail. XPROP_NETLIST names a netlist that is checked after the RTL,
# the final one by default with CHECK_STAGE=finish.
XPROP_BREAK   ?= 0
XPROP_BUILD   ?= $(BUILD)/xprop
XPROP_NETLIST ?= $(if $(filter finish,$(CHECK_STAGE)),$(FLOW_RESULTS)/6_final.v)
XPROP_OPTIONS  = $(if $(filter 1,$(XPROP_BREAK)),--break-reset) \
                $(if $(XPROP_NETLIST),--netlist $(XPROP_NETLIST))

.PHONY: check-xprop
check-xprop: $(BUILD)/cells/seq_lvt.v
	python3 scripts/xprop.py --build $(XPROP_BUILD) --cells $< $(XPROP_OPTIONS)

# ----------------------------------------------------------------------------
# Late change
# ----------------------------------------------------------------------------

# The late change is an ECO. Its RTL, constraint and test changes are patches
# in eco/, applied to a copy of the frozen sources, so the frozen files stay
# as they are. eco/design.json names the copy by its path under build/.
ECO_CONFIG  := signoff/thames_dhr_eco.toml
ECO_BUILD   := $(BUILD)/eco
ECO_TREE    := $(ECO_BUILD)/tree
ECO_SOURCES := rtl tb tests constraints model
ECO_PATCHES  = $(sort $(wildcard eco/*.patch))
ECO_FILES    = $(shell find $(ECO_SOURCES) -type f -not -path '*/__pycache__/*' | LC_ALL=C sort)

.PHONY: eco-tree eco-lint eco-bench eco-mutants eco-force

eco-tree: $(ECO_BUILD)/tree.done

# The copy is redone only when the checksum of the frozen sources or of the
# patches changes.
$(ECO_BUILD)/tree.sum: eco-force
	@mkdir -p $(@D)
	@new=$@.new.$$$$; sha256sum $(ECO_FILES) $(ECO_PATCHES) > $$new || { rm -f $$new; exit 1; }; \
	if cmp -s $$new $@; then rm $$new; else mv $$new $@; fi

eco-force:

# A hunk that does not apply exactly fails the target.
$(ECO_BUILD)/tree.done: $(ECO_BUILD)/tree.sum
	rm -rf $(ECO_TREE) $@
	mkdir -p $(ECO_TREE)
	cp --parents -p $(ECO_FILES) $(ECO_TREE)/
	@for patch in $(ECO_PATCHES); do \
		echo "patch -p1 < $$patch"; \
		patch -p1 -d $(ECO_TREE) --batch --forward --fuzz=0 --no-backup-if-mismatch --reject-file=- \
			-i $(CURDIR)/$$patch || { echo "make eco-tree: $$patch does not apply"; exit 1; }; \
	done
	touch $@

eco-lint: $(ECO_BUILD)/tree.done $(BUILD)/cells/seq_lvt.v
	verilator --lint-only -Wall -Wno-DECLFILENAME -Wno-UNUSEDSIGNAL -Wno-SPECIFYIGN --top-module thames_dhr \
	    $(BUILD)/cells/seq_lvt.vlt $(BUILD)/cells/seq_lvt.v $(ECO_TREE)/rtl/models/*.v $(ECO_TREE)/rtl/*.v

eco-bench: $(ECO_BUILD)/tree.done
	signoff run $(ECO_CONFIG) --only lock,design,bench --out $(BUILD)/signoff/eco-bench

eco-mutants: $(ECO_BUILD)/tree.done
	signoff run $(ECO_CONFIG) --only lock,design,bench,mutants --out $(BUILD)/signoff/eco-mutants

# The patched dhr_rebind against eco/formal/dhr_rebind_leave_edge.v, whose
# queues remove at the leave edge: send_all and mask_pop must be equal in
# every cycle after a reset, for any run length. A failed, undecided or
# timed-out proof fails the target. EQUIV_BREAK=1 proves a copy whose match
# reads the read pointer without the pending removal, and must fail.
EQUIV_BREAK ?= 0
EQUIV_BUILD ?= $(ECO_BUILD)/formal
EQUIV_RTL    = $(if $(filter 1,$(EQUIV_BREAK)),$(EQUIV_BUILD)/break,$(ECO_TREE)/rtl)

.PHONY: eco-equiv-queue
eco-equiv-queue: $(ECO_BUILD)/tree.done
	rm -rf $(EQUIV_BUILD)/break $(EQUIV_BUILD)/queue
	mkdir -p $(EQUIV_BUILD)/break
	@if [ "$(EQUIV_BREAK)" = 1 ]; then \
		cp $(ECO_TREE)/rtl/dhr_clock_gate.v $(EQUIV_BUILD)/break/; \
		sed '/wire  *match  *=/s/head_pointer/read_pointer/g' $(ECO_TREE)/rtl/dhr_rebind.v > $(EQUIV_BUILD)/break/dhr_rebind.v; \
		! cmp -s $(ECO_TREE)/rtl/dhr_rebind.v $(EQUIV_BUILD)/break/dhr_rebind.v \
			|| { echo "make eco-equiv-queue: the break found no match to change"; exit 1; }; \
	fi
	@EQUIV_FORMAL=$(CURDIR)/eco/formal EQUIV_RTL=$(abspath $(EQUIV_RTL)) \
		sby -f -d $(EQUIV_BUILD)/queue eco/formal/rebind_queue_equiv.sby > $(EQUIV_BUILD)/queue.log 2>&1; \
	status=$$?; \
	grep -E ' summary: | DONE ' $(EQUIV_BUILD)/queue.log; \
	[ $$status = 0 ] && grep -q 'successful proof by k-induction' $(EQUIV_BUILD)/queue.log \
		|| { echo "make eco-equiv-queue: no proof, see $(EQUIV_BUILD)/queue.log"; exit 1; }

# ----------------------------------------------------------------------------
# Late change database
# ----------------------------------------------------------------------------

# The ECO database is built on a copy of the frozen routed database in
# ECO_START_RESULTS. The patched RTL is synthesized with the frozen flow's
# own settings, and flow/eco.tcl moves the logic that the patch adds into
# the copy. ORFS runs with its work folder under build/eco.
ECO_START_RESULTS ?= $(FLOW_RESULTS)
ECO_FLOW_BUILD    := $(ECO_BUILD)/thames_dhr
ECO_RESULTS        = $(ECO_FLOW_BUILD)/results/asap7/thames_dhr/base
ECO_STAMPS         = $(ECO_BUILD)/stamps
ECO_CORES         ?= 4

# The patch puts the added logic in modules of its own, which synthesis
# keeps whole, so that none of it merges into the frozen logic around it.
ECO_KEEP_MODULES ?= dhr_rebind dhr_mask_write

ECO_ORFS = $(FLOW_ORFS) \
	WORK_HOME=$(abspath $(ECO_FLOW_BUILD)) \
	NUM_CORES=$(ECO_CORES) \
	SYNTH_KEEP_MODULES='$(ECO_KEEP_MODULES)' \
	VERILOG_FILES='$(abspath $(wildcard $(ECO_TREE)/rtl/*.v))' \
	SDC_FILE=$(abspath $(ECO_TREE)/constraints/thames_dhr_func.sdc) \
	CTS_SDC_FILE=$(abspath $(ECO_TREE)/constraints/thames_dhr_func.sdc)

.PHONY: eco eco-synth eco-db eco-route eco-vtswap eco-hold eco-hold2 eco-finish eco-instances

eco: eco-finish eco-instances

eco-synth: $(ECO_STAMPS)/synth.done

# The tree is copied again whenever a test or model file changes, so the
# synthesis is redone only when the checksum of its own inputs changes.
$(ECO_STAMPS)/synth.sum: $(ECO_BUILD)/tree.done
	@mkdir -p $(@D)
	@new=$@.new.$$$$; { sha256sum $(ECO_TREE)/rtl/*.v $(ECO_TREE)/constraints/*.sdc flow/config.mk flow/scan_flops.v \
		&& echo "kept modules: $(ECO_KEEP_MODULES)"; } > $$new || { rm -f $$new; exit 1; }; \
	if cmp -s $$new $@; then rm $$new; else mv $$new $@; fi

$(ECO_STAMPS)/synth.done: $(ECO_STAMPS)/synth.sum
	$(ECO_ORFS) do-yosys-canonicalize do-yosys do-1_synth > $(ECO_BUILD)/synth.log 2>&1 \
		|| (tail -30 $(ECO_BUILD)/synth.log; exit 1)
	touch $@

# Every later stage is redone when the checksum of its scripts and settings
# changes, or when the stage before it was redone, and not when a checkout
# only gives its files newer dates. ECO_INPUTS_stage lists a stage's files,
# ECO_SETTINGS_stage its settings. As in the frozen flow, the new sum is
# written under the shell's process id and renamed over the old one only
# when it differs.
ECO_INPUTS_COMMON = flow/config.mk flow/layer_rc.tcl
$(ECO_STAMPS)/%.sum: eco-force
	@mkdir -p $(@D); new=$@.new.$$$$; \
	{ sha256sum $(ECO_INPUTS_COMMON) $(ECO_INPUTS_$*) && echo '$(ECO_SETTINGS_$*)'; } > $$new \
		|| { rm -f $$new; exit 1; }; \
	if cmp -s $$new $@; then rm $$new; else mv $$new $@; fi

# The start is the frozen flow's final database unless ECO_START_STAGE names
# an earlier one, which is then routed globally in full.
ECO_START_STAGE   ?= 6_final
ECO_PLACE_DENSITY ?= 0.55
ECO_ZONES         ?= northwest
ECO_QUEUE_ZONES   ?=
ECO_AREA_MARGIN   ?= 2.0
ECO_CLOCK_TAP_LEVEL  ?= 3
ECO_CLOCK_ROOT       ?= BUFx2_ASAP7_75t_L
ECO_CLOCK_CHAIN_MAX  ?= 12
# The send-all bits that the added reads OR in reach the compare stage's
# readers of compare_send_all, whose register stays as it was, and the mask
# queues' hold reaches expand's readers of lane_open.
ECO_SPLICES       ?= u_dedupe.rebind_send_all=u_dedupe.compare_send_all u_expand.lane_open_held=u_expand.lane_open
ECO_EDITS          = $(ECO_BUILD)/edits.tsv

ECO_DB_ENV = ECO_INPUT=5_0_eco_start.odb ECO_OUTPUT=5_1_eco_grt.odb \
	ECO_EDITS=$(abspath $(ECO_EDITS)) ECO_PLACE_DENSITY=$(ECO_PLACE_DENSITY) \
	ECO_ZONES='$(ECO_ZONES)' ECO_QUEUE_ZONES='$(ECO_QUEUE_ZONES)' ECO_AREA_MARGIN=$(ECO_AREA_MARGIN) ECO_BUFFER=BUFx4_ASAP7_75t_L \
	ECO_ISOLATION_BUFFER=BUFx2_ASAP7_75t_L \
	ECO_CLOCK_TAP_LEVEL=$(ECO_CLOCK_TAP_LEVEL) ECO_CLOCK_ROOT=$(ECO_CLOCK_ROOT) \
	ECO_CLOCK_CHAIN_MAX=$(ECO_CLOCK_CHAIN_MAX)

eco-db: $(ECO_STAMPS)/db.done

ECO_INPUTS_db   = flow/eco.tcl flow/eco_procs.tcl flow/eco_repair.tcl flow/eco_timing.tcl \
	scripts/eco_diff.py scripts/net_signatures.py
ECO_SETTINGS_db = start $(ECO_START_STAGE) density $(ECO_PLACE_DENSITY) zones $(ECO_ZONES) \
	queue zones $(ECO_QUEUE_ZONES) area margin $(ECO_AREA_MARGIN) tap level $(ECO_CLOCK_TAP_LEVEL) \
	root $(ECO_CLOCK_ROOT) chain $(ECO_CLOCK_CHAIN_MAX) splices $(ECO_SPLICES)

$(ECO_STAMPS)/db.done: $(ECO_STAMPS)/synth.done $(ECO_START_RESULTS)/$(ECO_START_STAGE).odb $(ECO_STAMPS)/db.sum
	mkdir -p $(ECO_RESULTS)
	cp $(ECO_START_RESULTS)/$(ECO_START_STAGE).odb $(ECO_RESULTS)/5_0_eco_start.odb
	@# the floorplan check reads the floorplan beside the database it checks
	cp $(ECO_START_RESULTS)/2_1_floorplan.odb $(ECO_RESULTS)/2_1_floorplan.odb
	openroad -no_splash -no_init -exit -python scripts/eco_diff.py \
		$(ECO_RESULTS)/5_0_eco_start.odb $(ECO_RESULTS)/1_synth.odb $(ECO_EDITS) '$(ECO_SPLICES)' > $(ECO_BUILD)/diff.log 2>&1 \
		&& grep '^eco_diff:' $(ECO_BUILD)/diff.log \
		|| (tail -30 $(ECO_BUILD)/diff.log; exit 1)
	$(ECO_DB_ENV) $(ECO_ORFS) run RUN_SCRIPT=$(CURDIR)/flow/eco.tcl RUN_LOG_NAME_STEM=5_1_eco \
		> $(ECO_BUILD)/eco.log 2>&1 \
		&& grep -q '^eco: wrote' $(ECO_BUILD)/eco.log \
		|| (tail -30 $(ECO_BUILD)/eco.log; exit 1)
	grep '^eco:' $(ECO_BUILD)/eco.log | grep -v '^eco: removed'
	$(ECO_DB_ENV) $(ECO_ORFS) run RUN_SCRIPT=$(CURDIR)/flow/eco_repair.tcl RUN_LOG_NAME_STEM=5_1_eco_repair \
		> $(ECO_BUILD)/eco_repair.log 2>&1 \
		&& grep -q '^eco: wrote' $(ECO_BUILD)/eco_repair.log \
		|| (tail -30 $(ECO_BUILD)/eco_repair.log; exit 1)
	grep '^eco:' $(ECO_BUILD)/eco_repair.log
	$(ECO_DB_ENV) $(ECO_ORFS) run RUN_SCRIPT=$(CURDIR)/flow/eco_timing.tcl RUN_LOG_NAME_STEM=5_1_eco_timing \
		> $(ECO_BUILD)/eco_timing.log 2>&1 \
		&& grep '^eco_timing:' $(ECO_BUILD)/eco_timing.log \
		|| (tail -30 $(ECO_BUILD)/eco_timing.log; exit 1)
	touch $@

# The detailed route. ECO_ROUTE_HOLD names the nets whose wires it holds as
# drawn, in a scratch session from the database's DEF (flow/held_prep.tcl,
# scripts/held_route.py), whose routed wires scripts/splice_wires.py copies
# back into the database:
#   clock   every clock net whose pins and cells the ECO did not change; all
#           signal nets are routed anew
#   signal  as clock, and every frozen signal net that the ECO did not change
#           and that has no wire on M1 to M3 over a cell that it added, moved
#           or resized
#   none    no net: the router runs on the database itself, every signal net
#           loses its wires with ECO_ROUTE_FULL = 1, and ECO_CLEAR_NETS names
#           kept nets whose wires are removed too, for a router stop on a pin
#           without an access point (DRT-1231) (the default)
# The held policies are not part of the layout: their first route ends with
# violations that no pass clears, and the router's rule check of the spliced
# database reads thousands more (runs/signoff-13.rst).
# The route runs on ECO_ROUTE_THREADS threads, and every other step on
# ECO_CORES.
ECO_ROUTE_HOLD    ?= none
ECO_ROUTE_THREADS ?= 8
# The held route's last pass; release-1.0's and eco-11e's routes ended clean
# after their eighth.
ECO_ROUTE_END_ITER ?= 20
ECO_CLEAR_NETS ?=
ECO_ROUTE_FULL ?= 1

# held_route: the held route of one database (flow/held_prep.tcl, then
# scripts/held_route.sh), with its logs in the ECO build
#   $(1) input .odb, $(2) its SDC, $(3) prefix of the files, $(4) policy,
#   $(5) output .odb, $(6) frozen state file or empty, $(7) router report,
#   $(8) log stem
define held_route
	HELD_INPUT=$(1) HELD_PREFIX=$(3) HELD_STATE=$(6) HELD_DRC=$(7) HELD_END_ITER=$(ECO_ROUTE_END_ITER) \
		$(ECO_ORFS) run RUN_SCRIPT=$(CURDIR)/flow/held_prep.tcl RUN_LOG_NAME_STEM=$(3)_prep \
		> $(ECO_BUILD)/$(8)_prep.log 2>&1 \
		&& grep '^held_prep:' $(ECO_BUILD)/$(8)_prep.log \
		|| (tail -30 $(ECO_BUILD)/$(8)_prep.log; exit 1)
	HELD_THREADS=$(ECO_ROUTE_THREADS) \
		scripts/held_route.sh $(abspath $(ECO_RESULTS)) $(abspath $(ECO_BUILD)) $(1) $(2) $(3) $(4) $(5) $(8)
endef

eco-route: $(ECO_STAMPS)/route.done

ECO_INPUTS_route   = flow/eco_route.tcl flow/held_prep.tcl flow/route_args.tcl flow/check_drc.tcl \
	scripts/held_route.sh scripts/held_route.py scripts/splice_wires.py scripts/wire_shapes.py scripts/drc_pairs.py
ECO_SETTINGS_route = hold $(ECO_ROUTE_HOLD) clear $(ECO_CLEAR_NETS) full $(ECO_ROUTE_FULL) \
	threads $(ECO_ROUTE_THREADS) passes $(ECO_ROUTE_END_ITER)

$(ECO_STAMPS)/route.done: $(ECO_STAMPS)/db.done $(ECO_STAMPS)/route.sum
ifeq ($(ECO_ROUTE_HOLD),none)
	ECO_GUIDED=5_1_eco_grt.odb ECO_CLEAR_NETS='$(ECO_CLEAR_NETS)' ECO_ROUTE_FULL=$(ECO_ROUTE_FULL) \
		$(ECO_ORFS) NUM_CORES=8 run RUN_SCRIPT=$(CURDIR)/flow/eco_route.tcl RUN_LOG_NAME_STEM=5_2_eco_route \
		> $(ECO_BUILD)/route.log 2>&1 \
		&& grep -q '^eco_route: routed' $(ECO_BUILD)/route.log \
		|| (tail -30 $(ECO_BUILD)/route.log; exit 1)
else
	$(call held_route,5_1_eco_grt.odb,5_1_eco_grt.sdc,5_2_eco_held,$(ECO_ROUTE_HOLD),5_2_eco_spliced.odb,5_1_eco_state.tcl,5_eco_drc.rpt,route)
	ECO_GUIDED=5_2_eco_spliced.odb ECO_ROUTED=1 \
		$(ECO_ORFS) run RUN_SCRIPT=$(CURDIR)/flow/eco_route.tcl RUN_LOG_NAME_STEM=5_2_eco_route \
		> $(ECO_BUILD)/route.log 2>&1 \
		&& grep -q '^eco_route: routed' $(ECO_BUILD)/route.log \
		|| (tail -30 $(ECO_BUILD)/route.log; exit 1)
endif
	touch $@

# The held route's own checks, on its routed database before the threshold
# swaps: check-clocks against the frozen database, which lists the flops on
# the clock nets that the route laid anew apart; and the router's rule check
# of the frozen final database, for comparison with the held route's own
# check of its spliced database (scripts/held_route.sh).
.PHONY: eco-route-clocks eco-route-drc
eco-route-clocks: $(ECO_STAMPS)/route.done
	$(MAKE) --no-print-directory check-clocks CLOCK_STAGE=finish \
		CLOCK_DB_finish=$(abspath $(ECO_RESULTS))/5_3_fillcell.odb CLOCK_TAG=_eco_routed \
		CLOCK_SDC=$(abspath $(BUILD))/eco/tree/constraints/thames_dhr_func.sdc \
		CLOCK_REFERENCE=$(FLOW_BUILD)/clock_arrivals \
		$(if $(filter none,$(ECO_ROUTE_HOLD)),,CLOCK_REROUTED=$(abspath $(ECO_RESULTS))/5_2_eco_held_routed_clock_pins.txt)

DRC_THREADS ?= 8
eco-route-drc: $(FLOW_STAMPS)/finish.done
	DRC_DB=$(abspath $(FLOW_RESULTS))/6_final.odb DRC_REPORT=$(abspath $(ECO_BUILD))/check_drc_frozen.rpt \
	DRC_THREADS=$(DRC_THREADS) openroad -no_splash -exit flow/check_drc.tcl > $(ECO_BUILD)/check_drc_frozen.log 2>&1 \
		&& grep '^check_drc:' $(ECO_BUILD)/check_drc_frozen.log \
		|| (tail -20 $(ECO_BUILD)/check_drc_frozen.log; exit 1)
	python3 scripts/drc_pairs.py $(ECO_BUILD)/check_drc_frozen.rpt

# The threshold swaps of the frozen flow mend the last setup and hold
# misses on the routed database, with no wire changed.
eco-vtswap: $(ECO_STAMPS)/vtswap.done

ECO_INPUTS_vtswap   = flow/vt_swap.tcl flow/repair_route.tcl
ECO_SETTINGS_vtswap = $(FLOW_SETTINGS_vtswap)

$(ECO_STAMPS)/vtswap.done: $(ECO_STAMPS)/route.done $(ECO_STAMPS)/vtswap.sum
	$(call vtswap_steps,$(ECO_ORFS),$(ECO_BUILD))
	cp $(ECO_RESULTS)/5_route.odb $(ECO_RESULTS)/5_route_swapped.odb
	cp $(ECO_RESULTS)/5_route.sdc $(ECO_RESULTS)/5_route_swapped.sdc
	touch $@

# The hold misses that the swaps leave get a buffer each on the routed
# database (flow/eco_hold.tcl), whose touched nets are then routed again and
# the whole extracted. It starts from the swaps' database, which vtswap
# keeps as 5_route_swapped.odb. An endpoint below ECO_HOLD_MARGIN ps at either
# corner, on the flow's extraction, gets a buffer unless its setup slack is
# under ECO_HOLD_SETUP_LIMIT ps. The margin covers the moves of unbuffered
# endpoints between the round's input and its routed result (release-1.0:
# at least 4.6 ps on the path that it left; runs/eco-12.rst, section 3).
# The FF hold of every endpoint within ECO_HOLD_TRACK ps is written before the
# round (5_7_eco_hold_before.txt); the second round below reads them again
# on the first round's routed result and prints the moves of those that got
# no buffer (the held route prints them itself).
ECO_HOLD_MARGIN      ?= 5
ECO_HOLD_SETUP_LIMIT ?= 30
ECO_HOLD_BUFFER      ?= BUFx2_ASAP7_75t_L
ECO_HOLD_TRACK       ?= 30
# The hold round's route holds every wire that it kept (kept, which uses the
# held route above), or runs the router on the database itself (none, the
# default).
ECO_HOLD_ROUTE_HOLD  ?= none

eco-hold: $(ECO_STAMPS)/hold.done

ECO_INPUTS_hold   = flow/eco_hold.tcl flow/eco_procs.tcl flow/repair_route.tcl $(ECO_INPUTS_route)
ECO_SETTINGS_hold = margin $(ECO_HOLD_MARGIN) setup $(ECO_HOLD_SETUP_LIMIT) buffer $(ECO_HOLD_BUFFER) \
	track $(ECO_HOLD_TRACK) hold $(ECO_HOLD_ROUTE_HOLD)

$(ECO_STAMPS)/hold.done: $(ECO_STAMPS)/vtswap.done $(ECO_STAMPS)/hold.sum
	REPAIR_INPUT=5_route_swapped.odb REPAIR_INPUT_SDC=5_route_swapped.sdc REPAIR_STEP=before \
		$(ECO_ORFS) run RUN_SCRIPT=$(CURDIR)/flow/repair_route.tcl RUN_LOG_NAME_STEM=5_7_eco_hold_extract \
		> $(ECO_BUILD)/hold_extract.log 2>&1 \
		&& grep -q '^repair: extracted' $(ECO_BUILD)/hold_extract.log \
		|| (tail -30 $(ECO_BUILD)/hold_extract.log; exit 1)
	HOLD_INPUT=5_route_swapped.odb HOLD_SPEF=$(abspath $(ECO_RESULTS))/5_repair_before.spef \
	HOLD_OUTPUT=5_7_eco_hold_grt.odb HOLD_MARGIN=$(ECO_HOLD_MARGIN) \
	HOLD_SETUP_LIMIT=$(ECO_HOLD_SETUP_LIMIT) HOLD_BUFFER=$(ECO_HOLD_BUFFER) HOLD_TRACK=$(ECO_HOLD_TRACK) \
		$(ECO_ORFS) run RUN_SCRIPT=$(CURDIR)/flow/eco_hold.tcl RUN_LOG_NAME_STEM=5_7_eco_hold \
		> $(ECO_BUILD)/hold.log 2>&1 \
		&& grep -q '^eco_hold: wrote' $(ECO_BUILD)/hold.log \
		|| (tail -30 $(ECO_BUILD)/hold.log; exit 1)
	grep '^eco_hold:' $(ECO_BUILD)/hold.log
ifeq ($(ECO_HOLD_ROUTE_HOLD),none)
	REPAIR_GUIDED=5_7_eco_hold_grt.odb REPAIR_INPUT_SDC=5_route_swapped.sdc REPAIR_STEP=after \
	REPAIR_OUTPUT=5_route.odb \
		$(ECO_ORFS) NUM_CORES=8 run RUN_SCRIPT=$(CURDIR)/flow/repair_route.tcl RUN_LOG_NAME_STEM=5_7_eco_hold_route \
		> $(ECO_BUILD)/hold_route.log 2>&1 \
		&& grep -q '^repair: routed and wrote' $(ECO_BUILD)/hold_route.log \
		|| (tail -30 $(ECO_BUILD)/hold_route.log; exit 1)
	grep '^repair:' $(ECO_BUILD)/hold_route.log
else
	$(call held_route,5_7_eco_hold_grt.odb,5_route_swapped.sdc,5_7_eco_hold_held,kept,5_7_eco_hold_spliced.odb,,5_eco_hold_drc.rpt,hold_route)
	ECO_GUIDED=5_7_eco_hold_spliced.odb ECO_ROUTED=1 ECO_ROUTE_OUTPUT=5_route.odb \
	ECO_ROUTE_EXTRACT=5_repair_after.spef ECO_ROUTE_HOLD_BEFORE=5_7_eco_hold_before.txt \
	ECO_ROUTE_HOLD_BUFFERED=5_7_eco_hold_buffered.txt ECO_ROUTE_HOLD_AFTER=5_7_eco_hold_after.txt \
		$(ECO_ORFS) run RUN_SCRIPT=$(CURDIR)/flow/eco_route.tcl RUN_LOG_NAME_STEM=5_7_eco_hold_route \
		> $(ECO_BUILD)/hold_route.log 2>&1 \
		&& grep -q '^eco_route: extracted' $(ECO_BUILD)/hold_route.log \
		|| (tail -30 $(ECO_BUILD)/hold_route.log; exit 1)
	grep '^eco_route:' $(ECO_BUILD)/hold_route.log
endif
	touch $@

# A second round of the same script on the first round's routed and
# extracted result, which the first round's copy step keeps as
# 5_7_eco_hold1.odb with its SDC, SPEF and endpoint lists. The first round's route
# moves endpoints that it gave no buffer (signoff-13: one frozen endpoint from
# +7.10 to -0.05 ps at FF), and the second round buffers those that are then
# below ECO_HOLD2_MARGIN ps; its route touches only the nets of its own few
# buffers. Before that route, the moves of the first round's unbuffered
# endpoints within ECO_HOLD_TRACK ps are printed, the worst first. With no endpoint
# below the margin the first round's database goes on unchanged.
ECO_HOLD2_MARGIN ?= $(ECO_HOLD_MARGIN)
ECO_HOLD1_FILES   = 5_7_eco_hold1.odb 5_7_eco_hold1.sdc 5_7_eco_hold1.spef 5_7_eco_hold1_before.txt \
	5_7_eco_hold1_buffered.txt

eco-hold2: $(ECO_STAMPS)/hold2.done

$(ECO_STAMPS)/hold1.done: $(ECO_STAMPS)/hold.done
	cp $(ECO_RESULTS)/5_route.odb $(ECO_RESULTS)/5_7_eco_hold1.odb
	cp $(ECO_RESULTS)/5_route_swapped.sdc $(ECO_RESULTS)/5_7_eco_hold1.sdc
	cp $(ECO_RESULTS)/5_repair_after.spef $(ECO_RESULTS)/5_7_eco_hold1.spef
	cp $(ECO_RESULTS)/5_7_eco_hold_before.txt $(ECO_RESULTS)/5_7_eco_hold1_before.txt
	cp $(ECO_RESULTS)/5_7_eco_hold_buffered.txt $(ECO_RESULTS)/5_7_eco_hold1_buffered.txt
	touch $@

ECO_INPUTS_hold2   = flow/eco_hold.tcl flow/eco_procs.tcl flow/repair_route.tcl
ECO_SETTINGS_hold2 = margin $(ECO_HOLD2_MARGIN) setup $(ECO_HOLD_SETUP_LIMIT) buffer $(ECO_HOLD_BUFFER) \
	track $(ECO_HOLD_TRACK)

$(ECO_STAMPS)/hold2.done: $(ECO_STAMPS)/hold1.done $(ECO_STAMPS)/hold2.sum
	@for file in $(ECO_HOLD1_FILES); do \
		test -f $(ECO_RESULTS)/$$file || { echo "make eco-hold2: $$file is missing"; exit 1; }; \
	done
	HOLD_INPUT=5_7_eco_hold1.odb HOLD_SPEF=$(abspath $(ECO_RESULTS))/5_7_eco_hold1.spef \
	HOLD_OUTPUT=5_7_eco_hold2_grt.odb HOLD_MARGIN=$(ECO_HOLD2_MARGIN) \
	HOLD_SETUP_LIMIT=$(ECO_HOLD_SETUP_LIMIT) HOLD_BUFFER=$(ECO_HOLD_BUFFER) HOLD_TRACK=$(ECO_HOLD_TRACK) \
		$(ECO_ORFS) run RUN_SCRIPT=$(CURDIR)/flow/eco_hold.tcl RUN_LOG_NAME_STEM=5_7_eco_hold2 \
		> $(ECO_BUILD)/hold2.log 2>&1 \
		&& grep -q '^eco_hold: wrote' $(ECO_BUILD)/hold2.log \
		|| (tail -30 $(ECO_BUILD)/hold2.log; exit 1)
	@# the moves of the first round's unbuffered endpoints; one that is no
	@# longer listed has risen above the tracked window
	@awk -v out=$(ECO_BUILD)/hold1_moves.txt \
		'FILENAME ~ /hold1_buffered/ {buffered[$$1] = 1; next} \
		 FILENAME ~ /hold1_before/ {if (!($$1 in buffered)) before[$$1] = $$2; next} \
		 {after[$$1] = $$2} \
		 END {n = 0; risen = 0; printf "" > out; \
		      for (e in before) { if (e in after) { printf "%.3f %s %.3f %.3f\n", after[e] - before[e], e, before[e], after[e] > out; n++ } else risen++ } \
		      close(out); \
		      printf "eco_hold2: %d unbuffered endpoints of the first round read again, %d risen above %s ps\n", n, risen, "$(ECO_HOLD_TRACK)"}' \
		$(ECO_RESULTS)/5_7_eco_hold1_buffered.txt $(ECO_RESULTS)/5_7_eco_hold1_before.txt $(ECO_RESULTS)/5_7_eco_hold_before.txt
	@sort -g $(ECO_BUILD)/hold1_moves.txt | head -5 | awk '{printf "eco_hold2: first round moved %s by %+.2f ps (%.2f to %.2f)\n", $$2, $$1, $$3, $$4}'
	grep '^eco_hold:' $(ECO_BUILD)/hold2.log
	@if grep -q '^eco_hold: 0 hold buffers inserted' $(ECO_BUILD)/hold2.log; then \
		echo "cp 5_7_eco_hold1.odb 5_route.odb"; cp $(ECO_RESULTS)/5_7_eco_hold1.odb $(ECO_RESULTS)/5_route.odb; \
	else \
		echo "route of the second round's buffers"; \
		REPAIR_GUIDED=5_7_eco_hold2_grt.odb REPAIR_INPUT_SDC=5_route_swapped.sdc REPAIR_STEP=after \
		REPAIR_OUTPUT=5_route.odb \
			$(ECO_ORFS) NUM_CORES=8 run RUN_SCRIPT=$(CURDIR)/flow/repair_route.tcl RUN_LOG_NAME_STEM=5_7_eco_hold2_route \
			> $(ECO_BUILD)/hold2_route.log 2>&1 \
			&& grep -q '^repair: routed and wrote' $(ECO_BUILD)/hold2_route.log \
			|| { tail -30 $(ECO_BUILD)/hold2_route.log; exit 1; }; \
		grep '^repair:' $(ECO_BUILD)/hold2_route.log; \
	fi
	touch $@

# Extraction, the final netlist and the GDS come from the frozen flow's own
# finishing steps.
eco-finish: $(ECO_STAMPS)/finish.done

ECO_INPUTS_finish   = flow/final.tcl
ECO_SETTINGS_finish = final

$(ECO_STAMPS)/finish.done: $(ECO_STAMPS)/hold2.done $(ECO_STAMPS)/finish.sum
	$(ECO_ORFS) do-finish do-gds > $(ECO_BUILD)/finish.log 2>&1 \
		|| (tail -30 $(ECO_BUILD)/finish.log; exit 1)
	touch $@

# The frozen cells that flow/eco.tcl removed on the ECO database, as its log
# prints them, in the form of the except list of signoff/thames_dhr_eco.toml
.PHONY: eco-except
eco-except:
	@test -f $(ECO_BUILD)/eco.log || { echo "make eco-except: $(ECO_BUILD)/eco.log does not exist"; exit 1; }
	@grep -q '^eco: wrote' $(ECO_BUILD)/eco.log || { echo "make eco-except: $(ECO_BUILD)/eco.log has no written database"; exit 1; }
	@awk '$$1 == "eco:" && $$2 == "removed" {print $$3}' $(ECO_BUILD)/eco.log | LC_ALL=C sort -u \
		| awk '{line = line sprintf("\"%s\", ", $$1)} NR % 6 == 0 {sub(/ $$/, "", line); print "    " line; line = ""} \
		       END {sub(/ $$/, "", line); if (line != "") print "    " line; print NR " names" > "/dev/stderr"}'

# Picture of an ECO database with the added cells in black, from the
# instance list of that database
ECO_IMAGE_DB ?= $(ECO_RESULTS)/5_1_eco_grt.odb

.PHONY: eco-image
eco-image:
	$(MAKE) --no-print-directory eco-instances ECO_INSTANCES_DB=$(ECO_IMAGE_DB)
	awk -F, '$$2 == "added" {print $$1}' $(ECO_BUILD)/instances.csv > $(ECO_BUILD)/added.txt
	openroad -no_splash -no_init -exit -python flow/layout_dump.py $(ECO_IMAGE_DB) $(ECO_BUILD)/eco.tsv > $(ECO_BUILD)/image.log 2>&1 \
		|| (tail -30 $(ECO_BUILD)/image.log; exit 1)
	$(PYTHON_EXE) flow/layout_image.py $(ECO_BUILD)/eco.tsv $(ECO_BUILD)/eco.png 300 $(ECO_BUILD)/added.txt

# Instance list of the deliverables, from the frozen start and the ECO's
# final database, or the one that ECO_INSTANCES_DB names
ECO_INSTANCES_DB ?= $(ECO_RESULTS)/6_final.odb

eco-instances:
	@for file in $(ECO_START_RESULTS)/$(ECO_START_STAGE).odb $(ECO_INSTANCES_DB); do \
		test -f $$file || { echo "make eco-instances: $$file does not exist"; exit 1; }; \
	done
	openroad -no_splash -no_init -exit -python scripts/eco_instances.py \
		$(ECO_START_RESULTS)/$(ECO_START_STAGE).odb $(ECO_INSTANCES_DB) $(ECO_BUILD)/instances.csv \
		> $(ECO_BUILD)/instances.log 2>&1 \
		&& grep -q '^eco_instances: wrote' $(ECO_BUILD)/instances.log \
		|| (tail -30 $(ECO_BUILD)/instances.log; exit 1)
	grep '^eco_instances:' $(ECO_BUILD)/instances.log | tee $(ECO_BUILD)/instances.txt
