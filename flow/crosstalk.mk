# Crosstalk bound of the routed levels

# Levels to time. Another top, such as an ECO's, can be given by its folder
# and DEF name, and its results then go to a folder of their own. Another
# tile is given by its folder, whose views/ the top reads unless
# CROSSTALK_TILE_VIEWS names another.
CROSSTALK_TILE ?= $(BUILD)/iso_tile
CROSSTALK_TILE_DEF ?= final.def
CROSSTALK_TILE_VIEWS ?= $(CROSSTALK_TILE)/views
CROSSTALK_TOP ?= $(BUILD)/iso_top
CROSSTALK_TOP_DEF ?= final.def
CROSSTALK_TOP_NETLIST ?= $(CROSSTALK_TOP_DEF:.def=.v)
CROSSTALK_DIR ?= $(CHECKS_DIR)/crosstalk$(if $(filter-out $(BUILD)/iso_top,$(CROSSTALK_TOP)),/$(subst /,_,$(patsubst $(BUILD)/%,%,$(CROSSTALK_TOP))))

# The top's cells and macros with the abstract of the tile that is timed
CROSSTALK_TOP_LEFS = $(filter-out $(TILE_LEF),$(iso_top_CELL_LEFS)) $(CROSSTALK_TILE_VIEWS)/iso_tile.lef

# Two sessions side by side with two threads each, and the extraction alone
# with four
CROSSTALK_JOBS := 2
CROSSTALK_STA = sta -threads 2 -no_splash -exit
CROSSTALK_OPENROAD = openroad -threads 4 -no_splash -exit
CROSSTALK_ENDPOINTS := 500

crosstalk_run = $(PYTHON) scripts/crosstalk.py --tile-dir $(CROSSTALK_TILE) --tile-def $(CROSSTALK_TILE_DEF) \
  --tile-netlist $(CROSSTALK_TILE_DEF:.def=.v) --tile-views $(CROSSTALK_TILE_VIEWS) \
  --top-dir $(CROSSTALK_TOP) --top-def $(CROSSTALK_TOP_DEF) --top-netlist $(CROSSTALK_TOP_NETLIST) \
  --tile-lefs '$(CELL_LEFS)' --top-lefs '$(CROSSTALK_TOP_LEFS)' --tech-lef $(TECH_LEF) \
  --liberty-slow '$(CHECKS_LIBERTY_SLOW)' --liberty-fast '$(CHECKS_LIBERTY_FAST)' --sram-lib $(SRAM_LIB) \
  --platform $(PLATFORM_DIR) --openroad '$(CROSSTALK_OPENROAD)' --sta '$(CROSSTALK_STA)' \
  --endpoints $(CROSSTALK_ENDPOINTS) --jobs $(CROSSTALK_JOBS)

# Tile, top and flat top under the bound, against their nominal timing. The
# top's extraction has a model chip wire on every reserved M7 track unless
# CROSSTALK_ARGS holds --model-wires off.
.PHONY: crosstalk crosstalk-merged
crosstalk:
	$(crosstalk_run) --work $(CROSSTALK_DIR) $(CROSSTALK_ARGS)

# The flat top on one extraction of both levels' layouts merged, which also
# sees the coupling between the top's wires over a tile and the tile's own
crosstalk-merged:
	$(crosstalk_run) --levels merged --work $(CROSSTALK_DIR)/merged $(CROSSTALK_ARGS)

# Self-test on the tile in func mode at SS, where it meets the bound: the
# good layout must pass, and each bad input must fail. The bad inputs are the
# good extraction with its coupling capacitors deleted, a session that reads the
# doubled coupling on early paths too, constraints whose setup uncertainty
# leaves the bound negative while the nominal still meets, a session
# summary cut in half, a session that adds the reference's arrival to the
# output delays instead of taking it off, and the top's extraction without
# model wires given as one with them.
CROSSTALK_SELFTEST_DIR := $(CHECKS_DIR)/crosstalk_selftest
CROSSTALK_SELFTESTS := no_coupling single_factor tight_uncertainty cut_summary output_sign no_model_wires
crosstalk_tile_func_ss = $(crosstalk_run) --levels iso_tile --modes func --corners ss

crosstalk_selftest_no_coupling = $(crosstalk_tile_func_ss) --spef iso_tile=$(CROSSTALK_SELFTEST_DIR)/no_coupling.spef \
  --work $(CROSSTALK_SELFTEST_DIR)/no_coupling
crosstalk_selftest_single_factor = $(crosstalk_tile_func_ss) --session-script $(CROSSTALK_SELFTEST_DIR)/single_factor.tcl \
  --work $(CROSSTALK_SELFTEST_DIR)/single_factor
