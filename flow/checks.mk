# Checks across the levels

CHECKS_OUT ?= build/checks
CHECKS_THREADS ?= 2
CHECKS_LEF = $(FLOW_HOME)/platforms/ihp-sg13g2/lef

# Databases of each level, and the sign-off run made on each
CHECKS_PARTITION_RESULTS ?= $(PORT_GROUP_FINAL)
CHECKS_PARTITION_SIGNOFF ?= build/signoff/swr_port_group
CHECKS_TOP_RESULTS ?= $(TOP_FINAL)
CHECKS_TOP_SIGNOFF ?= build/signoff/swr_top
CHECKS_PARTITION_ODB ?= $(CHECKS_PARTITION_RESULTS)/6_final.odb
CHECKS_PARTITION_START_ODB ?= $(PORT_GROUP_RESULTS)/2_floorplan.odb
CHECKS_TOP_ODB ?= $(CHECKS_TOP_RESULTS)/6_final.odb
CHECKS_TOP_PLACED_ODB ?= $(TOP_RESULTS)/3_place.odb

# Netlists and parasitics as sign-off extracted them. Its export of the layout keeps the antenna diodes that the
# flow's 6_final.v leaves out, so the netlist matches the SPEF.
CHECKS_PARTITION_NETLIST ?= $(CHECKS_PARTITION_SIGNOFF)/layout/final.v
CHECKS_PARTITION_SPEF_SLOW ?= $(CHECKS_PARTITION_SIGNOFF)/parasitics/slow_1p08V_125C.spef
CHECKS_PARTITION_SPEF_FAST ?= $(CHECKS_PARTITION_SIGNOFF)/parasitics/fast_1p32V_m40C.spef
CHECKS_PARTITION_SPEF_TYPICAL ?= $(CHECKS_PARTITION_SIGNOFF)/parasitics/typ_1p20V_25C.spef
CHECKS_PARTITION_ACTIVITY ?= $(CHECKS_PARTITION_SIGNOFF)/activity/activity.tcl
CHECKS_TOP_NETLIST ?= $(CHECKS_TOP_SIGNOFF)/layout/final.v
CHECKS_TOP_SPEF_SLOW ?= $(CHECKS_TOP_SIGNOFF)/parasitics/slow_1p08V_125C.spef
CHECKS_TOP_SPEF_FAST ?= $(CHECKS_TOP_SIGNOFF)/parasitics/fast_1p32V_m40C.spef
CHECKS_TOP_SPEF_TYPICAL ?= $(CHECKS_TOP_SIGNOFF)/parasitics/typ_1p20V_25C.spef
CHECKS_TOP_ACTIVITY ?= $(CHECKS_TOP_SIGNOFF)/activity/activity.tcl

CHECKS_MODES = --sdc func=constraints/swr_top.func.sdc --sdc shift=constraints/swr_top.shift.sdc
CHECKS_FLAT_OUT ?= $(CHECKS_OUT)/flat
CHECKS_FLAT_PARTITION = --partition-netlist $(CHECKS_PARTITION_NETLIST) --partition-odb $(CHECKS_PARTITION_ODB) \
  --partition-spef-slow $(CHECKS_PARTITION_SPEF_SLOW) --partition-spef-fast $(CHECKS_PARTITION_SPEF_FAST)
CHECKS_FLAT_TOP = --top-netlist $(CHECKS_TOP_NETLIST) --top-odb $(CHECKS_TOP_ODB) \
  --top-spef-slow $(CHECKS_TOP_SPEF_SLOW) --top-spef-fast $(CHECKS_TOP_SPEF_FAST)
CHECKS_FLAT_INPUTS = $(CHECKS_PARTITION_NETLIST) $(CHECKS_PARTITION_SPEF_SLOW) $(CHECKS_PARTITION_SPEF_FAST) \
  $(CHECKS_TOP_NETLIST) $(CHECKS_TOP_SPEF_SLOW) $(CHECKS_TOP_SPEF_FAST) \
  constraints/swr_top.func.sdc constraints/swr_top.shift.sdc scripts/flat_timing.py scripts/flat_timing.tcl

