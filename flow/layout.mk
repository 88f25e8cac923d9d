# Layout rules beside the stage steps of the top-level Makefile. The place and
# route executable is $(PNR_EXE) from tools/flow.mk, and pictures come from
# OpenROAD's GUI, which reads DEF.

LAYOUT ?= $(PNR_EXE)
LAYOUT_GUI ?= openroad -gui
# the open extractor, which reads the routed DEF with the kit's rules as sign-off does
export EXTRACTOR ?= openroad
LAYOUT_THREADS ?= $(THREADS)

export UPF ?= upf/jd_top.upf

layout_env = LEVEL=$(1) RESULTS=$(BUILD)/$(1) THREADS=$(LAYOUT_THREADS) \
	STAGE_VIEWS=$(BUILD)/$(STAGE)/views

# scripts that every step sources, beside the step's own
layout_checkpoints := 1_floorplan 2_pdn 3_place 4_cts 5_route 5_eco 6_final
$(foreach level,$(LEVELS),$(foreach checkpoint,$(layout_checkpoints),\
  $(eval $(BUILD)/$(level)/$(checkpoint).odb: flow/common.tcl)))
$(foreach level,$(LEVELS),$(eval $(BUILD)/$(level)/1_floorplan.odb: flow/floorplan.tcl))
$(foreach level,$(LEVELS),$(eval $(BUILD)/$(level)/6_final.odb: flow/gds.py))
$(foreach level,$(LEVELS),$(eval $(BUILD)/$(level)/5_eco.odb $(BUILD)/$(level)/6_final.odb: flow/extract.tcl))
$(foreach level,$(LEVELS),$(eval $(BUILD)/$(level)/views/$(level).lef: flow/common.tcl))
$(BUILD)/$(TOP)/1_floorplan.odb: $(UPF)

.PHONY: pictures check-floorplan check-floorplan-stage check-floorplan-top check-floorplan-bad

# pictures of the placed levels
pictures: $(BUILD)/$(STAGE)/reports/3_place.png $(BUILD)/$(TOP)/reports/3_place.png

$(BUILD)/%/reports/3_place.png: $(BUILD)/%/3_place.odb flow/common.tcl flow/picture.tcl
	@mkdir -p $(BUILD)/$*/logs
	$(call layout_env,$*) PICTURE_DEF=$(BUILD)/$*/3_place.def PICTURE=$@ PICTURE_WIDTH=1400 \
	QT_QPA_PLATFORM=offscreen $(LAYOUT_GUI) flow/picture.tcl > $(BUILD)/$*/logs/picture.log 2>&1

# the small picture of the routed top in the README, with its grid beside it
runs/jd_top.png: $(BUILD)/$(TOP)/6_final.odb flow/common.tcl flow/picture.tcl
	@mkdir -p $(BUILD)/$(TOP)/logs
	$(call layout_env,$(TOP)) PICTURE_DEF=$(BUILD)/$(TOP)/final/$(TOP).def PICTURE=$@ PICTURE_WIDTH=640 \
	QT_QPA_PLATFORM=offscreen $(LAYOUT_GUI) flow/picture.tcl > $(BUILD)/$(TOP)/logs/routed_picture.log 2>&1

# floorplan and scan targets on the placed levels
check_floorplan = $(call layout_env,$(1)) CHECKPOINT=$(2) \
	$(LAYOUT) -exit -no_init -threads $(LAYOUT_THREADS) -log $(BUILD)/$(1)/logs/check_floorplan.log \
	scripts/check_floorplan.tcl

check-floorplan: check-floorplan-stage check-floorplan-top

check-floorplan-stage: $(BUILD)/$(STAGE)/3_place.odb
	$(call check_floorplan,$(STAGE),$<)

check-floorplan-top: $(BUILD)/$(TOP)/3_place.odb
	$(call check_floorplan,$(TOP),$<)

