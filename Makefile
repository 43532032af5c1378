PYTHON ?= python3
SIGNOFF_CONFIG ?= signoff/hagen_che.toml

.PHONY: all test function xcheck format-slack

all: test

-include model/model.mk
-include flow/flow.mk

# FUNCTION
# The cases are generated, so every bench run starts from a fresh set.
function: cases
	signoff run $(SIGNOFF_CONFIG) --only lock,design,bench,mutants --out build/signoff/function

xcheck:
	bash scripts/xcheck.sh

# CONTINUOUS INTEGRATION
test: model-test function xcheck ci-flow format-slack

# FIT FORMAT STAGE
# The later rounding change needs at least 7.5 ns of setup slack on the fit's format stage.
format-slack: $(FLOW_BUILD)/4_place.odb
	env DATABASE=$< PLATFORM=$(PLATFORM) LIMIT_NS=7.5 $(OPENROAD) scripts/format_slack.tcl
