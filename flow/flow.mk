CONFIG ?= aisd
BUILD ?= build/$(CONFIG)
FLOW_THREADS ?= 8
FLOW_CPUS ?= 0-7
GRADE_SETTINGS_aisd = flow/settings.tcl
GRADE_SETTINGS_aisd_150 = flow/settings_150.tcl
GRADE_SETTINGS_aisd_2e = flow/settings_2e.tcl
FLOW_SETTINGS ?= $(GRADE_SETTINGS_$(CONFIG))
SETTINGS_FILES = $(sort flow/settings.tcl $(FLOW_SETTINGS))
CHECK_SETTINGS ?= $(FLOW_SETTINGS)
FLOW_SDC ?= constraints/$(CONFIG).func.sdc
YOSYS ?= yosys
OPENROAD ?= openroad

# The design file that the configuration names gives the sources and the engine count, so that
# no build of a derivative can fall back to the default of three engines.
SIGNOFF_CONFIG = signoff/$(CONFIG).toml
DESIGN_FILE := $(shell python3 scripts/design_file.py $(SIGNOFF_CONFIG) path)
RTL_FILES := $(shell python3 scripts/design_file.py $(SIGNOFF_CONFIG) files)
DESIGN_DEFINES := $(shell python3 scripts/design_file.py $(SIGNOFF_CONFIG) defines)
override NUM_ENGINES := $(shell python3 scripts/design_file.py $(SIGNOFF_CONFIG) engines)
ifeq ($(strip $(RTL_FILES)),)
$(error no RTL files in the design file of $(SIGNOFF_CONFIG))
endif
ifeq ($(strip $(NUM_ENGINES)),)
$(error no engine count in the design file of $(SIGNOFF_CONFIG))
endif

FLOW_ENV = BUILD=$(BUILD) FLOW_DIR=flow FLOW_SETTINGS=$(FLOW_SETTINGS) SDC_FILE=$(FLOW_SDC) \
	NUM_ENGINES=$(NUM_ENGINES) DESIGN_DEFINES="$(DESIGN_DEFINES)" DESIGN_FILE=$(DESIGN_FILE) \
	FLOW_THREADS=$(FLOW_THREADS) RTL_FILES="$(RTL_FILES)"
RUN_OPENROAD = $(FLOW_ENV) taskset -c $(FLOW_CPUS) $(OPENROAD) -no_init -exit

# Each stage reruns when the content of its inputs changes, not their dates, because the checkout
# is laid anew while the build folder stays. A stage's hash takes in the hash of the stage before.
section = $(shell awk '/^# [a-z ]+$$/{name=substr($$0,3)} index(" $(1) ", " " name " ")' $(SETTINGS_FILES))
content = $(shell { echo '$(2)'; cat $(1); echo '$(call section,$(3))'; } | sha1sum | cut -c1-40)

YOSYS_VERSION := $(shell $(YOSYS) -V)
OPENROAD_VERSION := $(shell $(OPENROAD) -version)
SYNTH_HASH := $(call content,flow/synth.tcl flow/abc.script $(RTL_FILES),$(NUM_ENGINES) $(DESIGN_DEFINES) $(YOSYS_VERSION),kit synthesis)
FLOORPLAN_HASH := $(call content,flow/common.tcl flow/floorplan.tcl flow/scan.tcl flow/macros.tcl flow/pins.tcl $(FLOW_SDC),$(SYNTH_HASH) $(OPENROAD_VERSION),kit floorplan macros pins scan ties)
PDN_HASH := $(call content,flow/common.tcl flow/pdn.tcl,$(FLOORPLAN_HASH),power grid)
GPL_HASH := $(call content,flow/common.tcl flow/place.tcl flow/scan_stitch.tcl $(FLOW_SDC),$(PDN_HASH),placement)
DPL_HASH := $(call content,flow/common.tcl flow/detail_place.tcl flow/ties.tcl $(FLOW_SDC),$(GPL_HASH),placement ties)
CTS_HASH := $(call content,flow/common.tcl flow/cts.tcl flow/clock_balance.tcl $(FLOW_SDC),$(DPL_HASH),clock tree)
REPAIR_HASH := $(call content,flow/common.tcl flow/repair.tcl $(FLOW_SDC),$(CTS_HASH),clock tree timing repair)
GRT_HASH := $(call content,flow/common.tcl flow/groute.tcl flow/diodes.tcl $(FLOW_SDC),$(REPAIR_HASH),clock tree timing repair routing)
DRT_HASH := $(call content,flow/common.tcl flow/droute.tcl flow/clock_balance.tcl flow/diodes.tcl,$(GRT_HASH),clock tree routing route repair)
OPEN_HASH := $(call content,flow/common.tcl eco/common.tcl flow/route_open.tcl,$(DRT_HASH),routing extraction route repair)
FINAL_HASH := $(call content,flow/common.tcl flow/finish.tcl,$(OPEN_HASH),kit finish)

