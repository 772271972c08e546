# Jimenor-RCE build

TOP := jimenor_rce
SYNTH_DIR ?= build/synth
FLOW_DIR ?= build/flow
# the RTL as design.json lists it, the package first
RTL_FILES ?= $(shell python3 -c 'import json; print(*json.load(open("design.json"))["files"])')
FUNC_SDC := constraints/$(TOP)_func.sdc
SHIFT_SDC := constraints/$(TOP)_shift.sdc
HANDOFF_DIR ?= build/handoff

include tools/tools.mk

export RESULTS_DIR := $(FLOW_DIR)
export REPORTS_DIR := $(FLOW_DIR)/reports
export SYNTH_NETLIST := $(SYNTH_DIR)/$(TOP).v
export SYNCHRONIZER_LIST := $(SYNTH_DIR)/synchronizers.txt
export FUNC_SDC
export SHIFT_SDC
# options of the layout tool's own that the layout scripts ask for
export LAYOUT_HOOKS := tools/layout_hooks.tcl
export VIEW_HOOKS := tools/view_hooks.tcl

.PHONY: synth floorplan pdn place cts route eco finish handoff check_floorplan check_clock check_route FORCE
.DELETE_ON_ERROR:

synth: $(SYNTH_NETLIST)
floorplan: $(FLOW_DIR)/floorplan.odb
pdn: $(FLOW_DIR)/pdn.odb
place: $(FLOW_DIR)/place.odb
cts: $(FLOW_DIR)/cts.odb
route: $(FLOW_DIR)/route.odb
eco: $(FLOW_DIR)/eco.odb
finish: $(FLOW_DIR)/final.odb $(FLOW_DIR)/final.gds $(FLOW_DIR)/final.png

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

# Every instance of the synchronizer wrappers, from the elaborated RTL
$(SYNCHRONIZER_LIST): $(RTL_FILES) tools/synchronizers.tcl tools/tools.mk
	mkdir -p $(@D) && $(call list_synchronizers,$@,$(SYNTH_DIR),$(RTL_FILES))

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
$(eval $(call layout_stage,place,$(FLOW_DIR)/pdn.odb $(FUNC_SDC) flow/pins.tcl flow/spare_plan.tcl flow/synchronizers.tcl $(SYNCHRONIZER_LIST)))
$(eval $(call layout_stage,cts,$(FLOW_DIR)/place.odb $(FUNC_SDC) $(SHIFT_SDC) flow/report.tcl $(LAYOUT_HOOKS)))
$(eval $(call layout_stage,route,$(FLOW_DIR)/cts.odb $(FUNC_SDC) $(SHIFT_SDC) flow/report.tcl $(LAYOUT_HOOKS)))
$(eval $(call layout_stage,eco,$(FLOW_DIR)/route.odb $(FUNC_SDC) $(SHIFT_SDC) flow/report.tcl))

# Fill and the final database, DEF and KLayout technology
$(FLOW_DIR)/finish.key: $(FLOW_DIR)/eco.odb flow/finish.tcl flow/setup.tcl tools/tools.mk FORCE
	$(update_key)

$(FLOW_DIR)/final.odb: $(FLOW_DIR)/finish.key
	$(call timed,finish) $(call layout,flow/finish.tcl,$(FLOW_DIR)/finish.log)

# GDS merged by KLayout from the final DEF, with the kit's cell and SRAM
# layouts. The SRAM's layout holds eight empty placeholder cells, which the
# merge may leave empty.
KIT := $(PDK_ROOT)/ihp-sg13g2
CELL_GDS := $(KIT)/libs.ref/sg13g2_stdcell/gds/sg13g2_stdcell.gds $(KIT)/libs.ref/sg13g2_sram/gds/RM_IHPSG13_1P_512x64_c2_bm_bist.gds
SRAM_PLACEHOLDERS := RM_IHPSG13_\dP_BITKIT_16x2_(CORNER|EDGE_TB|LE_con_corner|LE_con_edge_lr|LE_con_tap_lr|POWER_ramtap|TAP|TAP_LR)

$(FLOW_DIR)/final.gds: $(FLOW_DIR)/final.odb
	$(call timed,gds) env GDS_ALLOW_EMPTY='$(SRAM_PLACEHOLDERS)' klayout -zz -rd design_name=$(TOP) \
	  -rd in_def=$(FLOW_DIR)/final.def -rd in_files="$(CELL_GDS)" -rd seal_file= -rd layer_map= \
	  -rd tech_file=$(FLOW_DIR)/final.lyt -rd out_file=$@ -r $(FLOW_HOME)/util/def2stream.py > $(FLOW_DIR)/gds.log 2>&1

