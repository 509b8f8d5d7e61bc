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
	signoff run signoff/swr_top.toml --early $(TOP_RESULTS)/1_2_yosys.v -D views=$(TOP_VIEWS) --out build/signoff/early_top -j 4

# Both levels through detailed placement
.PHONY: place
place: port_group_place top_place

# Continuous integration: the functional checks run beside the partition's flow
.PHONY: ci ci_flow
ci_flow: port_group_ci early selftest

# Each of the project's own checks and simulations fails on its bad inputs
.PHONY: selftest
selftest: checks_selftest sims_selftest

# CI takes the partition through placement only, so the top is synthesized on views of the placed partition
ci:
	$(MAKE) -j 2 --output-sync=target bench ci_flow TOP_VIEWS=build/swr_top/partition_views

# Sign-off of every level from a clean checkout: both levels to GDS, the sign-off command at each level, then the
# project's own checks and simulations. Run it with -k, so that one miss doesn't hide the others.
.PHONY: signoff signoff_group signoff_top
signoff_group: port_group_final
	signoff run signoff/swr_port_group.toml -j $(SIGNOFF_JOBS)

signoff_top: top_final signoff_group
	signoff run signoff/swr_top.toml -j $(SIGNOFF_JOBS)

signoff: signoff_top checks sims mutant_proofs handoff

# Timing views and abstract of the routed top, one session a corner, with the partitions by their views
TOP_HANDOFF_VIEWS := build/swr_top/views
$(TOP_HANDOFF_VIEWS)/swr_top.lef: $(TOP_STAMPS)/final.done $(PORT_GROUP_STAMPS)/views.done flow/handoff/top_views.tcl
	@mkdir -p $(@D)
	for corner in slow typ fast; do \
	  VIEW_CORNER=$$corner VIEW_DIR=$(@D) VIEW_RESULTS=$(TOP_FINAL) VIEW_PARTITION=$(PORT_GROUP_VIEWS) \
	  VIEW_SDC=constraints/swr_top.func.sdc openroad -no_init -exit -threads 4 flow/handoff/top_views.tcl || exit 1; \
	done

.PHONY: top_views
top_views: $(TOP_HANDOFF_VIEWS)/swr_top.lef

# Hand-off views of both levels: GDS, LEF, Liberty at each corner, netlist, SPEF and the committed SDC of each mode
HANDOFF := build/handoff
.PHONY: handoff
handoff: port_group_views top_views
	@mkdir -p $(HANDOFF)/swr_port_group $(HANDOFF)/swr_top
	for level in swr_port_group swr_top; do \
	  results=$$(if [ $$level = swr_top ]; then echo $(TOP_FINAL); else echo $(PORT_GROUP_FINAL); fi); \
	  views=$$(if [ $$level = swr_top ]; then echo $(TOP_HANDOFF_VIEWS); else echo $(PORT_GROUP_VIEWS); fi); \
	  for kind in gds v spef; do cp $$results/6_final.$$kind $(HANDOFF)/$$level/$$level.$$kind || exit 1; done; \
	  cp $$views/$$level.lef $$views/$${level}_slow.lib $$views/$${level}_typ.lib $$views/$${level}_fast.lib \
	    constraints/$$level.func.sdc constraints/$$level.shift.sdc $(HANDOFF)/$$level/ || exit 1; \
	done
	cd $(HANDOFF) && sha256sum */* > SHA256SUMS
	@echo "Hand-off views in $(HANDOFF)"
