FLIGHT ?= build/$(CONFIG)_flight
FLIGHT_FUNC_SDC ?= constraints/$(CONFIG)_flight.func.sdc
FLIGHT_SHIFT_SDC ?= constraints/$(CONFIG)_flight.shift.sdc

BASE_BUILD ?= $(BUILD)
ECO_ENV = BUILD=$(FLIGHT) BASE=$(BASE_BUILD) FLOW_DIR=flow FLOW_SETTINGS=eco/settings.tcl GRADE_SETTINGS=$(FLOW_SETTINGS) FLOW_THREADS=$(FLOW_THREADS)
RUN_ECO = taskset -c $(FLOW_CPUS) $(OPENROAD) -no_init -exit

# each step reruns when the content of its scripts or of the base's inputs changes
eco_content = $(shell { echo '$(2)'; cat $(1); } | sha1sum | cut -c1-40)
ECO_SLEW_HASH := $(call eco_content,flow/common.tcl $(SETTINGS_FILES) eco/settings.tcl eco/common.tcl eco/1_slew.tcl $(FLIGHT_FUNC_SDC),$(FINAL_HASH))
ECO_HOLD_HASH := $(call eco_content,eco/2_hold.tcl,$(ECO_SLEW_HASH))
ECO_SHIFT_HASH := $(call eco_content,eco/2_hold.tcl $(FLIGHT_SHIFT_SDC),$(ECO_HOLD_HASH))
ECO_ROUTE_HASH := $(call eco_content,eco/4_route.tcl flow/diodes.tcl,$(ECO_SHIFT_HASH))
ECO_HOLD2_HASH := $(call eco_content,eco/2_hold.tcl,$(ECO_ROUTE_HASH))
ECO_SHIFT2_HASH := $(call eco_content,eco/2_hold.tcl $(FLIGHT_SHIFT_SDC),$(ECO_HOLD2_HASH))
ECO_ROUTE2_HASH := $(call eco_content,eco/4_route.tcl flow/diodes.tcl,$(ECO_SHIFT2_HASH))
ECO_FINAL_HASH := $(call eco_content,flow/finish.tcl,$(ECO_ROUTE2_HASH))
ECO_CHECK_HASH := $(call eco_content,eco/timing.tcl eco/check.tcl,$(ECO_FINAL_HASH))
# the flight's corners, each timed in a session of its own
ECO_CORNERS = slow typ fast

.PHONY: flight
flight: $(FLIGHT)/reports/eco_check.txt

$(FLIGHT)/stamps/%: flow-stamps
	@mkdir -p $(@D)
	@echo '$($(shell echo $* | tr a-z A-Z)_HASH)' | cmp -s - $@ || echo '$($(shell echo $* | tr a-z A-Z)_HASH)' > $@

# one step of the eco: $(1) target stage, $(2) script, $(3) constraints, $(4) further settings
define eco_step
	@rm -f $(FLIGHT)/$(1).odb
	@echo "flight $(1): log in $(FLIGHT)/logs/$(1).log"
	@$(ECO_ENV) SDC_FILE=$(3) ECO_STAGE=$(1) $(4) $(RUN_ECO) $(2) > $(FLIGHT)/logs/$(1).log 2>&1 || { tail -20 $(FLIGHT)/logs/$(1).log; exit 1; }
endef

$(FLIGHT)/1_slew.odb: $(FLIGHT)/stamps/eco_slew $(BASE_BUILD)/6_final.gds
	@mkdir -p $(FLIGHT)/logs $(FLIGHT)/reports
	@rm -f $(FLIGHT)/0_start.spef
	$(call eco_step,1_slew,eco/1_slew.tcl,$(FLIGHT_FUNC_SDC),ECO_PARASITICS=base ECO_FROM=0_start)

# Hold is repaired before routing on the base's extraction and again once routed, because the
# router reroutes signal wires next to the changed cells. Shift hold runs in a session with the
# shift constraints, which time rst_n where test mode routes it.
$(FLIGHT)/2_hold.odb: $(FLIGHT)/stamps/eco_hold $(FLIGHT)/1_slew.odb
	$(call eco_step,2_hold,eco/2_hold.tcl,$(FLIGHT_FUNC_SDC),ECO_PARASITICS=base ECO_FROM=1_slew)

$(FLIGHT)/3_shift.odb: $(FLIGHT)/stamps/eco_shift $(FLIGHT)/2_hold.odb
	$(call eco_step,3_shift,eco/2_hold.tcl,$(FLIGHT_SHIFT_SDC),ECO_PARASITICS=base ECO_FROM=2_hold)

