# Checks beyond sign-off

CHECKS_DIR := $(BUILD)/checks
CHECKS_THREADS := 4

.PHONY: checks
checks: scan-flush xcheck measure flat-timing region-latency floorplan-checks clock-rule reset-paths

# Clock wire above the leaves on a non-default rule of at least twice the
# spacing, at each level, from the final DEF
.PHONY: clock-rule clock-rule-selftest
clock-rule:
	$(PYTHON) scripts/check_clock_rule.py $(iso_tile_DIR)/final.def --level iso_tile --tech-lef $(TECH_LEF)
	$(PYTHON) scripts/check_clock_rule.py $(iso_top_DIR)/final.def --level iso_top --tech-lef $(TECH_LEF)

# The check must fail on the tile with the rule taken off one net above the
# leaves, and on a rule of the default spacing
clock-rule-selftest:
	@mkdir -p $(CHECKS_DIR)/clock_rule
	awk '/^NETS/ { nets = 1 } nets && !done && /- clknet_0_clk .*NONDEFAULTRULE/ { sub(/ \+ NONDEFAULTRULE [^ ]+/, ""); done = 1 } { print }' \
	  $(iso_tile_DIR)/final.def > $(CHECKS_DIR)/clock_rule/unruled.def
	! cmp -s $(iso_tile_DIR)/final.def $(CHECKS_DIR)/clock_rule/unruled.def
	sed -E '/^NONDEFAULTRULES/,/^END NONDEFAULTRULES/ s/SPACING ([0-9]+)/SPACING 1/' \
	  $(iso_tile_DIR)/final.def > $(CHECKS_DIR)/clock_rule/narrow.def
	@for case in unruled narrow; do \
	  if $(PYTHON) scripts/check_clock_rule.py $(CHECKS_DIR)/clock_rule/$$case.def --level iso_tile \
	      --tech-lef $(TECH_LEF) > $(CHECKS_DIR)/clock_rule/$$case.log 2>&1; then \
	    echo "clock rule self-test: FAIL (the check passed the $$case DEF)"; exit 1; fi; \
	  echo "clock rule self-test: $$case DEF failed as it must: $$(grep -m1 'FAIL\|carries no rule\|under' $(CHECKS_DIR)/clock_rule/$$case.log)"; \
	done
	@echo "clock rule self-test: PASS (the check failed both bad inputs)"

# Floorplan and scan targets of each placed level
.PHONY: floorplan-checks
floorplan-checks: iso_tile-check iso_top-check

# Cells of every flavour, so that a database with SLVT cells links whole
CHECKS_LIBERTY_SLOW = $(call liberty,R L SL,SS)
CHECKS_LIBERTY_FAST = $(call liberty,R L SL,FF)

# Kit cell models for simulation. The kit models RVT cells alone, so each
# other flavour gets a renamed copy in the build folder.
KIT_CELL_MODELS = $(sort $(wildcard $(PLATFORM_DIR)/verilog/stdcell/asap7sc7p5t_*.v)) \
  $(PLATFORM_DIR)/verilog/stdcell/empty.v
CELL_MODEL_LIST := $(CHECKS_DIR)/cells/models.f

$(CELL_MODEL_LIST): flow/checks.mk
	@rm -rf $(@D)
	@mkdir -p $(@D)
	@test -n "$(filter %SEQ_RVT_TT_220101.v,$(KIT_CELL_MODELS))" || { echo "no kit cell models in $(PLATFORM_DIR)/verilog/stdcell"; exit 1; }
	@for model in $(KIT_CELL_MODELS); do \
	  echo $$model >> $@.new; \
	  for flavour in L SL; do \
	    copy=$(@D)/$$(basename $$model .v)_$$flavour.v; \
	    sed -E "s/_ASAP7_75t_R\b/_ASAP7_75t_$$flavour/g" $$model > $$copy; \
	    echo $$copy >> $@.new; \
	  done; \
	done
	@mv $@.new $@

# Scan chains shifted on the latest placed netlist of each level
.PHONY: scan-flush scan-flush-tile scan-flush-top
scan-flush: scan-flush-tile scan-flush-top

