SYNTH_EXE := gatesyn
PNR_EXE := laypnr
EQUIVALENCE_EXE := eqcheck

THREADS := 8
SYNTH_EFFORT := medium
SYNTH_LATE_DERATE := 1.10
SDC_HELPER_DIR := /opt/signoff

# the router's own repair of a routed database, sourced by flow/eco.tcl
ROUTED_REPAIR := tools/hooks/routed_repair.tcl
# the router's own cure of markers left on the routed database, also sourced by flow/eco.tcl
MARKER_REPAIR := tools/hooks/marker_repair.tcl

# The sources are copied first, so that the reference of the equivalence
# check reads the same text as synthesis while the RTL is being edited.
rtl_copy = $(addprefix $(BUILD)/$(1)/synth/rtl/,$(notdir $(RTL_$(1))))

# synthesis of one level: $(1) level
define synthesize
	rm -rf $(BUILD)/$(1)/synth/rtl
	mkdir -p $(BUILD)/$(1)/synth/rtl $(BUILD)/$(1)/reports
	cp $(RTL_$(1)) $(BUILD)/$(1)/synth/rtl/
	LEVEL=$(1) \
	RTL_FILES="$(call rtl_copy,$(1))" \
	SYNTH_DIR=$(BUILD)/$(1)/synth \
	REPORT_DIR=$(BUILD)/$(1)/reports \
	SYNTH_SDC=$(SYNTH_SDC_$(1)) \
	SDC_HELPER_DIR=$(SDC_HELPER_DIR) \
	SYNTH_LIBS="$(SYNTH_LIBS_$(1))" \
	SYNTH_LEFS="$(SYNTH_LEFS)" \
	SYNTH_BLACKBOXES="$(BLACKBOXES_$(1))" \
	$(if $(filter $(STAGE),$(1)),SYNTH_STUB_LIB=$(STAGE_STUB_LIB)) \
	SYNTH_THREADS=$(THREADS) \
	SYNTH_EFFORT=$(SYNTH_EFFORT) \
	SYNTH_LATE_DERATE=$(SYNTH_LATE_DERATE) \
	$(SYNTH_EXE) --run-record $(BUILD)/$(1)/synth/run.json tools/synth.tcl \
	  2>&1 | tee $(BUILD)/$(1)/synth/synth.log
	@cat $(BUILD)/$(1)/reports/synth_counts.txt
endef

# one layout step: $(1) level, $(2) script, $(3) log name, $(4) more variables
define run_layout
	@mkdir -p $(BUILD)/$(1)/logs
	LEVEL=$(1) \
	RESULTS=$(BUILD)/$(1) \
	NETLIST=$(BUILD)/$(1)/synth/$(1).v \
	SDC=$(LAYOUT_SDC_$(1)) \
	STAGE_VIEWS=$(BUILD)/$(STAGE)/views \
	THREADS=$(THREADS) \
	ROUTED_REPAIR=$(ROUTED_REPAIR) \
	MARKER_REPAIR=$(MARKER_REPAIR) \
	$(4) \
	$(PNR_EXE) -exit -no_init -threads $(THREADS) -log $(BUILD)/$(1)/logs/$(3).log $(2)
endef

# equivalence of a netlist with the rtl: $(1) level, $(2) netlist, $(3) job template
# The checker refuses paths through a link and inputs in its own folder, so it
# runs in the resolved build folder with its inputs one folder below. A netlist
# with stitched chains is compared with scan_en low and without scan_out, which
# the RTL ties low.
equivalence_dir = $(realpath $(BUILD))/$(1)/equivalence
define prove_equal
	rm -rf $(call equivalence_dir,$(1))
	mkdir -p $(call equivalence_dir,$(1))/in
	$(SYNTH_EXE) ref --top $(1) \
	  $(addprefix --lib ,$(abspath $(SYNTH_LIBS_$(1)))) \
	  $(addprefix --blackbox ,$(BLACKBOXES_$(1))) \
	  $(if $(filter layout,$(3)),--remove-port scan_out) \
	  --findings $(call equivalence_dir,$(1))/in/reference.findings \
	  -o $(call equivalence_dir,$(1))/in/reference.v $(call rtl_copy,$(1))
	$(if $(filter layout,$(3)),sed -e '/^ *scan_out$(comma)$$/d' -e 's/^\( *\)output \[3:0\] scan_out;/\1wire [3:0] scan_out;/',cat) \
	  $(2) > $(call equivalence_dir,$(1))/in/netlist.v
	$(if $(filter layout,$(3)),! grep -q 'output.*scan_out' $(call equivalence_dir,$(1))/in/netlist.v)
	cp -r $(BUILD)/$(1)/synth/stages $(call equivalence_dir,$(1))/in/stages
	sed -e 's|@TOP@|$(1)|' \
	    -e 's|@LIBS@|$(subst $(space),$(comma) ,$(abspath $(SYNTH_LIBS_$(1))))|' \
	    -e 's|@THREADS@|$(THREADS)|' \
	    tools/eqcheck/$(3).yaml > $(call equivalence_dir,$(1))/job.yaml
	cd $(call equivalence_dir,$(1)) && $(EQUIVALENCE_EXE) --config job.yaml
endef

empty :=
space := $(empty) $(empty)
comma := ,

.PHONY: tool-versions
tool-versions:
	@$(SYNTH_EXE) --version
	@$(PNR_EXE) --version
	@$(EQUIVALENCE_EXE) --version
	@-poppy --version

# one of the project's own scripts in the layout tool: make layout-tool ARGS=SCRIPT
.PHONY: layout-tool
layout-tool:
	$(PNR_EXE) -exit -no_init -threads $(THREADS) $(ARGS)
