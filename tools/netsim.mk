NETSIM := $(BUILD)/netsim
NETSIM_THREADS := 3
NETSIM_POPPY = poppy sim -f tests/netsim/kit.f --timescale 1ns/1ps -D FUNCTIONAL -nospecify \
  --threads $(NETSIM_THREADS) --build-threads $(NETSIM_THREADS)
NETSIM_VERDICT := scripts/netsim_verdict.sh

# netlists
# A level's final netlist is taken unless its placement has been redone since.
# Otherwise a netlist is written from the placed checkpoint, which already holds
# the stitched chains that the chain report lists.
netsim_netlist = $(if $(shell test $(BUILD)/$(1)/final/$(1).v -nt $(BUILD)/$(1)/3_place.odb && echo final),$(BUILD)/$(1)/final/$(1).v,$(NETSIM)/$(1)_3_place.v)
netsim_netlists = $(call netsim_netlist,$(STAGE)) $(if $(filter $(TOP),$(1)),$(call netsim_netlist,$(TOP)))

$(NETSIM)/%_3_place.v: $(BUILD)/%/3_place.odb scripts/write_netlist.tcl
	@mkdir -p $(NETSIM)/logs
	NETSIM_ODB=$< NETSIM_NETLIST=$@ $(PNR_EXE) -exit -no_init -threads 1 -log $(NETSIM)/logs/$*_netlist.log scripts/write_netlist.tcl

netsim_placed = $(filter $(NETSIM)/%,$(call netsim_netlists,$(TOP)))
define netsim_netlists_made
	$(if $(netsim_placed),$(MAKE) --no-print-directory $(netsim_placed))
endef

# one run: $(1) log, $(2) arguments
define netsim_run
	@mkdir -p $(dir $(1))
	$(NETSIM_POPPY) $(2) > $(1) 2>&1 && status=0 || status=$$?; echo "exit $$status" >> $(1)
endef

# scan shift
# $(1) level, $(2) log, $(3) netlists
netsim_lengths_$(STAGE) = $(BUILD)/$(STAGE)/reports/scan_chains.tsv
netsim_lengths_$(TOP) = $(BUILD)/$(TOP)/reports/scan_chains.tsv $(BUILD)/$(STAGE)/reports/scan_chains.tsv 4

define netsim_shift
	$(call netsim_run,$(2),--top jd_shift_tb --cache $(NETSIM)/cache/shift_$(1) $(if $(filter $(TOP),$(1)),-D SHIFT_TOP) \
	  $(3) tests/netsim/jd_shift_tb.sv $$(python3 scripts/scan_lengths.py $(netsim_lengths_$(1))))
	@grep -h '^chain\|SHIFT' $(2) || tail -n 5 $(2)
endef

define SHIFT_RECIPE
	$(netsim_netlists_made)
	$(call netsim_shift,$(STAGE),$(NETSIM)/shift/$(STAGE).log,$(call netsim_netlists,$(STAGE)))
	$(call netsim_shift,$(TOP),$(NETSIM)/shift/$(TOP).log,$(call netsim_netlists,$(TOP)))
	$(NETSIM_VERDICT) -p 'SHIFT PASS' $(NETSIM)/shift/$(STAGE).log $(NETSIM)/shift/$(TOP).log
endef

# The bad-input runs pass only when the check refuses the input for the
# reason given. Here the partition has chain 1 cut and a flop of chain 2 skipped.
define SHIFT_BAD_RECIPE
	$(netsim_netlists_made)
	@mkdir -p $(NETSIM)/shift_bad
	python3 scripts/spoil_scan.py cut $(call netsim_netlist,$(STAGE)) $(netsim_lengths_$(STAGE)) 1 1000 $(NETSIM)/shift_bad/cut.v
	python3 scripts/spoil_scan.py skip $(NETSIM)/shift_bad/cut.v $(netsim_lengths_$(STAGE)) 2 1500 $(NETSIM)/shift_bad/$(STAGE).v
	$(call netsim_shift,$(STAGE),$(NETSIM)/shift_bad/$(STAGE).log,$(NETSIM)/shift_bad/$(STAGE).v)
	$(NETSIM_VERDICT) -r 'chain 1: the marker never came out' -r 'chain 2: length [0-9]*, expected' $(NETSIM)/shift_bad/$(STAGE).log
