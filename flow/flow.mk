# ----------------------------------------------------------------------------
# flow.mk : synthesis to GDS on ORFS
# ----------------------------------------------------------------------------

FLOW_BUILD ?= build/thames_dhr
FLOW_HOME  ?= /opt/orfs/flow

# The platform overwrites DONT_USE_CELLS, so it is passed on the command
# line. DFFHQx4 has no scan twin, and the RVT cells serve only as the port
# driver in the SDC.
FLOW_DONT_USE = *x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* DFFHQx4_ASAP7_75t_* *_ASAP7_75t_R

FLOW_RESULTS = $(FLOW_BUILD)/results/asap7/thames_dhr/base
FLOW_STAMPS  = $(FLOW_BUILD)/stamps

# ----------------------------------------------------------------------------
# Base RTL
# ----------------------------------------------------------------------------

# The database is laid out from the RTL before the configuration-apply fix,
# which flow/fix.patch holds, and the fix stage below makes that change as
# an ECO on the routed database. The base RTL is rtl/ with the patch taken
# back, in a copy.
FLOW_BASE     = $(FLOW_BUILD)/base
FLOW_BASE_RTL = $(patsubst rtl/%,$(FLOW_BASE)/rtl/%,$(wildcard rtl/*.v))

$(FLOW_BASE)/rtl.done: $(wildcard rtl/*.v) flow/fix.patch
	rm -rf $(FLOW_BASE)
	mkdir -p $(FLOW_BASE)
	cp -r rtl $(FLOW_BASE)/
	patch -R -p1 -s -d $(FLOW_BASE) < flow/fix.patch
	touch $@

FLOW_ORFS = $(MAKE) --no-print-directory -f $(FLOW_HOME)/Makefile \
	DESIGN_CONFIG=$(CURDIR)/flow/config.mk \
	WORK_HOME=$(abspath $(FLOW_BUILD)) \
	NUM_CORES=8 \
	DONT_USE_CELLS='$(FLOW_DONT_USE)' \
	VERILOG_FILES='$(abspath $(FLOW_BASE_RTL))'

# ----------------------------------------------------------------------------
# Stage inputs
# ----------------------------------------------------------------------------

FLOW_INPUTS_synth     = $(wildcard constraints/*.sdc) flow/config.mk flow/scan_flops.v
FLOW_INPUTS_floorplan = $(FLOW_STAMPS)/synth.done flow/setup.tcl flow/scan.tcl \
                        flow/floorplan.tcl flow/pdn.tcl flow/layer_rc.tcl
FLOW_INPUTS_place     = $(FLOW_STAMPS)/floorplan.done flow/scan.tcl flow/place.tcl \
                        flow/place_timing.tcl flow/layer_rc.tcl
FLOW_INPUTS_cts       = $(FLOW_STAMPS)/place.done flow/config.mk flow/cts_pre.tcl flow/cts.tcl flow/port_registers.tcl flow/layer_rc.tcl \
                        flow/scan_out.tcl \
                        $(wildcard constraints/*.sdc)
FLOW_INPUTS_grt       = $(FLOW_STAMPS)/cts.done flow/config.mk flow/layer_rc.tcl flow/grt_pre.tcl \
                        flow/grt_post.tcl flow/port_clock.tcl flow/port_registers.tcl flow/scan_out.tcl
FLOW_INPUTS_route     = $(FLOW_STAMPS)/grt.done flow/config.mk
FLOW_INPUTS_repair    = $(FLOW_STAMPS)/route.done flow/config.mk flow/repair.tcl flow/repair_route.tcl flow/scan_out.tcl \
                        $(wildcard constraints/*.sdc)
FLOW_INPUTS_finish    = $(FLOW_STAMPS)/fix.done flow/config.mk flow/final.tcl

# ORFS decides by file dates. Each stage here is redone only when the
# checksum of its inputs changes, and then runs the ORFS steps unconditionally.
# Synthesis reads the base RTL, summed by its names under rtl/.
# The new sum is written to a file named by the shell's process id and
# renamed over the old one only when it differs, so that makes running side
# by side in one build folder (make signoff's background steps) never read
# or remove each other's part-written sums.
$(FLOW_STAMPS)/%.sum: flow-force
	@mkdir -p $(@D); new=$@.new.$$$$; \
	{ $(if $(filter synth,$*),(cd $(FLOW_BASE) && sha256sum rtl/*.v) &&) \
	  sha256sum $(filter-out %.done,$(FLOW_INPUTS_$*)) \
	  $(if $(FLOW_SETTINGS_$*),&& echo '$(FLOW_SETTINGS_$*)') \
	  $(if $(FLOW_STAMP_$*),&& echo '$(FLOW_STAMP_$*)'); } > $$new || { rm -f $$new; exit 1; }; \
	if cmp -s $$new $@; then rm $$new; else mv $$new $@; fi

.PHONY: flow-force
flow-force:

# ----------------------------------------------------------------------------
# Stages
# ----------------------------------------------------------------------------

$(FLOW_STAMPS)/synth.sum: $(FLOW_BASE)/rtl.done

$(FLOW_STAMPS)/synth.done: $(FLOW_STAMPS)/synth.sum
	$(FLOW_ORFS) do-yosys-canonicalize do-yosys do-1_synth > $(FLOW_BUILD)/synth.log 2>&1 \
		|| (tail -30 $(FLOW_BUILD)/synth.log; exit 1)
	touch $@

$(FLOW_STAMPS)/floorplan.done: $(FLOW_STAMPS)/floorplan.sum $(FLOW_STAMPS)/synth.done
	$(FLOW_ORFS) do-floorplan > $(FLOW_BUILD)/floorplan.log 2>&1 \
		|| (tail -30 $(FLOW_BUILD)/floorplan.log; exit 1)
	touch $@

$(FLOW_STAMPS)/place.done: $(FLOW_STAMPS)/place.sum $(FLOW_STAMPS)/floorplan.done
	$(FLOW_ORFS) do-place > $(FLOW_BUILD)/place.log 2>&1 \
		|| (tail -30 $(FLOW_BUILD)/place.log; exit 1)
	touch $@

$(FLOW_STAMPS)/cts.done: $(FLOW_STAMPS)/cts.sum $(FLOW_STAMPS)/place.done
	$(FLOW_ORFS) do-cts > $(FLOW_BUILD)/cts.log 2>&1 \
		|| (tail -30 $(FLOW_BUILD)/cts.log; exit 1)
	touch $@

# Global routing is a stage of its own, so that overflow and timing can be
# judged before the detailed router starts.
$(FLOW_STAMPS)/grt.done: $(FLOW_STAMPS)/grt.sum $(FLOW_STAMPS)/cts.done
	$(FLOW_ORFS) do-5_1_grt > $(FLOW_BUILD)/grt.log 2>&1 \
		|| (tail -30 $(FLOW_BUILD)/grt.log; exit 1)
	touch $@

$(FLOW_STAMPS)/route.done: $(FLOW_STAMPS)/route.sum $(FLOW_STAMPS)/grt.done
	$(FLOW_ORFS) do-5_2_route do-5_3_fillcell do-5_route do-5_route.sdc > $(FLOW_BUILD)/route.log 2>&1 \
		|| (tail -30 $(FLOW_BUILD)/route.log; exit 1)
	touch $@

# The last violations are repaired on the routed database by one scripted
# timing ECO round. flow/repair_route.tcl extracts the routed and filled
# 5_3_fillcell.odb, flow/repair.tcl repairs it, keeps the wires of the nets
# that the repair left alone and routes the rest globally (5_4_repair_grt.odb),
# and flow/repair_route.tcl routes them in detail, fills and extracts again.
# With REPAIR_IN_FLOW=1 the result is 5_route.odb, the finishing steps'
# input; with 0 (the default) the finishing steps take the threshold swaps'
# database (below), and the round writes 5_5_repair.odb beside it. The round
# is left out of the flow because its plan read setup 40 ps better than its
# extraction on run signoff-6's database (runs/repair-eco.rst, section 5),
# while hold, which it was to mend, is now repaired after the global-route
# port step.
REPAIR_IN_FLOW ?= 0
ifeq ($(REPAIR_IN_FLOW),1)
FLOW_BEFORE_FIX = repair
REPAIR_OUTPUT   = 5_5_repair.odb
FIX_INPUT       = 5_5_repair.odb
else
FLOW_BEFORE_FIX = vtswap
REPAIR_OUTPUT   = 5_5_repair.odb
FIX_INPUT       = 5_5_vt_swap.odb
endif

# The last few misses of the routed database are mended by threshold swaps
# (flow/vt_swap.tcl), which leave every wire in place: flow/repair_route.tcl
# extracts the routed and filled 5_3_fillcell.odb, and flow/vt_swap.tcl swaps
# cells between LVT and SLVT on that SPEF and writes 5_route.odb, the
# finishing steps' input. Run signoff-8 missed setup by 1.2 ps on one
# endpoint and hold at FF by 1.4 ps on five, whose data paths were LVT
# already. The margins are in ps of the flow's own extraction, which read
# the sign-off command's slack to 0.01 ps on signoff-6's database.
VTSWAP_SETUP_MARGIN ?= 2
VTSWAP_HOLD_MARGIN  ?= 2
VTSWAP_LIMIT        ?= 100

FLOW_INPUTS_vtswap   = $(FLOW_STAMPS)/route.done flow/config.mk flow/vt_swap.tcl flow/repair_route.tcl \
                       flow/port_registers.tcl $(wildcard constraints/*.sdc)
FLOW_SETTINGS_vtswap = VTSWAP_SETUP_MARGIN=$(VTSWAP_SETUP_MARGIN) VTSWAP_HOLD_MARGIN=$(VTSWAP_HOLD_MARGIN) \
	VTSWAP_LIMIT=$(VTSWAP_LIMIT)
FLOW_STAMP_vtswap    = output 5_5_vt_swap.odb

# The swaps of a routed and filled database in ORFS command $(1)'s results,
# with logs in folder $(2), into $(3) or else 5_route.odb; the late change's
# stage uses them too.
define vtswap_steps
	REPAIR_INPUT=5_3_fillcell.odb REPAIR_INPUT_SDC=5_route.sdc REPAIR_STEP=before \
		$(1) run RUN_SCRIPT=$(CURDIR)/flow/repair_route.tcl RUN_LOG_NAME_STEM=5_6_vt_swap_extract \
		> $(2)/vt_swap_extract.log 2>&1 \
		&& grep -q '^repair: extracted' $(2)/vt_swap_extract.log \
		|| (tail -30 $(2)/vt_swap_extract.log; exit 1)
	VTSWAP_INPUT=5_3_fillcell.odb VTSWAP_INPUT_SDC=5_route.sdc VTSWAP_SPEF=5_repair_before.spef \
	VTSWAP_OUTPUT=$(or $(3),5_route.odb) $(FLOW_SETTINGS_vtswap) \
		$(1) run RUN_SCRIPT=$(CURDIR)/flow/vt_swap.tcl RUN_LOG_NAME_STEM=5_6_vt_swap \
		> $(2)/vt_swap.log 2>&1 \
		&& grep -q '^vt_swap: wrote' $(2)/vt_swap.log \
		|| (tail -30 $(2)/vt_swap.log; exit 1)
	@grep '^vt_swap:' $(2)/vt_swap.log | tail -4
endef

$(FLOW_STAMPS)/vtswap.done: $(FLOW_STAMPS)/vtswap.sum $(FLOW_STAMPS)/route.done
	$(call vtswap_steps,$(FLOW_ORFS),$(FLOW_BUILD),5_5_vt_swap.odb)
	touch $@

# Nets whose wires are removed beside the changed nets' wires, besides those
# that a stopped detailed route names (below). On run signoff-1's database
# the router stopped on net19081 (run repair-3).
REPAIR_CLEAR_NETS ?=

# REPAIR_REROUTE=1 removes every signal wire after the repair, so that the
# detailed route runs in full along the guides.
REPAIR_REROUTE ?= 0

FLOW_SETTINGS_repair = REPAIR_IN_FLOW=$(REPAIR_IN_FLOW) REPAIR_CLEAR_NETS=$(REPAIR_CLEAR_NETS) \
	REPAIR_REROUTE=$(REPAIR_REROUTE)
REPAIR_ENV = REPAIR_INPUT=5_3_fillcell.odb REPAIR_INPUT_SDC=5_route.sdc REPAIR_GUIDED=5_4_repair_grt.odb \
	REPAIR_CLEAR_NETS='$(REPAIR_CLEAR_NETS)'

# A detailed route that stops on DRT-1231 names its nets in
# 5_repair_clear_nets.txt; the round is then run again with their wires
# removed too, up to REPAIR_ATTEMPTS times in all.
REPAIR_ATTEMPTS ?= 3
REPAIR_CLEAR_FILE = $(FLOW_RESULTS)/5_repair_clear_nets.txt

$(FLOW_STAMPS)/repair.done: $(FLOW_STAMPS)/repair.sum $(FLOW_STAMPS)/route.done
	$(REPAIR_ENV) REPAIR_STEP=before \
		$(FLOW_ORFS) run RUN_SCRIPT=$(CURDIR)/flow/repair_route.tcl RUN_LOG_NAME_STEM=5_4_repair_extract \
		> $(FLOW_BUILD)/repair_extract.log 2>&1 \
		&& grep -q '^repair: extracted' $(FLOW_BUILD)/repair_extract.log \
		|| (tail -30 $(FLOW_BUILD)/repair_extract.log; exit 1)
	@rm -f $(REPAIR_CLEAR_FILE); \
	for attempt in $$(seq 1 $(REPAIR_ATTEMPTS)); do \
		clear="$(REPAIR_CLEAR_NETS) $$(cat $(REPAIR_CLEAR_FILE) 2>/dev/null | sort -u | tr '\n' ' ')"; \
		echo "repair: attempt $$attempt, wires also removed from: $$clear"; \
		REPAIR_INPUT=5_3_fillcell.odb REPAIR_INPUT_SDC=5_route.sdc REPAIR_GUIDED=5_4_repair_grt.odb \
		REPAIR_CLEAR_NETS="$$clear" REPAIR_REROUTE=$(REPAIR_REROUTE) REPAIR_OUTPUT=5_4_repair_grt.odb \
			$(FLOW_ORFS) run RUN_SCRIPT=$(CURDIR)/flow/repair.tcl RUN_LOG_NAME_STEM=5_4_repair \
			> $(FLOW_BUILD)/repair.log 2>&1 \
			&& grep -q '^repair: wrote' $(FLOW_BUILD)/repair.log \
			|| { tail -30 $(FLOW_BUILD)/repair.log; exit 1; }; \
		lines=$$(cat $(REPAIR_CLEAR_FILE) 2>/dev/null | sort -u | wc -l); \
		REPAIR_INPUT=5_3_fillcell.odb REPAIR_INPUT_SDC=5_route.sdc REPAIR_GUIDED=5_4_repair_grt.odb \
		REPAIR_CLEAR_NETS="$$clear" REPAIR_STEP=after REPAIR_OUTPUT=$(REPAIR_OUTPUT) \
			$(FLOW_ORFS) run RUN_SCRIPT=$(CURDIR)/flow/repair_route.tcl RUN_LOG_NAME_STEM=5_5_repair_route \
			> $(FLOW_BUILD)/repair_route.log 2>&1 \
			&& grep -q '^repair: routed and wrote' $(FLOW_BUILD)/repair_route.log \
			&& grep -q '^repair: extracted' $(FLOW_BUILD)/repair_route.log \
			&& break; \
		cp $(FLOW_BUILD)/repair_route.log $(FLOW_BUILD)/repair_route_$$attempt.log; \
		if [ "$$(cat $(REPAIR_CLEAR_FILE) 2>/dev/null | sort -u | wc -l)" -le "$$lines" ] \
				|| [ $$attempt -eq $(REPAIR_ATTEMPTS) ]; then \
			tail -30 $(FLOW_BUILD)/repair_route.log; exit 1; \
		fi; \
	done
	touch $@

# The configuration-apply fix (flow/fix.tcl) edits the swapped database and
# routes its changed nets globally, and flow/repair_route.tcl routes them in
# detail, fills and extracts, into 5_route.odb, the finishing steps' input.
# A detailed route that stops on DRT-1231 is run again with the named nets'
# wires removed too, as in the repair round.
FLOW_INPUTS_fix = $(FLOW_STAMPS)/$(FLOW_BEFORE_FIX).done flow/config.mk flow/fix.tcl flow/eco_procs.tcl flow/fix.patch \
                  flow/repair_route.tcl $(wildcard constraints/*.sdc)
FIX_CLEAR_FILE  = $(FLOW_RESULTS)/5_repair_clear_nets.txt

$(FLOW_STAMPS)/fix.done: $(FLOW_STAMPS)/fix.sum $(FLOW_STAMPS)/$(FLOW_BEFORE_FIX).done
	@rm -f $(FIX_CLEAR_FILE); \
	for attempt in $$(seq 1 $(REPAIR_ATTEMPTS)); do \
		clear="$$(cat $(FIX_CLEAR_FILE) 2>/dev/null | sort -u | tr '\n' ' ')"; \
		echo "fix: attempt $$attempt, wires also removed from: $$clear"; \
		FIX_INPUT=$(FIX_INPUT) FIX_INPUT_SDC=5_route.sdc FIX_OUTPUT=5_6_fix_grt.odb FIX_CLEAR_NETS="$$clear" \
			$(FLOW_ORFS) run RUN_SCRIPT=$(CURDIR)/flow/fix.tcl RUN_LOG_NAME_STEM=5_6_fix \
			> $(FLOW_BUILD)/fix.log 2>&1 \
			&& grep -q '^fix: wrote' $(FLOW_BUILD)/fix.log \
			|| { tail -30 $(FLOW_BUILD)/fix.log; exit 1; }; \
		grep '^fix:' $(FLOW_BUILD)/fix.log | grep -v 'wires of .* removed$$'; \
		lines=$$(cat $(FIX_CLEAR_FILE) 2>/dev/null | sort -u | wc -l); \
		REPAIR_GUIDED=5_6_fix_grt.odb REPAIR_INPUT_SDC=5_route.sdc REPAIR_STEP=after REPAIR_OUTPUT=5_route.odb \
			$(FLOW_ORFS) run RUN_SCRIPT=$(CURDIR)/flow/repair_route.tcl RUN_LOG_NAME_STEM=5_5_repair_route \
			> $(FLOW_BUILD)/fix_route.log 2>&1 \
			&& grep -q '^repair: routed and wrote' $(FLOW_BUILD)/fix_route.log \
			&& grep -q '^repair: extracted' $(FLOW_BUILD)/fix_route.log \
			&& break; \
		cp $(FLOW_BUILD)/fix_route.log $(FLOW_BUILD)/fix_route_$$attempt.log; \
		if [ "$$(cat $(FIX_CLEAR_FILE) 2>/dev/null | sort -u | wc -l)" -le "$$lines" ] \
				|| [ $$attempt -eq $(REPAIR_ATTEMPTS) ]; then \
			tail -30 $(FLOW_BUILD)/fix_route.log; exit 1; \
		fi; \
	done
	grep '^repair:' $(FLOW_BUILD)/fix_route.log
	touch $@

# The sign-off command proves the fixed database against a synthesis of the
# fixed RTL, made with the flow's own settings in a work folder of its own.
FIX_SYNTH_BUILD = $(BUILD)/fix_synth
FIX_SYNTH_ORFS  = $(FLOW_ORFS) WORK_HOME=$(abspath $(FIX_SYNTH_BUILD)) \
	VERILOG_FILES='$(abspath $(wildcard rtl/*.v))'

$(FIX_SYNTH_BUILD)/synth.sum: flow-force
	@mkdir -p $(@D)
	@new=$@.new.$$$$; sha256sum rtl/*.v $(FLOW_INPUTS_synth) > $$new || { rm -f $$new; exit 1; }; \
	if cmp -s $$new $@; then rm $$new; else mv $$new $@; fi

$(FIX_SYNTH_BUILD)/synth.done: $(FIX_SYNTH_BUILD)/synth.sum
	$(FIX_SYNTH_ORFS) do-yosys-canonicalize do-yosys do-1_synth > $(FIX_SYNTH_BUILD)/synth.log 2>&1 \
		|| (tail -30 $(FIX_SYNTH_BUILD)/synth.log; exit 1)
	touch $@

.PHONY: fix fix-synth
fix:       $(FLOW_STAMPS)/fix.done
fix-synth: $(FIX_SYNTH_BUILD)/synth.done

$(FLOW_STAMPS)/finish.done: $(FLOW_STAMPS)/finish.sum $(FLOW_STAMPS)/fix.done
	$(FLOW_ORFS) do-finish do-gds > $(FLOW_BUILD)/finish.log 2>&1 \
		|| (tail -30 $(FLOW_BUILD)/finish.log; exit 1)
	touch $@

.PHONY: synth floorplan place cts grt route repair vtswap finish
synth:     $(FLOW_STAMPS)/synth.done
floorplan: $(FLOW_STAMPS)/floorplan.done
place:     $(FLOW_STAMPS)/place.done
cts:       $(FLOW_STAMPS)/cts.done
grt:       $(FLOW_STAMPS)/grt.done
route:     $(FLOW_STAMPS)/route.done
repair:    $(FLOW_STAMPS)/repair.done
vtswap:    $(FLOW_STAMPS)/vtswap.done
finish:    $(FLOW_STAMPS)/finish.done

# A DEF beside the database of each stage
FLOW_DEF_STAGES = 2_floorplan 3_place 4_cts 5_1_grt 5_route 6_final

.PHONY: defs
defs: $(FLOW_STAMPS)/finish.done
	@for stage in $(FLOW_DEF_STAGES); do \
		$(FLOW_ORFS) $$stage.odb.def > $(FLOW_BUILD)/def_$$stage.log 2>&1 \
			&& test -s $(FLOW_RESULTS)/$$stage.odb.def \
			|| { tail -5 $(FLOW_BUILD)/def_$$stage.log; exit 1; }; \
	done

# ----------------------------------------------------------------------------
# Checks
# ----------------------------------------------------------------------------

# Port register and SRAM clock arrivals at each corner, on the final database
# or, with CLOCK_STAGE=cts, on the tree's own
CLOCK_STAGE      ?= finish
CLOCK_WINDOW_PCT ?= 5
CLOCK_SDC        ?=
CLOCK_TAG        ?=
CLOCK_DB_cts      = $(FLOW_RESULTS)/4_cts.odb
CLOCK_DB_finish   = $(FLOW_RESULTS)/6_final.odb
# Every flop's arrival is written beside the report, and with
# CLOCK_REFERENCE compared with another run's file of the same corner. The
# script reads it as CLOCK_REFERENCE_FILE, since a CLOCK_REFERENCE given on
# make's command line reaches the flow's own make and would override the
# per-corner name.
CLOCK_REFERENCE   ?=
CLOCK_SHIFT_LIMIT ?= 1.0
# CLOCK_REROUTED names the clock sinks behind nets that an ECO's route laid anew,
# whose flops are listed apart
CLOCK_REROUTED    ?=

.PHONY: check-clocks
check-clocks: $(FLOW_STAMPS)/$(CLOCK_STAGE).done
	@status=0; \
	for corner in slow fast; do \
		CLOCK_DB=$(CLOCK_DB_$(CLOCK_STAGE)) CLOCK_CORNER=$$corner CLOCK_WINDOW_PCT=$(CLOCK_WINDOW_PCT) \
			CLOCK_ARRIVALS=$(abspath $(FLOW_BUILD))/clock_arrivals$(CLOCK_TAG)_$$corner.txt \
			CLOCK_REFERENCE_FILE=$(if $(CLOCK_REFERENCE),$(abspath $(CLOCK_REFERENCE))_$$corner.txt) \
			CLOCK_SHIFT_LIMIT=$(CLOCK_SHIFT_LIMIT) CLOCK_REROUTED_FILE=$(CLOCK_REROUTED) \
			$(FLOW_ORFS) $(if $(CLOCK_SDC),CTS_SDC_FILE=$(CLOCK_SDC)) \
			run RUN_SCRIPT=$(CURDIR)/scripts/clock_report.tcl RUN_LOG_NAME_STEM=clock_report$(CLOCK_TAG)_$$corner \
			> $(FLOW_BUILD)/clock_report$(CLOCK_TAG)_$$corner.log 2>&1 || status=1; \
		sed -n '/^clock report/,$$p' $(FLOW_BUILD)/clock_report$(CLOCK_TAG)_$$corner.log; \
	done; \
	exit $$status

# Supply feed points for the sign-off configuration, from the floorplan's grid
.PHONY: bumps
bumps: floorplan
	openroad -no_splash -no_init -exit -python scripts/bump_sources.py \
		$(FLOW_RESULTS)/2_floorplan.odb signoff/thames_dhr.bumps.toml

# Floorplan, scan and SLVT checks on the placed database, or with
# CHECK_STAGE=finish on the final one
CHECK_STAGE    ?= place
CHECK_DB_place  = $(FLOW_RESULTS)/3_place.odb
CHECK_DB_finish = $(FLOW_RESULTS)/6_final.odb

.PHONY: check-floorplan check-vt
check-floorplan: $(FLOW_STAMPS)/$(CHECK_STAGE).done
	openroad -no_splash -no_init -exit -python scripts/check_floorplan.py \
		$(CHECK_DB_$(CHECK_STAGE)) flow/config.mk

check-vt: $(FLOW_STAMPS)/$(CHECK_STAGE).done
	python3 scripts/vt_share.py $(CHECK_DB_$(CHECK_STAGE))

.PHONY: report-place
report-place: place
	$(FLOW_ORFS) run RUN_SCRIPT=$(CURDIR)/flow/report_place.tcl RUN_LOG_NAME_STEM=report_place > $(FLOW_BUILD)/report_place.log 2>&1

# Layout picture of the placed database, coloured by unit
.PHONY: image-place
image-place: place
	openroad -no_splash -exit -python flow/layout_dump.py $(FLOW_RESULTS)/3_place.odb $(FLOW_BUILD)/place.tsv
	$(PYTHON_EXE) flow/layout_image.py $(FLOW_BUILD)/place.tsv $(FLOW_BUILD)/place.png 300

# Layout picture of the final database, and the map of its routed wires as
# a share of each 5 um tile's tracks on the fullest layer
.PHONY: image-final map-wires
image-final: finish
	openroad -no_splash -exit -python flow/layout_dump.py $(FLOW_RESULTS)/6_final.odb $(FLOW_BUILD)/final.tsv
	$(PYTHON_EXE) flow/layout_image.py $(FLOW_BUILD)/final.tsv $(FLOW_BUILD)/final.png 300

map-wires: finish
	openroad -no_splash -exit -python scripts/wire_map.py $(FLOW_RESULTS)/6_final.odb $(FLOW_BUILD)/wires.tsv 5
	$(PYTHON_EXE) scripts/map_image.py $(FLOW_BUILD)/wires.tsv max 5 0.2,0.4,0.6,0.8 $(FLOW_BUILD)/wires.png 300

# ----------------------------------------------------------------------------
# Scan shift
# ----------------------------------------------------------------------------

# Shifts a pattern through every chain of the netlist of SCAN_DB. SCAN_BREAK=1
# swaps two scan inputs of one chain in a copy of the netlist, and the check
# must then fail.
SCAN_DB      ?= $(FLOW_RESULTS)/6_final.odb
SCAN_BUILD   ?= build/scan
SCAN_BREAK   ?= 0
SCAN_TIMEOUT ?= 900

.PHONY: check-scan
check-scan: $(if $(filter $(FLOW_RESULTS)/6_final.odb,$(SCAN_DB)),$(FLOW_STAMPS)/finish.done)
	python3 scripts/scan_shift.py --database $(SCAN_DB) --build $(SCAN_BUILD) \
		--break-chain $(SCAN_BREAK) --timeout $(SCAN_TIMEOUT)

# ----------------------------------------------------------------------------
# Hand-off views
# ----------------------------------------------------------------------------

# GDS, LEF abstract, netlist, SPEF and Liberty at SS, TT and FF, and the SDC
# of each mode, from the database VIEWS_SOURCE in VIEWS_RESULTS with the
# constraints in VIEWS_CONSTRAINTS. Each step is an openroad session of its
# own, and every view is written again on each call. views-check reads the
# views in VIEWS_OUT back, and views runs it last. views-eco does the same
# for the late change.
VIEWS_RESULTS     ?= $(FLOW_RESULTS)
VIEWS_SOURCE      ?= 6_final
VIEWS_OUT         ?= $(BUILD)/views/thames_dhr
VIEWS_CONSTRAINTS ?= constraints
VIEWS_THREADS     ?= 4

# The mode SDC handed over counts its port delays from the clock ports; the
# _netlist_spef copy counts them from a register clock pin at the mean
# arrival, and serves the block's own netlist and SPEF only.
VIEWS_MODES        = func shift
VIEWS_CORNER_FILES = $(foreach corner,ss tt ff,thames_dhr_$(corner).lib $(VIEWS_SPEF_$(corner)))
VIEWS_FILES        = $(VIEWS_GDS) thames_dhr.lef thames_dhr.v $(VIEWS_CORNER_FILES) \
                     $(foreach mode,$(VIEWS_MODES),thames_dhr_$(mode).sdc thames_dhr_$(mode)_netlist_spef.sdc)

# An earlier database (4_cts, 5_1_grt) gives early views without GDS and
# SPEF, timed on the flow's parasitics estimate.
ifeq ($(VIEWS_SOURCE),6_final)
VIEWS_STEPS   = abstract parasitics ss tt ff $(VIEWS_MODES)
VIEWS_GDS     = thames_dhr.gds
VIEWS_SPEF_ss = thames_dhr_ss.spef
VIEWS_SPEF_tt = thames_dhr_tt.spef
VIEWS_SPEF_ff = thames_dhr_ff.spef
else
VIEWS_STEPS   = abstract ss tt ff $(VIEWS_MODES)
endif

# Read-back: each mode timed at each corner from the views alone, then the
# abstract and the timing models
VIEWS_CHECK_STEPS = $(foreach mode,$(VIEWS_MODES),$(foreach corner,ss tt ff,$(mode)_$(corner))) check

VIEWS_DB        = $(abspath $(VIEWS_RESULTS))/$(VIEWS_SOURCE).odb
VIEWS_MODEL_SDC = $(abspath $(VIEWS_OUT))/model/thames_dhr_func.sdc
VIEWS_ENV       = VIEWS_DB=$(VIEWS_DB) VIEWS_SOURCE=$(VIEWS_SOURCE) VIEWS_OUT=$(abspath $(VIEWS_OUT)) \
	VIEWS_CONSTRAINTS=$(VIEWS_CONSTRAINTS) VIEWS_MODEL_SDC=$(VIEWS_MODEL_SDC)

# views steps: each step named in $(1) in its own session. The read-back
# runs every step before it fails, so that each mode's figures are printed.
VIEWS_SESSION = $(VIEWS_ENV) VIEWS_STEP=$$step $(FLOW_ORFS) NUM_CORES=$(VIEWS_THREADS) \
	WORK_HOME=$(abspath $(VIEWS_OUT))/work LOG_DIR=$(abspath $(VIEWS_OUT))/logs \
	run RUN_SCRIPT=$(CURDIR)/flow/views.tcl RUN_LOG_NAME_STEM=$$step > /dev/null

define VIEWS_RUN
	@for step in $(1); do \
		echo "views: $$step"; \
		$(VIEWS_SESSION) \
			&& grep -q '^views: wrote' $(VIEWS_OUT)/logs/$$step.log \
			|| { tail -30 $(VIEWS_OUT)/logs/$$step.log; echo "make views: step $$step failed"; exit 1; }; \
	done
endef

define VIEWS_READ_BACK
	@for file in $(VIEWS_FILES); do \
		test -s $(VIEWS_OUT)/$$file || { echo "make views: $$file is missing or empty"; exit 1; }; \
	done
	mkdir -p $(VIEWS_OUT)/logs
	rm -f $(foreach step,$(VIEWS_CHECK_STEPS),$(VIEWS_OUT)/logs/$(step).log)
	@failed=""; \
	for step in $(VIEWS_CHECK_STEPS); do \
		echo "views: $$step"; \
		$(VIEWS_SESSION); \
		grep -Eq '^views: (timed|checked)' $(VIEWS_OUT)/logs/$$step.log \
			|| { grep -E '^Error' $(VIEWS_OUT)/logs/$$step.log; failed="$$failed $$step"; }; \
	done; \
	grep -hs '^views: ' $(foreach step,$(VIEWS_CHECK_STEPS),$(VIEWS_OUT)/logs/$(step).log); \
	test -z "$$failed" || { echo "make views: the read-back failed in$$failed"; exit 1; }
	@cd $(VIEWS_OUT) && ls -l $(VIEWS_FILES)
endef

.PHONY: views views-check views-eco
views: $(if $(filter $(abspath $(FLOW_RESULTS))/6_final.odb,$(VIEWS_DB)),$(FLOW_STAMPS)/finish.done)
	@for file in $(VIEWS_DB) $(if $(VIEWS_GDS),$(VIEWS_RESULTS)/6_final.gds) \
			$(foreach mode,$(VIEWS_MODES),$(VIEWS_CONSTRAINTS)/thames_dhr_$(mode).sdc); do \
		test -s $$file || { echo "make views: $$file does not exist"; exit 1; }; \
	done
	rm -rf $(VIEWS_OUT)/model $(VIEWS_OUT)/logs $(VIEWS_OUT)/work $(VIEWS_OUT)/thames_dhr*
	mkdir -p $(VIEWS_OUT)/model $(VIEWS_OUT)/logs
	$(if $(VIEWS_GDS),cp $(VIEWS_RESULTS)/6_final.gds $(VIEWS_OUT)/thames_dhr.gds)
	@$(if $(VIEWS_GDS),$(PYTHON_EXE) -c 'import sys; import klayout.db as db; layout = db.Layout(); layout.read(sys.argv[1]); \
		sys.exit(layout.top_cell().name != "thames_dhr")' $(VIEWS_OUT)/thames_dhr.gds \
		|| { echo "make views: thames_dhr.gds does not read with the one top cell thames_dhr"; exit 1; })

# The timing models are written from a copy of the func SDC without
# set_driving_cell, which write_timing_model would count into every arc.
	sed '/^set_driving_cell/d' $(VIEWS_CONSTRAINTS)/thames_dhr_modes.sdc > $(VIEWS_OUT)/model/thames_dhr_modes.sdc
	sed 's|^source .*thames_dhr_modes\.sdc$$|source $(abspath $(VIEWS_OUT))/model/thames_dhr_modes.sdc|' \
		$(VIEWS_CONSTRAINTS)/thames_dhr_func.sdc > $(VIEWS_MODEL_SDC)
	@grep -q '^source $(abspath $(VIEWS_OUT))/model/thames_dhr_modes.sdc$$' $(VIEWS_MODEL_SDC) \
		&& ! grep -q set_driving_cell $(VIEWS_OUT)/model/thames_dhr_modes.sdc \
		|| { echo "make views: the model SDC still reads the driving cell"; exit 1; }

	$(call VIEWS_RUN,$(VIEWS_STEPS))
	$(VIEWS_READ_BACK)

# Reads back the views already in VIEWS_OUT, and needs no database.
views-check:
	$(VIEWS_READ_BACK)

# The patched constraints name build/eco/tree, so this target needs the
# default build folder.
views-eco: $(BUILD)/eco/tree.done
	$(MAKE) --no-print-directory views VIEWS_RESULTS=$(BUILD)/eco/thames_dhr/results/asap7/thames_dhr/base \
		VIEWS_OUT=$(BUILD)/views/thames_dhr_eco VIEWS_CONSTRAINTS=$(BUILD)/eco/tree/constraints
