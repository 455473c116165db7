# hydrangea build

SHELL := /bin/bash
.SHELLFLAGS := -o pipefail -c

BUILD := build/hydrangea
# Threads of synthesis and of each OpenROAD stage. A run repeats exactly
# only at the same count, so a run record names the count that it used.
FLOW_THREADS ?= 8
ORFS := $(MAKE) --no-print-directory -C $(FLOW_HOME) DESIGN_CONFIG=$(CURDIR)/flow/config.mk \
  WORK_HOME=$(CURDIR)/$(BUILD)/orfs RESULTS_DIR=$(CURDIR)/$(BUILD)/synth NUM_CORES=$(FLOW_THREADS)
OPENROAD := BUILD_DIR=$(BUILD) openroad -exit -no_init -threads $(FLOW_THREADS)
DESIGN_SOURCES := $(shell $(PYTHON_EXE) -c "import json; print(' '.join(json.load(open('design.json'))['files']))")
# Synthesis and the stages read the functional constraints only.
CONSTRAINTS := constraints/func.sdc constraints/functional.sdc

.PHONY: synth floorplan place grt dft cts route eco final picture ci-flow clean-flow signoff full-height test test-units test-bench

synth: $(BUILD)/synth/1_2_yosys.v
floorplan: $(BUILD)/floorplan.odb
place: $(BUILD)/place.odb
grt: $(BUILD)/grt.odb
dft: $(BUILD)/dft.odb
cts: $(BUILD)/cts.odb
route: $(BUILD)/route.odb
eco: $(BUILD)/eco.odb
final: $(BUILD)/final/6_final.odb

# synthesis in ORFS
$(BUILD)/synth/1_2_yosys.v: $(DESIGN_SOURCES) design.json flow/config.mk flow/synth_units.tcl $(CONSTRAINTS)
	$(ORFS) clean_synth
	$(ORFS) $(CURDIR)/$@

# own stages, each from the one before
$(BUILD)/floorplan.odb: $(BUILD)/synth/1_2_yosys.v flow/load.tcl flow/parasitics.tcl flow/floorplan.tcl $(CONSTRAINTS)
	mkdir -p $(BUILD)
	$(OPENROAD) flow/floorplan.tcl 2>&1 | tee $(BUILD)/floorplan.log

$(BUILD)/scan.odb: $(BUILD)/floorplan.odb flow/scan.tcl
	$(OPENROAD) flow/scan.tcl 2>&1 | tee $(BUILD)/scan.log

$(BUILD)/grid.odb: $(BUILD)/scan.odb flow/grid.tcl
	$(OPENROAD) flow/grid.tcl 2>&1 | tee $(BUILD)/grid.log

$(BUILD)/place.odb: $(BUILD)/grid.odb flow/place.tcl flow/place_repair.tcl flow/groups.tcl
	$(OPENROAD) flow/place.tcl 2>&1 | tee $(BUILD)/place.log

$(BUILD)/grt.odb: $(BUILD)/place.odb flow/grt.tcl
	$(OPENROAD) flow/grt.tcl 2>&1 | tee $(BUILD)/grt.log

$(BUILD)/dft.odb: $(BUILD)/place.odb flow/dft.tcl
	$(OPENROAD) flow/dft.tcl 2>&1 | tee $(BUILD)/dft.log

$(BUILD)/cts.odb: $(BUILD)/dft.odb flow/cts.tcl flow/groups.tcl flow/late_clock.tcl flow/capture_hold.tcl
	$(OPENROAD) flow/cts.tcl 2>&1 | tee $(BUILD)/cts.log

$(BUILD)/route_prep.odb: $(BUILD)/cts.odb flow/route_prep.tcl
	$(OPENROAD) flow/route_prep.tcl 2>&1 | tee $(BUILD)/route_prep.log

$(BUILD)/route.odb: $(BUILD)/route_prep.odb flow/route.tcl flow/antenna.tcl
	$(OPENROAD) flow/route.tcl 2>&1 | tee $(BUILD)/route.log

$(BUILD)/eco.odb: $(BUILD)/route.odb flow/eco.tcl flow/capture_hold.tcl flow/antenna.tcl flow/extraction.tcl flow/eco_extract.tcl flow/late_clock.tcl \
  flow/eco_outputs.tcl flow/eco_ports.tcl
	$(OPENROAD) flow/eco.tcl 2>&1 | tee $(BUILD)/eco.log

