# Jimenor-RCE build

TOP := jimenor_rce
SYNTH_DIR ?= build/synth
FLOW_DIR ?= build/flow
# the RTL as design.json lists it, the package first
RTL_FILES ?= $(shell python3 -c 'import json; print(*json.load(open("design.json"))["files"])')
FUNC_SDC := constraints/$(TOP)_func.sdc

include tools/tools.mk

export RESULTS_DIR := $(FLOW_DIR)
export REPORTS_DIR := $(FLOW_DIR)/reports
export SYNTH_NETLIST := $(SYNTH_DIR)/$(TOP).v
export FUNC_SDC

.PHONY: synth floorplan pdn place check_floorplan FORCE
.DELETE_ON_ERROR:

synth: $(SYNTH_NETLIST)
floorplan: $(FLOW_DIR)/floorplan.odb
pdn: $(FLOW_DIR)/pdn.odb
place: $(FLOW_DIR)/place.odb

# A stage runs again only when the content of its inputs changes. Its key
# holds a hash of them and is rewritten only then, so make sees a newer file
# only then.
update_key = @mkdir -p $(@D) && sha256sum $(filter-out FORCE,$^) | sha256sum > $@.new && \
	if cmp -s $@.new $@; then rm -f $@.new; else mv -f $@.new $@; fi

# wall time and peak memory of a stage
timed = mkdir -p $(REPORTS_DIR) && /usr/bin/time -f "$(1): %e s, %M KB" -o $(REPORTS_DIR)/$(1)_runtime.txt

$(SYNTH_DIR)/synth.key: $(RTL_FILES) $(FUNC_SDC) tools/synth.tcl tools/tools.mk FORCE
	$(update_key)

$(SYNTH_NETLIST): $(SYNTH_DIR)/synth.key
	$(call timed,synth) $(call synthesize,$@,$(SYNTH_DIR),$(FUNC_SDC),$(RTL_FILES))

# Each layout stage starts from the database that the stage before it saved.
# stage name, inputs besides its own script and the shared settings
define layout_stage
$(FLOW_DIR)/$(1).key: $(2) flow/$(1).tcl flow/setup.tcl tools/tools.mk FORCE
	$$(update_key)

$(FLOW_DIR)/$(1).odb: $(FLOW_DIR)/$(1).key
	$$(call timed,$(1)) $$(call layout,flow/$(1).tcl,$(FLOW_DIR)/$(1).log)
endef

$(eval $(call layout_stage,floorplan,$(SYNTH_NETLIST) $(FUNC_SDC) flow/pins.tcl))
$(eval $(call layout_stage,pdn,$(FLOW_DIR)/floorplan.odb))
$(eval $(call layout_stage,place,$(FLOW_DIR)/pdn.odb $(FUNC_SDC) flow/pins.tcl))

# floorplan and scan targets, held against the placed design
check_floorplan: $(FLOW_DIR)/place.odb
	$(call layout,flow/check_floorplan.tcl,$(FLOW_DIR)/check_floorplan.log); status=$$?; \
	grep -E '^(FAIL|PASS|INFO)' $(FLOW_DIR)/check_floorplan.log; exit $$status

# own checks on netlists
include tests/checks.mk
-include tools/equiv.mk

CHECK_NETLIST ?= $(SYNTH_NETLIST)
check-macro-reset: $(CHECK_NETLIST)
	CHECK_NETLIST=$(CHECK_NETLIST) sta -no_splash -exit flow/check_macro_reset.tcl > $(SYNTH_DIR)/check_macro_reset.log 2>&1; status=$$?; \
	grep -E '^(FAIL|PASS|INFO)' $(SYNTH_DIR)/check_macro_reset.log; exit $$status

# sign-off command
SIGNOFF_CONFIG := signoff/$(TOP).toml
SIGNOFF_JOBS ?= 8
signoff_run = signoff run $(SIGNOFF_CONFIG) -j $(SIGNOFF_JOBS)

.PHONY: test bench-signoff early check-macro-reset ci-flow

# the project's test command
test:
	$(signoff_run) --only lock,design,bench,mutants --out build/signoff_test

early: $(FLOW_DIR)/place.odb
	$(signoff_run) --early $(FLOW_DIR)/place.def --out build/signoff_early

# the flow at full size as far as it goes, with its checks
ci-flow: place check_floorplan check-macro-reset early
