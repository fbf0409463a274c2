DESIGN_TOP = mcfe
RTL_FILES = rtl/mcfe_pkg.sv rtl/mcfe.sv rtl/mcfe_axi.sv rtl/mcfe_clock_gate.sv rtl/mcfe_clock_invert.sv \
  rtl/mcfe_clock_mux.sv rtl/mcfe_clocks_resets.sv rtl/mcfe_join.sv rtl/mcfe_meta.sv rtl/mcfe_meta_way.sv \
  rtl/mcfe_regs.sv rtl/mcfe_req_port.sv rtl/mcfe_reset_sync.sv rtl/mcfe_rob.sv rtl/mcfe_rob_out.sv \
  rtl/mcfe_rob_state.sv rtl/mcfe_rob_store.sv rtl/mcfe_rx_fifo.sv rtl/mcfe_rx_lane.sv rtl/mcfe_sram_rf.sv \
  rtl/mcfe_sram_size.sv rtl/mcfe_sram_tag.sv rtl/mcfe_sync.sv rtl/mcfe_trim.sv rtl/mcfe_tx_lane.sv \
  rtl/mcfe_wbuf.sv

BUILD_DIR = build/flow
THREADS = 4
PLACE_THREADS = 8

FLOW_HOME ?= /opt/orfs/flow
PLATFORM_DIR = $(FLOW_HOME)/platforms/asap7
LIB_DIR = $(PLATFORM_DIR)/lib/NLDM
LEF_DIR = $(PLATFORM_DIR)/lef
MACROS = fakeram7_64x28 fakeram7_64x256 fakeregfile_128x64

# slow corner, LVT first; the macros come last, since the first library sets the units
VT_LIBS = $(foreach vt,$(1),$(LIB_DIR)/asap7sc7p5t_AO_$(vt)_SS_nldm_211120.lib.gz \
  $(LIB_DIR)/asap7sc7p5t_INVBUF_$(vt)_SS_nldm_220122.lib.gz \
  $(LIB_DIR)/asap7sc7p5t_OA_$(vt)_SS_nldm_211120.lib.gz \
  $(LIB_DIR)/asap7sc7p5t_SIMPLE_$(vt)_SS_nldm_211120.lib.gz \
  $(LIB_DIR)/asap7sc7p5t_SEQ_$(vt)_SS_nldm_220123.lib)
SLOW_LIBS = $(call VT_LIBS,LVT SLVT) $(foreach macro,$(MACROS),$(LIB_DIR)/$(macro).lib)

TECH_LEF = $(LEF_DIR)/asap7_tech_1x_201209.lef
CELL_LEFS = $(LEF_DIR)/asap7sc7p5t_28_L_1x_220121a.lef $(LEF_DIR)/asap7sc7p5t_28_SL_1x_220121a.lef
MACRO_LEFS = $(foreach macro,$(MACROS),$(LEF_DIR)/$(macro).lef)
TAP_CELL = TAPCELL_ASAP7_75t_L

# Flops without a scan twin are barred, so that every register can take a scan flop after the floorplan.
DONT_USE_CELLS = *x1p*_ASAP7* *xp*_ASAP7* DFFHQx4* DFFLQx4* DFFLQN* DHL* DLL* SDF* ICG* DFFASRHQN*

SDC_FUNC = constraints/func.sdc
SDC_SHIFT = constraints/shift.sdc
SDC_FILES = $(wildcard constraints/*.sdc constraints/*/*.sdc)

export DESIGN_TOP RTL_FILES BUILD_DIR THREADS PLATFORM_DIR SLOW_LIBS TECH_LEF CELL_LEFS MACRO_LEFS TAP_CELL
export DONT_USE_CELLS SDC_FUNC SDC_SHIFT
export SYNTH_NETLIST = $(BUILD_DIR)/synth.v
export SYNTH_STAGES = $(BUILD_DIR)/synth_stages

include tools/tools.mk

.PHONY: synth floorplan pdn scan place eqcheck early check-floorplan clean model bench function ci picture reset-x reset-x-netlist stitch scan-shift
.DELETE_ON_ERROR:

synth: $(BUILD_DIR)/synth.v
floorplan: $(BUILD_DIR)/floorplan.odb
pdn: $(BUILD_DIR)/pdn.odb
scan: $(BUILD_DIR)/scan.odb
place: $(BUILD_DIR)/place.def $(BUILD_DIR)/place_func.rpt $(BUILD_DIR)/place_shift.rpt

$(BUILD_DIR)/synth.v: $(RTL_FILES) $(SDC_FILES) tools/synth.tcl
	mkdir -p $(BUILD_DIR)
	$(call synthesize,$(BUILD_DIR)/synth.log)

$(BUILD_DIR)/floorplan.odb: $(BUILD_DIR)/synth.v flow/floorplan.tcl flow/settings.tcl flow/kit.tcl
	$(call layout,flow/floorplan.tcl,$(BUILD_DIR)/floorplan.log,$(THREADS))

$(BUILD_DIR)/pdn.odb: $(BUILD_DIR)/floorplan.odb flow/pdn.tcl
	$(call layout,flow/pdn.tcl,$(BUILD_DIR)/pdn.log,$(THREADS))

$(BUILD_DIR)/scan.odb: $(BUILD_DIR)/pdn.odb flow/scan.tcl
	$(call layout,flow/scan.tcl,$(BUILD_DIR)/scan.log,$(THREADS))

$(BUILD_DIR)/place.def: $(BUILD_DIR)/scan.odb flow/place.tcl $(SDC_FILES)
	$(call layout,flow/place.tcl,$(BUILD_DIR)/place.log,$(PLACE_THREADS))

$(BUILD_DIR)/place_%.rpt: $(BUILD_DIR)/place.def flow/report.tcl $(SDC_FILES)
	MODE=$* $(call layout,flow/report.tcl,$(BUILD_DIR)/report_$*.log,$(THREADS))

eqcheck: $(BUILD_DIR)/place.def
	$(call prove,$(BUILD_DIR)/eqcheck,$(BUILD_DIR)/place.v)

early: $(BUILD_DIR)/place.def
	timeout 1800 signoff run signoff/mcfe.toml --early $(BUILD_DIR)/place.def --out $(BUILD_DIR)/early -j $(THREADS)

check-floorplan: $(BUILD_DIR)/place.def
	STAGE=floorplan $(call layout,scripts/check_floorplan.tcl,$(BUILD_DIR)/check_floorplan.log,$(THREADS))
	STAGE=place $(call layout,scripts/check_floorplan.tcl,$(BUILD_DIR)/check_place.log,$(THREADS))

# scan chains stitched by location on the placed database, and a shift through every chain
stitch: $(BUILD_DIR)/stitch.def

$(BUILD_DIR)/stitch.def: $(BUILD_DIR)/place.def flow/stitch.tcl $(SDC_FILES)
	$(call layout,flow/stitch.tcl,$(BUILD_DIR)/stitch.log,$(THREADS))

scan-shift: $(BUILD_DIR)/stitch.def
	scripts/scan_shift_check.sh -o $(BUILD_DIR)/scan_shift -n $(BUILD_DIR)/stitch.v -c $(BUILD_DIR)/stitch_chains.txt

# clock tree, routing and the GDS merge, outside CI for now

# fast corner, for hold
FAST_VT_LIBS = $(foreach vt,$(1),$(LIB_DIR)/asap7sc7p5t_AO_$(vt)_FF_nldm_211120.lib.gz \
  $(LIB_DIR)/asap7sc7p5t_INVBUF_$(vt)_FF_nldm_220122.lib.gz \
  $(LIB_DIR)/asap7sc7p5t_OA_$(vt)_FF_nldm_211120.lib.gz \
  $(LIB_DIR)/asap7sc7p5t_SIMPLE_$(vt)_FF_nldm_211120.lib.gz \
  $(LIB_DIR)/asap7sc7p5t_SEQ_$(vt)_FF_nldm_220123.lib)
FAST_LIBS = $(call FAST_VT_LIBS,LVT SLVT) $(foreach macro,$(MACROS),$(LIB_DIR)/$(macro).lib)
export FAST_LIBS

CTS_THREADS = 8
ROUTE_THREADS = 8

