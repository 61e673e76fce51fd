SHELL := /bin/bash
.SHELLFLAGS := -o pipefail -c
.DELETE_ON_ERROR:

DESIGN := lydney_mc
BUILD ?= build
RTL ?= $(sort $(wildcard rtl/*.sv))
YOSYS ?= yosys
OPENROAD ?= openroad
export BUILD RTL

FLOW := flow/config.tcl
SDC := $(wildcard constraints/*.sdc)

.PHONY: synth floorplan pdn scan place cts grt drt eco eco_test close final gds check-floorplan picture FORCE

synth: $(BUILD)/synth/$(DESIGN).v
floorplan: $(BUILD)/floorplan/$(DESIGN).odb
pdn: $(BUILD)/pdn/$(DESIGN).odb
scan: $(BUILD)/scan/$(DESIGN).odb
place: $(BUILD)/place/$(DESIGN).odb
cts: $(BUILD)/cts/$(DESIGN).odb
grt: $(BUILD)/grt/$(DESIGN).odb
drt: $(BUILD)/drt/$(DESIGN).odb
eco: $(BUILD)/eco/$(DESIGN).odb
eco_test: $(BUILD)/eco_test/$(DESIGN).odb
close: $(BUILD)/close/$(DESIGN).odb
final: $(BUILD)/final/$(DESIGN).odb
gds: $(BUILD)/final/$(DESIGN).gds

# CONTENT STAMPS
# A stage's stamp holds the hash of its inputs and is rewritten only when that hash
# changes, so a stage is remade for new content and never for a new date alone. Input names
# are taken below the build folder, so a copy of a build in another folder keeps its stamps.
define stamp
@mkdir -p $(@D)
@{ echo $(patsubst $(BUILD)/%,%,$(filter-out FORCE,$^)); cat $(filter-out FORCE,$^); } | sha256sum > $@.new
@if cmp -s $@.new $@; then rm $@.new; else mv $@.new $@; fi
endef

$(BUILD)/synth/inputs.sha: $(RTL) flow/synth.tcl $(FLOW) FORCE
	$(stamp)
$(BUILD)/floorplan/inputs.sha: $(BUILD)/synth/$(DESIGN).v flow/floorplan.tcl flow/pads.tcl $(FLOW) FORCE
	$(stamp)
$(BUILD)/pdn/inputs.sha: $(BUILD)/floorplan/$(DESIGN).odb flow/pdn.tcl $(FLOW) FORCE
	$(stamp)
$(BUILD)/scan/inputs.sha: $(BUILD)/pdn/$(DESIGN).odb flow/scan.tcl $(FLOW) FORCE
	$(stamp)
$(BUILD)/place/inputs.sha: $(BUILD)/scan/$(DESIGN).odb flow/place.tcl flow/place_guide.tcl flow/limits.tcl $(SDC) $(FLOW) FORCE
	$(stamp)
$(BUILD)/cts/inputs.sha: $(BUILD)/place/$(DESIGN).odb flow/cts.tcl flow/timing.tcl flow/limits.tcl $(SDC) $(FLOW) FORCE
	$(stamp)
$(BUILD)/grt/inputs.sha: $(BUILD)/cts/$(DESIGN).odb flow/grt.tcl flow/grt_mode.tcl flow/eco_cells.tcl flow/timing.tcl flow/limits.tcl $(SDC) $(FLOW) FORCE
	$(stamp)
$(BUILD)/drt/inputs.sha: $(BUILD)/grt/$(DESIGN).odb flow/drt.tcl $(FLOW) FORCE
	$(stamp)
$(BUILD)/eco/inputs.sha: $(BUILD)/drt/$(DESIGN).odb flow/extract.tcl flow/eco.tcl flow/eco_cells.tcl flow/timing.tcl flow/limits.tcl $(SDC) $(FLOW) FORCE
	$(stamp)
$(BUILD)/eco_test/inputs.sha: $(BUILD)/eco/$(DESIGN).odb flow/extract.tcl flow/eco_mode.tcl flow/eco_cells.tcl flow/timing.tcl flow/limits.tcl $(SDC) $(FLOW) FORCE
	$(stamp)
$(BUILD)/close/inputs.sha: $(BUILD)/eco_test/$(DESIGN).odb flow/extract.tcl flow/close.sh flow/close_config.tcl flow/close_judge.tcl flow/close.tcl flow/eco_cells.tcl flow/timing.tcl flow/limits.tcl $(SDC) $(FLOW) FORCE
	$(stamp)
$(BUILD)/final/inputs.sha: $(BUILD)/close/$(DESIGN).odb flow/final.tcl flow/report_mode.tcl flow/timing.tcl flow/limits.tcl $(SDC) $(FLOW) FORCE
	$(stamp)
$(BUILD)/final/gds.sha: $(BUILD)/final/$(DESIGN).odb flow/gds.tcl flow/stream.py flow/fill.py flow/gds_write.py $(FLOW) FORCE
	$(stamp)

# STAGES
$(BUILD)/synth/$(DESIGN).v: $(BUILD)/synth/inputs.sha
	$(YOSYS) -c flow/synth.tcl 2>&1 | tee $(BUILD)/synth/synth.log > /dev/null

$(BUILD)/floorplan/$(DESIGN).odb: $(BUILD)/floorplan/inputs.sha
	$(OPENROAD) -exit flow/floorplan.tcl 2>&1 | tee $(BUILD)/floorplan/floorplan.log > /dev/null

$(BUILD)/pdn/$(DESIGN).odb: $(BUILD)/pdn/inputs.sha
	$(OPENROAD) -exit flow/pdn.tcl 2>&1 | tee $(BUILD)/pdn/pdn.log > /dev/null

$(BUILD)/scan/$(DESIGN).odb: $(BUILD)/scan/inputs.sha
	$(OPENROAD) -exit flow/scan.tcl 2>&1 | tee $(BUILD)/scan/scan.log > /dev/null

$(BUILD)/place/$(DESIGN).odb: $(BUILD)/place/inputs.sha
	$(OPENROAD) -exit flow/place.tcl 2>&1 | tee $(BUILD)/place/place.log > /dev/null

$(BUILD)/cts/$(DESIGN).odb: $(BUILD)/cts/inputs.sha
	$(OPENROAD) -exit flow/cts.tcl 2>&1 | tee $(BUILD)/cts/cts.log > /dev/null

# The functional mode is repaired first, then each test mode in a session of its own, the last
# of which repairs the antennas.
$(BUILD)/grt/$(DESIGN).odb: $(BUILD)/grt/inputs.sha
	$(OPENROAD) -exit flow/grt.tcl 2>&1 | tee $(BUILD)/grt/grt.log > /dev/null
	GRT_MODE=shift GRT_INPUT=$(BUILD)/grt/func.odb GRT_OUTPUT=$(BUILD)/grt/shift.odb \
	  $(OPENROAD) -exit flow/grt_mode.tcl 2>&1 | tee $(BUILD)/grt/shift.log > /dev/null
	GRT_MODE=capture GRT_INPUT=$(BUILD)/grt/shift.odb GRT_OUTPUT=$(BUILD)/grt/$(DESIGN).odb GRT_LAST=1 \
	  $(OPENROAD) -exit flow/grt_mode.tcl 2>&1 | tee $(BUILD)/grt/capture.log > /dev/null

$(BUILD)/drt/$(DESIGN).odb: $(BUILD)/drt/inputs.sha
	$(OPENROAD) -exit flow/drt.tcl 2>&1 | tee $(BUILD)/drt/drt.log > /dev/null

# The routed wires are extracted in a session of their own, which never writes the database.
$(BUILD)/eco/$(DESIGN).odb: $(BUILD)/eco/inputs.sha
	EXTRACT_DB=$(BUILD)/drt/$(DESIGN).odb EXTRACT_DIR=$(BUILD)/eco/parasitics \
	  $(OPENROAD) -exit flow/extract.tcl 2>&1 | tee $(BUILD)/eco/extract.log > /dev/null
	$(OPENROAD) -exit flow/eco.tcl 2>&1 | tee $(BUILD)/eco/eco.log > /dev/null

# Capture and then shift repair their hold on the routed wires, each after an extraction of its
# own and with only its changed nets routed again.
$(BUILD)/eco_test/$(DESIGN).odb: $(BUILD)/eco_test/inputs.sha
	EXTRACT_DB=$(BUILD)/eco/$(DESIGN).odb EXTRACT_DIR=$(BUILD)/eco_test/capture_parasitics \
	  $(OPENROAD) -exit flow/extract.tcl 2>&1 | tee $(BUILD)/eco_test/capture_extract.log > /dev/null
	ECO_MODE=capture ECO_INPUT=$(BUILD)/eco/$(DESIGN).odb ECO_OUTPUT=$(BUILD)/eco_test/capture.odb \
	  ECO_PARASITICS=$(BUILD)/eco_test/capture_parasitics \
	  $(OPENROAD) -exit flow/eco_mode.tcl 2>&1 | tee $(BUILD)/eco_test/capture.log > /dev/null
	EXTRACT_DB=$(BUILD)/eco_test/capture.odb EXTRACT_DIR=$(BUILD)/eco_test/shift_parasitics \
	  $(OPENROAD) -exit flow/extract.tcl 2>&1 | tee $(BUILD)/eco_test/shift_extract.log > /dev/null
	ECO_MODE=shift ECO_INPUT=$(BUILD)/eco_test/capture.odb ECO_OUTPUT=$(BUILD)/eco_test/$(DESIGN).odb \
	  ECO_PARASITICS=$(BUILD)/eco_test/shift_parasitics \
	  $(OPENROAD) -exit flow/eco_mode.tcl 2>&1 | tee $(BUILD)/eco_test/shift.log > /dev/null

# The last setup and slew misses are mended on the routed database: judges time each mode at one
# corner a session, and flow/close.tcl makes only the edits that keep every mode's hold.
$(BUILD)/close/$(DESIGN).odb: $(BUILD)/close/inputs.sha
	BUILD=$(BUILD) OPENROAD=$(OPENROAD) flow/close.sh

$(BUILD)/final/$(DESIGN).odb: $(BUILD)/final/inputs.sha
	$(OPENROAD) -exit flow/final.tcl 2>&1 | tee $(BUILD)/final/final.log > /dev/null
	for mode in shift capture bist; do \
	  REPORT_MODE=$$mode $(OPENROAD) -exit flow/report_mode.tcl 2>&1 | tee $(BUILD)/final/report_$$mode.log > /dev/null || exit 1; \
	done

$(BUILD)/final/$(DESIGN).gds: $(BUILD)/final/gds.sha
	$(OPENROAD) -exit flow/gds.tcl 2>&1 | tee $(BUILD)/final/gds.log > /dev/null

# CHECKS
# The floorplan check must also reject a pad order that differs from the written one.
check-floorplan: $(BUILD)/place/$(DESIGN).odb
	$(OPENROAD) -exit scripts/check_floorplan.tcl
	! PINOUT=tests/cases/pinout_swapped_pads.rst $(OPENROAD) -exit scripts/check_floorplan.tcl > $(BUILD)/place/check_bad_case.log 2>&1
	grep -q "FAIL  pins/south" $(BUILD)/place/check_bad_case.log

picture: $(BUILD)/place/$(DESIGN).png $(BUILD)/final/$(DESIGN).png $(BUILD)/place/$(DESIGN)_units.png

$(BUILD)/place/$(DESIGN)_units.png: $(BUILD)/place/$(DESIGN).odb flow/picture.tcl flow/picture.py
	PICTURE_VIEW=units $(OPENROAD) -exit flow/picture.tcl 2>&1 | tee $(BUILD)/place/picture_units.log > /dev/null

$(BUILD)/place/$(DESIGN).png: $(BUILD)/place/$(DESIGN).odb flow/picture.tcl flow/picture.py
	$(OPENROAD) -exit flow/picture.tcl 2>&1 | tee $(BUILD)/place/picture.log > /dev/null

$(BUILD)/final/$(DESIGN).png: $(BUILD)/final/$(DESIGN).odb flow/picture.tcl flow/picture.py
	PICTURE_STAGE=final $(OPENROAD) -exit flow/picture.tcl 2>&1 | tee $(BUILD)/final/picture.log > /dev/null

# LAYOUT FIGURES
# Skew, insertion, hold-buffer area, utilization, chain balance and the serial clocks' pad-to-pad
# delay, which the sign-off command does not measure.
.PHONY: check-layout check-layout-selftest signoff
check-layout: $(BUILD)/final/$(DESIGN).odb
	$(OPENROAD) -exit scripts/check_layout.tcl 2>&1 | tee $(BUILD)/final/check_layout.log

# The layout check must fail on the placed database, which has no clock tree, and on a copy
# with one chain opened.
check-layout-selftest: $(BUILD)/place/$(DESIGN).odb $(BUILD)/final/$(DESIGN).odb
	scripts/check_layout_selftest.sh

# RESET DOMAINS
# Registers cleared by host_rst_n feed only registers that it clears, synchronizers or one flop
# bit, and in test mode every reset comes from rst_n alone. The bad cases in
# tests/cases/reset_domains_bad_* must fail and the good one must pass.
.PHONY: check-reset-domains
check-reset-domains:
	BUILD=$(BUILD) scripts/check_reset_domains.sh

# NETLIST SIMULATIONS
# Scan shift through every chain, one capture compared with the RTL, BIST and a four-state reset
# on the final netlist, in Icarus 13 and Verilator. Shift and capture run again with host_rst_n
# held low.
.PHONY: check-netlist check-netlist-selftest
check-netlist: $(BUILD)/final/$(DESIGN).odb
	scripts/netlist_checks.sh $(BUILD)/final/$(DESIGN).v $(BUILD)/netsim all

# Each bad case in tests/cases/netlist_* must fail with its expected message.
check-netlist-selftest: $(BUILD)/final/$(DESIGN).odb
	scripts/netlist_checks.sh $(BUILD)/final/$(DESIGN).v $(BUILD)/netsim_selftest selftest

# HAND-OFF VIEWS
# GDS, die LEF, Liberty per corner, netlists with and without supply ports, SPEF per corner and
# SDC per mode in $(BUILD)/views, then the check of the views against the final database.
.PHONY: views views-selftest
views: $(BUILD)/final/$(DESIGN).odb $(BUILD)/final/$(DESIGN).gds
	$(OPENROAD) -exit flow/views.tcl 2>&1 | tee $(BUILD)/final/views.log > /dev/null
	$(OPENROAD) -exit scripts/check_views.tcl 2>&1 | tee $(BUILD)/final/check_views.log

# The check must fail on a copy of the views with the edits of tests/cases/views_broken.tcl.
views-selftest: views
	VIEWS_SELFTEST=1 $(OPENROAD) -exit scripts/check_views.tcl 2>&1 | tee $(BUILD)/final/check_views_selftest.log

# REPEAT
# Two builds from empty folders side by side, then the SHA-256 of the final netlist, DEF and GDS
# and of every stage's output compared ($(BUILD)/repeat/checksums.txt). Not run in CI: it takes
# two full builds.
.PHONY: repeat repeat-selftest
repeat:
	BUILD=$(BUILD) scripts/repeat_build.sh build

# The compare must fail against a copy of the first build remade with the changed input of
# tests/cases/repeat_changed_input.patch.
repeat-selftest:
	BUILD=$(BUILD) scripts/repeat_build.sh selftest

# SIGN-OFF
# The layout to GDS, the sign-off command on both workloads and the project's own checks.
signoff:
	BUILD=$(BUILD) scripts/signoff.sh

# CELLS BY UNIT
# A synthesis that keeps the hierarchy and maps each unit on its own, for the unit table of the
# specification. It writes $(BUILD)/unit_cells/unit_cells.rst and is not part of the flow.
.PHONY: unit-cells
unit-cells:
	@mkdir -p $(BUILD)/unit_cells
	$(YOSYS) -c scripts/unit_cells.tcl 2>&1 | tee $(BUILD)/unit_cells/unit_cells.log > /dev/null
	cat $(BUILD)/unit_cells/unit_cells.rst

# WORKLOAD (B) SHIFT PATTERN
# The heaviest-ranked candidate at 1,279 rounds, the longest scan chain (doc/pinout.rst).
.PHONY: shift-pattern
shift-pattern:
	python3 scripts/rank_shift_patterns.py tests/cases/shift_candidates.txt --length 1279 \
	  --out tests/cases/shift_pattern.hex

# CI
# Everything a landing must pass: sign-off's function checks, the unit benches, the flow
# through placement, the floorplan check and the early sign-off on the placed database.
.PHONY: ci unit
ci:
	BUILD=$(BUILD) scripts/ci.sh

unit:
	BUILD=$(BUILD) scripts/unit_tests.sh