.PHONY: checks checks_flat checks_clock checks_area checks_ir checks_antenna checks_antenna_group checks_antenna_top
checks: checks_flat checks_clock checks_area checks_ir checks_antenna

# Time both levels flat, one session for each mode and corner, then judge slack and the clock from those sessions
$(CHECKS_FLAT_OUT)/sessions.done: $(CHECKS_FLAT_INPUTS)
	@rm -f $@
	scripts/flat_timing.py --stage run $(CHECKS_FLAT_TOP) $(CHECKS_FLAT_PARTITION) $(CHECKS_MODES) \
	  --threads $(CHECKS_THREADS) --out $(CHECKS_FLAT_OUT)
	touch $@

checks_flat: $(CHECKS_FLAT_OUT)/sessions.done
	scripts/flat_timing.py --stage judge $(CHECKS_FLAT_TOP) $(CHECKS_FLAT_PARTITION) $(CHECKS_MODES) \
	  --out $(CHECKS_FLAT_OUT)

checks_clock: $(CHECKS_FLAT_OUT)/sessions.done
	scripts/check_clock.py --flat $(CHECKS_FLAT_OUT)

# Hold buffer area, utilization and channels
checks_area:
	openroad -python scripts/check_area.py --partition $(CHECKS_PARTITION_ODB) \
	  --partition-start $(CHECKS_PARTITION_START_ODB) --top $(CHECKS_TOP_ODB)

# Static drop of each level, the partition's power drawn at each of its instances in the top
checks_ir:
	scripts/check_ir.py --partition-odb $(CHECKS_PARTITION_ODB) --partition-spef $(CHECKS_PARTITION_SPEF_TYPICAL) \
	  --partition-activity $(CHECKS_PARTITION_ACTIVITY) --top-odb $(CHECKS_TOP_ODB) \
	  --top-spef $(CHECKS_TOP_SPEF_TYPICAL) --top-activity $(CHECKS_TOP_ACTIVITY) \
	  --threads $(CHECKS_THREADS) --out $(CHECKS_OUT)/ir

# Antenna ratios of each level's GDS with the metal and gates inside its macros, by a strict copy of the kit's deck
# (scripts/check_antenna_gds.py). It stands in for the sign-off command's antenna check, which sees of a macro only
# its LEF (signoff/pending). The partition takes about half an hour.
CHECKS_PARTITION_GDS ?= $(CHECKS_PARTITION_RESULTS)/6_final.gds
CHECKS_TOP_GDS ?= $(CHECKS_TOP_RESULTS)/6_final.gds
checks_antenna: checks_antenna_group checks_antenna_top

checks_antenna_group:
	scripts/check_antenna_gds.py --gds $(CHECKS_PARTITION_GDS) --top swr_port_group --out $(CHECKS_OUT)/antenna_group \
	  --threads $(CHECKS_THREADS)

checks_antenna_top:
	scripts/check_antenna_gds.py --gds $(CHECKS_TOP_GDS) --top swr_top --out $(CHECKS_OUT)/antenna_top \
	  --threads $(CHECKS_THREADS) --timeout 21600

# The same checks on the placed top, with its parasitics estimated from placement and the default activity. Its
# figures are estimates, and the clock figures see no tree at the top.
.PHONY: checks_placed checks_flat_placed checks_clock_placed checks_area_placed checks_ir_placed
checks_placed: checks_flat_placed checks_clock_placed checks_area_placed checks_ir_placed

$(CHECKS_OUT)/flat_placed/sessions.done: $(CHECKS_TOP_PLACED_ODB) $(filter-out $(CHECKS_TOP_SIGNOFF)/%,$(CHECKS_FLAT_INPUTS))
	@rm -f $@
	scripts/flat_timing.py --stage run --placed-top $(CHECKS_TOP_PLACED_ODB) $(CHECKS_FLAT_PARTITION) $(CHECKS_MODES) \
	  --threads $(CHECKS_THREADS) --out $(CHECKS_OUT)/flat_placed
	touch $@