endef

# four-state reset check
# $(1) log, $(2) design files, $(3) cache, $(4) plusargs
define netsim_xsim
	$(call netsim_run,$(1),--top jd_xsim_tb --cache $(NETSIM)/cache/$(3) $(2) tests/netsim/jd_xsim_tb.sv $(4))
	@grep -h '^pwr_off_req\|unknown in\|XSIM' $(1) || tail -n 5 $(1)
endef

define XSIM_RECIPE
	$(netsim_netlists_made)
	$(call netsim_xsim,$(NETSIM)/xsim/rtl_on.log,$(RTL_$(TOP)),xsim_rtl,+pwr_off_req=0)
	$(call netsim_xsim,$(NETSIM)/xsim/rtl_off.log,$(RTL_$(TOP)),xsim_rtl,+pwr_off_req=1)
	$(call netsim_xsim,$(NETSIM)/xsim/netlist_on.log,$(call netsim_netlists,$(TOP)),xsim_netlist,+pwr_off_req=0)
	$(call netsim_xsim,$(NETSIM)/xsim/netlist_off.log,$(call netsim_netlists,$(TOP)),xsim_netlist,+pwr_off_req=1)
	$(NETSIM_VERDICT) -p 'XSIM PASS' $(addprefix $(NETSIM)/xsim/,rtl_on.log rtl_off.log netlist_on.log netlist_off.log)
endef

# X forced onto stage 1's ring output must be seen on ring_out_valid
define XSIM_BAD_RECIPE
	$(netsim_netlists_made)
	$(call netsim_xsim,$(NETSIM)/xsim_bad/rtl.log,$(RTL_$(TOP)),xsim_rtl,+pwr_off_req=1 +leak_x)
	$(call netsim_xsim,$(NETSIM)/xsim_bad/netlist.log,$(call netsim_netlists,$(TOP)),xsim_netlist,+pwr_off_req=1 +leak_x)
	$(NETSIM_VERDICT) -r 'ring_out_valid unknown in' $(NETSIM)/xsim_bad/rtl.log $(NETSIM)/xsim_bad/netlist.log
endef

# domain-off run of the bench
# It takes both final netlists and never a placed one.
NETSIM_FINAL = $(BUILD)/$(STAGE)/final/$(STAGE).v $(BUILD)/$(TOP)/final/$(TOP).v
NETSIM_BENCH = $(shell python3 -c 'import json; print(" ".join(json.load(open("design.json"))["bench"]["files"]))')
NETSIM_DOMAIN_OFF_RUN := +test=two_stage +seed=3

# $(1) log, $(2) more plusargs
define netsim_domain_off
	@ls $(NETSIM_FINAL) > /dev/null
	$(call netsim_run,$(1),--top jd_tb --top jd_domain_off --cache $(NETSIM)/cache/domain_off $(NETSIM_FINAL) \
	  $(NETSIM_BENCH) tests/netsim/jd_domain_off.sv $(NETSIM_DOMAIN_OFF_RUN) $(2))
	@grep -h 'forced\|unknown\|^SUMMARY\|^BENCH\|ERROR\|DOMAIN-OFF' $(1) || tail -n 5 $(1)
endef

define DOMAIN_OFF_RECIPE
	$(call netsim_domain_off,$(NETSIM)/domain_off/two_stage.log)
	$(NETSIM_VERDICT) -p 'BENCH PASS' -p 'DOMAIN-OFF PASS' $(NETSIM)/domain_off/two_stage.log
endef

# stage 3's up_ready clamp held open under the force
define DOMAIN_OFF_BAD_RECIPE
	$(call netsim_domain_off,$(NETSIM)/domain_off_bad/open_up_ready.log,+open_clamp=up_ready +stop_on_leak)
	$(NETSIM_VERDICT) -r 'went unknown under the force' $(NETSIM)/domain_off_bad/open_up_ready.log
endef