$(FLOW_DIR)/final.png: $(FLOW_DIR)/final.odb
	QT_QPA_PLATFORM=offscreen DEF=$(FLOW_DIR)/final.def IMAGE=$@ \
	  openroad -no_init -no_splash -exit flow/picture.tcl > $(FLOW_DIR)/picture.log 2>&1

# Hand-off views, each timing view from a session with its corner alone.
# A mode's SDC is written by sta from the hand-off netlist and both SPEF.
handoff_views := $(addprefix $(HANDOFF_DIR)/$(TOP),.gds .lef .v _slow.lib _fast.lib _slow.spef _fast.spef _func.sdc _shift.sdc)
handoff: $(handoff_views)

# part of the views: layout, a corner or a mode
handoff_part = mkdir -p $(HANDOFF_DIR) && HANDOFF_DIR=$(HANDOFF_DIR) HANDOFF_PART=$(1) \
  $(call layout,flow/handoff.tcl,$(HANDOFF_DIR)/handoff_$(1).log)

$(HANDOFF_DIR)/$(TOP).gds: $(FLOW_DIR)/final.gds
	mkdir -p $(@D) && cp $< $@

$(HANDOFF_DIR)/$(TOP).lef $(HANDOFF_DIR)/$(TOP).v &: $(FLOW_DIR)/final.odb flow/handoff.tcl
	$(call handoff_part,layout)

$(HANDOFF_DIR)/$(TOP)_%.lib $(HANDOFF_DIR)/$(TOP)_%.spef &: $(FLOW_DIR)/final.odb flow/handoff.tcl flow/report.tcl $(VIEW_HOOKS) $(FUNC_SDC)
	$(call handoff_part,$*)

$(HANDOFF_DIR)/$(TOP)_func.sdc: $(FUNC_SDC)
$(HANDOFF_DIR)/$(TOP)_shift.sdc: $(SHIFT_SDC)
$(HANDOFF_DIR)/$(TOP)_%.sdc: flow/handoff_sdc.tcl $(HANDOFF_DIR)/$(TOP).v $(HANDOFF_DIR)/$(TOP)_slow.spef $(HANDOFF_DIR)/$(TOP)_fast.spef
	HANDOFF_DIR=$(HANDOFF_DIR) HANDOFF_MODE=$* MODE_SDC=$(if $(filter func,$*),$(FUNC_SDC),$(SHIFT_SDC)) \
	  sta -no_splash -exit flow/handoff_sdc.tcl > $(HANDOFF_DIR)/handoff_$*.log 2>&1

# The views against the final layout and flat routed timing in sta. Each
# sta session runs on one thread, HANDOFF_CHECK_JOBS of them at a time.
HANDOFF_CHECK_JOBS ?= 4
.PHONY: check-handoff
check-handoff: $(handoff_views) $(FLOW_DIR)/final.def
	python3 tests/handoff/run_checks.py --views $(HANDOFF_DIR) --def $(FLOW_DIR)/final.def --work $(HANDOFF_DIR)/check \
	  --func-sdc $(FUNC_SDC) --shift-sdc $(SHIFT_SDC) --jobs $(HANDOFF_CHECK_JOBS)

# floorplan and scan targets, held against the placed design
check_floorplan: $(FLOW_DIR)/place.odb
	$(call layout,flow/check_floorplan.tcl,$(FLOW_DIR)/check_floorplan.log); status=$$?; \
	grep -E '^(FAIL|PASS|INFO)' $(FLOW_DIR)/check_floorplan.log; exit $$status

# Checks of a routed database. Their own variables name the database and
# the constraints, so that a check can be tried on a faulty copy without
# building the flow again.
CHECK_DB ?= $(FLOW_DIR)/final.odb
CHECK_FUNC_SDC ?= $(FUNC_SDC)
CHECK_SHIFT_SDC ?= $(SHIFT_SDC)
check_env = CHECK_DB=$(CHECK_DB) CHECK_FUNC_SDC=$(CHECK_FUNC_SDC) CHECK_SHIFT_SDC=$(CHECK_SHIFT_SDC) \
  CHECK_PARASITICS=$(FLOW_DIR)/$@_parasitics CHECK_REPORTS=$(REPORTS_DIR)

