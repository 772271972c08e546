# Scan shift and reset simulations on a netlist

NETLIST ?= build/synth/jimenor_rce.v
SCAN_DIR ?= build/scan
XPROP_DIR ?= build/xprop
LATENCY_DIR ?= build/latency
RTL_FILES ?= $(shell python3 -c 'import json; print(*json.load(open("design.json"))["files"])')

include tools/sim.mk
ifndef layout
include tools/tools.mk
endif

cell_views := $(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_stdcell/verilog
sram_views := $(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram/verilog
CELL_MODELS := $(cell_views)/sg13g2_udp.v $(cell_views)/sg13g2_stdcell.v
SRAM_MODELS := $(sram_views)/RM_IHPSG13_1P_core_behavioral_bm_bist.v $(sram_views)/RM_IHPSG13_1P_512x64_c2_bm_bist.v

comma := ,
check_name = $(basename $(notdir $(1)))
scan_work = $(SCAN_DIR)/$(call check_name,$(NETLIST))
xprop_work = $(XPROP_DIR)/$(call check_name,$(NETLIST))

.PHONY: scan-sim scan-sim-selftest xprop-sim xprop-sim-rtl xprop-sim-selftest latency latency-selftest

# Each recipe is one shell, so that the netlist path and the status carry
# from step to step. A layout database is written out as a netlist first.
# netlist or database, work folder
define take_netlist
test -f $(1) || { echo "FAIL no netlist at $(1)"; exit 1; }; \
mkdir -p $(2); \
case $(1) in \
  *.odb) netlist=$(2)/$(call check_name,$(1)).v; \
    CHECK_DB=$(1) CHECK_VERILOG=$$netlist $(call layout,tests/write_netlist.tcl,$(2)/write_netlist.log) \
      || { echo "FAIL no netlist written from $(1)"; exit 1; } ;; \
  *) netlist=$(1) ;; \
esac
endef

# netlist, chain plusargs, work folder, log
define shift_simulation
printf '%s\n' $(sim_no_timing) $(CELL_MODELS) tests/scan/sram_blackbox.v $(1) tests/scan/scan_shift_tb.sv \
  "$(call sim_include_args,$(2))" > $(3)/scan_shift.f; \
$(call simulate,scan_shift_tb,$(3)/scan_shift.f,$(4))
endef

# netlist, work folder, log
define reset_simulation
printf '%s\n' $(call sim_define,FUNCTIONAL) $(sim_no_timing) $(CELL_MODELS) $(SRAM_MODELS) $(1) \
  tests/xprop/xprop_reset_tb.sv > $(2)/xprop.f; \
$(call simulate,xprop_reset_tb,$(2)/xprop.f,$(3))
endef

# A run passes only with a clean exit and the testbench's closing line,
# so that a run that stopped early fails.
# log, closing line, name of the check
define verdict
grep -E '^chain [0-9]+:|cycles checked|unknown|not judged|passed,|ERROR' $(1); \
if [ $$status -eq 0 ] && grep -q '^$(2)$$' $(1); then echo "PASS $(3)"; \
else echo "FAIL $(3), see $(1)"; exit 1; fi
endef

scan-sim:
	@start=$$(date +%s); $(call take_netlist,$(NETLIST),$(scan_work)); \
	python3 tests/scan/trace_chains.py $$netlist --plusargs $(scan_work)/chains.args > $(scan_work)/chains.txt; \
	traced=$$?; cat $(scan_work)/chains.txt; \
	if [ $$traced -ne 0 ]; then echo "FAIL scan chains of $$netlist"; exit 1; fi; \
	$(call shift_simulation,$$netlist,$(scan_work)/chains.args,$(scan_work),$(scan_work)/scan_shift.log); \
	status=$$?; echo "scan-sim: $$(( $$(date +%s) - start )) s"; \
	$(call verdict,$(scan_work)/scan_shift.log,16 passed$(comma) 0 failed,scan shift on $$netlist)

