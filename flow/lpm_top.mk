# top layout, one database and DEF per stage under build/lpm_top; the partition enters as an
# abstract of its placed database until it is routed
LPM_TOP_ABSTRACT = build/lpm_top/abstract
LPM_TOP_PARTITION_STAGE ?= 5_final
LPM_TOP_PARTITION = build/lpm_domain/$(LPM_TOP_PARTITION_STAGE).odb
LPM_TOP_PARTITION_TREE = $(if $(filter 2_place,$(LPM_TOP_PARTITION_STAGE)),0,1)
LPM_TOP_PARTITION_SPEF = $(if $(filter 5_final,$(LPM_TOP_PARTITION_STAGE)),build/lpm_domain/5_final.spef)
LPM_TOP_SDC = constraints/lpm_top_func.sdc
LPM_TOP_VIEWS = $(LPM_TOP_ABSTRACT)/lpm_domain.lef $(LPM_TOP_ABSTRACT)/lpm_domain_slow.lib \
	$(LPM_TOP_ABSTRACT)/lpm_domain_fast.lib
LPM_TOP_SETUP = flow/lpm_top/settings.tcl flow/stages.tcl flow/lpm_top/load.tcl flow/scan.tcl \
	$(LPM_TOP_SDC) constraints/lpm_top_service.sdc constraints/lpm_top_common.sdc $(LPM_TOP_VIEWS)
LPM_TOP_RUN = LEVEL=lpm_top BUILD_DIR=build/lpm_top SDC_FILE=$(LPM_TOP_SDC) \
	PARTITION_LEF=$(LPM_TOP_ABSTRACT)/lpm_domain.lef \
	PARTITION_LIB_SLOW=$(LPM_TOP_ABSTRACT)/lpm_domain_slow.lib \
	PARTITION_LIB_FAST=$(LPM_TOP_ABSTRACT)/lpm_domain_fast.lib $(PNR)
LPM_TOP_LEFS = $(KIT)/sg13g2_stdcell/lef/sg13g2_tech.lef $(KIT)/sg13g2_stdcell/lef/sg13g2_stdcell.lef \
	$(KIT)/sg13g2_sram/lef/RM_IHPSG13_1P_256x64_c2_bm_bist.lef $(LPM_TOP_ABSTRACT)/lpm_domain.lef

FLOW_STAGES += lpm_top-final lpm_top-gds lpm_top-abstract
FLOORPLAN_CHECKS += check-lpm_top

.PHONY: lpm_top-abstract lpm_top-floorplan lpm_top-place lpm_top-cts lpm_top-route lpm_top-final \
	check-lpm_top picture-lpm_top congestion-lpm_top cells-lpm_top
lpm_top-abstract: $(LPM_TOP_VIEWS) $(LPM_TOP_ABSTRACT)/lpm_domain_typ.lib
lpm_top-floorplan: build/lpm_top/1_floorplan.odb
lpm_top-place: build/lpm_top/2_place.odb
lpm_top-cts: build/lpm_top/3_cts.odb
lpm_top-route: build/lpm_top/4_route.odb
lpm_top-final: build/lpm_top/5_final.odb

# partition abstract, and its timing views each in a session of its own
$(STAMPS)/lpm_top-abstract.sha: $(LPM_TOP_PARTITION) flow/lpm_top/abstract.tcl
$(STAMPS)/lpm_top-views.sha: $(LPM_TOP_PARTITION) $(LPM_TOP_PARTITION_SPEF) flow/lpm_top/timing_model.tcl flow/lpm_top/settings.tcl \
	constraints/lpm_domain_func.sdc constraints/lpm_domain_common.sdc

$(LPM_TOP_ABSTRACT)/lpm_domain.lef: $(STAMPS)/lpm_top-abstract.sha
	mkdir -p $(LPM_TOP_ABSTRACT)
	PARTITION_ODB=$(LPM_TOP_PARTITION) ABSTRACT_LEF=$@ $(PNR) flow/lpm_top/abstract.tcl \
	  > $(LPM_TOP_ABSTRACT)/abstract.log 2>&1

