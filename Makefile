DESIGN        := rmm
BUILD         := build/$(DESIGN)
COMPACT_WIDTH ?= 16
NUM_THREADS   ?= 8
PYTHON        ?= $(or $(PYTHON_EXE),python3)
RTL_FILES     ?= $(shell $(PYTHON) -c "import json; print(' '.join(json.load(open('design.json'))['files']))")

export FLOW_HOME NUM_THREADS COMPACT_WIDTH
export LIB_DIR := $(BUILD)/lib
export OUT_DIR := $(BUILD)
export RTL_FILES

OPENROAD := openroad -no_init -exit -threads $(NUM_THREADS)
SETTINGS := flow/settings.tcl
SDC      := constraints/rmm_func.sdc constraints/rmm_shift.sdc
KIT_LIBS := $(FLOW_HOME)/platforms/asap7/lib/NLDM

.PHONY: all synth floorplan pdn scan global_place stitch place ci early check_floorplan bench signoff clean FORCE
.DELETE_ON_ERROR:

all: place

# LIBERTY
# Yosys and ABC read the slow corner unpacked.
$(LIB_DIR)/.unpacked:
	@test -n "$(FLOW_HOME)" || { echo "FLOW_HOME is not set"; exit 1; }
	mkdir -p $(LIB_DIR)
	for file in $(KIT_LIBS)/asap7sc7p5t_*VT_*_nldm_2*.lib*; do \
	  case $$file in *SRAM*|*_250407*) continue;; esac; \
	  name=$$(basename $$file .gz); \
	  case $$file in *.gz) gzip -dc $$file > $(LIB_DIR)/$$name;; *) cp $$file $(LIB_DIR)/$$name;; esac; \
	done
	touch $@

# SYNTHESIS
# The parameter file changes only with the parameter, so a new width resynthesizes.
$(BUILD)/synth.params: FORCE
	@mkdir -p $(BUILD)
	@echo "COMPACT_WIDTH=$(COMPACT_WIDTH)" | cmp -s - $@ || echo "COMPACT_WIDTH=$(COMPACT_WIDTH)" > $@

synth: $(BUILD)/1_synth.v
$(BUILD)/1_synth.v: $(RTL_FILES) flow/synth.tcl $(SETTINGS) $(LIB_DIR)/.unpacked $(BUILD)/synth.params
	@test -n "$(RTL_FILES)" || { echo "no RTL in rtl/"; exit 1; }
	mkdir -p $(BUILD)/logs
	yosys -c flow/synth.tcl -l $(BUILD)/logs/1_synth.log > /dev/null

# PLACE AND ROUTE STAGES
define stage
$(BUILD)/$(1): $(2) flow/$(3).tcl flow/common.tcl $(SETTINGS) $(4)
	mkdir -p $(BUILD)/logs $(BUILD)/reports
	$(OPENROAD) -log $(BUILD)/logs/$(basename $(1)).log flow/$(3).tcl > $(BUILD)/logs/$(basename $(1)).out 2>&1 || \
	  { tail -n 20 $(BUILD)/logs/$(basename $(1)).out; exit 1; }
	$(PYTHON) scripts/check_log.py $(BUILD)/logs/$(basename $(1)).log
endef

$(eval $(call stage,2_floorplan.odb,$(BUILD)/1_synth.v,floorplan))
$(eval $(call stage,3_pdn.odb,$(BUILD)/2_floorplan.odb,pdn))
$(eval $(call stage,4_scan.odb,$(BUILD)/3_pdn.odb,scan_replace))
$(eval $(call stage,5_1_global_place.odb,$(BUILD)/4_scan.odb,global_place,$(SDC)))
$(eval $(call stage,5_2_stitch.odb,$(BUILD)/5_1_global_place.odb,scan_stitch,$(SDC)))
$(eval $(call stage,5_3_place.odb,$(BUILD)/5_2_stitch.odb,detail_place,$(SDC)))

floorplan: $(BUILD)/2_floorplan.odb
pdn: $(BUILD)/3_pdn.odb
scan: $(BUILD)/4_scan.odb
global_place: $(BUILD)/5_1_global_place.odb
stitch: $(BUILD)/5_2_stitch.odb
place: $(BUILD)/5_3_place.odb

# CHECKS
bench:
	signoff run signoff/$(DESIGN).toml -j $(NUM_THREADS) --only lock,design,bench --out build/signoff/bench

early: $(BUILD)/5_2_stitch.odb
	signoff run signoff/$(DESIGN).toml -j $(NUM_THREADS) --early $(BUILD)/5_2_stitch.odb --out build/signoff/early

check_floorplan: $(BUILD)/5_2_stitch.odb
	ODB=$(BUILD)/5_2_stitch.odb $(OPENROAD) -log $(BUILD)/logs/check_floorplan.log scripts/check_floorplan.tcl

ci: bench stitch early check_floorplan

signoff:
	signoff run signoff/$(DESIGN).toml -j $(NUM_THREADS)

clean:
	rm -rf $(BUILD)

FORCE:
