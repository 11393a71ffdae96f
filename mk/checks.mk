# ==============================================================================
# checks.mk
# Reset, scan shift, BIST order and supply tap checks
# ==============================================================================

CHECKS_DIR     = build/checks
CHECKS_KIT     = $(PDK_ROOT)/ihp-sg13g2/libs.ref
CHECKS_CELLS   = $(CHECKS_KIT)/sg13g2_stdcell
CHECKS_SRAM    = RM_IHPSG13_1P_256x64_c2_bm_bist
CHECKS_RTL     = rtl/txbf_pkg.sv $(filter-out rtl/txbf_pkg.sv,$(sort $(wildcard rtl/*.sv)))
CHECKS_RESULTS = build/flow/results/ihp-sg13g2
# The top's final netlist is that of its supply tap ECO, equal byte for byte
# to the released top's, since the ECO changes supply metal and fill alone
CHECKS_FINAL   = $(CHECKS_RESULTS)/hull_txbf/taps/6_final.v $(CHECKS_RESULTS)/txbf_part/eco/6_final.v

# Gate-level netlists of hull_txbf (with the partition's) or of txbf_part alone
NETLIST ?=

# A run passes only on its own summary line with no failure
define checks_verdict
grep -Eq '^[1-9][0-9]* passed, 0 failed$$' $(1)
endef

# ------------------------------------------------------------------------------
# Four-state reset check (Icarus)
# ------------------------------------------------------------------------------
# The kit's flop and latch models drive Q and Q_N through zero-delay buffers.
# Behind a clock tree Icarus then lets a flop sample its neighbour's new
# value at the same edge, so a run-time copy of the models puts a 100 ps
# delay on those outputs.
XCHECK_DIR     = $(CHECKS_DIR)/xcheck
XCHECK_Q_DELAY = 0.1
XCHECK_FAULT  ?= none
XCHECK_FAULTS  = short_reset x_input
XCHECK_DESIGN  = $(if $(NETLIST),$(NETLIST),$(CHECKS_RTL))

define xcheck_compile
	mkdir -p $(XCHECK_DIR)
	for file in $(XCHECK_DESIGN); do \
	  test -f $$file || { echo "xcheck: no file $$file"; exit 1; }; \
	done
	sed -e 's/buf (Q, int_fwire_IQ);/buf #(`TXBF_Q_DELAY) (Q, int_fwire_IQ);/' \
	    -e 's/buf (Q_N, int_fwire_IQN);/buf #(`TXBF_Q_DELAY) (Q_N, int_fwire_IQN);/' \
	    $(CHECKS_CELLS)/verilog/sg13g2_stdcell.v > $(XCHECK_DIR)/sg13g2_stdcell_q_delay.v
	test $$(grep -c 'TXBF_Q_DELAY' $(XCHECK_DIR)/sg13g2_stdcell_q_delay.v) -eq 21 || \
	  { echo "xcheck: the kit's flop models no longer match the Q delay edit"; exit 1; }
	iverilog -g2012 -DFUNCTIONAL -DTXBF_Q_DELAY=$(XCHECK_Q_DELAY) -s xcheck_tb \
	  -o $(XCHECK_DIR)/xcheck.vvp \
	  tests/xcheck/xcheck_tb.sv $(XCHECK_DESIGN) \
	  $(XCHECK_DIR)/sg13g2_stdcell_q_delay.v $(CHECKS_CELLS)/verilog/sg13g2_udp.v \
	  $(CHECKS_KIT)/sg13g2_sram/verilog/$(CHECKS_SRAM).v \
	  $(CHECKS_KIT)/sg13g2_sram/verilog/RM_IHPSG13_1P_core_behavioral_bm_bist.v \
	  > $(XCHECK_DIR)/compile.log 2>&1 || { cat $(XCHECK_DIR)/compile.log; exit 1; }
endef

.PHONY: xcheck xcheck-self-test
xcheck:
	$(xcheck_compile)
	vvp -n $(XCHECK_DIR)/xcheck.vvp +fault=$(XCHECK_FAULT) > $(XCHECK_DIR)/xcheck.log 2>&1; \
	status=$$?; cat $(XCHECK_DIR)/xcheck.log; \
	test $$status -eq 0 && $(call checks_verdict,$(XCHECK_DIR)/xcheck.log)

# Each planted fault must make the check fail
xcheck-self-test:
	$(xcheck_compile)
	for fault in $(XCHECK_FAULTS); do \
	  if vvp -n $(XCHECK_DIR)/xcheck.vvp +fault=$$fault > $(XCHECK_DIR)/self_test_$$fault.log 2>&1 && \
	     $(call checks_verdict,$(XCHECK_DIR)/self_test_$$fault.log); then \
	    echo "xcheck self-test: $$fault passed the check"; exit 1; \
	  fi; \
	  grep '^FAIL' $(XCHECK_DIR)/self_test_$$fault.log | head -n 4; \
	  grep -E '^[0-9]+ passed' $(XCHECK_DIR)/self_test_$$fault.log; \
	  echo "xcheck self-test: $$fault failed the check"; \
	done

# ------------------------------------------------------------------------------
# Scan shift simulation (Verilator)
# ------------------------------------------------------------------------------
# SCAN_FAULT plants a fault for the self-test: 'cut' ties the first SCD pin of
# a copy of the netlist low, 'length' expects chain 0 one flop longer than
# traced, and 'gating' shifts with test_mode low.
SCAN_DIR      = $(CHECKS_DIR)/scan
SCAN_NETLIST ?= $(if $(NETLIST),$(NETLIST),$(CHECKS_FINAL))
SCAN_FAULT   ?= none
SCAN_SEED     = 1
SCAN_JOBS     = 4
SCAN_LIBERTY  = $(CHECKS_CELLS)/lib/sg13g2_stdcell_slow_1p08V_125C.lib \
                $(CHECKS_KIT)/sg13g2_sram/lib/$(CHECKS_SRAM)_slow_1p08V_125C.lib

SCAN_CUT      = $(SCAN_DIR)/cut_netlist.v $(wordlist 2,99,$(SCAN_NETLIST))
SCAN_CUT_EDIT = 0,/\.SCD([^)]*)/s//.SCD(1'b0)/
SCAN_INPUT    = $(if $(filter cut,$(SCAN_FAULT)),$(SCAN_CUT),$(SCAN_NETLIST))
SCAN_PLUSARGS = $(if $(filter length,$(SCAN_FAULT)),+length_offset=1) \
                $(if $(filter gating,$(SCAN_FAULT)),+test_mode=0)

# Models, chain trace and simulator for the netlist files $(1)
define scan_build
	mkdir -p $(SCAN_DIR)
	for file in $(SCAN_NETLIST); do \
	  test -f $$file || { echo "scan-sim: no netlist $$file"; exit 1; }; \
	done
	$(if $(filter $(SCAN_DIR)/cut_netlist.v,$(1)),sed "$(SCAN_CUT_EDIT)" $(firstword $(SCAN_NETLIST)) > $(SCAN_DIR)/cut_netlist.v)
	python3 tests/scan/cell_models.py $(firstword $(SCAN_LIBERTY)) $(SCAN_DIR)/sg13g2_cells.sv \
	  --hand-written tests/scan/clock_gates.sv
	python3 tests/scan/scan_chains.py --liberty $(SCAN_LIBERTY) \
	  --header $(SCAN_DIR)/scan_chains.svh --report $(SCAN_DIR)/scan_chains.txt $(1)
	rm -rf $(SCAN_DIR)/obj
	verilator --binary --timing -j $(SCAN_JOBS) --threads 1 -Wno-fatal -Wno-lint -Wno-style \
	  -Wno-UNOPTFLAT --top-module scan_shift_tb -Mdir $(SCAN_DIR)/obj -I$(SCAN_DIR) -o scan_shift \
	  tests/scan/scan_shift_tb.sv $(SCAN_DIR)/sg13g2_cells.sv tests/scan/clock_gates.sv \
	  tests/scan/sram_stand_in.sv $(1) > $(SCAN_DIR)/build.log 2>&1 || \
	  { tail -n 40 $(SCAN_DIR)/build.log; exit 1; }
endef

# Shift run with plusargs $(1) into log $(2)
define scan_run
	$(SCAN_DIR)/obj/scan_shift +verilator+rand+reset+2 +verilator+seed+$(SCAN_SEED) $(1) > $(2) 2>&1 && \
	$(call checks_verdict,$(2))
endef

.PHONY: scan-sim scan-sim-self-test
scan-sim:
	case "$(SCAN_FAULT)" in none|cut|length|gating) ;; *) echo "scan-sim: no fault $(SCAN_FAULT)"; exit 1;; esac
	$(call scan_build,$(SCAN_INPUT))
	sed -n '1,6p' $(SCAN_DIR)/scan_chains.txt
	$(call scan_run,$(SCAN_PLUSARGS),$(SCAN_DIR)/scan_shift.log); \
	status=$$?; cat $(SCAN_DIR)/scan_shift.log; exit $$status

# Each planted fault must make the simulation fail
define scan_expect_failure
	if $(call scan_run,$(1),$(SCAN_DIR)/self_test_$(2).log); then \
	  echo "scan-sim self-test: $(2) passed the check"; exit 1; \
	fi; \
	grep '^FAIL chain' $(SCAN_DIR)/self_test_$(2).log | head -n 3; \
	grep '^FAIL' $(SCAN_DIR)/self_test_$(2).log | grep -v '^FAIL chain' || true; \
	grep -E '^[0-9]+ passed' $(SCAN_DIR)/self_test_$(2).log; \
	echo "scan-sim self-test: $(2) failed the check"
endef

scan-sim-self-test:
	$(call scan_build,$(SCAN_NETLIST))
	$(call scan_expect_failure,+length_offset=1,length)
	$(call scan_expect_failure,+test_mode=0,gating)
	$(call scan_build,$(SCAN_CUT))
	grep '^chain' $(SCAN_DIR)/scan_chains.txt | grep -v traced || true
	$(call scan_expect_failure,,cut)

# ------------------------------------------------------------------------------
# BIST status order (Verilator, RTL only)
# ------------------------------------------------------------------------------
# The run reads the BIST controller's levels and forces a fail into a macro of
# partition 3, so it stays out of the port-only bench that sign-off runs.
BIST_ORDER_DIR  = $(CHECKS_DIR)/bist_order
BIST_ORDER_JOBS = 4

.PHONY: bist-order
bist-order:
	rm -rf $(BIST_ORDER_DIR)
	mkdir -p $(BIST_ORDER_DIR)
	verilator --binary --timing -j $(BIST_ORDER_JOBS) --threads 1 -DFUNCTIONAL \
	  -Wno-fatal -Wno-lint -Wno-style --top-module bist_order_tb -Mdir $(BIST_ORDER_DIR)/obj -o bist_order \
	  $(CHECKS_RTL) $(CHECKS_KIT)/sg13g2_sram/verilog/$(CHECKS_SRAM).v \
	  $(CHECKS_KIT)/sg13g2_sram/verilog/RM_IHPSG13_1P_core_behavioral_bm_bist.v \
	  tb/models/sg13g2_slgcp_1.v tb/bist_order_tb.sv > $(BIST_ORDER_DIR)/build.log 2>&1 || \
	  { tail -n 40 $(BIST_ORDER_DIR)/build.log; echo "BIST ORDER FAIL: no build"; exit 1; }
	$(BIST_ORDER_DIR)/obj/bist_order > $(BIST_ORDER_DIR)/bist_order.log 2>&1; \
	status=$$?; cat $(BIST_ORDER_DIR)/bist_order.log; \
	test $$status -eq 0 && grep -qx 'BIST ORDER PASS' $(BIST_ORDER_DIR)/bist_order.log || \
	  { grep -q '^BIST ORDER FAIL' $(BIST_ORDER_DIR)/bist_order.log || \
	    echo "BIST ORDER FAIL: exit status $$status and no verdict"; exit 1; }

# ------------------------------------------------------------------------------
# Supply tap corridors
# ------------------------------------------------------------------------------
TAPS_ODB       ?= $(TAPS_RESULTS)/6_final.odb
TAPS_CHECK_DIR  = $(CHECKS_DIR)/taps
TAPS_CHECK      = openroad -no_init -no_splash -exit scripts/check_taps.tcl
TAPS_FAIL_LINE  = ^check_taps: ([A-Z]+_tap[0-9]+ FAIL|ERROR)

# Each case with the line that the check must print for it
TAPS_FAULTS = \
  taps_pin_short        'VDD_tap0 FAIL .*: pin ends at y 190.00, not at the north edge' \
  taps_fill_in_corridor 'VSS_tap1 FAIL .*: 1 fill shapes$$' \
  taps_row_not_cut      'VSS_tap1 FAIL .*: VDD metal at x 155.00 to 380.00' \
  taps_pin_not_metal    'VSS_tap1 FAIL .*: pin not drawn over its whole box in VSS metal$$' \
  taps_not_joined       'VSS_tap0 FAIL .*: joins no VSS strap$$' \
  taps_missing_pin      'ERROR 3 tap pins, expected 4$$' \
  taps_signal_wire      'VDD_tap0 FAIL .*: trigger metal at ' \
  taps_signal_via       'VDD_tap0 FAIL .*: trigger metal at ' \
  taps_signal_patch     '_tap[0-9] FAIL .*: trigger metal at x 0.00 to 400.00, y 0.00 to 200.00$$' \
  taps_row_gap          'VDD_tap1 FAIL .*: joins no VDD strap$$' \
  taps_pin_on_other_net 'VSS_tap0 FAIL .*: pin on net VDD$$'

# Case $(1) is caught when the check fails on it and every FAIL or ERROR
# line matches $(2). A patch rectangle of unread place fails every tap.
define taps_caught
{ ! TAPS_ODB=$(TAPS_CHECK_DIR)/cases/$(1).odb TAPS_EXPECTED=4 $(TAPS_CHECK) > $(TAPS_CHECK_DIR)/$(1).log 2>&1 && \
  test $$(grep -Ec '$(TAPS_FAIL_LINE)' $(TAPS_CHECK_DIR)/$(1).log) -ge 1 && \
  test $$(grep -E '$(TAPS_FAIL_LINE)' $(TAPS_CHECK_DIR)/$(1).log | grep -Evc "$(2)") -eq 0; }
endef

.PHONY: taps-check taps-check-self-test
taps-check:
	test -f $(TAPS_ODB) || { echo "taps-check: no file $(TAPS_ODB)"; exit 1; }
	TAPS_ODB=$(TAPS_ODB) $(TAPS_CHECK)

# The good layout must pass and each fault must fail with its own lines
taps-check-self-test:
	rm -rf $(TAPS_CHECK_DIR)
	mkdir -p $(TAPS_CHECK_DIR)
	TAPS_CASES=$(TAPS_CHECK_DIR)/cases openroad -no_init -no_splash -exit tests/cases/taps/taps_cases.tcl \
	  > $(TAPS_CHECK_DIR)/cases.log 2>&1 || { cat $(TAPS_CHECK_DIR)/cases.log; exit 1; }
	TAPS_ODB=$(TAPS_CHECK_DIR)/cases/taps_good.odb TAPS_EXPECTED=4 $(TAPS_CHECK) \
	  > $(TAPS_CHECK_DIR)/taps_good.log 2>&1 && \
	grep '^check_taps: 4 of 4 taps pass$$' $(TAPS_CHECK_DIR)/taps_good.log || \
	  { cat $(TAPS_CHECK_DIR)/taps_good.log; echo "taps self-test: taps_good failed the check"; exit 1; }
	echo "taps self-test: taps_good passed the check"
	set -- $(TAPS_FAULTS); \
	while [ $$# -gt 0 ]; do \
	  if ! $(call taps_caught,$$1,$$2); then \
	    tail -n 5 $(TAPS_CHECK_DIR)/$$1.log; \
	    echo "taps self-test: $$1 was not caught for its fault"; exit 1; \
	  fi; \
	  grep -E '$(TAPS_FAIL_LINE)' $(TAPS_CHECK_DIR)/$$1.log; \
	  echo "taps self-test: $$1 failed the check"; \
	  shift 2; \
	done

# ------------------------------------------------------------------------------
# Proofs for the surviving mutants
# ------------------------------------------------------------------------------
# Each proof in tests/cases passes only on the line DONE (PASS, rc=0). A
# failing PDR run ends with DONE (ERROR), since the witness writer stops
# (runs/mutants_survivors.rst).
PROOFS     = config_requests config_turnaround test_reset
PROOFS_DIR = build/checks/proofs

.PHONY: mutant-proofs
mutant-proofs:
	mkdir -p $(PROOFS_DIR)
	failed=0; \
	for proof in $(PROOFS); do \
	  sby -f -d $(PROOFS_DIR)/$$proof tests/cases/$$proof/$$proof.sby > $(PROOFS_DIR)/$$proof.log 2>&1; \
	  if grep -q 'DONE (PASS, rc=0)' $(PROOFS_DIR)/$$proof.log; then \
	    echo "mutant-proofs: $$proof PASS"; \
	  else \
	    echo "mutant-proofs: $$proof FAIL, see $(PROOFS_DIR)/$$proof.log"; failed=$$((failed + 1)); \
	  fi; \
	done; \
	test $$failed -eq 0

# ------------------------------------------------------------------------------
# Supply shapes below TopMetal2
# ------------------------------------------------------------------------------
# Every VDD and VSS shape up to TopMetal1 of the tap ECO against the
# release. The release's database built with an earlier draft of the ECO,
# whose TopVia2 arrays moved, gave 392 differences.
SUPPLY_START ?= $(TOP_ECO_RESULTS)/6_final.odb
SUPPLY_FINAL ?= $(TAPS_RESULTS)/6_final.odb

.PHONY: supply-tm1
supply-tm1:
	mkdir -p build/checks
	SUPPLY_START=$(SUPPLY_START) SUPPLY_FINAL=$(SUPPLY_FINAL) \
	  openroad -no_init -no_splash -exit scripts/check_supply_tm1.tcl > build/checks/supply_tm1.log 2>&1; \
	  status=$$?; grep '^check_supply_tm1: ' build/checks/supply_tm1.log; exit $$status
