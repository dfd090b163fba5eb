SHELL := /bin/bash
.DEFAULT_GOAL := ci
SIGNOFF_CONFIG := signoff/l2_slice.toml
SIGNOFF_JOBS ?= 8

-include tools/tools.mk
-include flow.mk
-include model/model.mk

.PHONY: ci bench signoff-ci

# CHECKS RUN ON EVERY LANDING
ci: signoff-ci ci-flow

bench:
	signoff run $(SIGNOFF_CONFIG) --only lock,design,bench --out build/signoff/bench

signoff-ci:
	signoff run $(SIGNOFF_CONFIG) -j $(SIGNOFF_JOBS) --only lock,design,bench,mutants --out build/signoff/ci
