# FUNCTIONAL ECO: TAG MODULATION (release 1.2)
# Release 1.1's final database in $(BUILD) is the start. The patched copy of the design, bench
# and cases lies in $(ECO_BUILD)/src, and every file of the ECO'd layout in $(ECO_BUILD).
ECO_BUILD := build/eco
ECO_SRC := $(ECO_BUILD)/src
ECO_START := $(BUILD)/8_final.odb
ECO_PATCHES := $(sort $(wildcard eco/patches/*.patch))
# A sub-make on the ECO's folder takes its final files as they are: the flow's own rules for them
# would make them again from the stages before.
ECO_OLD := -o $(ECO_BUILD)/8_final.odb -o $(ECO_BUILD)/8_final.def -o $(ECO_BUILD)/8_final.spef -o $(ECO_BUILD)/8_final.gds
ECO_MACRO_LIBS := $(foreach name,fakeram_256x64 fakeram_256x128 fakeram7_64x256,$(FLOW_HOME)/platforms/asap7/lib/NLDM/$(name).lib)

.PHONY: eco_src eco_bench eco_mutants eco_layout eco_views eco_signoff eco_own_checks eco_handoff eco_release

eco_src: $(ECO_SRC)/design.json
$(ECO_SRC)/design.json: eco/make_src.sh $(ECO_PATCHES) design.json $(RTL_FILES) $(wildcard tb/*.sv tb/models/*.v model/*.py model/rmm_model/*.py)
	bash eco/make_src.sh $(ECO_SRC)

# The patched bench, coverage and the sign-off command's mutants, then the ECO's own mutants.
eco_bench: $(ECO_SRC)/design.json
	signoff run signoff/rmm_eco.toml -j $(NUM_THREADS) --only lock,design,bench,coverage,mutants --out build/signoff/eco_bench

eco_mutants: $(ECO_SRC)/design.json
	JOBS=$(NUM_THREADS) bash eco/mutant_check.sh $(ECO_BUILD)/mutants

# SYNTHESIS AND PLAN
$(ECO_BUILD)/1_synth.v: $(ECO_SRC)/design.json flow/synth.tcl $(SETTINGS) $(LIB_DIR)/.unpacked $(BUILD)/synth.params
	mkdir -p $(ECO_BUILD)/logs
	RTL_FILES="$$($(PYTHON) -c "import json; print(' '.join(json.load(open('$(ECO_SRC)/design.json'))['files']))")" \
	  OUT_DIR=$(ECO_BUILD) yosys -c flow/synth.tcl -l $(ECO_BUILD)/logs/1_synth.log > /dev/null

$(ECO_BUILD)/plan.json: $(ECO_BUILD)/1_synth.v $(BUILD)/1_synth.v eco/cone.py $(LIB_DIR)/.unpacked
	$(PYTHON) eco/cone.py $(ECO_BUILD)/1_synth.v $(BUILD)/1_synth.v $(LIB_DIR) $@ $(ECO_MACRO_LIBS) \
	  | tee $(ECO_BUILD)/logs/plan.log

# LAYOUT
# The start database is kept beside the result for the sign-off command's [frozen] table.
$(ECO_BUILD)/8_final.odb: $(ECO_BUILD)/plan.json $(ECO_START) eco/functional.tcl flow/common.tcl $(SETTINGS) $(SDC)
	mkdir -p $(ECO_BUILD)/logs $(ECO_BUILD)/reports
	cp $(ECO_START) $(ECO_BUILD)/start.odb
	ECO_START=$(ECO_BUILD)/start.odb ECO_PLAN=$< OUT_DIR=$(ECO_BUILD) \
	  $(OPENROAD) -log $(ECO_BUILD)/logs/8_final.log eco/functional.tcl > $(ECO_BUILD)/logs/8_final.out 2>&1 || \
	  { tail -n 20 $(ECO_BUILD)/logs/8_final.out; exit 1; }
	$(PYTHON) scripts/check_log.py $(ECO_BUILD)/logs/8_final.log

$(ECO_BUILD)/8_final.def $(ECO_BUILD)/8_final.v $(ECO_BUILD)/8_final.sdc $(ECO_BUILD)/8_final.spef: $(ECO_BUILD)/8_final.odb

$(ECO_BUILD)/8_final.gds: $(ECO_BUILD)/8_final.def flow/stream_gds.py
	$(PYTHON) flow/stream_gds.py $(ECO_BUILD)/8_final.def $@ $(DESIGN) > $(ECO_BUILD)/logs/8_gds.log 2>&1 || \
	  { tail -n 20 $(ECO_BUILD)/logs/8_gds.log; exit 1; }

eco_layout: $(ECO_BUILD)/8_final.gds

eco_views: $(ECO_BUILD)/8_final.gds
	$(MAKE) views BUILD=$(ECO_BUILD) LIB_DIR=$(LIB_DIR) $(ECO_OLD)

# SIGN-OFF AND OWN CHECKS
eco_signoff: $(ECO_BUILD)/8_final.gds
	signoff run signoff/rmm_eco.toml -j $(NUM_THREADS) $(SIGNOFF_ARGS) --out build/signoff/rmm_eco

# The four-state run takes the patched RTL, and the switch check runs inside the copy, whose bench
# and cases carry the change.
eco_own_checks: $(ECO_BUILD)/8_final.gds
	status=0; \
	  $(MAKE) --no-print-directory clock_schedule BUILD=$(ECO_BUILD) LIB_DIR=$(LIB_DIR) $(ECO_OLD) || status=1; \
	  $(PYTHON) scripts/xcheck.py --design $(ECO_SRC)/design.json || status=1; \
	  (cd $(ECO_SRC) && $(PYTHON) tb/switch_check.py --design design.local.json) || status=1; \
	  $(MAKE) --no-print-directory scan_shift ODB=$(ECO_BUILD)/8_final.odb || status=1; \
	  $(MAKE) --no-print-directory layout_figures ODB=$(ECO_BUILD)/8_final.odb || status=1; \
	  if [ $$status -eq 0 ]; then echo "ECO own checks: pass"; else echo "ECO own checks: FAIL"; fi; \
	  exit $$status

eco_handoff: eco_views
	$(MAKE) handoff BUILD=$(ECO_BUILD) LIB_DIR=$(LIB_DIR) $(ECO_OLD)

# The whole ECO from release 1.1's final database: layout, the ECO's own mutants, sign-off (whose
# bench, coverage and mutants cover eco_bench), own checks and views.
eco_release: $(ECO_BUILD)/8_final.gds
	status=0; \
	  $(MAKE) --no-print-directory eco_mutants || status=1; \
	  $(MAKE) --no-print-directory eco_signoff || status=1; \
	  $(MAKE) --no-print-directory eco_own_checks || status=1; \
	  $(MAKE) --no-print-directory eco_handoff || status=1; \
	  exit $$status
