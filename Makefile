# Waitara-ISO implementation flow

include tools/tools.mk

SHELL := /bin/bash
.SHELLFLAGS := -eo pipefail -c
.DELETE_ON_ERROR:
.PHONY: FORCE

BUILD := build

# Kit
PLATFORM_DIR := $(FLOW_HOME)/platforms/asap7
LIB_DIR      := $(PLATFORM_DIR)/lib/NLDM
TECH_LEF     := $(PLATFORM_DIR)/lef/asap7_tech_1x_201209.lef

# Threshold flavours by stage. Synthesis maps to RVT and LVT. Repair may
# take SLVT too (add S) as long as SLVT stays at most 28% of the cells.
SYNTH_VT  := R L
REPAIR_VT := R L

cell_lef = $(PLATFORM_DIR)/lef/asap7sc7p5t_28_$(subst S,SL,$(1))_1x_220121a.lef
liberty  = $(foreach vt,$(1),$(foreach group,AO_$(vt)VT_$(2)_nldm_211120.lib.gz \
             INVBUF_$(vt)VT_$(2)_nldm_220122.lib.gz OA_$(vt)VT_$(2)_nldm_211120.lib.gz \
             SIMPLE_$(vt)VT_$(2)_nldm_211120.lib.gz SEQ_$(vt)VT_$(2)_nldm_220123.lib,\
             $(LIB_DIR)/asap7sc7p5t_$(group)))

export PLATFORM_DIR TECH_LEF
export CELL_LEFS      = $(foreach vt,$(REPAIR_VT),$(call cell_lef,$(vt)))
export LIBERTY_SLOW   = $(call liberty,$(REPAIR_VT),SS)
export LIBERTY_FAST   = $(call liberty,$(REPAIR_VT),FF)
export SYNTH_LIBERTY  = $(call liberty,$(SYNTH_VT),SS)
export SYNTH_LEF      = $(TECH_LEF) $(foreach vt,$(SYNTH_VT),$(call cell_lef,$(vt)))

# Cells that no step may choose: the platform's narrow cells, which crowd the
# pin access, and every flop without a scan twin, so that plain flops map to
# DFFHQN and can take SDFH after the floorplan
export DONT_USE = *x1p*_ASAP7* *xp*_ASAP7* SDF* DFFHQx4_* DFFLQ* DFFASRHQN* DHLx* DLLx*
export TIE_HIGH = TIEHIx1_ASAP7_75t_R H
export TIE_LOW  = TIELOx1_ASAP7_75t_R L
export TAP_CELL = TAPCELL_ASAP7_75t_R
export PLACE_SITE = asap7sc7p5t
export PORT_BUFFER = BUFx2_ASAP7_75t_R

# Name prefix of every spare cell and tie net, which the scan and floorplan
# checks exempt from the chains
SPARE_PREFIX := spare_
KIT_SETTINGS := TECH_LEF CELL_LEFS LIBERTY_SLOW LIBERTY_FAST DONT_USE TIE_HIGH TIE_LOW TAP_CELL PLACE_SITE PORT_BUFFER

# Stamp of a stage: a hash of its input files (1) and settings (2). The
# stamp is rewritten only when that content changes, so a stage is redone
# for a new input, never for a new date.
define write_stamp
	@mkdir -p $(@D)
	@{ $(foreach setting,$(2),echo '$(setting)=$($(setting))';) sha256sum $(1); } > $@.new
	@if cmp -s $@.new $@; then rm -f $@.new; else mv -f $@.new $@; echo "$@: inputs changed"; fi
endef

# Stages of one level; each flow/LEVEL.mk sets LEVEL_* and calls this
define level_stages
$(1)_DIR := $(BUILD)/$(1)

$$($(1)_DIR)/synth.stamp: FORCE
	$$(call write_stamp,$$($(1)_RTL) $$($(1)_SDC) $$($(1)_SDC_PARTS) $$(SYNTH_SCRIPT),SYNTH_VERSION SYNTH_LIBERTY SYNTH_LEF DONT_USE TIE_HIGH TIE_LOW)

$$($(1)_DIR)/synth/$(1).v: $$($(1)_DIR)/synth.stamp
	@echo "== $(1): synthesis"
	@mkdir -p $$(@D)
	$$(call SYNTH_RUN,$$(@D)) $(1) $$($(1)_SDC) $$(@D) $$($(1)_RTL) > $$($(1)_DIR)/synth.log 2>&1 || { tail -20 $$($(1)_DIR)/synth.log; exit 1; }
	@$$(SYNTH_SUMMARY) $$($(1)_DIR)/synth.log

$$($(1)_DIR)/floorplan.stamp: $$($(1)_DIR)/synth/$(1).v FORCE
	$$(call write_stamp,$$< $$($(1)_SDC) $$($(1)_SDC_PARTS) $$($(1)_FLOORPLAN_SCRIPTS),PNR_VERSION $$(KIT_SETTINGS) $$(addprefix $(1)_,$$($(1)_FLOORPLAN_SETTINGS)))

