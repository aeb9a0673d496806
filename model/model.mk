# Murphi models of the connection protocol

MODEL_BUILD := build/model
RUMUR ?= rumur
MODEL_CC ?= cc
MODEL_THREADS ?= 2

# Runs: the model file and the constants that each run sets
model_connection_FILE := model/connection.m
model_connection_SET :=
model_partial_break_FILE := model/connection.m
model_partial_break_SET := PARTIAL_BREAK=true DATA=false BREAKS=false
model_arbitration_FILE := model/connection.m
model_arbitration_SET := AWT_MAX=1 WIDE_TARGETS=true DATA=false BREAKS=false
model_pipeline_FILE := model/manager_pipeline.m
model_pipeline_SET :=

MODEL_RUNS := connection partial_break arbitration pipeline

# Counterexamples: each sets the rules back to the first specification and
# must fail with the message given
cex_mutual_wait_FILE := model/connection.m
cex_mutual_wait_SET := MUTUAL_EDGES=false DATA=false BREAKS=false
cex_mutual_wait_FAIL := deadlock
cex_stale_event_FILE := model/connection.m
cex_stale_event_SET := STALE_RULE=0
cex_stale_event_FAIL := event that the state of the phy does not expect
cex_stale_dword_FILE := model/connection.m
cex_stale_dword_SET := STALE_RULE=1
cex_stale_dword_FAIL := dword reached a source before OPEN_ACCEPT
cex_stale_accept_FILE := model/connection.m
cex_stale_accept_SET := STALE_RULE=1 PARTIAL_BREAK=true DATA=false BREAKS=false
cex_stale_accept_FAIL := an accepted pathway was accepted by its destination
cex_response_order_FILE := model/connection.m
cex_response_order_SET := ORDERED=false
cex_response_order_FAIL := response about a forwarded OPEN ahead of that OPEN
cex_stale_search_FILE := model/manager_pipeline.m
cex_stale_search_SET := CANCEL_STALE=false
cex_stale_search_FAIL := reject of a request that is on no cycle
cex_quiet_dword_FILE := model/manager_pipeline.m
cex_quiet_dword_SET := QUIET_CYCLES=0
cex_quiet_dword_FAIL := dword reached a phy outside its connection
cex_pipeline_mutual_wait_FILE := model/manager_pipeline.m
cex_pipeline_mutual_wait_SET := MUTUAL_EDGES=false
cex_pipeline_mutual_wait_FAIL := liveness property "every state can return to all idle" violated
cex_r6_blockage_FILE := model/connection.m
cex_r6_blockage_SET := DATA=false BREAKS=false
cex_r6_blockage_COVER := blockage across the two expanders is broken
cex_r6_blockage_FAIL := invariant "blockage across the two expanders is broken" failed

MODEL_CASES := mutual_wait stale_event stale_dword stale_accept response_order \
  stale_search quiet_dword pipeline_mutual_wait r6_blockage

# Copy a model with its run's constants, and fail when one of them is missing
define model_source
	@mkdir -p $(MODEL_BUILD)
	@cp $(1) $(3)
	@for setting in $(2); do \
	  name=$${setting%%=*}; value=$${setting#*=}; \
	  grep -q "^  $$name: .*;" $(3) || { echo "model: no constant $$name in $(1)"; exit 1; }; \
	  sed -i "s/^  $$name: .*;/  $$name: $$value;/" $(3); \
	done
endef

# Generate, compile and run one verifier
define model_verifier
	$(RUMUR) --quiet --threads $(2) --deadlock-detection stuck --output $(1).c $(1).m
	$(MODEL_CC) -O2 -mcx16 -o $(1) $(1).c -lpthread
	@$(1) > $(1).log 2>&1; echo $$? > $(1).status
endef

.PHONY: model model-counterexamples

model: $(MODEL_RUNS:%=$(MODEL_BUILD)/%.pass)

model-counterexamples: $(MODEL_CASES:%=$(MODEL_BUILD)/cases/%.txt)

MODEL_SOURCES := model/connection.m model/manager_pipeline.m model/model.mk

$(MODEL_BUILD)/%.pass: $(MODEL_SOURCES)
	@echo "model: $* $(model_$*_SET)"
	$(call model_source,$(model_$*_FILE),$(model_$*_SET),$(MODEL_BUILD)/$*.m)
	$(call model_verifier,$(MODEL_BUILD)/$*,$(MODEL_THREADS))
	@grep -E "states, .* rules fired|cover " $(MODEL_BUILD)/$*.log | sed 's/^\s*/model: $*: /'
	@if [ "$$(cat $(MODEL_BUILD)/$*.status)" = 0 ] && grep -q "No error found" $(MODEL_BUILD)/$*.log; then \
	  echo "model: $* passed"; touch $@; \
	else \
	  grep -A2 -E "error trace for the error|violated|not hit" $(MODEL_BUILD)/$*.log; \
	  echo "model: $* FAILED, see $(MODEL_BUILD)/$*.log"; exit 1; \
	fi

# A cover becomes an invariant, so that its witness is printed as a trace.
# One thread keeps the search breadth first, so the trace is the shortest.
$(MODEL_BUILD)/cases/%.txt: $(MODEL_SOURCES)
	@echo "model: counterexample $* $(cex_$*_SET)"
	@mkdir -p $(MODEL_BUILD)/cases
	$(call model_source,$(cex_$*_FILE),$(cex_$*_SET),$(MODEL_BUILD)/cases/$*.m)
	@if [ -n "$(cex_$*_COVER)" ]; then \
	  grep -q '^cover "$(cex_$*_COVER)" .*();$$' $(MODEL_BUILD)/cases/$*.m || { echo "model: no cover $(cex_$*_COVER)"; exit 1; }; \
	  sed -i 's/^cover "$(cex_$*_COVER)" \(.*\);$$/invariant "$(cex_$*_COVER)" !\1;/' $(MODEL_BUILD)/cases/$*.m; \
	fi
	$(call model_verifier,$(MODEL_BUILD)/cases/$*,1)
	@if grep -qF '$(cex_$*_FAIL)' $(MODEL_BUILD)/cases/$*.log; then \
	  sed -n '/error trace for the error\|liveness property .* violated/,/^End of the error trace\|^=====/p' \
	    $(MODEL_BUILD)/cases/$*.log | grep -v ':Undefined$$' > $@; \
	  echo "model: $* fails as expected, trace in $@"; \
	else \
	  echo 'model: $* did not fail with: $(cex_$*_FAIL)'; exit 1; \
	fi
