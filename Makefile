SHELL := /bin/bash
.SHELLFLAGS := -eo pipefail -c
.DELETE_ON_ERROR:
.SUFFIXES:
.DEFAULT_GOAL := all

BUILD := build
STAGE := jd_stage
TOP := jd_top
LEVELS := $(STAGE) $(TOP)

# kit
KIT := $(PDK_ROOT)/ihp-sg13g2/libs.ref
SRAM_MASTERS := \
  RM_IHPSG13_1P_512x64_c2_bm_bist \
  RM_IHPSG13_1P_256x64_c2_bm_bist \
  RM_IHPSG13_1P_256x32_c2_bm_bist
SLOW_CELLS := $(KIT)/sg13g2_stdcell/lib/sg13g2_stdcell_slow_1p08V_125C.lib
SLOW_SRAMS := $(foreach master,$(SRAM_MASTERS),$(KIT)/sg13g2_sram/lib/$(master)_slow_1p08V_125C.lib)
TECH_LEF := $(KIT)/sg13g2_stdcell/lef/sg13g2_tech.lef
CELL_LEF := $(KIT)/sg13g2_stdcell/lef/sg13g2_stdcell.lef
SRAM_LEFS := $(foreach master,$(SRAM_MASTERS),$(KIT)/sg13g2_sram/lef/$(master).lef)

