BUILD := build
BINS ?= 52
SEED ?= 1
SEEDS ?= 1 2 3 4
PYTHON ?= python3

NH_img32 := 4
NH_img64 := 8
IMAGES := img32 img64

.PHONY: test test-benches-52 test-benches-48 test-images-checks pins mutation lint model-test syn-test sta-test unit \
  top-short xcheck synth pack pnr ooc accuracy model cases top-long coverage rates netlist-smoke formal full \
  shell-netlists links-widths

# the parts of make test side by side, each printed whole when it ends; a failed part fails the test
TEST_PARTS := benches-52 benches-48 images-checks

test:
	@mkdir -p $(BUILD)/logs; start=$$(date +%s); pids=""; \
	for part in $(TEST_PARTS); do \
	  ( begin=$$(date +%s); log=$(BUILD)/logs/test-$$part.log; \
	    $(MAKE) --no-print-directory test-$$part > $$log 2>&1; status=$$?; \
	    result=passed; [ $$status -eq 0 ] || result=FAILED; \
	    echo "test: part $$part $$result in $$(( $$(date +%s) - begin )) s" >> $$log; \
	    flock $(BUILD)/logs/test.lock cat $$log || status=1; exit $$status ) & pids="$$pids $$!"; \
	done; \
	misses=0; for pid in $$pids; do wait $$pid || misses=$$((misses + 1)); done; \
	[ $$misses -eq 0 ] || { echo "test: FAIL, $$misses of $(words $(TEST_PARTS)) parts"; exit 1; }; \
	echo "test: PASS, $(words $(TEST_PARTS)) parts in $$(( $$(date +%s) - start )) s"

# steps of one part in order at width $(1), stopping at the first failure
STEPS = for step in $(2); do \
	  begin=$$(date +%s); \
	  $(MAKE) --no-print-directory $(if $(1),BINS=$(1)) $$step || { echo "test: FAIL $$step$(if $(1), at $(1) bins)"; exit 1; }; \
	  echo "test: $$step$(if $(1), at $(1) bins) took $$(( $$(date +%s) - begin )) s"; \
	done

# the two bench parts start with different steps, so their top-level builds overlap less
test-benches-52:
	@$(call STEPS,52,lint top-short xcheck unit)

test-benches-48:
	@$(call STEPS,48,lint unit xcheck top-short)

# the images of both widths, then the checks that do not depend on the width
test-images-checks:
	@$(call STEPS,52,synth pack)
	@$(call STEPS,48,synth pack)
	@$(call STEPS,,shell-netlists pins model-test syn-test sta-test mutation)

# every full-size run of a release; make -k full keeps going past a failed run, and make -j full
# runs them side by side, each in its own build folder, the netlist smoke after synthesis
full: pnr accuracy model formal top-long rates netlist-smoke coverage

# the simulations and proofs of make full run at a lower priority than place and route, whose
# time rule they would otherwise eat into (release 2.1: nextpnr 2,200 of 2,250 s beside them);
# the ordering model keeps its priority, because each of its configurations has a tight wall-clock limit
SIM_NICE ?= nice -n 10

lint:
	syn/lint.sh 4 $(BINS)
	syn/lint.sh 8 $(BINS)

pins:
	$(PYTHON) syn/check_pins.py doc/pins.rst syn/adp.lpf rtl/adp_top.sv
	$(PYTHON) syn/check_constraints.py
	$(PYTHON) syn/check_shell.py

mutation:
	$(PYTHON) tests/mutation/run.py

model-test:
	$(PYTHON) -m pytest -q tests/model

syn-test:
	$(PYTHON) -m pytest -q tests/syn

sta-test:
	$(PYTHON) -m pytest -q tests/sta

UNITS := engine transforms order result link health bus afifo

# the two images side by side, each printed whole once both are done
SIDE_BY_SIDE = mkdir -p $(BUILD)/logs; pids=""; \
	for nh in 4 8; do ($(1)) > $(BUILD)/logs/$(2)-$$nh-$(BINS).log 2>&1 & pids="$$pids $$!"; done; \
	status=0; for pid in $$pids; do wait $$pid || status=1; done; \
	cat $(BUILD)/logs/$(2)-4-$(BINS).log $(BUILD)/logs/$(2)-8-$(BINS).log; exit $$status

# every unit runs even when an earlier one fails
unit:
	$(call SIDE_BY_SIDE,status=0; for unit in $(UNITS); do tb/run.sh unit $$unit $$nh $(BINS) || status=1; done; exit $$status,unit)

TOP_SHORT := smoke early_stop crc_error header_error clock_stop reset_rx reset_core reset_engine burst register_access flood_long \
	clock_stop_junk lane_skew clock_return realign_flood
