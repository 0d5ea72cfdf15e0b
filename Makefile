# ============================================================================
# Makefile
# Build stages of the hge_top block
# ============================================================================

ROOT      := $(abspath $(dir $(lastword $(MAKEFILE_LIST))))
FLOW_HOME ?= /opt/orfs/flow
BUILD     ?= $(ROOT)/build/flow
NUM_CORES ?= 6
# Timing updates in repair and detailed routing scale with threads; each
# count is in its stage's hash
CTS_CORES   ?= 10
ROUTE_CORES ?= 12
# Slack that the routed ECO leaves at SS (setup) and FF (hold), in ps.
# R11 ended at -2.2 ps setup with a 5 ps margin against its own extraction
# ECO_MODE = repair repairs with incremental routing; ECO_MODE = report
# extracts and reports without repair
ECO_MODE    ?= repair
ECO_MARGINS := HGE_ECO_SETUP_MARGIN=10 HGE_ECO_HOLD_MARGIN=5 HGE_ECO_MODE=$(ECO_MODE)
# Two rounds: the second repairs what the first one's routing left
ECO_ROUNDS  := 5_3_fillcell 5_4_eco

# Release 2.0, the 1.25 GHz speed grade (GRADE = fast), runs the same
# stages from its own source copy, settings and build folder
GRADE       ?= base
FAST_SOURCE := $(ROOT)/build/fast/source
ifeq ($(GRADE),fast)
BUILD           := $(ROOT)/build/fast/flow
CONFIG          := $(ROOT)/fast/config.mk
RTL_DIR         := $(FAST_SOURCE)/rtl
FUNC_SDC        := $(ROOT)/constraints/hge_fast_func.sdc
NUM_CORES       := 8
ORFS_ARGS       += HGE_RTL=$(FAST_SOURCE)/rtl
SYNTH_EXTRA     := $(ROOT)/flow/config.mk $(ROOT)/fast/synth.tcl
GPL_EXTRA       := $(ROOT)/fast/spare_cells.tcl $(ROOT)/fast/port_buffers.tcl
CTS_EXTRA       := $(ROOT)/fast/post_cts.tcl
# The speed grade's RTL fills the frozen outline to 51.99% (run record
# R18), under the check's band of 52 to 56%. The waiver covers 51.75% up
# to that band, which leaves a quarter point (about 90 um^2 of cells) for
# small netlist changes in a new synthesis.
UTILIZATION_WAIVER        := the speed grade keeps release 1.x's frozen outline, and its RTL synthesizes smaller (run record R18)
UTILIZATION_WAIVER_LIMITS := 51.75 52.00
# Spare cells for metal-only ECOs, on a grid after global placement
SPARE_STEP       = HGE_INPUT=$(RESULTS)/3_3_place_gp.odb HGE_OUTPUT=$(RESULTS)/3_3_place_gp.odb \
                   HGE_SPARE_REPORT=$(REPORTS)/3_3_spare_cells.txt \
                   $(call run,fast/spare_cells.tcl,3_3_spare_cells)
# Input port buffers at their pins, after the spares
PORT_STEP        = HGE_INPUT=$(RESULTS)/3_3_place_gp.odb HGE_OUTPUT=$(RESULTS)/3_3_place_gp.odb \
                   HGE_PORT_REPORT=$(REPORTS)/3_3_port_buffers.txt \
                   $(call run,fast/port_buffers.tcl,3_3_port_buffers)
endif
# Release 1.4, the base grade laid out anew (GRADE = issued), runs the
# same stages from its own source copy and build folder, with a balanced
# scan enable tree and release 2.0's recovery and touch-up stages
ISSUED_BASE_SOURCE := $(ROOT)/build/issued/base/source
ifeq ($(GRADE),issued)
BUILD           := $(ROOT)/build/issued/base/flow
RTL_DIR         := $(ISSUED_BASE_SOURCE)/rtl
ORFS_ARGS       += HGE_RTL=$(ISSUED_BASE_SOURCE)/rtl
CTS_EXTRA       := $(ROOT)/flow/scan_tree.tcl
# One repair round: the second stopped on RSZ-0074 in all four attempts of
# R26, buffering or not, as release 1.3's did in R16; the touch-up stage
# takes the last setup endpoints
ECO_ROUNDS      := 5_3_fillcell
# The scan enable network rebuilt as one balanced tree once the clock
# tree stage has made the gate clones and their own enable tree
SCAN_TREE_STEP   = HGE_INPUT=$(RESULTS)/4_cts.odb HGE_OUTPUT=$(RESULTS)/4_cts.odb \
                   HGE_SCAN_TREE_REPORT=$(REPORTS)/4_2_scan_tree.txt \
                   $(call run,flow/scan_tree.tcl,4_2_scan_tree)
endif
# The routed ECO's script; release 2.0 has its own (fast/eco.tcl)
ECO_SCRIPT ?= $(ROOT)/flow/eco.tcl
# Release 2.0's ECO repairs setup without new nets, so its second round
# cannot stop in rebuffering (RSZ-0074 in every attempt of R18)
# Its report step writes the constraints as read on the routed
# parasitics, and the stages after it read those, so that they judge port
# paths against sign-off's reference register
ifeq ($(GRADE),fast)
ECO_SCRIPT  := $(ROOT)/fast/eco.tcl
ECO_EXTRA   := $(ROOT)/fast/eco.tcl
ECO_CONSTRAINTS = test -s $(RESULTS)/5_4_eco.sdc && cp $(RESULTS)/5_4_eco.sdc $(RESULTS)/5_1_grt.sdc && \
                  cp $(RESULTS)/5_4_eco.sdc $(RESULTS)/5_route.sdc
endif
# Flavour recovery and touch-up margins (setup, hold) in ps and the
# recovery's timing threads. They judge input hold paths against the
# reference register of global routing, which R19's sign-off read 5 ps
# worse, hence 8 ps of hold.
RECOVER_MARGINS := HGE_PWR_SETUP_MARGIN=15 HGE_PWR_HOLD_MARGIN=8
TOUCHUP_MARGINS := HGE_PWR_SETUP_MARGIN=10 HGE_PWR_HOLD_MARGIN=8
RECOVER_CORES   := 8

CONFIG  ?= $(ROOT)/flow/config.mk
RESULTS := $(BUILD)/results/asap7/hge/base
REPORTS := $(BUILD)/reports/asap7/hge/base
LOGS    := $(BUILD)/logs/asap7/hge/base
STAMPS  := $(BUILD)/stamps

SHELL       := /usr/bin/env bash
.SHELLFLAGS := -eo pipefail -c

# DFFHQx4 has no scan twin; the platform sets this list outright, so the
# whole list is given on the command line
DONT_USE := *x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* DFFHQx4*

ORFS     = $(MAKE) --no-print-directory -C $(FLOW_HOME) DESIGN_CONFIG=$(CONFIG) WORK_HOME=$(BUILD) \
           NUM_CORES=$(NUM_CORES) DONT_USE_CELLS="$(DONT_USE)" $(ORFS_ARGS)

# Own scripts run in the flow's environment (libraries, corners, folders)
run = $(ORFS) run RUN_SCRIPT=$(ROOT)/$(1) RUN_LOG_NAME_STEM=$(2)

.DEFAULT_GOAL := place

# ---------------------------------------------------------------------------
# Stage stamps
# ---------------------------------------------------------------------------

# A stage's stamp is named by the hash of its inputs' contents and of the
# stage before it, so a stage is redone when that content changes, whatever
# the files' dates
hash = $(firstword $(shell (cat $(1); echo '$(2)') | sha256sum))

# A derived build (release 2.0) names its own RTL folder, constraints and
# stage additions; release 1.x leaves every addition empty, which keeps its
# hashes as they were
RTL_DIR         ?= $(ROOT)/rtl
FUNC_SDC        ?= $(ROOT)/constraints/hge_func.sdc
SYNTH_EXTRA     ?=
FLOORPLAN_EXTRA ?=
GPL_EXTRA       ?=
REPAIR_EXTRA    ?=
CTS_EXTRA       ?=
GRT_EXTRA       ?=
ECO_EXTRA       ?=
FINAL_EXTRA     ?=

