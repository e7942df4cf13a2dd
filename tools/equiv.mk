# Equivalence of each level's last layout database with its RTL, the top with the partition as a
# black box. The database is that of the level's stage in FLOW_STAGES, and a proof leaves
# build/equiv/LEVEL/passed.
EQUIV_RUN = tools/equiv.sh
EQUIV_SCAN_OUT = test_scan_out
EQUIV_BOXES_lpm_top = lpm_domain

equiv_stage = $(filter %_$(patsubst $(1)-%,%,$(filter $(1)-%,$(FLOW_STAGES))),1_floorplan 2_place 3_cts 4_route 5_final)

.PHONY: equiv $(LEVELS:%=equiv-%)
equiv: $(LEVELS:%=equiv-%)
$(LEVELS:%=equiv-%): equiv-%: build/equiv/%/passed

define equiv_rules
$(STAMPS)/equiv-$(1).sha: $(if $(2),build/$(1)/$(2).odb) build/$(1)/synth.v designs/$(1).json \
	$(call design_list,$(1),files) tools/equiv.sh tools/equiv_netlist.tcl tools/equiv/$(1).yaml

build/equiv/$(1)/passed: $(STAMPS)/equiv-$(1).sha
	rm -f $$@
	@if [ -z "$(2)" ]; then echo "no layout stage of $(1) is listed in FLOW_STAGES" >&2; exit 1; fi
	mkdir -p build/equiv/$(1)
	DESIGN=build/$(1)/$(2).odb NETLIST=build/equiv/$(1)/$(2).v CHECK_NETLIST=build/equiv/$(1)/$(2)_check.v \
	  SCAN_OUT=$(EQUIV_SCAN_OUT) $(PNR) tools/equiv_netlist.tcl 2>&1 | tee build/equiv/$(1)/netlist.log
	SCAN_OUT=$(EQUIV_SCAN_OUT) BOXES="$(EQUIV_BOXES_$(1))" $(EQUIV_RUN) $(1) build/equiv/$(1)/$(2)_check.v \
	  build/$(1)/stages build/equiv/$(1)/run $(SYNTH_THREADS) $(call design_list,$(1),files) \
	  2>&1 | tee build/equiv/$(1)/equiv.log
	touch $$@
endef
$(foreach level,$(LEVELS),$(eval $(call equiv_rules,$(level),$(call equiv_stage,$(level)))))