# A placed partition spoiled on purpose must be refused for each of its three
# faults, not for a crash of the check.
bad_log = $(BUILD)/$(STAGE)/bad/logs/check_floorplan.log
check-floorplan-bad: $(BUILD)/$(STAGE)/3_place.odb
	@mkdir -p $(BUILD)/$(STAGE)/bad/reports $(BUILD)/$(STAGE)/bad/logs
	$(call layout_env,$(STAGE)) CHECKPOINT=$< BAD=$(BUILD)/$(STAGE)/bad/3_place.odb \
	$(LAYOUT) -exit -no_init -log $(BUILD)/$(STAGE)/bad/logs/spoil.log tests/cases/spoil_floorplan.tcl
	! $(call layout_env,$(STAGE)) RESULTS=$(BUILD)/$(STAGE)/bad CHECKPOINT=$(BUILD)/$(STAGE)/bad/3_place.odb \
	$(LAYOUT) -exit -no_init -log $(bad_log) scripts/check_floorplan.tcl
	grep -q '^FAIL: signal routing ends on TopMetal2' $(bad_log)
	grep -q '^FAIL: .* MX at' $(bad_log)
	grep -q '^FAIL: .*astray: tap_valid' $(bad_log)

# feed taps of the top against their targets, printed as sign-off's sources
.PHONY: power-taps power-taps-bad
power-taps: $(BUILD)/$(TOP)/2_pdn.odb
	$(call layout_env,$(TOP)) CHECKPOINT=$< \
	$(LAYOUT) -exit -no_init -log $(BUILD)/$(TOP)/logs/power_taps.log scripts/power_taps.tcl

# a grid with one switched tap taken away and one tap on the wrong layer must be refused for both
taps_bad_log = $(BUILD)/$(TOP)/bad/logs/power_taps.log
power-taps-bad: $(BUILD)/$(TOP)/2_pdn.odb
	@mkdir -p $(BUILD)/$(TOP)/bad/logs
	$(call layout_env,$(TOP)) CHECKPOINT=$< BAD=$(BUILD)/$(TOP)/bad/2_pdn.odb \
	$(LAYOUT) -exit -no_init -log $(BUILD)/$(TOP)/bad/logs/spoil_taps.log tests/cases/spoil_taps.tcl
	! $(call layout_env,$(TOP)) CHECKPOINT=$(BUILD)/$(TOP)/bad/2_pdn.odb \
	$(LAYOUT) -exit -no_init -log $(taps_bad_log) scripts/power_taps.tcl
	grep -q '^FAIL: VDD_SW has 3 taps, 4 wanted' $(taps_bad_log)
	grep -q '^FAIL: VDD tap at .* on TopMetal1' $(taps_bad_log)

# supply rails of the partitions, from the top's GDS against its DEF
RAILS_GDS ?= $(BUILD)/$(TOP)/final/$(TOP).gds
RAILS_DEF ?= $(BUILD)/$(TOP)/final/$(TOP).def
RAILS_LEF ?= $(BUILD)/$(STAGE)/views/$(STAGE).lef
RAILS_OUT ?= $(BUILD)/$(TOP)/rails

.PHONY: check-rails check-rails-bad
check-rails: $(RAILS_GDS) $(RAILS_DEF) $(RAILS_LEF)
	@mkdir -p $(RAILS_OUT)
	$(PYTHON_EXE) scripts/check_rails.py $(RAILS_GDS) $(RAILS_DEF) $(RAILS_LEF) | tee $(RAILS_OUT)/check_rails.log

# Both spoils go into one run, because each extraction takes about ten
# minutes. Every line but the two spoiled ones must still be ok.
rails_bad_log = $(RAILS_OUT)/bad/check_rails.log
check-rails-bad: $(RAILS_GDS) $(RAILS_DEF) $(RAILS_LEF)
	@mkdir -p $(RAILS_OUT)/bad
	$(PYTHON_EXE) tests/cases/spoil_rails.py trunk $(RAILS_GDS) $(RAILS_OUT)/bad/no_trunk.gds
	$(PYTHON_EXE) tests/cases/spoil_rails.py supply $(RAILS_DEF) $(RAILS_OUT)/bad/stage3_on_vdd.def
	! $(PYTHON_EXE) scripts/check_rails.py $(RAILS_OUT)/bad/no_trunk.gds $(RAILS_OUT)/bad/stage3_on_vdd.def \
	  $(RAILS_LEF) > $(rails_bad_log)
	grep -q '^rail VDD_SW .* pieces=2 .* FAIL$$' $(rails_bad_log)
	grep -q '^u_stage3 VDD layout=VDD_SW database=VDD wanted=VDD_SW .* FAIL$$' $(rails_bad_log)
	test $$(grep -c ' ok$$' $(rails_bad_log)) -eq 5
	grep -q '^RAILS FAIL$$' $(rails_bad_log)