TOP_LONG := pacing drift_plus drift_minus drift_zero flood table_reuse stop_shift reset_rx_sweep reset_core_sweep overload \
	clock_stop_sweep reset_core_flush_sweep reset_core_relock realign_slip realign_noise realign_at_stop realign_pause_sweep \
	realign_full_load realign_reset_rx realign_reset_core realign_reset_engine

top-short:
	$(call SIDE_BY_SIDE,tb/run.sh top "$(TOP_SHORT)" $$nh $(BINS),top-short)

xcheck:
	BINS=$(BINS) tb/xcheck/run.sh 4 8

# both images side by side, each yosys run taking one core
synth:
	pids=""; $(foreach i,$(IMAGES),syn/synth.sh $(BUILD)/syn/$(i)-$(BINS) $(NH_$(i)) $(BINS) & pids="$$pids $$!";) \
	status=0; for pid in $$pids; do wait $$pid || status=1; done; exit $$status

pack: synth
	$(foreach i,$(IMAGES),syn/pnr.sh $(BUILD)/syn/$(i)-$(BINS) $(SEED) --pack-only && ) true

pnr: synth
	syn/pnr_all.sh $(BUILD)/syn "$(IMAGES)" $(BINS) "$(SEEDS)"

WIDTHS := 48 52

# the shell netlist of both images at both widths
shell-netlists:
	$(MAKE) synth BINS=48
	$(MAKE) synth BINS=52
	$(PYTHON) syn/check_shell_netlists.py $(foreach bins,$(WIDTHS),$(foreach i,$(IMAGES),$(BUILD)/syn/$(i)-$(bins)/adp_top.json))

# link timing of both widths side by side, from the hold folders of make pnr at each width
links-widths:
	$(PYTHON) syn/sta/links.py --widths $(BUILD)/syn "$(IMAGES)" "$(SEEDS)" $(WIDTHS) > $(BUILD)/syn/links-widths.md
	cat $(BUILD)/syn/links-widths.md

ooc:
	syn/ooc.sh $(BUILD)/ooc/engine adp_engine_domain 123 $(SEED) "NH=8 BINS=$(BINS)" rtl/adp_tables_pkg.sv rtl/common/*.sv rtl/engine/*.sv
	syn/ooc.sh $(BUILD)/ooc/transforms adp_transforms 163 $(SEED) "NH=8 BINS=$(BINS)" rtl/adp_tables_pkg.sv rtl/common/*.sv rtl/transform/*.sv
	syn/ooc.sh $(BUILD)/ooc/grid_fifo adp_afifo 163 $(SEED) "WIDTH=170 DEPTH_LOG2=4" rtl/shell/adp_afifo.sv rtl/shell/adp_sync.sv
	syn/ooc.sh $(BUILD)/ooc/elastic_fifo adp_afifo 163 $(SEED) "WIDTH=67 DEPTH_LOG2=9" rtl/shell/adp_afifo.sv rtl/shell/adp_sync.sv

accuracy:
	$(SIM_NICE) $(PYTHON) model/accuracy.py --bins $(BINS)

cases:
	$(PYTHON) model/make_cases.py

model:
	model/ordering/run.sh

formal:
	cd tests/formal/afifo && TMPDIR=/tmp $(SIM_NICE) sby -f -j 3 --prefix $(abspath $(BUILD))/formal/afifo afifo_flush.sby; \
	status=$$?; line="formal tasks:"; \
	for task in $$(sby --dumptasks afifo_flush.sby); do \
	  folder=$(abspath $(BUILD))/formal/afifo_$$task; \
	  result=$$(cut -d' ' -f1 $$folder/status 2>/dev/null); \
	  seconds=$$(sed -n 's/.*summary: Elapsed clock time.*(\([0-9]*\))$$/\1/p' $$folder/logfile.txt 2>/dev/null); \
	  line="$$line $$task $${result:-no status} $${seconds:-?} s,"; \
	  [ "$$result" = PASS ] || status=1; \
	done; \
	echo "$${line%,}"; exit $$status
	TMPDIR=/tmp $(SIM_NICE) tests/formal/afifo/plant.sh $(BUILD)/formal/plant

# both images side by side, three scenarios of each at a time unless TB_JOBS says otherwise
top-long:
	$(call SIDE_BY_SIDE,set -e; TB_JOBS=$${TB_JOBS:-3} $(SIM_NICE) tb/run.sh top "$(TOP_LONG)" $$nh $(BINS); $(SIM_NICE) tb/run.sh top stop_shift_crossing $$nh $(BINS),top-long)

coverage:
	$(SIM_NICE) tb/coverage.sh "$(TOP_SHORT) $(TOP_LONG)" $(BINS)

REPORTS ?= 1000

rates:
	$(SIM_NICE) tb/rates.sh $(BINS) $(REPORTS)

netlist-smoke: synth
	$(SIM_NICE) tb/netlist/run.sh $(BINS)