.PHONY: synth floorplan pdn place cts route gds clock-report hold-share check-floorplan flow-stamps

synth: $(BUILD)/1_synth.v
floorplan: $(BUILD)/2_floorplan.odb
pdn: $(BUILD)/3_pdn.odb
place: $(BUILD)/5_dpl.odb
cts: $(BUILD)/6_2_repair.odb
route: $(BUILD)/6_5_open.odb
gds: $(BUILD)/6_final.gds

# a stamp is rewritten only when its hash changes
$(BUILD)/stamps/%: flow-stamps
	@test -n '$($(shell echo $* | tr a-z A-Z)_HASH)' || { echo "no hash for stage $*: its inputs could not be read"; exit 1; }
	@mkdir -p $(@D)
	@echo '$($(shell echo $* | tr a-z A-Z)_HASH)' | cmp -s - $@ || echo '$($(shell echo $* | tr a-z A-Z)_HASH)' > $@

flow-stamps:

$(BUILD)/1_synth.v: $(BUILD)/stamps/synth
	@mkdir -p $(BUILD)/logs $(BUILD)/reports
	@rm -f $@
	@echo "1_synth: $(NUM_ENGINES) engines, log in $(BUILD)/logs/1_synth.log"
	@$(FLOW_ENV) $(YOSYS) -q -l $(BUILD)/logs/1_synth.log -c flow/synth.tcl > /dev/null || { tail -5 $(BUILD)/logs/1_synth.log; exit 1; }

$(BUILD)/2_floorplan.odb: $(BUILD)/stamps/floorplan $(BUILD)/1_synth.v
	@rm -f $@ $(BUILD)/reports/area.txt
	@echo "2_floorplan: log in $(BUILD)/logs/2_floorplan.log"
	@$(RUN_OPENROAD) flow/floorplan.tcl > $(BUILD)/logs/2_floorplan.log 2>&1 || { tail -20 $(BUILD)/logs/2_floorplan.log; exit 1; }

$(BUILD)/3_pdn.odb: $(BUILD)/stamps/pdn $(BUILD)/2_floorplan.odb
	@rm -f $@
	@echo "3_pdn: log in $(BUILD)/logs/3_pdn.log"
	@$(RUN_OPENROAD) flow/pdn.tcl > $(BUILD)/logs/3_pdn.log 2>&1 || { tail -20 $(BUILD)/logs/3_pdn.log; exit 1; }

$(BUILD)/4_gpl.odb: $(BUILD)/stamps/gpl $(BUILD)/3_pdn.odb
	@rm -f $@
	@echo "4_gpl: log in $(BUILD)/logs/4_gpl.log"
	@$(RUN_OPENROAD) flow/place.tcl > $(BUILD)/logs/4_gpl.log 2>&1 || { tail -20 $(BUILD)/logs/4_gpl.log; exit 1; }

$(BUILD)/5_dpl.odb: $(BUILD)/stamps/dpl $(BUILD)/4_gpl.odb
	@rm -f $@
	@echo "5_dpl: log in $(BUILD)/logs/5_dpl.log"
	@$(RUN_OPENROAD) flow/detail_place.tcl > $(BUILD)/logs/5_dpl.log 2>&1 || { tail -20 $(BUILD)/logs/5_dpl.log; exit 1; }