# pix_clk insertion delay and skew; CLOCK_INSERTION_LIMIT and
# CLOCK_SKEW_LIMIT tighten the bounds of 3.0 and 0.6 ns
check_clock: $(CHECK_DB)
	$(check_env) \
	  $(if $(CLOCK_INSERTION_LIMIT),CLOCK_INSERTION_LIMIT=$(CLOCK_INSERTION_LIMIT)) $(if $(CLOCK_SKEW_LIMIT),CLOCK_SKEW_LIMIT=$(CLOCK_SKEW_LIMIT)) \
	  $(call layout,flow/check_clock.tcl,$(FLOW_DIR)/check_clock.log); status=$$?; \
	grep -E '^(FAIL|PASS|INFO)' $(FLOW_DIR)/check_clock.log; \
	if [ $$status -ne 0 ] && ! grep -q '^FAIL' $(FLOW_DIR)/check_clock.log; then echo "FAIL check_clock stopped, see $(FLOW_DIR)/check_clock.log"; fi; exit $$status

# spare groups against their plan, and every register within 200 um of one
.PHONY: check-spares
check-spares: $(CHECK_DB)
	$(check_env) $(call layout,flow/check_spares.tcl,$(FLOW_DIR)/check_spares.log); status=$$?; \
	grep -E '^(FAIL|PASS|INFO)' $(FLOW_DIR)/check_spares.log; \
	if [ $$status -ne 0 ] && ! grep -q '^FAIL' $(FLOW_DIR)/check_spares.log; then echo "FAIL check-spares stopped, see $(FLOW_DIR)/check_spares.log"; fi; exit $$status

# The spare check on a copy of the database without one group, which it
# must fail. SPARE_GROUP names the group.
SPARE_GROUP ?= r6_c10
.PHONY: check-spares-selftest
check-spares-selftest: $(CHECK_DB)
	@mkdir -p $(FLOW_DIR)/spares_selftest && \
	CHECK_DB=$(CHECK_DB) SPARE_GROUP=$(SPARE_GROUP) SPARE_COPY=$(FLOW_DIR)/spares_selftest/dropped.odb \
	  $(call layout,tests/spares/drop_group.tcl,$(FLOW_DIR)/spares_selftest/drop.log) || { echo "FAIL check-spares-selftest: no copy without group $(SPARE_GROUP)"; exit 1; }; \
	if $(MAKE) --no-print-directory check-spares CHECK_DB=$(FLOW_DIR)/spares_selftest/dropped.odb > $(FLOW_DIR)/spares_selftest/check.log 2>&1; then \
	  echo "FAIL check-spares-selftest: check-spares passed without group $(SPARE_GROUP)"; exit 1; fi; \
	grep '^FAIL' $(FLOW_DIR)/spares_selftest/check.log; \
	if grep -q '^FAIL spare groups: 91 of 92 found.*spare_$(SPARE_GROUP)_' $(FLOW_DIR)/spares_selftest/check.log; then \
	  echo "PASS check-spares-selftest: check-spares failed on the missing group $(SPARE_GROUP)"; \
	else echo "FAIL check-spares-selftest: check-spares failed for another reason"; exit 1; fi

# Synchronizer stages: distance, rows and cells between, and setup slack
.PHONY: check-synchronizers
check-synchronizers: $(CHECK_DB) $(SYNCHRONIZER_LIST)
	$(check_env) $(call layout,flow/check_synchronizers.tcl,$(FLOW_DIR)/check_synchronizers.log); status=$$?; \
	grep -E '^(FAIL|PASS|INFO)' $(FLOW_DIR)/check_synchronizers.log; \
	if [ $$status -ne 0 ] && ! grep -q '^FAIL' $(FLOW_DIR)/check_synchronizers.log; then echo "FAIL check-synchronizers stopped, see $(FLOW_DIR)/check_synchronizers.log"; fi; exit $$status

