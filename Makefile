# Brucite-SCX build

FLOW_HOME ?= /opt/orfs/flow
PLATFORM_DIR := $(FLOW_HOME)/platforms/asap7
export FLOW_HOME PLATFORM_DIR

# Every flow run of a level uses exactly this many threads, so that runs
# repeat. The top is built beside the lane's detailed route, so the two
# levels share the 15 cores.
THREADS_scx_lane := 8
THREADS_scx_top := 7
ifdef LEVEL
THREADS ?= $(THREADS_$(LEVEL))
endif

OPENROAD := openroad -no_init -no_splash -exit -threads $(THREADS)
OPENROAD_PYTHON := openroad -no_init -no_splash -threads $(THREADS) -python

# The platform sets DONT_USE_CELLS itself, so the full list must come from
# the command line. DFFHQx4 is left out because it has no scan twin.
SYNTH_DONT_USE := *x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* DFFHQx4_ASAP7*

# After the scan swap the resizer may size the SDFH flops, but never turns
# one into a falling-edge SDFL
DONT_USE := *x1p*_ASAP7* *xp*_ASAP7* SDFL* ICG* DFFHQx4_ASAP7*
export DONT_USE

SHELL := /bin/bash
.SHELLFLAGS := -eo pipefail -c
.DELETE_ON_ERROR:
.SUFFIXES:
MAKEFLAGS += --no-builtin-rules

STAGES := synth floorplan pdn scan global-place stitch place abstract
HANDOFF := cts global-route early-views route eco final gds views

.PHONY: all place ci-place signoff clean FORCE
FORCE:
all: place

ifndef LEVEL

# Per-level targets
$(foreach s,$(STAGES) $(HANDOFF),$(s)-lane):
	$(MAKE) --no-print-directory LEVEL=scx_lane $(@:-lane=)

$(foreach s,$(STAGES) $(HANDOFF),$(s)-top):
	$(MAKE) --no-print-directory LEVEL=scx_top $(@:-top=)

# The top's floorplan onwards needs the lane's views. The lane is made from
# here, so that none of the top's settings reach the lane's make. The top is
# built on the routed lane's views, the ones its sign-off reads: run 48 built
# it on the views of the lane's global route, whose FF arc from clk to
# tok_data was 9 ps longer than the routed lane's, and the top's hold repair
# left that much too little on every lane output. Its GDS takes the lane's.
$(foreach s,$(filter-out synth,$(STAGES)) $(filter-out gds views,$(HANDOFF)),$(s)-top): views-lane
gds-top views-top: gds-lane views-lane
# The top's timing ECO times the lanes by the routed lane's views
eco-top final-top: views-lane
# Under -j, the two lane prerequisites one after the other (make 4.4)
.NOTPARALLEL: gds-top views-top

.PHONY: $(foreach s,$(STAGES) $(HANDOFF),$(s)-lane $(s)-top)

place: place-lane place-top

# Lane through global placement, then the placement checks
ci-place:
	$(MAKE) --no-print-directory LEVEL=scx_lane ci-checks

# Every level to GDS and its views, then sign-off and the project's own
# checks. The lane is built to its GDS and views first; its sign-off and
# own checks then run beside the top's build up to its detailed route.
signoff:
	$(MAKE) --no-print-directory LEVEL=scx_lane gds views
	$(MAKE) --no-print-directory -j 2 signoff-lane-part route-top
	$(MAKE) --no-print-directory final-top
	$(MAKE) --no-print-directory LEVEL=scx_top gds views
	$(MAKE) --no-print-directory handoff
	bash scripts/signoff_all.sh --part top --jobs $(THREADS_scx_lane)

# Each level's GDS and views come from one make of that level, so that
# under -j its stages run once: two makes of one level side by side each
# route it and write the same files (run 48's SPEF was cut that way). Here
# the lane is already built, so the make below only finds it up to date.
# The lane's part goes on to its checks' verdicts whatever they are: the
# top's part counts them in its own last line
signoff-lane-part:
	$(MAKE) --no-print-directory LEVEL=scx_lane gds views
	-bash scripts/signoff_all.sh --part lane --jobs $(THREADS_scx_lane)

# Views and constraints of both levels, with their listing, into build/handoff
handoff:
	bash scripts/handoff.sh

.PHONY: signoff-lane-part handoff

clean:
	rm -rf build/scx_lane build/scx_top

else

include flow/$(LEVEL)/config.mk

OUT := build/$(LEVEL)
SDC ?= constraints/$(LEVEL)/func.sdc
SHORT := $(subst scx_,,$(LEVEL))
export LEVEL OUT