$(BUILD)/6_1_cts.odb: $(BUILD)/stamps/cts $(BUILD)/5_dpl.odb
	@rm -f $@
	@echo "6_1_cts: log in $(BUILD)/logs/6_1_cts.log"
	@$(RUN_OPENROAD) flow/cts.tcl > $(BUILD)/logs/6_1_cts.log 2>&1 || { tail -20 $(BUILD)/logs/6_1_cts.log; exit 1; }

$(BUILD)/6_2_repair.odb: $(BUILD)/stamps/repair $(BUILD)/6_1_cts.odb
	@rm -f $@
	@echo "6_2_repair: log in $(BUILD)/logs/6_2_repair.log"
	@$(RUN_OPENROAD) flow/repair.tcl > $(BUILD)/logs/6_2_repair.log 2>&1 || { tail -20 $(BUILD)/logs/6_2_repair.log; exit 1; }

$(BUILD)/6_3_grt.odb: $(BUILD)/stamps/grt $(BUILD)/6_2_repair.odb
	@rm -f $@
	@echo "6_3_grt: log in $(BUILD)/logs/6_3_grt.log"
	@$(RUN_OPENROAD) flow/groute.tcl > $(BUILD)/logs/6_3_grt.log 2>&1 || { tail -20 $(BUILD)/logs/6_3_grt.log; exit 1; }

$(BUILD)/6_4_route.odb: $(BUILD)/stamps/drt $(BUILD)/6_3_grt.odb
	@rm -f $@
	@echo "6_4_route: log in $(BUILD)/logs/6_4_route.log"
	@$(RUN_OPENROAD) flow/droute.tcl > $(BUILD)/logs/6_4_route.log 2>&1 || { tail -20 $(BUILD)/logs/6_4_route.log; exit 1; }

$(BUILD)/6_5_open.odb: $(BUILD)/stamps/open $(BUILD)/6_4_route.odb
	@rm -f $@
	@echo "6_5_open: log in $(BUILD)/logs/6_5_open.log"
	@$(RUN_OPENROAD) flow/route_open.tcl > $(BUILD)/logs/6_5_open.log 2>&1 || { tail -20 $(BUILD)/logs/6_5_open.log; exit 1; }

# the final database and its gds come from one run
$(BUILD)/6_final.gds: $(BUILD)/stamps/final $(BUILD)/6_5_open.odb
	@rm -f $@ $(BUILD)/6_final.odb
	@echo "6_final: log in $(BUILD)/logs/6_final.log"
	@FINISH_FROM=6_5_open $(RUN_OPENROAD) flow/finish.tcl > $(BUILD)/logs/6_final.log 2>&1 || { tail -20 $(BUILD)/logs/6_final.log; exit 1; }

# insertion delay and skew of a saved stage, judged against the limits in the settings
CLOCK_STAGE ?= 6_final
clock-report:
	@$(FLOW_ENV) CLOCK_STAGE=$(CLOCK_STAGE) $(if $(INSERTION_LIMIT),INSERTION_LIMIT=$(INSERTION_LIMIT)) \
		$(if $(SKEW_LIMIT),SKEW_LIMIT=$(SKEW_LIMIT)) $(if $(MACRO_LEAD),MACRO_LEAD="$(MACRO_LEAD)") taskset -c $(FLOW_CPUS) $(OPENROAD) -no_init -exit flow/clock_report.tcl

# share of hold cells in the cell area of a saved stage
hold-share:
	@$(FLOW_ENV) $(if $(HOLD_STAGE),HOLD_STAGE=$(HOLD_STAGE)) $(if $(HOLD_SHARE_LIMIT),HOLD_SHARE_LIMIT=$(HOLD_SHARE_LIMIT)) \
		$(OPENROAD) -no_init -exit flow/check_hold.tcl

check-floorplan: $(BUILD)/5_dpl.odb
	@$(FLOW_ENV) FLOW_SETTINGS=$(CHECK_SETTINGS) $(if $(FLOORPLAN_BREAK),FLOORPLAN_BREAK=1) \
		taskset -c $(FLOW_CPUS) $(OPENROAD) -no_init -exit flow/check_targets.tcl

