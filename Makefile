# aisd: rtl to placement, sign-off and the project's own checks

CONFIG ?= aisd
BUILD ?= build/$(CONFIG)
THREADS ?= 8
PYTHON ?= python3
SIGNOFF_THREADS ?= 4

.PHONY: all picture cases cases-check bench ci ci-signoff ci-derivative ci-early ci-presetn grades signoff own-checks own-checks-flight clean antenna-gds-all

all: place

# reference model and generated test cases
cases:
	$(PYTHON) model/make_cases.py

cases-check:
	$(PYTHON) model/make_cases.py --check

-include flow/flow.mk
-include eco/eco.mk
-include flow/views.mk

# sign-off groups that need only the sources
bench:
	signoff run signoff/aisd.toml --only lock,design,bench --out build/signoff/bench

# four-state simulation from reset; XRESET_BREAK=1 runs it on a copy of the RTL with the reset of
# msg_tvalid removed, and it must then fail
XRESET_BREAK ?=

.PHONY: xreset
xreset:
	XRESET_CONFIG=$(SIGNOFF_CONFIG) XRESET_WORK=$(BUILD)/xreset taskset -c $(FLOW_CPUS) scripts/xreset_sim $(if $(XRESET_BREAK),--break)

CI_CHECKS ?= lock,design,bench,coverage,mutants

ci-signoff:
	signoff run signoff/aisd.toml --only $(CI_CHECKS) -j $(THREADS) --out build/signoff/ci

ci-early: place
	signoff run signoff/aisd.toml --early $(BUILD)/5_dpl.odb --out build/signoff/early

# the derivative's sources and bench, which share the RTL and the bench of the grades
ci-derivative:
	signoff run signoff/aisd_2e.toml --only lock,design,bench -j $(THREADS) --out build/signoff/ci_2e

# presetn's assertion on the synthesized netlist, and the same check seen to fail on a broken copy
ci-presetn: synth
	$(MAKE) --no-print-directory check-presetn PRESETN_NETLIST=$(BUILD)/1_synth.v
	$(MAKE) --no-print-directory check-presetn-break PRESETN_NETLIST=$(BUILD)/1_synth.v

ci: cases-check ci-signoff ci-derivative place check-floorplan ci-early ci-presetn check-antenna-gds-break

# both grades and the derivative, each in its base and flight revision, built from scratch side by
# side, every sign-off check on the six configurations, then the project's own checks on each;
# signoff's verdicts and the own checks' results are all printed, and any failure fails the target
OWN_CHECKS = check-floorplan clock-report hold-share scan-shift xreset check-unloaded check-presetn check-diodes check-diodes-break
FLIGHT_CHECKS = check-frozen clock-report hold-share scan-shift check-unloaded check-presetn check-diodes
GRADES = aisd aisd_150 aisd_2e
SIGNOFF_CONFIGS = aisd aisd_flight aisd_150 aisd_150_flight aisd_2e aisd_2e_flight
GRADE_THREADS = 5
GRADE_CPUS_aisd = 0-4
GRADE_CPUS_aisd_150 = 5-9
GRADE_CPUS_aisd_2e = 10-14
SIGNOFF_FLAGS ?=

own-checks:
	@failed=""; for check in $(OWN_CHECKS); do \
	  echo "== $$check"; $(MAKE) --no-print-directory $$check || failed="$$failed $$check"; done; \
	if [ -n "$$failed" ]; then echo "own checks failed:$$failed"; exit 1; fi; echo "own checks passed"

# the flight's netlist keeps the base's scan chains, and the four-state run reads the RTL, which
# both revisions share
own-checks-flight:
	@failed=""; for check in $(FLIGHT_CHECKS); do \
	  echo "== flight $$check"; $(MAKE) --no-print-directory $$check BUILD=$(FLIGHT) BASE_BUILD=$(BUILD) \
	    FLOW_SDC=$(FLIGHT_FUNC_SDC) CHAINS=$(BUILD)/reports/scan_chains.txt UNLOADED_SOURCES=$(FLIGHT)/6_final.odb \
	    || failed="$$failed $$check"; done; \
	if [ -n "$$failed" ]; then echo "flight own checks failed:$$failed"; exit 1; fi; echo "flight own checks passed"

