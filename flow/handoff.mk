# Hand-off views of both levels in HANDOFF, with the reports of their checks under reports/.
# Sessions, logs and sign-off's runs stay in HANDOFF_WORK.
HANDOFF = build/handoff
HANDOFF_WORK = build/handoff-work
HANDOFF_CORNERS = slow typ fast
HANDOFF_MODES = func shift mbist

HANDOFF_VIEWS = $(foreach level,$(LEVELS),$(HANDOFF)/$(level).gds $(HANDOFF)/$(level).lef \
	$(HANDOFF)/$(level).v $(HANDOFF_CORNERS:%=$(HANDOFF)/$(level)_%.lib) \
	$(HANDOFF_CORNERS:%=$(HANDOFF)/$(level)_%.spef) $(HANDOFF_MODES:%=$(HANDOFF)/$(level)_%.sdc))
HANDOFF_REPORTS = $(foreach level,$(LEVELS),$(HANDOFF)/reports/ir_$(level).txt \
	$(HANDOFF)/reports/current_$(level).txt $(HANDOFF)/reports/lef_$(level).txt \
	$(HANDOFF)/reports/netlist_$(level).txt) $(HANDOFF_CORNERS:%=$(HANDOFF)/reports/views_lpm_top_%.txt)

.PHONY: handoff handoff-faults
handoff: $(HANDOFF_VIEWS) $(HANDOFF_REPORTS)
	@cd $(HANDOFF) && ls -l $(notdir $(HANDOFF_VIEWS)) reports

# kit views of each corner
CELL_CORNER_slow = slow_1p08V_125C
CELL_CORNER_typ = typ_1p20V_25C
CELL_CORNER_fast = fast_1p32V_m40C
SRAM_CORNER_slow = slow_1p08V_125C
SRAM_CORNER_typ = typ_1p20V_25C
SRAM_CORNER_fast = fast_1p32V_m55C
cell_liberty = $(KIT)/sg13g2_stdcell/lib/sg13g2_stdcell_$(CELL_CORNER_$(1)).lib
sram_liberty = $(KIT)/sg13g2_sram/lib/RM_IHPSG13_1P_256x$(2)_c2_bm_bist_$(SRAM_CORNER_$(1)).lib
HANDOFF_LIBERTY_lpm_domain = $(call cell_liberty,$(1)) $(call sram_liberty,$(1),64) $(call sram_liberty,$(1),32)
HANDOFF_LIBERTY_lpm_top = $(call cell_liberty,$(1)) $(call sram_liberty,$(1),64) \
	$(LPM_TOP_ABSTRACT)/lpm_domain_$(1).lib

# layout, netlists and the partition's views as the flow wrote them
$(HANDOFF)/%.gds: build/%/final.gds
	@mkdir -p $(@D)
	cp $< $@

$(HANDOFF)/lpm_domain.lef: $(LPM_TOP_ABSTRACT)/lpm_domain.lef
	@mkdir -p $(@D)
	cp $< $@

$(HANDOFF)/lpm_domain_%.lib: $(LPM_TOP_ABSTRACT)/lpm_domain_%.lib
	@mkdir -p $(@D)
	cp $< $@

$(HANDOFF)/lpm_domain.v: build/lpm_domain/5_final.v
	@mkdir -p $(@D)
	cp $< $@

# the top's netlist holds the partition's module too
$(HANDOFF)/lpm_top.v: build/lpm_top/5_final.v build/lpm_domain/5_final.v
	@mkdir -p $(@D)
	cat $^ > $@

# the top as one block for the chip, with only its TopMetal2 taps as supply pins
$(HANDOFF)/lpm_top.lef: build/lpm_top/5_final.odb flow/handoff/abstract.tcl
	@mkdir -p $(@D) $(HANDOFF_WORK)
	DESIGN=$< SUPPLY_LAYER=TopMetal2 ABSTRACT_LEF=$@ $(PNR) flow/handoff/abstract.tcl \
	  > $(HANDOFF_WORK)/lpm_top_abstract.log 2>&1

# The top's views and their check read its constraints without the driving cells of the
# inputs, as the partition's views do, so that no arc holds the delay of a driver outside.
HANDOFF_VIEWS_SDC = $(HANDOFF_WORK)/views/lpm_top_func.sdc

