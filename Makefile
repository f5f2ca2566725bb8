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

.PHONY: all synth floorplan pdn scan global_place spares stitch place cts global_route route eco final gds ci early check_floorplan bench mutant_check clock_schedule signoff clean FORCE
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

# The ECO stage repairs the last misses on the routed wires (runs/eco_r3.rst). ECO=off passes the
# routed database to the final stage unchanged. The parameter file changes only with the setting,
# so switching it reruns the ECO stage.
ECO ?= on
export ECO
$(BUILD)/eco.params: FORCE
	@mkdir -p $(BUILD)
	@echo "ECO=$(ECO)" | cmp -s - $@ || echo "ECO=$(ECO)" > $@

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
$(eval $(call stage,5_1_spares.odb,$(BUILD)/5_1_global_place.odb,spares))
$(eval $(call stage,5_2_stitch.odb,$(BUILD)/5_1_spares.odb,scan_stitch,$(SDC)))
$(eval $(call stage,5_3_place.odb,$(BUILD)/5_2_stitch.odb,detail_place,$(SDC)))
$(eval $(call stage,6_1_tree.odb,$(BUILD)/5_3_place.odb,clock_tree,$(SDC)))
$(eval $(call stage,6_cts.odb,$(BUILD)/6_1_tree.odb,clock_taps,$(SDC)))
$(eval $(call stage,7_1_global_route.odb,$(BUILD)/6_cts.odb,global_route,$(SDC)))
$(eval $(call stage,7_2_detail_route.odb,$(BUILD)/7_1_global_route.odb,detail_route))
$(eval $(call stage,7_3_eco.odb,$(BUILD)/7_2_detail_route.odb,eco,$(SDC) $(BUILD)/eco.params))
$(eval $(call stage,8_final.odb,$(BUILD)/7_3_eco.odb,final,$(SDC)))

# The DEF, netlist, SDC and SPEF come out of the final stage beside its database. A rule with no
# recipe leaves make with the files' dates from before the stage ran, so every rule that reads one
# of them names the database too: otherwise a rebuild from a later stage keeps the old GDS.
$(BUILD)/8_final.def $(BUILD)/8_final.v $(BUILD)/8_final.sdc $(BUILD)/8_final.spef: $(BUILD)/8_final.odb

$(BUILD)/8_final.gds: $(BUILD)/8_final.odb $(BUILD)/8_final.def flow/stream_gds.py
	$(PYTHON) flow/stream_gds.py $(BUILD)/8_final.def $@ $(DESIGN) > $(BUILD)/logs/8_gds.log 2>&1 || \
	  { tail -n 20 $(BUILD)/logs/8_gds.log; exit 1; }

floorplan: $(BUILD)/2_floorplan.odb
pdn: $(BUILD)/3_pdn.odb
scan: $(BUILD)/4_scan.odb
global_place: $(BUILD)/5_1_global_place.odb
spares: $(BUILD)/5_1_spares.odb
stitch: $(BUILD)/5_2_stitch.odb
place: $(BUILD)/5_3_place.odb
cts: $(BUILD)/6_cts.odb
global_route: $(BUILD)/7_1_global_route.odb
route: $(BUILD)/7_2_detail_route.odb
eco: $(BUILD)/7_3_eco.odb
final: $(BUILD)/8_final.odb
gds: $(BUILD)/8_final.gds

# CHECKS
bench:
	signoff run signoff/$(DESIGN).toml -j $(NUM_THREADS) --only lock,design,bench,coverage,mutants --out build/signoff/bench

# Each mutant in tests/mutants must fail the bench on the line of the check that it names.
mutant_check:
	JOBS=$(NUM_THREADS) bash scripts/mutant_check.sh build/mutants

early: $(BUILD)/5_2_stitch.odb
	signoff run signoff/$(DESIGN).toml -j $(NUM_THREADS) --early $(BUILD)/5_2_stitch.odb --out build/signoff/early

check_floorplan: $(BUILD)/5_2_stitch.odb
	ODB=$(BUILD)/5_2_stitch.odb $(OPENROAD) -log $(BUILD)/logs/check_floorplan.log scripts/check_floorplan.tcl

ci: bench mutant_check switch_check loading_check split_check shift_gate_demo stitch early check_floorplan

