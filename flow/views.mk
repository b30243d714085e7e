# hand-off views and their checks

REVISION ?= base flight
VIEWS_DIR ?= build/views/$(CONFIG)
VIEWS_WORK ?= build/views-work/$(CONFIG)
VIEWS_THREADS ?= 3
VIEWS_CPUS ?= 0-2
VIEWS_BUILD_base ?= $(BUILD)
VIEWS_BUILD_flight ?= $(FLIGHT)
VIEWS_SDC_base ?= constraints/$(CONFIG)
VIEWS_SDC_flight ?= constraints/$(CONFIG)_flight
OPENROAD ?= openroad
STA ?= sta

.PHONY: views check-views view-files view-checks views-force pin-table

views:
	@for revision in $(REVISION); do \
	  $(MAKE) --no-print-directory view-files VIEW_REVISION=$$revision || exit 1; done

# pin tables of the integration notes, from the first revision's routed database
pin-table:
	@PIN_TABLE_ODB=$(VIEWS_BUILD_$(firstword $(REVISION)))/6_final.odb $(OPENROAD) -no_splash -no_init -exit scripts/pin_table.tcl

# CHECK_VIEWS_BREAK=gds, lef, liberty, netlist, spef or sdc runs that check alone on an altered copy of
# its view, and it must then fail
CHECK_VIEWS_BREAK ?=

check-views:
	@failed=""; for revision in $(REVISION); do \
	  $(MAKE) --no-print-directory view-checks VIEW_REVISION=$$revision || failed="$$failed $$revision"; done; \
	if [ -n "$$failed" ]; then echo "view checks failed:$$failed"; exit 1; fi; echo "view checks passed: $(REVISION)"

# one revision
VIEW_REVISION ?= base
VIEW_SOURCE = $(VIEWS_BUILD_$(VIEW_REVISION))
VIEW_SDC = $(VIEWS_SDC_$(VIEW_REVISION))
VIEW_OUT = $(VIEWS_DIR)/$(VIEW_REVISION)
VIEW_WORK = $(VIEWS_WORK)/$(VIEW_REVISION)
VIEW_STAMPS = $(VIEW_WORK)/stamps
VIEW_CORNERS = slow typ fast
VIEW_MODES = func shift
VIEW_SPEF = $(VIEW_CORNERS:%=$(VIEW_OUT)/aisd.%.spef)
VIEW_FILES = $(VIEW_OUT)/aisd.gds $(VIEW_OUT)/aisd.lef $(VIEW_OUT)/aisd.v $(VIEW_OUT)/aisd.pg.v $(VIEW_SPEF) \
	$(VIEW_CORNERS:%=$(VIEW_OUT)/aisd.%.lib) $(VIEW_MODES:%=$(VIEW_OUT)/aisd.%.sdc)
VIEW_SCRIPTS = flow/common.tcl flow/views.tcl $(FLOW_SETTINGS)
VIEW_ENV = FLOW_DIR=flow FLOW_SETTINGS=$(FLOW_SETTINGS) FLOW_THREADS=$(VIEWS_THREADS) BUILD=$(VIEW_WORK) \
	VIEWS_SOURCE=$(VIEW_SOURCE) VIEWS_OUT=$(VIEW_OUT) VIEWS_WORK=$(VIEW_WORK)

view-files: $(VIEW_FILES)
	@echo "$(VIEW_REVISION) views from $(VIEW_SOURCE) in $(VIEW_OUT)"

views-force:

.SECONDARY: $(VIEW_MODES:%=$(VIEW_STAMPS)/sdc-%)

# A stamp holds the hash of its inputs' content and is rewritten only when that changes, so a view
# is rebuilt when its database, constraints or scripts change and not when only their dates do.
define view_stamp
	@mkdir -p $(@D)
	@for file in $(1); do test -s $$file || { echo "ERROR: missing $$file"; exit 1; }; done
	@{ echo '$(OPENROAD_VERSION)'; cat $(1); } | sha1sum | cut -c1-40 > $@.new
	@if cmp -s $@.new $@; then rm $@.new; else mv $@.new $@; fi
endef