crosstalk_selftest_tight_uncertainty = $(crosstalk_tile_func_ss) \
  --tile-sdc $(CROSSTALK_SELFTEST_DIR)/tight_uncertainty.sdc constraints/iso_tile_shift.sdc \
  --work $(CROSSTALK_SELFTEST_DIR)/tight_uncertainty
crosstalk_selftest_cut_summary = $(crosstalk_tile_func_ss) --parse-only --work $(CROSSTALK_SELFTEST_DIR)/cut_summary
crosstalk_selftest_output_sign = $(crosstalk_tile_func_ss) --session-script $(CROSSTALK_SELFTEST_DIR)/output_sign.tcl \
  --work $(CROSSTALK_SELFTEST_DIR)/output_sign
crosstalk_selftest_no_model_wires = $(crosstalk_run) --levels iso_top --modes func --corners ss \
  --spef iso_top=$(CROSSTALK_SELFTEST_DIR)/plain_top/iso_top.spef --work $(CROSSTALK_SELFTEST_DIR)/no_model_wires

define crosstalk_selftest_case
log=$(CROSSTALK_SELFTEST_DIR)/$(1).log; \
echo "crosstalk selftest $(1): running"; \
if $(crosstalk_selftest_$(1)) > $$log 2>&1; then \
  echo "crosstalk selftest $(1): PASSED on a bad input ($$log)"; \
else \
  echo "crosstalk selftest $(1): failed as it must: $$(grep -m1 'error:' $$log)"; caught=$$((caught + 1)); \
fi;
endef

.PHONY: crosstalk-selftest
crosstalk-selftest:
	@rm -rf $(CROSSTALK_SELFTEST_DIR)
	@mkdir -p $(CROSSTALK_SELFTEST_DIR)
	@echo "crosstalk selftest good: the tile as released"
	@good=0; if $(crosstalk_tile_func_ss) --work $(CROSSTALK_SELFTEST_DIR)/good \
	  > $(CROSSTALK_SELFTEST_DIR)/good.log 2>&1; then good=1; fi; \
	grep "^CROSSTALK" $(CROSSTALK_SELFTEST_DIR)/good.log; \
	awk '/^\*CAP/ { cap = 1 } /^\*RES/ { cap = 0 } !(cap && NF == 4)' $(CROSSTALK_SELFTEST_DIR)/good/iso_tile.spef \
	  > $(CROSSTALK_SELFTEST_DIR)/no_coupling.spef; \
	sed 's/-spef_min early -spef_max late/-spef_min late -spef_max late/' scripts/crosstalk.tcl \
	  > $(CROSSTALK_SELFTEST_DIR)/single_factor.tcl; \
	grep -q -- "-spef_min late -spef_max late" $(CROSSTALK_SELFTEST_DIR)/single_factor.tcl; \
	sed 's/set sign \[expr {$$direction eq "input" ? 1 : -1}\]/set sign 1/' scripts/crosstalk.tcl \
	  > $(CROSSTALK_SELFTEST_DIR)/output_sign.tcl; \
	grep -q "^  set sign 1$$" $(CROSSTALK_SELFTEST_DIR)/output_sign.tcl; \
	echo "crosstalk selftest: extracting the top without model wires"; \
	$(crosstalk_run) --levels iso_top --model-wires off --extract-only --work $(CROSSTALK_SELFTEST_DIR)/plain_top \
	  > $(CROSSTALK_SELFTEST_DIR)/plain_top.log 2>&1; \
	{ echo "source $(abspath constraints/iso_tile_func.sdc)"; echo "set_clock_uncertainty -setup 60 [get_clocks clk]"; } \
	  > $(CROSSTALK_SELFTEST_DIR)/tight_uncertainty.sdc; \
	mkdir -p $(CROSSTALK_SELFTEST_DIR)/cut_summary; \
	cp $(CROSSTALK_SELFTEST_DIR)/good/iso_tile.spef $(CROSSTALK_SELFTEST_DIR)/good/iso_tile_*.summary \
	  $(CROSSTALK_SELFTEST_DIR)/good/iso_tile_*.rpt $(CROSSTALK_SELFTEST_DIR)/cut_summary/; \
	summary=$(CROSSTALK_SELFTEST_DIR)/cut_summary/iso_tile_func_ss.summary; \
	head -n $$(( $$(wc -l < $$summary) / 2 )) $$summary > $$summary.cut; mv $$summary.cut $$summary; \
	caught=0; \
	$(foreach test,$(CROSSTALK_SELFTESTS),$(call crosstalk_selftest_case,$(test))) \
	echo "crosstalk selftest: good input $$([ $$good = 1 ] && echo passed || echo FAILED)," \
	  "$$caught of $(words $(CROSSTALK_SELFTESTS)) bad inputs failed as they must"; \
	test $$good = 1 && test $$caught = $(words $(CROSSTALK_SELFTESTS))
