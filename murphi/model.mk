# Murphi models of the doorbell, map, unmap and return protocol

MODEL_SOURCE := $(patsubst %/,%,$(dir $(lastword $(MAKEFILE_LIST))))
MODEL_BUILD ?= build/murphi
MODEL_THREADS ?= 2
MODEL_TIMEOUT ?= 300
RUMUR ?= rumur
MODEL_CC ?= cc
MODEL_CFLAGS ?= -O2 -mcx16

MODEL_RUNS := hqs_messages hqs_pipeline hqs_pipeline_one_bus

.PHONY: model model-faults

model: $(MODEL_RUNS:%=$(MODEL_BUILD)/%.log)

$(MODEL_BUILD)/hqs_messages.m $(MODEL_BUILD)/hqs_pipeline.m: $(MODEL_BUILD)/%.m: $(MODEL_SOURCE)/%.m
	mkdir -p $(MODEL_BUILD)
	cp $< $@

# Eight banks share two buses, so the pipeline also runs with one bus to
# reach the bank result registers that two banks on two buses never fill.
$(MODEL_BUILD)/hqs_pipeline_one_bus.m: $(MODEL_SOURCE)/hqs_pipeline.m
	mkdir -p $(MODEL_BUILD)
	sed 's/^  NUM_BUSES: 2;$$/  NUM_BUSES: 1;/' $< > $@
	grep -q '^  NUM_BUSES: 1;$$' $@

$(MODEL_RUNS:%=$(MODEL_BUILD)/%.c): %.c: %.m
	$(RUMUR) --threads $(MODEL_THREADS) --deadlock-detection stuck --output $@ $<

$(MODEL_RUNS:%=$(MODEL_BUILD)/%): %: %.c
	$(MODEL_CC) $(MODEL_CFLAGS) -o $@ $< -lpthread

$(MODEL_RUNS:%=$(MODEL_BUILD)/%.log): %.log: %
	timeout $(MODEL_TIMEOUT) $< > $@.run 2>&1 || { grep -v 'states explored in' $@.run | tail -n 60; exit 1; }
	grep -q 'No error found' $@.run
	grep -A 2 'State Space Explored' $@.run | tail -n 1
	mv $@.run $@

model-faults:
	MODEL_THREADS=$(MODEL_THREADS) tclsh $(MODEL_SOURCE)/faults.tcl $(MODEL_SOURCE) $(MODEL_BUILD)/faults
