# Least pT per class, as an ECO on the routed top of release 1.1
#
# The frozen design's RTL, bench, model and tests stay as released. The
# change is a set of patches in eco/pt_min, applied here to a copy.



pt_min_DIR := $(BUILD)/eco/pt_min
pt_min_SRC := $(pt_min_DIR)/src
pt_min_PATCHES := $(sort $(wildcard eco/pt_min/*.patch))
pt_min_FROZEN := design.json $(shell find rtl tb model tests -type f -not -path '*/__pycache__/*' | sort)

# Copy of the frozen sources with the patches applied, and a design file
# whose paths point into the copy. The copy's scripts find the simulator's
# wrapper through a link to tools/.
$(pt_min_DIR)/src.stamp: FORCE
	$(call write_stamp,$(pt_min_FROZEN) $(pt_min_PATCHES) scripts/eco_design.py,)

$(pt_min_DIR)/design.json: $(pt_min_DIR)/src.stamp
	@echo "== iso_top_pt_min: patched sources"
	rm -rf $(pt_min_SRC)
	mkdir -p $(pt_min_SRC)
	cp --parents $(pt_min_FROZEN) $(pt_min_SRC)/
	for patch in $(pt_min_PATCHES); do \
	  echo "applying $$patch"; \
	  patch -d $(pt_min_SRC) -p1 --forward --no-backup-if-mismatch --quiet < $$patch || exit 1; \
	done
	ln -s $(CURDIR)/tools $(pt_min_SRC)/tools
	$(PYTHON) scripts/eco_design.py $(pt_min_SRC)/design.json --prefix $(pt_min_SRC) --out $@

.PHONY: iso_top_pt_min-src
iso_top_pt_min-src: $(pt_min_DIR)/design.json

# Synthesis of the patched RTL, with the top's settings. This netlist is
# the sign-off's reference for the ECO's equivalence.
pt_min_TOP_DIR := $(pt_min_DIR)/iso_top
pt_min_RTL = $(filter-out $(addprefix $(pt_min_SRC)/,$(iso_top_BOXED_RTL)),$(shell $(PYTHON) -c \
  "import json; print(' '.join(json.load(open('$(pt_min_DIR)/design.json'))['files']))"))

$(pt_min_TOP_DIR)/%: SYNTH_LIBERTY = $(iso_top_SYNTH_LIBERTY)
$(pt_min_TOP_DIR)/%: SYNTH_LEF = $(iso_top_SYNTH_LEF)
$(pt_min_TOP_DIR)/%: CELL_LEFS = $(iso_top_CELL_LEFS)
$(pt_min_TOP_DIR)/%: LIBERTY_SLOW = $(iso_top_LIBERTY_SLOW)
$(pt_min_TOP_DIR)/%: LIBERTY_FAST = $(iso_top_LIBERTY_FAST)
$(pt_min_TOP_DIR)/%: DONT_USE = $(iso_top_DONT_USE)

$(pt_min_TOP_DIR)/synth.stamp: $(pt_min_DIR)/design.json FORCE
	$(call write_stamp,$(pt_min_RTL) $(iso_top_SDC) $(iso_top_SDC_PARTS) $(iso_top_VIEWS) $(SYNTH_SCRIPT),SYNTH_VERSION SYNTH_LIBERTY SYNTH_LEF DONT_USE TIE_HIGH TIE_LOW)

$(pt_min_TOP_DIR)/synth/iso_top.v: $(pt_min_TOP_DIR)/synth.stamp
	@echo "== iso_top_pt_min: synthesis"
	@mkdir -p $(@D)
	$(call SYNTH_RUN,$(@D)) iso_top $(iso_top_SDC) $(@D) $(pt_min_RTL) > $(pt_min_TOP_DIR)/synth.log 2>&1 \
	  || { tail -20 $(pt_min_TOP_DIR)/synth.log; exit 1; }
	@$(SYNTH_SUMMARY) $(pt_min_TOP_DIR)/synth.log

.PHONY: iso_top_pt_min-synth
iso_top_pt_min-synth: $(pt_min_TOP_DIR)/synth/iso_top.v

# The routed start's netlist with the changed cones of the new synthesis
# copied in, the registers matched by name, and the gates that drive
# nothing now swept
$(pt_min_TOP_DIR)/splice.stamp: $(pt_min_TOP_DIR)/synth/iso_top.v $(iso_top_DIR)/final.odb FORCE
	$(call write_stamp,$< $(iso_top_DIR)/final.v $(iso_top_DIR)/synth/iso_top.v scripts/eco_splice.py scripts/netlist.py,CELL_LEFS)

$(pt_min_TOP_DIR)/spliced.v: $(pt_min_TOP_DIR)/splice.stamp
	@echo "== iso_top_pt_min: splice"
	$(PYTHON) scripts/eco_splice.py --routed $(iso_top_DIR)/final.v --old $(iso_top_DIR)/synth/iso_top.v \
	  --new $(pt_min_TOP_DIR)/synth/iso_top.v --lef $(iso_top_CELL_LEFS) --scan-flop $(pt_min_SCAN_FLOP) \
	  --out $@ --record $(pt_min_TOP_DIR)/splice.json > $(pt_min_TOP_DIR)/splice.log 2>&1 \
	  || { tail -20 $(pt_min_TOP_DIR)/splice.log; exit 1; }
	@grep -v "^eco_splice:   " $(pt_min_TOP_DIR)/splice.log

# The ECO on the routed start: the spliced netlist taken in, new cells
# legalized with every start cell locked, new scan flops stitched in front
# of their nearest start flop, the changed nets routed, and the new paths
# repaired on extracted wires at the ends that miss. Setup aims at 55 ps and
# hold at 12 ps, as at the start's own routing.
pt_min_SCAN_FLOP := SDFHx1_ASAP7_75t_R
pt_min_ECO_SETTINGS := ROUTING_LAYERS HOLD_CELLS FILL_CELLS SCAN_FLOP CLOCK_PORT CLOCK_GATE SETUP_MARGIN HOLD_MARGIN \
  SLEW_MARGIN TAP_BUFFER CLOCK_TAP_BUFFER
pt_min_ROUTING_LAYERS := $(iso_top_ROUTING_LAYERS)
pt_min_HOLD_CELLS := $(iso_top_HOLD_CELLS)
pt_min_FILL_CELLS := $(iso_top_FILL_CELLS)
pt_min_CLOCK_PORT := clk
pt_min_CLOCK_GATE := ICGx4_ASAP7_75t_R
pt_min_TAP_BUFFER := BUFx2_ASAP7_75t_R
pt_min_CLOCK_TAP_BUFFER := BUFx4_ASAP7_75t_L
pt_min_SETUP_MARGIN := $(iso_top_ROUTE_SETUP_MARGIN)
pt_min_HOLD_MARGIN := $(iso_top_ROUTE_HOLD_MARGIN)
pt_min_SLEW_MARGIN := $(iso_top_SLEW_MARGIN)
pt_min_ECO_SCRIPTS := flow/eco/pt_min.tcl flow/common/open.tcl flow/common/reports.tcl flow/top/clock_report.tcl \
  flow/top/repair.tcl $(iso_top_HOOKS) tools/function_eco_hooks.tcl

$(pt_min_TOP_DIR)/final.stamp: $(pt_min_TOP_DIR)/spliced.v $(iso_top_DIR)/final.odb FORCE
	$(call write_stamp,$(filter-out FORCE,$^) $(iso_top_SDC) $(pt_min_ECO_SCRIPTS),PNR_VERSION $(KIT_SETTINGS) $(addprefix pt_min_,$(pt_min_ECO_SETTINGS)))

$(pt_min_TOP_DIR)/final.odb: $(pt_min_TOP_DIR)/final.stamp
	@echo "== iso_top_pt_min: ECO"
	env $(foreach setting,$(pt_min_ECO_SETTINGS),$(setting)='$(pt_min_$(setting))') \
	  LEVEL=iso_top SDC_FILE=$(iso_top_SDC) STAGE_DIR=$(pt_min_TOP_DIR) START_DB=$(iso_top_DIR)/final.odb \
	  ECO_NETLIST=$(pt_min_TOP_DIR)/spliced.v FUNCTION_ECO_HOOKS=tools/function_eco_hooks.tcl \
	  $(PNR_RUN) -log $(pt_min_TOP_DIR)/eco.log flow/eco/pt_min.tcl > /dev/null \
	  || { tail -20 $(pt_min_TOP_DIR)/eco.log; exit 1; }

.PHONY: iso_top_pt_min-eco
iso_top_pt_min-eco: $(pt_min_TOP_DIR)/final.odb

# GDS of the ECO's database with the cells' and the tiles' layouts, as for
# the start
pt_min_GDS := $(pt_min_TOP_DIR)/final/iso_top.gds

$(pt_min_TOP_DIR)/gds.stamp: $(pt_min_TOP_DIR)/final.odb FORCE
	$(call write_stamp,$< $(iso_top_TILE_GDS) scripts/merge_gds.py,CELL_LEFS iso_top_CELL_GDS)

$(pt_min_TOP_DIR)/final/klayout.lyt: $(pt_min_TOP_DIR)/final.odb
	@mkdir -p $(@D)
	$(GDS_TECH_WRITE) --template $(PLATFORM_DIR)/KLayout/asap7.lyt --output $@ \
	  --lef-files $(TECH_LEF) $(iso_top_CELL_LEFS) --reference-dir $(pt_min_TOP_DIR)

$(pt_min_GDS): $(pt_min_TOP_DIR)/gds.stamp $(pt_min_TOP_DIR)/final/klayout.lyt
	@echo "== iso_top_pt_min: GDS"
	$(PYTHON_EXE) scripts/merge_gds.py --tech $(pt_min_TOP_DIR)/final/klayout.lyt --def $(pt_min_TOP_DIR)/final.def \
	  --top iso_top --cells $(iso_top_CELL_GDS) --blocks $(iso_top_TILE_GDS) --allow-empty fakeram7_64x256 \
	  --out $@ > $(pt_min_TOP_DIR)/gds.log 2>&1 || { tail -20 $(pt_min_TOP_DIR)/gds.log; exit 1; }
	@tail -3 $(pt_min_TOP_DIR)/gds.log

# Views for the chip from the ECO's layout: the abstract, the netlist, and
# Liberty at each corner, made as the start's
pt_min_VIEW_DIR := $(pt_min_TOP_DIR)/views
pt_min_HANDOFF_VIEWS := $(pt_min_VIEW_DIR)/iso_top.lef $(pt_min_VIEW_DIR)/iso_top.v \
  $(foreach corner,$(iso_top_VIEW_CORNERS),$(pt_min_VIEW_DIR)/iso_top_$(corner).lib)

$(pt_min_TOP_DIR)/%: CELL_LEFS = $(iso_top_CELL_LEFS)

$(pt_min_VIEW_DIR)/views.stamp: $(pt_min_TOP_DIR)/final.odb FORCE
	$(call write_stamp,$< flow/top/views.tcl,PNR_VERSION iso_top_FILL_CELLS)

$(pt_min_VIEW_DIR)/iso_top_blocked.lef $(pt_min_VIEW_DIR)/iso_top.v &: $(pt_min_VIEW_DIR)/views.stamp
	env LEVEL=iso_top STAGE_DIR=$(pt_min_TOP_DIR) START_STAGE=final VIEW_DIR=$(pt_min_VIEW_DIR) \
	  FILL_CELLS='$(iso_top_FILL_CELLS)' \
	  $(PNR_RUN) -log $(pt_min_VIEW_DIR)/views.log flow/top/views.tcl > /dev/null \
	  || { tail -20 $(pt_min_VIEW_DIR)/views.log; exit 1; }

$(pt_min_VIEW_DIR)/iso_top.lef: $(pt_min_VIEW_DIR)/iso_top_blocked.lef scripts/abstract_m7.py
	$(PYTHON) scripts/abstract_m7.py $< --def $(pt_min_TOP_DIR)/final.def --tech-lef $(TECH_LEF) --out $@

pt_min_VIEW_SDC := $(pt_min_VIEW_DIR)/iso_top_views.sdc
pt_min_VIEW_SPEF := $(pt_min_VIEW_DIR)/iso_top.spef

$(pt_min_VIEW_SDC): $(iso_top_SDC)
	@mkdir -p $(@D)
	grep -v "^set_driving_cell" $< > $@
	@! grep -q "set_driving_cell" $@

$(pt_min_VIEW_SPEF): $(pt_min_TOP_DIR)/final.odb flow/handoff_spef.tcl
	@mkdir -p $(@D)
	env LEVEL=iso_top DEF_FILE=$(pt_min_TOP_DIR)/final.def SPEF_FILE=$@ CELL_LEFS='$(iso_top_CELL_LEFS)' \
	  LIBERTY_SLOW='$(iso_top_LIBERTY_SLOW)' \
	  $(SPEF_RUN) -log $(pt_min_VIEW_DIR)/spef.log flow/handoff_spef.tcl > /dev/null \
	  || { tail -20 $(pt_min_VIEW_DIR)/spef.log; exit 1; }

$(pt_min_VIEW_DIR)/liberty.stamp: $(pt_min_TOP_DIR)/final.odb $(pt_min_VIEW_SPEF) FORCE
	$(call write_stamp,$< $(pt_min_VIEW_SPEF) $(iso_top_SDC) $(TILE_VIEW_DIR)/iso_tile_ss.lib \
	  $(TILE_VIEW_DIR)/iso_tile_tt.lib $(TILE_VIEW_DIR)/iso_tile_ff.lib flow/top/liberty.tcl,PNR_VERSION \
	  iso_top_REPAIR_VT SRAM_LIB)

$(pt_min_VIEW_DIR)/iso_top_%.lib: $(pt_min_VIEW_DIR)/liberty.stamp $(pt_min_VIEW_SDC)
	env LEVEL=iso_top STAGE_DIR=$(pt_min_TOP_DIR) START_STAGE=final VIEW_CORNER=$* \
	  VIEW_SDC=$(pt_min_VIEW_SDC) VIEW_FILE=$@ VIEW_SPEF=$(pt_min_VIEW_SPEF) \
	  VIEW_LIBERTY='$(call top_view_liberty,$(subst ss,SS,$(subst tt,TT,$(subst ff,FF,$*))),$*)' \
	  $(PNR_RUN) -log $(pt_min_VIEW_DIR)/liberty_$*.log flow/top/liberty.tcl > /dev/null \
	  || { tail -20 $(pt_min_VIEW_DIR)/liberty_$*.log; exit 1; }
	@cat $(pt_min_TOP_DIR)/reports/view_$*.slack.rpt

# Picture of the ECO's placement with its new cells in red
$(pt_min_TOP_DIR)/route.png: $(pt_min_TOP_DIR)/final.odb scripts/eco_picture.py
	$(PYTHON_EXE) scripts/eco_picture.py $(pt_min_TOP_DIR)/final.def --lef $(iso_top_CELL_LEFS) \
	  --mark $(pt_min_TOP_DIR)/reports/eco_added.txt --out $@ --width 900

.PHONY: iso_top_pt_min-gds iso_top_pt_min-views iso_top_pt_min-picture iso_top_pt_min-signoff
iso_top_pt_min-gds: $(pt_min_GDS)
iso_top_pt_min-views: $(pt_min_HANDOFF_VIEWS)
iso_top_pt_min-picture: $(pt_min_TOP_DIR)/route.png

iso_top_pt_min-signoff: $(pt_min_GDS) $(pt_min_HANDOFF_VIEWS)
	signoff run signoff/iso_top_pt_min.toml -j 8

# The hand-off views of the release's top come from the ECO's layout
iso_top_HANDOFF_SOURCE := $(pt_min_TOP_DIR)

handoff-iso_top-views: iso_top-gds iso_top_pt_min-gds iso_top_pt_min-views
	$(call handoff_views,iso_top)
	cp $(pt_min_GDS) $(pt_min_HANDOFF_VIEWS) $(HANDOFF_DIR)/iso_top/
	@ls -l $(HANDOFF_DIR)/iso_top

# The ECO's own checks within make signoff: the per-endpoint comparison
# with the start, the crosstalk bound at each level, and the own checks of
# the ECO's top
SIGNOFF_ECO_CHECKS := endpoint-compare crosstalk crosstalk-pt_min checks-pt_min

# The crosstalk bound of the release's top, beside that of release 1.1
.PHONY: crosstalk-pt_min
crosstalk-pt_min:
	$(MAKE) crosstalk CROSSTALK_TOP=$(pt_min_TOP_DIR)

# Trials of crosstalk cures on a copy of the ECO's database, outside the
# release's layout: twice the spacing on the nets that the bound's records
# list on failing paths, with TRIAL_REPAIR=1 repair on the routed wires, and
# the bound of the result (runs/crosstalk.rst)
TRIAL_NAME ?= spacing_trial
TRIAL_RECORDS ?= $(CHECKS_DIR)/crosstalk/crosstalk.json
TRIAL_PARTS ?= data clock
TRIAL_REPAIR ?= 0
pt_min_TRIAL_DIR = $(pt_min_DIR)/$(TRIAL_NAME)
pt_min_TRIAL_ENV = LEVEL=iso_top SDC_FILE=$(iso_top_SDC) CELL_LEFS='$(iso_top_CELL_LEFS)' \
  LIBERTY_SLOW='$(iso_top_LIBERTY_SLOW)' LIBERTY_FAST='$(iso_top_LIBERTY_FAST)' DONT_USE='$(iso_top_DONT_USE)' \
  ROUTING_LAYERS='$(pt_min_ROUTING_LAYERS)' FILL_CELLS='$(pt_min_FILL_CELLS)' HOLD_CELLS='$(pt_min_HOLD_CELLS)' \
  SETUP_MARGIN=$(pt_min_SETUP_MARGIN) HOLD_MARGIN=$(pt_min_HOLD_MARGIN)

.PHONY: crosstalk-spacing-trial
crosstalk-spacing-trial:
	@mkdir -p $(pt_min_TRIAL_DIR)/spaced
	$(PYTHON) scripts/crosstalk_nets.py $(TRIAL_RECORDS) --parts $(TRIAL_PARTS) --out $(pt_min_TRIAL_DIR)/nets.txt
	env $(pt_min_TRIAL_ENV) STAGE_DIR=$(pt_min_TRIAL_DIR)/spaced START_DB=$(pt_min_TOP_DIR)/final.odb \
	  NET_LIST=$(pt_min_TRIAL_DIR)/nets.txt $(PNR_RUN) -log $(pt_min_TRIAL_DIR)/spacing.log flow/eco/spacing_trial.tcl > /dev/null
	@grep "^trial:" $(pt_min_TRIAL_DIR)/spacing.log
	if [ "$(TRIAL_REPAIR)" = 1 ]; then \
	  mkdir -p $(pt_min_TRIAL_DIR)/repaired; \
	  env $(pt_min_TRIAL_ENV) STAGE_DIR=$(pt_min_TRIAL_DIR)/repaired START_DB=$(pt_min_TRIAL_DIR)/spaced/final.odb \
	    $(PNR_RUN) -log $(pt_min_TRIAL_DIR)/repair.log flow/eco/repair_trial.tcl > /dev/null; \
	fi
	$(MAKE) crosstalk CROSSTALK_TOP=$(pt_min_TRIAL_DIR)/$(if $(filter 1,$(TRIAL_REPAIR)),repaired,spaced) \
	  CROSSTALK_DIR=$(pt_min_TRIAL_DIR)/bound CROSSTALK_ARGS="--report-only --levels iso_top"
