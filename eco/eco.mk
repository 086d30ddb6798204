# Reset-handshake ECO: the mended next-state logic of both sides of the reset
# controller (eco/reset_patch.v) on each level's recovered database of
# commit 182a600, the last layouts built before the mend. With ECO set, the
# flow's recover stage is this patch, routed and extracted in build/eco, and
# the hold ECO and final stages follow on it as in the flow. Each level's
# start is built from that commit in a worktree where it is missing or stale.
ECO_COMMIT = 182a60049c52bf5a8bb01dd74c65e27887b36c9e
ECO_START_TREE = build/eco_start/tree
ECO_START = build/eco_start/build/$(notdir $(FLOW_BUILD_$(LEVEL)))
ECO_PATCH_LIBS = $(foreach group,SIMPLE INVBUF AO OA,$(wildcard $(LIB_DIR)/asap7sc7p5t_$(group)_RVT_SS_nldm_2*.lib.gz))

.PHONY: eco-start
eco-start:
	scripts/eco_start.sh $(ECO_COMMIT) $(ECO_START_TREE) $(LEVEL)

$(addprefix $(ECO_START)/,recover.odb route.spef scan_chains.txt groute_hold_fast.tsv bumps.txt): eco-start ;

ifneq ($(ECO),)
# each side's patch is mapped to RVT cells with the flow's barred cells left out
ECO_PATCH_MAP = mkdir -p $(FLOW_BUILD)/eco_libs && \
  for lib in $(ECO_PATCH_LIBS); do zcat $$lib > $(FLOW_BUILD)/eco_libs/$$(basename $$lib .gz); done && \
  for side in fabric gpu; do \
    yosys -q -l $(FLOW_BUILD)/reset_patch_$$side.log -p "read_verilog -sv eco/reset_patch.v; synth -top reset_patch_$$side -flatten; \
      abc $(foreach lib,$(ECO_PATCH_LIBS),-liberty $(FLOW_BUILD)/eco_libs/$(basename $(notdir $(lib)))) \
      $(foreach cell,$(FLOW_DONT_USE),-dont_use $(cell)); opt_clean; stat; write_verilog -noattr $(FLOW_BUILD)/reset_patch_$$side.v" || exit 1; \
  done
ECO_OPENROAD = env ECO_START=$(ECO_START) ECO_PATCH_DIR=$(FLOW_BUILD) $(OPENROAD) eco/$(1).tcl -log $(FLOW_BUILD)/$(1).log >/dev/null
STAGE_INPUTS_recover = $(addprefix $(ECO_START)/,recover.odb route.spef scan_chains.txt groute_hold_fast.tsv bumps.txt) \
  eco/reset_patch.v eco/reset_handshake.tcl eco/reset_route.tcl eco/reset_extract.tcl flow/pin_access.tcl flow/slack.tcl $(FLOW_SDC)
STAGE_COMMAND_recover = $(ECO_PATCH_MAP) && $(call ECO_OPENROAD,reset_handshake) && $(call ECO_OPENROAD,reset_route) && \
  $(call ECO_OPENROAD,reset_extract) && cp $(addprefix $(ECO_START)/,scan_chains.txt groute_hold_fast.tsv bumps.txt) $(FLOW_BUILD)/
# Setup misses that the patch's routing leaves are mended by the recovery
# stage's setup step in a session ahead of the hold ECO, which then reads its
# database; the rest of the stage is the flow's.
export HOLD_ECO_INPUT = $(FLOW_BUILD)/recover_setup.odb
STAGE_INPUTS_hold_eco += eco/reset_setup.tcl flow/setup_swap.tcl
STAGE_COMMAND_hold_eco = $(call ECO_OPENROAD,reset_setup) && $(call STAGE_COMMAND_openroad,hold_eco) && \
  { [ ! -f $(FLOW_BUILD)/hold_eco_placed.odb ] || \
    { $(call STAGE_COMMAND_openroad,hold_eco_route) && $(call STAGE_COMMAND_openroad,hold_eco_extract); }; }
endif
