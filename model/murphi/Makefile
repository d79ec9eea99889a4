# ----------------------------------------------------------------------------
# Makefile : build and run the Murphi models
# ----------------------------------------------------------------------------

HERE     := $(abspath $(dir $(lastword $(MAKEFILE_LIST))))
BUILD    := $(abspath $(HERE)/../../build/murphi)
RUMUR    := rumur
CC       := cc
THREADS  := 4
TIME_CAP := 300

RUMUR_FLAGS := --threads $(THREADS) --deadlock-detection stuck
CFLAGS      := -std=c11 -O2 -mcx16
MODELS      := miss_protocol pipeline_lookup pipeline_dedupe pipeline_late

.PHONY: model clean
.SECONDARY:
.DELETE_ON_ERROR:

model: $(addprefix $(BUILD)/,$(addsuffix .pass,$(MODELS)))

# Model sources
$(BUILD)/miss_protocol.m: $(HERE)/miss_protocol.m | $(BUILD)
	cp $< $@

# The halves and designs are one source with its constants set by sed, so a
# line that no longer matches fails the target instead of running the default.
PIPELINE_SED = sed -e 's/^  HALF          : .*;/  HALF          : $(1);/' \
                   -e 's/^  DESIGN        : .*;/  DESIGN        : $(2);/' $(3) $< > $@ && \
               grep -q '^  HALF          : $(1);' $@ && grep -q '^  DESIGN        : $(2);' $@

# The frozen runs drop the late change's lines, which keeps their states
# small. Labels that do not pair up fail the target.
LATE_LINES  = -e '/^ *-- Late change$$/,/^ *-- End of late change$$/d'
LATE_LEFT   = ! grep -qi 'late change$$' $@ && \
              [ $$(grep -c '^ *-- Late change$$' $<) = $$(grep -c '^ *-- End of late change$$' $<) ]

$(BUILD)/pipeline_lookup.m: $(HERE)/pipeline.m | $(BUILD)
	$(call PIPELINE_SED,LOOKUP_HALF,FROZEN_DESIGN,$(LATE_LINES)) && $(LATE_LEFT)

$(BUILD)/pipeline_dedupe.m: $(HERE)/pipeline.m | $(BUILD)
	$(call PIPELINE_SED,DEDUPE_HALF,FROZEN_DESIGN,$(LATE_LINES)) && $(LATE_LEFT)

$(BUILD)/pipeline_late.m: $(HERE)/pipeline.m | $(BUILD)
	$(call PIPELINE_SED,DEDUPE_HALF,ECO_DESIGN)

# Verifiers
# The dedupe runs detect stuttering, because their clock rule is always
# enabled and a stuck pipeline shows only as an edge that changes nothing.
$(BUILD)/pipeline_dedupe.c $(BUILD)/pipeline_late.c: RUMUR_FLAGS := --threads $(THREADS) --deadlock-detection stuttering

$(BUILD)/%.c: $(BUILD)/%.m
	@command -v $(RUMUR) > /dev/null || { echo "model: $(RUMUR) is not installed (apt package rumur)"; exit 1; }
	$(RUMUR) $(RUMUR_FLAGS) $< --output $@

$(BUILD)/%.verifier: $(BUILD)/%.c
	$(CC) $(CFLAGS) $< -o $@ -lpthread

# A run that finds an error, crashes or passes the time cap fails
$(BUILD)/%.pass: $(BUILD)/%.verifier
	@rm -f $@
	@echo "model: $* (cap $(TIME_CAP) s)"
	@timeout $(TIME_CAP) $< > $(BUILD)/$*.log 2>&1; status=$$?; \
	 awk 'found && NF { print "  " $$0; found = 0 } /^(Status|State Space Explored):/ { found = 1 }' $(BUILD)/$*.log; \
	 if [ $$status -ne 0 ]; then echo "model: $* FAILED (exit $$status), see $(BUILD)/$*.log"; exit 1; fi
	@touch $@

$(BUILD):
	mkdir -p $@

clean:
	rm -rf $(BUILD)