$(BUILD)/final/6_final.odb: $(BUILD)/eco.odb flow/final.tcl flow/grid_trim.tcl
	$(OPENROAD) flow/final.tcl 2>&1 | tee $(BUILD)/final.log

include flow/gds.mk
-include flow/handoff.mk

# sign-off: every stage to the sealed GDS, the sign-off command in full, and
# the project's own checks on the final netlist and database; the run records
# its figures in runs/signoff.csv, which sign-off's record check reads later
SIGNOFF_JOBS ?= 8

# The scan shift, four-state and memory BIST simulations and the hand-off
# views run beside the sign-off command; the checklist reads its IR results
# and runs after it.
signoff: $(BUILD)/final/6_final.gds
	mkdir -p build; \
	  python3 scripts/scan_shift/scan_shift.py $(BUILD)/final/6_final.v --out build/scan_shift > build/scan_shift.log 2>&1 & shift_job=$$!; \
	  python3 scripts/xcheck/xcheck.py --netlist $(BUILD)/final/6_final.v --out build/xcheck > build/xcheck.log 2>&1 & xcheck_job=$$!; \
	  python3 scripts/bist_sim/bist_sim.py $(BUILD)/final/6_final.v --out build/bist_sim > build/bist_sim.log 2>&1 & bist_job=$$!; \
	  $(MAKE) --no-print-directory handoff > build/handoff.log 2>&1 & handoff_job=$$!; \
	  signoff run signoff/hydrangea.toml -D build=$(BUILD) -j $(SIGNOFF_JOBS) --record --out build/signoff/hydrangea; \
	  status=$$?; \
	  wait $$shift_job || status=1; \
	  echo "== scan shift (build/scan_shift.log)"; tail -n 20 build/scan_shift.log; \
	  wait $$xcheck_job || status=1; \
	  echo "== four-state check (build/xcheck.log)"; tail -n 20 build/xcheck.log; \
	  wait $$bist_job || status=1; \
	  echo "== memory BIST on the final netlist (build/bist_sim.log)"; tail -n 20 build/bist_sim.log; \
	  wait $$handoff_job || status=1; \
	  echo "== hand-off views (build/handoff.log)"; tail -n 20 build/handoff.log; \
	  UTILIZATION_DB=$(BUILD)/scan.odb bash scripts/checklist/run.sh --before-spares $(BUILD)/final/6_final.odb build/signoff/hydrangea || status=1; \
	  echo "make signoff: exit $$status"; \
	  exit $$status

# layout picture of the final GDS, kept in doc/images
picture: doc/images/layout.png

doc/images/layout.png: $(BUILD)/final/6_final.gds flow/picture_gds.py
	mkdir -p doc/images
	$(PYTHON_EXE) flow/picture_gds.py $< $@

# CI part: placement without setup repair, spares and scan chains, floorplan
# and scan check, and early sign-off
# Its placement has a file of its own, so that make grt never starts from it.
$(BUILD)/place_ci.odb: $(BUILD)/grid.odb flow/place.tcl flow/place_repair.tcl flow/groups.tcl
	SETUP_REPAIR=0 $(OPENROAD) flow/place.tcl 2>&1 | tee $(BUILD)/place_ci.log

$(BUILD)/dft_ci.odb: $(BUILD)/place_ci.odb flow/dft.tcl
	VARIANT=_ci $(OPENROAD) flow/dft.tcl 2>&1 | tee $(BUILD)/dft_ci.log

ci-flow: $(BUILD)/dft_ci.odb
	ODB=$(BUILD)/dft_ci.odb $(OPENROAD) scripts/check_floorplan.tcl
	signoff run signoff/hydrangea.toml --early $(BUILD)/dft_ci.odb --out build/signoff-early

clean-flow:
	rm -rf $(BUILD)

# tests: unit benches, the chip testbench through sign-off, then the CI flow
SIGNOFF_BENCH := lock,design,bench,coverage,mutants

test: test-units test-bench ci-flow

# full-height frame at the workload's 427-clock panel line, outside CI
full-height:
	python3 tests/full_height/run.py --out build/full_height

test-units:
	bash tests/unit/run.sh
	bash tests/render/run.sh
	bash tests/engine/run.sh

test-bench:
	mkdir -p build
	signoff run signoff/hydrangea.toml --only $(SIGNOFF_BENCH) --out build/signoff-bench
