# Huahine-SWR build and checks

SHELL := /bin/bash
.DEFAULT_GOAL := place
SIGNOFF_JOBS ?= 8

include flow/swr_port_group/Makefile.inc
include flow/swr_top/Makefile.inc
include flow/checks.mk
include flow/sims.mk

# Reference model cases
.PHONY: cases
cases:
	python3 model/swr_model.py generate tests/cases

# Protocol models, outside CI
.PHONY: model
model:
	$(MAKE) -C model

# Testbench and mutants on the RTL
.PHONY: bench bench_top bench_group
bench: bench_top bench_group

bench_top:
	signoff run signoff/swr_top.toml --only lock,design,bench,coverage,mutants --out build/signoff/bench_top -j $(SIGNOFF_JOBS)

bench_group:
	signoff run signoff/swr_port_group.toml --only lock,design,bench,coverage --out build/signoff/bench_group -j 4

# Constraints and taps before routing, on the placed partition and the synthesized top
.PHONY: early early_group early_top
early: early_group early_top

early_group: port_group_place
	signoff run signoff/swr_port_group.toml --early $(PORT_GROUP_RESULTS)/3_place.odb --out build/signoff/early_group -j 4

early_top: top_synth top_partition_views
	signoff run signoff/swr_top.toml --early $(TOP_RESULTS)/1_2_yosys.v --out build/signoff/early_top -j 4

# Both levels through detailed placement
.PHONY: place
place: port_group_place top_place

# Continuous integration: the functional checks run beside the partition's flow
.PHONY: ci ci_flow
ci_flow: port_group_ci early selftest

# Each of the project's own checks and simulations fails on its bad inputs
.PHONY: selftest
selftest: checks_selftest sims_selftest

ci:
	$(MAKE) -j 2 --output-sync=target bench ci_flow

