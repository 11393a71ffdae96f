# ==============================================================================
# antenna.mk
# Strict antenna and TopMetal2 space checks of a merged GDS
# ==============================================================================

# The kit's antenna deck credits a diode, or any driver's diffusion, to every
# layer of a net, even where only a higher metal joins it to the gate. The
# partitions' abstract has no antenna values, so the top's router cannot see
# such nets. A run-time copy of the deck credits a diode only from the layer
# that joins it, and the check allows no marker.
ANTENNA_DIR     = $(CURDIR)/build/checks/antenna
ANTENNA_KIT     = $(PDK_ROOT)/ihp-sg13g2/libs.tech/klayout/tech/drc/rule_decks
ANTENNA_DECK    = $(ANTENNA_DIR)/antenna_strict.drc
ANTENNA_THREADS = 4
ANTENNA_GDS    ?= $(CURDIR)/build/flow/results/ihp-sg13g2/hull_txbf/taps/6_final.gds
ANTENNA_TOP    ?= hull_txbf
ANTENNA_CASES   = antenna_metal1_wire antenna_diode_on_metal3

define antenna_deck
	mkdir -p $(ANTENNA_DIR)
	sed -e 's/area(d) > 0.16 ? 1 : 0/0/' \
	    -e 's/{ var =>/{ "d" => diode, var =>/' \
	    -e 's/area(#{var})/area(d) > 0.16 ? 0 : &/' \
	    -e "s|^ *script_dir = .*|script_dir = '$(ANTENNA_KIT)'|" \
	    $(ANTENNA_KIT)/antenna.drc > $(ANTENNA_DECK)
	test $$(grep -c "put('has_diode', 0)" $(ANTENNA_DECK)) -eq 1 && \
	test $$(grep -c '{ "d" => diode, var =>' $(ANTENNA_DECK)) -eq 1 && \
	test $$(grep -c 'area(d) > 0.16 ? 0 : area(#{var})' $(ANTENNA_DECK)) -eq 1 && \
	test $$(grep -c "^script_dir = '" $(ANTENNA_DECK)) -eq 1 || \
	  { echo "antenna: the kit's deck no longer matches the edits"; exit 1; }
endef

# Deck $(1) on GDS $(2) with top cell $(3), into report $(4)
define antenna_run
	test -f $(2) || { echo "antenna: no file $(2)"; exit 1; }
	rm -f $(4)
	klayout -b -r $(ANTENNA_DECK) -rd input=$(2) -rd topcell=$(3) -rd report=$(4) \
	  -rd threads=$(ANTENNA_THREADS) > $(4:.lyrdb=.log) 2>&1 || { tail -n 20 $(4:.lyrdb=.log); exit 1; }
endef

.PHONY: antenna-strict antenna-strict-self-test
antenna-strict:
	$(antenna_deck)
	$(call antenna_run,$(ANTENNA_DECK),$(ANTENNA_GDS),$(ANTENNA_TOP),$(ANTENNA_DIR)/$(ANTENNA_TOP).lyrdb)
	python3 scripts/antenna_report.py $(ANTENNA_DIR)/$(ANTENNA_TOP).lyrdb

# The wire with its diode on Metal2 must pass and each other case must fail
antenna-strict-self-test:
	$(antenna_deck)
	$(PYTHON_EXE) tests/cases/antenna/antenna_cases.py $(ANTENNA_DIR)/cases
	$(call antenna_run,$(ANTENNA_DECK),$(ANTENNA_DIR)/cases/antenna_diode_on_metal2.gds,antenna_diode_on_metal2,$(ANTENNA_DIR)/cases/antenna_diode_on_metal2.lyrdb)
	python3 scripts/antenna_report.py $(ANTENNA_DIR)/cases/antenna_diode_on_metal2.lyrdb
	for case in $(ANTENNA_CASES); do \
	  klayout -b -r $(ANTENNA_DECK) -rd input=$(ANTENNA_DIR)/cases/$$case.gds -rd topcell=$$case \
	    -rd report=$(ANTENNA_DIR)/cases/$$case.lyrdb -rd threads=1 > $(ANTENNA_DIR)/cases/$$case.log 2>&1 || exit 1; \
	  if python3 scripts/antenna_report.py $(ANTENNA_DIR)/cases/$$case.lyrdb; then \
	    echo "antenna self-test: $$case passed the check"; exit 1; \
	  fi; \
	  echo "antenna self-test: $$case failed the check"; \
	done

# ------------------------------------------------------------------------------
# TopMetal2 wide line space
# ------------------------------------------------------------------------------
# TM2.bR between two wide lines (scripts/tm2_spacing.drc), on the GDS of both
# top databases: name, GDS and top cell. The partition has no entry, since
# it draws nothing on TopMetal2 and has only fill there (datatype 22), which
# the rule does not read. The check fails a GDS without TopMetal2.
TM2_SPACING_DIR   = $(CURDIR)/build/checks/tm2_spacing
TM2_SPACING_GDS   = hull_txbf:$(TOP_ECO_RESULTS)/6_final.gds:hull_txbf \
                    hull_txbf_taps:$(TAPS_RESULTS)/6_final.gds:hull_txbf
TM2_SPACING_CASES = $(TM2_SPACING_DIR)/cases

# Level or case $(1), GDS $(2), top cell $(3); the line's status is the check's
define tm2_spacing_run
test -f $(2) || { echo "tm2-spacing: $(1): no file $(2)"; exit 1; }; \
klayout -b -r scripts/tm2_spacing.drc -rd input=$(2) -rd topcell=$(3) \
  -rd report=$(TM2_SPACING_DIR)/$(1).lyrdb > $(TM2_SPACING_DIR)/$(1).log 2>&1; \
status=$$?; sed -n "s/^tm2_spacing: /tm2-spacing: $(1): /p" $(TM2_SPACING_DIR)/$(1).log; \
grep -q '^tm2_spacing: .* TopMetal2 polygons' $(TM2_SPACING_DIR)/$(1).log || status=1
endef

.PHONY: tm2-spacing tm2-spacing-self-test
tm2-spacing:
	mkdir -p $(TM2_SPACING_DIR)
	failed=0; \
	for entry in $(TM2_SPACING_GDS); do \
	  name=$${entry%%:*}; rest=$${entry#*:}; gds=$${rest%%:*}; top=$${rest#*:}; \
	  ( $(call tm2_spacing_run,$$name,$$gds,$$top); exit $$status ) || failed=$$((failed + 1)); \
	done; \
	echo "tm2-spacing: $$failed of $(words $(TM2_SPACING_GDS)) databases failed"; \
	test $$failed -eq 0

# Two 20 um lines 2 um and 4.99 um apart over 100 um must fail, and each
# other case must pass (tests/cases/tm2_spacing/tm2_cases.py)
tm2-spacing-self-test:
	mkdir -p $(TM2_SPACING_DIR)
	$(PYTHON_EXE) tests/cases/tm2_spacing/tm2_cases.py $(TM2_SPACING_CASES) > $(TM2_SPACING_DIR)/cases.txt
	test $$(wc -l < $(TM2_SPACING_DIR)/cases.txt) -eq 5
	while read -r name expected; do \
	  if ( $(call tm2_spacing_run,$$name,$(TM2_SPACING_CASES)/$$name.gds,$$name); exit $$status ); then \
	    result=pass; else result=fail; fi; \
	  echo "tm2-spacing self-test: $$name expected $$expected, got $$result"; \
	  test $$result = $$expected || exit 1; \
	done < $(TM2_SPACING_DIR)/cases.txt