grades:
	@mkdir -p build/logs
	@status=0; pids=""; \
	$(foreach grade,$(GRADES),echo "building $(grade), log in build/logs/$(grade).log"; \
	  $(MAKE) --no-print-directory gds flight CONFIG=$(grade) FLOW_CPUS=$(GRADE_CPUS_$(grade)) FLOW_THREADS=$(GRADE_THREADS) \
	    > build/logs/$(grade).log 2>&1 & pids="$$pids $$!";) \
	for pid in $$pids; do wait $$pid || status=1; done; \
	$(foreach grade,$(GRADES),tail -n 3 build/logs/$(grade).log;) exit $$status

# Six sign-off runs side by side ran out of memory (48 GB) in rel7, so the bases run first and the
# flights after them, three at a time.
signoff: grades
	@status=0; \
	for wave in "$(filter-out %_flight,$(SIGNOFF_CONFIGS))" "$(filter %_flight,$(SIGNOFF_CONFIGS))"; do pids=""; \
	  for config in $$wave; do \
	    case $$config in aisd_150*) cpus=5-9;; aisd_2e*) cpus=10-14;; *) cpus=0-4;; esac; \
	    taskset -c $$cpus signoff run signoff/$$config.toml -j $(SIGNOFF_THREADS) $(SIGNOFF_FLAGS) \
	      --out build/signoff/$$config > build/logs/signoff.$$config.log 2>&1 & pids="$$pids $$!"; done; \
	  for pid in $$pids; do wait $$pid || status=1; done; done; \
	$(foreach config,$(SIGNOFF_CONFIGS),echo "$(config): $$(tail -n 1 build/logs/signoff.$(config).log)";) \
	$(foreach grade,$(GRADES),echo "== own checks of $(grade)"; \
	  $(MAKE) --no-print-directory own-checks CONFIG=$(grade) FLOW_CPUS=$(GRADE_CPUS_$(grade)) || status=1; \
	  $(MAKE) --no-print-directory own-checks-flight CONFIG=$(grade) FLOW_CPUS=$(GRADE_CPUS_$(grade)) || status=1; \
	  $(MAKE) --no-print-directory check-clock-wires CONFIG=$(grade) FLOW_CPUS=$(GRADE_CPUS_$(grade)) || status=1;) \
	pids=""; $(foreach grade,$(GRADES),$(MAKE) --no-print-directory views check-views REVISION="base flight" CONFIG=$(grade) \
	  VIEWS_CPUS=$(GRADE_CPUS_$(grade)) VIEWS_THREADS=4 > build/logs/views.$(grade).log 2>&1 & pids="$$pids $$!";) \
	for pid in $$pids; do wait $$pid || status=1; done; \
	$(foreach grade,$(GRADES),echo "== views of $(grade)"; tail -n 2 build/logs/views.$(grade).log;) \
	echo "== check-abstract"; $(MAKE) --no-print-directory check-abstract || status=1; \
	echo "== antenna ratios of the six GDS"; $(MAKE) --no-print-directory antenna-gds-all || status=1; exit $$status

# the GDS antenna check of the six revisions side by side, two threads each, a base and its flight
# on their grade's CPUs
antenna-gds-all:
	@mkdir -p build/logs
	@status=0; pids=""; \
	$(foreach config,$(SIGNOFF_CONFIGS),$(MAKE) --no-print-directory check-antenna-gds BUILD=build/$(config) \
	  FLOW_CPUS=$(GRADE_CPUS_$(subst _flight,,$(config))) ANTENNA_THREADS=2 > build/logs/antenna_gds.$(config).log 2>&1 & pids="$$pids $$!";) \
	for pid in $$pids; do wait $$pid || status=1; done; \
	$(foreach config,$(SIGNOFF_CONFIGS),echo "$(config): $$(grep '^check-antenna-gds: \(PASS\|FAIL\)' build/logs/antenna_gds.$(config).log)";) \
	exit $$status

