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

signoff:
	signoff run $(CONFIG)

clean:
	rm -rf $(BUILD)/*
