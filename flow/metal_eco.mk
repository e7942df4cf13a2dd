# A metal-only change on the partition's final layout with its spare cells, built beside it
# under build/lpm_domain_metal_eco and signed off as the configuration's variant
# lpm_domain-metal_eco, whose frozen check compares it with the released layout (plan,
# section Spare cells). Its cluster, reach and window were chosen on release 2.2's layout, at
# whose commit 9ab231e it runs as recorded (run lpm_domain-12). It is outside make's default
# goal, the release sign-off and CI.
METAL_ECO = build/lpm_domain_metal_eco
# the cluster whose two inverters the change takes, and how far from it the register may lie (um)
METAL_ECO_CLUSTER = 22
METAL_ECO_REACH = 60
METAL_ECO_RUN = $(subst BUILD_DIR=build/lpm_domain,BUILD_DIR=$(METAL_ECO),$(LPM_DOMAIN_RUN))

.PHONY: metal-eco signoff-metal-eco
metal-eco: $(METAL_ECO)/5_final.def $(METAL_ECO)/final.gds

$(STAMPS)/lpm_domain-metal-eco.sha: build/lpm_domain/5_final.odb build/lpm_domain/5_final.spef flow/metal_eco.tcl \
	flow/spares.tcl $(LPM_DOMAIN_SETUP)

$(METAL_ECO)/4_eco.odb: $(STAMPS)/lpm_domain-metal-eco.sha
	mkdir -p $(METAL_ECO)/reports
	BASE=build/lpm_domain/5_final.odb BASE_SPEF=build/lpm_domain/5_final.spef \
	  METAL_ECO_CLUSTER=$(METAL_ECO_CLUSTER) METAL_ECO_REACH=$(METAL_ECO_REACH) \
	  $(METAL_ECO_RUN) flow/metal_eco.tcl 2>&1 | tee $(METAL_ECO)/reports/metal_eco.log

$(STAMPS)/lpm_domain-metal-eco-final.sha: $(METAL_ECO)/4_eco.odb flow/final.tcl flow/spares.tcl $(LPM_DOMAIN_SETUP)

$(METAL_ECO)/5_final.odb $(METAL_ECO)/5_final.def $(METAL_ECO)/5_final.spef $(METAL_ECO)/5_final.v &: \
	$(STAMPS)/lpm_domain-metal-eco-final.sha
	$(METAL_ECO_RUN) flow/final.tcl 2>&1 | tee $(METAL_ECO)/reports/5_final.log

$(METAL_ECO)/final.gds: $(METAL_ECO)/5_final.def flow/gds.py $(LPM_DOMAIN_LEFS) $(GDS_KIT_CELLS) \
	$(KIT)/sg13g2_sram/gds/RM_IHPSG13_1P_256x32_c2_bm_bist.gds
	$(call partition_gds,$<,$@,$(METAL_ECO)/reports/final.png) 2>&1 | tee $(METAL_ECO)/reports/gds.log

# the whole sign-off of the changed layout, into build/signoff/lpm_domain-metal_eco
signoff-metal-eco: build/lpm_domain/synth.v build/lpm_domain/5_final.def $(METAL_ECO)/5_final.def $(METAL_ECO)/final.gds
	signoff run -j $(SIGNOFF_CORES) signoff/lpm_domain.toml -D change=-metal_eco

# the change's window, round cluster 22 and the register, before and after (um)
METAL_ECO_AREA = 305 275 365 375
metal-eco: $(METAL_ECO)/reports/metal_eco_map.png
$(METAL_ECO)/reports/metal_eco_map.png: build/lpm_domain/5_final.def $(METAL_ECO)/5_final.def flow/eco_map.py flow/layout_png.py
	python3 flow/eco_map.py build/lpm_domain/5_final.def $(METAL_ECO)/5_final.def $@ \
	  --lefs $(filter-out %tech.lef,$(LPM_DOMAIN_LEFS)) --area $(METAL_ECO_AREA)
