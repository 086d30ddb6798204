# Otley-VSR: design, bench, flow and sign-off entry points.
# build/ may be a link to a cache folder; every result is rebuilt from committed files.

SHELL := /bin/bash
PYTHON ?= python3
SIGNOFF ?= signoff
# the level: the base otley_vsr (512 primitives a tile) or the derivative otley_vsr_2k (2,048)
LEVEL ?= otley_vsr
export LEVEL
LEVELS = otley_vsr otley_vsr_2k
CONFIG = signoff/$(LEVEL).toml
JOBS ?= 4

.PHONY: all ci cases check-cases bench model picture

all: ci

# stimulus and expected results of the bench runs
cases:
	$(PYTHON) tests/gen_cases.py

check-cases:
	$(PYTHON) tests/gen_cases.py --check
	$(PYTHON) -m unittest discover -s tests -p 'test_*.py'

# lock, design and bench through the sign-off command
bench: macro-views
	$(SIGNOFF) run $(CONFIG) --only lock,design,bench -j $(JOBS) --out build/signoff/$(LEVEL)_bench

# the checks of every landing: cases, lock, design, bench, coverage and mutants, the flow
# through placement with its floorplan and constraint checks, and the early
# sign-off run on the placed database
ci:
	scripts/ci.sh

# the SRAM timing views that sign-off reads, without their power groups
.PHONY: macro-views
macro-views:
	$(PYTHON) scripts/macro_views.py --lib-dir $(LIB_DIR) --out build/views/macros

# the README's picture of the block at a stage of the flow
PICTURE_STAGE ?= place
PICTURE_DB ?= $(FLOW_BUILD)/$(PICTURE_STAGE).odb
PICTURE_FILE_otley_vsr = doc/figures/$(PICTURE_STAGE).jpg
PICTURE_FILE_otley_vsr_2k = doc/figures/2k/$(PICTURE_STAGE).jpg
picture: $(PICTURE_DB)
	@mkdir -p $(dir $(PICTURE_FILE_$(LEVEL)))
	xvfb-run -a env BUILD_DIR=$(FLOW_BUILD) PICTURE_DB=$(PICTURE_DB) PICTURE=$(PICTURE_FILE_$(LEVEL)) $(if $(PICTURE_UNITS),PICTURE_UNITS=1) \
	  openroad -no_init -exit flow/picture.tcl > $(FLOW_BUILD)/picture.log 2>&1

# Each level's layout to GDS, its whole sign-off run (recorded in
# runs/signoff.csv), the own checks and the hand-off set. Takes hours, outside
# CI. `make signoff` runs both levels side by side, each at its own thread
# count (8 and 7 of the machine's 15 cores), with each level's output in
# build/signoff_LEVEL.log; `make signoff-LEVEL` runs one level alone. The
# SRAM-margin ECO of release 1.3 builds from that release's commit (bb16975).
SIGNOFF_JOBS_otley_vsr = 8
SIGNOFF_JOBS_otley_vsr_2k = 7
SIGNOFF_JOBS = $(SIGNOFF_JOBS_$(LEVEL))
.PHONY: signoff level-signoff $(addprefix signoff-,$(LEVELS)) handoff
signoff: macro-views
	@status=0; \
	for level in $(LEVELS); do \
	  $(MAKE) --no-print-directory level-signoff LEVEL=$$level > build/signoff_$$level.log 2>&1 & \
	  eval "job_$$level=$$!"; \
	done; \
	for level in $(LEVELS); do \
	  eval "wait \$$job_$$level" || status=1; \
	  grep -h '^SIGNOFF' build/signoff_$$level.log | sed "s/^/$$level: /"; \
	done; \
	exit $$status

$(addprefix signoff-,$(LEVELS)): signoff-%: macro-views
	$(MAKE) --no-print-directory level-signoff LEVEL=$*

# The signed-off layouts are the reset-handshake ECO (eco/eco.mk); the
# equivalence checks read the synthesis of the present RTL from the flow.
SIGNOFF_ECO = reset_handshake
level-signoff:
	$(MAKE) synth LEVEL=$(LEVEL)
	$(MAKE) final LEVEL=$(LEVEL) ECO=$(SIGNOFF_ECO)
	@status=0; set -o pipefail; \
	$(SIGNOFF) run $(CONFIG) -j $(SIGNOFF_JOBS) --record | tee build/signoff_run_$(LEVEL).log || status=1; \
	$(MAKE) --no-print-directory own-checks ECO=$(SIGNOFF_ECO) || status=1; \
	$(MAKE) --no-print-directory handoff ECO=$(SIGNOFF_ECO) || status=1; \
	$(MAKE) --no-print-directory handoff-check ECO=$(SIGNOFF_ECO) || status=1; \
	exit $$status

