# Equivalence of a netlist or a layout database with the RTL

EQCHECK ?= eqcheck
EQUIV_DIR ?= build/equiv
EQUIV_NETLIST ?= $(FLOW_DIR)/place.odb
EQUIV_THREADS ?= 4
EQUIV_WALL_S ?= 1800
EQUIV_STAGES ?= $(SYNTH_DIR)/stages
EQUIV_SWAP ?= sg13g2_and2_1 sg13g2_or2_1 u_ahb_regs

ifndef layout
include tools/tools.mk
endif

equiv_platform := $(FLOW_HOME)/platforms/ihp-sg13g2
equiv_liberty := $(equiv_platform)/lib/sg13g2_stdcell_slow_1p08V_125C.lib \
  $(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram/lib/RM_IHPSG13_1P_512x64_c2_bm_bist_slow_1p08V_125C.lib
equiv_name = $(basename $(notdir $(1)))
equiv_empty :=
equiv_space := $(equiv_empty) $(equiv_empty)
equiv_comma := ,

.PHONY: equiv equiv-selftest

# The checker refuses symbolic links and inputs in its own folder, so each
# run works in the real path of its folder with the inputs in in/. The scan
# outputs are stitched after synthesis, so they leave both sides.
# netlist or database, work folder, options of equiv_netlist.py
define equiv_inputs
test -f $(1) || { echo "FAIL no netlist at $(1)"; exit 1; }; \
test -f $(EQUIV_STAGES)/hints.lec || { echo "FAIL no synthesis stages in $(EQUIV_STAGES)"; exit 1; }; \
mkdir -p $(2)/in && work=$$(cd $(2) && pwd -P) || exit 1; \
rm -rf $$work/in/* $$work/report.json $$work/eqcheck.log $$work/eqcheck.out; \
case $(1) in \
  *.odb) netlist=$$work/in/written.v; \
    CHECK_DB=$(1) CHECK_VERILOG=$$netlist $(LAYPNR) -no_init -no_splash -threads $(EQUIV_THREADS) -exit \
      tests/write_netlist.tcl > $$work/write_netlist.log 2>&1 \
      || { echo "FAIL no netlist written from $(1)"; exit 1; } ;; \
  *) netlist=$(1) ;; \
esac; \
python3 tools/equiv_netlist.py $$netlist $$work/in/net.v --remove-port scan_out $(3) > $$work/changes.txt || exit 1; \
cat $$work/changes.txt; \
$(GATESYN) ref --top $(TOP) $(addprefix --lib ,$(equiv_liberty)) --threads $(EQUIV_THREADS) \
  --remove-port scan_out --findings $$work/ref_findings.txt -o $$work/in/ref.v $(RTL_FILES) > $$work/ref.log 2>&1 \
  || { echo "FAIL no reference, see $$work/ref.log"; exit 1; }; \
cp -r $(EQUIV_STAGES) $$work/in/stages || exit 1; \
sed -e "s|@LIBERTY@|$(subst $(equiv_space),$(equiv_comma) ,$(foreach lib,$(equiv_liberty),'$(lib)'))|" \
  -e 's|@THREADS@|$(EQUIV_THREADS)|' -e 's|@WALL_S@|$(EQUIV_WALL_S)|' tools/equiv_job.yaml > $$work/job.yaml
endef

# Only exit 0 is a pass. Exit 2 (no answer) fails too, because a real
# difference can end there when no trace reaches a port.
equiv_run = (cd $$work && $(EQCHECK) --config job.yaml > eqcheck.out 2>&1); status=$$?; \
  grep -E 'Verdict:|suspect:|points that differ' $$work/eqcheck.out

equiv: $(SYNTH_NETLIST) $(EQUIV_NETLIST)
	@start=$$(date +%s); $(call equiv_inputs,$(EQUIV_NETLIST),$(EQUIV_DIR)/$(call equiv_name,$(EQUIV_NETLIST))); \
	$(equiv_run); echo "equiv: $$(( $$(date +%s) - start )) s"; \
	if [ $$status -eq 0 ] && grep -q 'Verdict: EQUIVALENT (exit 0)' $$work/eqcheck.out; \
	then echo "PASS $(EQUIV_NETLIST) equals the RTL"; \
	else echo "FAIL $(EQUIV_NETLIST) against the RTL, exit $$status, see $$work/eqcheck.out"; exit 1; fi

# One gate made another function, by default an AND on the AHB read-back
# made an OR, must end as a difference at that gate. No answer or a refused
# job fails the selftest.
equiv-selftest: $(SYNTH_NETLIST) $(EQUIV_NETLIST)
	@start=$$(date +%s); \
	$(call equiv_inputs,$(EQUIV_NETLIST),$(EQUIV_DIR)/selftest,--swap-cell $(EQUIV_SWAP)); \
	swapped=$$(awk '{print $$1}' $$work/changes.txt); \
	$(equiv_run); echo "equiv-selftest: $$(( $$(date +%s) - start )) s"; \
	if [ $$status -eq 1 ] && grep -q "suspect: $$swapped " $$work/eqcheck.out; \
	then echo "PASS equiv rejects $$swapped swapped for $(word 2,$(EQUIV_SWAP))"; \
	else echo "FAIL equiv gave exit $$status with $$swapped swapped for $(word 2,$(EQUIV_SWAP)), see $$work/eqcheck.out"; exit 1; fi