scan-flush-tile: $(CELL_MODEL_LIST)
	$(PYTHON) scripts/scan_flush.py iso_tile --build $(BUILD) --cells $(CELL_MODEL_LIST) --work $(CHECKS_DIR)/scan

scan-flush-top: $(CELL_MODEL_LIST)
	$(PYTHON) scripts/scan_flush.py iso_top --build $(BUILD) --cells $(CELL_MODEL_LIST) --work $(CHECKS_DIR)/scan

# Latency of every region, on the RTL and on the top netlist. The netlist
# runs in the four-state simulator from a random start: Verilator needs
# over half an hour to build the flat top with its eight tiles, so it is
# kept for a run by hand (REGION_LATENCY_SIMULATOR=verilator).
REGION_LATENCY_SIMULATOR ?= four-state

.PHONY: region-latency
region-latency: $(CELL_MODEL_LIST)
	$(PYTHON) scripts/region_latency.py --build $(BUILD) --cells $(CELL_MODEL_LIST) --work $(CHECKS_DIR)/latency \
	  --netlist-simulator $(REGION_LATENCY_SIMULATOR) --record runs/region_latency.rst

# Utilization, flavours, clock insertion and skew of each level's latest
# database. Each corner is read in a session of its own.
.PHONY: measure measure-tile measure-top
measure: measure-tile measure-top
measure measure-tile measure-top: THREADS = $(CHECKS_THREADS)

measure-tile:
	$(PYTHON) scripts/measure_level.py iso_tile --build $(BUILD) --pnr '$(PNR_RUN)' \
	  --liberty-slow '$(CHECKS_LIBERTY_SLOW)' --liberty-fast '$(CHECKS_LIBERTY_FAST)' --sdc $(iso_tile_SDC) \
	  --platform $(PLATFORM_DIR) --work $(CHECKS_DIR)/measure

measure-top:
	$(PYTHON) scripts/measure_level.py iso_top --build $(BUILD) --pnr '$(PNR_RUN)' \
	  --liberty-slow '$(CHECKS_LIBERTY_SLOW) $(SRAM_LIB) $(TILE_LIB_SLOW)' \
	  --liberty-fast '$(CHECKS_LIBERTY_FAST) $(SRAM_LIB) $(TILE_LIB_FAST)' --sdc $(iso_top_SDC) \
	  --platform $(PLATFORM_DIR) --work $(CHECKS_DIR)/measure

# Flat timing of the top with the tile's netlist and parasitics in each of
# its eight places, by mode and corner
FLAT_TIMING_TOP ?= $(BUILD)/iso_top
FLAT_TIMING_OPTIONS = --build $(BUILD) --top-dir $(FLAT_TIMING_TOP) --pnr '$(PNR_RUN)' \
  --liberty-slow '$(CHECKS_LIBERTY_SLOW) $(SRAM_LIB)' --liberty-fast '$(CHECKS_LIBERTY_FAST) $(SRAM_LIB)' \
  --func-sdc constraints/iso_top_func.sdc --shift-sdc constraints/iso_top_shift.sdc --platform $(PLATFORM_DIR)

.PHONY: flat-timing flat-timing-selftest
flat-timing flat-timing-selftest: THREADS = $(CHECKS_THREADS)
flat-timing:
	$(PYTHON) scripts/flat_timing.py $(FLAT_TIMING_OPTIONS) --work $(CHECKS_DIR)/flat_timing

# The same check on parasitics with one net taken out at a time, then whole
flat-timing-selftest:
	$(PYTHON) scripts/flat_timing.py $(FLAT_TIMING_OPTIONS) --work $(CHECKS_DIR)/flat_timing_selftest --selftest

# Unknown values at the top's outputs, on the RTL from an unknown start
.PHONY: xcheck
xcheck:
	scripts/xcheck.sh $(CHECKS_DIR)/xcheck

# The floorplan checks and the scan flush must pass the spares stage's
# layout and netlist, and fail each with one spare input left open, with
# the cluster whose loss is felt most taken out, and with a spare flop
# spliced into a chain
SPARES_DIR = $(CHECKS_DIR)/spares
SPARES_TILE_CHECK = $(PYTHON) scripts/check_floorplan.py --lef $(CELL_LEFS) $(iso_tile_CHECK_ARGS) \
  --spare-reach $(iso_tile_SPARE_REACH) --tie-fanout $(iso_tile_SPARE_TIE_FANOUT)
SPARES_TOP_CHECK = $(PYTHON) scripts/check_top_floorplan.py --lef $(iso_top_CELL_LEFS) \
  --channel $(iso_top_TILE_CHANNEL) --routing-layers $(iso_top_ROUTING_LAYERS) \
  --spare-reach $(iso_top_SPARE_REACH) --tie-fanout $(iso_top_SPARE_TIE_FANOUT)
SPARES_TILE_FLUSH = $(PYTHON) scripts/scan_flush.py iso_tile --build $(BUILD) --cells $(CELL_MODEL_LIST)

# Take a spare flop's D off its tie net
SPARES_OPEN_DEF = /^NETS/ { nets = 1 } nets && !done && sub(/ \( spare_[0-9]+_flop D \)/, "") { done = 1 } { print }
SPARES_OPEN_NETLIST = /^ *SDF[A-Za-z0-9_]+ spare_[0-9]+_flop / { flop = 1 } \
  flop && !done && sub(/\.D\([^)]*\)/, ".D()") { done = 1 } /;/ { flop = 0 } { print }

# Leave out the components and nets of one cluster
SPARES_CLUSTER_DEF = /^COMPONENTS|^NETS/ { inside = 1 } /^END / { inside = 0 } \
  inside && $$1 == "-" && index($$2, ENVIRON["CLUSTER"]) == 1 { skip = 1 } \
  !skip { print } skip && /;[ ]*$$/ { skip = 0 }

# Splice a spare flop into a chain ahead of the first scan input on it: the
# flop's SI takes that input's net and its QN drives the input
SPARES_CHAIN_DEF = BEGIN { flop = ENVIRON["FLOP"] } /^NETS/ { nets = 1 } \
  /^END NETS/ { print "    - chain_splice ( " flop " QN ) ( " load " SI ) + USE SIGNAL ;" } \
  nets && (at = index($$0, "( " flop " SI )")) { $$0 = substr($$0, 1, at - 1) substr($$0, at + length(flop) + 7) } \
  nets && !load && match($$0, /\( [^ ]+ SI \)/) && substr($$0, RSTART + 2, 6) != "spare_" { \
    load = substr($$0, RSTART + 2, RLENGTH - 7); $$0 = substr($$0, 1, RSTART - 1) "( " flop " SI )" substr($$0, RSTART + RLENGTH) } \
  { print }
SPARES_CHAIN_NET = /^ *SDF/ && !/ spare_/ { flop = 1 } \
  flop && match($$0, /\.SI\([^)]*\)/) { print substr($$0, RSTART + 4, RLENGTH - 5); exit } /;/ { flop = 0 }