# The hand-off set: layout, abstract, netlist, parasitics, timing models and
# stand-alone constraints of both modes at every corner, the scan chains, and
# the power and IR reports and tables of the sign-off runs. The kit has one
# set of extraction rules, so one extraction serves every corner.
HANDOFF = build/handoff/$(LEVEL)
HANDOFF_WORK = $(FLOW_BUILD)/handoff
# the layout handed off (.odb, .gds, .v and .spef) and its constraints
HANDOFF_LAYOUT ?= $(FLOW_BUILD)/final
HANDOFF_SDC_DIR ?= constraints
SIGNOFF_OUT = build/signoff/$(LEVEL)
HANDOFF_THREADS = 4
HANDOFF_CORNERS = slow typical fast
HANDOFF_MODES = func shift
HANDOFF_TOOL = openroad -threads $(HANDOFF_THREADS) -no_init -exit
HANDOFF_STA = sta -no_init -no_splash -threads $(HANDOFF_THREADS) -exit
HANDOFF_PYTHON = $(or $(PYTHON_EXE),$(PYTHON))
# OpenSTA passes no clock through a clock gate whose test enable is held at 1.
# The hand-off sessions read the kit's sequential views with the condition
# taken off the gates' clock arcs, so that shift times every register with
# scan_en at 1, as sign-off does.
HANDOFF_LIBERTY = $(HANDOFF_WORK)/liberty
handoff_libs = $(foreach lib,$(1),$(if $(findstring _SEQ_,$(lib)),$(HANDOFF_LIBERTY)/$(notdir $(lib:.gz=)),$(lib)))
HANDOFF_SEQ_LIBS = $(sort $(foreach lib,$(SLOW_LIBS) $(TYPICAL_LIBS) $(FAST_LIBS),$(if $(findstring _SEQ_,$(lib)),$(lib))))
HANDOFF_LIBS_CASE = case $$corner in slow) libs="$(call handoff_libs,$(SLOW_LIBS))";; \
  typical) libs="$(call handoff_libs,$(TYPICAL_LIBS))";; fast) libs="$(call handoff_libs,$(FAST_LIBS))";; esac
HANDOFF_MODEL = model=$$([ $$mode = func ] && echo $(LEVEL)_$$corner || echo $(LEVEL)_$${mode}_$$corner)
# reports and tables handed off, each described in the integration notes
HANDOFF_REPORTS = signoff_report.json \
  $(foreach run,power power_idle power_replay power_workload,$(run)/instances.tsv) \
  $(foreach net,VDD VSS,ir/$(net).log ir/$(net).voltage.csv ir/$(net).current.csv)
HANDOFF_FILES = $(LEVEL).gds $(LEVEL).lef $(LEVEL).v scan_chains.txt \
  $(foreach corner,$(HANDOFF_CORNERS),$(foreach side,max min,liberty/$(LEVEL)_$(corner)_$(side).lib liberty/$(LEVEL)_shift_$(corner)_$(side).lib) \
    spef/$(LEVEL)_$(corner).spef $(foreach mode,$(HANDOFF_MODES),constraints/$(mode)_$(corner).sdc)) \
  $(addprefix reports/,$(HANDOFF_REPORTS))
.PHONY: handoff-check