RTL_FILES  := $(RTL_DIR)/hge_pkg.sv $(filter-out %/hge_pkg.sv,$(sort $(wildcard $(RTL_DIR)/*.sv)))
SETTINGS   := $(DONT_USE) $(NUM_CORES) $(ORFS_ARGS)

SYNTH_HASH     := $(call hash,$(RTL_FILES) $(FUNC_SDC) $(CONFIG) $(ROOT)/flow/synth.tcl $(SYNTH_EXTRA),$(SETTINGS))
FLOORPLAN_HASH := $(call hash,$(addprefix $(ROOT)/flow/,floorplan.tcl pins.tcl pdn.tcl scan_replace.tcl) $(FLOORPLAN_EXTRA),$(SYNTH_HASH))
GPL_HASH       := $(call hash,$(ROOT)/flow/scan_stitch.tcl $(GPL_EXTRA),$(FLOORPLAN_HASH))
PLACE_HASH     := $(call hash,$(CONFIG),$(GPL_HASH))
REPAIR_HASH    := $(call hash,$(ROOT)/flow/place_repair.tcl $(REPAIR_EXTRA),$(PLACE_HASH))
CTS_HASH       := $(call hash,$(addprefix $(ROOT)/flow/,pre_cts.tcl post_cts.tcl) $(CTS_EXTRA),$(REPAIR_HASH) $(CTS_CORES))
# Before global routing the scan chains are reordered by clock branch and
# hold is repaired with a 5 ps margin and at most 3% of cells in buffers;
# after it, setup is repaired on global-route parasitics, bounded in
# iterations, and the rest waits for the routed ECO
ROUTE_ARGS     := SKIP_INCREMENTAL_REPAIR=1 PRE_GLOBAL_ROUTE_TCL=$(ROOT)/flow/pre_grt.tcl \
                  POST_GLOBAL_ROUTE_TCL=$(ROOT)/flow/post_grt.tcl \
                  HGE_RESTITCH_REPORT=$(REPORTS)/5_1_scan_chains.txt \
                  HGE_HOLD_MARGIN=5 HGE_HOLD_BUFFER_PERCENT=3
GRT_HASH       := $(call hash,$(CONFIG) $(addprefix $(ROOT)/flow/,scan_restitch.tcl pre_grt.tcl post_grt.tcl) $(GRT_EXTRA),$(CTS_HASH) $(ROUTE_CORES) $(ROUTE_ARGS))
ROUTE_HASH     := $(call hash,$(CONFIG),$(GRT_HASH))
ECO_HASH       := $(call hash,$(ROOT)/flow/eco.tcl $(ECO_EXTRA),$(ROUTE_HASH) $(ECO_MARGINS) $(ECO_ROUNDS))
FLAVOR_HASH    := $(call hash,$(ROOT)/flow/flavor_swap.tcl,$(ECO_HASH))
# Release 2.0 adds a flavour recovery stage ahead of the final one
RECOVER_HASH   := $(call hash,$(ROOT)/eco/power_common.tcl $(ROOT)/eco/power_flavour.tcl $(ROOT)/scripts/power_extract.tcl,$(FLAVOR_HASH) $(RECOVER_MARGINS) $(RECOVER_CORES))
TOUCHUP_HASH   := $(call hash,$(ROOT)/eco/power_common.tcl $(ROOT)/eco/power_touchup.tcl $(ROOT)/scripts/power_extract.tcl,$(RECOVER_HASH) $(ROUTE_CORES) $(TOUCHUP_MARGINS))
# Release 1.4 adds a closing stage after the touch-up stage
CLOSING_HASH   := $(call hash,$(ROOT)/eco/power_common.tcl $(ROOT)/issued/closing_eco.tcl $(ROOT)/scripts/power_extract.tcl,$(TOUCHUP_HASH) $(ROUTE_CORES) $(TOUCHUP_MARGINS))
FINAL_AFTER    := $(if $(filter fast,$(GRADE)),$(TOUCHUP_HASH),$(if $(filter issued,$(GRADE)),$(CLOSING_HASH),$(FLAVOR_HASH)))
FINAL_HASH     := $(call hash,$(addprefix $(ROOT)/flow/,pre_final_report.tcl post_final_report.tcl) $(FINAL_EXTRA),$(FINAL_AFTER))

SYNTH_STAMP     := $(STAMPS)/synth-$(SYNTH_HASH)
FLOORPLAN_STAMP := $(STAMPS)/floorplan-$(FLOORPLAN_HASH)
GPL_STAMP       := $(STAMPS)/gpl-$(GPL_HASH)
PLACE_STAMP     := $(STAMPS)/place-$(PLACE_HASH)
REPAIR_STAMP    := $(STAMPS)/repair-$(REPAIR_HASH)
CTS_STAMP       := $(STAMPS)/cts-$(CTS_HASH)
GRT_STAMP       := $(STAMPS)/grt-$(GRT_HASH)
ROUTE_STAMP     := $(STAMPS)/route-$(ROUTE_HASH)
ECO_STAMP       := $(STAMPS)/eco-$(ECO_HASH)
FLAVOR_STAMP    := $(STAMPS)/flavor-$(FLAVOR_HASH)
RECOVER_STAMP   := $(STAMPS)/recover-$(RECOVER_HASH)
TOUCHUP_STAMP   := $(STAMPS)/touchup-$(TOUCHUP_HASH)
CLOSING_STAMP   := $(STAMPS)/closing-$(CLOSING_HASH)
FINAL_STAMP     := $(STAMPS)/final-$(FINAL_HASH)

define stamp
	rm -f $(STAMPS)/$(1)-*
	mkdir -p $(STAMPS)
	echo $(2) > $(STAMPS)/$(1)-$(2)
endef

# ---------------------------------------------------------------------------
# Synthesis
# ---------------------------------------------------------------------------

.PHONY: synth
synth: $(SYNTH_STAMP)

$(SYNTH_STAMP):
	$(ORFS) clean_synth
	$(ORFS) synth
	$(call stamp,synth,$(SYNTH_HASH))

# ---------------------------------------------------------------------------
# Floorplan, scan replacement, taps and grid
# ---------------------------------------------------------------------------

.PHONY: floorplan
floorplan: $(FLOORPLAN_STAMP)

$(FLOORPLAN_STAMP): | $(SYNTH_STAMP)
	$(ORFS) do-2_1_floorplan
	HGE_INPUT=$(RESULTS)/2_1_floorplan.odb HGE_OUTPUT=$(RESULTS)/2_2_floorplan_macro.odb \
	  $(call run,flow/scan_replace.tcl,2_2_scan_replace)
	$(ORFS) do-2_3_floorplan_tapcell do-2_4_floorplan_pdn do-2_floorplan do-2_floorplan.sdc
	$(call stamp,floorplan,$(FLOORPLAN_HASH))

# ---------------------------------------------------------------------------
# Placement and scan stitching
# ---------------------------------------------------------------------------

# Pins are placed with the floorplan, so the pin placement step is a copy
.PHONY: global-place
global-place: $(GPL_STAMP)

$(GPL_STAMP): | $(FLOORPLAN_STAMP)
	$(ORFS) do-3_1_place_gp_skip_io
	cp $(RESULTS)/3_1_place_gp_skip_io.odb $(RESULTS)/3_2_place_iop.odb
	$(ORFS) do-3_3_place_gp
	HGE_INPUT=$(RESULTS)/3_3_place_gp.odb HGE_OUTPUT=$(RESULTS)/3_3_place_gp.odb \
	HGE_CHAIN_REPORT=$(REPORTS)/3_3_scan_chains.txt \
	  $(call run,flow/scan_stitch.tcl,3_3_scan_stitch)
	$(SPARE_STEP)
	$(PORT_STEP)
	$(call stamp,gpl,$(GPL_HASH))

.PHONY: place
place: $(PLACE_STAMP)

$(PLACE_STAMP): | $(GPL_STAMP)
	$(ORFS) do-3_4_place_resized do-3_5_place_dp do-3_place do-3_place.sdc
	$(call stamp,place,$(PLACE_HASH))

# Setup repair with ideal clocks; the clock tree starts from its result
.PHONY: place-repair
place-repair: $(REPAIR_STAMP)

$(REPAIR_STAMP): | $(PLACE_STAMP)
	$(call run,flow/place_repair.tcl,3_6_place_repair)
	cp $(RESULTS)/3_6_place_repair.odb $(RESULTS)/3_place.odb
	$(call stamp,repair,$(REPAIR_HASH))

# ---------------------------------------------------------------------------
# Clock tree, routing and layout
# ---------------------------------------------------------------------------

.PHONY: cts
cts: $(CTS_STAMP)

$(CTS_STAMP): | $(REPAIR_STAMP)
	$(ORFS) NUM_CORES=$(CTS_CORES) do-4_1_cts do-4_cts
	$(SCAN_TREE_STEP)
	$(call stamp,cts,$(CTS_HASH))

.PHONY: grt
grt: $(GRT_STAMP)

$(GRT_STAMP): | $(CTS_STAMP)
	$(ORFS) NUM_CORES=$(ROUTE_CORES) $(ROUTE_ARGS) do-5_1_grt
	$(call stamp,grt,$(GRT_HASH))

.PHONY: route
route: $(ROUTE_STAMP)

$(ROUTE_STAMP): | $(GRT_STAMP)
	$(ORFS) NUM_CORES=$(ROUTE_CORES) $(ROUTE_ARGS) do-5_2_route do-5_3_fillcell do-5_route do-5_route.sdc
	$(call stamp,route,$(ROUTE_HASH))

.PHONY: final
final: $(FINAL_STAMP)

# Timing repair on extracted parasitics of the routed database, with
# incremental routing
.PHONY: eco flavor
eco: $(ECO_STAMP)
flavor: $(FLAVOR_STAMP)

# A repair step that stops on pins without access point, or in
# rebuffering (release 2.0: in a repair command), writes that down and is
# run again, up to four attempts a round
eco_step = $(ECO_MARGINS) HGE_ECO_INPUT=$(1) HGE_ECO_STEP=$(2) $(ORFS) NUM_CORES=$(ROUTE_CORES) \
  run RUN_SCRIPT=$(ECO_SCRIPT) RUN_LOG_NAME_STEM=5_4_eco_$(2)_$(1)

$(ECO_STAMP): | $(ROUTE_STAMP)
	$(foreach input,$(ECO_ROUNDS),\
	  $(call eco_step,$(input),extract) && \
	  ( $(call eco_step,$(input),repair) || $(call eco_step,$(input),repair) || \
	    $(call eco_step,$(input),repair) || $(call eco_step,$(input),repair) ) &&) \
	$(ECO_MARGINS) HGE_ECO_STEP=report $(ORFS) NUM_CORES=$(ROUTE_CORES) \
	    run RUN_SCRIPT=$(ECO_SCRIPT) RUN_LOG_NAME_STEM=5_4_eco_report
	$(ECO_CONSTRAINTS)
	$(call stamp,eco,$(ECO_HASH))

# Threshold-flavour swaps at the last setup endpoints, on the routed wires;
# 5_route.odb then holds the result
$(FLAVOR_STAMP): | $(ECO_STAMP)
	$(ECO_MARGINS) $(ORFS) NUM_CORES=$(ROUTE_CORES) \
	  run RUN_SCRIPT=$(ROOT)/flow/flavor_swap.tcl RUN_LOG_NAME_STEM=5_5_flavor
	cp $(RESULTS)/5_5_flavor.odb $(RESULTS)/5_route.odb
	$(call stamp,flavor,$(FLAVOR_HASH))

# Release 2.0: LVT and SLVT cells go to RVT, and SLVT to LVT, where every
# endpoint keeps the margins at both corners (release 1.3's flavour stage);
# flavours share footprint and pins, so the wires stand. 5_route.odb then
# holds the result.
.PHONY: recover
recover: $(RECOVER_STAMP)

$(RECOVER_STAMP): | $(FLAVOR_STAMP)
	HGE_DATABASE=$(RESULTS)/5_5_flavor.odb HGE_SPEF=$(RESULTS)/5_6_recover_start.spef.partial \
	HGE_PLATFORM=$(FLOW_HOME)/platforms/asap7 \
	  timeout 3600 openroad -exit -no_splash -threads 4 $(ROOT)/scripts/power_extract.tcl \
	  > $(LOGS)/5_6_recover_extract.log 2>&1
	mv $(RESULTS)/5_6_recover_start.spef.partial $(RESULTS)/5_6_recover_start.spef
	$(RECOVER_MARGINS) HGE_PWR_INPUT=5_5_flavor.odb HGE_PWR_SPEF=$(RESULTS)/5_6_recover_start.spef \
	HGE_PWR_OUTPUT=5_6_recover.odb HGE_PWR_REPORT=$(REPORTS)/5_6_recover.txt \
	HGE_PWR_CHANGES=$(REPORTS)/5_6_recover_changes.txt HGE_PWR_LOG=5_6_recover \
	  $(ORFS) NUM_CORES=$(RECOVER_CORES) run RUN_SCRIPT=$(ROOT)/eco/power_flavour.tcl RUN_LOG_NAME_STEM=5_6_recover
	cp $(RESULTS)/5_6_recover.odb $(RESULTS)/5_route.odb
	$(call stamp,recover,$(RECOVER_HASH))

# Release 2.0: faster flavours on the paths of endpoints still below the
# repair's setup margin, and another flavour or size for a gate clone
# outside 20 to 60 ps at SS (release 1.3's touch-up stage). A size change
# is routed, so the stage may stop on pins without access point and is
# run again.
touchup_step = $(TOUCHUP_MARGINS) HGE_PWR_INPUT=5_6_recover.odb \
  HGE_PWR_SPEF=$(RESULTS)/5_7_touchup_start.spef HGE_PWR_OUTPUT=5_7_touchup.odb HGE_PWR_LOG=5_7_touchup \
  HGE_PWR_REPORT=$(REPORTS)/5_7_touchup.txt HGE_PWR_CHANGES=$(REPORTS)/5_7_touchup_changes.txt \
  HGE_PWR_GATE_CHANGES=$(REPORTS)/5_7_touchup_gate_changes.txt \
  $(ORFS) NUM_CORES=$(ROUTE_CORES) run RUN_SCRIPT=$(ROOT)/eco/power_touchup.tcl RUN_LOG_NAME_STEM=5_7_touchup

.PHONY: touchup
touchup: $(TOUCHUP_STAMP)

$(TOUCHUP_STAMP): | $(RECOVER_STAMP)
	HGE_DATABASE=$(RESULTS)/5_6_recover.odb HGE_SPEF=$(RESULTS)/5_7_touchup_start.spef.partial \
	HGE_PLATFORM=$(FLOW_HOME)/platforms/asap7 \
	  timeout 3600 openroad -exit -no_splash -threads 4 $(ROOT)/scripts/power_extract.tcl \
	  > $(LOGS)/5_7_touchup_extract.log 2>&1
	mv $(RESULTS)/5_7_touchup_start.spef.partial $(RESULTS)/5_7_touchup_start.spef
	rm -f $(RESULTS)/8_5_touchup_access.txt
	$(touchup_step) || $(touchup_step) || $(touchup_step) || $(touchup_step)
	cp $(RESULTS)/5_7_touchup.odb $(RESULTS)/5_route.odb
	$(call stamp,touchup,$(TOUCHUP_HASH))

# Release 1.4: the cells on the worst paths of endpoints still below the
# touch-up stage's setup margin go one drive up, and the scan enables of
# cfg_clk get a branch of their own from the port buffer (closing_eco.tcl).
# The stage is routed, so it may stop on pins without access point and is
# run again.
closing_step = $(TOUCHUP_MARGINS) HGE_PWR_INPUT=5_7_touchup.odb \
  HGE_PWR_SPEF=$(RESULTS)/5_8_closing_start.spef HGE_PWR_OUTPUT=5_8_closing.odb HGE_PWR_LOG=5_8_closing \
  HGE_PWR_REPORT=$(REPORTS)/5_8_closing.txt HGE_PWR_CHANGES=$(REPORTS)/5_8_closing_changes.txt \
  $(ORFS) NUM_CORES=$(ROUTE_CORES) run RUN_SCRIPT=$(ROOT)/issued/closing_eco.tcl RUN_LOG_NAME_STEM=5_8_closing

.PHONY: closing
closing: $(CLOSING_STAMP)

$(CLOSING_STAMP): | $(TOUCHUP_STAMP)
	HGE_DATABASE=$(RESULTS)/5_7_touchup.odb HGE_SPEF=$(RESULTS)/5_8_closing_start.spef.partial \
	HGE_PLATFORM=$(FLOW_HOME)/platforms/asap7 \
	  timeout 3600 openroad -exit -no_splash -threads 4 $(ROOT)/scripts/power_extract.tcl \
	  > $(LOGS)/5_8_closing_extract.log 2>&1
	mv $(RESULTS)/5_8_closing_start.spef.partial $(RESULTS)/5_8_closing_start.spef
	rm -f $(RESULTS)/8_6_closing_access.txt
	$(closing_step) || $(closing_step) || $(closing_step) || $(closing_step)
	cp $(RESULTS)/5_8_closing.odb $(RESULTS)/5_route.odb
	$(call stamp,closing,$(CLOSING_HASH))

$(FINAL_STAMP): | $(if $(filter fast,$(GRADE)),$(TOUCHUP_STAMP),$(if $(filter issued,$(GRADE)),$(CLOSING_STAMP),$(FLAVOR_STAMP)))
	$(ORFS) NUM_CORES=$(ROUTE_CORES) POST_FINAL_REPORT_TCL=$(ROOT)/flow/post_final_report.tcl do-finish do-gds
	$(call stamp,final,$(FINAL_HASH))

# ---------------------------------------------------------------------------
# Release 1.2: LEVEL_RES held to range, an ECO on release 1.1's database
# ---------------------------------------------------------------------------

# Release 1.1's RTL and scripts stay as they are. The patch goes onto a copy
# of the RTL, bench and model, which is synthesized again; its changed
# register cones are carried into the routed database, which is then
# repaired and finished as release 1.1 was.
ECO_PATCH     := $(ROOT)/eco/level_res_clamp.patch
ECO_REGISTERS := u_regs\.level_res
ECO_SOURCE    := $(ROOT)/build/eco/source
ECO_BUILD     := $(ROOT)/build/eco/flow
ECO_RESULTS   := $(ECO_BUILD)/results/asap7/hge/base
ECO_REPORTS   := $(ECO_BUILD)/reports/asap7/hge/base
ECO_STAMPS    := $(ECO_BUILD)/stamps
ECO_LEFS      := $(addprefix $(FLOW_HOME)/platforms/asap7/lef/,asap7sc7p5t_28_L_1x_220121a.lef \
                   asap7sc7p5t_28_R_1x_220121a.lef asap7sc7p5t_28_SL_1x_220121a.lef \
                   fakeram_256x64.lef fakeram7_256x32.lef fakeram_256x128.lef)

ECO_ORFS = $(MAKE) --no-print-directory -C $(FLOW_HOME) DESIGN_CONFIG=$(CONFIG) WORK_HOME=$(ECO_BUILD) \
           NUM_CORES=$(NUM_CORES) DONT_USE_CELLS="$(DONT_USE)" HGE_RTL=$(ECO_SOURCE)/rtl $(ORFS_ARGS)

ECO_SOURCE_HASH := $(call hash,$(ECO_PATCH) $(RTL_FILES) $(sort $(wildcard $(ROOT)/tb/*)) $(ROOT)/model/hge_model.py $(ROOT)/design.json,)
ECO_SYNTH_HASH  := $(call hash,$(ROOT)/constraints/hge_func.sdc $(CONFIG) $(ROOT)/flow/synth.tcl,$(ECO_SOURCE_HASH) $(SETTINGS))
ECO_LAYOUT_HASH := $(call hash,$(ROOT)/eco/cone_patch.py $(ROOT)/eco/functional_eco.tcl,$(ECO_SYNTH_HASH) $(FINAL_HASH) $(ECO_REGISTERS) $(ROUTE_CORES))
ECO_REPAIR_HASH := $(call hash,$(ROOT)/flow/eco.tcl,$(ECO_LAYOUT_HASH) $(ECO_MARGINS))
ECO_FINAL_HASH  := $(call hash,$(addprefix $(ROOT)/flow/,pre_final_report.tcl post_final_report.tcl),$(ECO_REPAIR_HASH))

ECO_SOURCE_STAMP := $(ECO_STAMPS)/source-$(ECO_SOURCE_HASH)
ECO_SYNTH_STAMP  := $(ECO_STAMPS)/synth-$(ECO_SYNTH_HASH)
ECO_LAYOUT_STAMP := $(ECO_STAMPS)/layout-$(ECO_LAYOUT_HASH)
ECO_REPAIR_STAMP := $(ECO_STAMPS)/repair-$(ECO_REPAIR_HASH)
ECO_FINAL_STAMP  := $(ECO_STAMPS)/final-$(ECO_FINAL_HASH)

define eco_stamp
	rm -f $(ECO_STAMPS)/$(1)-*
	mkdir -p $(ECO_STAMPS)
	echo $(2) > $(ECO_STAMPS)/$(1)-$(2)
endef

.PHONY: eco-source eco-synth eco-layout eco-repair eco-final
eco-source: $(ECO_SOURCE_STAMP)
eco-synth: $(ECO_SYNTH_STAMP)
eco-layout: $(ECO_LAYOUT_STAMP)
eco-repair: $(ECO_REPAIR_STAMP)
eco-final: $(ECO_FINAL_STAMP)

# The patch must apply exactly; design.json names the copy
$(ECO_SOURCE_STAMP):
	rm -rf $(ECO_SOURCE)
	mkdir -p $(ECO_SOURCE)
	cp -r $(ROOT)/rtl $(ROOT)/tb $(ROOT)/model $(ECO_SOURCE)/
	patch -p1 --fuzz=0 --no-backup-if-mismatch -d $(ECO_SOURCE) < $(ECO_PATCH)
	sed -e 's#"rtl/#"build/eco/source/rtl/#' -e 's#"tb/#"build/eco/source/tb/#' \
	    -e 's#"model/#"build/eco/source/model/#' $(ROOT)/design.json > $(ECO_SOURCE)/design.json
	$(call eco_stamp,source,$(ECO_SOURCE_HASH))

$(ECO_SYNTH_STAMP): | $(ECO_SOURCE_STAMP)
	$(ECO_ORFS) clean_synth
	$(ECO_ORFS) synth
	$(call eco_stamp,synth,$(ECO_SYNTH_HASH))

# A step that stops on pins without access point lists them and is run
# again, up to four attempts
eco_functional = HGE_ECO_START=7_0_start.odb HGE_ECO_EDITS=$(ECO_RESULTS)/7_1_edits.tcl \
  HGE_ECO_OUTPUT=7_1_functional.odb $(ECO_ORFS) NUM_CORES=$(ROUTE_CORES) \
  run RUN_SCRIPT=$(ROOT)/eco/functional_eco.tcl RUN_LOG_NAME_STEM=7_1_functional

$(ECO_LAYOUT_STAMP): | $(ECO_SYNTH_STAMP) $(FINAL_STAMP)
	mkdir -p $(ECO_RESULTS) $(ECO_REPORTS)
	cp $(RESULTS)/6_final.odb $(ECO_RESULTS)/7_0_start.odb
	cp $(RESULTS)/5_1_grt.sdc $(RESULTS)/5_route.sdc $(ECO_RESULTS)/
	rm -f $(ECO_RESULTS)/7_1_access.txt
	python3 $(ROOT)/eco/cone_patch.py $(RESULTS)/1_2_yosys.v $(ECO_RESULTS)/1_2_yosys.v \
	  $(RESULTS)/6_final.v $(ECO_LEFS) --registers '$(ECO_REGISTERS)' \
	  --tcl $(ECO_RESULTS)/7_1_edits.tcl --report $(ECO_REPORTS)/7_1_cone_patch.txt
	$(eco_functional) || $(eco_functional) || $(eco_functional) || $(eco_functional)
	$(call eco_stamp,layout,$(ECO_LAYOUT_HASH))

# Setup, hold and slew repair in two rounds, as in release 1.1
eco_repair_step = $(ECO_MARGINS) HGE_ECO_INPUT=$(1) HGE_ECO_STEP=$(2) $(ECO_ORFS) NUM_CORES=$(ROUTE_CORES) \
  run RUN_SCRIPT=$(ROOT)/flow/eco.tcl RUN_LOG_NAME_STEM=5_4_eco_$(2)_$(1)

$(ECO_REPAIR_STAMP): | $(ECO_LAYOUT_STAMP)
	$(foreach input,7_1_functional 5_4_eco,\
	  $(call eco_repair_step,$(input),extract) && \
	  ( $(call eco_repair_step,$(input),repair) || $(call eco_repair_step,$(input),repair) || \
	    $(call eco_repair_step,$(input),repair) || $(call eco_repair_step,$(input),repair) ) &&) \
	$(ECO_MARGINS) HGE_ECO_STEP=report $(ECO_ORFS) NUM_CORES=$(ROUTE_CORES) \
	    run RUN_SCRIPT=$(ROOT)/flow/eco.tcl RUN_LOG_NAME_STEM=5_4_eco_report
	$(call eco_stamp,repair,$(ECO_REPAIR_HASH))

$(ECO_FINAL_STAMP): | $(ECO_REPAIR_STAMP)
	cp $(ECO_RESULTS)/5_4_eco.odb $(ECO_RESULTS)/5_route.odb
	$(ECO_ORFS) NUM_CORES=$(ROUTE_CORES) POST_FINAL_REPORT_TCL=$(ROOT)/flow/post_final_report.tcl do-finish do-gds
	$(call eco_stamp,final,$(ECO_FINAL_HASH))

# The sign-off configuration's frozen table lists the cells that this build
# removed, and the start cells that it moved. It is generated from the
# build into signoff/ and committed; a rebuild that removes or moves other
# cells shows there as a change.
.PHONY: eco-frozen-table
eco-frozen-table: $(ECO_FINAL_STAMP)
	python3 $(ROOT)/eco/frozen_table.py $(ECO_REPORTS)/7_1_removed_cells.txt $(RESULTS)/6_final.def \
	  $(ECO_RESULTS)/6_final.def build/flow/results/asap7/hge/base/6_final.odb $(ROOT)/signoff/hge_eco.frozen.toml
	git -C $(ROOT) --no-pager diff --stat -- signoff/hge_eco.frozen.toml

# ---------------------------------------------------------------------------
# Release 1.3: power recovery on release 1.2's database
# ---------------------------------------------------------------------------

# Release 1.2's RTL, patch and database stay as they are. Scripted stages
# on its final database change threshold flavours, sizes and the clock
# network where every endpoint keeps its slack or the margins, then the
# repair rounds and the final stage run as in release 1.2.
PWR_BUILD    := $(ROOT)/build/pwr/flow
PWR_RESULTS  := $(PWR_BUILD)/results/asap7/hge/base
PWR_REPORTS  := $(PWR_BUILD)/reports/asap7/hge/base
PWR_STAMPS   := $(PWR_BUILD)/stamps
# Recovery margin (setup) and hold margin in ps, at both corners on the
# stage's own extraction (run record R16)
PWR_MARGINS  := HGE_PWR_SETUP_MARGIN=15 HGE_PWR_HOLD_MARGIN=5
# Timing threads of the flavour and cones stages; the routed stages use
# ROUTE_CORES
PWR_CORES       ?= 4
PWR_CONES_CORES ?= 8
PWR_PLATFORM := $(FLOW_HOME)/platforms/asap7
# PWR_CLOCK_ROUTED = 1 adds the clock stage's changes of footprint and
# netlist (reset delay buffers, ICGx8DC clones, trunk sizes), which need
# routing; 0 leaves them out, as run R16 did
PWR_CLOCK_ROUTED ?= 1

PWR_ORFS = $(MAKE) --no-print-directory -C $(FLOW_HOME) DESIGN_CONFIG=$(CONFIG) WORK_HOME=$(PWR_BUILD) \
           NUM_CORES=$(NUM_CORES) DONT_USE_CELLS="$(DONT_USE)" HGE_RTL=$(ECO_SOURCE)/rtl $(ORFS_ARGS)

PWR_COMMON        := $(ROOT)/eco/power_common.tcl $(ROOT)/scripts/power_extract.tcl
PWR_START_HASH    := $(call hash,$(ROOT)/scripts/power_extract.tcl $(ROOT)/eco/power_slack.tcl $(ROOT)/eco/power_common.tcl,$(ECO_FINAL_HASH))
PWR_FLAVOUR_HASH  := $(call hash,$(PWR_COMMON) $(ROOT)/eco/power_flavour.tcl,$(PWR_START_HASH) $(PWR_MARGINS) $(PWR_CORES))
PWR_SIZE_HASH     := $(call hash,$(PWR_COMMON) $(ROOT)/eco/power_size.tcl,$(PWR_FLAVOUR_HASH) $(ROUTE_CORES))
PWR_CONES_HASH    := $(call hash,$(PWR_COMMON) $(ROOT)/eco/power_cones.tcl,$(PWR_SIZE_HASH) $(PWR_CONES_CORES))
PWR_CLOCK_HASH    := $(call hash,$(PWR_COMMON) $(ROOT)/eco/power_clock.tcl,$(PWR_CONES_HASH) $(ROUTE_CORES) $(PWR_CLOCK_ROUTED))
PWR_REPAIR_HASH   := $(call hash,$(ROOT)/flow/eco.tcl,$(PWR_CLOCK_HASH) $(ECO_MARGINS))
PWR_TOUCHUP_HASH  := $(call hash,$(PWR_COMMON) $(ROOT)/eco/power_touchup.tcl,$(PWR_REPAIR_HASH) $(ROUTE_CORES))
PWR_FINAL_HASH    := $(call hash,$(addprefix $(ROOT)/flow/,pre_final_report.tcl post_final_report.tcl) $(ROOT)/eco/power_slack.tcl,$(PWR_TOUCHUP_HASH))

PWR_START_STAMP   := $(PWR_STAMPS)/start-$(PWR_START_HASH)
PWR_FLAVOUR_STAMP := $(PWR_STAMPS)/flavour-$(PWR_FLAVOUR_HASH)
PWR_SIZE_STAMP    := $(PWR_STAMPS)/size-$(PWR_SIZE_HASH)
PWR_CONES_STAMP   := $(PWR_STAMPS)/cones-$(PWR_CONES_HASH)
PWR_CLOCK_STAMP   := $(PWR_STAMPS)/clock-$(PWR_CLOCK_HASH)
PWR_REPAIR_STAMP  := $(PWR_STAMPS)/repair-$(PWR_REPAIR_HASH)
PWR_TOUCHUP_STAMP := $(PWR_STAMPS)/touchup-$(PWR_TOUCHUP_HASH)
PWR_FINAL_STAMP   := $(PWR_STAMPS)/final-$(PWR_FINAL_HASH)

define pwr_stamp
	rm -f $(PWR_STAMPS)/$(1)-*
	mkdir -p $(PWR_STAMPS)
	echo $(2) > $(PWR_STAMPS)/$(1)-$(2)
endef

.PHONY: pwr-start pwr-flavour pwr-size pwr-cones pwr-clock pwr-repair pwr-touchup pwr-final
pwr-start: $(PWR_START_STAMP)
pwr-flavour: $(PWR_FLAVOUR_STAMP)
pwr-size: $(PWR_SIZE_STAMP)
pwr-cones: $(PWR_CONES_STAMP)
pwr-clock: $(PWR_CLOCK_STAMP)
pwr-repair: $(PWR_REPAIR_STAMP)
pwr-touchup: $(PWR_TOUCHUP_STAMP)
pwr-final: $(PWR_FINAL_STAMP)

# Parasitics of a database in RESULTS, each in a session of its own:
# $(1) database, $(2) SPEF
pwr_extract = HGE_DATABASE=$(PWR_RESULTS)/$(1) HGE_SPEF=$(PWR_RESULTS)/$(2).partial HGE_PLATFORM=$(PWR_PLATFORM) \
  timeout 3600 openroad -exit -no_splash -threads 4 $(ROOT)/scripts/power_extract.tcl \
  > $(PWR_BUILD)/logs/asap7/hge/base/$(basename $(2))_extract.log 2>&1 && \
  mv $(PWR_RESULTS)/$(2).partial $(PWR_RESULTS)/$(2)

# One stage script: $(1) input database, $(2) its SPEF, $(3) output
# database, $(4) log and report name, $(5) threads, $(6) script
pwr_step = $(PWR_MARGINS) HGE_PWR_INPUT=$(1) HGE_PWR_SPEF=$(PWR_RESULTS)/$(2) HGE_PWR_OUTPUT=$(3) \
  HGE_PWR_REPORT=$(PWR_REPORTS)/$(4).txt HGE_PWR_CHANGES=$(PWR_REPORTS)/$(4)_changes.txt HGE_PWR_LOG=$(4) \
  $(PWR_ORFS) NUM_CORES=$(5) run RUN_SCRIPT=$(ROOT)/eco/$(6) RUN_LOG_NAME_STEM=$(4)

# Slack, slew and gate delay figures of a database: $(1) database, $(2) SPEF, $(3) name
pwr_slack = HGE_PWR_INPUT=$(1) HGE_PWR_SPEF=$(PWR_RESULTS)/$(2) HGE_PWR_REPORT=$(PWR_REPORTS)/$(3).txt \
  $(PWR_ORFS) NUM_CORES=$(PWR_CORES) run RUN_SCRIPT=$(ROOT)/eco/power_slack.tcl RUN_LOG_NAME_STEM=$(3)

$(PWR_START_STAMP): | $(ECO_FINAL_STAMP)
	mkdir -p $(PWR_RESULTS) $(PWR_REPORTS) $(PWR_BUILD)/logs/asap7/hge/base
	cp $(ECO_RESULTS)/6_final.odb $(PWR_RESULTS)/8_0_start.odb
	cp $(ECO_RESULTS)/5_1_grt.sdc $(ECO_RESULTS)/5_route.sdc $(PWR_RESULTS)/
	$(call pwr_extract,8_0_start.odb,8_0_start.spef)
	$(call pwr_slack,8_0_start.odb,8_0_start.spef,8_0_slack)
	$(call pwr_stamp,start,$(PWR_START_HASH))

# Flavours share footprint and pins, so the start's parasitics stand
$(PWR_FLAVOUR_STAMP): | $(PWR_START_STAMP)
	$(call pwr_step,8_0_start.odb,8_0_start.spef,8_1_flavour.odb,8_1_flavour,$(PWR_CORES),power_flavour.tcl)
	$(call pwr_stamp,flavour,$(PWR_FLAVOUR_HASH))

# A routed stage that stops on pins without access point lists them and is
# run again, up to four attempts
pwr_size = $(call pwr_step,8_1_flavour.odb,8_0_start.spef,8_2_size.odb,8_2_size,$(ROUTE_CORES),power_size.tcl)

$(PWR_SIZE_STAMP): | $(PWR_FLAVOUR_STAMP)
	rm -f $(PWR_RESULTS)/8_2_size_access.txt
	$(pwr_size) || $(pwr_size) || $(pwr_size) || $(pwr_size)
	$(call pwr_extract,8_2_size.odb,8_2_size.spef)
	$(call pwr_stamp,size,$(PWR_SIZE_HASH))

# Flavours inside the cones that the flavour stage kept, on the size
# stage's wires
$(PWR_CONES_STAMP): | $(PWR_SIZE_STAMP)
	$(call pwr_step,8_2_size.odb,8_2_size.spef,8_2_cones.odb,8_2_cones,$(PWR_CONES_CORES),power_cones.tcl)
	$(call pwr_stamp,cones,$(PWR_CONES_HASH))

pwr_clock = HGE_PWR_CLOCK_ROUTED=$(PWR_CLOCK_ROUTED) \
  $(call pwr_step,8_2_cones.odb,8_2_size.spef,8_3_clock.odb,8_3_clock,$(ROUTE_CORES),power_clock.tcl)

$(PWR_CLOCK_STAMP): | $(PWR_CONES_STAMP)
	rm -f $(PWR_RESULTS)/8_3_clock_access.txt
	$(pwr_clock) || $(pwr_clock) || $(pwr_clock) || $(pwr_clock)
	$(call pwr_stamp,clock,$(PWR_CLOCK_HASH))

# Setup, hold and slew repair in one round, as in release 1.2. In R16 the
# second round stopped in every attempt on RSZ-0074 (a net whose
# incremental global routes reach two of its five pins), so the
# touch-up stage follows instead.
pwr_repair_step = $(ECO_MARGINS) HGE_ECO_INPUT=$(1) HGE_ECO_STEP=$(2) $(PWR_ORFS) NUM_CORES=$(ROUTE_CORES) \
  run RUN_SCRIPT=$(ROOT)/flow/eco.tcl RUN_LOG_NAME_STEM=5_4_eco_$(2)_$(1)

$(PWR_REPAIR_STAMP): | $(PWR_CLOCK_STAMP)
	$(foreach input,8_3_clock,\
	  $(call pwr_repair_step,$(input),extract) && \
	  ( $(call pwr_repair_step,$(input),repair) || $(call pwr_repair_step,$(input),repair) || \
	    $(call pwr_repair_step,$(input),repair) || $(call pwr_repair_step,$(input),repair) ) &&) \
	true
	$(call pwr_stamp,repair,$(PWR_REPAIR_HASH))

# Faster flavours on the paths of endpoints still below the repair's setup
# margin, with the repair's margins, and another flavour or size for a
# gate clone outside 20 to 60 ps at SS; a size change is routed, so the
# stage may stop on pins without access point and is run again
pwr_touchup = HGE_PWR_SETUP_MARGIN=10 HGE_PWR_HOLD_MARGIN=5 HGE_PWR_INPUT=5_4_eco.odb \
  HGE_PWR_SPEF=$(PWR_RESULTS)/8_4_repair.spef HGE_PWR_OUTPUT=8_5_touchup.odb HGE_PWR_LOG=8_5_touchup \
  HGE_PWR_REPORT=$(PWR_REPORTS)/8_5_touchup.txt HGE_PWR_CHANGES=$(PWR_REPORTS)/8_5_touchup_changes.txt \
  HGE_PWR_GATE_CHANGES=$(PWR_REPORTS)/8_5_touchup_gate_changes.txt \
  $(PWR_ORFS) NUM_CORES=$(ROUTE_CORES) run RUN_SCRIPT=$(ROOT)/eco/power_touchup.tcl RUN_LOG_NAME_STEM=8_5_touchup

$(PWR_TOUCHUP_STAMP): | $(PWR_REPAIR_STAMP)
	$(call pwr_extract,5_4_eco.odb,8_4_repair.spef)
	rm -f $(PWR_RESULTS)/8_5_touchup_access.txt
	$(pwr_touchup) || $(pwr_touchup) || $(pwr_touchup) || $(pwr_touchup)
	$(call pwr_stamp,touchup,$(PWR_TOUCHUP_HASH))

$(PWR_FINAL_STAMP): | $(PWR_TOUCHUP_STAMP)
	cp $(PWR_RESULTS)/8_5_touchup.odb $(PWR_RESULTS)/5_route.odb
	$(PWR_ORFS) NUM_CORES=$(ROUTE_CORES) POST_FINAL_REPORT_TCL=$(ROOT)/flow/post_final_report.tcl do-finish do-gds
	$(call pwr_extract,6_final.odb,6_final_pwr.spef)
	$(call pwr_slack,6_final.odb,6_final_pwr.spef,8_9_slack)
	$(call pwr_stamp,final,$(PWR_FINAL_HASH))

# The sign-off configuration's frozen table of release 1.3, generated from
# the build into signoff/ and committed
.PHONY: pwr-frozen-table
pwr-frozen-table: $(PWR_FINAL_STAMP)
	python3 $(ROOT)/eco/power_frozen_table.py $(ECO_RESULTS)/6_final.def $(PWR_RESULTS)/6_final.def \
	  build/eco/flow/results/asap7/hge/base/6_final.odb $(ROOT)/signoff/hge_pwr.frozen.toml \
	  $(PWR_REPORTS)/8_3_clock_changes.txt $(PWR_REPORTS)/8_5_touchup_gate_changes.txt
	git -C $(ROOT) --no-pager diff --stat -- signoff/hge_pwr.frozen.toml

# ---------------------------------------------------------------------------
# Release 2.0: the 1.25 GHz speed grade, a new layout in the same outline
# ---------------------------------------------------------------------------

# Release 1.2's source copy with the speed grade's patch, synthesized and
# laid out afresh by the stages above (GRADE = fast)
FAST_PATCH       := $(ROOT)/fast/speed_grade.patch
FAST_STAMPS      := $(ROOT)/build/fast/stamps
FAST_PERIOD_NS   := 0.800
FAST_SOURCE_HASH := $(call hash,$(FAST_PATCH) $(ROOT)/fast/design_json.py,$(ECO_SOURCE_HASH) $(FAST_PERIOD_NS))
FAST_SOURCE_STAMP := $(FAST_STAMPS)/source-$(FAST_SOURCE_HASH)
FAST_STAGES      := synth floorplan global-place place place-repair cts grt route eco flavor recover touchup final ci-place

.PHONY: fast-source $(addprefix fast-,$(FAST_STAGES))
fast-source: $(FAST_SOURCE_STAMP)

$(FAST_SOURCE_STAMP): | $(ECO_SOURCE_STAMP)
	rm -rf $(FAST_SOURCE)
	mkdir -p $(FAST_SOURCE)
	cp -r $(ECO_SOURCE)/rtl $(ECO_SOURCE)/tb $(ECO_SOURCE)/model $(FAST_SOURCE)/
	patch -p1 --fuzz=0 --no-backup-if-mismatch -d $(FAST_SOURCE) < $(FAST_PATCH)
	python3 $(ROOT)/fast/design_json.py $(ECO_SOURCE)/design.json $(FAST_SOURCE)/design.json \
	  --period-ns $(FAST_PERIOD_NS) --config fast/config.mk --sdc constraints/hge_fast_func.sdc
	rm -f $(FAST_STAMPS)/source-*
	mkdir -p $(FAST_STAMPS)
	echo $(FAST_SOURCE_HASH) > $@

# The source copy must exist before its files are hashed, so each stage is
# a make call of its own
$(addprefix fast-,$(FAST_STAGES)): fast-%: $(FAST_SOURCE_STAMP)
	$(MAKE) --no-print-directory GRADE=fast $*

# Miss counters at the register file's ports, of release 1.2's RTL and
# of the speed grade's
.PHONY: miss-counter fast-miss-counter
miss-counter: $(ECO_SOURCE_STAMP)
	bash tests/run_miss_counter.sh $(ECO_SOURCE)/rtl $(ROOT)/build/own_checks/miss_counter

fast-miss-counter: $(FAST_SOURCE_STAMP)
	bash tests/run_miss_counter.sh $(FAST_SOURCE)/rtl $(ROOT)/build/own_checks_fast/miss_counter

# Equivalence proof of release 2.0's surviving refill digit mutant, beside
# a control mutant that must fail
.PHONY: refill-digit-proof
refill-digit-proof: $(FAST_SOURCE_STAMP)
	bash tests/refill_digit_proof.sh both $(FAST_SOURCE)/rtl $(ROOT)/build/refill_digit

# Own checks of release 2.0 on its final database, run with GRADE = fast:
# scan shift, four-state reset, power at three loads and the shares, then
# slack, slew and gate delays on the power check's extraction, the spare
# cells, nets without wires and the own targets
SPEED_CHECKS := $(ROOT)/build/own_checks_fast
SPEED_POWER  := $(ROOT)/build/power_fast

.PHONY: own-checks-speed-base own-checks-speed fast-own-checks
own-checks-speed-base: $(FINAL_STAMP)
	$(call own_checks,$(FINAL_DATABASE),$(SPEED_CHECKS),$(FAST_SOURCE)/design.json,$(SPEED_POWER))

own-checks-speed: $(FINAL_STAMP)
	status=0; \
	$(MAKE) --no-print-directory GRADE=fast own-checks-speed-base || status=1; \
	HGE_PWR_INPUT=6_final.odb HGE_PWR_SPEF=$(SPEED_POWER)/6_final.spef HGE_PWR_REPORT=$(SPEED_CHECKS)/slack.txt \
	  $(ORFS) NUM_CORES=4 run RUN_SCRIPT=$(ROOT)/eco/power_slack.tcl RUN_LOG_NAME_STEM=9_slack \
	  > $(SPEED_CHECKS)/slack.log 2>&1 || status=1; \
	HGE_DESIGN=$(FAST_SOURCE)/design.json bash scripts/power_breakdown.sh $(FINAL_DATABASE) \
	  $(SPEED_POWER)/6_final.spef $(SPEED_CHECKS)/power $(SPEED_CHECKS)/breakdown \
	  > $(SPEED_CHECKS)/breakdown.log 2>&1 || status=1; \
	HGE_DATABASE=$(FINAL_DATABASE) HGE_SPARE_REPORT=$(REPORTS)/3_3_spare_cells.txt \
	  openroad -exit -no_splash -threads 1 $(ROOT)/fast/check_spares.tcl > $(SPEED_CHECKS)/spares.log 2>&1 || status=1; \
	HGE_DATABASE=$(FINAL_DATABASE) openroad -exit -no_splash -threads 1 scripts/routed_nets.tcl \
	  > $(SPEED_CHECKS)/routed_nets.log 2>&1 || status=1; \
	grep -q -x "routed_nets: PASS" $(SPEED_CHECKS)/routed_nets.log || status=1; \
	python3 $(ROOT)/fast/fast_targets.py $(SPEED_CHECKS)/power.log $(SPEED_CHECKS)/shares.log \
	  $(SPEED_CHECKS)/slack.txt $(SPEED_CHECKS)/spares.log > $(SPEED_CHECKS)/targets.log 2>&1 || status=1; \
	cat $(SPEED_CHECKS)/targets.log; \
	grep "^power_breakdown: \(flavour\|total\|PASS\|FAIL\)" $(SPEED_CHECKS)/breakdown/breakdown_slow_leakage.log \
	  $(SPEED_CHECKS)/breakdown.log || status=1; \
	grep "^routed_nets" $(SPEED_CHECKS)/routed_nets.log; \
	exit $$status

fast-own-checks: $(FAST_SOURCE_STAMP)
	$(MAKE) --no-print-directory GRADE=fast own-checks-speed

# Release 2.0 from an empty build folder: its stages, then its sign-off
# run beside its own checks
.PHONY: fast-signoff
fast-signoff: $(FAST_SOURCE_STAMP)
	$(MAKE) --no-print-directory GRADE=fast final
	status=0; \
	$(MAKE) --no-print-directory fast-own-checks > $(ROOT)/build/own_checks_fast.log 2>&1 & own=$$!; \
	signoff run signoff/hge_fast.toml -j 8 $(SIGNOFF_ARGS) > $(ROOT)/build/signoff_hge_fast.log 2>&1 || status=1; \
	wait $$own || status=1; \
	tail -n 1 $(ROOT)/build/signoff_hge_fast.log; \
	cat $(ROOT)/build/own_checks_fast.log; \
	exit $$status

# ---------------------------------------------------------------------------
# Release 2.1: STATUS.AXI_STRAY, a metal-only ECO on release 2.0's spares
# ---------------------------------------------------------------------------

# Release 2.0's source copy with the change's RTL and bench patches. The
# RTL is synthesized again, in a folder of its own, for the sign-off's
# equivalence check only. The layout is release 2.0's final database with
# the change wired by hand onto its spare cells and routed incrementally,
# then finished as before.
MECO_PATCHES := $(ROOT)/meco/axi_stray_rtl.patch $(ROOT)/meco/axi_stray_bench.patch
MECO_SOURCE  := $(ROOT)/build/meco/source
MECO_BUILD   := $(ROOT)/build/meco/flow
MECO_SYNTH_BUILD := $(ROOT)/build/meco/synth
MECO_RESULTS := $(MECO_BUILD)/results/asap7/hge/base
MECO_REPORTS := $(MECO_BUILD)/reports/asap7/hge/base
MECO_LOGS    := $(MECO_BUILD)/logs/asap7/hge/base
MECO_STAMPS  := $(ROOT)/build/meco/stamps
MECO_STAGES  := meco-source meco-synth meco-layout meco-final

MECO_ORFS = $(MAKE) --no-print-directory -C $(FLOW_HOME) DESIGN_CONFIG=$(ROOT)/fast/config.mk \
            WORK_HOME=$(MECO_BUILD) NUM_CORES=8 DONT_USE_CELLS="$(DONT_USE)" HGE_RTL=$(MECO_SOURCE)/rtl

# Synthesis depends on the RTL alone, so a bench change leaves it.
# Each stage runs in a make call with GRADE = fast, where the release
# 1.x and 2.0 source hashes name other files; the source copy is hashed by
# the content of release 2.0's copy, which the top-level call builds first
MECO_SOURCE_HASH := $(call hash,$(MECO_PATCHES) $(ROOT)/meco/design_json.py \
                      $(sort $(wildcard $(FAST_SOURCE)/rtl/* $(FAST_SOURCE)/tb/* $(FAST_SOURCE)/model/*)) \
                      $(wildcard $(FAST_SOURCE)/design.json),)
MECO_RTL_HASH    := $(call hash,$(ROOT)/meco/axi_stray_rtl.patch $(sort $(wildcard $(FAST_SOURCE)/rtl/*)),)
MECO_SYNTH_HASH  := $(call hash,$(ROOT)/constraints/hge_fast_func.sdc $(ROOT)/fast/config.mk $(ROOT)/flow/config.mk \
                      $(ROOT)/flow/synth.tcl $(ROOT)/fast/synth.tcl,$(MECO_RTL_HASH) $(DONT_USE))
MECO_LAYOUT_HASH := $(call hash,$(ROOT)/meco/spare_eco.tcl,$(FINAL_HASH) $(ROUTE_CORES))
MECO_FINAL_HASH  := $(call hash,$(addprefix $(ROOT)/flow/,pre_final_report.tcl post_final_report.tcl),$(MECO_LAYOUT_HASH))

MECO_SOURCE_STAMP := $(MECO_STAMPS)/source-$(MECO_SOURCE_HASH)
MECO_SYNTH_STAMP  := $(MECO_STAMPS)/synth-$(MECO_SYNTH_HASH)
MECO_LAYOUT_STAMP := $(MECO_STAMPS)/layout-$(MECO_LAYOUT_HASH)
MECO_FINAL_STAMP  := $(MECO_STAMPS)/final-$(MECO_FINAL_HASH)

define meco_stamp
	rm -f $(MECO_STAMPS)/$(1)-*
	mkdir -p $(MECO_STAMPS)
	echo $(2) > $(MECO_STAMPS)/$(1)-$(2)
endef

.PHONY: $(MECO_STAGES)
ifeq ($(GRADE),fast)
meco-source: $(MECO_SOURCE_STAMP)
meco-synth: $(MECO_SYNTH_STAMP)
meco-layout: $(MECO_LAYOUT_STAMP)
meco-final: $(MECO_FINAL_STAMP)
else
# Release 2.0's stamps are named with GRADE = fast
$(MECO_STAGES): $(FAST_SOURCE_STAMP)
	$(MAKE) --no-print-directory GRADE=fast $@
endif

# Both patches must apply exactly; design.json names the copy and adds
# the new bench runs
$(MECO_SOURCE_STAMP):
	test -s $(FAST_SOURCE)/design.json
	rm -rf $(MECO_SOURCE)
	mkdir -p $(MECO_SOURCE)
	cp -r $(FAST_SOURCE)/rtl $(FAST_SOURCE)/tb $(FAST_SOURCE)/model $(MECO_SOURCE)/
	$(foreach patch,$(MECO_PATCHES),patch -p1 --fuzz=0 --no-backup-if-mismatch -d $(MECO_SOURCE) < $(patch) &&) true
	python3 $(ROOT)/meco/design_json.py $(FAST_SOURCE)/design.json $(MECO_SOURCE)/design.json
	$(call meco_stamp,source,$(MECO_SOURCE_HASH))

$(MECO_SYNTH_STAMP): | $(MECO_SOURCE_STAMP)
	$(MECO_ORFS) WORK_HOME=$(MECO_SYNTH_BUILD) clean_synth
	$(MECO_ORFS) WORK_HOME=$(MECO_SYNTH_BUILD) synth
	$(call meco_stamp,synth,$(MECO_SYNTH_HASH))

# The change on release 2.0's final database: spares wired, tie pins
# freed, touched nets routed again. The stage writes its change list and
# the scan chain report with the spare flops in their chains.
$(MECO_LAYOUT_STAMP): | $(FINAL_STAMP)
	rm -rf $(MECO_RESULTS) $(MECO_REPORTS) $(MECO_LOGS)
	mkdir -p $(MECO_RESULTS) $(MECO_REPORTS) $(MECO_LOGS)
	cp $(RESULTS)/6_final.odb $(MECO_RESULTS)/7_0_start.odb
	cp $(RESULTS)/5_1_grt.sdc $(RESULTS)/5_route.sdc $(MECO_RESULTS)/
	HGE_MECO_START=$(MECO_RESULTS)/7_0_start.odb HGE_MECO_OUTPUT=$(MECO_RESULTS)/7_1_meco.odb \
	HGE_MECO_CHANGES=$(MECO_REPORTS)/7_1_changes.txt \
	HGE_MECO_CHAINS_IN=$(REPORTS)/3_3_scan_chains.txt HGE_MECO_CHAINS=$(MECO_REPORTS)/3_3_scan_chains.txt \
	  $(MECO_ORFS) NUM_CORES=$(ROUTE_CORES) run RUN_SCRIPT=$(ROOT)/meco/spare_eco.tcl RUN_LOG_NAME_STEM=7_1_meco
	$(call meco_stamp,layout,$(MECO_LAYOUT_HASH))

$(MECO_FINAL_STAMP): | $(MECO_LAYOUT_STAMP)
	cp $(MECO_RESULTS)/7_1_meco.odb $(MECO_RESULTS)/5_route.odb
	$(MECO_ORFS) NUM_CORES=$(ROUTE_CORES) POST_FINAL_REPORT_TCL=$(ROOT)/flow/post_final_report.tcl do-finish do-gds
	$(call meco_stamp,final,$(MECO_FINAL_HASH))

# Own checks of release 2.1 on its final database: release 2.0's, with the
# scan chain report that the ECO stage wrote and the spare check against
# its change list, then every setup endpoint at SS and hold endpoint at FF
# of both modes against release 2.0's final database, and the new flops'
# paths
MECO_CHECKS   := $(ROOT)/build/own_checks_meco
MECO_POWER    := $(ROOT)/build/power_meco
MECO_DATABASE := $(MECO_RESULTS)/6_final.odb
MECO_FROZEN_LAYERS := V5,M6,V6,M7,V7,M8,V8,M9,V9
MECO_FLOPS     = $(shell sed -n 's/^spare used  \(spare_[0-9]*_SDFHx1\)  .*/\1/p' $(MECO_REPORTS)/7_1_changes.txt)

meco_extract = HGE_DATABASE=$(1) HGE_SPEF=$(2).partial HGE_PLATFORM=$(FLOW_HOME)/platforms/asap7 \
  timeout 3600 openroad -exit -no_splash -threads 4 $(ROOT)/scripts/power_extract.tcl > $(2).log 2>&1 && \
  mv $(2).partial $(2)
# $(1) database in the ECO's results, $(2) SPEF, $(3) mode, $(4) its
# constraints in the ECO's results, $(5) name
meco_endpoints = HGE_MECO_INPUT=$(1) HGE_MECO_SPEF=$(2) HGE_MECO_MODE=$(3) HGE_MECO_SDC=$(4) \
  HGE_MECO_ENDPOINTS=$(MECO_CHECKS)/endpoints_$(5).txt HGE_MECO_FLOPS="$(if $(filter final%,$(5)),$(MECO_FLOPS))" \
  HGE_MECO_FLOP_REPORT=$(MECO_CHECKS)/new_flops_$(3).txt \
  $(MECO_ORFS) NUM_CORES=4 run RUN_SCRIPT=$(ROOT)/meco/endpoints.tcl RUN_LOG_NAME_STEM=9_endpoints_$(5) \
  > $(MECO_CHECKS)/endpoints_$(5).log 2>&1

.PHONY: meco-own-checks meco-own-checks-run meco-endpoints
ifeq ($(GRADE),fast)
meco-own-checks-run: $(MECO_FINAL_STAMP)
	rm -rf $(MECO_CHECKS)
	mkdir -p $(MECO_CHECKS)
	status=0; \
	HGE_CHECK_FOLDER=$(MECO_CHECKS)/scan_shift bash scripts/scan_shift.sh $(MECO_DATABASE) \
	  $(MECO_REPORTS)/3_3_scan_chains.txt > $(MECO_CHECKS)/scan_shift.log 2>&1 & scan=$$!; \
	HGE_CHECK_FOLDER=$(MECO_CHECKS)/reset_x bash scripts/reset_x.sh $(MECO_DATABASE) \
	  > $(MECO_CHECKS)/reset_x.log 2>&1 & reset=$$!; \
	HGE_CHECK_FOLDER=$(MECO_CHECKS)/power HGE_DESIGN=$(MECO_SOURCE)/design.json \
	  $(MAKE) --no-print-directory power POWER_DATABASE=$(MECO_DATABASE) POWER_FOLDER=$(MECO_POWER) \
	  > $(MECO_CHECKS)/power.log 2>&1 & power=$$!; \
	$(MAKE) --no-print-directory GRADE=fast meco-endpoints > $(MECO_CHECKS)/endpoints.log 2>&1 & endpoints=$$!; \
	HGE_DATABASE=$(MECO_DATABASE) openroad -exit -no_splash -threads 1 scripts/shares.tcl \
	  > $(MECO_CHECKS)/shares.log 2>&1 || status=1; \
	HGE_DATABASE=$(MECO_DATABASE) HGE_SPARE_REPORT=$(REPORTS)/3_3_spare_cells.txt \
	HGE_MECO_CHANGES=$(MECO_REPORTS)/7_1_changes.txt \
	  openroad -exit -no_splash -threads 1 $(ROOT)/meco/check_spares.tcl > $(MECO_CHECKS)/spares.log 2>&1 || status=1; \
	python3 $(ROOT)/meco/mask_compare.py $(RESULTS)/6_final.gds $(MECO_RESULTS)/6_final.gds \
	  --layers $(FLOW_HOME)/platforms/asap7/KLayout/asap7.lyp --frozen $(MECO_FROZEN_LAYERS) \
	  > $(MECO_CHECKS)/masks.log 2>&1 || status=1; \
	HGE_DATABASE=$(MECO_DATABASE) openroad -exit -no_splash -threads 1 scripts/routed_nets.tcl \
	  > $(MECO_CHECKS)/routed_nets.log 2>&1 || status=1; \
	grep -q -x "routed_nets: PASS" $(MECO_CHECKS)/routed_nets.log || status=1; \
	wait $$scan || status=1; \
	wait $$reset || status=1; \
	wait $$power || status=1; \
	HGE_PWR_INPUT=6_final.odb HGE_PWR_SPEF=$(MECO_POWER)/6_final.spef HGE_PWR_REPORT=$(MECO_CHECKS)/slack.txt \
	  $(MECO_ORFS) NUM_CORES=4 run RUN_SCRIPT=$(ROOT)/eco/power_slack.tcl RUN_LOG_NAME_STEM=9_slack \
	  > $(MECO_CHECKS)/slack.log 2>&1 || status=1; \
	HGE_DESIGN=$(MECO_SOURCE)/design.json bash scripts/power_breakdown.sh $(MECO_DATABASE) \
	  $(MECO_POWER)/6_final.spef $(MECO_CHECKS)/power $(MECO_CHECKS)/breakdown \
	  > $(MECO_CHECKS)/breakdown.log 2>&1 || status=1; \
	wait $$endpoints || status=1; \
	python3 $(ROOT)/fast/fast_targets.py $(MECO_CHECKS)/power.log $(MECO_CHECKS)/shares.log \
	  $(MECO_CHECKS)/slack.txt $(MECO_CHECKS)/spares.log > $(MECO_CHECKS)/targets.log 2>&1 || status=1; \
	tail -n 3 $(MECO_CHECKS)/scan_shift.log $(MECO_CHECKS)/reset_x.log $(MECO_CHECKS)/power.log \
	  $(MECO_CHECKS)/shares.log $(MECO_CHECKS)/spares.log; \
	cat $(MECO_CHECKS)/targets.log; \
	grep "^power_breakdown: \(flavour\|total\|PASS\|FAIL\)" $(MECO_CHECKS)/breakdown/breakdown_slow_leakage.log \
	  $(MECO_CHECKS)/breakdown.log || status=1; \
	grep "^routed_nets" $(MECO_CHECKS)/routed_nets.log; \
	grep "changed\|PASS\|FAIL" $(MECO_CHECKS)/masks.log; \
	cat $(MECO_CHECKS)/endpoints.log; \
	exit $$status

# Endpoints of release 2.0's final database (the ECO's start) and of
# release 2.1's, in both modes, each on its own extraction
meco-endpoints: $(MECO_FINAL_STAMP)
	mkdir -p $(MECO_CHECKS)
	cp $(ROOT)/constraints/hge_shift.sdc $(MECO_RESULTS)/9_shift.sdc
	$(call meco_extract,$(MECO_RESULTS)/7_0_start.odb,$(MECO_CHECKS)/start.spef)
	$(call meco_extract,$(MECO_DATABASE),$(MECO_CHECKS)/final.spef)
	status=0; \
	$(call meco_endpoints,7_0_start.odb,$(MECO_CHECKS)/start.spef,func,5_route.sdc,start_func) || status=1; \
	$(call meco_endpoints,6_final.odb,$(MECO_CHECKS)/final.spef,func,5_route.sdc,final_func) || status=1; \
	$(call meco_endpoints,7_0_start.odb,$(MECO_CHECKS)/start.spef,shift,9_shift.sdc,start_shift) || status=1; \
	$(call meco_endpoints,6_final.odb,$(MECO_CHECKS)/final.spef,shift,9_shift.sdc,final_shift) || status=1; \
	python3 $(ROOT)/meco/endpoint_compare.py $(MECO_CHECKS)/endpoints_start_func.txt \
	  $(MECO_CHECKS)/endpoints_start_shift.txt --after $(MECO_CHECKS)/endpoints_final_func.txt \
	  $(MECO_CHECKS)/endpoints_final_shift.txt > $(MECO_CHECKS)/endpoint_compare.log 2>&1 || status=1; \
	cat $(MECO_CHECKS)/endpoint_compare.log; \
	exit $$status
else
meco-own-checks meco-endpoints: $(FAST_SOURCE_STAMP)
	$(MAKE) --no-print-directory GRADE=fast $(if $(filter meco-own-checks,$@),meco-own-checks-run,$@)
endif

# Release 2.1 from an empty build folder: release 2.0's stages, the
# change's synthesis and layout, then its sign-off run beside its own
# checks
.PHONY: meco-signoff
meco-signoff: $(FAST_SOURCE_STAMP)
	$(MAKE) --no-print-directory GRADE=fast final
	$(MAKE) --no-print-directory meco-source
	$(MAKE) --no-print-directory meco-synth
	$(MAKE) --no-print-directory meco-final
	status=0; \
	$(MAKE) --no-print-directory meco-own-checks > $(ROOT)/build/own_checks_meco.log 2>&1 & own=$$!; \
	signoff run signoff/hge_meco.toml -j 8 $(SIGNOFF_ARGS) > $(ROOT)/build/signoff_hge_meco.log 2>&1 || status=1; \
	wait $$own || status=1; \
	tail -n 1 $(ROOT)/build/signoff_hge_meco.log; \
	cat $(ROOT)/build/own_checks_meco.log; \
	exit $$status

# Release 2.1's change list and spare table as documents, from the ECO
# stage's change list and the final database of run MECO_RUN
MECO_RUN ?= R22

.PHONY: meco-tables
meco-tables:
	test -s $(MECO_DATABASE) || { echo "meco-tables: no database $(MECO_DATABASE)" >&2; exit 1; }
	python3 meco/change_table.py $(MECO_REPORTS)/7_1_changes.txt doc/axi_stray_eco.rst $(MECO_RUN)
	openroad -exit -no_splash -python meco/spare_table.py $(MECO_DATABASE) $(MECO_REPORTS)/7_1_changes.txt \
	  doc/spare_cells_release21.rst $(MECO_RUN)

# Release 2.1's final database with the used spares ringed in red
MECO_PICTURE ?= runs/layout_meco.png

.PHONY: meco-picture
meco-picture:
	test -s $(MECO_DATABASE) || { echo "meco-picture: no database $(MECO_DATABASE)" >&2; exit 1; }
	HGE_DATABASE=$(MECO_DATABASE) HGE_BOXES=$(ROOT)/build/layout_meco.boxes \
	HGE_MARKED="$$(sed -n 's/^spare used  \(spare_[0-9]*_[A-Za-z0-9]*\)  .*/\1/p' $(MECO_REPORTS)/7_1_changes.txt)" \
	  openroad -exit -no_splash scripts/layout_dump.tcl
	python3 scripts/layout_picture.py $(ROOT)/build/layout_meco.boxes $(MECO_PICTURE)

# ---------------------------------------------------------------------------
# Checks
# ---------------------------------------------------------------------------

# The flow through global placement, failing on an unconstrained endpoint,
# a constraint that matches nothing, an illegal macro or an open supply
.PHONY: ci-place
ci-place: $(GPL_STAMP)
	HGE_DATABASE=$(RESULTS)/3_3_place_gp.odb \
	  $(call run,scripts/check_placed.tcl,3_3_check_placed)
	$(MAKE) --no-print-directory check-floorplan

.PHONY: check-floorplan
check-floorplan: $(GPL_STAMP)
	HGE_DATABASE=$(RESULTS)/3_3_place_gp.odb HGE_UTILIZATION_WAIVER="$(UTILIZATION_WAIVER)" \
	HGE_UTILIZATION_WAIVER_LIMITS="$(UTILIZATION_WAIVER_LIMITS)" \
	  $(call run,scripts/check_floorplan.tcl,3_3_check_floorplan)

# Draws a database that a stage has already written. With a stamp as its
# prerequisite, a call with another NUM_CORES would build that stage's chain
# again (R14: synthesis to placement, drawn at 2 threads).
PICTURE_DATABASE := $(RESULTS)/$(or $(PICTURE_STAGE),3_place).odb
PICTURE_FILE     ?= runs/layout.png

.PHONY: picture
picture:
	test -s $(PICTURE_DATABASE) || { echo "picture: no database $(PICTURE_DATABASE)" >&2; exit 1; }
	HGE_DATABASE=$(PICTURE_DATABASE) HGE_BOXES=$(BUILD)/layout.boxes \
	  openroad -exit -no_splash scripts/layout_dump.tcl
	python3 scripts/layout_picture.py $(BUILD)/layout.boxes $(PICTURE_FILE)

# Failing setup endpoints of a stage grouped by kind and unit
SLACK_STAGE       ?= 5_1_grt
SLACK_PARASITICS  ?= global_routing

.PHONY: slack-groups
slack-groups:
	HGE_STAGE=$(SLACK_STAGE) HGE_PARASITICS=$(SLACK_PARASITICS) \
	HGE_REPORT=$(REPORTS)/$(SLACK_STAGE)_slack_groups.txt \
	  $(call run,scripts/slack_groups.tcl,$(SLACK_STAGE)_slack_groups)

# Setup endpoints of a stage below a slack, by register group, with the
# worst path's depth and flavours, and the SRAM and port paths
PATHS_STAGE       ?= 3_place
PATHS_PARASITICS  ?= placement
PATHS_LIMIT       ?= 0

.PHONY: path-classes
path-classes:
	HGE_STAGE=$(PATHS_STAGE) HGE_PARASITICS=$(PATHS_PARASITICS) HGE_SLACK_LIMIT=$(PATHS_LIMIT) \
	HGE_REPORT=$(REPORTS)/$(PATHS_STAGE)_path_classes.txt \
	  $(call run,scripts/path_classes.tcl,$(PATHS_STAGE)_path_classes)

# Clock arrivals of a stage by branch, gate and SRAM, per scene.
# HGE_SPEF_SLOW and HGE_SPEF_FAST, if set, replace the estimate
CLOCK_STAGE       ?= 4_cts
CLOCK_PARASITICS  ?= placement

.PHONY: clock-report
clock-report:
	HGE_STAGE=$(CLOCK_STAGE) HGE_PARASITICS=$(CLOCK_PARASITICS) \
	HGE_REPORT=$(REPORTS)/$(CLOCK_STAGE)_clock_tree.txt \
	  $(call run,scripts/clock_report.tcl,$(CLOCK_STAGE)_clock_tree)

.PHONY: ci
ci:
	bash scripts/ci.sh

# ---------------------------------------------------------------------------
# Sign-off and the project's own checks
# ---------------------------------------------------------------------------

FINAL_DATABASE     := $(RESULTS)/6_final.odb
ECO_FINAL_DATABASE := $(ECO_RESULTS)/6_final.odb
SIGNOFF_ARGS       ?=

# Scan shift, four-state reset, power ratios, gated and SLVT shares of one
# final database, side by side, each with its log in the given folder.
# $(1) database, $(2) log folder, $(3) design.json of its RTL and bench,
# $(4) power folder. The scan chains are those of release 1.1 in both.
define own_checks
	mkdir -p $(2)
	status=0; \
	HGE_CHECK_FOLDER=$(2)/scan_shift bash scripts/scan_shift.sh $(1) $(REPORTS)/3_3_scan_chains.txt \
	  > $(2)/scan_shift.log 2>&1 & scan=$$!; \
	HGE_CHECK_FOLDER=$(2)/reset_x bash scripts/reset_x.sh $(1) > $(2)/reset_x.log 2>&1 & reset=$$!; \
	HGE_CHECK_FOLDER=$(2)/power HGE_DESIGN=$(3) \
	  $(MAKE) --no-print-directory power POWER_DATABASE=$(1) POWER_FOLDER=$(4) > $(2)/power.log 2>&1 & power=$$!; \
	HGE_DATABASE=$(1) openroad -exit -no_splash -threads 1 scripts/shares.tcl \
	  > $(2)/shares.log 2>&1 || status=1; \
	wait $$scan || status=1; \
	wait $$reset || status=1; \
	wait $$power || status=1; \
	tail -n 3 $(2)/scan_shift.log $(2)/reset_x.log $(2)/power.log $(2)/shares.log; \
	exit $$status
endef

.PHONY: own-checks own-checks-eco own-checks-pwr
own-checks: $(FINAL_STAMP)
	$(call own_checks,$(FINAL_DATABASE),$(ROOT)/build/own_checks,$(ROOT)/design.json,$(ROOT)/build/power)

own-checks-eco: $(ECO_FINAL_STAMP)
	$(call own_checks,$(ECO_FINAL_DATABASE),$(ROOT)/build/own_checks_eco,$(ECO_SOURCE)/design.json,$(ROOT)/build/power_eco)

# Release 1.3 adds its power breakdown and targets against release 1.2,
# whose own checks give the activity of its breakdown
PWR_FINAL_DATABASE := $(PWR_RESULTS)/6_final.odb

.PHONY: own-checks-pwr-base
own-checks-pwr-base: $(PWR_FINAL_STAMP)
	$(call own_checks,$(PWR_FINAL_DATABASE),$(ROOT)/build/own_checks_pwr,$(ECO_SOURCE)/design.json,$(ROOT)/build/power_pwr)

# Every setup endpoint at SS and hold endpoint at FF of a database in
# mode func: $(1) database, $(2) SPEF, $(3) name
pwr_endpoints = HGE_PWR_INPUT=$(1) HGE_PWR_SPEF=$(PWR_RESULTS)/$(2) \
  HGE_ENDPOINTS=$(ROOT)/build/own_checks_pwr/endpoints_$(3).txt \
  $(PWR_ORFS) NUM_CORES=$(PWR_CORES) run RUN_SCRIPT=$(ROOT)/scripts/endpoint_slacks.tcl RUN_LOG_NAME_STEM=8_9_endpoints_$(3) \
  > $(ROOT)/build/own_checks_pwr/endpoints_$(3).log 2>&1

# The own checks' recipe ends the shell it runs in, so it is a make call of
# its own here
own-checks-pwr: $(PWR_FINAL_STAMP)
	status=0; \
	$(MAKE) --no-print-directory own-checks-pwr-base || status=1; \
	HGE_DESIGN=$(ECO_SOURCE)/design.json bash scripts/power_breakdown.sh $(ECO_FINAL_DATABASE) \
	  $(ROOT)/build/power_eco/6_final.spef $(ROOT)/build/own_checks_eco/power $(ROOT)/build/breakdown_eco \
	  > $(ROOT)/build/own_checks_pwr/breakdown_eco.log 2>&1 || status=1; \
	HGE_DESIGN=$(ECO_SOURCE)/design.json bash scripts/power_breakdown.sh $(PWR_FINAL_DATABASE) \
	  $(ROOT)/build/power_pwr/6_final.spef $(ROOT)/build/own_checks_pwr/power $(ROOT)/build/breakdown_pwr \
	  > $(ROOT)/build/own_checks_pwr/breakdown_pwr.log 2>&1 || status=1; \
	python3 scripts/power_targets.py $(ROOT)/build/own_checks_eco/power.log $(ROOT)/build/breakdown_eco \
	  $(PWR_REPORTS)/8_0_slack.txt $(ROOT)/build/own_checks_pwr/power.log $(ROOT)/build/breakdown_pwr \
	  $(PWR_REPORTS)/8_9_slack.txt > $(ROOT)/build/own_checks_pwr/targets.log 2>&1 || status=1; \
	grep -q -x "power_targets: PASS" $(ROOT)/build/own_checks_pwr/targets.log || status=1; \
	HGE_DATABASE=$(PWR_FINAL_DATABASE) openroad -exit -no_splash -threads 1 scripts/routed_nets.tcl \
	  > $(ROOT)/build/own_checks_pwr/routed_nets.log 2>&1 || status=1; \
	grep -q -x "routed_nets: PASS" $(ROOT)/build/own_checks_pwr/routed_nets.log || status=1; \
	$(call pwr_endpoints,8_0_start.odb,8_0_start.spef,start) || status=1; \
	$(call pwr_endpoints,6_final.odb,6_final_pwr.spef,final) || status=1; \
	python3 scripts/endpoint_compare.py $(ROOT)/build/own_checks_pwr/endpoints_start.txt \
	  $(ROOT)/build/own_checks_pwr/endpoints_final.txt > $(ROOT)/build/own_checks_pwr/endpoints.log 2>&1 || status=1; \
	tail -n 3 $(ROOT)/build/own_checks_pwr/breakdown_eco.log $(ROOT)/build/own_checks_pwr/breakdown_pwr.log; \
	cat $(ROOT)/build/own_checks_pwr/targets.log; \
	grep "^routed_nets" $(ROOT)/build/own_checks_pwr/routed_nets.log; \
	cat $(ROOT)/build/own_checks_pwr/endpoints.log; \
	exit $$status

# Every stage whose inputs changed is rebuilt first, so in a clean checkout
# this builds release 1.1, then 1.2 and then 1.3. Each release's sign-off
# and own checks run beside the next release's build, with fewer sign-off
# jobs so that both fit in memory.
SIGNOFF_JOBS ?= 4

.PHONY: signoff
signoff: $(FINAL_STAMP)
	status=0; \
	( $(MAKE) --no-print-directory own-checks > $(ROOT)/build/own_checks.log 2>&1 & own=$$!; \
	  signoff run signoff/hge.toml -j $(SIGNOFF_JOBS) $(SIGNOFF_ARGS) > $(ROOT)/build/signoff_hge.log 2>&1; \
	  code=$$?; wait $$own || code=1; exit $$code ) & first=$$!; \
	$(MAKE) --no-print-directory eco-final || status=1; \
	wait $$first || status=1; \
	$(MAKE) --no-print-directory eco-frozen-table || status=1; \
	( $(MAKE) --no-print-directory own-checks-eco > $(ROOT)/build/own_checks_eco.log 2>&1 & own=$$!; \
	  signoff run signoff/hge_eco.toml -j $(SIGNOFF_JOBS) $(SIGNOFF_ARGS) > $(ROOT)/build/signoff_hge_eco.log 2>&1; \
	  code=$$?; wait $$own || code=1; exit $$code ) & second=$$!; \
	$(MAKE) --no-print-directory pwr-final || status=1; \
	wait $$second || status=1; \
	$(MAKE) --no-print-directory pwr-frozen-table || status=1; \
	$(MAKE) --no-print-directory own-checks-pwr > $(ROOT)/build/own_checks_pwr.log 2>&1 & own=$$!; \
	signoff run signoff/hge_pwr.toml -j 8 $(SIGNOFF_ARGS) > $(ROOT)/build/signoff_hge_pwr.log 2>&1 || status=1; \
	wait $$own || status=1; \
	tail -n 1 $(ROOT)/build/signoff_hge.log $(ROOT)/build/signoff_hge_eco.log $(ROOT)/build/signoff_hge_pwr.log; \
	cat $(ROOT)/build/own_checks.log $(ROOT)/build/own_checks_eco.log $(ROOT)/build/own_checks_pwr.log; \
	exit $$status

-include $(ROOT)/murphi/model.mk
-include $(ROOT)/flow/views.mk
-include $(ROOT)/flow/power.mk

# ---------------------------------------------------------------------------
# Releases 1.4 and 2.2: R beats of reads still waiting on AR
# ---------------------------------------------------------------------------

# Each grade's latest source copy with its patches from issued/, each of
# which must apply exactly. A bench patch is applied when present.
# design.json names the copy.
ISSUED_FAST_SOURCE  := $(ROOT)/build/issued/fast/source
ISSUED_BASE_PATCHES  = $(ROOT)/issued/base_rtl.patch $(wildcard $(ROOT)/issued/base_bench.patch)
ISSUED_FAST_PATCHES  = $(ROOT)/issued/fast_rtl.patch $(wildcard $(ROOT)/issued/fast_bench.patch)

# $(1) base copy, $(2) new copy, $(3) patches
define issued_source
	test -s $(1)/design.json
	rm -rf $(2)
	mkdir -p $(2)
	cp -r $(1)/rtl $(1)/tb $(1)/model $(2)/
	$(foreach patch,$(3),patch -p1 --fuzz=0 --no-backup-if-mismatch -d $(2) < $(patch) &&) true
	python3 $(ROOT)/issued/design_json.py $(1)/design.json $(2)/design.json \
	  --from-folder $(patsubst $(ROOT)/%,%,$(1))/ --to-folder $(patsubst $(ROOT)/%,%,$(2))/
endef

# The same copy as one shell line
issued_source_line = test -s $(1)/design.json && rm -rf $(2) && mkdir -p $(2) && \
  cp -r $(1)/rtl $(1)/tb $(1)/model $(2)/ && \
  $(foreach patch,$(3),patch -p1 --fuzz=0 --no-backup-if-mismatch -d $(2) < $(patch) &&) \
  python3 $(ROOT)/issued/design_json.py $(1)/design.json $(2)/design.json \
    --from-folder $(patsubst $(ROOT)/%,%,$(1))/ --to-folder $(patsubst $(ROOT)/%,%,$(2))/

# Release 1.4's copy is stamped by the content of release 1.2's copy and
# the patches, so that its stages, each a make call of its own with
# GRADE = issued, hash the copy once it exists
ISSUED_BASE_STAMPS      := $(ROOT)/build/issued/base/stamps
ISSUED_BASE_SOURCE_HASH := $(call hash,$(ISSUED_BASE_PATCHES) $(ROOT)/issued/design_json.py,$(ECO_SOURCE_HASH))
ISSUED_BASE_SOURCE_STAMP := $(ISSUED_BASE_STAMPS)/source-$(ISSUED_BASE_SOURCE_HASH)
ISSUED_STAGES := synth floorplan global-place place place-repair cts grt route eco flavor recover touchup closing final ci-place

.PHONY: issued-source issued-fast-source issued-proof $(addprefix issued-,$(ISSUED_STAGES))
issued-source: $(ISSUED_BASE_SOURCE_STAMP)

$(ISSUED_BASE_SOURCE_STAMP): | $(ECO_SOURCE_STAMP)
	$(call issued_source,$(ECO_SOURCE),$(ISSUED_BASE_SOURCE),$(ISSUED_BASE_PATCHES))
	rm -f $(ISSUED_BASE_STAMPS)/source-*
	mkdir -p $(ISSUED_BASE_STAMPS)
	echo $(ISSUED_BASE_SOURCE_HASH) > $@

$(addprefix issued-,$(ISSUED_STAGES)): issued-%: $(ISSUED_BASE_SOURCE_STAMP)
	$(MAKE) --no-print-directory GRADE=issued $*

# Release 2.2's copy is stamped by the content of release 2.1's copy and
# the patches, so that a later call, such as the own checks' beside the
# sign-off run, leaves the copy in place
ISSUED_FAST_SOURCE_HASH  = $(call hash,$(ISSUED_FAST_PATCHES) $(ROOT)/issued/design_json.py \
                             $(sort $(wildcard $(MECO_SOURCE)/rtl/* $(MECO_SOURCE)/tb/* $(MECO_SOURCE)/model/*)) \
                             $(wildcard $(MECO_SOURCE)/design.json),)
ISSUED_FAST_SOURCE_STAMP = $(ROOT)/build/issued/fast/source_stamps/source-$(ISSUED_FAST_SOURCE_HASH)

issued-fast-source:
	$(MAKE) --no-print-directory GRADE=base meco-source
	$(MAKE) --no-print-directory issued-fast-source-copy

.PHONY: issued-fast-source-copy
issued-fast-source-copy:
	if [ ! -e $(ISSUED_FAST_SOURCE_STAMP) ] || [ ! -s $(ISSUED_FAST_SOURCE)/design.json ]; then \
	  $(call issued_source_line,$(MECO_SOURCE),$(ISSUED_FAST_SOURCE),$(ISSUED_FAST_PATCHES)) && \
	  rm -rf $(ROOT)/build/issued/fast/source_stamps && mkdir -p $(ROOT)/build/issued/fast/source_stamps && \
	  touch $(ISSUED_FAST_SOURCE_STAMP); \
	fi

# The AXI read unit of each copy proved against the reads issued on the
# port, and the unit of the copy before the change shown to fail
issued-proof: issued-source issued-fast-source
	status=0; \
	bash tests/axi_stray_proof.sh prove $(ISSUED_BASE_SOURCE)/rtl $(ROOT)/build/issued/proof/base || status=1; \
	bash tests/axi_stray_proof.sh prove $(ISSUED_FAST_SOURCE)/rtl $(ROOT)/build/issued/proof/fast || status=1; \
	bash tests/axi_stray_proof.sh control $(MECO_SOURCE)/rtl $(ROOT)/build/issued/proof/control || status=1; \
	exit $$status

# ---------------------------------------------------------------------------
# Scan enable timing
# ---------------------------------------------------------------------------

# Sign-off holds scan_en constant in both modes, so its network from the
# port to every scan flop's and clock gate's SE pin is timed here. The
# functional constraints are read with scan_en free, one corner a session,
# and the network must fit the block's share of a clk scan port in mode
# func: 595 ps at 889 ps and 533 ps at the speed grade's 800 ps
# (specification, sections 9.2 and 11.1). SCAN_ENABLE_DATABASE is release
# 1.3's final database, or release 2.0's with GRADE = fast.
SCAN_ENABLE_DATABASE ?= $(if $(filter fast,$(GRADE)),$(FINAL_DATABASE),$(PWR_FINAL_DATABASE))
SCAN_ENABLE_FOLDER   ?= $(ROOT)/build/scan_enable$(if $(filter fast,$(GRADE)),_fast)
SCAN_ENABLE_BUDGET   ?= $(if $(filter fast,$(GRADE)),533,595)
SCAN_ENABLE_CORES    ?= 4

# $(1) corner
scan_enable_corner = HGE_DATABASE=$(SCAN_ENABLE_DATABASE) HGE_SPEF=$(SCAN_ENABLE_FOLDER)/final.spef \
  HGE_CORNER=$(1) HGE_FUNC_SDC=$(FUNC_SDC) HGE_SCAN_ENABLE_BUDGET=$(SCAN_ENABLE_BUDGET) \
  HGE_SCAN_ENABLE_REPORT=$(SCAN_ENABLE_FOLDER)/scan_enable_$(1).txt \
  timeout 3600 $(ORFS) NUM_CORES=$(SCAN_ENABLE_CORES) LOG_DIR=$(SCAN_ENABLE_FOLDER) \
    run RUN_SCRIPT=$(ROOT)/scripts/scan_enable.tcl RUN_LOG_NAME_STEM=scan_enable_$(1) > /dev/null 2>&1

.PHONY: scan-enable fast-scan-enable meco-scan-enable
scan-enable:
	test -s $(SCAN_ENABLE_DATABASE) || { echo "scan-enable: no database $(SCAN_ENABLE_DATABASE)" >&2; exit 1; }
	rm -rf $(SCAN_ENABLE_FOLDER)
	mkdir -p $(SCAN_ENABLE_FOLDER)
	HGE_DATABASE=$(SCAN_ENABLE_DATABASE) HGE_SPEF=$(SCAN_ENABLE_FOLDER)/final.spef.partial \
	HGE_PLATFORM=$(FLOW_HOME)/platforms/asap7 \
	  timeout 3600 openroad -exit -no_splash -threads $(SCAN_ENABLE_CORES) $(ROOT)/scripts/power_extract.tcl \
	  > $(SCAN_ENABLE_FOLDER)/extract.log 2>&1
	mv $(SCAN_ENABLE_FOLDER)/final.spef.partial $(SCAN_ENABLE_FOLDER)/final.spef
	status=0; \
	for corner in slow fast; do \
	  $(call scan_enable_corner,$$corner) || status=1; \
	  log=$(SCAN_ENABLE_FOLDER)/scan_enable_$$corner.log; \
	  grep "^scan_enable: " $$log || echo "scan_enable: FAIL $$corner no verdict ($$log)"; \
	  grep -q "^scan_enable: PASS $$corner " $$log || status=1; \
	done; \
	exit $$status

fast-scan-enable:
	$(MAKE) --no-print-directory GRADE=fast scan-enable

# Release 2.1's final database, with release 2.0's constraints
meco-scan-enable:
	$(MAKE) --no-print-directory GRADE=fast scan-enable SCAN_ENABLE_DATABASE=$(MECO_DATABASE) \
	  SCAN_ENABLE_FOLDER=$(ROOT)/build/scan_enable_meco

# Release 2.2's final database, whose network is release 2.0's
.PHONY: issued-fast-scan-enable
issued-fast-scan-enable:
	$(MAKE) --no-print-directory GRADE=fast scan-enable \
	  SCAN_ENABLE_DATABASE=$(ROOT)/build/issued/fast/flow/results/asap7/hge/base/6_final.odb \
	  SCAN_ENABLE_FOLDER=$(ROOT)/build/scan_enable_issued_fast

# ---------------------------------------------------------------------------
# Release 1.4: sign-off and own checks
# ---------------------------------------------------------------------------

# Own checks of release 1.4 on its final database, run with GRADE =
# issued: scan shift, four-state reset, power at three loads and the
# shares, then slack on the power check's extraction, nets without wires
# and the scan enable network at SS and FF
ISSUED_CHECKS := $(ROOT)/build/own_checks_issued
ISSUED_POWER  := $(ROOT)/build/power_issued

.PHONY: own-checks-issued-base own-checks-issued issued-own-checks issued-signoff
own-checks-issued-base: $(FINAL_STAMP)
	$(call own_checks,$(FINAL_DATABASE),$(ISSUED_CHECKS),$(ISSUED_BASE_SOURCE)/design.json,$(ISSUED_POWER))

own-checks-issued: $(FINAL_STAMP)
	status=0; \
	$(MAKE) --no-print-directory GRADE=issued own-checks-issued-base || status=1; \
	HGE_PWR_INPUT=6_final.odb HGE_PWR_SPEF=$(ISSUED_POWER)/6_final.spef HGE_PWR_REPORT=$(ISSUED_CHECKS)/slack.txt \
	  $(ORFS) NUM_CORES=4 run RUN_SCRIPT=$(ROOT)/eco/power_slack.tcl RUN_LOG_NAME_STEM=9_slack \
	  > $(ISSUED_CHECKS)/slack.log 2>&1 || status=1; \
	HGE_DATABASE=$(FINAL_DATABASE) openroad -exit -no_splash -threads 1 scripts/routed_nets.tcl \
	  > $(ISSUED_CHECKS)/routed_nets.log 2>&1 || status=1; \
	grep -q -x "routed_nets: PASS" $(ISSUED_CHECKS)/routed_nets.log || status=1; \
	$(MAKE) --no-print-directory GRADE=issued scan-enable SCAN_ENABLE_DATABASE=$(FINAL_DATABASE) \
	  SCAN_ENABLE_FOLDER=$(ROOT)/build/scan_enable_issued SCAN_ENABLE_BUDGET=595 \
	  > $(ISSUED_CHECKS)/scan_enable.log 2>&1 || status=1; \
	grep "^routed_nets" $(ISSUED_CHECKS)/routed_nets.log; \
	grep "^scan_enable: " $(ISSUED_CHECKS)/scan_enable.log || status=1; \
	exit $$status

issued-own-checks: $(ISSUED_BASE_SOURCE_STAMP)
	$(MAKE) --no-print-directory GRADE=issued own-checks-issued

# Release 1.4 from an empty build folder: its stages, then its sign-off
# run beside its own checks
issued-signoff: $(ISSUED_BASE_SOURCE_STAMP)
	$(MAKE) --no-print-directory GRADE=issued final
	status=0; \
	$(MAKE) --no-print-directory issued-own-checks > $(ROOT)/build/own_checks_issued.log 2>&1 & own=$$!; \
	signoff run signoff/hge_issued.toml -j 8 $(SIGNOFF_ARGS) > $(ROOT)/build/signoff_hge_issued.log 2>&1 || status=1; \
	wait $$own || status=1; \
	tail -n 1 $(ROOT)/build/signoff_hge_issued.log; \
	cat $(ROOT)/build/own_checks_issued.log; \
	exit $$status

# ---------------------------------------------------------------------------
# Release 2.2: beats of reads still on AR, a functional ECO on release 2.1
# ---------------------------------------------------------------------------

# issued-fast-source's RTL is synthesized again, in a folder of its own,
# for the sign-off's equivalence check only. The layout is release 2.1's
# final database with the change added as new cells, each placed on a
# free site beside its pins while every existing cell stays locked, and
# routed incrementally, then finished as before.
# HGE_ISSUED_STOP_BEFORE_ROUTE=1 stops the layout stage after the wiring,
# its timing report on placement parasitics and the cone check, without a
# stamp.
ISSUED_FAST_BUILD       := $(ROOT)/build/issued/fast/flow
ISSUED_FAST_SYNTH_BUILD := $(ROOT)/build/issued/fast/synth
ISSUED_FAST_RESULTS     := $(ISSUED_FAST_BUILD)/results/asap7/hge/base
ISSUED_FAST_REPORTS     := $(ISSUED_FAST_BUILD)/reports/asap7/hge/base
ISSUED_FAST_LOGS        := $(ISSUED_FAST_BUILD)/logs/asap7/hge/base
ISSUED_FAST_STAMPS      := $(ROOT)/build/issued/fast/stamps
ISSUED_FAST_STAGES      := issued-fast-synth issued-fast-layout issued-fast-final

ISSUED_FAST_ORFS = $(MAKE) --no-print-directory -C $(FLOW_HOME) DESIGN_CONFIG=$(ROOT)/fast/config.mk \
                   WORK_HOME=$(ISSUED_FAST_BUILD) NUM_CORES=8 DONT_USE_CELLS="$(DONT_USE)" \
                   HGE_RTL=$(ISSUED_FAST_SOURCE)/rtl

# Synthesis depends on the RTL alone. Each stage runs in a make call with
# GRADE = fast after issued-fast-source, so that release 2.1's copy exists
# when it is hashed and release 2.1's stamps carry their own names.
ISSUED_FAST_RTL_HASH    := $(call hash,$(ROOT)/issued/fast_rtl.patch $(sort $(wildcard $(MECO_SOURCE)/rtl/*)),)
ISSUED_FAST_SYNTH_HASH  := $(call hash,$(ROOT)/constraints/hge_fast_func.sdc $(ROOT)/fast/config.mk $(ROOT)/flow/config.mk \
                             $(ROOT)/flow/synth.tcl $(ROOT)/fast/synth.tcl,$(ISSUED_FAST_RTL_HASH) $(DONT_USE))
ISSUED_FAST_LAYOUT_HASH := $(call hash,$(ROOT)/issued/functional_eco.tcl $(ROOT)/issued/cone_check.py,$(MECO_FINAL_HASH) $(ROUTE_CORES))
ISSUED_FAST_FINAL_HASH  := $(call hash,$(addprefix $(ROOT)/flow/,pre_final_report.tcl post_final_report.tcl),$(ISSUED_FAST_LAYOUT_HASH))

ISSUED_FAST_SYNTH_STAMP  := $(ISSUED_FAST_STAMPS)/synth-$(ISSUED_FAST_SYNTH_HASH)
ISSUED_FAST_LAYOUT_STAMP := $(ISSUED_FAST_STAMPS)/layout-$(ISSUED_FAST_LAYOUT_HASH)
ISSUED_FAST_FINAL_STAMP  := $(ISSUED_FAST_STAMPS)/final-$(ISSUED_FAST_FINAL_HASH)

define issued_fast_stamp
	rm -f $(ISSUED_FAST_STAMPS)/$(1)-*
	mkdir -p $(ISSUED_FAST_STAMPS)
	echo $(2) > $(ISSUED_FAST_STAMPS)/$(1)-$(2)
endef

.PHONY: $(ISSUED_FAST_STAGES)
ifeq ($(GRADE),fast)
issued-fast-synth: $(ISSUED_FAST_SYNTH_STAMP)
issued-fast-layout: $(ISSUED_FAST_LAYOUT_STAMP)
issued-fast-final: $(ISSUED_FAST_FINAL_STAMP)
else
$(ISSUED_FAST_STAGES):
	$(MAKE) --no-print-directory issued-fast-source
	$(MAKE) --no-print-directory GRADE=fast $@
endif

$(ISSUED_FAST_SYNTH_STAMP):
	test -s $(ISSUED_FAST_SOURCE)/design.json
	$(ISSUED_FAST_ORFS) WORK_HOME=$(ISSUED_FAST_SYNTH_BUILD) clean_synth
	$(ISSUED_FAST_ORFS) WORK_HOME=$(ISSUED_FAST_SYNTH_BUILD) synth
	$(call issued_fast_stamp,synth,$(ISSUED_FAST_SYNTH_HASH))

# The change on release 2.1's final database: new cells placed and wired,
# touched nets and nets over the new cells routed again. The stage writes
# its change list, the scan chain report with the new flop in its chain,
# the new paths' timing on placement parasitics and the wired netlist,
# whose added cells cone_check.py proves against release 2.2's RTL.
$(ISSUED_FAST_LAYOUT_STAMP): | $(MECO_FINAL_STAMP)
	rm -rf $(ISSUED_FAST_RESULTS) $(ISSUED_FAST_REPORTS) $(ISSUED_FAST_LOGS)
	mkdir -p $(ISSUED_FAST_RESULTS) $(ISSUED_FAST_REPORTS) $(ISSUED_FAST_LOGS)
	cp $(MECO_RESULTS)/6_final.odb $(ISSUED_FAST_RESULTS)/7_0_start.odb
	cp $(MECO_RESULTS)/5_1_grt.sdc $(MECO_RESULTS)/5_route.sdc $(ISSUED_FAST_RESULTS)/
	HGE_ISSUED_START=$(ISSUED_FAST_RESULTS)/7_0_start.odb HGE_ISSUED_OUTPUT=$(ISSUED_FAST_RESULTS)/7_1_issued.odb \
	HGE_ISSUED_CHANGES=$(ISSUED_FAST_REPORTS)/7_1_changes.txt \
	HGE_ISSUED_CHAINS_IN=$(MECO_REPORTS)/3_3_scan_chains.txt HGE_ISSUED_CHAINS=$(ISSUED_FAST_REPORTS)/3_3_scan_chains.txt \
	HGE_ISSUED_TIMING=$(ISSUED_FAST_REPORTS)/7_1_issued_timing.txt \
	HGE_ISSUED_WIRED=$(ISSUED_FAST_RESULTS)/7_1_wired.odb HGE_ISSUED_NETLIST=$(ISSUED_FAST_RESULTS)/7_1_wired.v \
	  $(ISSUED_FAST_ORFS) NUM_CORES=$(ROUTE_CORES) run RUN_SCRIPT=$(ROOT)/issued/functional_eco.tcl RUN_LOG_NAME_STEM=7_1_issued
	python3 $(ROOT)/issued/cone_check.py $(ISSUED_FAST_RESULTS)/7_1_wired.v $(ISSUED_FAST_REPORTS)/cone_check
	if [ "$${HGE_ISSUED_STOP_BEFORE_ROUTE:-0}" = 1 ]; then \
	  echo "issued-fast-layout: stopped before routing, no stamp written"; \
	else \
	  rm -f $(ISSUED_FAST_STAMPS)/layout-* && mkdir -p $(ISSUED_FAST_STAMPS) && \
	  echo $(ISSUED_FAST_LAYOUT_HASH) > $@; \
	fi

$(ISSUED_FAST_FINAL_STAMP): | $(ISSUED_FAST_LAYOUT_STAMP)
	cp $(ISSUED_FAST_RESULTS)/7_1_issued.odb $(ISSUED_FAST_RESULTS)/5_route.odb
	$(ISSUED_FAST_ORFS) NUM_CORES=$(ROUTE_CORES) POST_FINAL_REPORT_TCL=$(ROOT)/flow/post_final_report.tcl do-finish do-gds
	$(call issued_fast_stamp,final,$(ISSUED_FAST_FINAL_HASH))

# Own checks of release 2.2 on its final database: release 2.1's, with the
# scan chain report that the stage wrote, the spare check against both
# releases' change lists (release 2.2 uses no spare), the masks against
# release 2.1's GDS, and every setup endpoint at SS and hold endpoint at
# FF of both modes against release 2.1's final database with the new
# flop's paths
ISSUED_FAST_CHECKS   := $(ROOT)/build/own_checks_issued_fast
ISSUED_FAST_POWER    := $(ROOT)/build/power_issued_fast
ISSUED_FAST_DATABASE := $(ISSUED_FAST_RESULTS)/6_final.odb
ISSUED_FAST_FLOPS     = $(shell sed -n 's/^cell added  \(issued_[a-z_]*\)  SDFH.*/\1/p' $(ISSUED_FAST_REPORTS)/7_1_changes.txt)

# $(1) database in the ECO's results, $(2) SPEF, $(3) mode, $(4) its
# constraints in the ECO's results, $(5) name
issued_fast_endpoints = HGE_MECO_INPUT=$(1) HGE_MECO_SPEF=$(2) HGE_MECO_MODE=$(3) HGE_MECO_SDC=$(4) \
  HGE_MECO_ENDPOINTS=$(ISSUED_FAST_CHECKS)/endpoints_$(5).txt \
  HGE_MECO_FLOPS="$(if $(filter final%,$(5)),$(ISSUED_FAST_FLOPS))" \
  HGE_MECO_FLOP_REPORT=$(ISSUED_FAST_CHECKS)/new_flops_$(3).txt \
  $(ISSUED_FAST_ORFS) NUM_CORES=4 run RUN_SCRIPT=$(ROOT)/meco/endpoints.tcl RUN_LOG_NAME_STEM=9_endpoints_$(5) \
  > $(ISSUED_FAST_CHECKS)/endpoints_$(5).log 2>&1

.PHONY: issued-fast-own-checks issued-fast-own-checks-run issued-fast-endpoints
ifeq ($(GRADE),fast)
issued-fast-own-checks-run: $(ISSUED_FAST_FINAL_STAMP)
	rm -rf $(ISSUED_FAST_CHECKS)
	mkdir -p $(ISSUED_FAST_CHECKS)
	cat $(MECO_REPORTS)/7_1_changes.txt $(ISSUED_FAST_REPORTS)/7_1_changes.txt > $(ISSUED_FAST_CHECKS)/changes.txt
	status=0; \
	HGE_CHECK_FOLDER=$(ISSUED_FAST_CHECKS)/scan_shift bash scripts/scan_shift.sh $(ISSUED_FAST_DATABASE) \
	  $(ISSUED_FAST_REPORTS)/3_3_scan_chains.txt > $(ISSUED_FAST_CHECKS)/scan_shift.log 2>&1 & scan=$$!; \
	HGE_CHECK_FOLDER=$(ISSUED_FAST_CHECKS)/reset_x bash scripts/reset_x.sh $(ISSUED_FAST_DATABASE) \
	  > $(ISSUED_FAST_CHECKS)/reset_x.log 2>&1 & reset=$$!; \
	HGE_CHECK_FOLDER=$(ISSUED_FAST_CHECKS)/power HGE_DESIGN=$(ISSUED_FAST_SOURCE)/design.json \
	  $(MAKE) --no-print-directory power POWER_DATABASE=$(ISSUED_FAST_DATABASE) POWER_FOLDER=$(ISSUED_FAST_POWER) \
	  > $(ISSUED_FAST_CHECKS)/power.log 2>&1 & power=$$!; \
	$(MAKE) --no-print-directory GRADE=fast issued-fast-endpoints > $(ISSUED_FAST_CHECKS)/endpoints.log 2>&1 & endpoints=$$!; \
	HGE_DATABASE=$(ISSUED_FAST_DATABASE) openroad -exit -no_splash -threads 1 scripts/shares.tcl \
	  > $(ISSUED_FAST_CHECKS)/shares.log 2>&1 || status=1; \
	HGE_DATABASE=$(ISSUED_FAST_DATABASE) HGE_SPARE_REPORT=$(REPORTS)/3_3_spare_cells.txt \
	HGE_MECO_CHANGES=$(ISSUED_FAST_CHECKS)/changes.txt \
	  openroad -exit -no_splash -threads 1 $(ROOT)/meco/check_spares.tcl > $(ISSUED_FAST_CHECKS)/spares.log 2>&1 || status=1; \
	python3 $(ROOT)/meco/mask_compare.py $(MECO_RESULTS)/6_final.gds $(ISSUED_FAST_RESULTS)/6_final.gds \
	  --layers $(FLOW_HOME)/platforms/asap7/KLayout/asap7.lyp --frozen $(MECO_FROZEN_LAYERS) \
	  > $(ISSUED_FAST_CHECKS)/masks.log 2>&1 || status=1; \
	HGE_DATABASE=$(ISSUED_FAST_DATABASE) openroad -exit -no_splash -threads 1 scripts/routed_nets.tcl \
	  > $(ISSUED_FAST_CHECKS)/routed_nets.log 2>&1 || status=1; \
	grep -q -x "routed_nets: PASS" $(ISSUED_FAST_CHECKS)/routed_nets.log || status=1; \
	wait $$scan || status=1; \
	wait $$reset || status=1; \
	wait $$power || status=1; \
	HGE_PWR_INPUT=6_final.odb HGE_PWR_SPEF=$(ISSUED_FAST_POWER)/6_final.spef HGE_PWR_REPORT=$(ISSUED_FAST_CHECKS)/slack.txt \
	  $(ISSUED_FAST_ORFS) NUM_CORES=4 run RUN_SCRIPT=$(ROOT)/eco/power_slack.tcl RUN_LOG_NAME_STEM=9_slack \
	  > $(ISSUED_FAST_CHECKS)/slack.log 2>&1 || status=1; \
	HGE_DESIGN=$(ISSUED_FAST_SOURCE)/design.json bash scripts/power_breakdown.sh $(ISSUED_FAST_DATABASE) \
	  $(ISSUED_FAST_POWER)/6_final.spef $(ISSUED_FAST_CHECKS)/power $(ISSUED_FAST_CHECKS)/breakdown \
	  > $(ISSUED_FAST_CHECKS)/breakdown.log 2>&1 || status=1; \
	wait $$endpoints || status=1; \
	python3 $(ROOT)/fast/fast_targets.py $(ISSUED_FAST_CHECKS)/power.log $(ISSUED_FAST_CHECKS)/shares.log \
	  $(ISSUED_FAST_CHECKS)/slack.txt $(ISSUED_FAST_CHECKS)/spares.log > $(ISSUED_FAST_CHECKS)/targets.log 2>&1 || status=1; \
	tail -n 3 $(ISSUED_FAST_CHECKS)/scan_shift.log $(ISSUED_FAST_CHECKS)/reset_x.log $(ISSUED_FAST_CHECKS)/power.log \
	  $(ISSUED_FAST_CHECKS)/shares.log $(ISSUED_FAST_CHECKS)/spares.log; \
	cat $(ISSUED_FAST_CHECKS)/targets.log; \
	grep "^power_breakdown: \(flavour\|total\|PASS\|FAIL\)" $(ISSUED_FAST_CHECKS)/breakdown/breakdown_slow_leakage.log \
	  $(ISSUED_FAST_CHECKS)/breakdown.log || status=1; \
	grep "^routed_nets" $(ISSUED_FAST_CHECKS)/routed_nets.log; \
	grep "changed\|PASS\|FAIL" $(ISSUED_FAST_CHECKS)/masks.log; \
	cat $(ISSUED_FAST_CHECKS)/endpoints.log; \
	exit $$status

# Endpoints of release 2.1's final database (the ECO's start) and of
# release 2.2's, in both modes, each on its own extraction
issued-fast-endpoints: $(ISSUED_FAST_FINAL_STAMP)
	mkdir -p $(ISSUED_FAST_CHECKS)
	cp $(ROOT)/constraints/hge_shift.sdc $(ISSUED_FAST_RESULTS)/9_shift.sdc
	$(call meco_extract,$(ISSUED_FAST_RESULTS)/7_0_start.odb,$(ISSUED_FAST_CHECKS)/start.spef)
	$(call meco_extract,$(ISSUED_FAST_DATABASE),$(ISSUED_FAST_CHECKS)/final.spef)
	status=0; \
	$(call issued_fast_endpoints,7_0_start.odb,$(ISSUED_FAST_CHECKS)/start.spef,func,5_route.sdc,start_func) || status=1; \
	$(call issued_fast_endpoints,6_final.odb,$(ISSUED_FAST_CHECKS)/final.spef,func,5_route.sdc,final_func) || status=1; \
	$(call issued_fast_endpoints,7_0_start.odb,$(ISSUED_FAST_CHECKS)/start.spef,shift,9_shift.sdc,start_shift) || status=1; \
	$(call issued_fast_endpoints,6_final.odb,$(ISSUED_FAST_CHECKS)/final.spef,shift,9_shift.sdc,final_shift) || status=1; \
	python3 $(ROOT)/meco/endpoint_compare.py $(ISSUED_FAST_CHECKS)/endpoints_start_func.txt \
	  $(ISSUED_FAST_CHECKS)/endpoints_start_shift.txt --after $(ISSUED_FAST_CHECKS)/endpoints_final_func.txt \
	  $(ISSUED_FAST_CHECKS)/endpoints_final_shift.txt > $(ISSUED_FAST_CHECKS)/endpoint_compare.log 2>&1 || status=1; \
	cat $(ISSUED_FAST_CHECKS)/endpoint_compare.log; \
	exit $$status
else
issued-fast-own-checks issued-fast-endpoints:
	$(MAKE) --no-print-directory issued-fast-source
	$(MAKE) --no-print-directory GRADE=fast $(if $(filter issued-fast-own-checks,$@),issued-fast-own-checks-run,$@)
endif

# Release 2.2 from an empty build folder: release 2.0's and 2.1's stages,
# the change's synthesis and layout, then its sign-off run beside its own
# checks
.PHONY: issued-fast-signoff
issued-fast-signoff: $(FAST_SOURCE_STAMP)
	$(MAKE) --no-print-directory GRADE=fast final
	$(MAKE) --no-print-directory meco-source
	$(MAKE) --no-print-directory meco-final
	$(MAKE) --no-print-directory issued-fast-synth
	$(MAKE) --no-print-directory issued-fast-final
	status=0; \
	$(MAKE) --no-print-directory issued-fast-own-checks > $(ROOT)/build/own_checks_issued_fast.log 2>&1 & own=$$!; \
	signoff run signoff/hge_issued_fast.toml -j 8 $(SIGNOFF_ARGS) > $(ROOT)/build/signoff_hge_issued_fast.log 2>&1 || status=1; \
	wait $$own || status=1; \
	tail -n 1 $(ROOT)/build/signoff_hge_issued_fast.log; \
	cat $(ROOT)/build/own_checks_issued_fast.log; \
	exit $$status
