SYNTH := gatesyn
PNR := laypnr
SIM := poppy
EQUIV := eqcheck
TOOL_COMMANDS := $(SYNTH) $(PNR) $(SIM) $(EQUIV)

# synthesis
# SS views, LVT first. the SRAM views come last, because the first library
# sets the units.
SYNTH_VTS := LVT RVT SLVT
SYNTH_LIBS = $(foreach vt,$(SYNTH_VTS),\
  $(PLATFORM_DIR)/lib/NLDM/asap7sc7p5t_SEQ_$(vt)_SS_nldm_220123.lib \
  $(PLATFORM_DIR)/lib/NLDM/asap7sc7p5t_INVBUF_$(vt)_SS_nldm_220122.lib.gz \
  $(PLATFORM_DIR)/lib/NLDM/asap7sc7p5t_SIMPLE_$(vt)_SS_nldm_211120.lib.gz \
  $(PLATFORM_DIR)/lib/NLDM/asap7sc7p5t_AO_$(vt)_SS_nldm_211120.lib.gz \
  $(PLATFORM_DIR)/lib/NLDM/asap7sc7p5t_OA_$(vt)_SS_nldm_211120.lib.gz) \
  $(foreach macro,$(MACROS),$(PLATFORM_DIR)/lib/NLDM/$(macro).lib)

# registers without a scan twin of the same polarity are barred, and so are
# RVT and SLVT registers, which the scan swap would not keep.
SYNTH_DONT_USE := DFFHQx4* DFFL* DFFASR* DHL* DLL* SDF* \
  DFFHQN*_ASAP7_75t_R DFFHQN*_ASAP7_75t_SL *x1p*_ASAP7* *xp*_ASAP7*
SYNTH_KEEP_CELLS := *u_icg
SYNTH_EFFORT := medium
SYNTH_SDC_DIR := /opt/signoff

synth_run = SYNTH_TOP=$(1) SYNTH_OUT=$(2) SYNTH_RTL="$(3)" SYNTH_SDC=$(4) SYNTH_SDC_DIR=$(SYNTH_SDC_DIR) \
  SYNTH_BLACKBOXES="$(5)" SYNTH_LIBS="$(SYNTH_LIBS)" SYNTH_DONT_USE="$(SYNTH_DONT_USE)" \
  SYNTH_KEEP_CELLS="$(SYNTH_KEEP_CELLS)" SYNTH_EFFORT=$(SYNTH_EFFORT) THREADS=$(THREADS) \
  $(SYNTH) tools/synth.tcl

# layout
pnr_run = $(PNR) -exit -no_splash -threads $(THREADS) $(1)

# equivalence
# the reference is the RTL as word-level cells, without the scan outputs that
# the RTL ties low. eqcheck refuses paths through links and inputs in its own
# folder, so it runs in the real folder with its inputs one level below.
EQUIV_BUDGET_S := 1800
equiv_reference = $(SYNTH) ref --top $(1) $(foreach lib,$(SYNTH_LIBS),--lib $(lib)) \
  --remove-port scan_out -o $(2) $(3)
equiv_run = cd $(1) && $(EQUIV) --config $(2)

# job: top, clock and the scan enable held low
comma := ,
equiv_job = printf '%s\n' \
  "input_paths:" \
  "  - ['in/ref.v', 'in/ref.v.boxes']" \
  "  - ['in/net.v', 'in/ref.v.boxes']" \
  "verilog_design1_top: '$(1)'" \
  "verilog_design2_top: '$(1)'" \
  "liberty_files: [$(subst $(eval) ,$(comma) ,$(foreach lib,$(SYNTH_LIBS),'$(lib)'))]" \
  "mode: replace" \
  "golden_x: free" \
  "coarse_cells: true" \
  "clock: ['$(2)']" \
  "constants: {$(3): 0}" \
  "hints: ['in/stages']" \
  "threads: $(THREADS)" \
  "budget_wall_s: $(EQUIV_BUDGET_S)" \
  "report_json: report.json" \
  "log_file: eqcheck.log"

# simulation
# four states, every register starting unknown. netlists run without their
# cells' timing. a run that outlasts the timeout fails.
SIM_SEED ?= 1
SIM_TIMEOUT_S ?= 600
sim_run = timeout $(SIM_TIMEOUT_S) $(SIM) sim --timescale 1ns/1ps --threads $(THREADS) --seed $(SIM_SEED) \
  --top $(1) -f $(2)
sim_netlist_run = $(call sim_run,$(1),$(2)) -nospecify
