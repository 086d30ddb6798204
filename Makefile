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
bench:
	$(SIGNOFF) run $(CONFIG) --only lock,design,bench -j $(JOBS) --out build/signoff/bench

# the checks of every landing: cases, lock, design, bench, coverage and mutants, the flow
# through placement with its floorplan and constraint checks, and the early
# sign-off run on the placed database
ci:
	scripts/ci.sh

# the README's picture of the block at a stage of the flow
PICTURE_STAGE ?= place
picture: build/flow/$(PICTURE_STAGE).odb
	xvfb-run -a env BUILD_DIR=build/flow PICTURE_STAGE=$(PICTURE_STAGE) PICTURE=doc/figures/$(PICTURE_STAGE).jpg \
	  openroad -no_init -exit flow/picture.tcl > build/flow/picture.log 2>&1

# every stage to GDS in build/flow, the hand-off views, the whole sign-off
# recorded in runs/signoff.csv, and the own checks; takes hours, outside CI
SIGNOFF_JOBS ?= 8
.PHONY: signoff handoff
signoff:
	$(MAKE) final views FLOW_BUILD=build/flow
	@status=0; set -o pipefail; \
	$(SIGNOFF) run $(CONFIG) -j $(SIGNOFF_JOBS) --record | tee build/signoff_run.log || status=1; \
	$(MAKE) --no-print-directory own-checks || status=1; \
	$(MAKE) --no-print-directory handoff || status=1; \
	exit $$status

# the hand-off set, gathered from the flow and the sign-off run
HANDOFF = build/handoff
SIGNOFF_OUT = build/signoff/otley_vsr
handoff:
	@rm -rf $(HANDOFF) && mkdir -p $(HANDOFF)/liberty $(HANDOFF)/constraints $(HANDOFF)/reports
	cp build/flow/final.gds build/flow/final.v build/flow/final.spef build/flow/scan_chains.txt $(HANDOFF)/
	cp build/flow/views/otley_vsr.lef $(HANDOFF)/
	cp build/flow/views/otley_vsr_*.lib $(HANDOFF)/liberty/
	cp constraints/func.sdc constraints/shift.sdc $(HANDOFF)/constraints/
	cp -r $(SIGNOFF_OUT)/power $(SIGNOFF_OUT)/ir $(HANDOFF)/reports/
	cp $(SIGNOFF_OUT)/report.json $(HANDOFF)/reports/signoff_report.json
	@ls -R $(HANDOFF) | head -40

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
power-runs:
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
	  --bumps $(IR_BUMPS) --out $(OWN_BUILD)/ir_map