# script, log name, further environment
define run_view
	@mkdir -p $(VIEW_WORK)/logs $(VIEW_OUT)
	@echo "$(VIEW_REVISION) $(2): log in $(VIEW_WORK)/logs/$(2).log"
	@$(VIEW_ENV) $(3) taskset -c $(VIEWS_CPUS) $(OPENROAD) -no_init -exit $(1) > $(VIEW_WORK)/logs/$(2).log 2>&1 \
	  || { tail -20 $(VIEW_WORK)/logs/$(2).log; exit 1; }
endef

define require_outputs
	@for file in $(1); do test -s $$file || { echo "ERROR: $$file was not written"; exit 1; }; done
endef

$(VIEW_STAMPS)/database: views-force
	@test -s $(VIEW_SOURCE)/6_final.odb || { echo "ERROR: no routed database $(VIEW_SOURCE)/6_final.odb for $(VIEW_REVISION)"; exit 1; }
	$(call view_stamp,$(VIEW_SOURCE)/6_final.odb)

$(VIEW_STAMPS)/lef: $(VIEW_STAMPS)/database views-force
	$(call view_stamp,$< $(VIEW_SCRIPTS) flow/views_lef.tcl)

$(VIEW_STAMPS)/netlist: $(VIEW_STAMPS)/database views-force
	$(call view_stamp,$< $(VIEW_SCRIPTS) flow/views_netlist.tcl)

$(VIEW_STAMPS)/spef: $(VIEW_STAMPS)/database views-force
	$(call view_stamp,$< $(VIEW_SCRIPTS) flow/views_extract.tcl)

$(VIEW_STAMPS)/liberty: $(VIEW_STAMPS)/database views-force
	$(call view_stamp,$< $(VIEW_SCRIPTS) flow/views_liberty.tcl $(VIEW_SDC).func.sdc /opt/signoff/sdc.tcl)

$(VIEW_STAMPS)/sdc-%: $(VIEW_STAMPS)/database views-force
	$(call view_stamp,$< $(VIEW_SCRIPTS) flow/views_sdc.tcl $(VIEW_SDC).$*.sdc /opt/signoff/sdc.tcl)

$(VIEW_OUT)/aisd.gds: views-force
	@test -s $(VIEW_SOURCE)/6_final.gds || { echo "ERROR: no layout $(VIEW_SOURCE)/6_final.gds"; exit 1; }
	@mkdir -p $(@D)
	@cmp -s $(VIEW_SOURCE)/6_final.gds $@ || { cp $(VIEW_SOURCE)/6_final.gds $@.new && mv $@.new $@ && echo "$(VIEW_REVISION) gds: $@"; }

$(VIEW_OUT)/aisd.lef: $(VIEW_STAMPS)/lef
	@rm -f $@
	$(call run_view,flow/views_lef.tcl,lef)
	$(call require_outputs,$@)

$(VIEW_OUT)/aisd.v $(VIEW_OUT)/aisd.pg.v &: $(VIEW_STAMPS)/netlist
	@rm -f $(VIEW_OUT)/aisd.v $(VIEW_OUT)/aisd.pg.v
	$(call run_view,flow/views_netlist.tcl,netlist)
	$(call require_outputs,$(VIEW_OUT)/aisd.v $(VIEW_OUT)/aisd.pg.v)

$(VIEW_SPEF) &: $(VIEW_STAMPS)/spef
	@rm -f $(VIEW_SPEF)
	$(call run_view,flow/views_extract.tcl,extract)
	$(call require_outputs,$(VIEW_SPEF))

$(VIEW_OUT)/aisd.%.lib: $(VIEW_STAMPS)/liberty $(VIEW_OUT)/aisd.%.spef
	@rm -f $@
	$(call run_view,flow/views_liberty.tcl,liberty_$*,VIEWS_CORNER=$* VIEWS_SDC=$(VIEW_SDC).func.sdc)
	$(call require_outputs,$@)

$(VIEW_OUT)/aisd.%.sdc: $(VIEW_STAMPS)/sdc-% $(VIEW_SPEF)
	@rm -f $@
	$(call run_view,flow/views_sdc.tcl,sdc_$*,VIEWS_MODE=$* VIEWS_SDC=$(VIEW_SDC).$*.sdc)
	$(call require_outputs,$@)

# checks of one revision's views, each printing its pass and FAIL lines; a check that can't run fails
VIEW_CHECKS = gds lef netlist spef liberty sdc
VIEW_BROKEN = $(VIEW_WORK)/broken

