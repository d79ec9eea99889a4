# ----------------------------------------------------------------------------
# flow.mk : synthesis to detailed placement on ORFS
# ----------------------------------------------------------------------------

FLOW_BUILD ?= build/thames_dhr
FLOW_HOME  ?= /opt/orfs/flow

# The platform overwrites DONT_USE_CELLS, so it is passed on the command
# line. DFFHQx4 has no scan twin, and the RVT cells serve only as the port
# driver in the SDC.
FLOW_DONT_USE = *x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* DFFHQx4_ASAP7_75t_* *_ASAP7_75t_R

FLOW_RESULTS = $(FLOW_BUILD)/results/asap7/thames_dhr/base
FLOW_STAMPS  = $(FLOW_BUILD)/stamps

FLOW_ORFS = $(MAKE) --no-print-directory -f $(FLOW_HOME)/Makefile \
	DESIGN_CONFIG=$(CURDIR)/flow/config.mk \
	WORK_HOME=$(abspath $(FLOW_BUILD)) \
	NUM_CORES=8 \
	DONT_USE_CELLS='$(FLOW_DONT_USE)'

# ----------------------------------------------------------------------------
# Stage inputs
# ----------------------------------------------------------------------------

FLOW_INPUTS_synth     = $(or $(VERILOG_FILES),$(wildcard rtl/*.v)) \
                        $(wildcard constraints/*.sdc) flow/config.mk flow/scan_flops.v
FLOW_INPUTS_floorplan = $(FLOW_STAMPS)/synth.done flow/setup.tcl flow/scan.tcl \
                        flow/floorplan.tcl flow/pdn.tcl
FLOW_INPUTS_place     = $(FLOW_STAMPS)/floorplan.done flow/scan.tcl flow/place.tcl \
                        flow/place_timing.tcl

# ORFS decides by file dates. Each stage here is redone only when the
# checksum of its inputs changes, and then runs the ORFS steps unconditionally.
$(FLOW_STAMPS)/%.sum: flow-force
	@mkdir -p $(@D)
	@sha256sum $(filter-out %.done,$(FLOW_INPUTS_$*)) > $@.new
	@if cmp -s $@.new $@; then rm $@.new; else mv $@.new $@; fi

.PHONY: flow-force
flow-force:

# ----------------------------------------------------------------------------
# Stages
# ----------------------------------------------------------------------------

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

.PHONY: synth floorplan place
synth:     $(FLOW_STAMPS)/synth.done
floorplan: $(FLOW_STAMPS)/floorplan.done
place:     $(FLOW_STAMPS)/place.done

# ----------------------------------------------------------------------------
# Checks
# ----------------------------------------------------------------------------

.PHONY: check-floorplan check-vt
check-floorplan: place
	openroad -no_splash -no_init -exit -python scripts/check_floorplan.py \
		$(FLOW_RESULTS)/3_place.odb flow/config.mk

check-vt: place
	python3 scripts/vt_share.py $(FLOW_RESULTS)/3_place.odb

.PHONY: report-place
report-place: place
	$(FLOW_ORFS) run RUN_SCRIPT=$(CURDIR)/flow/report_place.tcl RUN_LOG_NAME_STEM=report_place > $(FLOW_BUILD)/report_place.log 2>&1

# Layout picture of the placed database, coloured by unit
.PHONY: image-place
image-place: place
	openroad -no_splash -exit -python flow/layout_dump.py $(FLOW_RESULTS)/3_place.odb $(FLOW_BUILD)/place.tsv
	$(PYTHON_EXE) flow/layout_image.py $(FLOW_BUILD)/place.tsv $(FLOW_BUILD)/place.png 300