# The constraints and the model of each mode and corner are written in two
# sessions side by side. Each model is then timed under a top against the
# netlist, and what it reads more optimistic is folded into its arcs.
handoff:
	@status=0; \
	for file in $(addprefix $(HANDOFF_LAYOUT).,odb gds v spef); do \
	  test -s $$file || { echo "handoff: no $$file (make final)"; status=1; }; \
	done; \
	exit $$status
	rm -rf $(HANDOFF) $(HANDOFF_WORK)
	mkdir -p $(HANDOFF)/liberty $(HANDOFF)/spef $(HANDOFF)/constraints $(HANDOFF)/reports \
	  $(HANDOFF_WORK)/raw $(HANDOFF_WORK)/fold $(HANDOFF_LIBERTY)
	@for lib in $(HANDOFF_SEQ_LIBS); do \
	  out=$(HANDOFF_LIBERTY)/$$(basename $${lib%.gz}); \
	  gzip -cdf $$lib | awk '/^[ \t]*when : "\(ENA\) \+ \(!ENA \* SE\)";/ && previous ~ /timing_type : combinational/ {previous = $$0; next} {print; if (NF) previous = $$0}' > $$out || exit 1; \
	  removed=$$(( $$(gzip -cdf $$lib | wc -l) - $$(wc -l < $$out) )); \
	  [ $$removed -gt 0 ] || { echo "handoff: FAIL no clock-gate condition found in $$lib"; exit 1; }; \
	  echo "handoff: $$(basename $$out) without the condition of $$removed clock-gate arcs"; \
	done
	cp $(HANDOFF_LAYOUT).gds $(HANDOFF)/$(LEVEL).gds
	cp $(HANDOFF_LAYOUT).v $(HANDOFF)/$(LEVEL).v
	cp $(HANDOFF_LAYOUT).spef $(HANDOFF)/spef/$(LEVEL)_$(firstword $(HANDOFF_CORNERS)).spef
	for corner in $(wordlist 2,9,$(HANDOFF_CORNERS)); do \
	  ln -f $(HANDOFF)/spef/$(LEVEL)_$(firstword $(HANDOFF_CORNERS)).spef $(HANDOFF)/spef/$(LEVEL)_$$corner.spef || exit 1; \
	done
	@status=0; \
	for corner in $(HANDOFF_CORNERS); do \
	  $(HANDOFF_LIBS_CASE); \
	  for mode in $(HANDOFF_MODES); do \
	    $(HANDOFF_MODEL); \
	    env BUILD_DIR=$(FLOW_BUILD) LAYOUT=$(HANDOFF_LAYOUT) VIEW_MODE=$$mode VIEW_CORNER=$$corner VIEW_LIBS="$$libs" VIEW_DIR=$(HANDOFF_WORK)/raw SDC=$(HANDOFF_SDC_DIR)/$$mode.sdc \
	      $(HANDOFF_TOOL) flow/views.tcl -log $(HANDOFF_WORK)/views_$${mode}_$$corner.log >/dev/null & views=$$!; \
	    env BUILD_DIR=$(FLOW_BUILD) LAYOUT=$(HANDOFF_LAYOUT) HANDOFF_MODE=$$mode HANDOFF_CORNER=$$corner HANDOFF_LIBS="$$libs" SDC=$(HANDOFF_SDC_DIR)/$$mode.sdc \
	      HANDOFF_SDC=$(HANDOFF)/constraints/$${mode}_$$corner.sdc SIGNOFF_REPORT=$(SIGNOFF_OUT)/report.json \
	      PORT_SLACKS=$(HANDOFF_WORK)/committed_$${mode}_$$corner.tsv \
	      $(HANDOFF_TOOL) flow/handoff_sdc.tcl -log $(HANDOFF_WORK)/sdc_$${mode}_$$corner.log >/dev/null || status=1; \
	    wait $$views || status=1; \
	    grep -h '^handoff_sdc: .* reference\|^Error\|^\[ERROR' $(HANDOFF_WORK)/sdc_$${mode}_$$corner.log $(HANDOFF_WORK)/views_$${mode}_$$corner.log; \
	    test -s $(HANDOFF_WORK)/raw/$$model.lib || { echo "handoff: FAIL no model $$model"; status=1; }; \
	    test -s $(HANDOFF_WORK)/committed_$${mode}_$$corner.tsv || { echo "handoff: FAIL no $$mode constraints at $$corner"; status=1; }; \
	    [ $$status = 0 ] || exit 1; \
	  done; \
	done
	cp $(HANDOFF_WORK)/raw/$(LEVEL).lef $(HANDOFF)/$(LEVEL).lef
	@status=0; \
	for corner in $(HANDOFF_CORNERS); do \
	  $(HANDOFF_LIBS_CASE); \
	  jobs=""; \
	  for mode in $(HANDOFF_MODES); do \
	    $(HANDOFF_MODEL); \
	    { env HANDOFF=$(HANDOFF) CHECK_DIR=$(HANDOFF_WORK)/fold CHECK_MODE=$$mode CHECK_CORNER=$$corner CHECK_LIBS="$$libs" \
	        $(HANDOFF_STA) flow/handoff_flat.tcl > $(HANDOFF_WORK)/fold/flat_$${mode}_$$corner.log 2>&1 && \
	      env HANDOFF=$(HANDOFF) CHECK_DIR=$(HANDOFF_WORK)/fold CHECK_MODE=$$mode CHECK_CORNER=$$corner CHECK_LIBS="$$libs" \
	        TECH_LEF=$(PLATFORM_DIR)/lef/asap7_tech_1x_201209.lef MODEL_MAX=$(HANDOFF_WORK)/raw/$$model.lib MODEL_MIN=$(HANDOFF_WORK)/raw/$$model.lib \
	        FOLD_MAX=$(HANDOFF)/liberty/$${model}_max.lib FOLD_MIN=$(HANDOFF)/liberty/$${model}_min.lib \
	        COMMITTED=$(HANDOFF_WORK)/committed_$${mode}_$$corner.tsv \
	        $(HANDOFF_TOOL) flow/handoff_top.tcl -log $(HANDOFF_WORK)/fold/top_$${mode}_$$corner.log >/dev/null; } & jobs="$$jobs $$!"; \
	  done; \
	  for job in $$jobs; do wait $$job || status=1; done; \
	  for mode in $(HANDOFF_MODES); do \
	    grep -h '^handoff_top: .* fold\|^handoff_top: FAIL\|^Error\|^\[ERROR' $(HANDOFF_WORK)/fold/flat_$${mode}_$$corner.log $(HANDOFF_WORK)/fold/top_$${mode}_$$corner.log; \
	  done; \
	done; \
	exit $$status
	env BUILD_DIR=$(FLOW_BUILD) LAYOUT=$(HANDOFF_LAYOUT) SCAN_DESCRIPTION=$(HANDOFF)/scan_chains.txt \
	  $(HANDOFF_TOOL) flow/scan_description.tcl -log $(HANDOFF_WORK)/scan_description.log >/dev/null
	@grep '^scan_description:' $(HANDOFF_WORK)/scan_description.log
	@status=0; \
	for report in $(HANDOFF_REPORTS); do \
	  case $$report in \
	    signoff_report.json) source=$(SIGNOFF_OUT)/report.json;; \
	    power_*) source=$(POWER_RUNS)/$${report%%/*}/power/$${report#*/};; \
	    *) source=$(SIGNOFF_OUT)/$$report;; \
	  esac; \
	  mkdir -p $$(dirname $(HANDOFF)/reports/$$report); \
	  cp $$source $(HANDOFF)/reports/$$report 2>/dev/null || { echo "handoff: FAIL no $$source for reports/$$report"; status=1; }; \
	done; \
	find $(HANDOFF) -type f | sort | xargs du -h --apparent-size; \
	exit $$status

