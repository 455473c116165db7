# GDS: stream-out, seal ring and density fill

FINAL := $(BUILD)/final

.PHONY: gds
gds: $(FINAL)/6_final.gds

$(FINAL)/6_final.def: $(FINAL)/6_final.odb flow/gds_def.py
	openroad -python -exit flow/gds_def.py $< $@ 2>&1 | tee $(FINAL)/6_def.log

$(FINAL)/6_sealed.gds: $(FINAL)/6_final.def flow/gds.py
	$(PYTHON_EXE) flow/gds.py $< $@ 2>&1 | tee $(FINAL)/6_gds.log

$(FINAL)/6_final.gds: $(FINAL)/6_sealed.gds flow/fill.py
	$(PYTHON_EXE) flow/fill.py $< $@ 2>&1 | tee $(FINAL)/6_fill.log