# Both the tracer and the simulation must reject a chain that skips a
# flop. The simulation takes the lengths of the whole netlist, as if the
# tracer had missed the fault.
scan-sim-selftest:
	@$(call take_netlist,$(NETLIST),$(SCAN_DIR)/selftest); work=$(SCAN_DIR)/selftest; \
	python3 tests/scan/trace_chains.py $$netlist --plusargs $$work/chains.args > $$work/chains.txt \
	  || { echo "FAIL the selftest needs a netlist whose chains trace"; exit 1; }; \
	python3 tests/break_netlist.py $$netlist $$work/broken.v --skip-flop 7 || exit 1; \
	if python3 tests/scan/trace_chains.py $$work/broken.v --plusargs $$work/broken.args > $$work/broken_chains.txt; \
	  then echo "FAIL tracing passed a broken chain"; exit 1; fi; \
	grep '^FAIL' $$work/broken_chains.txt | sed 's/^FAIL/expected failure:/'; \
	if $(call shift_simulation,$$work/broken.v,$$work/chains.args,$$work,$$work/broken_shift.log); \
	  then echo "FAIL the shift simulation passed a broken chain"; exit 1; fi; \
	grep -E 'mismatches|passed,' $$work/broken_shift.log | grep -v ' 0 mismatches'; \
	echo "PASS scan-sim rejects a broken chain"

xprop-sim:
	@start=$$(date +%s); $(call take_netlist,$(NETLIST),$(xprop_work)); \
	$(call reset_simulation,$$netlist,$(xprop_work),$(xprop_work)/xprop.log); \
	status=$$?; echo "xprop-sim: $$(( $$(date +%s) - start )) s"; \
	$(call verdict,$(xprop_work)/xprop.log,3 passed$(comma) 0 failed,reset from X on $$netlist)

xprop-sim-rtl:
	@mkdir -p $(XPROP_DIR)/rtl; start=$$(date +%s); \
	printf '%s\n' $(call sim_define,FUNCTIONAL) $(RTL_FILES) tb/models/sg13g2_slgcp_1.v $(SRAM_MODELS) \
	  tests/xprop/xprop_reset_tb.sv > $(XPROP_DIR)/rtl/xprop.f; \
	$(call simulate,xprop_reset_tb,$(XPROP_DIR)/rtl/xprop.f,$(XPROP_DIR)/rtl/xprop.log); \
	status=$$?; echo "xprop-sim-rtl: $$(( $$(date +%s) - start )) s"; \
	$(call verdict,$(XPROP_DIR)/rtl/xprop.log,3 passed$(comma) 0 failed,reset from X on the RTL)

# out_sof is loaded only with a beat, so its flop keeps X without a reset.
xprop-sim-selftest:
	@$(call take_netlist,$(NETLIST),$(XPROP_DIR)/selftest); work=$(XPROP_DIR)/selftest; \
	python3 tests/break_netlist.py $$netlist $$work/broken.v --tie-reset out_sof || exit 1; \
	if $(call reset_simulation,$$work/broken.v,$$work,$$work/broken_xprop.log); \
	  then echo "FAIL the reset simulation passed a flop without reset"; exit 1; fi; \
	grep -q 'out_sof is x' $$work/broken_xprop.log \
	  || { echo "FAIL the reset simulation missed out_sof, see $$work/broken_xprop.log"; exit 1; }; \
	grep -m 2 'out_sof is x' $$work/broken_xprop.log; \
	echo "PASS xprop-sim rejects a control flop without reset"

# register edges from the line-store read to out_data
latency:
	@$(call take_netlist,$(NETLIST),$(LATENCY_DIR)/$(call check_name,$(NETLIST))); \
	python3 tests/latency/count_stages.py $$netlist

# A flop bypassed at out_data[5] leaves that bit one edge short.
latency-selftest:
	@$(call take_netlist,$(NETLIST),$(LATENCY_DIR)/selftest); work=$(LATENCY_DIR)/selftest; \
	python3 tests/break_netlist.py $$netlist $$work/broken.v --bypass-flop 'out_data[5]' || exit 1; \
	if python3 tests/latency/count_stages.py $$work/broken.v > $$work/broken.txt; \
	  then echo "FAIL the latency count passed a bypassed output flop"; exit 1; fi; \
	grep '^FAIL' $$work/broken.txt | sed 's/^FAIL/expected failure:/'; \
	echo "PASS latency rejects a bypassed output flop"