# Views for the level above come from placement until the level is routed
ABSTRACT_STAGE ?= 3_place
ABSTRACT_DIR ?= abstract
export ABSTRACT_STAGE ABSTRACT_DIR
export SDC_FILE := $(abspath $(SDC))
# Every mode's constraints source these, so they are inputs wherever the
# constraints are
SDC_SOURCES := constraints/common/derates.sdc constraints/common/crossings.sdc constraints/common/test.sdc /opt/signoff/sdc.tcl
export BUILD_DIR := $(abspath $(OUT))

# Stage inputs hashed into each stamp, so a stage reruns when their content changes
COMMON_TCL := flow/setup.tcl flow/$(LEVEL)/config.mk
synth_inputs := $(VERILOG_FILES) $(SDC) $(SDC_SOURCES) flow/$(LEVEL)/config.mk $(ADDITIONAL_LEFS) $(ADDITIONAL_LIBS)
floorplan_inputs := $(OUT)/1_synth.v $(SDC) $(SDC_SOURCES) $(COMMON_TCL) flow/floorplan_$(SHORT).tcl $(MACRO_LEFS) $(MACRO_LIBS) $(MACRO_LIBS_SS) $(MACRO_LIBS_FF) $(MACRO_LIBS_TT)
pdn_inputs := $(OUT)/2_1_floorplan.odb $(SDC) $(SDC_SOURCES) $(COMMON_TCL) flow/pdn_$(SHORT).tcl
scan_inputs := $(OUT)/2_2_pdn.odb $(SDC) $(SDC_SOURCES) $(COMMON_TCL) flow/scan.tcl
global-place_inputs := $(OUT)/2_3_scan.odb $(SDC) $(SDC_SOURCES) $(COMMON_TCL) flow/place_global.tcl flow/place_fence.tcl
stitch_inputs := $(OUT)/3_1_place_gp.odb $(COMMON_TCL) flow/scan_stitch.tcl
place_inputs := $(OUT)/3_2_scan_stitch.odb $(SDC) $(SDC_SOURCES) $(COMMON_TCL) flow/place.tcl flow/image.tcl
abstract_inputs := $(OUT)/$(ABSTRACT_STAGE).odb $(OUT)/abstract.sdc $(SDC_SOURCES) $(COMMON_TCL) flow/abstract.tcl
# The clock tree stage repairs hold in the functional mode, then in each
# test mode (TEST_SDCS)
TEST_SDCS := constraints/$(LEVEL)/capture.sdc constraints/$(LEVEL)/shift.sdc
cts_inputs := $(OUT)/3_place.odb $(SDC) $(SDC_SOURCES) $(TEST_SDCS) $(COMMON_TCL) flow/cts.tcl flow/cts_top.tcl flow/scan_reorder.tcl flow/hold_modes.tcl flow/open_estimated.tcl
# The top's global route runs flow/global_route.tcl through
# flow/global_route_top.tcl, which routes every net again where an
# incremental route's end stops on GRT-0229 (design review T29)
GRT_SCRIPT_scx_lane := global_route
GRT_SCRIPT_scx_top := global_route_top
GRT_SCRIPT := $(GRT_SCRIPT_$(LEVEL))
global-route_inputs := $(OUT)/4_cts.odb $(SDC) $(SDC_SOURCES) $(COMMON_TCL) flow/global_route.tcl flow/open_estimated.tcl $(if $(filter scx_top,$(LEVEL)),flow/global_route_top.tcl)
early-views_inputs := $(OUT)/5_1_grt.odb $(OUT)/abstract.sdc $(SDC_SOURCES) $(COMMON_TCL) flow/abstract.tcl
route_inputs := $(OUT)/5_1_grt.odb $(SDC) $(SDC_SOURCES) $(COMMON_TCL) flow/route.tcl
# The timing ECO runs in the mode of ECO_SDC (see flow/eco.tcl). The final
# stage starts from its last database where ECO is 1, from its Vt-swap
# step's where ECO is vt, else from the detailed route.
# The top's ECO times the lanes by the routed lane's views, as sign-off does,
# where the stages before it use the views of the lane's global route.
# A level's ECO settings, where it has them, are in flow/LEVEL/eco.mk, an
# input of the stage: the top runs the whole ECO (ECO = 1). Its edits are
# written as 5_2_eco_edit.odb, and flow/eco_route.py routes the changed nets
# around the kept wires into 5_2_eco.odb.
ECO_scx_lane := 0
ECO_scx_top := 0
ECO_MK := $(wildcard flow/$(LEVEL)/eco.mk)
ifneq ($(ECO_MK),)
include $(ECO_MK)
endif
ECO ?= $(ECO_$(LEVEL))
ECO_SDC ?= constraints/$(LEVEL)/capture.sdc
eco_inputs := $(OUT)/5_route.odb $(SDC) $(SDC_SOURCES) $(ECO_SDC) $(COMMON_TCL) flow/eco.tcl flow/eco_route.py flow/eco_vt_apply.py $(ECO_MK)
ECO_ENV :=
ifeq ($(LEVEL),scx_top)
ECO_VIEWS := $(foreach c,ss tt ff,build/scx_lane/abstract/scx_lane_$(c).lib)
eco_inputs += $(ECO_VIEWS)
ECO_ENV := $(foreach c,ss tt ff,MACRO_LIBS_$(shell echo $(c) | tr a-z A-Z)="$(abspath build/scx_lane/abstract/scx_lane_$(c).lib) $(SRAM_LIBS)")
endif
# ECO = vt runs the guard step alone: setup mended by Vt swaps that keep
# every wire, with no new cell and so no route
FINAL_INPUT := $(if $(filter 1,$(ECO)),5_2_eco,$(if $(filter vt,$(ECO)),5_2_eco_vt,5_route))
export FINAL_INPUT
final_inputs := $(OUT)/$(FINAL_INPUT).odb $(SDC) $(SDC_SOURCES) $(COMMON_TCL) flow/final.tcl
ci-checks_inputs := $(OUT)/3_1_place_gp.odb $(SDC) $(SDC_SOURCES) $(COMMON_TCL) flow/ci_checks.tcl