SPARES_CHAIN_NETLIST = BEGIN { net = ENVIRON["CHAIN_NET"] } \
  function connect(pin, value) { if (match($$0, "\\." pin "\\([^)]*\\)")) $$0 = substr($$0, 1, RSTART - 1) "." pin "(" value ")" substr($$0, RSTART + RLENGTH); return RSTART } \
  /^ wire / && !declared { print " wire chain_splice;"; declared = 1 } \
  /^ *SDF/ { spare = !spliced && / spare_[0-9]+_flop /; load = !loaded && !/ spare_/ } \
  spare && !spliced && sub(/ \(/, " (.QN(chain_splice),") { spliced = 1 } \
  spare && connect("SI", net) { spare = 0 } \
  load && connect("SI", "chain_splice") { load = 0; loaded = 1 } \
  { print }

# Run one case: its name (1), the check (2) and the failure it must report (3)
define spares_case
	@if $(2) > $(SPARES_DIR)/$(1).log 2>&1; then \
	  echo "spares self-test: FAIL (the check passed $(1))"; exit 1; fi
	@grep -q '$(3)' $(SPARES_DIR)/$(1).log || { \
	  echo "spares self-test: FAIL ($(1) failed, but not on '$(3)')"; tail -5 $(SPARES_DIR)/$(1).log; exit 1; }
	@echo "spares self-test: $(1) failed as it must: $$(grep -m1 '$(3)' $(SPARES_DIR)/$(1).log | sed 's/^ *//')"
endef

.PHONY: spares-selftest spares-selftest-tile spares-selftest-top
spares-selftest: spares-selftest-tile spares-selftest-top
	@echo "spares self-test: PASS (the checks failed every bad input)"

spares-selftest-tile: $(CELL_MODEL_LIST)
	@mkdir -p $(SPARES_DIR)
	@for file in $(iso_tile_DIR)/spares.def $(iso_tile_DIR)/spares.v; do \
	  test -f $$file || { echo "spares self-test: FAIL (missing $$file)"; exit 1; }; done

# Check the originals
	$(SPARES_TILE_CHECK) $(iso_tile_DIR)/spares.def > $(SPARES_DIR)/tile.log 2>&1 \
	  || { tail -20 $(SPARES_DIR)/tile.log; echo "spares self-test: FAIL (the tile check fails the original)"; exit 1; }
	$(SPARES_TILE_FLUSH) --netlist $(iso_tile_DIR)/spares.v --work $(SPARES_DIR)/flush > $(SPARES_DIR)/tile_flush.log 2>&1 \
	  || { tail -20 $(SPARES_DIR)/tile_flush.log; echo "spares self-test: FAIL (the scan flush fails the original)"; exit 1; }
	@echo "spares self-test: the tile's spares stage passes: $$(grep -m1 'spare reach' $(SPARES_DIR)/tile.log | sed 's/^ *//')"

# Open a spare input
	awk '$(SPARES_OPEN_DEF)' $(iso_tile_DIR)/spares.def > $(SPARES_DIR)/tile_open.def
	! cmp -s $(iso_tile_DIR)/spares.def $(SPARES_DIR)/tile_open.def
	awk '$(SPARES_OPEN_NETLIST)' $(iso_tile_DIR)/spares.v > $(SPARES_DIR)/tile_open.v
	! cmp -s $(iso_tile_DIR)/spares.v $(SPARES_DIR)/tile_open.v
	$(call spares_case,tile_open,$(SPARES_TILE_CHECK) $(SPARES_DIR)/tile_open.def,FAIL spare inputs)
	$(call spares_case,tile_open_flush,$(SPARES_TILE_FLUSH) --netlist $(SPARES_DIR)/tile_open.v --work $(SPARES_DIR)/flush,off the tie nets)

# Take out the cluster whose loss is felt most
	CLUSTER=spare_$$(sed -n 's/.*spare loss: without cluster \([0-9]*\) .*/\1/p' $(SPARES_DIR)/tile.log)_ \
	  awk '$(SPARES_CLUSTER_DEF)' $(iso_tile_DIR)/spares.def > $(SPARES_DIR)/tile_cluster.def
	! cmp -s $(iso_tile_DIR)/spares.def $(SPARES_DIR)/tile_cluster.def
	$(call spares_case,tile_cluster,$(SPARES_TILE_CHECK) $(SPARES_DIR)/tile_cluster.def,FAIL spare \(reach\|clusters\))

# Splice a spare flop into a chain
	FLOP=$$(grep -m1 -oE '^ *- spare_[0-9]+_flop ' $(iso_tile_DIR)/spares.def | awk '{ print $$2 }') \
	  awk '$(SPARES_CHAIN_DEF)' $(iso_tile_DIR)/spares.def > $(SPARES_DIR)/tile_chain.def
	! cmp -s $(iso_tile_DIR)/spares.def $(SPARES_DIR)/tile_chain.def
	CHAIN_NET="$$(awk '$(SPARES_CHAIN_NET)' $(iso_tile_DIR)/spares.v)" \
	  awk '$(SPARES_CHAIN_NETLIST)' $(iso_tile_DIR)/spares.v > $(SPARES_DIR)/tile_chain.v
	! cmp -s $(iso_tile_DIR)/spares.v $(SPARES_DIR)/tile_chain.v
	$(call spares_case,tile_chain,$(SPARES_TILE_CHECK) $(SPARES_DIR)/tile_chain.def,FAIL spare flops)
	$(call spares_case,tile_chain_flush,$(SPARES_TILE_FLUSH) --netlist $(SPARES_DIR)/tile_chain.v --work $(SPARES_DIR)/flush,passes spare flop)
	@echo "spares self-test: tile PASS (the tile check and scan flush failed every bad input)"

spares-selftest-top:
	@mkdir -p $(SPARES_DIR)
	@test -f $(iso_top_DIR)/spares.def || { echo "spares self-test: FAIL (missing $(iso_top_DIR)/spares.def)"; exit 1; }

# Check the original
	$(SPARES_TOP_CHECK) $(iso_top_DIR)/spares.def > $(SPARES_DIR)/top.log 2>&1 \
	  || { tail -20 $(SPARES_DIR)/top.log; echo "spares self-test: FAIL (the top check fails the original)"; exit 1; }
	@echo "spares self-test: the top's spares stage passes: $$(grep -m1 'spare reach' $(SPARES_DIR)/top.log | sed 's/^ *//')"

# Take out the cluster whose loss is felt most
	CLUSTER=spare_$$(sed -n 's/.*spare loss: without cluster \([0-9]*\) .*/\1/p' $(SPARES_DIR)/top.log)_ \
	  awk '$(SPARES_CLUSTER_DEF)' $(iso_top_DIR)/spares.def > $(SPARES_DIR)/top_cluster.def
	! cmp -s $(iso_top_DIR)/spares.def $(SPARES_DIR)/top_cluster.def
	$(call spares_case,top_cluster,$(SPARES_TOP_CHECK) $(SPARES_DIR)/top_cluster.def,FAIL spare \(reach\|clusters\))
	@echo "spares self-test: top PASS (the top check failed the bad input)"

# Raw resets reach only their synchronizers' first flops and the port
# copies, from the RTL
.PHONY: reset-paths reset-paths-selftest
reset-paths:
	$(PYTHON) scripts/check_reset_paths.py --work $(CHECKS_DIR)/reset_paths

# The check must fail on domain synchronizers that assert at once, and on a
# register port start term that takes the acknowledge's copy
reset-paths-selftest:
	@rm -rf $(CHECKS_DIR)/reset_paths_selftest
	@mkdir -p $(CHECKS_DIR)/reset_paths_selftest/at_once $(CHECKS_DIR)/reset_paths_selftest/start_term
	sed 's/parameter bit ASYNC_ASSERT = 1.b0/parameter bit ASYNC_ASSERT = 1'"'"'b1/' rtl/iso_reset_sync.sv \
	  > $(CHECKS_DIR)/reset_paths_selftest/at_once/iso_reset_sync.sv
	! cmp -s rtl/iso_reset_sync.sv $(CHECKS_DIR)/reset_paths_selftest/at_once/iso_reset_sync.sv
	sed 's/&& !acknowledge_seen && reg_rst_n;/\&\& !acknowledge_seen \&\& reg_rst_n \&\& ack_rst_n;/' rtl/iso_reg_bridge.sv \
	  > $(CHECKS_DIR)/reset_paths_selftest/start_term/iso_reg_bridge.sv
	! cmp -s rtl/iso_reg_bridge.sv $(CHECKS_DIR)/reset_paths_selftest/start_term/iso_reg_bridge.sv
	@for case in at_once start_term; do \
	  if $(PYTHON) scripts/check_reset_paths.py --sources-from $(CHECKS_DIR)/reset_paths_selftest/$$case \
	      --work $(CHECKS_DIR)/reset_paths_selftest/$$case/work > $(CHECKS_DIR)/reset_paths_selftest/$$case.log 2>&1; then \
	    echo "reset paths self-test: FAIL (the check passed the $$case RTL)"; exit 1; fi; \
	  grep -q "^RESET PATHS FAIL" $(CHECKS_DIR)/reset_paths_selftest/$$case.log || { \
	    echo "reset paths self-test: FAIL (no verdict for the $$case RTL)"; exit 1; }; \
	  echo "reset paths self-test: $$case RTL failed as it must: $$(grep -m1 'untimed' $(CHECKS_DIR)/reset_paths_selftest/$$case.log)"; \
	done
	@echo "reset paths self-test: PASS (the check failed both bad inputs)"
