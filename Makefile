# ----------------------------------------------------------------------------
# Makefile : build, check and sign off the Thames-DHR block
# ----------------------------------------------------------------------------

SHELL      := /bin/bash
BUILD      ?= build
CONFIG     := signoff/thames_dhr.toml

.PHONY: all lint bench mutants model place early check signoff clean

all: place

# ----------------------------------------------------------------------------
# Function
# ----------------------------------------------------------------------------

lint:
	mkdir -p $(BUILD)/lint
	verilator --lint-only -Wall -Wno-DECLFILENAME -Wno-UNUSEDSIGNAL \
	    -Irtl -Irtl/models --top-module thames_dhr \
	    $(FLOW_HOME)/platforms/asap7/verilog/stdcell/asap7sc7p5t_SEQ_LVT_TT_220123.v \
	    rtl/models/*.v rtl/*.v

bench:
	signoff run $(CONFIG) --only lock,design,bench --out $(BUILD)/signoff/bench

mutants:
	signoff run $(CONFIG) --only lock,design,bench,mutants --out $(BUILD)/signoff/mutants

model:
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