$(HANDOFF_VIEWS_SDC): constraints/lpm_top_func.sdc constraints/lpm_top_service.sdc constraints/lpm_top_common.sdc
	@mkdir -p $(@D)
	sed '/set_driving_cell/d' constraints/lpm_top_common.sdc > $(@D)/lpm_top_common.sdc
	sed 's|constraints/lpm_top_common.sdc|$(@D)/lpm_top_common.sdc|' constraints/lpm_top_service.sdc \
	  > $(@D)/lpm_top_service.sdc
	sed 's|constraints/lpm_top_service.sdc|$(@D)/lpm_top_service.sdc|' constraints/lpm_top_func.sdc > $@
	grep -q '^source $(@D)/lpm_top_common.sdc$$' $(@D)/lpm_top_service.sdc
	grep -q '^source $(@D)/lpm_top_service.sdc$$' $@
	! grep -n set_driving_cell $(@D)/lpm_top_*.sdc

$(HANDOFF)/lpm_top_%.lib: build/lpm_top/5_final.odb build/lpm_top/5_final.spef $(LPM_TOP_ABSTRACT)/lpm_domain_%.lib \
	$(HANDOFF_VIEWS_SDC) flow/handoff/timing_model.tcl flow/lpm_top/settings.tcl
	@mkdir -p $(@D)
	CORNER=$* DESIGN=build/lpm_top/5_final.odb SPEF=build/lpm_top/5_final.spef \
	  PARTITION_LIB=$(LPM_TOP_ABSTRACT)/lpm_domain_$*.lib SDC_FILE=$(HANDOFF_VIEWS_SDC) TIMING_MODEL=$@ \
	  $(PNR) flow/handoff/timing_model.tcl > $(HANDOFF_WORK)/lpm_top_timing_model_$*.log 2>&1

# Each mode's constraints as the layout tool holds them after reading the final database,
# with the sign-off helper's reference pins resolved, so that the file stands alone.
$(HANDOFF)/lpm_domain_%.sdc: build/lpm_domain/5_final.odb $(wildcard constraints/lpm_domain_*.sdc) \
	flow/handoff/constraints.tcl
	@mkdir -p $(@D) $(HANDOFF_WORK)
	DESIGN=$< SDC_FILE=constraints/lpm_domain_$*.sdc OUTPUT=$@ \
	  LIBERTY_SLOW="$(call HANDOFF_LIBERTY_lpm_domain,slow)" LIBERTY_FAST="$(call HANDOFF_LIBERTY_lpm_domain,fast)" \
	  $(PNR) flow/handoff/constraints.tcl > $(HANDOFF_WORK)/lpm_domain_constraints_$*.log 2>&1

$(HANDOFF)/lpm_top_%.sdc: build/lpm_top/5_final.odb $(wildcard constraints/lpm_top_*.sdc) $(LPM_TOP_VIEWS) \
	flow/handoff/constraints.tcl
	@mkdir -p $(@D) $(HANDOFF_WORK)
	DESIGN=$< SDC_FILE=constraints/lpm_top_$*.sdc OUTPUT=$@ \
	  LIBERTY_SLOW="$(call HANDOFF_LIBERTY_lpm_top,slow)" LIBERTY_FAST="$(call HANDOFF_LIBERTY_lpm_top,fast)" \
	  $(PNR) flow/handoff/constraints.tcl > $(HANDOFF_WORK)/lpm_top_constraints_$*.log 2>&1

# The flow extracts one corner only, with the kit's single RC model. Sign-off's extraction
# gives all three: the same model with the kit's via resistances, its capacitance scaled to
# 1.12 at the slow corner and 0.88 at the fast one. The parasitics and IR checks of sign-off
# run alone for these files, one level after the other.
HANDOFF_SIGNOFF = $(HANDOFF_WORK)/signoff
SIGNOFF_CORNER_slow = slow_1p08V_125C
SIGNOFF_CORNER_typ = typ_1p20V_25C
SIGNOFF_CORNER_fast = fast_1p32V_m40C

$(STAMPS)/handoff-signoff-lpm_domain.sha: build/lpm_domain/synth.v build/lpm_domain/5_final.def \
	build/lpm_domain/final.gds signoff/lpm_domain.toml signoff/lpm_domain.limits.toml designs/lpm_domain.json \
	$(wildcard constraints/lpm_domain_*.sdc)
$(STAMPS)/handoff-signoff-lpm_top.sha: build/lpm_top/synth.v build/lpm_top/5_final.def build/lpm_top/final.gds \
	signoff/lpm_top.toml signoff/lpm_top.limits.toml designs/lpm_top.json $(wildcard constraints/lpm_top_*.sdc) \
	$(LPM_TOP_VIEWS) $(LPM_TOP_ABSTRACT)/lpm_domain_typ.lib build/lpm_domain/final.gds

$(HANDOFF_SIGNOFF)/lpm_top/report.json: | $(HANDOFF_SIGNOFF)/lpm_domain/report.json