checks_flat_placed: $(CHECKS_OUT)/flat_placed/sessions.done
	scripts/flat_timing.py --stage judge $(CHECKS_FLAT_PARTITION) $(CHECKS_MODES) --out $(CHECKS_OUT)/flat_placed

checks_clock_placed: $(CHECKS_OUT)/flat_placed/sessions.done
	scripts/check_clock.py --flat $(CHECKS_OUT)/flat_placed

checks_area_placed:
	openroad -python scripts/check_area.py --partition $(CHECKS_PARTITION_ODB) \
	  --partition-start $(CHECKS_PARTITION_START_ODB) --top $(CHECKS_TOP_PLACED_ODB)

checks_ir_placed:
	scripts/check_ir.py --partition-odb $(CHECKS_PARTITION_ODB) --partition-spef $(CHECKS_PARTITION_SPEF_TYPICAL) \
	  --partition-activity $(CHECKS_PARTITION_ACTIVITY) --top-odb $(CHECKS_TOP_PLACED_ODB) --top-spef placement \
	  --top-activity default --threads $(CHECKS_THREADS) --out $(CHECKS_OUT)/ir_placed

# Each check must fail on its bad case, for the reason expected
CHECKS_CASES = tests/cases/own_checks
CHECKS_SELFTEST = $(CHECKS_OUT)/selftest
define checks_expect_failure
	@echo "$@: $(1) on its bad case"
	@if $(2) > $(CHECKS_SELFTEST)/$(1).log 2>&1; then \
	  cat $(CHECKS_SELFTEST)/$(1).log; echo "$@: FAIL: $(1) passed its bad case"; exit 1; fi
	@grep -q -e '$(3)' $(CHECKS_SELFTEST)/$(1).log || { cat $(CHECKS_SELFTEST)/$(1).log; \
	  echo "$@: FAIL: $(1) failed without the line '$(3)'"; exit 1; }
	@echo "$@: PASS: $(1) failed with: $$(grep -m1 -e '$(3)' $(CHECKS_SELFTEST)/$(1).log)"
endef

