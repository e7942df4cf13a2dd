# Netlist tests of both levels: scan shift, outputs after reset from X, and memory BIST. They run
# on the netlist of TESTS_STAGE, the final database of each level.
TESTS_STAGE ?= 5_final
TESTS_BUILD = build/tests
TESTS_NETLISTS_lpm_domain = $(TESTS_BUILD)/lpm_domain/netlist.v
TESTS_NETLISTS_lpm_top = $(TESTS_BUILD)/lpm_top/netlist.v $(TESTS_BUILD)/lpm_domain/netlist.v
TESTS_CHAINS = tests/netlist/chains.py
TESTS_MUTATE = tests/netlist/mutate.py

.PHONY: tests test-scan test-reset-x test-netlist-bist test-faults test-clock-tree
tests: test-clock-tree test-scan test-reset-x test-netlist-bist test-faults
test-scan: $(LEVELS:%=test-scan-%)
test-reset-x: $(LEVELS:%=test-reset-x-%)
test-netlist-bist: $(LEVELS:%=test-netlist-bist-%)
test-faults: $(LEVELS:%=test-faults-%)

# A bench passes when the simulator exits 0 and the last line that it prints is BENCH PASS:
# $(call netlist_bench,LEVEL,TEST,BENCH_FILE,NETLISTS,PLUSARGS)
define netlist_bench
	@mkdir -p $(TESTS_BUILD)/$(1)
	@log=$(TESTS_BUILD)/$(1)/$(2).log; \
	if $(call sim_files,$(basename $(notdir $(3))),tests/netlist/kit.f,$(4) $(3)) $(5) > $$log 2>&1 \
	  && [ "$$(tail -n 1 $$log)" = "BENCH PASS" ]; then \
	  grep -h "^chain\|^outputs\|done after" $$log || true; echo "pass $(1) $(2)"; \
	else \
	  tail -n 12 $$log; echo "FAIL $(1) $(2) ($$log)"; exit 1; \
	fi
endef

# A faulty netlist or memory must fail its bench with the expected message:
# $(call netlist_fault,LEVEL,TEST,BENCH_FILE,NETLISTS,PLUSARGS,MESSAGE)
define netlist_fault
	@log=$(TESTS_BUILD)/$(1)/$(2).log; \
	if $(call sim_files,$(basename $(notdir $(3))),tests/netlist/kit.f,$(4) $(3)) $(5) > $$log 2>&1; then \
	  echo "FAIL $(1) $(2): the bench passed ($$log)"; exit 1; \
	elif ! grep -q "$(6)" $$log; then \
	  tail -n 12 $$log; echo "FAIL $(1) $(2): failed without '$(6)' ($$log)"; exit 1; \
	else \
	  grep -m 1 "$(6)" $$log; echo "pass $(1) $(2) fails as it must"; \
	fi
endef

# the simulator's order of events behind a clock tree, on which every netlist bench relies
test-clock-tree:
	$(call netlist_bench,cells,clock_tree,tests/netlist/clock_tree_tb.sv,)

# netlists from the layout databases
$(LEVELS:%=$(STAMPS)/tests-%-netlist.sha): $(STAMPS)/tests-%-netlist.sha: \
	build/%/$(TESTS_STAGE).odb tests/netlist/write_netlist.tcl

$(TESTS_BUILD)/%/netlist.v: $(STAMPS)/tests-%-netlist.sha
	mkdir -p $(@D)
	DESIGN=build/$*/$(TESTS_STAGE).odb NETLIST=$@ $(PNR) tests/netlist/write_netlist.tcl \
	  > $(@D)/netlist.log 2>&1

# scan chains as the netlist holds them
$(TESTS_BUILD)/lpm_domain/chains.txt: $(TESTS_NETLISTS_lpm_domain) $(TESTS_CHAINS)
	python3 $(TESTS_CHAINS) --top lpm_domain --output $@ $(TESTS_NETLISTS_lpm_domain) | tee $(@D)/chains.log

$(TESTS_BUILD)/lpm_top/chains.txt: $(TESTS_NETLISTS_lpm_top) $(TESTS_CHAINS)
	python3 $(TESTS_CHAINS) --top lpm_top --output $@ $(TESTS_NETLISTS_lpm_top) | tee $(@D)/chains.log

.PHONY: $(LEVELS:%=test-scan-%) $(LEVELS:%=test-reset-x-%) $(LEVELS:%=test-netlist-bist-%) \
	$(LEVELS:%=test-faults-%)

$(LEVELS:%=test-scan-%): test-scan-%: $(TESTS_BUILD)/%/chains.txt
	$(call netlist_bench,$*,scan,tests/scan_shift/$*_scan_tb.sv,$(TESTS_NETLISTS_$*),+chains=$<)

$(LEVELS:%=test-reset-x-%): test-reset-x-%: $(TESTS_BUILD)/%/netlist.v
	$(call netlist_bench,$*,reset_x,tests/reset_x/$*_reset_tb.sv,$(TESTS_NETLISTS_$*))

