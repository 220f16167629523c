MODEL_BUILD := build/model
MODEL_THREADS ?= 4
MODEL_TIME_LIMIT ?= 300

# each run is a model source and the constants that differ from it
MODEL_RUNS := messages_one_way messages_two_ways pipeline pipeline_one_way \
  pipeline_three_addresses pipeline_four_requests

messages_one_way_SOURCE := messages
messages_one_way_CONSTANTS :=
messages_two_ways_SOURCE := messages
messages_two_ways_CONSTANTS := WAYS=2 LINK_CREDITS=2
pipeline_SOURCE := issue_pipeline
pipeline_CONSTANTS :=
pipeline_one_way_SOURCE := issue_pipeline
pipeline_one_way_CONSTANTS := WAYS=1
pipeline_three_addresses_SOURCE := issue_pipeline
pipeline_three_addresses_CONSTANTS := ADDRESSES=3
pipeline_four_requests_SOURCE := issue_pipeline
pipeline_four_requests_CONSTANTS := REQUESTS=4 VALUES=16

MODEL_TARGETS := $(addprefix model-,$(MODEL_RUNS))

.PHONY: model $(MODEL_TARGETS)

model: $(MODEL_TARGETS)

# a constant that sed did not find fails the run, so a renamed constant never
# checks the default size by mistake
$(MODEL_TARGETS): model-%:
	@mkdir -p $(MODEL_BUILD)
	sed -e '' $(foreach constant,$($*_CONSTANTS),-e 's/^  $(word 1,$(subst =, ,$(constant))): .*;/  $(subst =,: ,$(constant));/') \
	  model/murphi/$($*_SOURCE).m > $(MODEL_BUILD)/$*.m
	@for constant in $($*_CONSTANTS); do \
	  grep -q "^  $${constant%%=*}: $${constant#*=};" $(MODEL_BUILD)/$*.m || \
	    { echo "model $*: constant $$constant not found"; exit 1; }; \
	done
	rumur --threads $(MODEL_THREADS) --deadlock-detection stuck --output $(MODEL_BUILD)/$*.c $(MODEL_BUILD)/$*.m
	cc -O2 -mcx16 -o $(MODEL_BUILD)/$* $(MODEL_BUILD)/$*.c -lpthread
	@timeout $(MODEL_TIME_LIMIT) $(MODEL_BUILD)/$* > $(MODEL_BUILD)/$*.log 2>&1; status=$$?; \
	if [ $$status -eq 124 ]; then echo "model $*: ran past $(MODEL_TIME_LIMIT) s"; exit 1; fi; \
	if [ $$status -ne 0 ] || ! grep -q 'No error found' $(MODEL_BUILD)/$*.log; then \
	  echo "model $*: failed (exit $$status), trace in $(MODEL_BUILD)/$*.log"; exit 1; fi; \
	echo "model $*: $$(grep 'rules fired in' $(MODEL_BUILD)/$*.log | tail -1 | sed 's/^[[:space:]]*//')"
