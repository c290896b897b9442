# Own checks beside sign-off, in Poppy and laypnr's timer, and their bad inputs

.PHONY: check-scan-layer check-scan-top check-xprop check-slvt check-spares check-hold-buffers check-clocks check-flat check-bad check-bad-layout \
  check-scan-layer-eco check-scan-top-eco check-xprop-eco check-slvt-eco check-spares-eco check-hold-buffers-eco check-clocks-eco check-flat-eco \
  check-scan-layer-metal check-scan-top-metal check-xprop-metal check-slvt-metal check-spares-metal check-hold-buffers-metal \
  check-clocks-metal check-flat-metal check-bad-layout-metal

FLOW_HOME ?= /opt/orfs/flow
CHECK_DIR = $(BUILD)/checks
CHECK_PLATFORM = $(FLOW_HOME)/platforms/asap7
# Fixed at parse time, so the ECO targets, which move CHECK_DIR, share the
# base models
CELL_MODELS := $(CHECK_DIR)/cells/asap7_cells.v
SRAM_MODEL = $(CHECK_PLATFORM)/verilog/fakeram_256x64.v
CHECK_TIMEOUT ?= 1800

# Final netlists and parasitics
LAYER_FINAL_NETLIST ?= $(BUILD)/layer/final.v
LAYER_FINAL_SPEF ?= $(BUILD)/layer/final_def.spef
TOP_FINAL_NETLIST ?= $(BUILD)/top/final.v
TOP_FINAL_SPEF ?= $(BUILD)/top/final_def.spef
TOP_CHECK_NETLIST ?= $(TOP_FINAL_NETLIST)

# Parasitics of each final DEF, extracted as sign-off extracts them. The
# DEFs are named from the checkout's root and not through $(BUILD), so that
# make finds no rule for them and no check rebuilds a layout.
CHECK_BUILD := $(patsubst $(ROOT)/%,%,$(BUILD))

$(BUILD)/%/final_def.spef: flow/extract.tcl $(CHECK_BUILD)/%/final.def
	@mkdir -p $(@D)/logs
	@echo "openroad flow/extract.tcl > $(@D)/logs/final_def_spef.log"
	@env $(CHECK_LEFS) ADDITIONAL_LEFS="$(CHECK_PLATFORM)/lef/fakeram_256x64.lef $(EXTRACT_LEFS)" \
	  RCX_RULES=$(CHECK_PLATFORM)/rcx_patterns.rules EXTRACT_DEF=$(CHECK_BUILD)/$*/final.def EXTRACT_SPEF=$@ \
	  timeout $(CHECK_TIMEOUT) openroad -threads 4 -no_init -no_splash -exit flow/extract.tcl \
	  > $(@D)/logs/final_def_spef.log 2>&1 || { rm -f $@; tail -20 $(@D)/logs/final_def_spef.log; exit 1; }

# A top's DEF is read with the abstract of its own revision's partition.
$(BUILD)/top/final_def.spef: EXTRACT_LEFS = $(CHECK_BUILD)/layer/views/demap_layer.lef
$(BUILD)/top/final_def.spef: $(CHECK_BUILD)/layer/views/demap_layer.lef
$(BUILD)/metal/top/final_def.spef: EXTRACT_LEFS = $(CHECK_BUILD)/metal/layer/views/demap_layer.lef
$(BUILD)/metal/top/final_def.spef: $(CHECK_BUILD)/metal/layer/views/demap_layer.lef

$(CELL_MODELS): checks/cell_models.py
	mkdir -p $(@D)
	python3 checks/cell_models.py --stdcell $(CHECK_PLATFORM)/verilog/stdcell --output $@

POPPY_CHECK = timeout $(CHECK_TIMEOUT) poppy sim -nospecify --seed 1
LAYPNR_CHECK = timeout $(CHECK_TIMEOUT) laypnr -threads 4 -no_init -exit

# logged (name, command, verdict, lines): runs the command into its own log,
# prints the lines that carry results, and fails unless the command exits 0
# and prints the verdict
CHECK_NOISE = -e '^warning: ce_in' -e 'ifnone takes' -e 'more like \[row' -e '^\[INFO' -e '^read ' -e 'generated-by'
define logged
	@mkdir -p $(CHECK_DIR)/logs
	@echo "== $(1)"
	@status=0; ( $(2) ) > $(CHECK_DIR)/logs/$(1).log 2>&1 || status=$$?; \
	grep -v $(CHECK_NOISE) $(CHECK_DIR)/logs/$(1).log | grep -E '$(4)' || true; \
	if [ $$status -ne 0 ] || ! grep -q '$(3)' $(CHECK_DIR)/logs/$(1).log; then \
	  echo "$(1): FAIL (exit $$status, log $(CHECK_DIR)/logs/$(1).log)"; exit 1; fi