# rtl, packages first, and the top's own modules left out of the partition
RTL := $(sort $(wildcard rtl/*_pkg.sv)) $(sort $(filter-out %_pkg.sv,$(wildcard rtl/*.sv)))
RTL_$(STAGE) := $(filter-out rtl/$(TOP)%,$(RTL))
RTL_$(TOP) := $(RTL)

# constraints
SYNTH_SDC_$(STAGE) := constraints/jd_stage_func.sdc
SYNTH_SDC_$(TOP) := constraints/jd_top_func4.sdc
LAYOUT_SDC_$(STAGE) := $(SYNTH_SDC_$(STAGE))
LAYOUT_SDC_$(TOP) := $(SYNTH_SDC_$(TOP))
# the mode files source these
SDC_BASE_$(STAGE) := constraints/jd_stage.sdc
SDC_BASE_$(TOP) := constraints/jd_top.sdc

# synthesis inputs
# The top is synthesized against a timing stub of the partition that the
# partition's own synthesis writes, so it never waits for the partition layout.
STAGE_STUB_LIB := $(BUILD)/$(STAGE)/synth/$(STAGE)_stub.lib
SYNTH_LEFS := $(TECH_LEF) $(CELL_LEF) $(SRAM_LEFS)
SYNTH_LIBS_$(STAGE) := $(SLOW_CELLS) $(SLOW_SRAMS)
SYNTH_LIBS_$(TOP) := $(SLOW_CELLS) $(SLOW_SRAMS) $(STAGE_STUB_LIB)
BLACKBOXES_$(STAGE) :=
BLACKBOXES_$(TOP) := $(STAGE)

include tools/flow.mk
-include tools/sim.mk
-include tools/netsim.mk
include flow/layout.mk

# synthesis
# A file that a step writes beside its main result depends on that result
# alone, because make -n does not follow grouped targets.
$(BUILD)/$(STAGE)/synth/$(STAGE).v: $(RTL_$(STAGE)) $(SYNTH_SDC_$(STAGE)) tools/synth.tcl
	$(call synthesize,$(STAGE))
$(STAGE_STUB_LIB): $(BUILD)/$(STAGE)/synth/$(STAGE).v ;

$(BUILD)/$(TOP)/synth/$(TOP).v: $(RTL_$(TOP)) $(SYNTH_SDC_$(TOP)) $(STAGE_STUB_LIB) tools/synth.tcl
	$(call synthesize,$(TOP))

# layout steps: level, checkpoint, input below the level's folder, script, more targets, more inputs
# A level's own script (flow/jd_top_floorplan.tcl) wins over the shared one.
layout_script = $(firstword $(wildcard flow/$(1)_$(2).tcl) flow/$(2).tcl)
define step
$(BUILD)/$(1)/$(2).odb: $(BUILD)/$(1)/$(3) $(call layout_script,$(1),$(4)) $(LAYOUT_SDC_$(1)) $(SDC_BASE_$(1)) $(6)
	$$(call run_layout,$(1),$(call layout_script,$(1),$(4)),$(2))
$(if $(5),$(5): $(BUILD)/$(1)/$(2).odb ;)
endef

# the scan scripts run inside the grid and placement steps
export SCAN_REPLACE := flow/scan_insert.tcl
export SCAN_STITCH := flow/scan_stitch.tcl

CORNERS := slow typ fast
views = $(BUILD)/$(1)/views/$(1).lef $(foreach corner,$(CORNERS),$(BUILD)/$(1)/views/$(1)_$(corner).lib)
final = $(addprefix $(BUILD)/$(1)/final/$(1),.def .gds .v .spef)

define layout_rules
$(eval $(call step,$(1),1_floorplan,synth/$(1).v,floorplan,,$(2)))
$(eval $(call step,$(1),2_pdn,1_floorplan.odb,pdn,,$(SCAN_REPLACE)))
$(eval $(call step,$(1),3_place,2_pdn.odb,place,,$(SCAN_STITCH)))
$(eval $(call step,$(1),4_cts,3_place.odb,cts))
$(eval $(call step,$(1),5_route,4_cts.odb,route))
$(eval $(call step,$(1),5_eco,5_route.odb,eco,,$(ROUTED_REPAIR) $(MARKER_REPAIR)))
$(eval $(call step,$(1),6_final,5_eco.odb,final,$(call final,$(1))))
endef
$(call layout_rules,$(STAGE))
$(call layout_rules,$(TOP),$(call views,$(STAGE)))

# views, each timing view from a session with its corner alone
define view_rules
$(BUILD)/$(1)/views/$(1).lef: $(BUILD)/$(1)/6_final.odb $(call layout_script,$(1),abstract)
	$$(call run_layout,$(1),$(call layout_script,$(1),abstract),abstract,ABSTRACT_SOURCE=$$<)
$(BUILD)/$(1)/views/$(1)_%.lib: $(BUILD)/$(1)/6_final.odb $(BUILD)/$(1)/final/$(1).spef $(call layout_script,$(1),timing_model)
	$$(call run_layout,$(1),$(call layout_script,$(1),timing_model),timing_model_$$*,ABSTRACT_SOURCE=$$< CORNER=$$*)
endef
$(foreach level,$(LEVELS),$(eval $(call view_rules,$(level))))

# plain constraints of each mode from the routed database
MODES_$(STAGE) := func shift
MODES_$(TOP) := func4 func2 shift
sdc_views = $(foreach mode,$(MODES_$(1)),$(BUILD)/$(1)/views/$(1)_$(mode).sdc)
define sdc_rules
$(BUILD)/$(1)/views/$(1)_%.sdc: $(BUILD)/$(1)/6_final.odb flow/write_sdc.tcl constraints/$(1)_%.sdc $(SDC_BASE_$(1))
	$$(call run_layout,$(1),flow/write_sdc.tcl,sdc_$$*,MODE=$$*)
endef
$(foreach level,$(LEVELS),$(eval $(call sdc_rules,$(level))))

# hand-off of both levels: GDS, DEF, LEF, Liberty and SPEF by corner, netlist,
# SDC by mode, the UPF, and a manifest with each file's checksum
# A corner's SPEF is the final extraction with the capacitance factor that
# sign-off applies to it, max RC at slow and min RC at fast.
HANDOFF := $(BUILD)/handoff
SPEF_CAPACITANCE_slow := 1.12
SPEF_CAPACITANCE_typ := 1
SPEF_CAPACITANCE_fast := 0.88
handoff_files = $(filter-out %.spef,$(call final,$(1))) $(call views,$(1)) $(call sdc_views,$(1))
corner_spef = sed 's/^\*C_UNIT 1 PF$$/*C_UNIT $(SPEF_CAPACITANCE_$(3)) PF/' $(BUILD)/$(1)/final/$(1).spef > $(2)/$(1)_$(3).spef && \
	grep -q '^\*C_UNIT $(SPEF_CAPACITANCE_$(3)) PF$$' $(2)/$(1)_$(3).spef
.PHONY: handoff
handoff: $(foreach level,$(LEVELS),$(call handoff_files,$(level)) $(call final,$(level))) $(UPF) scripts/handoff_manifest.py
	rm -rf $(HANDOFF)
	$(foreach level,$(LEVELS),mkdir -p $(HANDOFF)/$(level) && cp $(call handoff_files,$(level)) $(HANDOFF)/$(level)/ &&) true
	$(foreach level,$(LEVELS),$(foreach corner,$(CORNERS),$(call corner_spef,$(level),$(HANDOFF)/$(level),$(corner)) &&)) true
	cp $(UPF) $(HANDOFF)/$(TOP)/
	python3 scripts/handoff_manifest.py $(HANDOFF) > $(HANDOFF)/MANIFEST.tsv

# targets by level and stage
define stage_targets
.PHONY: synth-$(2) floorplan-$(2) pdn-$(2) place-$(2) cts-$(2) route-$(2) eco-$(2) final-$(2) views-$(2)
synth-$(2): $(BUILD)/$(1)/synth/$(1).v
floorplan-$(2): $(BUILD)/$(1)/1_floorplan.odb
pdn-$(2): $(BUILD)/$(1)/2_pdn.odb
place-$(2): $(BUILD)/$(1)/3_place.odb
cts-$(2): $(BUILD)/$(1)/4_cts.odb
route-$(2): $(BUILD)/$(1)/5_route.odb
eco-$(2): $(BUILD)/$(1)/5_eco.odb
final-$(2): $(call final,$(1))
views-$(2): $(call views,$(1))
endef
$(eval $(call stage_targets,$(STAGE),stage))
$(eval $(call stage_targets,$(TOP),top))

.PHONY: all synth
all: handoff
synth: synth-stage synth-top

# checks
.PHONY: equivalence-stage equivalence-top equivalence-final-stage equivalence-final-top signoff signoff-stage signoff-top signoff-own-checks signoff-timing-checks
equivalence-stage: $(BUILD)/$(STAGE)/synth/$(STAGE).v
	$(call prove_equal,$(STAGE),$<,synth)
equivalence-top: $(BUILD)/$(TOP)/synth/$(TOP).v
	$(call prove_equal,$(TOP),$<,synth)
equivalence-final-stage: $(BUILD)/$(STAGE)/final/$(STAGE).v
	$(call prove_equal,$(STAGE),$<,layout)
# the partitions' scan inputs joined as in the RTL, see the script
$(BUILD)/$(TOP)/equivalence_netlist.v: $(BUILD)/$(TOP)/final/$(TOP).v scripts/restore_stage_scan.py
	python3 scripts/restore_stage_scan.py $< $@
equivalence-final-top: $(BUILD)/$(TOP)/equivalence_netlist.v
	$(call prove_equal,$(TOP),$<,layout)

# The sign-off command at both levels, each run recorded in runs/signoff.csv,
# and the project's own checks beside it. make -k signoff runs them all even
# where one fails.
OWN_CHECKS := check-floorplan power-taps check-rails port-clocks flat-timing timing-model-check bench crossing shift xsim domain-off
.PHONY: own-checks
# The own checks run on the final netlists, so they wait for both layouts.
# Started any earlier, two of them would each write the placed netlists at once.
SIGNOFF_CORES ?= 8
# these read the sign-off command's extraction of both levels
AFTER_SIGNOFF := flat-timing timing-model-check
signoff: signoff-stage signoff-top signoff-own-checks signoff-timing-checks
signoff-own-checks: final-stage final-top
	$(MAKE) --no-print-directory $(filter-out $(AFTER_SIGNOFF),$(OWN_CHECKS))
signoff-timing-checks: signoff-top
	$(MAKE) --no-print-directory -k $(AFTER_SIGNOFF)
signoff-stage: final-stage views-stage
	signoff run signoff/$(STAGE).toml -j $(SIGNOFF_CORES) --record
signoff-top: final-top signoff-stage
	signoff run signoff/$(TOP).toml -j $(SIGNOFF_CORES) --record
own-checks: $(OWN_CHECKS)

# flat timing of the top with the partition as its netlist, and clock arrival at the port registers
TIMING_CHECKS ?= $(BUILD)/timing
flat_dir = $(TIMING_CHECKS)/flat
port_clocks_dir = $(TIMING_CHECKS)/port_clocks

# flat timing: $(1) results, $(2) corner, $(3) more variables
# Both levels' wires are the sign-off command's extraction of the same corner,
# max RC at slow and min RC at fast, so the flat run waits for both sign-off runs.
signoff_spef = $(BUILD)/signoff/$(1)/parasitics/$(SIGNOFF_CORNER_$(2)).spef
SIGNOFF_CORNER_slow := slow_1p08V_125C
SIGNOFF_CORNER_fast := fast_1p32V_m40C
flat_timing = $(call layout_env,$(TOP)) RESULTS=$(1) CORNER=$(2) \
	STAGE_NETLIST=$(BUILD)/$(STAGE)/final/$(STAGE).v TOP_NETLIST=$(BUILD)/$(TOP)/final/$(TOP).v \
	STAGE_SPEF=$(call signoff_spef,$(STAGE),$(2)) TOP_SPEF=$(call signoff_spef,$(TOP),$(2)) $(3) \
	$(LAYOUT) -exit -no_init -threads $(LAYOUT_THREADS) -log $(1)/logs/flat_$(2).log scripts/flat_timing.tcl

# port clocks: $(1) level, $(2) results, $(3) more variables
port_clocks = $(call layout_env,$(1)) RESULTS=$(2) SDC=$(LAYOUT_SDC_$(1)) \
	CHECKPOINT=$(BUILD)/$(1)/6_final.odb SPEF=$(BUILD)/$(1)/final/$(1).spef $(3) \
	$(LAYOUT) -exit -no_init -threads $(LAYOUT_THREADS) -log $(2)/logs/port_clocks.log scripts/port_clocks.tcl

.PHONY: flat-timing flat-timing-bad port-clocks port-clocks-bad

# one session a corner, and both run before either fails the target
flat-timing:
	@mkdir -p $(flat_dir)/logs
	status=0; \
	$(call flat_timing,$(flat_dir),slow) || status=1; \
	$(call flat_timing,$(flat_dir),fast) || status=1; \
	exit $$status

# a partition SPEF of the wrong design, and func4 at half the core period, each refused for that reason
flat-timing-bad:
	@mkdir -p $(flat_dir)/bad_spef/logs $(flat_dir)/bad_period/logs
	! $(call flat_timing,$(flat_dir)/bad_spef,slow,STAGE_SPEF=$(BUILD)/$(TOP)/final/$(TOP).spef)
	grep -q 'wrong SPEF: .* describes jd_top, not jd_stage' $(flat_dir)/bad_spef/logs/flat_slow.log
	! $(call flat_timing,$(flat_dir)/bad_period,slow,MODES=func4 SDC_func4=tests/cases/flat_short_period.sdc)
	grep -q '^flat jd_top func4 slow: .*FAIL (negative setup slack' $(flat_dir)/bad_period/logs/flat_slow.log

# the partition's timing views against flat timing of its boundary at the top, each corner in a session of its own
timing_model_dir = $(TIMING_CHECKS)/timing_model
SIGNOFF_CORNER_typ := typ_1p20V_25C
timing_model_check = $(call layout_env,$(TOP)) RESULTS=$(1) CORNER=$(2) \
	STAGE_VIEW=$(BUILD)/$(STAGE)/views/$(STAGE)_$(2).lib \
	STAGE_NETLIST=$(BUILD)/$(STAGE)/final/$(STAGE).v TOP_NETLIST=$(BUILD)/$(TOP)/final/$(TOP).v \
	STAGE_SPEF=$(call signoff_spef,$(STAGE),$(2)) TOP_SPEF=$(call signoff_spef,$(TOP),$(2)) $(3) \
	$(LAYOUT) -exit -no_init -threads $(LAYOUT_THREADS) -log $(1)/logs/timing_model_$(2).log \
	scripts/timing_model_check.tcl
.PHONY: timing-model-check timing-model-check-bad
timing-model-check:
	@mkdir -p $(timing_model_dir)/logs
	status=0; \
	$(call timing_model_check,$(timing_model_dir),slow) || status=1; \
	$(call timing_model_check,$(timing_model_dir),typ) || status=1; \
	$(call timing_model_check,$(timing_model_dir),fast) || status=1; \
	exit $$status

# a view with one setup arc removed, the fast view given as the slow one, and a view with its clock-to-output 30 ps
# faster, each refused for that reason
# The typ view is the one made faster, because its clock-to-output max arcs were within the bound on clean-4, so
# there the refusal comes from the change alone.
timing-model-check-bad:
	@mkdir -p $(timing_model_dir)/bad/logs $(timing_model_dir)/bad_corner/logs $(timing_model_dir)/bad_faster/logs
	python3 tests/cases/spoil_timing_view.py $(BUILD)/$(STAGE)/views/$(STAGE)_slow.lib $(timing_model_dir)/bad/$(STAGE)_slow.lib
	! $(call timing_model_check,$(timing_model_dir)/bad,slow,MODES=func4 STAGE_VIEW=$(timing_model_dir)/bad/$(STAGE)_slow.lib)
	grep -q '^  func4 u_stage1 up_data\[5\] clk input setup: UNEXPLAINED' $(timing_model_dir)/bad/logs/timing_model_slow.log
	! $(call timing_model_check,$(timing_model_dir)/bad_corner,slow,STAGE_VIEW=$(BUILD)/$(STAGE)/views/$(STAGE)_fast.lib)
	grep -q "wrong view: .* is library 'jd_stage_fast', not jd_stage_slow" $(timing_model_dir)/bad_corner/logs/timing_model_slow.log
	python3 tests/cases/spoil_timing_view.py --faster 0.030 $(BUILD)/$(STAGE)/views/$(STAGE)_typ.lib \
	  $(timing_model_dir)/bad_faster/$(STAGE)_typ.lib
	! $(call timing_model_check,$(timing_model_dir)/bad_faster,typ,MODES=func4 STAGE_VIEW=$(timing_model_dir)/bad_faster/$(STAGE)_typ.lib)
	grep -qE '^  func4 u_stage[1-4] [^ ]+ clk clock-to-output max (rise|fall): view [0-9.]+, flat [0-9.]+, excess [0-9.]+ ns$$' \
	  $(timing_model_dir)/bad_faster/logs/timing_model_typ.log

port-clocks:
	@mkdir -p $(port_clocks_dir)/$(STAGE)/logs $(port_clocks_dir)/$(TOP)/logs
	$(call port_clocks,$(STAGE),$(port_clocks_dir)/$(STAGE))
	$(call port_clocks,$(TOP),$(port_clocks_dir)/$(TOP))

# the partition without the input delays of its up_ ports, which then have no port register
port-clocks-bad:
	@mkdir -p $(port_clocks_dir)/bad/logs
	tests/cases/spoil_constraints.sh $(LAYOUT_SDC_$(STAGE)) $(port_clocks_dir)/bad/constraints
	! $(call port_clocks,$(STAGE),$(port_clocks_dir)/bad,SDC=$(port_clocks_dir)/bad/constraints/$(notdir $(LAYOUT_SDC_$(STAGE))))
	grep -q 'no port register for up_data, up_kind, up_last, up_valid$$' $(port_clocks_dir)/bad/logs/port_clocks.log

# simulation, recipes from tools/sim.mk and tools/netsim.mk
# each *-bad target passes only when its check refuses a spoiled input
.PHONY: bench crossing gatesim shift xsim domain-off shift-bad xsim-bad domain-off-bad
bench:
	$(BENCH_RECIPE)
crossing:
	$(CROSSING_RECIPE)
gatesim:
	$(GATESIM_RECIPE)
shift:
	$(SHIFT_RECIPE)
xsim:
	$(XSIM_RECIPE)
domain-off:
	$(DOMAIN_OFF_RECIPE)
shift-bad:
	$(SHIFT_BAD_RECIPE)
xsim-bad:
	$(XSIM_BAD_RECIPE)
domain-off-bad:
	$(DOMAIN_OFF_BAD_RECIPE)
BENCH_RECIPE ?= @echo "bench: tools/sim.mk gives no recipe" >&2; false
CROSSING_RECIPE ?= @echo "crossing: tools/sim.mk gives no recipe" >&2; false
GATESIM_RECIPE ?= @echo "gatesim: tools/sim.mk gives no recipe" >&2; false
SHIFT_RECIPE ?= @echo "shift: tools/sim.mk gives no recipe" >&2; false
XSIM_RECIPE ?= @echo "xsim: tools/sim.mk gives no recipe" >&2; false
DOMAIN_OFF_RECIPE ?= @echo "domain-off: tools/netsim.mk gives no recipe" >&2; false

.PHONY: ci
ci:
	scripts/ci.sh

.PHONY: clean
clean:
	rm -rf $(addprefix $(BUILD)/,$(LEVELS))