clean:
	rm -rf $(BUILD) $(FLIGHT) build/signoff

# scan shift through every chain on the gate-level netlist; SCAN_BREAK=N breaks chain N in a copy
# of the netlist, and the run must then fail
NETLIST ?= $(BUILD)/6_final.v
CHAINS ?= $(BUILD)/reports/scan_chains.txt
SCAN_BREAK ?=

.PHONY: scan-shift
scan-shift:
	taskset -c $(FLOW_CPUS) $(PYTHON) scripts/scan_shift.py --netlist $(NETLIST) \
	  --chains $(CHAINS) --work $(BUILD)/scan_shift $(if $(SCAN_BREAK),--break $(SCAN_BREAK))

# layout picture of a saved stage, with the signal routing once routed
PICTURE_STAGE ?= 5_dpl
picture: $(BUILD)/$(PICTURE_STAGE).odb
	cd /tmp && QT_QPA_PLATFORM=offscreen PICTURE_ODB=$(abspath $(BUILD)/$(PICTURE_STAGE).odb) \
	  PICTURE_PNG=$(abspath $(BUILD)/$(PICTURE_STAGE).png) openroad -no_init -exit $(abspath flow/picture.tcl)

# worst core-net transition of a revision at every mode and corner, on a sign-off run's
# extraction, for the revision note's tables
CORE_SLEW_CONFIG ?= aisd
CORE_SLEW_ODB ?= $(BUILD)/6_final.odb
CORE_SLEW_SIGNOFF ?= build/signoff/$(CORE_SLEW_CONFIG)
CORE_SLEW_DIR ?= build/slew/$(CORE_SLEW_CONFIG)
CORE_SLEW_CPUS ?= 0-5
CORE_SLEW_CORNERS = slow_1p08V_125C typ_1p20V_25C fast_1p32V_m40C

.PHONY: core-slew
core-slew:
	@mkdir -p $(CORE_SLEW_DIR)
	@for mode in func shift; do for corner in $(CORE_SLEW_CORNERS); do \
	  CORE_SLEW_ODB=$(CORE_SLEW_ODB) CORE_SLEW_SPEF=$(CORE_SLEW_SIGNOFF)/parasitics/$$corner.spef \
	  CORE_SLEW_SDC=constraints/$(CORE_SLEW_CONFIG).$$mode.sdc CORE_SLEW_OUT=$(CORE_SLEW_DIR)/$$mode.$$corner.tsv \
	  taskset -c $(CORE_SLEW_CPUS) openroad -no_init -no_splash -exit scripts/core_slew.tcl \
	    > $(CORE_SLEW_DIR)/$$mode.$$corner.log 2>&1 & done; done; \
	wait; failed=0; for mode in func shift; do for corner in $(CORE_SLEW_CORNERS); do \
	  echo "$$mode $$corner: $$(tail -1 $(CORE_SLEW_DIR)/$$mode.$$corner.log)"; \
	  test -s $(CORE_SLEW_DIR)/$$mode.$$corner.tsv || failed=1; done; done; exit $$failed

# LEF abstract of the 150 MHz grade against the 134.4 MHz grade's, so that either drops into the
# same place; ABSTRACT_BREAK=PIN moves that pin in the candidate, and the check must then fail
ABSTRACT_REFERENCE ?= build/views/aisd/base/aisd.lef
ABSTRACT_CANDIDATE ?= build/views/aisd_150/base/aisd.lef
ABSTRACT_BREAK ?=

.PHONY: check-abstract
check-abstract:
	@$(PYTHON) scripts/compare_abstract.py --reference $(ABSTRACT_REFERENCE) --candidate $(ABSTRACT_CANDIDATE) \
	  $(if $(ABSTRACT_BREAK),--break-pin '$(ABSTRACT_BREAK)')