endef

# rejected (name, command, message): the command must fail on its bad input
# and print the message that names the fault
define rejected
	@mkdir -p $(CHECK_DIR)/bad
	@if ( $(2) ) > $(CHECK_DIR)/bad/$(1).log 2>&1; then \
	  echo "$(1): passed a bad input"; exit 1; fi; \
	if ! grep -q -E '$(3)' $(CHECK_DIR)/bad/$(1).log; then \
	  echo "$(1): failed without naming the fault"; tail -20 $(CHECK_DIR)/bad/$(1).log; exit 1; fi; \
	echo "$(1): rejected, $$(grep -m1 -E '$(3)' $(CHECK_DIR)/bad/$(1).log)"
endef

# Reset order of the 1.2 GHz grade: the west ports' ready clamp released a
# cycle after and a cycle ahead of the core's synchronizer, in Poppy
order_run = $(POPPY_CHECK) checks/reset_order_tb.sv $(call grade_rtl,$(TOP_RTL)) $(CELL_MODELS) $(SRAM_MODEL) \
  --top reset_order_tb +period_ns=$(CLK_PERIOD_NS) $(1)
ORDER_LINES = ORDER|release

.PHONY: check-reset-order
check-reset-order: $(CELL_MODELS) $(RTL_STAMP)
	$(call logged,order_west_late,$(call order_run,+west_offset=1),^ORDER PASS,$(ORDER_LINES))
	$(call logged,order_west_early,$(call order_run,+west_offset=-1),^ORDER PASS,$(ORDER_LINES))

# Scan shift
# scan_run (folder, netlists, top, clocks, resets)
scan_run = python3 checks/scan_chains.py --netlist $(2) --top $(3) --clock $(4) --reset $(5) \
  --output $(CHECK_DIR)/$(1) && \
  $(POPPY_CHECK) +incdir+$(CHECK_DIR)/$(1) checks/scan_shift_tb.sv $(2) $(CELL_MODELS) $(SRAM_MODEL) --top scan_shift_tb
SCAN_LINES = ^(chain|SCAN|[0-9]+ chains|.* flops without scan)

check-scan-layer: $(CELL_MODELS)
	$(call logged,scan_layer,$(call scan_run,scan_layer,$(LAYER_FINAL_NETLIST),demap_layer,clk,rst_n),^SCAN PASS,$(SCAN_LINES))

check-scan-top: $(CELL_MODELS)
	$(call logged,scan_top,$(call scan_run,scan_top,$(TOP_CHECK_NETLIST) $(LAYER_FINAL_NETLIST),demap_top,clk pclk,rst_n presetn),^SCAN PASS,$(SCAN_LINES))

# Reset X check
# xcheck_run (define, sources, plusargs), at the grade's clk period
xcheck_run = $(POPPY_CHECK) $(1) checks/reset_xcheck_tb.sv $(2) $(CELL_MODELS) $(SRAM_MODEL) --top reset_xcheck_tb \
  +period_ns=$(CLK_PERIOD_NS) $(3)
XCHECK_LINES = unknown at|XCHECK

check-xprop: $(CELL_MODELS)
	$(call logged,xcheck_layer_rtl,$(call xcheck_run,-DXCHECK_LAYER,$(call grade_rtl,$(LAYER_RTL))),^XCHECK PASS,$(XCHECK_LINES))
	$(call logged,xcheck_top_rtl,$(call xcheck_run,,$(call grade_rtl,$(TOP_RTL))),^XCHECK PASS,$(XCHECK_LINES))
	$(call logged,xcheck_layer_netlist,$(call xcheck_run,-DXCHECK_LAYER,$(LAYER_FINAL_NETLIST)),^XCHECK PASS,$(XCHECK_LINES))
	$(call logged,xcheck_top_netlist,$(call xcheck_run,,$(TOP_CHECK_NETLIST) $(LAYER_FINAL_NETLIST)),^XCHECK PASS,$(XCHECK_LINES))

# SLVT share
SLVT_LAYER_DEF ?= $(BUILD)/layer/final.def
SLVT_LINES = ^(flavour|RVT|LVT|SLVT|all|left out|.*: no standard)

