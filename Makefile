# Huahine-SWR build and checks

SHELL := /bin/bash
.DEFAULT_GOAL := place
SIGNOFF_JOBS ?= 8

include flow/swr_port_group/Makefile.inc

# Reference model cases
.PHONY: cases
cases:
	python3 model/swr_model.py generate tests/cases

# Protocol models, outside CI
.PHONY: model
model:
	$(MAKE) -C model

# RTL testbench and mutants at both levels
.PHONY: bench
bench:
	signoff run signoff/swr_top.toml --only lock,design,bench,mutants --out build/signoff/bench_top -j $(SIGNOFF_JOBS)
	signoff run signoff/swr_port_group.toml --only lock,design,bench --out build/signoff/bench_group -j $(SIGNOFF_JOBS)

# Constraints and taps before routing
.PHONY: early
early: port_group_place
	signoff run signoff/swr_port_group.toml --early $(PORT_GROUP_RESULTS)/3_place.odb --out build/signoff/early_group -j $(SIGNOFF_JOBS)

.PHONY: place
place: port_group_place

# Continuous integration
.PHONY: ci
ci: bench port_group_ci early
