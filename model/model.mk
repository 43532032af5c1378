PYTHON ?= python3
MODEL_PYTEST := $(shell $(PYTHON) -m pytest --version >/dev/null 2>&1 && echo yes)

.PHONY: cases model-test

cases:
	$(PYTHON) model/gen_cases.py

model-test:
ifeq ($(MODEL_PYTEST),yes)
	$(PYTHON) -m pytest -q model/test_model.py
else
	$(PYTHON) -m unittest discover -s model -p 'test_*.py'
endif