check-slvt:
	$(call logged,slvt_layer_def,python3 checks/slvt_share.py --def $(SLVT_LAYER_DEF),^SLVT PASS,$(SLVT_LINES))
	$(call logged,slvt_layer_synth,python3 checks/slvt_share.py --netlist $(BUILD)/synth/demap_layer/synth.v --top demap_layer,^SLVT PASS,$(SLVT_LINES))
	$(call logged,slvt_top_synth,python3 checks/slvt_share.py --netlist $(BUILD)/synth/demap_top/synth.v --top demap_top,^SLVT PASS,$(SLVT_LINES))
	$(call logged,slvt_chip,python3 checks/slvt_share.py --netlist $(TOP_CHECK_NETLIST) $(LAYER_FINAL_NETLIST) --top demap_top,^SLVT PASS,$(SLVT_LINES))

# Spare cells
SPARE_LAYER_DEF ?= $(BUILD)/layer/final.def
SPARE_TOP_DEF ?= $(BUILD)/top/final.def
SPARE_ECO_LAYER_DEF ?= $(ECO_LAYER_FINAL_DEF)
SPARE_ECO_TOP_DEF ?= $(BUILD)/eco/top/final.def
SPARE_ECO_VIEWS ?= $(BUILD)/eco/layer/views
SPARE_LEFS = $(CHECK_PLATFORM)/lef/asap7_tech_1x_201209.lef \
  $(foreach vt,R L SL,$(CHECK_PLATFORM)/lef/asap7sc7p5t_28_$(vt)_1x_220121a.lef) \
  $(CHECK_PLATFORM)/lef/fakeram_256x64.lef
SPARE_LINES = ^(design|type|all|share|clusters|cluster|c[0-9]|rows judged|largest|flops|  chain|inputs|logic|revision|[0-9]+ more|SPARES|spare scan)|_ASAP7_
SPARE_REVISION = $(or $(GRADE),base)

# The 1.2 GHz grade also holds the spare flops' scan links to M4 and each
# revision tie pair to its load's row.
SPARE_LAYER_RULES = $(if $(GRADE),--scan-link-layer M4)
SPARE_TOP_RULES = $(if $(GRADE),--scan-link-layer M4 --tie-reach 2)

# The top's revision ties are held to ID_VALUE in the register file that
# this build was made from.
SPARE_TOP_REGISTERS = --registers $(call grade_rtl,rtl/top/top_regs.sv)

# spare_run (DEF, revision and options, partition LEF)
spare_run = python3 checks/spare_cells.py --def $(1) --revision $(2) --lef $(SPARE_LEFS) $(3)

# spare_fault (fault): the routed partition with one spare fault, checked
spare_fault = python3 $(CASES)/spare_faults.py $(1) $(SPARE_LAYER_DEF) $(CHECK_DIR)/bad/spare_$(1).def && \
  $(call spare_run,$(CHECK_DIR)/bad/spare_$(1).def,bad $(SPARE_LAYER_RULES),$(LAYER_VIEWS)/demap_layer.lef)

# spare_top_fault (fault): the routed top with one fault, checked
spare_top_fault = python3 $(CASES)/spare_faults.py $(1) $(SPARE_TOP_DEF) $(CHECK_DIR)/bad/spare_$(1).def && \
  $(call spare_run,$(CHECK_DIR)/bad/spare_$(1).def,bad $(SPARE_TOP_REGISTERS) $(SPARE_TOP_RULES),$(LAYER_VIEWS)/demap_layer.lef)

check-spares:
	$(call logged,spares_layer,$(call spare_run,$(SPARE_LAYER_DEF),$(SPARE_REVISION) $(SPARE_LAYER_RULES),$(LAYER_VIEWS)/demap_layer.lef),^SPARES PASS,$(SPARE_LINES))
	$(call logged,spares_top,$(call spare_run,$(SPARE_TOP_DEF),$(SPARE_REVISION) $(SPARE_TOP_REGISTERS) $(SPARE_TOP_RULES),$(LAYER_VIEWS)/demap_layer.lef),^SPARES PASS,$(SPARE_LINES))

check-spares-eco:
	$(call logged,eco_spares_layer,$(call spare_run,$(SPARE_ECO_LAYER_DEF),eco,$(SPARE_ECO_VIEWS)/demap_layer.lef),^SPARES PASS,$(SPARE_LINES))
	$(call logged,eco_spares_top,$(call spare_run,$(SPARE_ECO_TOP_DEF),eco,$(SPARE_ECO_VIEWS)/demap_layer.lef),^SPARES PASS,$(SPARE_LINES))

