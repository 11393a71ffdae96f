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
# TM2.bR between two wide lines (scripts/tm2_spacing.drc), on the same GDS
TM2_SPACING_DIR = $(CURDIR)/build/checks/tm2_spacing

.PHONY: tm2-spacing
tm2-spacing:
	test -f $(ANTENNA_GDS) || { echo "tm2-spacing: no file $(ANTENNA_GDS)"; exit 1; }
	mkdir -p $(TM2_SPACING_DIR)
	klayout -b -r scripts/tm2_spacing.drc -rd input=$(ANTENNA_GDS) -rd topcell=$(ANTENNA_TOP) \
	  -rd report=$(TM2_SPACING_DIR)/$(ANTENNA_TOP).lyrdb > $(TM2_SPACING_DIR)/$(ANTENNA_TOP).log 2>&1; \
	  status=$$?; grep '^tm2_spacing: ' $(TM2_SPACING_DIR)/$(ANTENNA_TOP).log; exit $$status