$(FLIGHT)/4_route.odb: $(FLIGHT)/stamps/eco_route $(FLIGHT)/3_shift.odb
	$(call eco_step,4_route,eco/4_route.tcl,$(FLIGHT_FUNC_SDC),ECO_FROM=3_shift ECO_ROUTED=base)

$(FLIGHT)/5_hold.odb: $(FLIGHT)/stamps/eco_hold2 $(FLIGHT)/4_route.odb
	$(call eco_step,5_hold,eco/2_hold.tcl,$(FLIGHT_FUNC_SDC),ECO_PARASITICS=extracted ECO_FROM=4_route)

$(FLIGHT)/5_shift.odb: $(FLIGHT)/stamps/eco_shift2 $(FLIGHT)/5_hold.odb
	$(call eco_step,5_shift,eco/2_hold.tcl,$(FLIGHT_SHIFT_SDC),ECO_PARASITICS=extracted ECO_FROM=5_hold)

$(FLIGHT)/6_4_route.odb: $(FLIGHT)/stamps/eco_route2 $(FLIGHT)/5_shift.odb
	$(call eco_step,6_4_route,eco/4_route.tcl,$(FLIGHT_FUNC_SDC),ECO_FROM=5_shift ECO_ROUTED=4_route)

# every clock net's wires against the base's, once routed and on the final database
define clock_wires
	@rm -f $(FLIGHT)/reports/clock_wires.$(2).txt
	@$(ECO_ENV) CLOCK_WIRES_BASE=$(BASE_BUILD)/6_final.odb CLOCK_WIRES_FLIGHT=$(1) $(RUN_ECO) eco/clock_wires.tcl > $(FLIGHT)/logs/clock_wires.$(2).log 2>&1 || { tail -20 $(FLIGHT)/logs/clock_wires.$(2).log; exit 1; }
	@tail -1 $(FLIGHT)/logs/clock_wires.$(2).log | tee $(FLIGHT)/reports/clock_wires.$(2).txt
endef

$(FLIGHT)/reports/clock_wires.route.txt: $(FLIGHT)/6_4_route.odb eco/clock_wires.tcl eco/common.tcl
	$(call clock_wires,$(FLIGHT)/6_4_route.odb,route)

$(FLIGHT)/reports/clock_wires.final.txt: $(FLIGHT)/6_final.gds eco/clock_wires.tcl eco/common.tcl
	$(call clock_wires,$(FLIGHT)/6_final.odb,final)

# fill, netlist, extraction and gds as the base's last step makes them
$(FLIGHT)/6_final.gds: $(FLIGHT)/stamps/eco_final $(FLIGHT)/6_4_route.odb $(FLIGHT)/reports/clock_wires.route.txt
	@rm -f $@ $(FLIGHT)/6_final.odb $(FLIGHT)/6_final.*.spef
	@echo "flight 6_final: log in $(FLIGHT)/logs/6_final.log"
	@$(ECO_ENV) SDC_FILE=$(FLIGHT_FUNC_SDC) FINISH_FROM=6_4_route $(RUN_ECO) flow/finish.tcl > $(FLIGHT)/logs/6_final.log 2>&1 || { tail -20 $(FLIGHT)/logs/6_final.log; exit 1; }