# Hold buffers
# Half of release 1.1's count (2,319 in the partition, 3,558 at the top) on
# each final netlist, in every revision and grade
HOLD_LINES = ^ *[0-9]+ |HOLD BUFFERS

check-hold-buffers:
	$(call logged,hold_buffers_layer,python3 scripts/hold_buffers.py --max 1159 $(LAYER_FINAL_NETLIST),^HOLD BUFFERS PASS,$(HOLD_LINES))
	$(call logged,hold_buffers_top,python3 scripts/hold_buffers.py --max 1779 $(TOP_FINAL_NETLIST),^HOLD BUFFERS PASS,$(HOLD_LINES))

check-hold-buffers-eco:
	$(call logged,eco_hold_buffers_layer,python3 scripts/hold_buffers.py --max 1159 $(ECO_LAYER_FINAL_NETLIST),^HOLD BUFFERS PASS,$(HOLD_LINES))

# Timer inputs
# SLOW_LIBS and FAST_LIBS come from the synthesis and layout rules.
CHECK_LEFS = TECH_LEF=$(CHECK_PLATFORM)/lef/asap7_tech_1x_201209.lef \
  SC_LEF="$(foreach vt,R L SL,$(CHECK_PLATFORM)/lef/asap7sc7p5t_28_$(vt)_1x_220121a.lef)"

# Clock report
# One extraction serves both corners, since the kit has one set of RC rules.
LAYER_CLOCK_DESIGN ?= $(BUILD)/layer/final.def
TOP_CLOCK_DESIGN ?= $(BUILD)/top/final.def
CLOCK_LINES = ^(parasitics|clock|clk|pclk|no |CLOCKS)

clock_env = env $(CHECK_LEFS) PLATFORM_DIR=$(CHECK_PLATFORM) SIGNOFF_MODE=func

# layer_clock_run (design, SPEF)
layer_clock_run = $(clock_env) DESIGN_FILE=$(1) \
  ADDITIONAL_LEFS=$(CHECK_PLATFORM)/lef/fakeram_256x64.lef \
  SLOW_LIB_FILES="$(SLOW_LIBS)" FAST_LIB_FILES="$(FAST_LIBS)" \
  SPEF_SLOW=$(2) SPEF_FAST=$(2) \
  SDC_FILES="constraints/demap_layer_io.sdc constraints/demap_layer$(SDC_TAG).sdc" \
  $(LAYPNR_CHECK) checks/clock_report.tcl

check-clocks: $(LAYER_FINAL_SPEF) $(TOP_FINAL_SPEF)
	$(call logged,clocks_layer,$(call layer_clock_run,$(LAYER_CLOCK_DESIGN),$(LAYER_FINAL_SPEF)),^CLOCKS PASS,$(CLOCK_LINES))
	$(call logged,clocks_top,$(clock_env) DESIGN_FILE=$(TOP_CLOCK_DESIGN) \
	  ADDITIONAL_LEFS="$(CHECK_PLATFORM)/lef/fakeram_256x64.lef $(LAYER_VIEWS)/demap_layer.lef" \
	  SLOW_LIB_FILES="$(SLOW_LIBS) $(LAYER_VIEWS)/demap_layer_slow.lib" \
	  FAST_LIB_FILES="$(FAST_LIBS) $(LAYER_VIEWS)/demap_layer_fast.lib" \
	  SPEF_SLOW=$(TOP_FINAL_SPEF) SPEF_FAST=$(TOP_FINAL_SPEF) \
	  SDC_FILES="constraints/demap_top_io.sdc constraints/demap_top$(SDC_TAG).sdc" \
	  $(LAYPNR_CHECK) checks/clock_report.tcl,^CLOCKS PASS,$(CLOCK_LINES))

# Flat timing
FLAT_LINES = ^(partition copies|mode|func|shift|FLAT|Found)

# flat_env (partition netlist, partition SPEF[, top netlist, top SPEF])
flat_env = env $(CHECK_LEFS) ADDITIONAL_LEFS=$(CHECK_PLATFORM)/lef/fakeram_256x64.lef \
  SLOW_LIB_FILES="$(SLOW_LIBS)" FAST_LIB_FILES="$(FAST_LIBS)" \
  DESIGN_NAME=demap_top BLOCK_NAME=demap_layer \
  BLOCK_NETLIST=$(1) TOP_NETLIST=$(or $(3),$(TOP_FINAL_NETLIST)) \
  BLOCK_SPEF_SLOW=$(2) BLOCK_SPEF_FAST=$(2) \
  TOP_SPEF_SLOW=$(or $(4),$(TOP_FINAL_SPEF)) TOP_SPEF_FAST=$(or $(4),$(TOP_FINAL_SPEF)) \
  SDC_FILES="constraints/demap_top_io.sdc constraints/demap_top$(SDC_TAG).sdc"

check-flat: $(LAYER_FINAL_SPEF) $(TOP_FINAL_SPEF)
	$(call logged,flat_func,$(call flat_env,$(LAYER_FINAL_NETLIST),$(LAYER_FINAL_SPEF)) SIGNOFF_MODE=func \
	  $(LAYPNR_CHECK) checks/flat_timing.tcl,^FLAT PASS,$(FLAT_LINES))
	$(call logged,flat_shift,$(call flat_env,$(LAYER_FINAL_NETLIST),$(LAYER_FINAL_SPEF)) SIGNOFF_MODE=shift \
	  $(LAYPNR_CHECK) checks/flat_timing.tcl,^FLAT PASS,$(FLAT_LINES))

# ECO revision
# The profile-3 partition, alone and inside the frozen top, which keeps the
# base top's netlist, DEF and SPEF
ECO_CHECK_DIR = $(BUILD)/eco/checks
ECO_LAYER_FINAL_NETLIST ?= $(BUILD)/eco/layer/final.v
ECO_LAYER_FINAL_SPEF ?= $(BUILD)/eco/layer/final_def.spef
ECO_LAYER_FINAL_DEF ?= $(BUILD)/eco/layer/final.def
ECO_CHECKS = check-scan-layer-eco check-scan-top-eco check-xprop-eco check-slvt-eco check-clocks-eco check-flat-eco

$(ECO_CHECKS): CHECK_DIR = $(ECO_CHECK_DIR)

check-scan-layer-eco: $(CELL_MODELS)
	$(call logged,eco_scan_layer,$(call scan_run,eco_scan_layer,$(ECO_LAYER_FINAL_NETLIST),demap_layer,clk,rst_n),^SCAN PASS,$(SCAN_LINES))

check-scan-top-eco: $(CELL_MODELS)
	$(call logged,eco_scan_top,$(call scan_run,eco_scan_top,$(TOP_CHECK_NETLIST) $(ECO_LAYER_FINAL_NETLIST),demap_top,clk pclk,rst_n presetn),^SCAN PASS,$(SCAN_LINES))

check-xprop-eco: $(CELL_MODELS)
	$(call logged,eco_xcheck_layer_rtl,$(call xcheck_run,-DXCHECK_LAYER,$(call eco_rtl,$(LAYER_RTL))),^XCHECK PASS,$(XCHECK_LINES))
	$(call logged,eco_xcheck_top_rtl,$(call xcheck_run,,$(call eco_rtl,$(TOP_RTL))),^XCHECK PASS,$(XCHECK_LINES))
	$(call logged,eco_xcheck_layer_netlist,$(call xcheck_run,-DXCHECK_LAYER,$(ECO_LAYER_FINAL_NETLIST)),^XCHECK PASS,$(XCHECK_LINES))
	$(call logged,eco_xcheck_top_netlist,$(call xcheck_run,,$(TOP_CHECK_NETLIST) $(ECO_LAYER_FINAL_NETLIST)),^XCHECK PASS,$(XCHECK_LINES))

check-slvt-eco:
	$(call logged,eco_slvt_layer_def,python3 checks/slvt_share.py --def $(ECO_LAYER_FINAL_DEF),^SLVT PASS,$(SLVT_LINES))
	$(call logged,eco_slvt_chip,python3 checks/slvt_share.py --netlist $(TOP_CHECK_NETLIST) $(ECO_LAYER_FINAL_NETLIST) --top demap_top,^SLVT PASS,$(SLVT_LINES))

# The ECO top has no clock report of its own. Its DEF and SPEF are the base
# top's and the report counts only the kit's flops, so it would repeat the
# base figures.
check-clocks-eco: $(ECO_LAYER_FINAL_SPEF)
	$(call logged,eco_clocks_layer,$(call layer_clock_run,$(ECO_LAYER_FINAL_DEF),$(ECO_LAYER_FINAL_SPEF)),^CLOCKS PASS,$(CLOCK_LINES))