clock_schedule: $(BUILD)/8_final.odb $(BUILD)/8_final.spef
	mkdir -p $(BUILD)/logs $(BUILD)/reports
	status=0; \
	for pair in slow:SS fast:FF; do \
	  corner=$${pair%:*}; \
	  CORNER=$$corner ODB=$(BUILD)/8_final.odb SPEF=$(BUILD)/8_final.spef REPORT=$(BUILD)/reports/clock_schedule_$${pair#*:}.txt \
	    $(OPENROAD) -log $(BUILD)/logs/clock_schedule_$$corner.log scripts/clock_schedule.tcl || status=1; \
	done; \
	exit $$status

# The same check on the global routes, judged with the shift that routing brought in run r3.
.PHONY: clock_schedule_global_route
clock_schedule_global_route: $(BUILD)/7_1_global_route.odb
	mkdir -p $(BUILD)/logs $(BUILD)/reports
	status=0; \
	for pair in slow:SS fast:FF; do \
	  corner=$${pair%:*}; \
	  CORNER=$$corner ODB=$< SPEF= PARASITICS=global_route \
	    REPORT=$(BUILD)/reports/clock_schedule_global_route_$${pair#*:}.txt \
	    $(OPENROAD) -log $(BUILD)/logs/clock_schedule_global_route_$$corner.log scripts/clock_schedule.tcl || status=1; \
	done; \
	exit $$status

# Every level from the placed design to GDS, the sign-off command, then the project's own checks.
# SIGNOFF_ARGS=--record renews runs/signoff.csv from this run.
SIGNOFF_ARGS ?=
signoff: $(BUILD)/8_final.gds views
	signoff run signoff/$(DESIGN).toml -j $(NUM_THREADS) $(SIGNOFF_ARGS); status=$$?; \
	  $(MAKE) clock_schedule_global_route || status=1; \
	  $(MAKE) clock_schedule || status=1; \
	  $(MAKE) own_checks || status=1; \
	  exit $$status

clean:
	rm -rf $(BUILD)

FORCE:

# OWN CHECKS
# What the sign-off command does not measure. scan_shift and layout_figures take ODB=<database>.
# own_checks takes the final database, or else the placed one written last.
PLACED_DBS = $(wildcard $(BUILD)/5_3_place.odb $(BUILD)/6_*.odb $(BUILD)/7_*.odb)
OWN_ODB = $(or $(wildcard $(BUILD)/8_final.odb),$(if $(PLACED_DBS),$(firstword $(shell ls -t $(PLACED_DBS)))))

.PHONY: xcheck split_check switch_check loading_check scan_shift layout_figures spare_check own_checks picture

xcheck:
	$(PYTHON) scripts/xcheck.py

# COMMAND writes that an hresetn assertion splits, on a bench of its own that sets the flops
# in the assertion's window, so it stays out of the sign-off bench.
split_check:
	$(PYTHON) scripts/split_check.py

# Switch latency and lost turns at the reader's ports, on the bench's drifting runs.
switch_check:
	$(PYTHON) tb/switch_check.py

# Every accepted beat keeps its carrier loading, active or holding data, on every bench run.
loading_check:
	$(PYTHON) tb/loading_check.py

scan_shift:
	@test -n "$(ODB)" || { echo "scan_shift: give the database as ODB=..."; exit 1; }
	$(PYTHON) scripts/scan_shift.py $(ODB)

# A layout picture for a run record: ODB=<database> PNG=<file> [VIEW=cells|routes|clock|congestion] [RES=um/pixel]
picture:
	@test -n "$(ODB)" -a -n "$(PNG)" || { echo "picture: give ODB=... and PNG=..."; exit 1; }
	QT_QPA_PLATFORM=offscreen ODB=$(ODB) PNG=$(PNG) openroad -no_init -exit scripts/layout_picture.tcl

layout_figures:
	@test -n "$(ODB)" || { echo "layout_figures: give the database as ODB=..."; exit 1; }
	ODB=$(ODB) openroad -no_init -exit scripts/layout_figures.tcl

# The spares and revision ties as the spare stage left them: ODB=<database>, with their places
# compared with the stage's record where the build folder holds it.
SPARE_RECORD ?= $(wildcard $(BUILD)/spares.tsv)
spare_check:
	@test -n "$(ODB)" || { echo "spare_check: give the database as ODB=..."; exit 1; }
	ODB=$(ODB) RECORD=$(SPARE_RECORD) openroad -no_init -exit scripts/spare_check.tcl

# The spare check also reads the global-route database, after the flow's tie repair.
own_checks:
	@test -n "$(OWN_ODB)" || { echo "own checks: no placed database in $(BUILD)"; exit 1; }
	@echo "own checks on $(OWN_ODB)"
	@status=0; \
	  $(MAKE) --no-print-directory xcheck || status=1; \
	  $(MAKE) --no-print-directory split_check || status=1; \
	  $(MAKE) --no-print-directory switch_check || status=1; \
	  $(MAKE) --no-print-directory loading_check || status=1; \
	  $(MAKE) --no-print-directory scan_shift ODB=$(OWN_ODB) || status=1; \
	  $(MAKE) --no-print-directory layout_figures ODB=$(OWN_ODB) || status=1; \
	  if [ -f $(BUILD)/7_1_global_route.odb ]; then \
	    $(MAKE) --no-print-directory spare_check ODB=$(BUILD)/7_1_global_route.odb || status=1; \
	  fi; \
	  $(MAKE) --no-print-directory spare_check ODB=$(OWN_ODB) || status=1; \
	  if [ $$status -eq 0 ]; then echo "own checks: pass"; else echo "own checks: FAIL"; fi; \
	  exit $$status

# Cells, flops and area of each unit, from a synthesis that keeps the units apart
.PHONY: unit_size
unit_size: $(LIB_DIR)/.unpacked
	mkdir -p $(BUILD)/logs
	yosys -c scripts/unit_size.tcl -l $(BUILD)/logs/unit_size.log > /dev/null
	cat $(BUILD)/unit_size.txt

# HAND-OFF VIEWS
# The abstract, the timing models of both modes, the pin order and the schedule of the routed
# block, each checked against the final database, are collected in $(BUILD)/handoff with the
# GDS, netlist, SPEF and constraints. To package a run built elsewhere without remaking its
# flow, mark its final files old: make handoff BUILD=... -o BUILD/8_final.odb -o BUILD/8_final.gds
VIEW_DIR := $(BUILD)/views
HANDOFF := $(BUILD)/handoff
FUNC_CORNERS := SS TT FF
SHIFT_CORNERS := SS FF
FUNC_LIBS := $(FUNC_CORNERS:%=$(VIEW_DIR)/rmm_%.lib)
SHIFT_LIBS := $(SHIFT_CORNERS:%=$(VIEW_DIR)/rmm_shift_%.lib)
MIN_LIBS := $(FUNC_LIBS:%.lib=%_min.lib) $(SHIFT_LIBS:%.lib=%_min.lib)
VIEW_LIBS := $(FUNC_LIBS) $(SHIFT_LIBS) $(MIN_LIBS)
VIEW_SDCS := $(VIEW_DIR)/rmm_func.sdc $(VIEW_DIR)/rmm_shift.sdc
VIEWS := $(VIEW_DIR)/rmm.lef $(VIEW_LIBS)
PIN_ORDER ?= doc/pin_order.csv
PIN_TABLES ?= doc/pin_order.inc

.PHONY: views handoff abstract_check pin_order pin_order_check

# write_timing_model counts a clock port's driving cell into every arc, and it keeps an output's
# set_load in the base delay of a table that adds the load again. The views' SDC has neither.
$(VIEW_SDCS): $(VIEW_DIR)/%.sdc: constraints/%.sdc
	mkdir -p $(@D)
	sed -e '/^set_driving_cell .*\[all_inputs\]$$/s/\[all_inputs\]/[all_inputs -no_clocks]/' -e '/^set_load /d' $< > $@
	grep -q 'all_inputs -no_clocks' $@ && ! grep -q 'set_load' $@ || \
	  { echo "$<: expected one set_driving_cell on [all_inputs] and set_load only at line starts"; rm -f $@; exit 1; }

# One corner and one mode a session, which writes the model and its hold model.
define view_session
mkdir -p $(BUILD)/logs
VIEW_CORNER=$(1) VIEW_MODE=$(2) VIEW_SDC=$(VIEW_DIR)/rmm_$(2).sdc VIEW_LIB=$@ VIEW_MIN_LIB=$(@:%.lib=%_min.lib) \
  $(OPENROAD) -log $(BUILD)/logs/views_$(2)_$(1).log flow/views.tcl > $(BUILD)/logs/views_$(2)_$(1).out 2>&1 || \
  { tail -n 20 $(BUILD)/logs/views_$(2)_$(1).out; exit 1; }
endef

$(SHIFT_LIBS): $(VIEW_DIR)/rmm_shift_%.lib: $(BUILD)/8_final.odb $(BUILD)/8_final.spef $(VIEW_DIR)/rmm_shift.sdc flow/views.tcl flow/shift_gates.tcl
	$(call view_session,$*,shift)

$(FUNC_LIBS): $(VIEW_DIR)/rmm_%.lib: $(BUILD)/8_final.odb $(BUILD)/8_final.spef $(VIEW_DIR)/rmm_func.sdc flow/views.tcl
	$(call view_session,$*,func)

$(MIN_LIBS): %_min.lib: %.lib
	@test -s $@ || { echo "$@: not written with $<"; exit 1; }

$(VIEW_DIR)/rmm.lef: $(BUILD)/8_final.odb flow/views.tcl
	mkdir -p $(@D) $(BUILD)/logs
	VIEW_LEF=$@ $(OPENROAD) -log $(BUILD)/logs/views_lef.log flow/views.tcl > $(BUILD)/logs/views_lef.out 2>&1 || \
	  { tail -n 20 $(BUILD)/logs/views_lef.out; exit 1; }

views: $(VIEWS)

# Each model and its hold model against the block's own timing at its corner and mode, within 1 ps.
abstract_check: $(VIEWS) scripts/abstract_compare.tcl flow/shift_gates.tcl
	mkdir -p $(BUILD)/reports
	status=0; \
	for view in $(FUNC_CORNERS:%=func:%) $(SHIFT_CORNERS:%=shift:%); do \
	  mode=$${view%:*}; corner=$${view#*:}; \
	  lib=$(VIEW_DIR)/rmm_$$corner.lib; [ $$mode = func ] || lib=$(VIEW_DIR)/rmm_$${mode}_$$corner.lib; \
	  CORNER=$$corner MODE=$$mode ODB=$(BUILD)/8_final.odb SPEF=$(BUILD)/8_final.spef SDC=$(VIEW_DIR)/rmm_$$mode.sdc \
	    LIB=$$lib MIN_LIB=$${lib%.lib}_min.lib REPORT=$(BUILD)/reports/abstract_$${mode}_$$corner.txt \
	    $(OPENROAD) -log $(BUILD)/logs/abstract_$${mode}_$$corner.log scripts/abstract_compare.tcl \
	    > $(BUILD)/logs/abstract_$${mode}_$$corner.out 2>&1; \
	  result=$$?; grep -E '^(FAIL|abstract)' $(BUILD)/logs/abstract_$${mode}_$$corner.out | tail -n 12; \
	  [ $$result -eq 0 ] || { tail -n 3 $(BUILD)/logs/abstract_$${mode}_$$corner.out; status=1; }; \
	done; \
	exit $$status

# OpenSTA drops the kit's clock gate's rising edge with SE held at 1; flow/shift_gates.tcl frees it.
.PHONY: shift_gate_demo
shift_gate_demo:
	sta -no_init -exit scripts/shift_gate_demo.tcl

# The check against a hold model with one clock-to-output value moved by 2 ps, at FF in func:
# the probe passes only where the check fails on that arc.
.PHONY: abstract_probe
abstract_probe: $(VIEWS) scripts/abstract_compare.tcl
	mkdir -p $(BUILD)/probe $(BUILD)/logs
	awk '!done && edge && match($$0, /values\("[^"]*"/) { \
	  n = split(substr($$0, RSTART + 8, RLENGTH - 9), v, ","); line = ""; \
	  for (i = 1; i <= n; i++) line = line (i > 1 ? "," : "") sprintf("%.5f", v[i] + 2.0); \
	  print substr($$0, 1, RSTART + 7) line substr($$0, RSTART + RLENGTH - 1); done = 1; next } \
	  /timing_type : rising_edge/ { edge = 1 } { print }' $(VIEW_DIR)/rmm_FF_min.lib > $(BUILD)/probe/rmm_FF_min.lib
	! cmp -s $(VIEW_DIR)/rmm_FF_min.lib $(BUILD)/probe/rmm_FF_min.lib
	CORNER=FF MODE=func ODB=$(BUILD)/8_final.odb SPEF=$(BUILD)/8_final.spef SDC=$(VIEW_DIR)/rmm_func.sdc \
	  LIB=$(VIEW_DIR)/rmm_FF.lib MIN_LIB=$(BUILD)/probe/rmm_FF_min.lib REPORT=$(BUILD)/probe/abstract_func_FF.txt \
	  $(OPENROAD) -log $(BUILD)/logs/abstract_probe.log scripts/abstract_compare.tcl > $(BUILD)/logs/abstract_probe.out 2>&1; \
	  result=$$?; grep -E '^(FAIL|abstract)' $(BUILD)/logs/abstract_probe.out; \
	  if [ $$result -ne 0 ] && grep -q '^FAIL .* in the hold model' $(BUILD)/logs/abstract_probe.out; then \
	    echo "abstract probe: the check failed on the moved value, as it should"; \
	  else echo "abstract probe: the check did not fail on the moved value"; exit 1; fi

# The pin order file and its tables by interface are written from the final database and
# committed. The check writes them again and fails where the layout's pins differ.
pin_order: $(BUILD)/8_final.odb scripts/pin_order.tcl
	ODB=$< PIN_CSV=$(PIN_ORDER) PIN_RST=$(PIN_TABLES) $(OPENROAD) -log $(BUILD)/logs/pin_order.log scripts/pin_order.tcl

pin_order_check: $(BUILD)/8_final.odb scripts/pin_order.tcl
	mkdir -p $(BUILD)/reports $(BUILD)/logs
	ODB=$< PIN_CSV=$(BUILD)/reports/pin_order.csv PIN_RST=$(BUILD)/reports/pin_order.inc \
	  $(OPENROAD) -log $(BUILD)/logs/pin_order_check.log scripts/pin_order.tcl > /dev/null
	diff -u $(PIN_ORDER) $(BUILD)/reports/pin_order.csv > $(BUILD)/reports/pin_order.diff && \
	  diff -u $(PIN_TABLES) $(BUILD)/reports/pin_order.inc >> $(BUILD)/reports/pin_order.diff || \
	  { head -n 20 $(BUILD)/reports/pin_order.diff; \
	    echo "pin order: the layout's pins differ from $(PIN_ORDER) or $(PIN_TABLES), see $(BUILD)/reports/pin_order.diff"; exit 1; }
	@echo "pin order: the layout's pins match $(PIN_ORDER) and $(PIN_TABLES)"

HANDOFF_FILES := $(HANDOFF)/rmm.gds $(HANDOFF)/rmm.lef $(HANDOFF)/rmm.v $(HANDOFF)/rmm.spef \
  $(HANDOFF)/rmm_func.sdc $(HANDOFF)/rmm_shift.sdc $(VIEW_LIBS:$(VIEW_DIR)/%=$(HANDOFF)/%) $(HANDOFF)/pin_order.csv

$(HANDOFF)/rmm.gds: $(BUILD)/8_final.gds
$(HANDOFF)/rmm.v: $(BUILD)/8_final.v $(BUILD)/8_final.odb
$(HANDOFF)/rmm.spef: $(BUILD)/8_final.spef $(BUILD)/8_final.odb
$(HANDOFF)/rmm.lef: $(VIEW_DIR)/rmm.lef
$(HANDOFF)/rmm_func.sdc: constraints/rmm_func.sdc
$(HANDOFF)/rmm_shift.sdc: constraints/rmm_shift.sdc
$(HANDOFF)/pin_order.csv: $(PIN_ORDER)
$(VIEW_LIBS:$(VIEW_DIR)/%=$(HANDOFF)/%): $(HANDOFF)/%: $(VIEW_DIR)/%
$(HANDOFF_FILES):
	mkdir -p $(@D)
	cp -p $< $@

# The checks run in order and stop the hand-off at the first that fails.
handoff: $(HANDOFF_FILES) abstract_check abstract_probe pin_order_check clock_schedule
	mkdir -p $(HANDOFF)/reports
	cp -p $(BUILD)/reports/abstract_*.txt $(BUILD)/reports/clock_schedule_*.txt $(HANDOFF)/reports/
	cd $(HANDOFF) && find . -type f ! -name SHA256SUMS | sort | xargs sha256sum > SHA256SUMS
	@echo "hand-off in $(HANDOFF):"; cd $(HANDOFF) && ls -l $$(find . -type f | sort)
