# Scan shift and four-state reset simulations

SIMS_OUT := build/sims
SIMS_PDK ?= $(if $(PDK_ROOT),$(PDK_ROOT),/opt/pdk)

# Netlists. The partition's routed netlist is linked into the top for its four instances. Until the top is routed,
# its netlist is written from the placed database.
SIMS_PARTITION_RESULTS ?= $(PORT_GROUP_FINAL)
SIMS_PARTITION_NETLIST ?= $(SIMS_PARTITION_RESULTS)/6_final.v
SIMS_TOP_ODB ?= build/swr_top/results/ihp-sg13g2/swr_top/base/3_place.odb
SIMS_TOP_NETLIST ?= $(TOP_FINAL)/6_final.v
SIMS_RTL = rtl/swr_pkg.sv $(filter-out rtl/swr_pkg.sv,$(sort $(wildcard rtl/*.sv)))

SCAN_SHIFT = scripts/scan_shift.py --pdk $(SIMS_PDK) --driver tb/scan/scan_shift_driver.v
XCHECK = scripts/xcheck.py --pdk $(SIMS_PDK)

$(SIMS_OUT)/swr_top_place.v: $(SIMS_TOP_ODB) scripts/scan_shift.tcl
	@mkdir -p $(@D)
	SCAN_ODB=$< SCAN_NETLIST=$@ openroad -no_init -exit scripts/scan_shift.tcl

# Scan shift through every chain
.PHONY: sims scan_shift_group scan_shift_top xcheck_top xcheck_group xcheck_top_netlist
sims: scan_shift_group scan_shift_top xcheck_top xcheck_group xcheck_top_netlist

scan_shift_group:
	@mkdir -p $(SIMS_OUT)
	set -o pipefail; $(SCAN_SHIFT) --level swr_port_group --chains 2 --netlist $(SIMS_PARTITION_NETLIST) \
	  --bench tb/scan/swr_port_group_scan_tb.v --out $(SIMS_OUT)/scan_shift_group \
	  | tee $(SIMS_OUT)/scan_shift_group.log

scan_shift_top: $(SIMS_TOP_NETLIST)
	@mkdir -p $(SIMS_OUT)
	set -o pipefail; $(SCAN_SHIFT) --level swr_top --chains 11 --netlist $(SIMS_TOP_NETLIST) \
	  --link $(SIMS_PARTITION_NETLIST) --bench tb/scan/swr_top_scan_tb.v --out $(SIMS_OUT)/scan_shift_top \
	  | tee $(SIMS_OUT)/scan_shift_top.log

# Four-state reset simulation of the top's RTL and of the netlists
xcheck_top:
	@mkdir -p $(SIMS_OUT)
	set -o pipefail; $(XCHECK) --level swr_top_rtl --rtl $(SIMS_RTL) --top swr_top \
	  --bench tb/xcheck/swr_top_xcheck_tb.v --out $(SIMS_OUT)/xcheck_top \
	  | tee $(SIMS_OUT)/xcheck_top.log

xcheck_group:
	@mkdir -p $(SIMS_OUT)
	set -o pipefail; $(XCHECK) --level swr_port_group_netlist --netlist $(SIMS_PARTITION_NETLIST) \
	  --bench tb/xcheck/swr_port_group_xcheck_tb.v --out $(SIMS_OUT)/xcheck_group \
	  | tee $(SIMS_OUT)/xcheck_group.log

xcheck_top_netlist: $(SIMS_TOP_NETLIST)
	@mkdir -p $(SIMS_OUT)
	set -o pipefail; $(XCHECK) --level swr_top_netlist --netlist $(SIMS_TOP_NETLIST) \
	  --netlist $(SIMS_PARTITION_NETLIST) --bench tb/xcheck/swr_top_xcheck_tb.v --out $(SIMS_OUT)/xcheck_top_netlist \
	  | tee $(SIMS_OUT)/xcheck_top_netlist.log

# Each runner must fail on its bad inputs, and for the reason given
SIMS_CASES := tests/cases/own_sims
SIMS_SELFTEST := $(SIMS_OUT)/selftest

# $(1) case, $(2) pattern of the line that its log must hold, $(3) command
define sims_expect_failure
	@echo "sims_selftest: $(1)"
	@if $(3) > $(SIMS_SELFTEST)/$(1).log 2>&1; then \
	  echo "sims_selftest: $(1) passed, a failure was expected"; exit 1; fi
	@grep -E -q -- "$(2)" $(SIMS_SELFTEST)/$(1).log || \
	  { echo "sims_selftest: $(1) failed without '$(2)'"; tail -5 $(SIMS_SELFTEST)/$(1).log; exit 1; }
	@echo "sims_selftest: $(1) failed as expected: $(2)"
endef

.PHONY: sims_selftest
sims_selftest:
	@mkdir -p $(SIMS_SELFTEST)
	$(call sims_expect_failure,scan_broken_chain,^MISS swr_port_group: chain 1 is broken at net cut,\
	  $(SCAN_SHIFT) --level selftest --netlist $(SIMS_CASES)/scan_broken_chain.v \
	  --bench tb/scan/swr_port_group_scan_tb.v --out $(SIMS_SELFTEST)/scan_broken_chain)
	$(call sims_expect_failure,scan_reset_in_shift,^MISS chain 0: the pattern never arrived unchanged,\
	  $(SCAN_SHIFT) --level selftest --netlist $(SIMS_CASES)/scan_reset_in_shift.v \
	  --bench tb/scan/swr_port_group_scan_tb.v --out $(SIMS_SELFTEST)/scan_reset_in_shift)
	$(call sims_expect_failure,scan_missing_netlist,^MISS missing input $(SIMS_SELFTEST)/absent.v$$,\
	  $(SCAN_SHIFT) --level selftest --netlist $(SIMS_SELFTEST)/absent.v \
	  --bench tb/scan/swr_port_group_scan_tb.v --out $(SIMS_SELFTEST)/scan_missing_netlist)
	$(call sims_expect_failure,scan_netlist_cut_off,^MISS $(SIMS_CASES)/netlist_cut_off.v: the netlist ends inside,\
	  $(SCAN_SHIFT) --level selftest --netlist $(SIMS_CASES)/netlist_cut_off.v \
	  --bench tb/scan/swr_port_group_scan_tb.v --out $(SIMS_SELFTEST)/scan_netlist_cut_off)
	$(call sims_expect_failure,xcheck_unreset_output,^MISS [0-9]+ of [0-9]+ samples unknown in rx_ready$$,\
	  $(XCHECK) --level selftest --netlist $(SIMS_CASES)/xcheck_unreset_output.v \
	  --bench tb/xcheck/swr_port_group_xcheck_tb.v --out $(SIMS_SELFTEST)/xcheck_unreset_output)
	$(call sims_expect_failure,xcheck_missing_netlist,^MISS missing input $(SIMS_SELFTEST)/absent.v$$,\
	  $(XCHECK) --level selftest --netlist $(SIMS_SELFTEST)/absent.v \
	  --bench tb/xcheck/swr_port_group_xcheck_tb.v --out $(SIMS_SELFTEST)/xcheck_missing_netlist)
	$(call sims_expect_failure,xcheck_netlist_cut_off,^MISS iverilog exited with [0-9]+$$,\
	  $(XCHECK) --level selftest --netlist $(SIMS_CASES)/netlist_cut_off.v \
	  --bench tb/xcheck/swr_port_group_xcheck_tb.v --out $(SIMS_SELFTEST)/xcheck_netlist_cut_off)
	@echo "sims_selftest: every case failed for its expected reason"