# setup slack by class (recursion, soft output, SRAM reads and writes, port groups, the rest) of a
# routed database on a sign-off run's extraction at the slow corner, with any grade's constraints
CLASS_ODB ?= $(BUILD)/6_final.odb
CLASS_SIGNOFF ?= build/signoff/$(CONFIG)
CLASS_SDC ?= $(FLOW_SDC)
CLASS_OUT ?= $(BUILD)/reports/timing_classes.txt
CLASS_LIBERTY = $(FLOW_HOME)/platforms/ihp-sg13g2/lib/sg13g2_stdcell_slow_1p08V_125C.lib \
	$(foreach size,256x32 256x48 256x16,$(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram/lib/RM_IHPSG13_1P_$(size)_c2_bm_bist_slow_1p08V_125C.lib)

.PHONY: timing-classes
timing-classes:
	@mkdir -p $(dir $(CLASS_OUT))
	@CLASS_ODB=$(CLASS_ODB) CLASS_SPEF=$(CLASS_SIGNOFF)/parasitics/slow_1p08V_125C.spef CLASS_SDC=$(CLASS_SDC) \
	  CLASS_LIBERTY="$(CLASS_LIBERTY)" CLASS_OUT=$(CLASS_OUT) CLASS_THREADS=$(FLOW_THREADS) \
	  taskset -c $(FLOW_CPUS) $(OPENROAD) -no_init -exit scripts/timing_classes.tcl > $(basename $(CLASS_OUT)).log 2>&1 \
	  || { tail -5 $(basename $(CLASS_OUT)).log; exit 1; }
	@cat $(CLASS_OUT)

# cells whose outputs reach no pin or port in the final database
# The synthesized netlist keeps the sample macros' read-data flops of the bits that nothing reads
# (18 an engine), which the hierarchy of the macro wrapper hides from synthesis and which scan
# stitching later joins into the chains; UNLOADED_SOURCES=$(BUILD)/1_synth.v counts them.
UNLOADED_SOURCES ?= $(BUILD)/6_final.odb

.PHONY: check-unloaded
check-unloaded:
	@status=0; for source in $(UNLOADED_SOURCES); do \
	  $(FLOW_ENV) UNLOADED_SOURCE=$$source taskset -c $(FLOW_CPUS) $(OPENROAD) -no_init -exit scripts/unloaded_cells.tcl \
	    > $(BUILD)/logs/unloaded.$$(basename $$source).log 2>&1; tail -n 1 $(BUILD)/logs/unloaded.$$(basename $$source).log; \
	  grep -q "^pass unloaded_cells" $(BUILD)/logs/unloaded.$$(basename $$source).log || status=1; done; exit $$status

# registers that an asynchronous assertion of presetn reaches may feed no register's data, enable or
# clock-gate input (interface specification, section Resets); on the final netlist by default, on
# the synthesized one with PRESETN_NETLIST=$(BUILD)/1_synth.v. PRESETN_BREAK=1 puts the interface
# reset's loads back on the synchronizer's output first, and the check must then fail.
PRESETN_NETLIST ?= $(BUILD)/6_final.v
PRESETN_BREAK ?=

.PHONY: check-presetn check-presetn-break
check-presetn:
	@mkdir -p $(BUILD)/logs $(BUILD)/reports
	@PRESETN_NETLIST=$(PRESETN_NETLIST) PRESETN_LIBS="$(CLASS_LIBERTY)" PRESETN_TOP=aisd \
	  PRESETN_REPORT=$(BUILD)/reports/presetn.$(notdir $(PRESETN_NETLIST))$(if $(PRESETN_BREAK),.break).tsv $(if $(PRESETN_BREAK),PRESETN_BREAK=1) \
	  taskset -c $(FLOW_CPUS) sta -no_init -no_splash -exit scripts/check_presetn.tcl \
	  > $(BUILD)/logs/presetn.$(notdir $(PRESETN_NETLIST))$(if $(PRESETN_BREAK),.break).log 2>&1; status=$$?; \
	  grep "^check-presetn" $(BUILD)/logs/presetn.$(notdir $(PRESETN_NETLIST))$(if $(PRESETN_BREAK),.break).log; \
	  grep -q "^check-presetn: PASS" $(BUILD)/logs/presetn.$(notdir $(PRESETN_NETLIST))$(if $(PRESETN_BREAK),.break).log && exit $$status; exit 1

# the check on a bad input: it passes only when the broken netlist fails
check-presetn-break:
	@if $(MAKE) --no-print-directory check-presetn PRESETN_BREAK=1 PRESETN_NETLIST=$(PRESETN_NETLIST); then \
	  echo "check-presetn-break: FAIL: the check passed a netlist with presetn's assertion reaching the request"; exit 1; \
	else echo "check-presetn-break: PASS: the check failed the broken netlist"; fi

# an antenna diode beside every SRAM macro input and every cell input that a macro output drives,
# in a saved database (flow/diodes.tcl); DIODE_BREAK=1 removes one diode in memory first, and the
# check must then fail
DIODE_ODB ?= $(BUILD)/6_final.odb
DIODE_BREAK ?=

.PHONY: check-diodes check-diodes-break
check-diodes:
	@mkdir -p $(BUILD)/logs
	@$(FLOW_ENV) DIODE_ODB=$(DIODE_ODB) $(if $(DIODE_BREAK),DIODE_BREAK=1) taskset -c $(FLOW_CPUS) \
	  $(OPENROAD) -no_init -exit scripts/check_diodes.tcl > $(BUILD)/logs/diodes.$(notdir $(DIODE_ODB))$(if $(DIODE_BREAK),.break).log 2>&1; \
	  status=$$?; grep "^check-diodes\|^without\|^break" $(BUILD)/logs/diodes.$(notdir $(DIODE_ODB))$(if $(DIODE_BREAK),.break).log; \
	  grep -q "^check-diodes: PASS" $(BUILD)/logs/diodes.$(notdir $(DIODE_ODB))$(if $(DIODE_BREAK),.break).log && exit $$status; exit 1

check-diodes-break:
	@if $(MAKE) --no-print-directory check-diodes DIODE_BREAK=1 DIODE_ODB=$(DIODE_ODB); then \
	  echo "check-diodes-break: FAIL: the check passed a database with a macro pin's diode removed"; exit 1; \
	else echo "check-diodes-break: PASS: the check failed the database with a diode removed"; fi

# Antenna ratios of a final GDS with the SRAM macros' layouts, by a strict copy of the kit's
# antenna deck that scripts/antenna_gds.py writes at run time (a driver or diode counts only from
# the metal that joins it); over half an hour a revision. check-antenna-gds-break runs it on a
# macro with a Metal2 plate on an input, and that run must fail.
ANTENNA_GDS ?= $(BUILD)/6_final.gds
ANTENNA_THREADS ?= 4
KLAYOUT_PYTHON ?= $(or $(PYTHON_EXE),python3)

.PHONY: check-antenna-gds check-antenna-gds-break
check-antenna-gds:
	@mkdir -p $(BUILD)/logs
	@taskset -c $(FLOW_CPUS) $(KLAYOUT_PYTHON) scripts/antenna_gds.py --gds $(ANTENNA_GDS) --top aisd \
	  --work $(BUILD)/antenna_gds --threads $(ANTENNA_THREADS) > $(BUILD)/logs/antenna_gds.log 2>&1; status=$$?; \
	  grep "^check-antenna-gds" $(BUILD)/logs/antenna_gds.log; grep -m 20 "^failing\|^standing" $(BUILD)/logs/antenna_gds.log; \
	  grep -q "^check-antenna-gds: PASS" $(BUILD)/logs/antenna_gds.log && exit $$status; exit 1

check-antenna-gds-break:
	@mkdir -p build/logs
	@if $(KLAYOUT_PYTHON) scripts/antenna_gds.py --break --work build/antenna_gds_break --threads 2 \
	    > build/logs/antenna_gds_break.log 2>&1; then \
	  echo "check-antenna-gds-break: FAIL: the check passed a macro input with a 200 um Metal2 plate"; exit 1; \
	elif grep -q "^check-antenna-gds: FAIL: [0-9]* antenna items" build/logs/antenna_gds_break.log; then \
	  grep "^check-antenna-gds" build/logs/antenna_gds_break.log; \
	  echo "check-antenna-gds-break: PASS: the check failed the macro input with the plate on its antenna items"; \
	else grep "^check-antenna-gds" build/logs/antenna_gds_break.log; \
	  echo "check-antenna-gds-break: FAIL: the check stopped before it judged the antenna items"; exit 1; fi