# The views are written without the driving cell of the partition's inputs, which would
# otherwise be counted into every arc.
$(LPM_TOP_ABSTRACT)/lpm_domain_func.sdc: $(STAMPS)/lpm_top-views.sha
	mkdir -p $(LPM_TOP_ABSTRACT)
	sed '/set_driving_cell/d' constraints/lpm_domain_common.sdc > $(LPM_TOP_ABSTRACT)/lpm_domain_common.sdc
	sed 's|constraints/lpm_domain_common.sdc|$(LPM_TOP_ABSTRACT)/lpm_domain_common.sdc|' \
	  constraints/lpm_domain_func.sdc > $@

$(LPM_TOP_ABSTRACT)/lpm_domain_%.lib: $(LPM_TOP_ABSTRACT)/lpm_domain_func.sdc
	PARTITION_ODB=$(LPM_TOP_PARTITION) PARTITION_TREE=$(LPM_TOP_PARTITION_TREE) \
	  PARTITION_SPEF=$(LPM_TOP_PARTITION_SPEF) SDC_FILE=$< CORNER=$* TIMING_MODEL=$@ \
	  $(PNR) flow/lpm_top/timing_model.tcl > $(LPM_TOP_ABSTRACT)/timing_model_$*.log 2>&1

# floorplan: outline, partitions and stores, pins, port buffers, scan flops and grid
$(STAMPS)/lpm_top-floorplan.sha: build/lpm_top/synth.v flow/lpm_top/1_floorplan.tcl \
	flow/lpm_top/pins.tcl flow/lpm_top/power.tcl $(LPM_TOP_SETUP)

build/lpm_top/1_floorplan.odb build/lpm_top/1_floorplan.def &: $(STAMPS)/lpm_top-floorplan.sha
	mkdir -p build/lpm_top/reports
	$(LPM_TOP_RUN) flow/lpm_top/1_floorplan.tcl 2>&1 | tee build/lpm_top/reports/1_floorplan.log

# placement: scan chains by location, repair at the slow corner, a trial global route
$(STAMPS)/lpm_top-place.sha: build/lpm_top/1_floorplan.odb flow/lpm_top/2_place.tcl flow/spares.tcl $(LPM_TOP_SETUP)

build/lpm_top/2_place.odb build/lpm_top/2_place.def &: $(STAMPS)/lpm_top-place.sha
	mkdir -p build/lpm_top/reports
	$(LPM_TOP_RUN) flow/lpm_top/2_place.tcl 2>&1 | tee build/lpm_top/reports/2_place.log

# Hold is repaired in scan shift first, where the core and APB trees both carry scan_clk and
# meet without the crossings' exceptions, then in service, whose figures the final stage reads.
$(STAMPS)/lpm_top-eco-shift.sha: build/lpm_top/4_route.odb flow/eco.tcl flow/decaps.tcl constraints/lpm_top_shift.sdc \
	$(LPM_TOP_SETUP)

build/lpm_top/4_eco_shift.odb &: $(STAMPS)/lpm_top-eco-shift.sha
	ECO_IN=build/lpm_top/4_route.odb ECO_OUT=$@ $(subst SDC_FILE=$(LPM_TOP_SDC),SDC_FILE=constraints/lpm_top_shift.sdc,$(LPM_TOP_RUN)) \
	  flow/eco.tcl 2>&1 | tee build/lpm_top/reports/4_eco_shift.log

$(STAMPS)/lpm_top-eco.sha: build/lpm_top/4_eco_shift.odb flow/eco.tcl flow/decaps.tcl $(LPM_TOP_SETUP)

build/lpm_top/4_eco.odb &: $(STAMPS)/lpm_top-eco.sha
	ECO_IN=build/lpm_top/4_eco_shift.odb ECO_OUT=$@ $(LPM_TOP_RUN) flow/eco.tcl 2>&1 | tee build/lpm_top/reports/4_eco.log

$(eval $(call level_stages,lpm_top,LPM_TOP))