.PHONY: checks_selftest
checks_selftest:
	@mkdir -p $(CHECKS_SELFTEST)
	$(call checks_expect_failure,flat_timing,scripts/flat_timing.py --top case_top --partition case_part \
	  --instances u_part --top-netlist $(CHECKS_CASES)/flat_top.v --partition-netlist $(CHECKS_CASES)/flat_part.v \
	  --top-spef-slow $(CHECKS_CASES)/flat_top_slow.spef --top-spef-fast $(CHECKS_CASES)/flat_top_fast.spef \
	  --partition-spef-slow $(CHECKS_CASES)/flat_part_slow.spef \
	  --partition-spef-fast $(CHECKS_CASES)/flat_part_fast.spef --sdc func=$(CHECKS_CASES)/flat.sdc \
	  --threads 1 --out $(CHECKS_SELFTEST)/flat,^FAIL  setup func slow)
	$(call checks_expect_failure,check_clock,scripts/check_clock.py --flat $(CHECKS_CASES)/clock,^FAIL  taps slow)
	$(call checks_expect_failure,check_area_partition,openroad -python scripts/check_area.py \
	  --partition $(CHECKS_CASES)/area_part.def --lef $(CHECKS_LEF)/sg13g2_tech.lef \
	  --lef $(CHECKS_LEF)/sg13g2_stdcell.lef,^FAIL  hold buffers partition)
	$(call checks_expect_failure,check_area_top,openroad -python scripts/check_area.py \
	  --top $(CHECKS_CASES)/area_top.def --lef $(CHECKS_LEF)/sg13g2_tech.lef --lef $(CHECKS_LEF)/sg13g2_stdcell.lef \
	  --lef $(CHECKS_CASES)/area_block.lef,^FAIL  channel u_group0 u_group1)
	$(call checks_expect_failure,check_ir,scripts/check_ir.py --lef $(CHECKS_LEF)/sg13g2_tech.lef \
	  --lef $(CHECKS_LEF)/sg13g2_stdcell.lef --partition-odb $(CHECKS_CASES)/ir.def \
	  --partition-sdc $(CHECKS_CASES)/ir.sdc --partition-spef placement --partition-activity default \
	  --top-odb $(CHECKS_CASES)/ir.def --top-sdc $(CHECKS_CASES)/ir.sdc --top-spef placement --top-activity default \
	  --threads 1 --out $(CHECKS_SELFTEST)/ir,has no supply pin on TopMetal1)
	$(call checks_expect_failure,drc_map,python3 flow/swr_top/drc_map.py --report $(CHECKS_CASES)/drc_bad.rpt \
	  --floorplan $(CHECKS_CASES)/drc_floorplan.tcl,unparsed entry: Metal Spacing)
	$(call checks_expect_failure,report_density,DENSITY_ODB=$(CHECKS_CASES)/missing.odb FLOORPLAN_DIR=$(CHECKS_CASES) \
	  openroad -no_init -exit -threads 1 flow/swr_top/report_density.tcl,no database)
	$(call checks_expect_failure,report_crossings,CROSSINGS_ODB=$(CHECKS_CASES)/missing.odb \
	  FLOORPLAN_DIR=$(CHECKS_CASES) openroad -no_init -exit -threads 1 flow/swr_top/report_crossings.tcl,no database)
	$(call checks_expect_failure,compare_net_caps,python3 scripts/compare_net_caps.py \
	  $(CHECKS_CASES)/net_caps_good.txt $(CHECKS_CASES)/net_caps_bad.txt,unparsed line: net_b)
	$(call checks_expect_failure,net_caps,NET_CAPS_ODB=$(CHECKS_CASES)/missing.odb \
	  openroad -no_init -exit -threads 1 flow/swr_top/net_caps.tcl,NET_CAPS_SDC is not set)
	python3 $(CHECKS_CASES)/antenna_gds.py $(CHECKS_SELFTEST)/antenna
	$(call checks_expect_failure,check_antenna_gds_late,scripts/check_antenna_gds.py \
	  --gds $(CHECKS_SELFTEST)/antenna/antenna_late.gds --top antenna_case --out $(CHECKS_SELFTEST)/antenna/late \
	  --threads 1,^FAIL  Ant.b_Metal3 gate at (1.000, 0.500): ratio 253.6)
	$(call checks_expect_failure,check_antenna_gds_none,scripts/check_antenna_gds.py \
	  --gds $(CHECKS_SELFTEST)/antenna/antenna_none.gds --top antenna_case --out $(CHECKS_SELFTEST)/antenna/none \
	  --threads 1,^FAIL  Ant.b_Metal3 gate at (1.000, 0.500): ratio 253.6)
	$(call checks_expect_failure,check_antenna_gds_missing,scripts/check_antenna_gds.py \
	  --gds $(CHECKS_SELFTEST)/antenna/missing.gds --top antenna_case --out $(CHECKS_SELFTEST)/antenna/missing \
	  --threads 1,^FAIL  no GDS)
	@echo "checks_selftest: the diode joined on Metal1 passes check_antenna_gds"
	scripts/check_antenna_gds.py --gds $(CHECKS_SELFTEST)/antenna/antenna_early.gds --top antenna_case \
	  --out $(CHECKS_SELFTEST)/antenna/early --threads 1
	@echo "checks_selftest: PASS"

# Property checks of the top's mutant survivors
PROOFS_OUT ?= build/proofs
PROOFS_CASES = tests/cases/own_proofs

.PHONY: mutant_proofs mutant_proofs_selftest
mutant_proofs:
	scripts/mutant_proofs.py --out $(PROOFS_OUT)

# With a third plane the spare register is loaded, so its proof must fail
mutant_proofs_selftest: CHECKS_SELFTEST = $(PROOFS_OUT)/selftest
mutant_proofs_selftest:
	@mkdir -p $(CHECKS_SELFTEST)
	$(call checks_expect_failure,spare_register_three_planes,scripts/mutant_proofs.py --proof spare_register \
	  --patch $(PROOFS_CASES)/three_planes.patch \
	  --out $(CHECKS_SELFTEST),^FAIL  spare_register: assertion failed at spare_register.sv)
	@echo "mutant_proofs_selftest: PASS"
