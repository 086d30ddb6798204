# the level built: the base at 512 primitives a tile, or the derivative at 2,048
LEVEL ?= otley_vsr
PRIMS_otley_vsr = 512
PRIMS_otley_vsr_2k = 2048
PRIMS = $(PRIMS_$(LEVEL))
FLOW_BUILD_otley_vsr = build/flow
FLOW_BUILD_otley_vsr_2k = build/flow_2k
FLOW_BUILD ?= $(FLOW_BUILD_$(LEVEL))

# The base's outline was sized at its RTL freeze and the limits hold it. The
# derivative's is sized from its own netlist after the scan swap until its
# freeze: 3:2 at 52% of its cells and macros.
CORE_ROWS_otley_vsr = 520
CORE_SITES_otley_vsr = 3900
CORE_UTILIZATION_otley_vsr_2k = 52
ID_MACRO_512 = fakeram_256x64
ID_MACRO_1024 = fakeram_256x128
ID_MACRO_2048 = fakeram7_256x256
ID_MACRO = $(ID_MACRO_$(PRIMS))
# Threads of each level's flow. A run repeats exactly only at its own thread
# count, and side by side the two levels take the machine's 15 cores.
NUM_CORES_otley_vsr = 8
NUM_CORES_otley_vsr_2k = 7
NUM_CORES = $(NUM_CORES_$(LEVEL))
PLATFORM_DIR = $(FLOW_HOME)/platforms/asap7
LIB_DIR = $(PLATFORM_DIR)/lib/NLDM

# the platform overwrites DONT_USE_CELLS in its own config, so it goes on the command line
FLOW_DONT_USE = *x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* DFFHQx4_ASAP7*

# timing views
MACRO_LIBS = $(LIB_DIR)/fakeregfile_128x64.lib $(LIB_DIR)/fakeregfile_64x64.lib $(LIB_DIR)/$(ID_MACRO).lib
SLOW_LIBS = $(sort $(foreach vt,LVT RVT SLVT,$(wildcard $(LIB_DIR)/asap7sc7p5t_*_$(vt)_SS_nldm_2*.lib*))) $(MACRO_LIBS)
TYPICAL_LIBS = $(sort $(foreach vt,LVT RVT SLVT,$(wildcard $(LIB_DIR)/asap7sc7p5t_*_$(vt)_TT_nldm_2*.lib*))) $(MACRO_LIBS)
FAST_LIBS = $(sort $(foreach vt,LVT RVT SLVT,$(wildcard $(LIB_DIR)/asap7sc7p5t_*_$(vt)_FF_nldm_2[12]*.lib*))) $(MACRO_LIBS)

# settings by stage
SIGNAL_LAYERS = M1-M7
CLOCK_LAYERS = M5-M6
PLACE_DENSITY = 0.60
# margins of the repairs after the tree, in ps; detailed routing and extraction
# took 35 ps of setup and 4.4 ps of hold from the global-route figures (r13)
HOLD_MARGIN = 6
SETUP_MARGIN = 40
FLOW_SDC = constraints/func.sdc

ORFS_WORK = $(abspath $(FLOW_BUILD))/orfs
ORFS_RESULTS = $(ORFS_WORK)/results/asap7/$(LEVEL)/base
ORFS = $(MAKE) --no-print-directory -C $(FLOW_HOME) DESIGN_CONFIG=$(abspath flow/config.mk) \
  WORK_HOME=$(ORFS_WORK) NUM_CORES=$(NUM_CORES) LEVEL=$(LEVEL) PRIMS=$(PRIMS) "DONT_USE_CELLS=$(FLOW_DONT_USE)" SKIP_REPORT_METRICS=1
OPENROAD = env PLATFORM_DIR=$(PLATFORM_DIR) ID_MACRO=$(ID_MACRO) BUILD_DIR=$(FLOW_BUILD) SDC=$(FLOW_SDC) \
  CORE_ROWS=$(CORE_ROWS_$(LEVEL)) CORE_SITES=$(CORE_SITES_$(LEVEL)) CORE_UTILIZATION=$(CORE_UTILIZATION_$(LEVEL)) \
  SLOW_LIBS="$(SLOW_LIBS)" TYPICAL_LIBS="$(TYPICAL_LIBS)" FAST_LIBS="$(FAST_LIBS)" DONT_USE_CELLS="$(FLOW_DONT_USE)" \
  SIGNAL_LAYERS=$(SIGNAL_LAYERS) CLOCK_LAYERS=$(CLOCK_LAYERS) PLACE_DENSITY=$(PLACE_DENSITY) HOLD_MARGIN=$(HOLD_MARGIN) SETUP_MARGIN=$(SETUP_MARGIN) \
  openroad -threads $(NUM_CORES) -no_init -exit

