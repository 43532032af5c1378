PYTHON ?= python3

.PHONY: all test bench cases

all: test

-include model/model.mk
-include flow/flow.mk

bench: cases
	signoff run signoff/hagen_che.toml --only lock,design,bench
