# Reference model targets

MODEL_DIRECTORY := $(patsubst %/,%,$(dir $(lastword $(MAKEFILE_LIST))))
REPOSITORY_DIRECTORY := $(abspath $(MODEL_DIRECTORY)/..)
PYTHON ?= python3

.PHONY: cases model-test

# Regenerate the directed cases and fail unless they equal the committed ones
cases:
	$(PYTHON) $(REPOSITORY_DIRECTORY)/model/generate_cases.py
	git -C $(REPOSITORY_DIRECTORY) diff --exit-code --stat -- tests/cases
	@untracked="$$(git -C $(REPOSITORY_DIRECTORY) ls-files --others --exclude-standard -- tests/cases)"; \
	if [ -n "$$untracked" ]; then echo "tests/cases holds files that are not committed:"; echo "$$untracked"; exit 1; fi
	@echo "tests/cases matches the generator"

model-test:
	$(PYTHON) $(REPOSITORY_DIRECTORY)/model/test_model.py
