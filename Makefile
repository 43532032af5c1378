PYTHON ?= python3
SIGNOFF_CONFIG ?= signoff/hagen_che.toml

.PHONY: all test function xcheck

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
test: model-test function xcheck ci-flow
