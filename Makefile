PYTHON ?= python3

.PHONY: all cases bench test signoff

all: test

-include flow/flow.mk