# Inputs with rules of their own are made first
.SECONDEXPANSION:
$(OUT)/stamps/%: $$($$*_inputs) FORCE
	@mkdir -p $(@D)
	@scripts/stamp.sh $@ "openroad $$(openroad -version) threads $(THREADS) dont_use $(SYNTH_DONT_USE) / $(DONT_USE)" $($*_inputs)

# Run one openroad stage: script name, log name, settings
define openroad_stage
	@mkdir -p $(OUT)/logs $(OUT)/reports
	@echo "$$(date '+%F %T') $(LEVEL) $(2) start" | tee -a build/flow_status.txt
	$(3) $(OPENROAD) flow/$(1).tcl > $(OUT)/logs/$(2).log 2>&1 || (tail -20 $(OUT)/logs/$(2).log; exit 1)
	@echo "$$(date '+%F %T') $(LEVEL) $(2) done" | tee -a build/flow_status.txt
endef

# Synthesis by ORFS up to its netlist, which is copied to the level's folder
ORFS_WORK := $(abspath $(OUT)/orfs)
ORFS_RESULTS := $(ORFS_WORK)/results/asap7/$(LEVEL)/base
ORFS := $(MAKE) --no-print-directory -f $(FLOW_HOME)/Makefile \
	DESIGN_CONFIG=$(abspath flow/$(LEVEL)/config.mk) WORK_HOME=$(ORFS_WORK) \
	SDC_FILE=$(SDC_FILE) NUM_CORES=$(THREADS) DONT_USE_CELLS="$(SYNTH_DONT_USE)"

synth: $(OUT)/1_synth.v
$(OUT)/1_synth.v: $(OUT)/stamps/synth
	@echo "$$(date '+%F %T') $(LEVEL) synth start" | tee -a build/flow_status.txt
	$(ORFS) clean_synth > /dev/null
	$(ORFS) $(ORFS_RESULTS)/1_2_yosys.v > $(OUT)/synth.log
	@mkdir -p $(OUT)/reports
	cp $(ORFS_WORK)/reports/asap7/$(LEVEL)/base/synth_stat.txt $(OUT)/reports/synth_stat.txt
	cp $(ORFS_RESULTS)/1_2_yosys.v $@
	@echo "$$(date '+%F %T') $(LEVEL) synth done" | tee -a build/flow_status.txt

# SRAM views are copied so the flow never writes into the platform
$(BUILD_DIR)/macros/%.lef: $(PLATFORM_DIR)/lef/%.lef
	@mkdir -p $(@D)
	cp $< $@
$(BUILD_DIR)/macros/%.lib: $(PLATFORM_DIR)/lib/NLDM/%.lib
	@mkdir -p $(@D)
	cp $< $@

floorplan: $(OUT)/2_1_floorplan.odb
$(OUT)/2_1_floorplan.odb: $(OUT)/stamps/floorplan
	$(call openroad_stage,floorplan_$(SHORT),2_1_floorplan)

