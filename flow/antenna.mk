# Antenna check on the top's merged GDS with a stricter reading of the kit's deck, which sees a
# top net into a partition pin that the router's check can't. It takes about half an hour, so
# it runs with sign-off and not in CI.
KIT_ANTENNA_DECK = $(PDK_ROOT)/ihp-sg13g2/libs.tech/klayout/tech/drc/rule_decks/antenna.drc
ANTENNA_DIR = $(CHECKS_DIR)/antenna
ANTENNA_DECK = $(ANTENNA_DIR)/strict.drc
ANTENNA_LAYOUT ?= build/lpm_top/final.gds
ANTENNA_TOP ?= lpm_top
ANTENNA_THREADS ?= 8
ANTENNA_CASES = tests/cases/antenna

.PHONY: check-antenna check-antenna-faults

$(ANTENNA_DECK): $(KIT_ANTENNA_DECK) flow/checks/antenna.py
	@mkdir -p $(@D)
	$(CHECKS_PYTHON) flow/checks/antenna.py deck $< $@

# $(call antenna_run,DECK,LAYOUT,TOP,NAME)
antenna_run = klayout -b -r $(1) -rd input=$(abspath $(2)) -rd topcell=$(3) -rd report=$(abspath $(ANTENNA_DIR))/$(4).lyrdb \
	-rd threads=$(ANTENNA_THREADS) > $(ANTENNA_DIR)/$(4).log 2>&1 \
	&& $(CHECKS_PYTHON) flow/checks/antenna.py report $(ANTENNA_DIR)/$(4).lyrdb

check-antenna: $(ANTENNA_DECK) $(ANTENNA_LAYOUT)
	$(call antenna_run,$(ANTENNA_DECK),$(ANTENNA_LAYOUT),$(ANTENNA_TOP),$(ANTENNA_TOP)) \
	  | tee $(CHECKS_DIR)/antenna_$(ANTENNA_TOP).txt

# A gate whose long Metal1 line reaches a diffusion only through Metal2 passes the kit's deck
# and must fail the stricter one; the same gate joined on Metal1 must pass.
check-antenna-faults: $(ANTENNA_DECK)
	@for kind in good bad; do \
	  $(KLAYOUT_PYTHON) $(ANTENNA_CASES)/case.py $$kind $(ANTENNA_DIR)/case_$$kind.gds || exit 1; \
	done
	$(call antenna_run,$(ANTENNA_DECK),$(ANTENNA_DIR)/case_good.gds,antenna_case,case_good)
	$(call antenna_run,$(KIT_ANTENNA_DECK),$(ANTENNA_DIR)/case_bad.gds,antenna_case,case_bad_kit)
	@if $(call antenna_run,$(ANTENNA_DECK),$(ANTENNA_DIR)/case_bad.gds,antenna_case,case_bad) \
	    > $(ANTENNA_DIR)/case_bad.txt; then \
	  cat $(ANTENNA_DIR)/case_bad.txt; echo "FAIL antenna faults: the bad case passes"; exit 1; \
	fi; \
	if ! grep -q "Ant.b_Metal1: 1 markers" $(ANTENNA_DIR)/case_bad.txt; then \
	  cat $(ANTENNA_DIR)/case_bad.txt; echo "FAIL antenna faults: no Ant.b_Metal1 marker on the bad case"; exit 1; \
	fi; \
	echo "pass antenna faults: the bad case fails on Ant.b_Metal1 and passes the kit's deck"
