# ==============================================================================
# netsim.mk
# BIST and TAP simulation of the flat gate-level netlist
# ==============================================================================

NETSIM_DIR     = build/netsim
NETSIM_KIT     = $(PDK_ROOT)/ihp-sg13g2/libs.ref
NETSIM_SRAM    = $(NETSIM_KIT)/sg13g2_sram/verilog
NETSIM_LIBERTY = $(NETSIM_KIT)/sg13g2_stdcell/lib/sg13g2_stdcell_slow_1p08V_125C.lib
NETSIM_RESULTS = build/flow/results/ihp-sg13g2
NETSIM_FINAL   = $(NETSIM_RESULTS)/hull_txbf/eco/6_final.v $(NETSIM_RESULTS)/txbf_part/eco/6_final.v

# Netlists of hull_txbf and txbf_part, the top's first
NETLIST ?=
NETSIM_NETLIST = $(if $(NETLIST),$(NETLIST),$(NETSIM_FINAL))
NETSIM_RUNS   ?= bist_apb bist_tap tap
NETSIM_SEED    = 1
NETSIM_JOBS    = 4
NETSIM_OPT     = OPT_FAST=-O2 OPT_SLOW=-O2 OPT_GLOBAL=-O2

# ------------------------------------------------------------------------------
# Netlist of a database
# ------------------------------------------------------------------------------
# For a stage that writes no netlist of its own, such as 3_place:
# make netsim-netlist NETSIM_ODB=.../txbf_part/base/3_place.odb
NETSIM_ODB    ?=
NETSIM_DESIGN  = $(notdir $(patsubst %/base/,%,$(dir $(NETSIM_ODB))))
NETSIM_WRITTEN = $(NETSIM_DIR)/netlists/$(NETSIM_DESIGN)_$(basename $(notdir $(NETSIM_ODB))).v

.PHONY: netsim-netlist
netsim-netlist:
	test -f "$(NETSIM_ODB)" || { echo "netsim-netlist: no database '$(NETSIM_ODB)'"; exit 1; }
	mkdir -p $(NETSIM_DIR)/netlists
	TXBF_ODB=$(NETSIM_ODB) TXBF_NETLIST=$(NETSIM_WRITTEN) \
	  openroad -no_init -exit tests/netsim/write_netlist.tcl > $(NETSIM_WRITTEN:.v=.log) 2>&1 || \
	  { cat $(NETSIM_WRITTEN:.v=.log); exit 1; }
	echo "netsim-netlist: wrote $(NETSIM_WRITTEN)"

# ------------------------------------------------------------------------------
# Build and runs
# ------------------------------------------------------------------------------
# Testbench top $(2) with memory models $(3) into $(1)
define netsim_build
	mkdir -p $(1)
	test $(words $(NETSIM_NETLIST)) -eq 2 || \
	  { echo "netlist-sim: NETLIST must name the top's netlist and the partition's"; exit 1; }
	for file in $(NETSIM_NETLIST); do \
	  test -f $$file || { echo "netlist-sim: no netlist $$file"; exit 1; }; \
	done
	python3 tests/scan/cell_models.py $(NETSIM_LIBERTY) $(1)/sg13g2_cells.sv \
	  --hand-written tests/scan/clock_gates.sv
	rm -rf $(1)/obj
	start=$$(date +%s); \
	verilator --binary --timing -j $(NETSIM_JOBS) --threads 1 -DFUNCTIONAL -MAKEFLAGS "$(NETSIM_OPT)" \
	  -Wno-fatal -Wno-lint -Wno-style -Wno-UNOPTFLAT --top-module $(2) -Mdir $(1)/obj -o netsim \
	  tb/hull_txbf_tb.sv $(1)/sg13g2_cells.sv tests/scan/clock_gates.sv $(3) $(NETSIM_NETLIST) \
	  > $(1)/build.log 2>&1 || { tail -n 40 $(1)/build.log; exit 1; }; \
	echo "netlist-sim: built $(1) in $$(( $$(date +%s) - start )) s"
endef

# Runs $(2) of the build in $(1) side by side, with plusargs $(3), into
# RUN.log and RUN.status
define netsim_runs
	for run in $(2); do \
	  ( start=$$(date +%s); \
	    $(1)/obj/netsim +test=$$run +verilator+rand+reset+2 +verilator+seed+$(NETSIM_SEED) $(3) \
	      > $(1)/$$run.log 2>&1; \
	    echo "$$? $$(( $$(date +%s) - start ))" > $(1)/$$run.status ) & \
	done; \
	wait
endef

# A run passes on exit code 0 and BENCH PASS with no BENCH FAIL
netsim_passed = test "$$(cut -d' ' -f1 $(1).status)" = 0 && grep -qx 'BENCH PASS' $(1).log && \
                ! grep -q '^BENCH FAIL' $(1).log

