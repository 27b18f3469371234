# Hand-off views read back

VIEW_CHECKS_DIR := $(BUILD)/view_checks
VIEW_THREADS := 8
VIEW_STA = sta -threads $(1)
VIEW_OPENROAD = openroad -threads $(VIEW_THREADS)
VIEW_JOBS = $(shell expr $(VIEW_THREADS) / 2)

# Procedures of the port budgets, which the level's constraints source
ARRIVAL_PROCS := /opt/signoff/sdc.tcl

# Tolerances, derived in runs/iso_handoff_views.rst. Sign-off extracts the
# layout again, so its slack may differ from the hand-off extraction's.
VIEW_TIMING_TOLERANCE := 5
VIEW_LIBERTY_TOLERANCE := 3

# Liberty of each corner as sign-off reads it: the tile's cells alone, and
# at the top SLVT too, the memory and the tile's own view
view_corner = $(subst ss,SS,$(subst tt,TT,$(subst ff,FF,$(1))))
view_tile_liberty = $(call liberty,$(REPAIR_VT),$(call view_corner,$(1)))
view_top_cells = $(call liberty,$(subst S,SL,$(iso_top_REPAIR_VT)),$(call view_corner,$(1))) $(SRAM_LIB)
view_top_liberty = $(call view_top_cells,$(1)) $(HANDOFF_DIR)/iso_tile/iso_tile_$(1).lib
VIEW_CORNERS := ss tt ff

# Hand-off views first, then the checks on them. The top's views are made
# by a make of their own, so the checks are too. view-checks reads the
# views as they stand, which make signoff runs after both sign-offs.
.PHONY: handoff-checks handoff-check-iso_tile handoff-check-iso_top view-checks
handoff: handoff-checks
handoff-checks: handoff-check-iso_tile handoff-check-iso_top

handoff-check-iso_tile: handoff-iso_tile
	$(MAKE) view-timing-iso_tile

handoff-check-iso_top: handoff-iso_top
	$(MAKE) -k view-timing-iso_top view-liberty view-abstract

view-checks: view-timing-iso_tile view-timing-iso_top view-liberty view-abstract

# Sign-off's slack on the same layout, for reference. Its verdict is left
# to the check, which reads the figures and fails on a missing one. Within
# make signoff each level's whole run has just timed the same layout, so
# VIEW_REFERENCE=signoff takes the figures from its report instead.
VIEW_REFERENCE ?= slack
view_reference = $(if $(filter signoff,$(VIEW_REFERENCE)),$(BUILD)/signoff/$(1),$(BUILD)/handoff_signoff_$(1))/report.json
view_reference_run = $(if $(filter signoff,$(VIEW_REFERENCE)),,view-signoff-$(1))

.PHONY: view-signoff-iso_tile view-signoff-iso_top view-timing-iso_tile view-timing-iso_top
view-signoff-iso_tile view-signoff-iso_top: view-signoff-%:
	@mkdir -p $(VIEW_CHECKS_DIR)
	signoff run signoff/$*.toml --only slack -j $(VIEW_THREADS) --out $(BUILD)/handoff_signoff_$* \
	  > $(VIEW_CHECKS_DIR)/signoff_$*.log 2>&1 || true
	@tail -3 $(VIEW_CHECKS_DIR)/signoff_$*.log

# Each level's netlist, extraction and written constraints of each corner
# against sign-off's slack, in every mode at every corner that sign-off
# times, and each port budget's reference register against the one that
# the level's constraints pick at that corner
view_macros_iso_tile :=
view_macros_iso_top := fakeram7_64x256 iso_tile
view_timing = $(PYTHON) scripts/check_view_timing.py $(1) --views $(2) --reference $(call view_reference,$(1)) \
  $(foreach corner,$(VIEW_CORNERS),--liberty '$(corner)=$(call view_$(subst iso_,,$(1))_liberty,$(corner))') \
  --arrival-procs $(ARRIVAL_PROCS) --macros '$(view_macros_$(1))' --sta '$(call VIEW_STA,2)' --jobs $(VIEW_JOBS) \
  --tolerance $(VIEW_TIMING_TOLERANCE) --work $(3)

view-timing-iso_tile: $(call view_reference_run,iso_tile)
	$(call view_timing,iso_tile,$(HANDOFF_DIR)/iso_tile,$(VIEW_CHECKS_DIR)/timing_iso_tile)

view-timing-iso_top: $(call view_reference_run,iso_top)
	$(call view_timing,iso_top,$(HANDOFF_DIR)/iso_top,$(VIEW_CHECKS_DIR)/timing_iso_top)

# The top's Liberty at each corner against the flat netlists at its ports:
# the port groups and resets in func mode, the scan chains in shift mode,
# and the clock ports' insertion
VIEW_PORT_BUDGETS := --sdc func=constraints/iso_top_ports.sdc --sdc shift=constraints/iso_top_ports_shift.sdc

