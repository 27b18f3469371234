# Continuous integration

.PHONY: ci ci-place ci-place-top ci-gate-top-selftest ci-gate ci-gate-selftest ci-equivalence ci-floorplan-check ci-floorplan-check-selftest ci-early-tile ci-early-top tools-check
ci:
	python3 scripts/run_checks.py ci

# Tile through placement, then its gate
ci-place: iso_tile-place ci-gate

ci-gate:
	@mkdir -p $(BUILD)/ci
	env LEVEL=iso_tile STAGE_DIR=$(iso_tile_DIR) SDC_FILE=$(iso_tile_SDC) GATE_STAGE=place \
	  $(PNR_RUN) -log $(BUILD)/ci/gate_iso_tile.log flow/checks/gate.tcl > /dev/null \
	  || { grep "^gate:\|^  " $(BUILD)/ci/gate_iso_tile.log | tail -30; exit 1; }
	@grep "^gate:" $(BUILD)/ci/gate_iso_tile.log

# The gate must fail on constraints broken on purpose
ci-gate-selftest:
	@mkdir -p $(BUILD)/ci
	if env LEVEL=iso_tile STAGE_DIR=$(iso_tile_DIR) SDC_FILE=tests/cases/gate_bad.sdc GATE_STAGE=place GATE_DAMAGE=1 \
	  $(PNR_RUN) -log $(BUILD)/ci/gate_selftest.log flow/checks/gate.tcl > /dev/null; then \
	  echo "gate self-test: FAIL (the gate passed a broken input)"; exit 1; fi
	@grep "^gate:" $(BUILD)/ci/gate_selftest.log
	@grep -q "^gate: FAIL  every constraint matches an object" $(BUILD)/ci/gate_selftest.log
	@grep -q "^gate: FAIL  every endpoint is constrained" $(BUILD)/ci/gate_selftest.log
	@grep -q "^gate: FAIL  cells and macros are placed legally" $(BUILD)/ci/gate_selftest.log
	@grep -q "^gate: FAIL  every supply pin is connected" $(BUILD)/ci/gate_selftest.log
	@echo "gate self-test: PASS (the gate failed the broken input)"

# Top through placement with its floorplan check, then its gate, which
# also judges the macros. The top's cells and views are named here, since
# this target lies outside the top's build folder. The top bounds its resets
# and scan ports by set_max_delay rather than port delays, so its gate
# judges the endpoints alone.
ci-place-top: iso_top-place
	@mkdir -p $(BUILD)/ci
	env LEVEL=iso_top STAGE_DIR=$(iso_top_DIR) SDC_FILE=$(iso_top_SDC) GATE_STAGE=place GATE_ENDPOINTS_ONLY=1 \
	  CELL_LEFS='$(iso_top_CELL_LEFS)' LIBERTY_SLOW='$(iso_top_LIBERTY_SLOW)' \
	  LIBERTY_FAST='$(iso_top_LIBERTY_FAST)' DONT_USE='$(iso_top_DONT_USE)' \
	  $(PNR_RUN) -log $(BUILD)/ci/gate_iso_top.log flow/checks/gate.tcl > /dev/null \
	  || { grep "^gate:\|^  " $(BUILD)/ci/gate_iso_top.log | tail -30; exit 1; }
	@grep "^gate:" $(BUILD)/ci/gate_iso_top.log

# The top's gate must fail on constraints and a macro broken on purpose
ci-gate-top-selftest: iso_top-place
	@mkdir -p $(BUILD)/ci
	if env LEVEL=iso_top STAGE_DIR=$(iso_top_DIR) SDC_FILE=tests/cases/gate_bad_top.sdc GATE_STAGE=place \
	  GATE_ENDPOINTS_ONLY=1 GATE_DAMAGE=1 CELL_LEFS='$(iso_top_CELL_LEFS)' LIBERTY_SLOW='$(iso_top_LIBERTY_SLOW)' \
	  LIBERTY_FAST='$(iso_top_LIBERTY_FAST)' DONT_USE='$(iso_top_DONT_USE)' \
	  $(PNR_RUN) -log $(BUILD)/ci/gate_top_selftest.log flow/checks/gate.tcl > /dev/null; then \
	  echo "top gate self-test: FAIL (the gate passed a broken input)"; exit 1; fi
	@grep "^gate:" $(BUILD)/ci/gate_top_selftest.log
	@grep -q "^gate: FAIL  every constraint matches an object" $(BUILD)/ci/gate_top_selftest.log
	@grep -q "^gate: FAIL  every endpoint is constrained" $(BUILD)/ci/gate_top_selftest.log
	@grep -q "^gate: FAIL  cells and macros are placed legally" $(BUILD)/ci/gate_top_selftest.log
	@grep -q "is not fixed" $(BUILD)/ci/gate_top_selftest.log
	@grep -q "^gate: FAIL  every supply pin is connected" $(BUILD)/ci/gate_top_selftest.log
	@echo "top gate self-test: PASS (the gate failed the broken input)"

# Equivalence of the placed tile with its RTL
ci-equivalence: iso_tile-place
	$(EQUIVALENCE_RUN) iso_tile $(iso_tile_DIR)/place.v $(BUILD)/ci/equivalence_iso_tile $(iso_tile_RTL)

# Floorplan and scan targets of the placed tile
ci-floorplan-check: iso_tile-check

# The check must fail on a placed tile with one flop left unscanned
ci-floorplan-check-selftest: iso_tile-place
	@mkdir -p $(BUILD)/ci
	sed '0,/ SDFHx1_ASAP7_75t_\([RL]\) /s// DFFHQNx1_ASAP7_75t_\1 /' $(iso_tile_DIR)/spares.def > $(BUILD)/ci/place_unscanned.def
	if $(PYTHON) scripts/check_floorplan.py $(BUILD)/ci/place_unscanned.def --lef $(CELL_LEFS) $(iso_tile_CHECK_ARGS); then \
	  echo "floorplan check self-test: FAIL (the check passed a broken input)"; exit 1; fi
	@echo "floorplan check self-test: PASS (the check failed the broken input)"

# Constraints and taps before routing, on each placed level
ci-early-tile: iso_tile-place
	signoff run signoff/iso_tile.toml --early $(iso_tile_DIR)/place.def --out $(BUILD)/ci/early_iso_tile

ci-early-top: iso_top-place
	signoff run signoff/iso_top.toml --early $(iso_top_DIR)/place.def --out $(BUILD)/ci/early_iso_top

# Every tool that the flow names must be installed
tools-check:
	@for tool in $(SYNTH_TOOL) $(PNR_TOOL) $(EQUIVALENCE_TOOL) $(SIM_TOOL); do \
	  command -v $$tool > /dev/null || { echo "missing tool: $$tool"; exit 1; }; done
	@echo "tools: all installed"