$(FLIGHT)/reports/eco_check.txt: $(FLIGHT)/stamps/eco_check $(FLIGHT)/6_final.gds $(FLIGHT)/reports/clock_wires.final.txt
	@rm -f $@
	@echo "flight timing and budget: logs in $(FLIGHT)/logs/eco_*.log"
	@rm -f $(FLIGHT)/reports/eco_timing.*.txt
	@for run in func:$(FLIGHT_FUNC_SDC) shift:$(FLIGHT_SHIFT_SDC); do mode=$${run%%:*}; for corner in $(ECO_CORNERS); do \
	  $(ECO_ENV) SDC_FILE=$${run#*:} ECO_MODE=$$mode ECO_CORNER=$$corner $(RUN_ECO) eco/timing.tcl \
	    > $(FLIGHT)/logs/eco_timing_$$mode.$$corner.log 2>&1 || { tail -20 $(FLIGHT)/logs/eco_timing_$$mode.$$corner.log; exit 1; }; done; done
	@$(ECO_ENV) SDC_FILE=$(FLIGHT_FUNC_SDC) $(RUN_ECO) eco/check.tcl > $(FLIGHT)/logs/eco_check.log 2>&1 || { tail -20 $(FLIGHT)/logs/eco_check.log; exit 1; }
	@cat $(foreach mode,func shift,$(foreach corner,$(ECO_CORNERS),$(FLIGHT)/reports/eco_timing.$(mode).$(corner).txt)) $(FLIGHT)/reports/eco.changes.txt \
	  | grep -v '^[a-z]* [^ ]*$$' | tee $@

# grid, macro places and clock tree topology of the flight against the base; FROZEN_BREAK=1
# moves a macro in the flight's copy, and the check must then fail
FROZEN_BREAK ?=

.PHONY: check-frozen
check-frozen:
	@mkdir -p $(FLIGHT)/frozen
	@$(ECO_ENV) FROZEN_ODB=$(BASE_BUILD)/6_final.odb FROZEN_OUT=$(FLIGHT)/frozen/base.txt FROZEN_BREAK= $(RUN_ECO) eco/frozen.tcl > $(FLIGHT)/frozen/base.log 2>&1 || { tail -5 $(FLIGHT)/frozen/base.log; exit 1; }
	@$(ECO_ENV) FROZEN_ODB=$(FLIGHT)/6_final.odb FROZEN_OUT=$(FLIGHT)/frozen/flight.txt FROZEN_BREAK=$(FROZEN_BREAK) $(RUN_ECO) eco/frozen.tcl > $(FLIGHT)/frozen/flight.log 2>&1 || { tail -5 $(FLIGHT)/frozen/flight.log; exit 1; }
	@for kind in grid macro clock; do \
	  test $$(grep -c "^$$kind " $(FLIGHT)/frozen/base.txt) -gt 0 || { echo "check-frozen: no $$kind lines in the base"; exit 1; }; \
	  echo "$$kind: $$(grep -c "^$$kind " $(FLIGHT)/frozen/base.txt) items in the base"; done
	@if diff -q $(FLIGHT)/frozen/base.txt $(FLIGHT)/frozen/flight.txt > /dev/null; then \
	  echo "check-frozen: grid, macros and clock tree topology equal the base's"; \
	else diff $(FLIGHT)/frozen/base.txt $(FLIGHT)/frozen/flight.txt | head -20; echo "check-frozen: the flight differs from the base"; exit 1; fi

# CLOCK_WIRES_DB names another database to hold to the base's clock wires
CLOCK_WIRES_DB ?= $(FLIGHT)/6_final.odb

.PHONY: check-clock-wires
check-clock-wires:
	@mkdir -p $(FLIGHT)/logs $(FLIGHT)/reports
	$(call clock_wires,$(CLOCK_WIRES_DB),check)

# slack of every endpoint by the flow's timing against sign-off's, by default the flight's fast-corner
# hold; GAP_BUILD=$(BUILD) with GAP_SETTINGS=$(FLOW_SETTINGS) and the base's table compares the base
HOLD_GAP_MODE ?= func
GAP_SIDE ?= min
GAP_CORNER ?= fast
GAP_BUILD ?= $(FLIGHT)
GAP_SETTINGS ?= eco/settings.tcl
GAP_SDC ?= constraints/$(CONFIG)_flight.$(HOLD_GAP_MODE).sdc
GAP_SIGNOFF_CORNER = $(if $(filter fast,$(GAP_CORNER)),fast_1p32V_m40C,slow_1p08V_125C)
HOLD_GAP_SIGNOFF ?= build/signoff/$(CONFIG)_flight/timing/$(HOLD_GAP_MODE)/$(GAP_SIGNOFF_CORNER)/sta.tsv

.PHONY: hold-gap
hold-gap:
	@mkdir -p $(GAP_BUILD)/logs
	@BUILD=$(GAP_BUILD) BASE=$(BASE_BUILD) FLOW_DIR=flow FLOW_SETTINGS=$(GAP_SETTINGS) GRADE_SETTINGS=$(FLOW_SETTINGS) \
	  FLOW_THREADS=$(FLOW_THREADS) SDC_FILE=$(GAP_SDC) GAP_SIDE=$(GAP_SIDE) GAP_CORNER=$(GAP_CORNER) \
	  HOLD_GAP_SIGNOFF=$(HOLD_GAP_SIGNOFF) $(RUN_ECO) scripts/hold_gap.tcl > $(GAP_BUILD)/logs/gap.$(HOLD_GAP_MODE).$(GAP_SIDE).log 2>&1 \
	  || { tail -5 $(GAP_BUILD)/logs/gap.$(HOLD_GAP_MODE).$(GAP_SIDE).log; exit 1; }
	@sed -n '/^endpoints/,$$p' $(GAP_BUILD)/logs/gap.$(HOLD_GAP_MODE).$(GAP_SIDE).log