check-flat-eco: $(ECO_LAYER_FINAL_SPEF) $(TOP_FINAL_SPEF)
	$(call logged,eco_flat_func,$(call flat_env,$(ECO_LAYER_FINAL_NETLIST),$(ECO_LAYER_FINAL_SPEF)) SIGNOFF_MODE=func \
	  $(LAYPNR_CHECK) checks/flat_timing.tcl,^FLAT PASS,$(FLAT_LINES))
	$(call logged,eco_flat_shift,$(call flat_env,$(ECO_LAYER_FINAL_NETLIST),$(ECO_LAYER_FINAL_SPEF)) SIGNOFF_MODE=shift \
	  $(LAYPNR_CHECK) checks/flat_timing.tcl,^FLAT PASS,$(FLAT_LINES))

# Metal revision
# Both levels are fixed in metal, so every check takes the metal layouts of
# both, and the spare check lists the spares in use.
METAL_CHECK_DIR = $(BUILD)/metal/checks
METAL_LAYER_FINAL = $(BUILD)/metal/layer/final
METAL_TOP_FINAL = $(BUILD)/metal/top/final
METAL_LAYER_SPEF = $(BUILD)/metal/layer/final_def.spef
METAL_TOP_SPEF = $(BUILD)/metal/top/final_def.spef
METAL_LAYER_VIEWS = $(BUILD)/metal/layer/views
METAL_CHECKS = check-scan-layer-metal check-scan-top-metal check-xprop-metal check-slvt-metal check-spares-metal \
  check-hold-buffers-metal check-clocks-metal check-flat-metal

$(METAL_CHECKS): CHECK_DIR = $(METAL_CHECK_DIR)

check-scan-layer-metal: $(CELL_MODELS)
	$(call logged,metal_scan_layer,$(call scan_run,metal_scan_layer,$(METAL_LAYER_FINAL).v,demap_layer,clk,rst_n),^SCAN PASS,$(SCAN_LINES))

check-scan-top-metal: $(CELL_MODELS)
	$(call logged,metal_scan_top,$(call scan_run,metal_scan_top,$(METAL_TOP_FINAL).v $(METAL_LAYER_FINAL).v,demap_top,clk pclk,rst_n presetn),^SCAN PASS,$(SCAN_LINES))

check-xprop-metal: $(CELL_MODELS)
	$(call logged,metal_xcheck_layer_rtl,$(call xcheck_run,-DXCHECK_LAYER,$(call metal_rtl,$(LAYER_RTL))),^XCHECK PASS,$(XCHECK_LINES))
	$(call logged,metal_xcheck_top_rtl,$(call xcheck_run,,$(call metal_rtl,$(TOP_RTL))),^XCHECK PASS,$(XCHECK_LINES))
	$(call logged,metal_xcheck_layer_netlist,$(call xcheck_run,-DXCHECK_LAYER,$(METAL_LAYER_FINAL).v),^XCHECK PASS,$(XCHECK_LINES))
	$(call logged,metal_xcheck_top_netlist,$(call xcheck_run,,$(METAL_TOP_FINAL).v $(METAL_LAYER_FINAL).v),^XCHECK PASS,$(XCHECK_LINES))

check-slvt-metal:
	$(call logged,metal_slvt_layer_def,python3 checks/slvt_share.py --def $(METAL_LAYER_FINAL).def,^SLVT PASS,$(SLVT_LINES))
	$(call logged,metal_slvt_chip,python3 checks/slvt_share.py --netlist $(METAL_TOP_FINAL).v $(METAL_LAYER_FINAL).v --top demap_top,^SLVT PASS,$(SLVT_LINES))

METAL_SPARE_LINES = $(SPARE_LINES)|^(spares in use|used|inputs of spares)

check-spares-metal:
	$(call logged,metal_spares_layer,$(call spare_run,$(METAL_LAYER_FINAL).def,metal --allow-used,$(METAL_LAYER_VIEWS)/demap_layer.lef),^SPARES PASS,$(METAL_SPARE_LINES))
	$(call logged,metal_spares_top,$(call spare_run,$(METAL_TOP_FINAL).def,metal --allow-used --registers $(BUILD)/metal/rtl/top/top_regs.sv,$(METAL_LAYER_VIEWS)/demap_layer.lef),^SPARES PASS,$(METAL_SPARE_LINES))

check-hold-buffers-metal:
	$(call logged,metal_hold_buffers_layer,python3 scripts/hold_buffers.py --max 1159 $(METAL_LAYER_FINAL).v,^HOLD BUFFERS PASS,$(HOLD_LINES))
	$(call logged,metal_hold_buffers_top,python3 scripts/hold_buffers.py --max 1779 $(METAL_TOP_FINAL).v,^HOLD BUFFERS PASS,$(HOLD_LINES))

