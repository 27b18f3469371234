# Endpoint slack of an ECO against its start

# Routed top before and after the ECO, each with the netlist written
# beside its DEF. Set a netlist empty to leave its check out.
START_DEF ?= $(BUILD)/iso_top/final.def
ECO_DEF ?= $(BUILD)/eco/pt_min/iso_top/final.def
START_NETLIST ?= $(basename $(START_DEF)).v
ECO_NETLIST ?= $(basename $(ECO_DEF)).v

ENDPOINT_COMPARE_DIR ?= $(BUILD)/endpoint_compare
ENDPOINT_COMPARE_JOBS := 4

# Bars of the ECO. An untouched endpoint keeps its slack within the
# tolerance, and a path through a new or changed cell meets the setup bar
# at SS and the hold bar at SS and FF.
ENDPOINT_TOLERANCE := 5
ENDPOINT_SETUP_BAR := 44.5
ENDPOINT_HOLD_BAR := 10

# Compare the DEF (2) and its netlist (4) with the DEF (1) and netlist (3),
# in the folder (5). Each session runs on one thread, so that the jobs
# together keep to four.
endpoint_compare = $(PYTHON) scripts/compare_endpoints.py compare --start-def $(1) --eco-def $(2) \
  $(if $(3),--start-netlist $(3)) $(if $(4),--eco-netlist $(4)) \
  --liberty-slow '$(CHECKS_LIBERTY_SLOW) $(SRAM_LIB) $(TILE_LIB_SLOW)' \
  --liberty-fast '$(CHECKS_LIBERTY_FAST) $(SRAM_LIB) $(TILE_LIB_FAST)' \
  --tech-lef $(TECH_LEF) --cell-lefs '$(iso_top_CELL_LEFS)' \
  --func-sdc constraints/iso_top_func.sdc --shift-sdc constraints/iso_top_shift.sdc --platform $(PLATFORM_DIR) \
  --openroad '$(SPEF_RUN)' --jobs $(ENDPOINT_COMPARE_JOBS) --tolerance $(ENDPOINT_TOLERANCE) \
  --setup-bar $(ENDPOINT_SETUP_BAR) --hold-bar $(ENDPOINT_HOLD_BAR) \
  --parasitics $(ENDPOINT_COMPARE_DIR)/parasitics --work $(5) --out $(5)/record.json

.PHONY: endpoint-compare endpoint-compare-selftest
endpoint-compare endpoint-compare-selftest: THREADS = 1

endpoint-compare:
	$(call endpoint_compare,$(START_DEF),$(ECO_DEF),$(START_NETLIST),$(ECO_NETLIST),$(ENDPOINT_COMPARE_DIR)/eco)

# Self-test: the start against itself must pass with every difference 0,
# and each broken copy must fail for the reason it was made for. The broken
# copies load a register output with a large inverter, add 80 um of wire to
# another, swap the register that launches the worst FF hold path to SLVT,
# and cut the DEF short. The last case names a DEF that does not exist.
ENDPOINT_SELFTEST_DIR := $(ENDPOINT_COMPARE_DIR)/selftest
ENDPOINT_CASES_DIR := $(ENDPOINT_SELFTEST_DIR)/cases
ENDPOINT_SELFTESTS := load:untouched detour:untouched hold:new truncated:error missing:error

endpoint-compare-selftest:
	@rm -rf $(ENDPOINT_SELFTEST_DIR)
	@mkdir -p $(ENDPOINT_SELFTEST_DIR)
	@expected=0; \
	$(call endpoint_selftest_case,same,$(START_DEF),$(START_NETLIST),pass --exact) \
	if [ -s $(ENDPOINT_SELFTEST_DIR)/same/start_func_ff.result ]; then \
	  $(PYTHON) scripts/compare_endpoints.py cases --start-def $(START_DEF) \
	    --liberty-slow '$(CHECKS_LIBERTY_SLOW) $(SRAM_LIB) $(TILE_LIB_SLOW)' \
	    --hold-timing $(ENDPOINT_SELFTEST_DIR)/same/start_func_ff.result --out $(ENDPOINT_CASES_DIR) || true; \
	fi; \
	$(foreach test,$(ENDPOINT_SELFTESTS),$(call endpoint_selftest_case,$(call endpoint_case,$(test)),\
	  $(ENDPOINT_CASES_DIR)/$(call endpoint_case,$(test)).def,,$(call endpoint_outcome,$(test)))) \
	echo "selftest: $$expected of $(words same $(ENDPOINT_SELFTESTS)) cases came out as expected"; \
	test $$expected = $(words same $(ENDPOINT_SELFTESTS))

endpoint_case = $(word 1,$(subst :, ,$(1)))
endpoint_outcome = $(word 2,$(subst :, ,$(1)))

# One case: its name (1), the ECO DEF (2) and its netlist (3), and the
# outcome that it must have (4). The start's netlist is checked in each.
define endpoint_selftest_case
log=$(ENDPOINT_SELFTEST_DIR)/$(1).log; \
echo "selftest $(1): $(strip $(2)), expected to $(if $(filter pass,$(4)),pass,fail by $(4))"; \
status=0; \
$(call endpoint_compare,$(START_DEF),$(strip $(2)),$(START_NETLIST),$(3),$(ENDPOINT_SELFTEST_DIR)/$(1)) \
  > $$log 2>&1 || status=$$?; \
grep -e "^compare_endpoints: miss:" -e "^compare_endpoints: error:" -e "^ENDPOINT COMPARE" $$log | sed "s/^/    /"; \
if [ -s $(ENDPOINT_SELFTEST_DIR)/$(1)/record.json ] \
  && [ $$status = $(if $(filter pass,$(4)),0,1) ] \
  && $(PYTHON) scripts/compare_endpoints.py expect $(ENDPOINT_SELFTEST_DIR)/$(1)/record.json --outcome $(4); then \
  echo "selftest $(1): as expected"; expected=$$((expected + 1)); \
else \
  echo "selftest $(1): NOT as expected (exit $$status, $$log)"; \
fi;
endef
