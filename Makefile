# aisd: rtl to placement, sign-off and the project's own checks

BUILD ?= build/aisd
THREADS ?= 8
PYTHON ?= python3

.PHONY: all picture cases cases-check bench ci ci-signoff ci-early signoff clean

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

CI_CHECKS ?= lock,design,bench,mutants

ci-signoff:
	signoff run signoff/aisd.toml --only $(CI_CHECKS) -j $(THREADS) --out build/signoff/ci

ci-early: place
	signoff run signoff/aisd.toml --early $(BUILD)/5_dpl.odb --out build/signoff/early

ci: cases-check ci-signoff place check-floorplan ci-early

signoff:
	signoff run signoff/aisd.toml -j $(THREADS)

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

# layout picture of the placed design
picture: $(BUILD)/5_dpl.odb
	cd /tmp && QT_QPA_PLATFORM=offscreen PICTURE_ODB=$(abspath $(BUILD)/5_dpl.odb) \
	  PICTURE_PNG=$(abspath $(BUILD)/placed.png) openroad -no_init -exit $(abspath flow/picture.tcl)