# inputs of each stage; a stage reruns only when their content changes
STAGE_INPUTS_synth = flow/config.mk flow/synth.tcl $(FLOW_SDC) $(sort $(wildcard rtl/*.sv rtl/*.svh))
STAGE_INPUTS_floorplan = $(FLOW_BUILD)/synth.odb flow/floorplan.tcl
STAGE_INPUTS_scan = $(FLOW_BUILD)/floorplan.odb flow/scan.tcl
STAGE_INPUTS_taps = $(FLOW_BUILD)/scan.odb flow/taps.tcl
STAGE_INPUTS_pdn = $(FLOW_BUILD)/taps.odb flow/pdn.tcl
STAGE_INPUTS_place = $(FLOW_BUILD)/pdn.odb flow/place.tcl $(FLOW_SDC)
STAGE_INPUTS_cts = $(FLOW_BUILD)/place.odb flow/cts.tcl flow/slack.tcl $(FLOW_SDC)
STAGE_INPUTS_stitch = $(FLOW_BUILD)/cts.odb flow/stitch.tcl $(FLOW_SDC)
STAGE_INPUTS_repair = $(FLOW_BUILD)/stitch.odb flow/repair.tcl flow/slack.tcl $(FLOW_SDC)
STAGE_INPUTS_groute = $(FLOW_BUILD)/repair.odb flow/groute.tcl flow/slack.tcl $(FLOW_SDC)
STAGE_INPUTS_route = $(FLOW_BUILD)/groute.odb flow/route.tcl flow/pin_access.tcl
STAGE_INPUTS_recover = $(FLOW_BUILD)/route.odb flow/route_spef.tcl flow/recover.tcl flow/port_skew.tcl flow/setup_swap.tcl $(FLOW_SDC)
STAGE_INPUTS_hold_eco = $(FLOW_BUILD)/recover.odb flow/hold_eco.tcl flow/hold_eco_route.tcl flow/hold_eco_extract.tcl \
  flow/pin_access.tcl flow/slack.tcl $(FLOW_SDC)
STAGE_INPUTS_final = $(FLOW_BUILD)/hold_eco.odb flow/final.tcl flow/slack.tcl $(FLOW_SDC)

STAGE_SETTINGS = $(LEVEL) $(PRIMS) $(CORE_ROWS_$(LEVEL)) $(CORE_SITES_$(LEVEL)) $(CORE_UTILIZATION_$(LEVEL)) $(NUM_CORES) $(FLOW_DONT_USE) $(SIGNAL_LAYERS) $(CLOCK_LAYERS) $(PLACE_DENSITY) $(HOLD_MARGIN) $(SETUP_MARGIN) \
  $(notdir $(SLOW_LIBS) $(TYPICAL_LIBS)) $(shell openroad -version 2>/dev/null)

STAGE_COMMAND_synth = $(ORFS) clean_synth >/dev/null && $(ORFS) synth && \
  cp $(ORFS_RESULTS)/1_synth.odb $(FLOW_BUILD)/synth.odb && \
  cp $(ORFS_RESULTS)/1_2_yosys.v $(FLOW_BUILD)/synth.v && \
  cp $(ORFS_WORK)/reports/asap7/$(LEVEL)/base/synth_stat.txt $(FLOW_BUILD)/synth_stat.txt
STAGE_COMMAND_openroad = $(OPENROAD) flow/$(1).tcl -log $(FLOW_BUILD)/$(1).log >/dev/null

# The GDS is streamed from the DEF with the platform's layer map. The
# technology file names its LEFs relative to the DEF's folder. The fake
# macros have no layout and stay empty cells.
GDS_LEFS = $(PLATFORM_DIR)/lef/asap7_tech_1x_201209.lef \
  $(foreach vt,R L SL,$(PLATFORM_DIR)/lef/asap7sc7p5t_28_$(vt)_1x_220121a.lef) \
  $(foreach macro,fakeregfile_128x64 fakeregfile_64x64 $(ID_MACRO),$(PLATFORM_DIR)/lef/$(macro).lef)
CELL_GDS = $(foreach vt,R L SL,$(PLATFORM_DIR)/gds/asap7sc7p5t_28_$(vt)_220121a.gds)
STREAM_GDS = python3 $(FLOW_HOME)/util/generate_klayout_tech.py --template $(PLATFORM_DIR)/KLayout/asap7.lyt \
    --output $(1)/$(2).lyt --lef-files $(GDS_LEFS) --reference-dir $(1) && \
  GDS_ALLOW_EMPTY='fake.*' klayout -zz -rd design_name=$(LEVEL) -rd in_def=$(1)/$(2).def \
    -rd in_files="$(CELL_GDS)" -rd seal_file= -rd out_file=$(1)/$(2).gds \
    -rd tech_file=$(1)/$(2).lyt -rd layer_map= \
    -r $(FLOW_HOME)/util/def2stream.py >$(1)/$(2)_gds.log 2>&1
# the router's wires are extracted in a session that writes only the SPEF
STAGE_COMMAND_recover = $(call STAGE_COMMAND_openroad,route_spef) && $(call STAGE_COMMAND_openroad,recover)
# the route and its extraction run only where the edit session changed nets
STAGE_COMMAND_hold_eco = $(call STAGE_COMMAND_openroad,hold_eco) && \
  { [ ! -f $(FLOW_BUILD)/hold_eco_placed.odb ] || \
    { $(call STAGE_COMMAND_openroad,hold_eco_route) && $(call STAGE_COMMAND_openroad,hold_eco_extract); }; }
STAGE_COMMAND_final = $(call STAGE_COMMAND_openroad,final) && $(call STREAM_GDS,$(FLOW_BUILD),final)

.PHONY: synth floorplan scan taps pdn place cts stitch repair groute route recover hold_eco final ir flow-ci FORCE
synth floorplan scan taps pdn place cts stitch repair groute route recover hold_eco final: %: $(FLOW_BUILD)/%.odb
# static IR drop of the routed layout at full load, from the workload's activity
IR_ACTIVITY ?= $(POWER_RUNS)/power_workload/activity/activity.tcl
IR_MACRO_VIEWS ?= build/views/macros
IR_LIBS = $(filter-out $(MACRO_LIBS),$(TYPICAL_LIBS)) $(addprefix $(IR_MACRO_VIEWS)/,$(notdir $(MACRO_LIBS)))
ir: $(FLOW_BUILD)/final.odb
	@env IR_ACTIVITY=$(IR_ACTIVITY) IR_BUMPS=$(IR_BUMPS) IR_LIBS="$(IR_LIBS)" $(OPENROAD) flow/ir.tcl -log $(FLOW_BUILD)/ir.log >/dev/null; \
	  status=$$?; grep '^ir:\|ERROR' $(FLOW_BUILD)/ir.log; exit $$status

# Static IR drop of a placed trial, before the strap widths are fixed: the
# macros at the specification's power and the standard cells at the density
# that the base's routed layout drew at full load (25.14 mW on 11,775.3 um2
# of cells, run r26).
IR_CELL_DENSITY = 0.002135
.PHONY: ir-place
ir-place: $(FLOW_BUILD)/place.odb
	@env IR_STAGE=place IR_CELL_DENSITY=$(IR_CELL_DENSITY) IR_BUMPS=$(IR_BUMPS) IR_LIBS="$(IR_LIBS)" \
	  $(OPENROAD) flow/ir.tcl -log $(FLOW_BUILD)/ir_place.log >/dev/null; \
	  status=$$?; grep '^ir:\|ERROR' $(FLOW_BUILD)/ir_place.log; exit $$status

define run_stage
@mkdir -p $(FLOW_BUILD)
@digest=$$({ cat $(STAGE_INPUTS_$*); echo '$(STAGE_SETTINGS)'; } | sha256sum | cut -d' ' -f1); \
if [ -f $@ ] && [ "$$(cat $(FLOW_BUILD)/$*.hash 2>/dev/null)" = "$$digest" ]; then \
  echo "$*: inputs unchanged"; \
else \
  echo "$*: running"; rm -f $(FLOW_BUILD)/$*.hash; \
  $(if $(STAGE_COMMAND_$*),$(STAGE_COMMAND_$*),$(call STAGE_COMMAND_openroad,$*)) && \
  echo "$$digest" > $(FLOW_BUILD)/$*.hash; \
fi
endef

.SECONDEXPANSION:
$(FLOW_BUILD)/%.odb: $$(STAGE_INPUTS_$$*) FORCE
	$(run_stage)

# CI: the flow through global placement and its checks
flow-ci: $(FLOW_BUILD)/place.odb
	@status=0; \
	$(OPENROAD) flow/ci.tcl -log $(FLOW_BUILD)/ci.log >/dev/null || status=1; \
	if sed -n '/^ci: reading sdc/,/^ci: sdc read/p' $(FLOW_BUILD)/ci.log | grep WARNING; then \
	  echo "ci: FAIL the SDC names objects that do not exist"; status=1; fi; \
	grep '^ci:' $(FLOW_BUILD)/ci.log; \
	exit $$status
	ID_MACRO=$(ID_MACRO) python3 scripts/check_floorplan.py $(FLOW_BUILD)
