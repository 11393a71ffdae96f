# ==============================================================================
# lead.mk
# SRAM clock lead check of the partition's tree stage
# ==============================================================================

SRAM_LEAD_REPORT ?= $(WORK_HOME)/reports/$(PLATFORM)/txbf_part/base/4_cts_sram_lead.rpt
SRAM_LEAD_CASES   = below above missing unparsed

.PHONY: sram-lead-check sram-lead-self-test
sram-lead-check:
	python3 scripts/check_sram_lead.py $(SRAM_LEAD_REPORT)

# The report inside the window must pass and each other case must fail
sram-lead-self-test:
	python3 scripts/check_sram_lead.py tests/cases/sram_lead/inside.rpt
	for case in $(SRAM_LEAD_CASES); do \
	  if python3 scripts/check_sram_lead.py tests/cases/sram_lead/$$case.rpt; then \
	    echo "sram lead self-test: $$case passed the check"; exit 1; \
	  fi; \
	  echo "sram lead self-test: $$case failed the check"; \
	done