.PHONY: $(VIEW_CHECKS:%=check-view-%)

view-checks: view-files
	@failed=""; for check in $(or $(CHECK_VIEWS_BREAK),$(VIEW_CHECKS)); do \
	  echo "== $(VIEW_REVISION) $$check$(if $(CHECK_VIEWS_BREAK), on an altered copy)"; \
	  $(MAKE) --no-print-directory check-view-$$check || failed="$$failed $$check"; done; \
	if [ -n "$$failed" ]; then echo "$(VIEW_REVISION) view checks failed:$$failed"; exit 1; fi

# tool, script, log name, further environment
define run_check
	@mkdir -p $(VIEW_WORK)/logs
	@$(VIEW_ENV) $(4) taskset -c $(VIEWS_CPUS) $(1) -no_init -exit $(2) > $(VIEW_WORK)/logs/$(3).log 2>&1; status=$$?; \
	  grep -E '^(pass|FAIL|note|ERROR)' $(VIEW_WORK)/logs/$(3).log; \
	  if [ $$status -ne 0 ]; then echo "$(3) failed, log in $(VIEW_WORK)/logs/$(3).log"; exit 1; fi
endef

# one byte added to a copy
check-view-gds:
ifeq ($(CHECK_VIEWS_BREAK),gds)
	@mkdir -p $(VIEW_BROKEN)
	@cp $(VIEW_OUT)/aisd.gds $(VIEW_BROKEN)/aisd.gds
	@printf '\0' >> $(VIEW_BROKEN)/aisd.gds
endif
	@cmp $(VIEW_SOURCE)/6_final.gds $(if $(filter gds,$(CHECK_VIEWS_BREAK)),$(VIEW_BROKEN),$(VIEW_OUT))/aisd.gds \
	  && echo "pass gds                      same bytes as $(VIEW_SOURCE)/6_final.gds" \
	  || { echo "FAIL gds                      differs from $(VIEW_SOURCE)/6_final.gds"; exit 1; }

# one pin shape moved by a track
check-view-lef:
ifeq ($(CHECK_VIEWS_BREAK),lef)
	@mkdir -p $(VIEW_BROKEN)
	@awk '/PIN smp_data\[0\]/{pin=1} pin && /^ *RECT /{$$3 += 0.42; $$5 += 0.42; pin=0} {print}' $(VIEW_OUT)/aisd.lef > $(VIEW_BROKEN)/aisd.lef
	$(call run_check,$(OPENROAD),flow/check_views_lef.tcl,check_lef_broken,CHECK_LEF=$(VIEW_BROKEN)/aisd.lef)
else
	$(call run_check,$(OPENROAD),flow/check_views_lef.tcl,check_lef)
endif

# one connection of the first flip-flop moved to another net, in both netlists
check-view-netlist:
	$(call run_check,$(OPENROAD),flow/check_views_netlist.tcl,check_netlist_database,CHECK_ROLE=database)
ifeq ($(CHECK_VIEWS_BREAK),netlist)
	@mkdir -p $(VIEW_BROKEN)
	@for netlist in aisd.v aisd.pg.v; do \
	  awk '!done && /\.D\(/ {sub(/\.D\([^)]*\)/, ".D(clk)"); done=1} {print}' $(VIEW_OUT)/$$netlist > $(VIEW_BROKEN)/$$netlist; done
endif
	@status=0; for side in physical logical; do \
	  $(MAKE) --no-print-directory check-view-netlist-$$side || status=1; done; exit $$status

CHECK_NETLIST_DIR = $(if $(filter netlist,$(CHECK_VIEWS_BREAK)),CHECK_NETLIST_DIR=$(VIEW_BROKEN))

check-view-netlist-physical:
	$(call run_check,$(OPENROAD),flow/check_views_netlist.tcl,check_netlist_physical,CHECK_ROLE=physical $(CHECK_NETLIST_DIR))

check-view-netlist-logical:
	$(call run_check,$(STA),flow/check_views_netlist.tcl,check_netlist_logical,CHECK_ROLE=logical $(CHECK_NETLIST_DIR))