pdn: $(OUT)/2_2_pdn.odb
$(OUT)/2_2_pdn.odb: $(OUT)/stamps/pdn
	$(call openroad_stage,pdn_$(SHORT),2_2_pdn)

scan: $(OUT)/2_3_scan.odb
$(OUT)/2_3_scan.odb: $(OUT)/stamps/scan
	$(call openroad_stage,scan,2_3_scan)

global-place: $(OUT)/3_1_place_gp.odb
$(OUT)/3_1_place_gp.odb: $(OUT)/stamps/global-place
	$(call openroad_stage,place_global,3_1_place_gp)

# Stitch the chains by location between global and detailed placement
stitch: $(OUT)/3_2_scan_stitch.odb
$(OUT)/3_2_scan_stitch.odb: $(OUT)/stamps/stitch
	$(call openroad_stage,scan_stitch,3_2_scan_stitch)

place: $(OUT)/3_place.odb
$(OUT)/3_place.odb: $(OUT)/stamps/place
	$(call openroad_stage,place,3_place)

# Views of a level for the one above, each corner in its own session
abstract: $(OUT)/abstract/$(LEVEL).lef
$(OUT)/abstract.sdc: $(SDC) $(SDC_SOURCES)
	grep -v 'set_driving_cell' $< > $@
$(OUT)/abstract/$(LEVEL).lef: $(OUT)/stamps/abstract
	@mkdir -p $(@D)
	$(call openroad_stage,abstract,4_abstract_ss,FLOW_CORNERS=ss)
	$(call openroad_stage,abstract,4_abstract_tt,FLOW_CORNERS=tt)
	$(call openroad_stage,abstract,4_abstract_ff,FLOW_CORNERS=ff)

ci-checks: $(OUT)/stamps/ci-checks
	@echo "$$(date '+%F %T') $(LEVEL) ci checks start" | tee -a build/flow_status.txt
	$(OPENROAD) flow/ci_checks.tcl > $(OUT)/logs/ci_checks.log 2>&1 || true
	@grep -E '^(PASS|FAIL) ' $(OUT)/logs/ci_checks.log || (tail -20 $(OUT)/logs/ci_checks.log; exit 1)
	@grep -q '^==== constraints end' $(OUT)/logs/ci_checks.log || (echo "FAIL constraints: not read"; exit 1)
	@sed -n '/^==== constraints begin/,/^==== constraints end/p' $(OUT)/logs/ci_checks.log \
		| grep -E 'WARNING|ERROR|Error' > $(OUT)/reports/ci_sdc_messages.txt \
		&& { echo "FAIL constraints: messages while reading $(SDC):"; cat $(OUT)/reports/ci_sdc_messages.txt; exit 1; } \
		|| echo "PASS constraints: $(SDC) read without a warning"
	@grep -q '^checks failed: 0$$' $(OUT)/logs/ci_checks.log
	@echo "$$(date '+%F %T') $(LEVEL) ci checks passed" | tee -a build/flow_status.txt

# Clock tree, routing and the final database
cts: $(OUT)/4_cts.odb
$(OUT)/4_cts.odb: $(OUT)/stamps/cts
	$(call openroad_stage,cts,4_cts)
	$(call openroad_stage,hold_modes,4_cts_hold_capture,SDC_FILE=$(abspath $(word 1,$(TEST_SDCS))))
	$(call openroad_stage,hold_modes,4_cts_hold_shift,SDC_FILE=$(abspath $(word 2,$(TEST_SDCS))))
	$(OPENROAD) flow/clock_report.tcl > $(OUT)/reports/cts_clock.txt 2>&1 \
		|| (tail -20 $(OUT)/reports/cts_clock.txt; exit 1)
	@sed -n '/^clock latency in ps/,$$p' $(OUT)/reports/cts_clock.txt

global-route: $(OUT)/5_1_grt.odb
$(OUT)/5_1_grt.odb: $(OUT)/stamps/global-route
	$(call openroad_stage,$(GRT_SCRIPT),5_1_grt)

# Views of the globally routed level, with its clock tree, for the level
# above to be built on while this one is routed in detail
early-views: $(OUT)/abstract_grt/$(LEVEL).lef
$(OUT)/abstract_grt/$(LEVEL).lef: $(OUT)/stamps/early-views
	@mkdir -p $(@D)
	$(call openroad_stage,abstract,5_1_abstract_ss,FLOW_CORNERS=ss ABSTRACT_STAGE=5_1_grt ABSTRACT_DIR=abstract_grt)
	$(call openroad_stage,abstract,5_1_abstract_tt,FLOW_CORNERS=tt ABSTRACT_STAGE=5_1_grt ABSTRACT_DIR=abstract_grt)
	$(call openroad_stage,abstract,5_1_abstract_ff,FLOW_CORNERS=ff ABSTRACT_STAGE=5_1_grt ABSTRACT_DIR=abstract_grt)

