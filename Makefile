# Otley-VSR: design, bench, flow and sign-off entry points.
# build/ may be a link to a cache folder; every result is rebuilt from committed files.

SHELL := /bin/bash
PYTHON ?= python3
SIGNOFF ?= signoff
CONFIG := signoff/otley_vsr.toml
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
	$(SIGNOFF) run $(CONFIG) --only lock,design,bench -j $(JOBS) --out build/signoff/bench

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
picture: build/flow/$(PICTURE_STAGE).odb
	xvfb-run -a env BUILD_DIR=build/flow PICTURE_STAGE=$(PICTURE_STAGE) PICTURE=doc/figures/$(PICTURE_STAGE).jpg \
	  openroad -no_init -exit flow/picture.tcl > build/flow/picture.log 2>&1

# every stage to GDS in build/flow, the hand-off views, the whole sign-off
# recorded in runs/signoff.csv, and the own checks; takes hours, outside CI
SIGNOFF_JOBS ?= 8
.PHONY: signoff handoff
signoff: macro-views
	$(MAKE) final views FLOW_BUILD=build/flow
	@status=0; set -o pipefail; \
	$(SIGNOFF) run $(CONFIG) -j $(SIGNOFF_JOBS) --record | tee build/signoff_run.log || status=1; \
	$(MAKE) --no-print-directory own-checks || status=1; \
	$(MAKE) --no-print-directory handoff || status=1; \
	$(MAKE) --no-print-directory handoff-check || status=1; \
	exit $$status

# The hand-off set: layout, abstract, netlist, parasitics, timing models and
# stand-alone constraints of both modes at every corner, the scan chains, and
# the power and IR reports of the sign-off runs. The functional models and the
# abstract come from 'make views'. The kit has one set of extraction rules,
# so one extraction serves every corner.
HANDOFF = build/handoff
HANDOFF_WORK = $(FLOW_BUILD)/handoff
SIGNOFF_OUT = build/signoff/otley_vsr
HANDOFF_THREADS = 4
HANDOFF_CORNERS = slow typical fast
HANDOFF_MODES = func shift
HANDOFF_TOOL = openroad -threads $(HANDOFF_THREADS) -no_init -exit
HANDOFF_PYTHON = $(or $(PYTHON_EXE),$(PYTHON))
HANDOFF_REPORTS = power:$(SIGNOFF_OUT)/power ir:$(SIGNOFF_OUT)/ir \
  $(foreach run,idle replay workload,power_$(run):$(POWER_RUNS)/power_$(run)/power)
HANDOFF_FILES = otley_vsr.gds otley_vsr.lef otley_vsr.v scan_chains.txt reports/signoff_report.json \
  $(foreach corner,$(HANDOFF_CORNERS),liberty/otley_vsr_$(corner).lib liberty/otley_vsr_shift_$(corner).lib \
    spef/otley_vsr_$(corner).spef $(foreach mode,$(HANDOFF_MODES),constraints/$(mode)_$(corner).sdc)) \
  $(foreach report,$(HANDOFF_REPORTS),reports/$(firstword $(subst :, ,$(report))))
.PHONY: handoff-check