$(HANDOFF_SIGNOFF)/%/report.json: $(STAMPS)/handoff-signoff-%.sha
	@mkdir -p $(HANDOFF_WORK)
	signoff run -j $(SIGNOFF_CORES) signoff/$*.toml --only parasitics,ir --out $(HANDOFF_SIGNOFF)/$* 2>&1 \
	  | tee $(HANDOFF_WORK)/signoff_$*.log || { rm -f $@; exit 1; }

$(HANDOFF)/lpm_domain_%.spef: $(HANDOFF_SIGNOFF)/lpm_domain/report.json
	@mkdir -p $(@D)
	cp $(HANDOFF_SIGNOFF)/lpm_domain/parasitics/$(SIGNOFF_CORNER_$*).spef $@

$(HANDOFF)/lpm_top_%.spef: $(HANDOFF_SIGNOFF)/lpm_top/report.json
	@mkdir -p $(@D)
	cp $(HANDOFF_SIGNOFF)/lpm_top/parasitics/$(SIGNOFF_CORNER_$*).spef $@

# static IR and current density at 1.25 times peak power, by the checks of flow/checks.mk
$(HANDOFF)/reports/ir_%.txt: $(HANDOFF_SIGNOFF)/%/report.json signoff/%.limits.toml
	@mkdir -p $(@D)
	$(IR_RUN) --level $* --ir-dir $(HANDOFF_SIGNOFF)/$*/ir --limits signoff/$*.limits.toml \
	  --share $(IR_SHARE_$*) | tee $@.part
	mv $@.part $@

$(HANDOFF)/reports/current_%.txt: $(HANDOFF_SIGNOFF)/%/report.json build/%/5_final.def
	@mkdir -p $(@D)
	$(CURRENT_RUN) --level $* --ir-dir $(HANDOFF_SIGNOFF)/$*/ir --def build/$*/5_final.def \
	  --macro-lefs $(MACRO_LEFS_$*) | tee $@.part
	mv $@.part $@

# pin sides and supply layers of each abstract
LEF_SIDES_lpm_domain = south north
LEF_SIDES_lpm_top = south west
LEF_SUPPLY_LAYER_lpm_domain = TopMetal1
LEF_SUPPLY_LAYER_lpm_top = TopMetal2
LEF_CHECK = $(CHECKS_PYTHON) flow/checks/lef_pins.py --supplies $(SUPPLY_NETS)

$(HANDOFF)/reports/lef_%.txt: $(HANDOFF)/%.lef flow/checks/lef_pins.py
	@mkdir -p $(@D)
	$(LEF_CHECK) --lef $< --macro $* --signal-sides $(LEF_SIDES_$*) --supply-layer $(LEF_SUPPLY_LAYER_$*) | tee $@.part
	mv $@.part $@

# every module and cell of each netlist found, in the file itself or in the kit
NETLIST_CHECK = yosys -q -p "$(foreach lib,$(call HANDOFF_LIBERTY_lpm_domain,typ),read_liberty -lib $(lib);) \
	read_verilog $(1); hierarchy -check -top $(2); tee -o $(3) ls"

$(HANDOFF)/reports/netlist_%.txt: $(HANDOFF)/%.v
	@mkdir -p $(@D) $(HANDOFF_WORK)
	$(call NETLIST_CHECK,$<,$*,$(HANDOFF_WORK)/netlist_$*.txt) > $(HANDOFF_WORK)/netlist_$*.log 2>&1 \
	  || { cat $(HANDOFF_WORK)/netlist_$*.log; echo "FAIL netlist $*"; exit 1; }
	echo "pass netlist $*: $$(xargs < $(HANDOFF_WORK)/netlist_$*.txt)" | tee $@

# The top's timing view against its final database at each corner: clock to output, setup
# and hold at every port, each timed once on the layout and once on the view in a shell.
VIEW_PERCENT = 2
VIEW_FLOOR_PS = 10

$(HANDOFF_WORK)/views/layout_%.csv: build/lpm_top/5_final.odb build/lpm_top/5_final.spef \
	$(LPM_TOP_ABSTRACT)/lpm_domain_%.lib $(HANDOFF_VIEWS_SDC) flow/checks/view_timing.tcl flow/checks/annotation.tcl
	@mkdir -p $(@D)
	VIEW=layout LIBERTY="$(call HANDOFF_LIBERTY_lpm_top,$*)" DESIGN=build/lpm_top/5_final.odb \
	  SPEF=build/lpm_top/5_final.spef SDC_FILE=$(HANDOFF_VIEWS_SDC) OUTPUT=$@ \
	  $(PNR) flow/checks/view_timing.tcl > $(@D)/layout_$*.log 2>&1

$(HANDOFF_WORK)/views/lpm_top_%_shell.v: $(HANDOFF)/lpm_top_%.lib flow/checks/view_shell.py
	@mkdir -p $(@D)
	$(CHECKS_PYTHON) flow/checks/view_shell.py $< --cell lpm_top --output $@

