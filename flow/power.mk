# ============================================================================
# power.mk
# Standard-cell power at full, quarter and idle load
# ============================================================================

POWER_DATABASE  ?= $(RESULTS)/6_final.odb
POWER_FOLDER    ?= $(ROOT)/build/power
POWER_EXTRACTED := $(POWER_FOLDER)/$(basename $(notdir $(POWER_DATABASE))).spef
POWER_SPEF      ?= $(POWER_EXTRACTED)

.PHONY: power
power: $(POWER_SPEF)
	HGE_POWER_REPORTS=$(POWER_FOLDER) bash $(ROOT)/scripts/power_loads.sh $(POWER_DATABASE) $(POWER_SPEF)

# Parasitics extracted from the routed database, unless a SPEF is given
$(POWER_EXTRACTED): $(POWER_DATABASE)
	mkdir -p $(@D)
	HGE_DATABASE=$< HGE_SPEF=$@.partial HGE_PLATFORM=$(FLOW_HOME)/platforms/asap7 \
	  timeout 3600 openroad -exit -no_splash -threads 4 $(ROOT)/scripts/power_extract.tcl
	mv $@.partial $@