$(LEVELS:%=test-netlist-bist-%): test-netlist-bist-%: $(TESTS_BUILD)/%/netlist.v
	$(call netlist_bench,$*,bist,tests/netlist_bist/$*_bist_tb.sv,$(TESTS_NETLISTS_$*))

# Each check above is seen to fail on a copy of the netlist with one fault, or on a memory with a
# stuck read bit. A chain cut in the middle must stop the chain trace, and the shift bench too when
# it is given the good lengths.
FAULTS_lpm_domain = $(TESTS_BUILD)/lpm_domain/faults

test-faults-lpm_domain: $(TESTS_BUILD)/lpm_domain/chains.txt
	@mkdir -p $(FAULTS_lpm_domain)
	python3 $(TESTS_MUTATE) --top lpm_domain --fault cut --chain 2 \
	  --output $(FAULTS_lpm_domain)/cut.v $(TESTS_NETLISTS_lpm_domain)
	python3 $(TESTS_MUTATE) --top lpm_domain --fault capture --chain 1 \
	  --output $(FAULTS_lpm_domain)/capture.v $(TESTS_NETLISTS_lpm_domain)
	python3 $(TESTS_MUTATE) --top lpm_domain --fault unreset --port 'sts_cnt_single[0]' \
	  --output $(FAULTS_lpm_domain)/unreset.v $(TESTS_NETLISTS_lpm_domain)
	awk '{ print $$1, $$2 + ($$1 == 3), $$3 }' $< > $(FAULTS_lpm_domain)/long_chain.txt
	@if python3 $(TESTS_CHAINS) --top lpm_domain --output $(FAULTS_lpm_domain)/cut_chains.txt \
	  $(FAULTS_lpm_domain)/cut.v > $(FAULTS_lpm_domain)/cut_chains.log 2>&1; then \
	  echo "FAIL lpm_domain scan_cut: the chain trace passed"; exit 1; \
	else \
	  tail -n 1 $(FAULTS_lpm_domain)/cut_chains.log; echo "pass lpm_domain scan_cut trace fails as it must"; \
	fi
	$(call netlist_fault,lpm_domain,faults/scan_cut,tests/scan_shift/lpm_domain_scan_tb.sv,\
	  $(FAULTS_lpm_domain)/cut.v,+chains=$<,bits wrong)
	$(call netlist_fault,lpm_domain,faults/scan_capture,tests/scan_shift/lpm_domain_scan_tb.sv,\
	  $(FAULTS_lpm_domain)/capture.v,+chains=$<,bits wrong)
	$(call netlist_fault,lpm_domain,faults/scan_length,tests/scan_shift/lpm_domain_scan_tb.sv,\
	  $(TESTS_NETLISTS_lpm_domain),+chains=$(FAULTS_lpm_domain)/long_chain.txt,bits wrong)
	$(call netlist_fault,lpm_domain,faults/reset_x,tests/reset_x/lpm_domain_reset_tb.sv,\
	  $(FAULTS_lpm_domain)/unreset.v,,unknown outputs after reset)
	$(call netlist_fault,lpm_domain,faults/bist_stuck,tests/netlist_bist/lpm_domain_bist_tb.sv,\
	  $(TESTS_NETLISTS_lpm_domain),+stuck,memory BIST failed)

# at the top, faults in its own logic and in its route stores, and a stuck bit in a partition
FAULTS_lpm_top = $(TESTS_BUILD)/lpm_top/faults

test-faults-lpm_top: $(TESTS_BUILD)/lpm_top/chains.txt
	@mkdir -p $(FAULTS_lpm_top)
	python3 $(TESTS_MUTATE) --top lpm_top --fault capture --chain 17 \
	  --output $(FAULTS_lpm_top)/capture.v $(TESTS_BUILD)/lpm_top/netlist.v
	python3 $(TESTS_MUTATE) --top lpm_top --fault unreset --flop 'u_bist_sequencer.done$$_DFFE_PP0P_' \
	  --output $(FAULTS_lpm_top)/unreset.v $(TESTS_BUILD)/lpm_top/netlist.v
	$(call netlist_fault,lpm_top,faults/scan_capture,tests/scan_shift/lpm_top_scan_tb.sv,\
	  $(FAULTS_lpm_top)/capture.v $(TESTS_BUILD)/lpm_domain/netlist.v,+chains=$<,bits wrong)
	$(call netlist_fault,lpm_top,faults/reset_x,tests/reset_x/lpm_top_reset_tb.sv,\
	  $(FAULTS_lpm_top)/unreset.v $(TESTS_BUILD)/lpm_domain/netlist.v,,unknown outputs after reset)
	$(call netlist_fault,lpm_top,faults/bist_stuck_domain,tests/netlist_bist/lpm_top_bist_tb.sv,\
	  $(TESTS_NETLISTS_lpm_top),+stuck=domain,memory BIST failed)
	$(call netlist_fault,lpm_top,faults/bist_stuck_store,tests/netlist_bist/lpm_top_bist_tb.sv,\
	  $(TESTS_NETLISTS_lpm_top),+stuck=store,memory BIST failed)