# the memory macros have no drawn view, so their cells stay empty in the GDS
PYTHON_EXE ?= /opt/eda/bin/python3
GDS_FILES = $(foreach vt,L SL,$(PLATFORM_DIR)/gds/asap7sc7p5t_28_$(vt)_220121a.gds)
GDS_ALLOW_EMPTY = fakeram7_* fakeregfile_*
export GDS_FILES GDS_ALLOW_EMPTY

.PHONY: cts route gds

cts: $(BUILD_DIR)/cts.odb
route: $(BUILD_DIR)/route.odb
gds: $(BUILD_DIR)/final.gds

$(BUILD_DIR)/cts.odb: $(BUILD_DIR)/place.def flow/cts.tcl flow/settings.tcl flow/kit.tcl $(SDC_FILES)
	$(call layout,flow/cts.tcl,$(BUILD_DIR)/cts.log,$(CTS_THREADS))

$(BUILD_DIR)/route.odb: $(BUILD_DIR)/cts.odb flow/route.tcl flow/settings.tcl flow/kit.tcl $(SDC_FILES)
	$(call layout,flow/route.tcl,$(BUILD_DIR)/route.log,$(ROUTE_THREADS))

$(BUILD_DIR)/final.def $(BUILD_DIR)/final.v: $(BUILD_DIR)/route.odb

$(BUILD_DIR)/final.gds: $(BUILD_DIR)/final.def flow/gds.py
	timeout 900 $(PYTHON_EXE) flow/gds.py $(BUILD_DIR)/final.def $@ > $(BUILD_DIR)/gds.log 2>&1 || (tail -20 $(BUILD_DIR)/gds.log; exit 1)

# layout picture of the placed block
picture: $(BUILD_DIR)/place.png

$(BUILD_DIR)/place.png: $(BUILD_DIR)/place.def flow/picture.tcl
	QT_QPA_PLATFORM=offscreen PICTURE=$@ openroad -no_splash -exit flow/picture.tcl > $(BUILD_DIR)/picture.log 2>&1 || (tail -20 $(BUILD_DIR)/picture.log; exit 1)
	convert $@ -resize 1000x -colors 64 $@

# protocol models, outside CI: each must finish within five minutes
MODEL_DIR = build/models
MODEL_THREADS = 4

model: $(MODEL_DIR)/messages.log $(MODEL_DIR)/pipeline.log

$(MODEL_DIR)/messages.log: model/messages.m
	mkdir -p $(MODEL_DIR)
	rumur --threads $(MODEL_THREADS) --deadlock-detection stuck --output $(MODEL_DIR)/messages.c $<
	cc -O2 -mcx16 -pthread -o $(MODEL_DIR)/messages $(MODEL_DIR)/messages.c
	timeout 300 $(MODEL_DIR)/messages > $@.tmp 2>&1 || (tail -40 $@.tmp; exit 1)
	mv $@.tmp $@

# the pipeline model checks progress with its own drain rule, so the built-in deadlock search is off
$(MODEL_DIR)/pipeline.log: model/pipeline.m
	mkdir -p $(MODEL_DIR)
	rumur --threads $(MODEL_THREADS) --deadlock-detection off --output $(MODEL_DIR)/pipeline.c $<
	cc -O2 -mcx16 -pthread -o $(MODEL_DIR)/pipeline $(MODEL_DIR)/pipeline.c
	timeout 300 $(MODEL_DIR)/pipeline > $@.tmp 2>&1 || (tail -40 $@.tmp; exit 1)
	mv $@.tmp $@

# testbench on the RTL, then the mutation runs
SIGNOFF_CORES = 8

bench:
	signoff run signoff/mcfe.toml --only lock,design,bench --out build/signoff/bench -j $(SIGNOFF_CORES)

function:
	signoff run signoff/mcfe.toml --only lock,design,bench,mutants --out build/signoff/function -j $(SIGNOFF_CORES)

# no control output unknown after reset, on the RTL and on the placed netlist
reset-x:
	scripts/reset_x_check.sh -o build/xcheck/rtl

reset-x-netlist: $(BUILD_DIR)/place.def
	scripts/reset_x_check.sh -o build/xcheck/place -n $(BUILD_DIR)/place.v

# the checks of every landing
ci: function reset-x place eqcheck early check-floorplan

clean:
	rm -rf $(BUILD_DIR)