# The synchronizer check on a copy of the placed database in which one
# second stage is moved 100 um away, which it must fail. The placed
# database is used because extraction refuses a routed one with a moved
# cell. MOVED_STAGE names the synchronizer.
MOVED_STAGE ?= u_coef_cdc.u_request_sync
SELFTEST_DIR := $(FLOW_DIR)/synchronizers_selftest
.PHONY: check-synchronizers-selftest
check-synchronizers-selftest: $(FLOW_DIR)/place.odb $(SYNCHRONIZER_LIST)
	@mkdir -p $(SELFTEST_DIR) && \
	CHECK_DB=$(FLOW_DIR)/place.odb MOVED_STAGE=$(MOVED_STAGE) MOVED_COPY=$(SELFTEST_DIR)/moved.odb \
	  $(call layout,tests/synchronizers/move_stage.tcl,$(SELFTEST_DIR)/move.log) || { echo "FAIL check-synchronizers-selftest: no copy with $(MOVED_STAGE) moved"; exit 1; }; \
	if CHECK_DB=$(SELFTEST_DIR)/moved.odb CHECK_FUNC_SDC=$(CHECK_FUNC_SDC) CHECK_PARASITICS=$(SELFTEST_DIR)/parasitics CHECK_REPORTS=$(SELFTEST_DIR) \
	  $(call layout,flow/check_synchronizers.tcl,$(SELFTEST_DIR)/check.log); then \
	  echo "FAIL check-synchronizers-selftest: check-synchronizers passed with $(MOVED_STAGE) moved"; exit 1; fi; \
	grep '^FAIL' $(SELFTEST_DIR)/check.log; \
	if grep -q '^FAIL synchronizer stages: .*$(MOVED_STAGE)\.meta[^ ]* to $(MOVED_STAGE)\.q[^ ]*: 10[0-9]\.[0-9] um' $(SELFTEST_DIR)/check.log; then \
	  echo "PASS check-synchronizers-selftest: check-synchronizers failed on the moved stage of $(MOVED_STAGE)"; \
	else echo "FAIL check-synchronizers-selftest: check-synchronizers failed for another reason"; exit 1; fi

# Spare map for the integration notes: every spare cell with its group,
# cell, lower-left corner and orientation. SPARE_MAP_SOURCE names the run in
# its header.
SPARE_MAP ?= doc/spare_map.csv
SPARE_MAP_SOURCE ?= $(CHECK_DB)
.PHONY: spare-map
spare-map: $(CHECK_DB)
	CHECK_DB=$(CHECK_DB) SPARE_MAP=$(SPARE_MAP) SPARE_MAP_SOURCE="$(SPARE_MAP_SOURCE)" \
	  $(call layout,flow/spare_map.tcl,$(FLOW_DIR)/spare_map.log) || { echo "FAIL spare-map: see $(FLOW_DIR)/spare_map.log"; exit 1; }
	@grep '^spare map' $(FLOW_DIR)/spare_map.log

# The README picture: the final DEF with cells shaded by unit, the SRAMs,
# spare groups and pins, without wires or straps
.PHONY: block-picture
block-picture: $(FLOW_DIR)/final.odb
	klayout -zz -r flow/block_picture.py -rd def=$(FLOW_DIR)/final.def -rd out=$(REPORTS_DIR)/block.png

# picture of the spare groups on the final DEF
.PHONY: spare-picture
spare-picture: $(FLOW_DIR)/final.odb
	klayout -zz -r flow/spare_picture.py -rd def=$(FLOW_DIR)/final.def -rd out=$(REPORTS_DIR)/spares.png

# the routed design against its gate, with signoff/pending
check_route: $(CHECK_DB)
	mkdir -p $(REPORTS_DIR) && $(check_env) $(call layout,flow/check_route.tcl,$(FLOW_DIR)/check_route.log); status=$$?; \
	grep -E '^(FAIL|PASS|PENDING|INFO)' $(FLOW_DIR)/check_route.log; \
	if [ $$status -ne 0 ] && ! grep -q '^FAIL' $(FLOW_DIR)/check_route.log; then echo "FAIL check_route stopped, see $(FLOW_DIR)/check_route.log"; fi; exit $$status

# Congestion maps of the global routes, the first routes and those left
# after repair. They are drawn on the DEF of the global routes, because the
# route stage writes it even when it stops on overflow. Both maps are tried
# even when one fails.
CONGESTION_DEF ?= $(FLOW_DIR)/global_route.def
congestion_map = klayout -zz -r flow/congestion_map.py -rd def=$(CONGESTION_DEF)
.PHONY: congestion-maps
congestion-maps:
	@status=0; \
	$(congestion_map) -rd report=$(REPORTS_DIR)/route_congestion_first.rpt -rd out=$(REPORTS_DIR)/congestion_first.png \
	  -rd title='first global routes: {edges} edges short by {short} tracks' || status=1; \
	$(congestion_map) -rd report=$(REPORTS_DIR)/route_congestion_final.rpt -rd out=$(REPORTS_DIR)/congestion_final.png \
	  -rd title='global routes after repair: {edges} edges short by {short} tracks' || status=1; \
	exit $$status