route: $(OUT)/5_route.odb
$(OUT)/5_route.odb: $(OUT)/stamps/route
	$(call openroad_stage,route,5_route)

# Hold and removal mended on the extracted route, then routed again
eco: $(OUT)/5_2_eco.odb
# The hold step reads the guard step's database and its extraction
$(OUT)/5_2_eco.odb: $(OUT)/5_2_eco_vt.odb
	$(call openroad_stage,eco,5_2_eco_edit,SDC_FILE=$(abspath $(ECO_SDC)) $(ECO_ENV))
	@echo "$$(date '+%F %T') $(LEVEL) 5_2_eco_route start" | tee -a build/flow_status.txt
	THREADS=$(THREADS) $(OPENROAD_PYTHON) flow/eco_route.py > $(OUT)/logs/5_2_eco_route.log 2>&1 || (tail -20 $(OUT)/logs/5_2_eco_route.log; exit 1)
	@echo "$$(date '+%F %T') $(LEVEL) 5_2_eco_route done" | tee -a build/flow_status.txt

eco-vt: $(OUT)/5_2_eco_vt.odb
$(OUT)/5_2_eco_vt.odb: $(OUT)/stamps/eco
	$(call openroad_stage,eco,5_2_eco_guard,ECO_STEP=guard $(ECO_ENV))
	$(OPENROAD_PYTHON) flow/eco_vt_apply.py > $(OUT)/logs/5_2_eco_vt_apply.log 2>&1 || (tail -20 $(OUT)/logs/5_2_eco_vt_apply.log; exit 1)

final: $(OUT)/6_final.odb
$(OUT)/6_final.odb: $(OUT)/stamps/final
	$(call openroad_stage,final,6_final)
	CLOCK_STAGE=6_final $(OPENROAD) flow/clock_report.tcl > $(OUT)/reports/final_clock.txt 2>&1 \
		|| (tail -20 $(OUT)/reports/final_clock.txt; exit 1)
	@sed -n '/^clock latency in ps/,$$p' $(OUT)/reports/final_clock.txt
export CLOCK_STAGE ?= 4_cts

# Stream the GDS with KLayout and the platform's layer map, the standard
# cells and the lanes kept as instances. The LEF paths in the technology
# file count from the DEF's folder.
VT_TAGS := $(subst VT,,$(ASAP7_USE_VT))
CELL_LEFS := $(PLATFORM_DIR)/lef/asap7_tech_1x_201209.lef $(foreach t,$(VT_TAGS),$(PLATFORM_DIR)/lef/asap7sc7p5t_28_$(t)_1x_220121a.lef)
CELL_GDS := $(foreach t,$(VT_TAGS),$(PLATFORM_DIR)/gds/asap7sc7p5t_28_$(t)_220121a.gds)
gds: $(OUT)/6_final.gds
$(OUT)/6_final.gds: $(OUT)/6_final.odb $(MACRO_GDS)
	@echo "$$(date '+%F %T') $(LEVEL) 6_final.gds start" | tee -a build/flow_status.txt
	python3 $(FLOW_HOME)/util/generate_klayout_tech.py --template $(PLATFORM_DIR)/KLayout/asap7.lyt \
		--output $(OUT)/klayout.lyt --lef-files $(CELL_LEFS) $(MACRO_LEFS) --reference-dir $(OUT)
	GDS_ALLOW_EMPTY='fake.*' klayout -zz -rd design_name=$(DESIGN_NAME) -rd in_def=$(OUT)/6_final.def \
		-rd in_files="$(CELL_GDS) $(MACRO_GDS)" -rd seal_file= -rd out_file=$@ \
		-rd tech_file=$(OUT)/klayout.lyt -rd layer_map= -r $(FLOW_HOME)/util/def2stream.py \
		> $(OUT)/logs/6_gds.log 2>&1 || (tail -20 $(OUT)/logs/6_gds.log; exit 1)
	@echo "$$(date '+%F %T') $(LEVEL) 6_final.gds done" | tee -a build/flow_status.txt

# Views of the routed level, with its extracted parasitics
views: $(OUT)/6_final.odb
	$(MAKE) --no-print-directory abstract ABSTRACT_STAGE=6_final

.PHONY: $(STAGES) $(HANDOFF) ci-checks

endif

