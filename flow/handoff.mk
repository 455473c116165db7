# Hand-off views: GDS, LEF, Liberty, netlist, SPEF, SDC and pinout

HANDOFF_FROM ?= $(BUILD)/final
HANDOFF ?= $(BUILD)/handoff
HANDOFF_THREADS ?= 2
HANDOFF_RUN ?=

.PHONY: handoff pinout

handoff: $(HANDOFF)/manifest.txt

# Every view is written in a session of its own and read back by the tool
# that loads it, and the manifest is written only when all of them pass.
$(HANDOFF)/manifest.txt: $(HANDOFF_FROM)/6_final.odb $(HANDOFF_FROM)/6_final.gds signoff/hydrangea.toml \
  signoff/hydrangea.limits.toml $(wildcard constraints/*.sdc) flow/floorplan.tcl flow/handoff.py flow/handoff.tcl \
  flow/handoff_liberty.tcl flow/handoff_sdc.tcl flow/handoff_read.tcl flow/handoff_gds.py scripts/pinout/pinout.py
	mkdir -p $(HANDOFF)
	$(PYTHON_EXE) flow/handoff.py --final $(HANDOFF_FROM) --out $(HANDOFF) --threads $(HANDOFF_THREADS) \
	  $(if $(HANDOFF_RUN),--run $(HANDOFF_RUN)) 2>&1 | tee $(HANDOFF)/handoff.log

# the committed pinout, from the hand-off's
pinout: $(HANDOFF)/manifest.txt
	cp $(HANDOFF)/pinout.rst doc/pinout.rst