# Nets across each congested gcell edge, from the guides of the first global
# routes and of those after repair, grouped by function, and a picture of
# each corner that CORNER_WINDOWS names (x0,y0,x1,y1 in um). The windows are
# the three channel corners that overflowed in r09.
CORNER_WINDOWS ?= coefficient_lowest_ne:1860,440,2040,580 coefficient_top_se:1860,1390,2040,1500 line_lowest_ne:760,500,940,640
.PHONY: corner-maps
corner-maps:
	@status=0; for routes in first final; do \
	  def=$(FLOW_DIR)/global_route$$([ $$routes = first ] && echo _first).def; \
	  CORNER_ROUTES=$$routes $(call layout,flow/corner_nets.tcl,$(FLOW_DIR)/corner_nets_$$routes.log) || \
	    { echo "FAIL corner-maps: no net list of the $$routes routes, see $(FLOW_DIR)/corner_nets_$$routes.log"; status=1; continue; }; \
	  for window in $(CORNER_WINDOWS); do \
	    klayout -zz -r flow/corner_map.py -rd def=$$def -rd guides=$(REPORTS_DIR)/corner_guides_$$routes.txt \
	      -rd report=$(REPORTS_DIR)/route_congestion_$$routes.rpt -rd window=$${window#*:} \
	      -rd out=$(REPORTS_DIR)/corner_$${window%%:*}_$$routes.png -rd title="$${window%%:*}, $$routes global routes" || status=1; \
	  done; \
	done; exit $$status

# Cells by place: cells, area and its share of each window that
# CENSUS_WINDOWS names (x0,y0,x1,y1 in um), and the line stores' capture
# registers east of their column, in the database that CENSUS_DB names.
CENSUS_DB ?= $(FLOW_DIR)/global_route.odb
CENSUS_WINDOWS ?= between_columns:832,302,1147,1720 south_band_line:43,22,827,301 south_band_coefficient:1152,22,1936,211 beside_lowest_coefficient_mouth:1936,300,2400,700
.PHONY: census
census:
	@CENSUS_DB=$(CENSUS_DB) CENSUS_WINDOWS="$(CENSUS_WINDOWS)" $(call layout,flow/cell_census.tcl,$(FLOW_DIR)/census.log); status=$$?; \
	grep '^census' $(FLOW_DIR)/census.log; \
	[ $$status -eq 0 ] || echo "FAIL census: see $(FLOW_DIR)/census.log"; exit $$status

# Placed instances of the final DEF by what put them there
.PHONY: cell-classes
cell-classes: $(FLOW_DIR)/final.odb
	python3 flow/cell_classes.py $(FLOW_DIR)/final.def

# The stall net and the coefficient broadcast on the parasitics of a sign-off
# run, each corner in a session of its own
MEASURE_SPEF_DIR ?= build/signoff/$(TOP)/parasitics
.PHONY: measure-nets
measure-nets: $(CHECK_DB)
	@status=0; for corner in slow fast; do \
	  spef=$$(ls $(MEASURE_SPEF_DIR)/$${corner}_*.spef 2>/dev/null | head -1); \
	  CHECK_DB=$(CHECK_DB) CHECK_FUNC_SDC=$(CHECK_FUNC_SDC) MEASURE_CORNER=$$corner MEASURE_SPEF=$${spef:-$(MEASURE_SPEF_DIR)/$$corner.spef} \
	    MEASURE_REPORT=$(REPORTS_DIR)/measure_nets_$$corner.txt \
	    $(call layout,flow/measure_nets.tcl,$(FLOW_DIR)/measure_nets_$$corner.log) || status=1; \
	  grep -E '^(FAIL|PASS)' $(FLOW_DIR)/measure_nets_$$corner.log || { echo "FAIL measure-nets stopped at $$corner, see $(FLOW_DIR)/measure_nets_$$corner.log"; status=1; }; \
	done; exit $$status

# Metal-only ECO: a patch of spare-cell connections on the routed, filled
# layout, without moving a cell or another net's wire, into a folder of
# its own. The KLayout technology is copied with its old date, so it is
# touched, or make would run the patch again every time.
ECO_PATCH ?= eco/rehearsal_1_2.eco
ECO_START ?= $(FLOW_DIR)
ECO_DIR ?= build/metal_eco
PYTHON_EXE ?= python3
.PHONY: metal-eco metal-eco-masks
metal-eco: $(ECO_DIR)/final.gds

$(ECO_DIR)/final.odb $(ECO_DIR)/final.def $(ECO_DIR)/final.v $(ECO_DIR)/final.lyt &: $(ECO_START)/final.odb $(ECO_PATCH) flow/metal_eco.tcl flow/setup.tcl flow/report.tcl $(LAYOUT_HOOKS)
	mkdir -p $(ECO_DIR) && env RESULTS_DIR=$(ECO_DIR) REPORTS_DIR=$(ECO_DIR)/reports ECO_START=$(ECO_START) ECO_PATCH=$(ECO_PATCH) ECO_DIR=$(ECO_DIR) \
	  /usr/bin/time -f "metal_eco: %e s, %M KB" -o $(ECO_DIR)/metal_eco_runtime.txt $(call layout,flow/metal_eco.tcl,$(ECO_DIR)/metal_eco.log) && \
	  touch $(ECO_DIR)/final.lyt

$(ECO_DIR)/final.gds: $(ECO_DIR)/final.def $(ECO_DIR)/final.lyt
	/usr/bin/time -f "gds: %e s, %M KB" -o $(ECO_DIR)/gds_runtime.txt env GDS_ALLOW_EMPTY='$(SRAM_PLACEHOLDERS)' klayout -zz -rd design_name=$(TOP) \
	  -rd in_def=$(ECO_DIR)/final.def -rd in_files="$(CELL_GDS)" -rd seal_file= -rd layer_map= \
	  -rd tech_file=$(ECO_DIR)/final.lyt -rd out_file=$@ -r $(FLOW_HOME)/util/def2stream.py > $(ECO_DIR)/gds.log 2>&1

# picture of a patch's new wires and the spare groups it uses
.PHONY: eco-picture
eco-picture: $(ECO_DIR)/final.def
	klayout -zz -r flow/eco_picture.py -rd def=$(ECO_DIR)/final.def -rd patch=$(ECO_PATCH) -rd out=$(ECO_DIR)/reports/eco.png

# GDS layers that the ECO changed, against the GDS of its start
metal-eco-masks: $(ECO_DIR)/final.gds $(ECO_START)/final.gds
	$(PYTHON_EXE) flow/mask_diff.py $(ECO_START)/final.gds $< --layer-names $(FLOW_HOME)/platforms/ihp-sg13g2/sg13g2.lyp > $(ECO_DIR)/mask_diff.txt; \
	status=$$?; cat $(ECO_DIR)/mask_diff.txt; exit $$status

# Release 1.3: FIXED_CLASS made in metal on the layout of release 1.2. The
# RTL of 1.3 is rtl/ with the RTL patch, in a copy under build/, and the
# metal patch goes on the 1.2 final database as make metal-eco does.
RTL_1_3_PATCH := eco/fixed_class_rtl.patch
RTL_1_3_DIR := build/rtl_1_3
RTL_1_2_FILES := $(shell python3 -c 'import json; print(*json.load(open("design.json"))["files"])')
RTL_1_3_FILES := $(patsubst rtl/%,$(RTL_1_3_DIR)/rtl/%,$(RTL_1_2_FILES))
SYNTH_1_3_DIR := build/synth_1_3
ECO_1_3_PATCH := eco/fixed_class.eco
ECO_1_3_DIR := build/eco_1_3
HANDOFF_1_3_DIR := build/handoff_1_3
EQUIV_1_3_DIR := build/equiv_1_3
SIGNOFF_1_3_CONFIG := signoff/$(TOP)_1_3.toml

# The own checks of a layout, run on the 1.3 layout as if it were a flow
# folder that make must not rebuild
on_1_3 = $(MAKE) --no-print-directory FLOW_DIR=$(ECO_1_3_DIR) SYNTH_DIR=$(SYNTH_1_3_DIR) RTL_FILES="$(RTL_1_3_FILES)" \
  HANDOFF_DIR=$(HANDOFF_1_3_DIR) CHECK_DB=$(ECO_1_3_DIR)/final.odb \
  -o $(ECO_1_3_DIR)/final.odb -o $(ECO_1_3_DIR)/final.def -o $(ECO_1_3_DIR)/final.gds

.PHONY: rtl-1.3 synth-1.3 metal-eco-1.3 equiv-1.3 checks-1.3 eco-slack-1.3 measure-nets-1.3 signoff-1.3

rtl-1.3: $(RTL_1_3_FILES)

$(RTL_1_3_FILES) &: $(RTL_1_2_FILES) $(RTL_1_3_PATCH)
	rm -rf $(RTL_1_3_DIR) && mkdir -p $(RTL_1_3_DIR) && cp -r rtl $(RTL_1_3_DIR)/ && \
	patch -s -p1 -d $(RTL_1_3_DIR) < $(RTL_1_3_PATCH)

synth-1.3: $(RTL_1_3_FILES)
	$(MAKE) --no-print-directory synth SYNTH_DIR=$(SYNTH_1_3_DIR) RTL_FILES="$(RTL_1_3_FILES)"

metal-eco-1.3:
	$(MAKE) --no-print-directory metal-eco metal-eco-masks ECO_PATCH=$(ECO_1_3_PATCH) ECO_DIR=$(ECO_1_3_DIR)

equiv-1.3: synth-1.3 metal-eco-1.3
	$(MAKE) --no-print-directory equiv SYNTH_DIR=$(SYNTH_1_3_DIR) RTL_FILES="$(RTL_1_3_FILES)" \
	  EQUIV_NETLIST=$(ECO_1_3_DIR)/final.odb EQUIV_DIR=$(EQUIV_1_3_DIR)

# the own checks of make signoff on the 1.3 layout
checks-1.3: synth-1.3 metal-eco-1.3
	@status=0; \
	for target in check_clock check_route check-spares check-synchronizers check-handoff; do \
	  $(on_1_3) $$target || status=1; done; \
	for target in scan-sim xprop-sim latency; do \
	  $(on_1_3) $$target NETLIST=$(ECO_1_3_DIR)/final.odb SCAN_DIR=build/scan_1_3 XPROP_DIR=build/xprop_1_3 LATENCY_DIR=build/latency_1_3 || status=1; done; \
	exit $$status

# slack at the patch's nets and the stall and broadcast nets, on the
# parasitics of both sign-off runs
eco-slack-1.3:
	$(MAKE) --no-print-directory eco-slack ECO_PATCH=$(ECO_1_3_PATCH) ECO_DIR=$(ECO_1_3_DIR) \
	  ECO_START_SPEF_DIR=build/signoff/$(TOP)/parasitics ECO_PATCHED_SPEF_DIR=build/signoff/$(TOP)-1.3/parasitics

measure-nets-1.3:
	$(on_1_3) measure-nets MEASURE_SPEF_DIR=build/signoff/$(TOP)-1.3/parasitics

signoff-1.3: synth-1.3 metal-eco-1.3
	signoff run $(SIGNOFF_1_3_CONFIG) -j $(SIGNOFF_JOBS) $(SIGNOFF_ARGS)

# Slack at the nets of a metal patch, one corner a session: the nets that it
# taps on the start layout, on the parasitics of that layout's sign-off run,
# and every net that it names on the patched layout, on the parasitics of
# its own sign-off run, or of the patch stage's extraction
ECO_SLACK_DIR ?= $(ECO_DIR)/slack
ECO_START_SPEF_DIR ?= build/signoff/$(TOP)/parasitics
ECO_PATCHED_SPEF_DIR ?= $(ECO_DIR)/parasitics
.PHONY: eco-slack
eco-slack: $(ECO_DIR)/final.odb
	@mkdir -p $(ECO_SLACK_DIR); status=0; for corner in slow fast; do \
	  for side in start patched; do \
	    if [ $$side = start ]; then db=$(ECO_START)/final.odb; folder=$(ECO_START_SPEF_DIR); \
	    else db=$(ECO_DIR)/final.odb; folder=$(ECO_PATCHED_SPEF_DIR); fi; \
	    spef=$$(ls $$folder/$$corner.spef $$folder/$${corner}_*.spef 2>/dev/null | head -1); \
	    CHECK_DB=$$db CHECK_FUNC_SDC=$(CHECK_FUNC_SDC) ECO_PATCH=$(ECO_PATCH) ECO_SLACK_CORNER=$$corner \
	      ECO_SLACK_SPEF=$${spef:-none} ECO_SLACK_REPORT=$(ECO_SLACK_DIR)/$${side}_$$corner.txt \
	      $(call layout,flow/eco_slack.tcl,$(ECO_SLACK_DIR)/$${side}_$$corner.log) \
	      || { echo "FAIL eco-slack on the $$side layout at $$corner, see $(ECO_SLACK_DIR)/$${side}_$$corner.log"; status=1; }; \
	  done; \
	done; grep -h '^net ' $(ECO_SLACK_DIR)/start_*.log $(ECO_SLACK_DIR)/patched_*.log | sort -k2,2 -s; exit $$status

# own checks on netlists
include tests/checks.mk
-include tools/equiv.mk

CHECK_NETLIST ?= $(SYNTH_NETLIST)
check-macro-reset: $(CHECK_NETLIST)
	CHECK_NETLIST=$(CHECK_NETLIST) sta -no_splash -exit flow/check_macro_reset.tcl > $(SYNTH_DIR)/check_macro_reset.log 2>&1; status=$$?; \
	grep -E '^(FAIL|PASS|INFO)' $(SYNTH_DIR)/check_macro_reset.log; exit $$status

# sign-off command
SIGNOFF_CONFIG := signoff/$(TOP).toml
SIGNOFF_JOBS ?= 7
# SIGNOFF_ARGS passes --record or --release to the whole run of make signoff
SIGNOFF_ARGS ?=
signoff_run = signoff run $(SIGNOFF_CONFIG) -j $(SIGNOFF_JOBS)

.PHONY: test early check-macro-reset ci-flow signoff tool-commands

# the commands of the team's tools, which tools/ names
tool-commands:
	@echo $(team_commands)

# the project's test command
# The function checks of release 1.2 on rtl/ and of release 1.3 on its
# patched copy, side by side
FUNCTION_CHECKS := lock,design,bench,coverage,mutants
TEST_JOBS ?= 6
test: $(RTL_1_3_FILES)
	@mkdir -p build; status=0; \
	signoff run $(SIGNOFF_CONFIG) -j $(TEST_JOBS) --only $(FUNCTION_CHECKS) --out build/signoff_test > build/signoff_test.log 2>&1 & base=$$!; \
	signoff run $(SIGNOFF_1_3_CONFIG) -j $(TEST_JOBS) --only $(FUNCTION_CHECKS) --out build/signoff_test_1_3 > build/signoff_test_1_3.log 2>&1 & change=$$!; \
	wait $$base || status=1; wait $$change || status=1; \
	cat build/signoff_test.log build/signoff_test_1_3.log; exit $$status

early: $(FLOW_DIR)/place.odb
	$(signoff_run) --early $(FLOW_DIR)/place.def --out build/signoff_early

# The level from a clean checkout to GDS and its views, the project's own
# scripts on the final layout, then the whole sign-off run. Every step runs
# even after a failure, and the target fails if any did.
FINAL_DB := $(FLOW_DIR)/final.odb
# Release 1.3 is signed off beside release 1.2, whose layout it starts from.
# The two sign-off runs go side by side, so that the kit's long extra DRC
# rules of a record run overlap.
signoff: finish handoff synth-1.3 metal-eco-1.3
	@status=0; \
	for target in check_floorplan check_clock check_route check-spares check-synchronizers check-handoff; do \
	  $(MAKE) --no-print-directory $$target || status=1; done; \
	for target in scan-sim xprop-sim latency; do \
	  $(MAKE) --no-print-directory $$target NETLIST=$(FINAL_DB) || status=1; done; \
	$(MAKE) --no-print-directory checks-1.3 || status=1; \
	mkdir -p build; \
	$(signoff_run) $(SIGNOFF_ARGS) > build/signoff_1_2.log 2>&1 & base=$$!; \
	signoff run $(SIGNOFF_1_3_CONFIG) -j $(SIGNOFF_JOBS) $(SIGNOFF_ARGS) > build/signoff_1_3.log 2>&1 & change=$$!; \
	wait $$base || status=1; wait $$change || status=1; \
	echo "sign-off of release 1.2"; cat build/signoff_1_2.log; echo "sign-off of release 1.3"; cat build/signoff_1_3.log; \
	if [ $$status -eq 0 ]; then echo "make signoff: every step ended without a failure"; \
	else echo "make signoff: a step failed, see above"; fi; exit $$status

# the flow at full size as far as it goes, with its checks
ci-flow: place check_floorplan check-macro-reset early route check_clock check_route check-spares check-spares-selftest \
  check-synchronizers check-synchronizers-selftest
	$(MAKE) equiv EQUIV_NETLIST=$(FLOW_DIR)/final.odb
	$(MAKE) equiv-1.3
