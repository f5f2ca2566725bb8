# METAL-ONLY ECO (release 1.4)
# Release 1.3's final database in $(BUILD) is the start. The patched copy of the design, bench,
# cases and flow lies in $(METAL_BUILD)/src, and every file of the changed layout in $(METAL_BUILD).
METAL_BUILD := build/metal
METAL_SRC := $(METAL_BUILD)/src
METAL_START := $(BUILD)/8_final.odb
METAL_PATCHES := $(sort $(wildcard eco/patches/*.patch))
METAL_SOURCES := $(shell git ls-files design.json rtl tb model tests constraints flow 2>/dev/null)
# A sub-make on the ECO's folder takes its final files as they are: the flow's own rules for them
# would make them again from the stages before.
METAL_OLD := -o $(METAL_BUILD)/8_final.odb -o $(METAL_BUILD)/8_final.def -o $(METAL_BUILD)/8_final.spef \
  -o $(METAL_BUILD)/8_final.gds -o $(METAL_BUILD)/8_final.v -o $(METAL_BUILD)/8_final.sdc
METAL_SPARES := $(METAL_BUILD)/spares_used.txt

.PHONY: metal_src metal_bench metal_mutants metal_layout metal_signoff metal_own_checks metal_handoff metal_release

metal_src: $(METAL_SRC)/design.json
$(METAL_SRC)/design.json: eco/make_src.sh $(METAL_PATCHES) $(METAL_SOURCES)
	bash eco/make_src.sh $(METAL_SRC)

# The patched bench, coverage and the sign-off command's mutants, then the ECO's own mutants.
metal_bench: $(METAL_SRC)/design.json
	signoff run signoff/rmm_metal.toml -j $(NUM_THREADS) --only lock,design,bench,coverage,mutants --out build/signoff/metal_bench

metal_mutants: $(METAL_SRC)/design.json
	JOBS=$(NUM_THREADS) bash eco/mutant_check.sh $(METAL_BUILD)/mutants

# SYNTHESIS
# The copy's own synthesis script runs inside the copy, since it reads the revision byte from
# rtl/rmm_revision.sv there.
$(METAL_BUILD)/1_synth.v: $(METAL_SRC)/design.json $(LIB_DIR)/.unpacked $(BUILD)/synth.params
	mkdir -p $(METAL_BUILD)/logs
	cd $(METAL_SRC) && \
	  RTL_FILES="$$($(PYTHON) -c "import json; print(' '.join(json.load(open('design.local.json'))['files']))")" \
	  OUT_DIR=$(abspath $(METAL_BUILD)) LIB_DIR=$(abspath $(LIB_DIR)) \
	  yosys -c flow/synth.tcl -l $(abspath $(METAL_BUILD))/logs/1_synth.log > /dev/null

# BASE LAYERS
# The change is drawn for the base layers that release 1.3 made, so its start must be that
# release's layout: the final DEF and the spare record must match the hashes that its release run
# recorded.
$(METAL_BUILD)/start.odb: $(METAL_START) $(BUILD)/8_final.def $(BUILD)/spares.tsv eco/base.sha256
	mkdir -p $(METAL_BUILD)/logs $(METAL_BUILD)/reports
	cd $(BUILD) && sha256sum --check --strict $(abspath eco/base.sha256)
	cp $(METAL_START) $@

# LAYOUT
# One script a step: the edits and the held layout, the route of the touched nets in a scratch
# database, the copy of their wires into the start database with the final files, and the checks
# of the result against the start.
METAL_ENV = METAL_START=$(METAL_BUILD)/start.odb OUT_DIR=$(METAL_BUILD)
METAL_STEP_FILES := flow/common.tcl $(SETTINGS) eco/metal_plan.tcl eco/metal_edit.tcl

define metal_step
$(METAL_ENV) $(OPENROAD) -log $(METAL_BUILD)/logs/$(1).log eco/$(1).tcl > $(METAL_BUILD)/logs/$(1).out 2>&1 || \
  { tail -n 20 $(METAL_BUILD)/logs/$(1).out; exit 1; }
$(PYTHON) scripts/check_log.py $(METAL_BUILD)/logs/$(1).log
endef

$(METAL_BUILD)/metal_held.def: $(METAL_BUILD)/start.odb eco/metal_hold.tcl $(METAL_STEP_FILES)
	$(call metal_step,metal_hold)

$(METAL_BUILD)/metal_routed.odb: $(METAL_BUILD)/metal_held.def eco/metal_route.tcl $(METAL_STEP_FILES)
	$(call metal_step,metal_route)

$(METAL_BUILD)/8_final.odb: $(METAL_BUILD)/metal_routed.odb $(METAL_BUILD)/1_synth.v eco/metal.tcl eco/metal_timing.tcl $(METAL_STEP_FILES) $(SDC)
	$(call metal_step,metal)
	METAL_RESULT=$@ $(call metal_step,metal_check)

# The same timing report on the start, for the record's before-and-after table.
$(METAL_BUILD)/reports/metal_timing_start.txt: $(METAL_BUILD)/start.odb $(BUILD)/8_final.spef eco/metal_timing.tcl $(SDC)
	METAL_TIMING_ODB=$(METAL_BUILD)/start.odb METAL_TIMING_SPEF=$(BUILD)/8_final.spef METAL_TIMING_REPORT=$@ \
	  $(call metal_step,metal_timing)

$(METAL_BUILD)/8_final.def $(METAL_BUILD)/8_final.v $(METAL_BUILD)/8_final.sdc $(METAL_BUILD)/8_final.spef: $(METAL_BUILD)/8_final.odb

$(METAL_BUILD)/8_final.gds: $(METAL_BUILD)/8_final.odb $(METAL_BUILD)/8_final.def flow/stream_gds.py
	$(PYTHON) flow/stream_gds.py $(METAL_BUILD)/8_final.def $@ $(DESIGN) > $(METAL_BUILD)/logs/8_gds.log 2>&1 || \
	  { tail -n 20 $(METAL_BUILD)/logs/8_gds.log; exit 1; }

metal_layout: $(METAL_BUILD)/8_final.gds $(METAL_BUILD)/reports/metal_timing_start.txt

# SIGN-OFF AND OWN CHECKS
metal_signoff: $(METAL_BUILD)/8_final.gds
	signoff run signoff/rmm_metal.toml -j $(NUM_THREADS) $(SIGNOFF_ARGS) --out build/signoff/rmm_metal

# The four-state run and the switch check run inside the copy, whose bench and cases carry the
# change. The spare check reads the metal revision and lets the used spares carry logic.
metal_own_checks: $(METAL_BUILD)/8_final.gds
	status=0; \
	  $(MAKE) --no-print-directory clock_schedule BUILD=$(METAL_BUILD) LIB_DIR=$(LIB_DIR) $(METAL_OLD) || status=1; \
	  (cd $(METAL_SRC) && $(PYTHON) $(abspath scripts/xcheck.py) --design design.local.json \
	    --work $(abspath $(METAL_BUILD))/xcheck) || status=1; \
	  (cd $(METAL_SRC) && $(PYTHON) tb/switch_check.py --design design.local.json \
	    --work $(abspath $(METAL_BUILD))/switch) || status=1; \
	  $(MAKE) --no-print-directory scan_shift ODB=$(METAL_BUILD)/8_final.odb || status=1; \
	  $(MAKE) --no-print-directory layout_figures ODB=$(METAL_BUILD)/8_final.odb || status=1; \
	  ODB=$(METAL_BUILD)/8_final.odb RECORD=$(BUILD)/spares.tsv REVISION=0x21 USED=$(METAL_SPARES) \
	    openroad -no_init -exit scripts/spare_check.tcl || status=1; \
	  if [ $$status -eq 0 ]; then echo "metal ECO own checks: pass"; else echo "metal ECO own checks: FAIL"; fi; \
	  exit $$status

metal_handoff: $(METAL_BUILD)/8_final.gds
	$(MAKE) views handoff BUILD=$(METAL_BUILD) LIB_DIR=$(LIB_DIR) $(METAL_OLD)

# The whole ECO from release 1.3's final database: layout, the ECO's own mutants, sign-off (whose
# bench, coverage and mutants cover metal_bench), own checks and hand-off views.
metal_release: $(METAL_BUILD)/8_final.gds
	status=0; \
	  $(MAKE) --no-print-directory metal_mutants || status=1; \
	  $(MAKE) --no-print-directory metal_signoff || status=1; \
	  $(MAKE) --no-print-directory metal_own_checks || status=1; \
	  $(MAKE) --no-print-directory metal_handoff || status=1; \
	  exit $$status