check-clocks-metal: $(METAL_LAYER_SPEF) $(METAL_TOP_SPEF)
	$(call logged,metal_clocks_layer,$(call layer_clock_run,$(METAL_LAYER_FINAL).def,$(METAL_LAYER_SPEF)),^CLOCKS PASS,$(CLOCK_LINES))
	$(call logged,metal_clocks_top,$(clock_env) DESIGN_FILE=$(METAL_TOP_FINAL).def \
	  ADDITIONAL_LEFS="$(CHECK_PLATFORM)/lef/fakeram_256x64.lef $(METAL_LAYER_VIEWS)/demap_layer.lef" \
	  SLOW_LIB_FILES="$(SLOW_LIBS) $(METAL_LAYER_VIEWS)/demap_layer_slow.lib" \
	  FAST_LIB_FILES="$(FAST_LIBS) $(METAL_LAYER_VIEWS)/demap_layer_fast.lib" \
	  SPEF_SLOW=$(METAL_TOP_SPEF) SPEF_FAST=$(METAL_TOP_SPEF) \
	  SDC_FILES="constraints/demap_top_io.sdc constraints/demap_top$(SDC_TAG).sdc" \
	  $(LAYPNR_CHECK) checks/clock_report.tcl,^CLOCKS PASS,$(CLOCK_LINES))

check-flat-metal: $(METAL_LAYER_SPEF) $(METAL_TOP_SPEF)
	$(call logged,metal_flat_func,$(call flat_env,$(METAL_LAYER_FINAL).v,$(METAL_LAYER_SPEF),$(METAL_TOP_FINAL).v,$(METAL_TOP_SPEF)) SIGNOFF_MODE=func \
	  $(LAYPNR_CHECK) checks/flat_timing.tcl,^FLAT PASS,$(FLAT_LINES))
	$(call logged,metal_flat_shift,$(call flat_env,$(METAL_LAYER_FINAL).v,$(METAL_LAYER_SPEF),$(METAL_TOP_FINAL).v,$(METAL_TOP_SPEF)) SIGNOFF_MODE=shift \
	  $(LAYPNR_CHECK) checks/flat_timing.tcl,^FLAT PASS,$(FLAT_LINES))

# Bad inputs
# Every check must reject its case from tests/cases. The good scan case
# must pass first, so the two faulty ones fail on their fault alone.
CASES = tests/cases

check-bad: $(CELL_MODELS)
	$(call logged,bad_scan_good,$(call scan_run,bad/scan_good,$(CASES)/scan_good.v,scan_case,clk,rst_n),^SCAN PASS,^SCAN)
	$(call rejected,scan_broken_link,$(call scan_run,bad/scan_broken_link,$(CASES)/scan_broken_link.v,scan_case,clk,rst_n),chain 0 breaks)
	$(call rejected,scan_enable_open,$(call scan_run,bad/scan_enable_open,$(CASES)/scan_enable_open.v,scan_case,clk,rst_n),SCAN FAIL)
	$(call rejected,xcheck_no_reset_edge,$(call xcheck_run,-DXCHECK_LAYER,$(call grade_rtl,$(LAYER_RTL)),+core_reset_cycles=0),XCHECK FAIL)
	$(call rejected,xcheck_unreset_drained,$(call xcheck_run,-DXCHECK_LAYER,$(CASES)/xcheck_unreset_drained.v),drained unknown)
ifneq ($(GRADE),)
	$(call rejected,order_clamp_open,$(call order_run,+clamp_open),ORDER FAIL: reset in traffic)