# the first net's parasitics removed from the slow corner
check-view-spef:
ifeq ($(CHECK_VIEWS_BREAK),spef)
	@mkdir -p $(VIEW_BROKEN)
	@awk '/^\*D_NET/ && !seen {skip=1; seen=1} !skip {print} skip && /^\*END/ {skip=0}' $(VIEW_OUT)/aisd.slow.spef > $(VIEW_BROKEN)/aisd.slow.spef
	$(call run_check,$(STA),flow/check_views_spef.tcl,check_spef_broken,CHECK_CORNER=slow CHECK_SPEF=$(VIEW_BROKEN)/aisd.slow.spef)
else
	@status=0; for corner in $(VIEW_CORNERS); do \
	  $(MAKE) --no-print-directory check-view-spef-corner CHECK_CORNER=$$corner || status=1; done; exit $$status
endif

check-view-spef-corner:
	$(call run_check,$(STA),flow/check_views_spef.tcl,check_spef_$(CHECK_CORNER),CHECK_CORNER=$(CHECK_CORNER))

# one setup value of the slow model raised by 0.1 ns
check-view-liberty:
ifeq ($(CHECK_VIEWS_BREAK),liberty)
	@mkdir -p $(VIEW_BROKEN)
	@awk '/timing_type : setup_rising/ && !seen {armed=1} armed && /values\(/ {match($$0, /[-0-9.]+/); \
	  $$0 = substr($$0, 1, RSTART-1) sprintf("%.5f", substr($$0, RSTART, RLENGTH) + 0.1) substr($$0, RSTART+RLENGTH); armed=0; seen=1} {print}' \
	  $(VIEW_OUT)/aisd.slow.lib > $(VIEW_BROKEN)/aisd.slow.lib
	$(call run_check,$(STA),flow/check_views_liberty.tcl,check_liberty_slow_block,CHECK_ROLE=block CHECK_CORNER=slow)
	$(call run_check,$(STA),flow/check_views_liberty.tcl,check_liberty_slow_broken,CHECK_ROLE=model CHECK_CORNER=slow \
	  CHECK_LIBERTY=$(VIEW_BROKEN)/aisd.slow.lib)
else
	@status=0; for corner in $(VIEW_CORNERS); do \
	  $(MAKE) --no-print-directory check-view-liberty-corner CHECK_CORNER=$$corner || status=1; done; exit $$status
endif

check-view-liberty-corner:
	$(call run_check,$(STA),flow/check_views_liberty.tcl,check_liberty_$(CHECK_CORNER)_block,CHECK_ROLE=block CHECK_CORNER=$(CHECK_CORNER))
	$(call run_check,$(STA),flow/check_views_liberty.tcl,check_liberty_$(CHECK_CORNER)_model,CHECK_ROLE=model CHECK_CORNER=$(CHECK_CORNER))

# the maximum input delay of smp_data[0] left out of the func constraints
check-view-sdc:
ifeq ($(CHECK_VIEWS_BREAK),sdc)
	@mkdir -p $(VIEW_BROKEN)
	@grep -v -e '-max .*get_ports {smp_data\[0\]}' $(VIEW_OUT)/aisd.func.sdc > $(VIEW_BROKEN)/aisd.func.sdc
	$(call run_check,$(OPENROAD),flow/check_views_sdc.tcl,check_sdc_func_project,CHECK_ROLE=project CHECK_MODE=func VIEWS_SDC=$(VIEW_SDC).func.sdc)
	$(call run_check,$(STA),flow/check_views_sdc.tcl,check_sdc_func_broken,CHECK_ROLE=handoff CHECK_MODE=func \
	  CHECK_SDC=$(VIEW_BROKEN)/aisd.func.sdc)
else
	@status=0; for mode in $(VIEW_MODES); do \
	  $(MAKE) --no-print-directory check-view-sdc-mode CHECK_MODE=$$mode || status=1; done; exit $$status
endif

check-view-sdc-mode:
	$(call run_check,$(OPENROAD),flow/check_views_sdc.tcl,check_sdc_$(CHECK_MODE)_project,CHECK_ROLE=project CHECK_MODE=$(CHECK_MODE) \
	  VIEWS_SDC=$(VIEW_SDC).$(CHECK_MODE).sdc)
	$(call run_check,$(STA),flow/check_views_sdc.tcl,check_sdc_$(CHECK_MODE)_handoff,CHECK_ROLE=handoff CHECK_MODE=$(CHECK_MODE))
