# Chip routes over the top's abstract

# The abstract as handed off. The check reads the file as it stands and
# never asks make for it, so it cannot start a layout run.
ABSTRACT_ROUTE_LEF ?= $(HANDOFF_DIR)/iso_top/iso_top.lef
ABSTRACT_ROUTE_DIR := $(BUILD)/view_checks/abstract_route
ABSTRACT_ROUTE_THREADS := 2

abstract_route = $(PYTHON) scripts/abstract_route.py $(1) --lef $(ABSTRACT_ROUTE_LEF) --tech-lef $(TECH_LEF) \
  --cell-lef $(call cell_lef,R) --platform $(PLATFORM_DIR) \
  --openroad 'openroad -threads $(ABSTRACT_ROUTE_THREADS)' --work $(ABSTRACT_ROUTE_DIR)/$(2) \
  2>&1 | tee $(ABSTRACT_ROUTE_DIR)/$(2).log

.PHONY: abstract-route abstract-route-selftest
abstract-route:
	@mkdir -p $(ABSTRACT_ROUTE_DIR)
	$(call abstract_route,route,handoff)

# The same check on the abstract with its M7 obstruction read at wire
# width, which must pass, and on two copies of that, one with M7 closed
# and one with the open strips a track east, which must fail
abstract-route-selftest:
	@mkdir -p $(ABSTRACT_ROUTE_DIR)
	$(call abstract_route,selftest,selftest)