.PHONY: view-liberty
view-liberty:
	$(PYTHON) scripts/check_view_liberty.py --views $(HANDOFF_DIR)/iso_top --tile-views $(HANDOFF_DIR)/iso_tile \
	  $(foreach corner,$(VIEW_CORNERS),--liberty '$(corner)=$(call view_top_cells,$(corner))') \
	  $(VIEW_PORT_BUDGETS) --sta '$(call VIEW_STA,2)' --jobs $(VIEW_JOBS) \
	  --tolerance $(VIEW_LIBERTY_TOLERANCE) --work $(VIEW_CHECKS_DIR)/liberty

# The top's abstract in the placer, against its GDS and the reserved tracks
VIEW_ABSTRACT_LEFS = $(foreach vt,$(iso_top_REPAIR_VT),$(call cell_lef,$(vt))) $(SRAM_LEF) \
  $(HANDOFF_DIR)/iso_tile/iso_tile.lef

.PHONY: view-abstract
view-abstract:
	$(PYTHON_EXE) scripts/check_view_abstract.py --top-lef $(HANDOFF_DIR)/iso_top/iso_top.lef \
	  --gds $(HANDOFF_DIR)/iso_top/iso_top.gds --tech-lef $(TECH_LEF) --cell-lefs '$(VIEW_ABSTRACT_LEFS)' \
	  --platform $(PLATFORM_DIR) --site $(PLACE_SITE) --openroad '$(VIEW_OPENROAD)' --work $(VIEW_CHECKS_DIR)/abstract

# Self-test: each check must fail on a broken copy of its view. The timing
# cases break the tile's views, whose read-back agrees with sign-off, and
# need the tile's reference from an earlier run. The Liberty cases are timed
# at SS alone.
VIEW_SELFTEST_DIR := $(BUILD)/view_selftest
VIEW_BROKEN := $(VIEW_SELFTEST_DIR)/views

view_selftest_timing = $(call view_timing,iso_tile,$(VIEW_BROKEN)/$(1),$(VIEW_SELFTEST_DIR)/work/$(1))
view_selftest_liberty = $(PYTHON) scripts/check_view_liberty.py --views $(VIEW_BROKEN)/$(1) \
  --tile-views $(HANDOFF_DIR)/iso_tile --liberty 'ss=$(call view_top_cells,ss)' \
  $(VIEW_PORT_BUDGETS) --sta '$(call VIEW_STA,2)' --jobs $(VIEW_JOBS) \
  --tolerance $(VIEW_LIBERTY_TOLERANCE) --work $(VIEW_SELFTEST_DIR)/work/$(1)
view_selftest_abstract = $(PYTHON_EXE) scripts/check_view_abstract.py --top-lef $(VIEW_BROKEN)/$(1)/iso_top.lef \
  --gds $(HANDOFF_DIR)/iso_top/iso_top.gds --tech-lef $(TECH_LEF) --cell-lefs '$(VIEW_ABSTRACT_LEFS)' \
  --platform $(PLATFORM_DIR) --site $(PLACE_SITE) --openroad '$(VIEW_OPENROAD)' --work $(VIEW_SELFTEST_DIR)/work/$(1)

VIEW_SELFTESTS := spef_scaled:timing spef_dropped_net:timing sdc_no_derates:timing sdc_input_delay:timing \
  sdc_reference_pin:timing liberty_shifted_arc:liberty liberty_scan_arc_removed:liberty \
  liberty_reset_arc_shifted:liberty lef_moved_pin:abstract lef_reserved_track:abstract

# Run every case and count those that passed, since one check passing on
# a bad view must not hide how the others fared
.PHONY: handoff-check-selftest
handoff-check-selftest:
	@test -s $(call view_reference,iso_tile) \
	  || { echo "selftest: no sign-off reference $(call view_reference,iso_tile); make handoff first"; exit 1; }
	$(PYTHON) scripts/break_views.py --views $(HANDOFF_DIR) --out $(VIEW_BROKEN)
	@mkdir -p $(VIEW_SELFTEST_DIR)/work
	@passed=0; \
	$(foreach test,$(VIEW_SELFTESTS),$(call view_selftest_case,$(word 1,$(subst :, ,$(test))),$(word 2,$(subst :, ,$(test))))) \
	echo "selftest: $$passed of $(words $(VIEW_SELFTESTS)) checks passed on a bad view"; \
	test $$passed = 0

define view_selftest_case
log=$(VIEW_SELFTEST_DIR)/work/$(1).log; \
echo "selftest $(1): the $(2) check on $(VIEW_BROKEN)/$(1)"; \
if $(call view_selftest_$(2),$(1)) > $$log 2>&1; then \
  echo "selftest $(1): PASSED on a bad view ($$log)"; passed=$$((passed + 1)); \
else \
  echo "selftest $(1): failed as it must: $$(grep -m1 -e 'error:' -e 'FAIL' $$log)"; \
fi;
endef
