BUILD := build
BINS ?= 48
SEED ?= 1
SEEDS ?= 1 2 3 4
PYTHON ?= python3

NH_img32 := 4
NH_img64 := 8
IMAGES := img32 img64

.PHONY: test pins mutation lint model-test syn-test unit top-short synth pack pnr ooc accuracy model cases top-long

test: lint pins model-test syn-test unit top-short synth pack mutation

lint:
	syn/lint.sh 4 $(BINS)
	syn/lint.sh 8 $(BINS)

pins:
	$(PYTHON) syn/check_pins.py syn/adp.lpf rtl/adp_top.sv
	$(PYTHON) syn/check_constraints.py
	$(PYTHON) syn/check_shell.py

mutation:
	$(PYTHON) tests/mutation/run.py

model-test:
	$(PYTHON) -m pytest -q tests/model

syn-test:
	$(PYTHON) -m pytest -q tests/syn

UNITS := engine transforms order result link bus

unit:
	$(foreach u,$(UNITS),tb/run.sh unit $(u) 4 $(BINS) && tb/run.sh unit $(u) 8 $(BINS) && ) true

TOP_SHORT := smoke early_stop crc_error header_error clock_stop reset_rx reset_core reset_engine burst
TOP_LONG := pacing drift_plus drift_minus drift_zero flood table_reuse stop_shift reset_rx_sweep reset_core_sweep

top-short:
	tb/run.sh top "$(TOP_SHORT)" 4 $(BINS)
	tb/run.sh top "$(TOP_SHORT)" 8 $(BINS)

synth:
	$(foreach i,$(IMAGES),syn/synth.sh $(BUILD)/syn/$(i)-$(BINS) $(NH_$(i)) $(BINS) && ) true

pack: synth
	$(foreach i,$(IMAGES),syn/pnr.sh $(BUILD)/syn/$(i)-$(BINS) $(SEED) --pack-only && ) true

pnr: synth
	syn/pnr_all.sh $(BUILD)/syn "$(IMAGES)" $(BINS) "$(SEEDS)"

ooc:
	syn/ooc.sh $(BUILD)/ooc/engine adp_engine_domain 123 $(SEED) "NH=8 BINS=$(BINS)" rtl/adp_tables_pkg.sv rtl/common/*.sv rtl/engine/*.sv
	syn/ooc.sh $(BUILD)/ooc/transforms adp_transforms 163 $(SEED) "NH=8 BINS=$(BINS)" rtl/adp_tables_pkg.sv rtl/common/*.sv rtl/transform/*.sv

accuracy:
	$(PYTHON) model/accuracy.py

cases:
	$(PYTHON) model/make_cases.py

model:
	model/ordering/run.sh

top-long:
	tb/run.sh top "$(TOP_LONG)" 4 $(BINS)
	tb/run.sh top "$(TOP_LONG)" 8 $(BINS)