netsim_cycles  = $$(sed -n 's/^FIGURE cycles //p' $(1).log)
netsim_seconds = $$(cut -d' ' -f2 $(1).status)
netsim_summary = echo "netlist-sim: $$run $(2), $(netsim_cycles) cycles, $(netsim_seconds) s"

# ------------------------------------------------------------------------------
# Check
# ------------------------------------------------------------------------------
NETSIM_SIM    = $(NETSIM_DIR)/sim
NETSIM_MODELS = $(NETSIM_SRAM)/RM_IHPSG13_1P_256x64_c2_bm_bist.v \
                $(NETSIM_SRAM)/RM_IHPSG13_1P_core_behavioral_bm_bist.v

.PHONY: netlist-sim netlist-sim-self-test
netlist-sim:
	$(call netsim_build,$(NETSIM_SIM),hull_txbf_tb,$(NETSIM_MODELS))
	$(call netsim_runs,$(NETSIM_SIM),$(NETSIM_RUNS),)
	failed=0; \
	for run in $(NETSIM_RUNS); do \
	  if $(call netsim_passed,$(NETSIM_SIM)/$$run); then \
	    $(call netsim_summary,$(NETSIM_SIM)/$$run,PASS); \
	  else \
	    failed=$$((failed + 1)); \
	    grep -E '^BENCH FAIL|%Error|%Fatal' $(NETSIM_SIM)/$$run.log | head -n 10; \
	    $(call netsim_summary,$(NETSIM_SIM)/$$run,FAIL); \
	  fi; \
	done; \
	if [ $$failed -eq 0 ]; then \
	  echo "NETLIST-SIM PASS: $(NETSIM_RUNS) on $(NETSIM_NETLIST)"; \
	else \
	  echo "NETLIST-SIM FAIL: $$failed of $(words $(NETSIM_RUNS)) runs on $(NETSIM_NETLIST)"; exit 1; \
	fi

# ------------------------------------------------------------------------------
# Self-test
# ------------------------------------------------------------------------------
# A second build plants the faults at run time. The memory fault sticks read
# bit 0 of line table 1 in partition 2, so BIST must report exactly fail flag
# 5p + m = 11. The TAP fault holds tdo at 0.
NETSIM_FAULTS          = $(NETSIM_DIR)/self_test
NETSIM_FAULT_PARTITION = u_part2
NETSIM_FAULT_MACRO     = g_table[1]
NETSIM_FAULT_RESULT    = BIST_RESULT (0x0020): expected 0x0, got 0x800
NETSIM_FAULT_MODELS    = tests/netsim/fault_top.sv tests/netsim/sram_fault.sv \
                         $(NETSIM_SRAM)/RM_IHPSG13_1P_core_behavioral_bm_bist.v
NETSIM_MEMORY_FAULT    = +memory_fault +fault_partition=$(NETSIM_FAULT_PARTITION) \
                         '+fault_macro=$(NETSIM_FAULT_MACRO)'
NETSIM_MEMORY_RUNS     = bist_apb bist_tap
NETSIM_TAP_RUNS        = tap

# Each run must fail, with the line $(1) among its failures
define netsim_expect_failure
	for run in $(2); do \
	  if $(call netsim_passed,$(NETSIM_FAULTS)/$$run); then \
	    $(call netsim_summary,$(NETSIM_FAULTS)/$$run,passed with the fault); exit 1; \
	  fi; \
	  grep -F '$(1)' $(NETSIM_FAULTS)/$$run.log | grep '^BENCH FAIL' | head -n 2; \
	  grep '^BENCH FAIL' $(NETSIM_FAULTS)/$$run.log | grep -qF '$(1)' || \
	    { echo "netlist-sim self-test: $$run failed without '$(1)'"; exit 1; }; \
	  $(call netsim_summary,$(NETSIM_FAULTS)/$$run,failed with the fault); \
	done
endef

netlist-sim-self-test:
	$(call netsim_build,$(NETSIM_FAULTS),netsim_fault_top,$(NETSIM_FAULT_MODELS))
	$(call netsim_runs,$(NETSIM_FAULTS),$(NETSIM_MEMORY_RUNS),$(NETSIM_MEMORY_FAULT))
	for run in $(NETSIM_MEMORY_RUNS); do \
	  test $$(grep -c '^NETSIM FAULT' $(NETSIM_FAULTS)/$$run.log) -eq 1 || \
	    { echo "netlist-sim self-test: $$run did not plant exactly one memory fault"; exit 1; }; \
	done
	$(call netsim_expect_failure,$(NETSIM_FAULT_RESULT),$(NETSIM_MEMORY_RUNS))
	$(call netsim_runs,$(NETSIM_FAULTS),$(NETSIM_TAP_RUNS),+tdo_fault)
	$(call netsim_expect_failure,tap: IDCODE,$(NETSIM_TAP_RUNS))
	echo "NETLIST-SIM SELF-TEST PASS: memory and tdo faults failed the check"