$$($(1)_DIR)/floorplan.odb: $$($(1)_DIR)/floorplan.stamp
	@echo "== $(1): floorplan"
	env $$(foreach setting,$$($(1)_FLOORPLAN_SETTINGS),$$(setting)='$$($(1)_$$(setting))') \
	  LEVEL=$(1) NETLIST=$$($(1)_DIR)/synth/$(1).v SDC_FILE=$$($(1)_SDC) STAGE_DIR=$$($(1)_DIR) \
	  $$(PNR_RUN) -log $$($(1)_DIR)/floorplan.log $$($(1)_FLOORPLAN_TCL) > /dev/null \
	  || { tail -20 $$($(1)_DIR)/floorplan.log; exit 1; }

$$($(1)_DIR)/place.stamp: $$($(1)_DIR)/floorplan.odb FORCE
	$$(call write_stamp,$$< $$($(1)_SDC) $$($(1)_SDC_PARTS) $$($(1)_PLACE_SCRIPTS),PNR_VERSION $$(KIT_SETTINGS) $$(addprefix $(1)_,$$($(1)_PLACE_SETTINGS)))

$$($(1)_DIR)/place.odb: $$($(1)_DIR)/place.stamp
	@echo "== $(1): placement"
	env $$(foreach setting,$$($(1)_PLACE_SETTINGS),$$(setting)='$$($(1)_$$(setting))') \
	  LEVEL=$(1) SDC_FILE=$$($(1)_SDC) STAGE_DIR=$$($(1)_DIR) \
	  $$(PNR_RUN) -log $$($(1)_DIR)/place.log $$($(1)_PLACE_TCL) > /dev/null \
	  || { tail -20 $$($(1)_DIR)/place.log; exit 1; }

.PHONY: $(1)-synth $(1)-floorplan $(1)-place $(1)-check $(1)-picture
$(1)-synth: $$($(1)_DIR)/synth/$(1).v
$(1)-floorplan: $$($(1)_DIR)/floorplan.odb
$(1)-place: $$($(1)_DIR)/place.odb $(1)-check

$(1)-check: $$($(1)_DIR)/spares.odb
	$$(PYTHON) scripts/check_floorplan.py $$($(1)_DIR)/spares.def --lef $$(CELL_LEFS) $$($(1)_CHECK_ARGS)

$(1)-picture: $$($(1)_DIR)/place.png
$$($(1)_DIR)/place.png: $$($(1)_DIR)/place.odb flow/common/picture.tcl
	PICTURE_DEF=$$($(1)_DIR)/place.def PICTURE_FILE=$$@ $$(VIEW_RUN) -log $$($(1)_DIR)/picture.log flow/common/picture.tcl > /dev/null
endef

# A layout stage after placement: level (1), stage (2), its name in the
# level's variables (3) and the stage that it starts from (4). It reads the
# database of that stage, runs LEVEL_NAME_TCL with the settings of
# LEVEL_NAME_SETTINGS and saves its own database.
define layout_stage
$$($(1)_DIR)/$(2).stamp: $$($(1)_DIR)/$(4).odb FORCE
	$$(call write_stamp,$$< $$($(1)_SDC) $$($(1)_SDC_PARTS) $$($(1)_$(3)_SCRIPTS),PNR_VERSION $$(KIT_SETTINGS) $$(addprefix $(1)_,$$($(1)_$(3)_SETTINGS)))

$$($(1)_DIR)/$(2).odb: $$($(1)_DIR)/$(2).stamp
	@echo "== $(1): $(2)"
	env $$(foreach setting,$$($(1)_$(3)_SETTINGS),$$(setting)='$$($(1)_$$(setting))') \
	  LEVEL=$(1) SDC_FILE=$$($(1)_SDC) STAGE_DIR=$$($(1)_DIR) START_STAGE=$(4) \
	  $$(PNR_RUN) -log $$($(1)_DIR)/$(2).log $$($(1)_$(3)_TCL) > /dev/null \
	  || { tail -20 $$($(1)_DIR)/$(2).log; exit 1; }

.PHONY: $(1)-$(2)
$(1)-$(2): $$($(1)_DIR)/$(2).odb
endef

PYTHON ?= python3
COMMON_SCRIPTS := $(wildcard flow/common/*.tcl) $(PNR_HOOKS)
SYNTH_VERSION = $(shell $(SYNTH_TOOL) --version)
PNR_VERSION = $(shell $(PNR_TOOL) --version)

LEVELS :=
include $(sort $(wildcard flow/*.mk))

.PHONY: synth floorplan place versions
synth: $(addsuffix -synth,$(LEVELS))
floorplan: $(addsuffix -floorplan,$(LEVELS))
place: $(addsuffix -place,$(LEVELS))

versions:
	@$(TOOL_VERSIONS)