handoff:
	@status=0; \
	for file in final.odb final.gds final.v final.spef views/otley_vsr.lef $(foreach corner,$(HANDOFF_CORNERS),views/otley_vsr_$(corner).lib); do \
	  test -s $(FLOW_BUILD)/$$file || { echo "handoff: no $(FLOW_BUILD)/$$file (make final views)"; status=1; }; \
	done; \
	exit $$status
	rm -rf $(HANDOFF) $(HANDOFF_WORK)
	mkdir -p $(HANDOFF)/liberty $(HANDOFF)/spef $(HANDOFF)/constraints $(HANDOFF)/reports $(HANDOFF_WORK)
	cp $(FLOW_BUILD)/final.gds $(HANDOFF)/otley_vsr.gds
	cp $(FLOW_BUILD)/final.v $(HANDOFF)/otley_vsr.v
	cp $(FLOW_BUILD)/views/otley_vsr.lef $(HANDOFF)/otley_vsr.lef
	cp $(FLOW_BUILD)/final.spef $(HANDOFF)/spef/otley_vsr_$(firstword $(HANDOFF_CORNERS)).spef
	for corner in $(wordlist 2,9,$(HANDOFF_CORNERS)); do \
	  ln -f $(HANDOFF)/spef/otley_vsr_$(firstword $(HANDOFF_CORNERS)).spef $(HANDOFF)/spef/otley_vsr_$$corner.spef || exit 1; \
	done
	@for corner in $(HANDOFF_CORNERS); do \
	  case $$corner in slow) libs="$(SLOW_LIBS)";; typical) libs="$(TYPICAL_LIBS)";; fast) libs="$(FAST_LIBS)";; esac; \
	  echo "handoff: shift model at $$corner"; \
	  env BUILD_DIR=$(FLOW_BUILD) VIEW_MODE=shift VIEW_CORNER=$$corner VIEW_LIBS="$$libs" SDC=constraints/shift.sdc \
	    $(HANDOFF_TOOL) flow/views.tcl -log $(HANDOFF_WORK)/views_shift_$$corner.log >/dev/null || exit 1; \
	  cp $(FLOW_BUILD)/views/otley_vsr_$$corner.lib $(FLOW_BUILD)/views/otley_vsr_shift_$$corner.lib $(HANDOFF)/liberty/ || exit 1; \
	  for mode in $(HANDOFF_MODES); do \
	    env BUILD_DIR=$(FLOW_BUILD) HANDOFF_MODE=$$mode HANDOFF_CORNER=$$corner HANDOFF_LIBS="$$libs" SDC=constraints/$$mode.sdc \
	      HANDOFF_SDC=$(HANDOFF)/constraints/$${mode}_$$corner.sdc SIGNOFF_REPORT=$(SIGNOFF_OUT)/report.json PORT_SLACKS=$(HANDOFF_WORK)/committed_$${mode}_$$corner.tsv \
	      $(HANDOFF_TOOL) flow/handoff_sdc.tcl -log $(HANDOFF_WORK)/sdc_$${mode}_$$corner.log >/dev/null || exit 1; \
	    grep '^handoff_sdc: .* \(arrival\|read\)' $(HANDOFF_WORK)/sdc_$${mode}_$$corner.log | sed "s/^handoff_sdc:/handoff: $$mode/"; \
	  done; \
	done
	env BUILD_DIR=$(FLOW_BUILD) SCAN_DESCRIPTION=$(HANDOFF)/scan_chains.txt \
	  $(HANDOFF_TOOL) flow/scan_description.tcl -log $(HANDOFF_WORK)/scan_description.log >/dev/null
	@grep '^scan_description:' $(HANDOFF_WORK)/scan_description.log
	@status=0; \
	for report in $(HANDOFF_REPORTS); do \
	  name=$${report%%:*}; folder=$${report#*:}; \
	  if [ -d $$folder ] && [ -n "$$(ls -A $$folder)" ]; then cp -r $$folder $(HANDOFF)/reports/$$name; \
	  else echo "handoff: FAIL no $$folder for reports/$$name"; status=1; fi; \
	done; \
	cp $(SIGNOFF_OUT)/report.json $(HANDOFF)/reports/signoff_report.json || status=1; \
	find $(HANDOFF) -type f | sort | xargs du -h --apparent-size; \
	exit $$status

# Reads the hand-off set back as the top would: the abstract against the
# layout, and each timing model under a top that instantiates the block,
# timed with the hand-off constraints against the routed netlist and its
# parasitics timed alike.
handoff-check:
	@mkdir -p $(HANDOFF_WORK)/check
	@status=0; \
	for file in $(HANDOFF_FILES); do \
	  test -s $(HANDOFF)/$$file || { echo "handoff-check: FAIL no $(HANDOFF)/$$file"; status=1; }; \
	done; \
	env HANDOFF=$(HANDOFF) BUILD_DIR=$(FLOW_BUILD) CHECK_DIR=$(HANDOFF_WORK)/check BUMPS=$(FLOW_BUILD)/bumps.txt \
	  $(HANDOFF_TOOL) flow/handoff_abstract.tcl -log $(HANDOFF_WORK)/check/abstract.log >/dev/null || status=1; \
	grep -h '^handoff_abstract:' $(HANDOFF_WORK)/check/abstract.log; \
	for corner in $(HANDOFF_CORNERS); do \
	  case $$corner in slow) libs="$(SLOW_LIBS)";; typical) libs="$(TYPICAL_LIBS)";; fast) libs="$(FAST_LIBS)";; esac; \
	  for mode in $(HANDOFF_MODES); do \
	    model=$$([ $$mode = func ] && echo otley_vsr_$$corner || echo otley_vsr_$${mode}_$$corner); \
	    env HANDOFF=$(HANDOFF) CHECK_DIR=$(HANDOFF_WORK)/check CHECK_MODE=$$mode CHECK_CORNER=$$corner CHECK_LIBS="$$libs" \
	      sta -no_init -no_splash -threads $(HANDOFF_THREADS) -exit flow/handoff_flat.tcl \
	      > $(HANDOFF_WORK)/check/flat_$${mode}_$$corner.log 2>&1 || status=1; \
	    grep -h '^handoff_flat:\|^Error' $(HANDOFF_WORK)/check/flat_$${mode}_$$corner.log; \
	    env HANDOFF=$(HANDOFF) CHECK_DIR=$(HANDOFF_WORK)/check CHECK_MODE=$$mode CHECK_CORNER=$$corner CHECK_LIBS="$$libs" \
	      TECH_LEF=$(PLATFORM_DIR)/lef/asap7_tech_1x_201209.lef MODEL=$$model COMMITTED=$(HANDOFF_WORK)/committed_$${mode}_$$corner.tsv \
	      $(HANDOFF_TOOL) flow/handoff_top.tcl -log $(HANDOFF_WORK)/check/top_$${mode}_$$corner.log >/dev/null || status=1; \
	    grep -h '^handoff_top:\|^\[ERROR\|^Error' $(HANDOFF_WORK)/check/top_$${mode}_$$corner.log; \
	  done; \
	done; \
	$(HANDOFF_PYTHON) scripts/handoff_check.py --handoff $(HANDOFF) --check $(HANDOFF_WORK)/check \
	  --doc doc/integration.rst || status=1; \
	exit $$status

