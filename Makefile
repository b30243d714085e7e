# aisd: rtl to placement, sign-off and the project's own checks

BUILD ?= build/aisd
THREADS ?= 8
PYTHON ?= python3

.PHONY: all picture cases cases-check bench ci ci-signoff ci-early signoff own-checks clean

all: place

# reference model and generated test cases
cases:
	$(PYTHON) model/make_cases.py

cases-check:
	$(PYTHON) model/make_cases.py --check

-include flow/flow.mk

# sign-off groups that need only the sources
bench:
	signoff run signoff/aisd.toml --only lock,design,bench --out build/signoff/bench

# four-state simulation from reset; XRESET_BREAK=1 runs it on a copy of the RTL with the reset of
# msg_tvalid removed, and it must then fail
XRESET_BREAK ?=

.PHONY: xreset
xreset:
	taskset -c $(FLOW_CPUS) scripts/xreset_sim $(if $(XRESET_BREAK),--break)

CI_CHECKS ?= lock,design,bench,coverage,mutants

ci-signoff:
	signoff run signoff/aisd.toml --only $(CI_CHECKS) -j $(THREADS) --out build/signoff/ci

ci-early: place
	signoff run signoff/aisd.toml --early $(BUILD)/5_dpl.odb --out build/signoff/early

ci: cases-check ci-signoff place check-floorplan ci-early

# every sign-off check on a build from scratch, then the project's own checks; signoff's verdict
# and the own checks' results are both printed, and either failing fails the target
OWN_CHECKS = check-floorplan clock-report hold-share scan-shift xreset

own-checks:
	@failed=""; for check in $(OWN_CHECKS); do \
	  echo "== $$check"; $(MAKE) --no-print-directory $$check || failed="$$failed $$check"; done; \
	if [ -n "$$failed" ]; then echo "own checks failed:$$failed"; exit 1; fi; echo "own checks passed"

signoff: gds
	@status=0; signoff run signoff/aisd.toml -j $(THREADS) || status=1; \
	$(MAKE) --no-print-directory own-checks || status=1; exit $$status

clean:
	rm -rf $(BUILD) build/signoff

# scan shift through every chain on the gate-level netlist; SCAN_BREAK=N breaks chain N in a copy
# of the netlist, and the run must then fail
NETLIST ?= $(BUILD)/6_final.v
SCAN_BREAK ?=

.PHONY: scan-shift
scan-shift:
	taskset -c $(FLOW_CPUS) $(PYTHON) scripts/scan_shift.py --netlist $(NETLIST) \
	  --chains $(BUILD)/reports/scan_chains.txt --work $(BUILD)/scan_shift $(if $(SCAN_BREAK),--break $(SCAN_BREAK))

# layout picture of a saved stage, with the signal routing once routed
PICTURE_STAGE ?= 5_dpl
picture: $(BUILD)/$(PICTURE_STAGE).odb
	cd /tmp && QT_QPA_PLATFORM=offscreen PICTURE_ODB=$(abspath $(BUILD)/$(PICTURE_STAGE).odb) \
	  PICTURE_PNG=$(abspath $(BUILD)/$(PICTURE_STAGE).png) openroad -no_init -exit $(abspath flow/picture.tcl)