view_session = VIEW=liberty LIBERTY=$(strip $(1)) SHELL_NETLIST=$(strip $(2)) SHELL_TOP=lpm_top_shell \
	SDC_FILE=$(HANDOFF_VIEWS_SDC) OUTPUT=$(strip $(3)) $(PNR) flow/checks/view_timing.tcl \
	> $(patsubst %.csv,%.log,$(strip $(3))) 2>&1

$(HANDOFF_WORK)/views/view_%.csv: $(HANDOFF)/lpm_top_%.lib $(HANDOFF_WORK)/views/lpm_top_%_shell.v \
	$(HANDOFF_VIEWS_SDC) flow/checks/view_timing.tcl flow/checks/annotation.tcl
	$(call view_session,$<,$(word 2,$^),$@)

# the sessions' files stay for handoff-faults
.SECONDARY: $(foreach corner,$(HANDOFF_CORNERS),$(HANDOFF_WORK)/views/layout_$(corner).csv \
	$(HANDOFF_WORK)/views/view_$(corner).csv $(HANDOFF_WORK)/views/lpm_top_$(corner)_shell.v)

VIEW_COMPARE = $(CHECKS_PYTHON) flow/checks/view_timing.py --percent $(VIEW_PERCENT) --floor-ps $(VIEW_FLOOR_PS)

$(HANDOFF)/reports/views_lpm_top_%.txt: $(HANDOFF_WORK)/views/layout_%.csv $(HANDOFF_WORK)/views/view_%.csv \
	flow/checks/view_timing.py
	@mkdir -p $(@D)
	$(VIEW_COMPARE) --layout $< --view $(word 2,$^) --name "lpm_top $*" | tee $@.part
	mv $@.part $@

# Each check fails on a bad input: an abstract with a pin on the north edge and a ground shape
# on Metal1, the top's view at the slow corner with one arc scaled, and the top's netlist
# without the partition's module.
HANDOFF_FAULTS = $(HANDOFF_WORK)/faults
SCALE_ARC = $(CHECKS_PYTHON) tests/cases/scale_arc.py $(HANDOFF)/lpm_top_slow.lib

handoff-faults: $(HANDOFF)/lpm_top_slow.lib $(HANDOFF_WORK)/views/lpm_top_slow_shell.v \
	$(HANDOFF_WORK)/views/layout_slow.csv build/lpm_top/5_final.v
	@mkdir -p $(CHECKS_DIR)/faults $(HANDOFF_FAULTS)
	$(call check_fault,lef_side,$(LEF_CHECK) --lef tests/cases/lpm_top_pins.lef --macro lpm_top \
	  --signal-sides south west --supply-layer TopMetal2,clk_core lies off the south and west edges)
	$(call check_fault,lef_supply,$(LEF_CHECK) --lef tests/cases/lpm_top_pins.lef --macro lpm_top \
	  --signal-sides south west --supply-layer TopMetal2,VSS has shapes on Metal1)
	$(SCALE_ARC) --pin rsp0_valid --related clk_core --type rising_edge --factor 1.05 \
	  --output $(HANDOFF_FAULTS)/clock_to_output.lib
	$(call view_session,$(HANDOFF_FAULTS)/clock_to_output.lib,$(HANDOFF_WORK)/views/lpm_top_slow_shell.v,\
	  $(HANDOFF_FAULTS)/clock_to_output.csv)
	$(call check_fault,views_clock_to_output,$(VIEW_COMPARE) --layout $(HANDOFF_WORK)/views/layout_slow.csv \
	  --view $(HANDOFF_FAULTS)/clock_to_output.csv --name "lpm_top slow",clock_to_output rsp0_valid clk_core rise)
	$(SCALE_ARC) --pin 'req5_data[17]' --related clk_core --type setup_rising --factor 1.2 \
	  --output $(HANDOFF_FAULTS)/setup.lib
	$(call view_session,$(HANDOFF_FAULTS)/setup.lib,$(HANDOFF_WORK)/views/lpm_top_slow_shell.v,\
	  $(HANDOFF_FAULTS)/setup.csv)
	$(call check_fault,views_setup,$(VIEW_COMPARE) --layout $(HANDOFF_WORK)/views/layout_slow.csv \
	  --view $(HANDOFF_FAULTS)/setup.csv --name "lpm_top slow",setup req5_data\[17\] clk_core)
	$(call check_fault,netlist_whole,$(call NETLIST_CHECK,build/lpm_top/5_final.v,lpm_top,\
	  $(HANDOFF_FAULTS)/netlist.txt),is not part of the design)