# Murphi models; run outside CI
model:
	$(MAKE) -C model/murphi

include flow/flow.mk

# own checks beside the sign-off command; each fails where it cannot run
OWN_BUILD ?= build/own
FINAL_NETLIST ?= $(FLOW_BUILD)/final.v
LAYOUT_DB ?= $(FLOW_BUILD)/final.odb
POWER_RUNS ?= build/signoff
IR_FOLDER ?= build/signoff/otley_vsr/ir
IR_BUMPS ?= $(FLOW_BUILD)/bumps.txt
OWN_CHECKS = scan-shift four-state power-ratio idle-sram-enables layout-targets ir-map

.PHONY: own-checks power-runs $(OWN_CHECKS)

own-checks:
	@status=0; set -o pipefail; \
	for check in $(OWN_CHECKS); do \
	  echo "== $$check"; $(MAKE) --no-print-directory $$check || status=1; \
	done; \
	exit $$status

scan-shift:
	$(PYTHON) scripts/scan_shift.py $(FINAL_NETLIST) $(FLOW_BUILD)/scan_chains.txt $(OWN_BUILD)/scan_shift

four-state:
	$(PYTHON) scripts/four_state.py $(FINAL_NETLIST) $(OWN_BUILD)/four_state

# sign-off's power measurement of each run, with the run chosen through [vars]
power-runs: macro-views
	for run in idle replay workload; do \
	  $(SIGNOFF) run $(CONFIG) --only power -D power_run=test=$$run -j 2 --out $(POWER_RUNS)/power_$$run || true; \
	done

power-ratio: power-runs
	$(PYTHON) scripts/power_ratio.py $(POWER_RUNS)

idle-sram-enables:
	$(PYTHON) scripts/idle_sram_enables.py $(POWER_RUNS)/power_idle

layout-targets:
	env LAYOUT_DB=$(LAYOUT_DB) SDC=$(FLOW_SDC) PLATFORM_DIR=$(PLATFORM_DIR) \
	  SLOW_LIBS="$(SLOW_LIBS)" FAST_LIBS="$(FAST_LIBS)" \
	  openroad -threads 2 -no_init -exit scripts/layout_targets.tcl -log $(OWN_BUILD)/layout_targets.log >/dev/null; \
	  status=$$?; grep '^layout_targets:\|ERROR' $(OWN_BUILD)/layout_targets.log; exit $$status

ir-map:
	@mkdir -p $(OWN_BUILD)/ir_map
	$(PYTHON) scripts/ir_map.py --net VDD $(IR_FOLDER)/VDD.voltage.csv --net VSS $(IR_FOLDER)/VSS.voltage.csv \
	  --bumps $(IR_BUMPS) --out doc/figures