# Reads the hand-off set back as the top would: the abstract against the
# layout, and each timing model under a top that instantiates the block,
# timed with the hand-off constraints against the routed netlist and its
# parasitics timed alike. A model may read a port check at most 2 ps more
# optimistic than the netlist, and the hand-off constraints must give every
# port check within 1 ps of the committed ones.
handoff-check:
	@mkdir -p $(HANDOFF_WORK)/check
	@rm -f $(HANDOFF_WORK)/check/*.tsv
	@status=0; \
	for file in $(HANDOFF_FILES); do \
	  test -s $(HANDOFF)/$$file || { echo "handoff-check: FAIL no $(HANDOFF)/$$file"; status=1; }; \
	done; \
	for lib in $(call handoff_libs,$(HANDOFF_SEQ_LIBS)); do \
	  test -s $$lib || { echo "handoff-check: FAIL no $$lib (make handoff)"; status=1; }; \
	done; \
	env HANDOFF=$(HANDOFF) BUILD_DIR=$(FLOW_BUILD) LAYOUT=$(HANDOFF_LAYOUT) CHECK_DIR=$(HANDOFF_WORK)/check BUMPS=$(FLOW_BUILD)/bumps.txt \
	  $(HANDOFF_TOOL) flow/handoff_abstract.tcl -log $(HANDOFF_WORK)/check/abstract.log >/dev/null || status=1; \
	grep -h '^handoff_abstract:' $(HANDOFF_WORK)/check/abstract.log; \
	for corner in $(HANDOFF_CORNERS); do \
	  $(HANDOFF_LIBS_CASE); \
	  jobs=""; \
	  for mode in $(HANDOFF_MODES); do \
	    $(HANDOFF_MODEL); \
	    { env HANDOFF=$(HANDOFF) CHECK_DIR=$(HANDOFF_WORK)/check CHECK_MODE=$$mode CHECK_CORNER=$$corner CHECK_LIBS="$$libs" \
	        $(HANDOFF_STA) flow/handoff_flat.tcl > $(HANDOFF_WORK)/check/flat_$${mode}_$$corner.log 2>&1 && \
	      env HANDOFF=$(HANDOFF) CHECK_DIR=$(HANDOFF_WORK)/check CHECK_MODE=$$mode CHECK_CORNER=$$corner CHECK_LIBS="$$libs" \
	        TECH_LEF=$(PLATFORM_DIR)/lef/asap7_tech_1x_201209.lef MODEL_MAX=$(HANDOFF)/liberty/$${model}_max.lib MODEL_MIN=$(HANDOFF)/liberty/$${model}_min.lib \
	        COMMITTED=$(HANDOFF_WORK)/committed_$${mode}_$$corner.tsv \
	        $(HANDOFF_TOOL) flow/handoff_top.tcl -log $(HANDOFF_WORK)/check/top_$${mode}_$$corner.log >/dev/null; } & jobs="$$jobs $$!"; \
	  done; \
	  for job in $$jobs; do wait $$job || status=1; done; \
	  for mode in $(HANDOFF_MODES); do \
	    grep -h '^handoff_flat:\|^handoff_top:\|^Error\|^\[ERROR' $(HANDOFF_WORK)/check/flat_$${mode}_$$corner.log $(HANDOFF_WORK)/check/top_$${mode}_$$corner.log; \
	  done; \
	done; \
	$(HANDOFF_PYTHON) scripts/handoff_check.py --top $(LEVEL) --handoff $(HANDOFF) --check $(HANDOFF_WORK)/check \
	  --doc doc/integration.rst --reports "$(HANDOFF_REPORTS)" --sessions "$(foreach corner,$(HANDOFF_CORNERS),$(foreach mode,$(HANDOFF_MODES),$(mode)_$(corner)))" || status=1; \
	exit $$status

# the base's synthesized netlist against release 1.4's, rebuilt from 0df99e1 when absent
.PHONY: base-equivalence
base-equivalence:
	NUM_CORES=$(JOBS) scripts/base_equivalence.sh build/flow/synth.v

# back-to-back tiles through resolve at 2,048 primitives against the specification's slot hold bound
RESOLVE_HOLD_BUILD ?= build/resolve_hold
.PHONY: resolve-hold
resolve-hold:
	scripts/resolve_hold.sh $(RESOLVE_HOLD_BUILD)

# the reset controller alone under random resets at four clock pairs (RESET_CTRL names another copy)
RESET_OVERLAP_BUILD ?= build/reset_overlap
.PHONY: reset-overlap
reset-overlap:
	scripts/reset_overlap.sh $(RESET_OVERLAP_BUILD)

# Murphi models; run outside CI
model:
	$(MAKE) -C model/murphi

# proofs that the gpu root gate's other terms cover the replay term; outside CI,
# and any result other than a proof fails
ROOT_GATE_BUILD ?= build/formal_root_gate
.PHONY: root-gate-proof
root-gate-proof:
	$(PYTHON) formal/root_gate/run.py --build $(ROOT_GATE_BUILD)

# With ECO set, the layout stages run in build/eco, the recovery stage being
# that ECO's patch (eco/eco.mk).
ifneq ($(ECO),)
FLOW_BUILD = build/eco/$(if $(filter otley_vsr_2k,$(LEVEL)),flow_2k,flow)
endif
include flow/flow.mk
include eco/eco.mk

# own checks beside the sign-off command; each fails where it cannot run
OWN_BUILD ?= build/own/$(LEVEL)
FINAL_NETLIST ?= $(FLOW_BUILD)/final.v
LAYOUT_DB ?= $(FLOW_BUILD)/final.odb
POWER_RUNS ?= build/signoff/$(LEVEL)_runs
IR_FOLDER ?= $(SIGNOFF_OUT)/ir
IR_BUMPS ?= $(FLOW_BUILD)/bumps.txt
OWN_CHECKS = scan-shift four-state power-ratio power-classes idle-sram-enables layout-targets ir-map hold-view

.PHONY: own-checks power-runs $(OWN_CHECKS)

own-checks:
	@status=0; set -o pipefail; \
	for check in $(OWN_CHECKS); do \
	  echo "== $$check"; $(MAKE) --no-print-directory $$check || status=1; \
	done; \
	exit $$status

# The shift simulation's time limit: the base's took 25 minutes (r37); the
# derivative's, with 1.6 times the cells and longer chains, ran past 30 (r38).
SCAN_SHIFT_TIMEOUT_otley_vsr = 1800
SCAN_SHIFT_TIMEOUT_otley_vsr_2k = 5400
scan-shift:
	$(PYTHON) scripts/scan_shift.py --top $(LEVEL) --timeout $(SCAN_SHIFT_TIMEOUT_$(LEVEL)) $(FINAL_NETLIST) $(FLOW_BUILD)/scan_chains.txt $(OWN_BUILD)/scan_shift

four-state:
	$(PYTHON) scripts/four_state.py --top $(LEVEL) $(FINAL_NETLIST) $(OWN_BUILD)/four_state

# sign-off's power measurement of each run, with the run chosen through [vars]
power-runs: macro-views
	for run in idle replay workload; do \
	  $(SIGNOFF) run $(CONFIG) --only power -D power_run=test=$$run -j 2 --out $(POWER_RUNS)/power_$$run || true; \
	done

power-ratio: power-runs
	$(PYTHON) scripts/power_ratio.py $(POWER_RUNS)

# Standard-cell power and area by class. The bounds are the targets of
# release 1.4 against release 1.3 (run r20): full-load standard-cell power 5%
# below 27.73 mW, standard-cell area 3% below 11,983.6 um2, and half of its
# 4,686 hold buffers.
POWER_CLASS_BOUNDS_otley_vsr = --max-power-mw 26.34 --max-area-um2 11624.092 --max-hold-buffers 2343
POWER_CLASS_BOUNDS ?= $(POWER_CLASS_BOUNDS_$(LEVEL))
power-classes:
	@mkdir -p $(OWN_BUILD)
	$(PYTHON) scripts/power_classes.py --netlist $(FINAL_NETLIST) \
	  --power $(POWER_RUNS)/power_workload/power/instances.tsv \
	  --report $(POWER_RUNS)/power_workload/report.json \
	  --lef $(GDS_LEFS) $(POWER_CLASS_BOUNDS) --rst $(OWN_BUILD)/power_classes.rst

idle-sram-enables:
	$(PYTHON) scripts/idle_sram_enables.py $(POWER_RUNS)/power_idle

# SLVT share, and port-register skew against the specification's 5% of the period
LAYOUT_SPEF ?= $(FLOW_BUILD)/final.spef
layout-targets:
	@mkdir -p $(OWN_BUILD)
	env LAYOUT_DB=$(LAYOUT_DB) LAYOUT_SPEF=$(LAYOUT_SPEF) SDC=$(FLOW_SDC) PLATFORM_DIR=$(PLATFORM_DIR) \
	  SLOW_LIBS="$(SLOW_LIBS)" FAST_LIBS="$(FAST_LIBS)" \
	  openroad -threads 2 -no_init -exit scripts/layout_targets.tcl -log $(OWN_BUILD)/layout_targets.log >/dev/null; \
	  status=$$?; grep '^layout_targets:\|ERROR' $(OWN_BUILD)/layout_targets.log; exit $$status

# The flow's hold slacks at FF, at global route and on the final extraction,
# against sign-off's on its 20 worst endpoints of each mode and three input
# paths; each must agree within 2 ps.
hold-view:
	@status=0; \
	$(PYTHON) scripts/hold_view.py --label "global route" --flow $(FLOW_BUILD)/groute_hold_fast.tsv \
	  --signoff $(SIGNOFF_OUT)/timing || status=1; \
	$(PYTHON) scripts/hold_view.py --label final --flow $(FLOW_BUILD)/final_hold_fast.tsv \
	  --signoff $(SIGNOFF_OUT)/timing || status=1; \
	exit $$status

# the maps of each level, committed beside the power and IR report
IR_MAP_OUT_otley_vsr = doc/figures
IR_MAP_OUT_otley_vsr_2k = doc/figures/2k
ir-map:
	@mkdir -p $(OWN_BUILD)/ir_map $(IR_MAP_OUT_$(LEVEL))
	$(PYTHON) scripts/ir_map.py --net VDD $(IR_FOLDER)/VDD.voltage.csv --net VSS $(IR_FOLDER)/VSS.voltage.csv \
	  --bumps $(IR_BUMPS) --out $(IR_MAP_OUT_$(LEVEL))