endif
	$(call rejected,slvt_heavy,python3 checks/slvt_share.py --def $(CASES)/slvt_heavy.def,SLVT FAIL)
	$(call rejected,hold_buffers_truncated,python3 scripts/hold_buffers.py --max 1159 $(CASES)/hold_truncated.v,cannot count: last module has no endmodule)
	$(call rejected,clock_skew,env $(CHECK_LEFS) ADDITIONAL_LEFS= PLATFORM_DIR=$(CHECK_PLATFORM) \
	  DESIGN_FILE=$(CASES)/clock_skew.v DESIGN_NAME=clock_skew SDC_FILES=$(CASES)/clock_skew.sdc \
	  SLOW_LIB_FILES="$(SLOW_LIBS)" FAST_LIB_FILES="$(FAST_LIBS)" \
	  $(LAYPNR_CHECK) checks/clock_report.tcl,port registers .* FAIL)
	$(call rejected,flat_negative_slack,env $(CHECK_LEFS) ADDITIONAL_LEFS= \
	  SLOW_LIB_FILES="$(SLOW_LIBS)" FAST_LIB_FILES="$(FAST_LIBS)" \
	  DESIGN_NAME=flat_top BLOCK_NAME=flat_block \
	  BLOCK_NETLIST=$(CASES)/flat_block.v TOP_NETLIST=$(CASES)/flat_top.v \
	  BLOCK_SPEF_SLOW=$(CASES)/flat_block.spef BLOCK_SPEF_FAST=$(CASES)/flat_block.spef \
	  TOP_SPEF_SLOW=$(CASES)/flat_top.spef TOP_SPEF_FAST=$(CASES)/flat_top.spef \
	  SDC_FILES=$(CASES)/flat_top.sdc SIGNOFF_MODE=func \
	  $(LAYPNR_CHECK) checks/flat_timing.tcl,FLAT FAIL: negative slack)
	@echo "check-bad: every check rejected its bad input"

# Bad inputs made from the routed layouts
# The good layouts must pass first, so each faulty copy fails on its fault
# alone. These need the routed DEFs and netlists, so CI, which stops at
# placement, leaves them to make signoff.
check-bad-layout:
	$(call logged,bad_spares_good,$(call spare_run,$(SPARE_LAYER_DEF),$(SPARE_REVISION) $(SPARE_LAYER_RULES),$(LAYER_VIEWS)/demap_layer.lef),^SPARES PASS,^SPARES)
	$(call rejected,spare_cluster_removed,$(call spare_fault,cluster_removed),row points lie farther than 25 um from a cluster)
	$(call rejected,spare_clock_from_port,$(call spare_fault,clock_from_port),CLK is on net clk. driven straight from port clk)
	$(call rejected,spare_clock_undriven,$(call spare_fault,clock_undriven),CLK is on net spare_clock_open. which has no driver)
	$(call rejected,spare_input_open,$(call spare_fault,input_open),spare_c[0-9]+_[a-z0-9_]+/[A-Z0-9]+ is open)
	$(call logged,bad_spares_top_good,$(call spare_run,$(SPARE_TOP_DEF),$(SPARE_REVISION) $(SPARE_TOP_REGISTERS) $(SPARE_TOP_RULES),$(LAYER_VIEWS)/demap_layer.lef),^SPARES PASS,^SPARES)
	$(call rejected,spare_revision_tie_moved,$(call spare_top_fault,revision_tie_moved),revision bit 0: ties [0-9.]+ um apart. more than 5 um)
ifneq ($(GRADE),)
	$(call rejected,spare_scan_link_raised,$(call spare_fault,scan_link_raised),scan link net [^ ]+ has wires on M5. above M4)
	$(call rejected,spare_revision_tie_off_row,$(call spare_top_fault,revision_tie_off_row),revision bit 0: u_high stands in row [^ ]+ not in row)
endif
	$(call rejected,hold_buffers_over,python3 scripts/hold_buffers.py --max 0 $(LAYER_FINAL_NETLIST),HOLD BUFFERS FAIL: .* over 0)
	@echo "check-bad-layout: every check rejected its bad input"

# The metal partition must pass in use mode first, and fail with one input
# of a spare in use opened, or under the base rule.
check-bad-layout-metal:
	$(call logged,bad_spares_metal_good,$(call spare_run,$(METAL_LAYER_FINAL).def,metal --allow-used,$(METAL_LAYER_VIEWS)/demap_layer.lef),^SPARES PASS,^SPARES)
	$(call rejected,spare_used_input_open,python3 $(CASES)/spare_faults.py used_input_open $(METAL_LAYER_FINAL).def $(CHECK_DIR)/bad/spare_used_input_open.def && \
	  $(call spare_run,$(CHECK_DIR)/bad/spare_used_input_open.def,bad --allow-used,$(METAL_LAYER_VIEWS)/demap_layer.lef),spare_c[0-9]+_[a-z0-9_]+/[A-Z0-9]+ is open)
	$(call rejected,spare_in_use_in_base,$(call spare_run,$(METAL_LAYER_FINAL).def,base,$(METAL_LAYER_VIEWS)/demap_layer.lef),drives net .* so the spare is in use)
	@echo "check-bad-layout-metal: every check rejected its bad input"
