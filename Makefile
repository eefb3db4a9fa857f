# grimma_tc build

DESIGN := grimma_tc
BUILD := build/$(DESIGN)
STAMPS := $(BUILD)/stamps

YOSYS ?= yosys
OPENROAD ?= openroad
OPENROAD_RUN = $(OPENROAD) -no_init -no_splash -exit
TIME = /usr/bin/time -f "%e s elapsed, %M kB peak"

RTL := $(sort $(wildcard rtl/*.sv))
SDC := constraints/func.sdc constraints/shift.sdc constraints/common.sdc

.PHONY: all synth floorplan place ci-flow check-floorplan place-image place-congestion
all: place

-include model/model.mk

# Stages rerun when the content of their inputs changes. Each stamp holds a
# hash of its inputs and is rewritten only when that hash changes.
define stamp
	@mkdir -p $(STAMPS)
	@sha256sum $(filter-out FORCE,$^) | sha256sum > $@.new
	@if cmp -s $@.new $@; then rm $@.new; else mv $@.new $@; fi
endef

$(STAMPS)/synth: $(RTL) flow/setup.tcl flow/synth.tcl FORCE
	$(stamp)

$(STAMPS)/floorplan: $(BUILD)/1_synth.v flow/setup.tcl flow/floorplan.tcl flow/pdn.tcl FORCE
	$(stamp)

$(STAMPS)/place: $(BUILD)/2_floorplan.odb flow/setup.tcl flow/place.tcl $(SDC) FORCE
	$(stamp)

# Synthesis
synth: $(BUILD)/1_synth.v
$(BUILD)/1_synth.v: $(STAMPS)/synth
	$(TIME) -o $(BUILD)/1_synth.time $(YOSYS) -q -l $(BUILD)/1_synth.log -c flow/synth.tcl \
		|| { tail -n 20 $(BUILD)/1_synth.log; exit 1; }
	@cat $(BUILD)/1_synth_cells.txt $(BUILD)/1_synth.time

# Floorplan, pins, taps and power grid
floorplan: $(BUILD)/2_floorplan.odb
$(BUILD)/2_floorplan.odb: $(STAMPS)/floorplan
	$(TIME) -o $(BUILD)/2_floorplan.time $(OPENROAD_RUN) flow/floorplan.tcl > $(BUILD)/2_floorplan.log 2>&1 \
		|| { tail -n 20 $(BUILD)/2_floorplan.log; exit 1; }
	@cat $(BUILD)/2_floorplan.txt $(BUILD)/2_floorplan.time

# Global placement with repair, and detailed placement
place: $(BUILD)/3_place.odb
$(BUILD)/3_place.odb: $(STAMPS)/place
	$(TIME) -o $(BUILD)/3_place.time $(OPENROAD_RUN) flow/place.tcl > $(BUILD)/3_place.log 2>&1 \
		|| { tail -n 20 $(BUILD)/3_place.log; exit 1; }
	@cat $(BUILD)/3_place.txt $(BUILD)/3_place.time

place-image: $(BUILD)/3_place.png
$(BUILD)/3_place.png: $(BUILD)/3_place.odb flow/image.tcl
	QT_QPA_PLATFORM=offscreen $(OPENROAD_RUN) flow/image.tcl > $(BUILD)/3_place_image.log 2>&1

place-congestion: $(BUILD)/3_place_congestion.log
$(BUILD)/3_place_congestion.log: $(BUILD)/3_place.odb flow/congestion.tcl
	$(OPENROAD_RUN) flow/congestion.tcl > $@.tmp 2>&1 || { tail -n 20 $@.tmp; exit 1; }
	@mv $@.tmp $@
	@sed -n '/^Layer  *Resource/,/^Total/p' $@

# Flow through placement, then its checks
ci-flow: place
	$(OPENROAD_RUN) flow/check_flow.tcl > $(BUILD)/3_place_check.log 2>&1 || \
		{ grep '^FAIL\|failures' $(BUILD)/3_place_check.log; exit 1; }
	@tail -n 1 $(BUILD)/3_place_check.log

FLOORPLAN_DB ?= $(BUILD)/3_place.odb
check-floorplan: $(if $(filter $(BUILD)/3_place.odb,$(FLOORPLAN_DB)),place)
	$(OPENROAD) -python -no_splash -exit scripts/check_floorplan.py $(FLOORPLAN_DB)

FORCE:

# Continuous integration: function checks, flow through placement, early sign-off and own checks
.PHONY: ci check-xprop
ci:
	python3 scripts/ci.py

check-xprop: $(BUILD)/1_synth.v
	python3 scripts/check_xprop.py $(BUILD)/1_synth.v --work build/xprop

# Scan chains stitched by location, and the checks of scan and targets
.PHONY: scan check-scan check-targets

$(STAMPS)/scan: $(BUILD)/3_place.odb flow/setup.tcl flow/scan.tcl FORCE
	$(stamp)

scan: $(BUILD)/3_scan.odb
$(BUILD)/3_scan.odb: $(STAMPS)/scan
	$(OPENROAD_RUN) flow/scan.tcl > $(BUILD)/3_scan.log 2>&1 \
		|| { tail -n 20 $(BUILD)/3_scan.log; exit 1; }
	@cat $(BUILD)/3_scan.txt

# Both checks take the final views once they exist
SCAN_NETLIST ?= $(firstword $(wildcard $(BUILD)/6_final.v) $(BUILD)/3_scan.v)
check-scan: $(if $(filter $(BUILD)/3_scan.v,$(SCAN_NETLIST)),scan)
	python3 scripts/check_scan.py $(SCAN_NETLIST)

TARGETS_DB ?= $(firstword $(wildcard $(BUILD)/6_final.odb) $(BUILD)/3_scan.odb)
check-targets: $(if $(filter $(BUILD)/3_scan.odb,$(TARGETS_DB)),scan)
	$(OPENROAD) -python -no_splash -exit scripts/check_targets.py $(TARGETS_DB)
