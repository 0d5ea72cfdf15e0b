# ============================================================================
# views.mk
# Hand-off views of hge_top
# ============================================================================

# Views of the current release, 1.3, from its database and release 1.2's
# RTL, which 1.3 keeps
VIEWS_DATABASE ?= $(PWR_RESULTS)/6_final.odb
VIEWS_GDS      ?= $(PWR_RESULTS)/6_final.gds
VIEWS_DESIGN   ?= $(ECO_SOURCE)/design.json
VIEWS_RTL      ?= $(ECO_SOURCE)/rtl/hge_pkg.sv $(filter-out %/hge_pkg.sv,$(sort $(wildcard $(ECO_SOURCE)/rtl/*.sv)))
VIEWS_SDC      ?= $(VIEWS_DATABASE:.odb=.sdc)
VIEWS_SDC_func  ?= $(ROOT)/constraints/hge_func.sdc
VIEWS_SDC_shift ?= $(ROOT)/constraints/hge_shift.sdc
VIEWS_FOLDER   ?= $(ROOT)/build/views
VIEWS_THREADS  ?= 4
VIEWS_JOBS     ?= 3
VIEWS_PYTHON   ?= $(or $(PYTHON_EXE),python3)
VIEWS_PLATFORM := $(FLOW_HOME)/platforms/asap7

VIEWS_CORNERS  := slow fast
VIEWS_MODES    := func shift
VIEWS_LOADS    := workload quarter idle
VIEWS_SUPPLIES := VDD VSS
VIEWS_SCRIPTS  := $(ROOT)/flow/views
VIEWS_STAMPS   := $(VIEWS_FOLDER)/stamps
VIEWS_READ     := $(VIEWS_FOLDER)/readback
VIEWS_WORK     := $(VIEWS_FOLDER)/work

VIEW_GDS     := $(VIEWS_FOLDER)/hge_top.gds
VIEW_LEF     := $(VIEWS_FOLDER)/hge_top.lef
VIEW_NETLIST := $(VIEWS_FOLDER)/hge_top.v
VIEW_SPEF    := $(VIEWS_CORNERS:%=$(VIEWS_FOLDER)/hge_top_%.spef)
VIEW_LIBERTY := $(VIEWS_CORNERS:%=$(VIEWS_FOLDER)/hge_top_%.lib)
VIEW_SDC     := $(VIEWS_MODES:%=$(VIEWS_FOLDER)/hge_top_%.sdc)
VIEW_POWER   := $(VIEWS_LOADS:%=$(VIEWS_FOLDER)/hge_top_power_%.rpt) $(VIEWS_FOLDER)/hge_top_power_ratios.txt
VIEW_READ    := $(VIEW_GDS) $(VIEW_LEF) $(VIEW_LIBERTY) $(VIEW_NETLIST) $(VIEW_SPEF) $(VIEW_SDC)
VIEW_FILES   := $(VIEW_READ) $(VIEW_POWER)
VIEW_PORTS   := $(VIEWS_READ)/hge_top.ports
VIEW_POWER_READ := $(VIEW_POWER:$(VIEWS_FOLDER)/%=$(VIEWS_READ)/%.txt)

# The hashes of the database and the GDS take seconds, so they and the
# rules below exist only for the views' own targets. make views runs them
# side by side, since power alone takes most of the time.
.PHONY: views
views:
	$(MAKE) --no-print-directory -f $(ROOT)/Makefile -j $(VIEWS_JOBS) views-all

# Release 2.0's views, from its final database and the speed grade's RTL
# and constraints, in a folder of their own
FAST_VIEWS_RESULTS := $(ROOT)/build/fast/flow/results/asap7/hge/base

.PHONY: fast-views
fast-views: $(FAST_SOURCE_STAMP)
	HGE_CLK_PERIOD=800 $(MAKE) --no-print-directory -f $(ROOT)/Makefile -j $(VIEWS_JOBS) views-all \
	  VIEWS_DATABASE=$(FAST_VIEWS_RESULTS)/6_final.odb VIEWS_GDS=$(FAST_VIEWS_RESULTS)/6_final.gds \
	  VIEWS_DESIGN=$(FAST_SOURCE)/design.json VIEWS_FOLDER=$(ROOT)/build/views_fast \
	  VIEWS_RTL="$(FAST_SOURCE)/rtl/hge_pkg.sv $(filter-out %/hge_pkg.sv,$(sort $(wildcard $(FAST_SOURCE)/rtl/*.sv)))" \
	  VIEWS_SDC_func=$(ROOT)/constraints/hge_fast_func.sdc

# Release 2.1's views, from its final database and RTL; its constraints
# are release 2.0's
MECO_VIEWS_RESULTS := $(ROOT)/build/meco/flow/results/asap7/hge/base
MECO_VIEWS_SOURCE  := $(ROOT)/build/meco/source

.PHONY: meco-views
meco-views: $(FAST_SOURCE_STAMP)
	HGE_CLK_PERIOD=800 $(MAKE) --no-print-directory -f $(ROOT)/Makefile -j $(VIEWS_JOBS) views-all \
	  VIEWS_DATABASE=$(MECO_VIEWS_RESULTS)/6_final.odb VIEWS_GDS=$(MECO_VIEWS_RESULTS)/6_final.gds \
	  VIEWS_DESIGN=$(MECO_VIEWS_SOURCE)/design.json VIEWS_FOLDER=$(ROOT)/build/views_meco \
	  VIEWS_RTL="$(MECO_VIEWS_SOURCE)/rtl/hge_pkg.sv $(filter-out %/hge_pkg.sv,$(sort $(wildcard $(MECO_VIEWS_SOURCE)/rtl/*.sv)))" \
	  VIEWS_SDC_func=$(ROOT)/constraints/hge_fast_func.sdc

ifneq ($(filter views-%,$(MAKECMDGOALS)),)

# ---------------------------------------------------------------------------
# Content hashes
# ---------------------------------------------------------------------------

# A view is rebuilt when its stamp, named by the hash of its inputs'
# content, is new. An input view enters by its hash, not by its date.
views_sum = $(or $(firstword $(shell sha256sum < $(1) 2> /dev/null)),$(error views: cannot read $(1)))

VIEWS_DATABASE_SUM := $(call views_sum,$(VIEWS_DATABASE))
VIEWS_GDS_SUM      := $(call views_sum,$(VIEWS_GDS))

POWER_SOURCES := $(addprefix $(ROOT)/scripts/,power_loads.sh power_report.tcl power_vcd.py power_window.sv \
                   sim_netlist.sh sim_models.py write_netlist.tcl) \
                 $(VIEWS_SCRIPTS)/power.sh $(VIEWS_DESIGN) $(sort $(wildcard $(dir $(VIEWS_DESIGN))tb/*.sv)) \
                 $(ROOT)/tb/runs.txt $(VIEWS_RTL)
READ_SOURCES  := $(VIEWS_SCRIPTS)/readback.tcl $(VIEWS_SCRIPTS)/readback_gds.py

# Hash of files and settings, and the stamp that it names
views_hash  = $(call hash,$(1),$(strip $(2)))
views_stamp = $(VIEWS_STAMPS)/$(1)-$(VIEWS_HASH_$(1))

VIEWS_HASH_hge_top.ports := $(call views_hash,$(VIEWS_RTL) $(VIEWS_SCRIPTS)/ports.tcl)
VIEWS_HASH_hge_top.gds   := $(VIEWS_GDS_SUM)
VIEWS_HASH_hge_top.lef   := $(call views_hash,$(VIEWS_SCRIPTS)/abstract.tcl,$(VIEWS_DATABASE_SUM))
VIEWS_HASH_hge_top.v     := $(call views_hash,$(VIEWS_SCRIPTS)/netlist.tcl,$(VIEWS_DATABASE_SUM))

$(foreach corner,$(VIEWS_CORNERS), \
  $(eval VIEWS_HASH_hge_top_$(corner).spef := \
    $(call views_hash,$(VIEWS_SCRIPTS)/extract.tcl,$(VIEWS_DATABASE_SUM) $(corner))) \
  $(eval VIEWS_HASH_hge_top_$(corner).lib := \
    $(call views_hash,$(VIEWS_SCRIPTS)/liberty.tcl $(VIEWS_SDC_func),$(VIEWS_HASH_hge_top_$(corner).spef))))

$(foreach mode,$(VIEWS_MODES), \
  $(eval VIEWS_HASH_hge_top_$(mode).sdc := \
    $(call views_hash,$(VIEWS_SCRIPTS)/constraints.tcl $(VIEWS_SDC_$(mode)), \
                      $(VIEWS_HASH_hge_top_slow.spef) $(VIEWS_HASH_hge_top_fast.spef))))

VIEWS_HASH_hge_top_power := $(call views_hash,$(POWER_SOURCES) $(VIEWS_SDC),$(VIEWS_HASH_hge_top_slow.spef))
VIEWS_HASH_read_power    := $(call views_hash,$(VIEWS_SCRIPTS)/readback_power.py,$(VIEWS_HASH_hge_top_power))

# The SPEF and SDC are read against the netlist view
$(foreach view,$(notdir $(VIEW_READ)), \
  $(eval VIEWS_HASH_read_$(view) := \
    $(call views_hash,$(READ_SOURCES),$(VIEWS_HASH_$(view)) $(VIEWS_HASH_hge_top.ports) \
                                      $(VIEWS_HASH_hge_top.v) $(VIEWS_SUPPLIES))))

# ---------------------------------------------------------------------------
# Recipe parts
# ---------------------------------------------------------------------------

# Own scripts in the flow's environment, logs kept with the views
views_run = $(ORFS) NUM_CORES=$(VIEWS_THREADS) LOG_DIR=$(VIEWS_FOLDER)/logs \
            run RUN_SCRIPT=$(VIEWS_SCRIPTS)/$(1) RUN_LOG_NAME_STEM=$(2)

# Each step writes a partial file, which becomes the view only once the step
# has passed and the file has content. Its wall time goes to the logs.
define views_start
	rm -f $@ $@.partial
	mkdir -p $(@D) $(VIEWS_FOLDER)/logs
	date +%s > $(VIEWS_FOLDER)/logs/$(@F).started
endef

define views_keep
	test -s $@.partial || { echo "views: $(@F) is empty" >&2; exit 1; }
	mv $@.partial $@
	echo $$(( $$(date +%s) - $$(cat $(VIEWS_FOLDER)/logs/$(@F).started) )) > $(VIEWS_FOLDER)/logs/$(@F).seconds
endef

# A new stamp replaces the file's older stamps
$(VIEWS_STAMPS)/%:
	mkdir -p $(@D)
	name=$(@F); rm -f $(@D)/$${name%-*}-*
	touch $@

# ---------------------------------------------------------------------------
# Targets
# ---------------------------------------------------------------------------

.PHONY: views-all views-gds views-lef views-netlist views-spef views-liberty views-sdc views-power views-readback

views-all:      $(VIEWS_FOLDER)/manifest.txt
views-gds:      $(VIEW_GDS)
views-lef:      $(VIEW_LEF)
views-netlist:  $(VIEW_NETLIST)
views-spef:     $(VIEW_SPEF)
views-liberty:  $(VIEW_LIBERTY)
views-sdc:      $(VIEW_SDC)
views-power:    $(VIEW_POWER)
views-readback: $(VIEW_READ:$(VIEWS_FOLDER)/%=$(VIEWS_READ)/%.txt) $(VIEW_POWER_READ)

# ---------------------------------------------------------------------------
# Layout
# ---------------------------------------------------------------------------

$(VIEW_GDS): $(call views_stamp,hge_top.gds) | $(VIEWS_GDS)
	$(views_start)
	cp $(VIEWS_GDS) $@.partial
	test "$$(sha256sum < $@.partial | cut -d ' ' -f 1)" = $(VIEWS_GDS_SUM) \
	  || { echo "views: $(VIEWS_GDS) changed while it was copied" >&2; exit 1; }
	$(views_keep)

$(VIEW_LEF): $(call views_stamp,hge_top.lef) | $(VIEWS_DATABASE)
	$(views_start)
	HGE_DATABASE=$(VIEWS_DATABASE) HGE_VIEW=$@.partial \
	  $(call views_run,abstract.tcl,views_abstract)
	$(views_keep)

$(VIEW_NETLIST): $(call views_stamp,hge_top.v) | $(VIEWS_DATABASE)
	$(views_start)
	HGE_DATABASE=$(VIEWS_DATABASE) HGE_VIEW=$@.partial \
	  $(call views_run,netlist.tcl,views_netlist)
	$(views_keep)

# ---------------------------------------------------------------------------
# Parasitics and timing models, one session for each corner
# ---------------------------------------------------------------------------

define views_corner_rules
$(VIEWS_FOLDER)/hge_top_$(1).spef: $(call views_stamp,hge_top_$(1).spef) | $(VIEWS_DATABASE)
	$$(views_start)
	HGE_DATABASE=$(VIEWS_DATABASE) HGE_CORNER=$(1) HGE_VIEW=$$@.partial \
	  $$(call views_run,extract.tcl,views_extract_$(1))
	grep -q '^\*D_NET' $$@.partial || { echo "views: $$(@F) holds no net" >&2; exit 1; }
	$$(views_keep)

$(VIEWS_FOLDER)/hge_top_$(1).lib: $(call views_stamp,hge_top_$(1).lib) \
                                  | $(VIEWS_FOLDER)/hge_top_$(1).spef $(VIEWS_DATABASE)
	$$(views_start)
	HGE_DATABASE=$(VIEWS_DATABASE) HGE_CORNER=$(1) HGE_SPEF=$(VIEWS_FOLDER)/hge_top_$(1).spef \
	HGE_FUNC_SDC=$(VIEWS_SDC_func) HGE_VIEW=$$@.partial \
	  $$(call views_run,liberty.tcl,views_liberty_$(1))
	grep -q 'timing_type : setup_rising' $$@.partial || { echo "views: $$(@F) has no setup arc" >&2; exit 1; }
	$$(views_keep)
endef
$(foreach corner,$(VIEWS_CORNERS),$(eval $(call views_corner_rules,$(corner))))

# ---------------------------------------------------------------------------
# Constraints, one file for each mode
# ---------------------------------------------------------------------------

define views_mode_rules
$(VIEWS_FOLDER)/hge_top_$(1).sdc: $(call views_stamp,hge_top_$(1).sdc) \
                                  | $(VIEW_SPEF) $(VIEWS_DATABASE)
	$$(views_start)
	HGE_DATABASE=$(VIEWS_DATABASE) HGE_MODE_SDC=$(VIEWS_SDC_$(1)) \
	HGE_SLOW_SPEF=$(VIEWS_FOLDER)/hge_top_slow.spef HGE_FAST_SPEF=$(VIEWS_FOLDER)/hge_top_fast.spef \
	HGE_VIEW=$$@.partial \
	  $$(call views_run,constraints.tcl,views_constraints_$(1))
	grep -q '^create_clock' $$@.partial || { echo "views: $$(@F) creates no clock" >&2; exit 1; }
	$$(views_keep)
endef
$(foreach mode,$(VIEWS_MODES),$(eval $(call views_mode_rules,$(mode))))

# ---------------------------------------------------------------------------
# Power at full, quarter and idle load
# ---------------------------------------------------------------------------

# The bench's activity on the netlist of the database, with the slow SPEF
# view, which holds the kit's only (typical) extraction
$(VIEW_POWER) &: $(call views_stamp,hge_top_power) \
                 | $(VIEWS_FOLDER)/hge_top_slow.spef $(VIEWS_DATABASE) $(VIEWS_SDC)
	mkdir -p $(VIEWS_FOLDER)/logs
	started=$$(date +%s); \
	HGE_DESIGN=$(VIEWS_DESIGN) bash $(VIEWS_SCRIPTS)/power.sh $(VIEWS_DATABASE) $(VIEWS_FOLDER)/hge_top_slow.spef $(VIEWS_SDC) \
	  $(VIEWS_FOLDER) $(VIEWS_WORK)/power; \
	for file in $(notdir $(VIEW_POWER)); do \
	  echo $$(( $$(date +%s) - started )) > $(VIEWS_FOLDER)/logs/$$file.seconds; \
	done

# ---------------------------------------------------------------------------
# Read-back
# ---------------------------------------------------------------------------

# Each view is read by the tool that a top would read it with, and its
# ports are held to those of the RTL. This checks the views only.
$(VIEW_PORTS): $(call views_stamp,hge_top.ports)
	$(views_start)
	HGE_LIBERTY="$(wildcard $(VIEWS_PLATFORM)/lib/NLDM/asap7sc7p5t_SEQ_*VT_SS_nldm_*.lib*) \
	             $(wildcard $(VIEWS_PLATFORM)/lib/NLDM/fakeram*.lib)" \
	HGE_RTL="$(VIEWS_RTL)" HGE_TOP=hge_top HGE_PORTS=$@.partial \
	  yosys -q -l $(VIEWS_FOLDER)/logs/views_ports.log -c $(VIEWS_SCRIPTS)/ports.tcl
	$(views_keep)

# The power reports against the views' database and SPEF, and the ratios
# against the reports
$(VIEW_POWER_READ) &: $(call views_stamp,read_power) | $(VIEW_POWER)
	mkdir -p $(VIEWS_READ) $(VIEWS_FOLDER)/logs
	rm -f $(VIEW_POWER_READ)
	$(VIEWS_PYTHON) $(VIEWS_SCRIPTS)/readback_power.py $(VIEWS_FOLDER) $(VIEWS_DATABASE) \
	  $(VIEWS_FOLDER)/hge_top_slow.spef $(VIEWS_READ) 2>&1 | tee $(VIEWS_FOLDER)/logs/views_read_power.log

views_read_args = HGE_VIEW=$(1) HGE_PORTS=$(VIEW_PORTS) HGE_SUPPLIES="$(VIEWS_SUPPLIES)" HGE_RESULT=$(2).partial

$(VIEWS_READ)/hge_top.gds.txt: $(call views_stamp,read_hge_top.gds) \
                               | $(VIEW_GDS) $(VIEW_PORTS)
	$(views_start)
	$(VIEWS_PYTHON) $(VIEWS_SCRIPTS)/readback_gds.py $(VIEW_GDS) $(VIEW_PORTS) $(VIEWS_DESIGN) $@.partial \
	  --top hge_top --supplies $(VIEWS_SUPPLIES) 2>&1 | tee $(VIEWS_FOLDER)/logs/views_read_hge_top.gds.log
	$(views_keep)

# $(1) view, $(2) kind, $(3) further settings
define views_read_rule
$(VIEWS_READ)/$(notdir $(1)).txt: $(call views_stamp,read_$(notdir $(1))) \
                                  | $(1) $(VIEW_PORTS) $(VIEW_NETLIST)
	$$(views_start)
	$(call views_read_args,$(1),$$@) HGE_KIND=$(2) $(3) \
	  $$(call views_run,readback.tcl,views_read_$(notdir $(1)))
	$$(views_keep)
endef

$(eval $(call views_read_rule,$(VIEW_LEF),lef))
$(eval $(call views_read_rule,$(VIEW_NETLIST),netlist,HGE_CORNER=slow))
$(foreach corner,$(VIEWS_CORNERS), \
  $(eval $(call views_read_rule,$(VIEWS_FOLDER)/hge_top_$(corner).lib,liberty)) \
  $(eval $(call views_read_rule,$(VIEWS_FOLDER)/hge_top_$(corner).spef,spef,HGE_CORNER=$(corner) HGE_NETLIST=$(VIEW_NETLIST))))
$(foreach mode,$(VIEWS_MODES), \
  $(eval $(call views_read_rule,$(VIEWS_FOLDER)/hge_top_$(mode).sdc,sdc,HGE_NETLIST=$(VIEW_NETLIST))))

# ---------------------------------------------------------------------------
# Manifest
# ---------------------------------------------------------------------------

# Written on every run, since it names the checkout's commit. Power comes
# first in the list, so that it starts as soon as the slow SPEF is there.
.PHONY: views-manifest
$(VIEWS_FOLDER)/manifest.txt: views-manifest $(VIEW_POWER) $(VIEW_FILES) $(VIEW_READ:$(VIEWS_FOLDER)/%=$(VIEWS_READ)/%.txt) \
                              $(VIEW_POWER_READ)
	$(views_start)
	commit=$$(git -C $(ROOT) rev-parse --short=7 HEAD 2> /dev/null || echo unknown); \
	changes=$$(git -C $(ROOT) --no-optional-locks status --porcelain --untracked-files=no 2> /dev/null | wc -l); \
	database="$(notdir $(VIEWS_DATABASE)) $(shell echo $(VIEWS_DATABASE_SUM) | cut -c1-16)"; \
	gds="$(notdir $(VIEWS_GDS)) $(shell echo $(VIEWS_GDS_SUM) | cut -c1-16)"; \
	{ echo "Hand-off views of hge_top"; \
	  echo; \
	  echo "commit      $$commit$$( [ "$$changes" -eq 0 ] || echo ", with $$changes changed tracked files")"; \
	  echo "database    $(VIEWS_DATABASE), sha256 $(VIEWS_DATABASE_SUM)"; \
	  echo "gds         $(VIEWS_GDS), sha256 $(VIEWS_GDS_SUM)"; \
	  echo "note        slow and fast SPEF carry the same parasitics: the kit has one extraction rule set"; \
	  echo "note        SRAM power is an estimate: the kit's SRAM Liberty models are typical-only"; \
	  echo "note        the GDS holds the SRAMs as empty cells: the kit has no SRAM layout"; \
	  echo; \
	  printf '%-28s %10s  %-16s  %-28s %7s  %s\n' file bytes sha256 "built from" seconds "read back"; \
	  for file in $(notdir $(VIEW_FILES)); do \
	    case $$file in *.gds) source=$$gds;; *) source=$$database;; esac; \
	    seconds=$$(cat $(VIEWS_FOLDER)/logs/$$file.seconds 2> /dev/null || echo -); \
	    read=$$(cat $(VIEWS_READ)/$$file.txt); \
	    printf '%-28s %10s  %-16s  %-28s %7s  %s\n' $$file $$(stat -c %s $(VIEWS_FOLDER)/$$file) \
	      $$(sha256sum < $(VIEWS_FOLDER)/$$file | cut -c1-16) "$$source" "$$seconds" "$$read"; \
	  done; } > $@.partial
	$(views_keep)

views-manifest:

endif
