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

# Clock trees, routing, the final views, hand-off and sign-off
.PHONY: cts grt route eco final handoff signoff
THREADS := 8

$(STAMPS)/cts: $(BUILD)/3_scan.odb flow/setup.tcl flow/report.tcl flow/clock.tcl $(SDC) FORCE
	$(stamp)

$(STAMPS)/grt: $(BUILD)/4_cts.odb flow/setup.tcl flow/report.tcl flow/global_route.tcl $(SDC) FORCE
	$(stamp)

$(STAMPS)/route: $(BUILD)/5_1_grt.odb flow/setup.tcl flow/report.tcl flow/route.tcl $(SDC) FORCE
	$(stamp)

$(STAMPS)/route_extract: $(BUILD)/5_route.odb flow/setup.tcl flow/report.tcl flow/extract.tcl $(SDC) FORCE
	$(stamp)

$(STAMPS)/eco: $(BUILD)/5_route.odb $(BUILD)/5_route.spef flow/setup.tcl flow/report.tcl flow/eco.tcl flow/eco_nets.tcl flow/eco_route.tcl $(SDC) FORCE
	$(stamp)

$(STAMPS)/final: $(BUILD)/5_3_eco.odb flow/setup.tcl flow/report.tcl flow/finish.tcl flow/extract.tcl FORCE
	$(stamp)

# Clock trees and timing repair at both corners
cts: $(BUILD)/4_cts.odb
$(BUILD)/4_cts.odb: $(STAMPS)/cts
	$(TIME) -o $(BUILD)/4_cts.time $(OPENROAD_RUN) flow/clock.tcl > $(BUILD)/4_cts.log 2>&1 \
		|| { tail -n 20 $(BUILD)/4_cts.log; exit 1; }
	@cat $(BUILD)/4_cts.txt $(BUILD)/4_cts.time

# Global routing and repair on its parasitics
grt: $(BUILD)/5_1_grt.odb
$(BUILD)/5_1_grt.odb: $(STAMPS)/grt
	$(TIME) -o $(BUILD)/5_1_grt.time $(OPENROAD_RUN) flow/global_route.tcl > $(BUILD)/5_1_grt.log 2>&1 \
		|| { tail -n 20 $(BUILD)/5_1_grt.log; exit 1; }
	@cat $(BUILD)/5_1_grt.txt $(BUILD)/5_1_grt.time

# Detailed routing and fill
route: $(BUILD)/5_route.odb
$(BUILD)/5_route.odb: $(STAMPS)/route
	$(TIME) -o $(BUILD)/5_route.time $(OPENROAD_RUN) flow/route.tcl > $(BUILD)/5_route.log 2>&1 \
		|| { tail -n 20 $(BUILD)/5_route.log; exit 1; }
	@cat $(BUILD)/5_route.txt $(BUILD)/5_route.time

# Extraction of the routed wires, in a session of its own
$(BUILD)/5_route.spef: $(STAMPS)/route_extract
	EXTRACT_STAGE=5_route $(OPENROAD_RUN) flow/extract.tcl > $(BUILD)/5_route_extract.log 2>&1 \
		|| { tail -n 20 $(BUILD)/5_route_extract.log; exit 1; }
	@cat $(BUILD)/5_route.extracted.txt

# Repair on the extracted parasitics, then routing of the changes over the
# standing wires. A pin left without access (DRT-1231) adds the nets around
# it to the next of three attempts. Where they all fail, every signal net is
# routed again, and the reason is printed. A fresh extraction gives the
# stage's figures.
ECO_ATTEMPTS := 1 2 3
define eco_route
	@rm -f $(BUILD)/$(1).odb $(BUILD)/$(1).blocked
	@routed=0; for attempt in $(ECO_ATTEMPTS); do \
		log=$(BUILD)/$(1)_changes_$$attempt.log; \
		if BUILD_DIR=$(BUILD) ECO_STAGE=$(1) ECO_ROUTE=changes $(TIME) -o $(BUILD)/$(1)_changes_$$attempt.time \
			$(OPENROAD_RUN) flow/eco_route.tcl > $$log 2>&1; then routed=1; break; fi; \
		pin=$$(grep 'DRT-1231' $$log | grep -o '[^ ]*/[^ ().]*' | head -n 1); \
		if [ -z "$$pin" ]; then \
			echo "eco route: attempt $$attempt failed without a blocked pin:"; grep 'ERROR\|^Error' $$log | tail -n 3; break; \
		fi; \
		echo "eco route: attempt $$attempt stopped at $$pin without an access point (DRT-1231)"; \
		echo "$$pin" >> $(BUILD)/$(1).blocked; \
	done; \
	if [ $$routed = 0 ]; then \
		echo "eco route: the changes could not be routed over the standing wires; every signal net is routed again"; \
		BUILD_DIR=$(BUILD) ECO_STAGE=$(1) ECO_ROUTE=all $(TIME) -o $(BUILD)/$(1)_all.time $(OPENROAD_RUN) flow/eco_route.tcl \
			> $(BUILD)/$(1)_all.log 2>&1 || { tail -n 20 $(BUILD)/$(1)_all.log; exit 1; }; \
	fi
endef

eco: $(BUILD)/5_3_eco.odb
$(BUILD)/5_3_eco.odb: $(STAMPS)/eco
	$(TIME) -o $(BUILD)/5_3_eco.time $(OPENROAD_RUN) flow/eco.tcl > $(BUILD)/5_3_eco.log 2>&1 \
		|| { tail -n 20 $(BUILD)/5_3_eco.log; exit 1; }
	$(call eco_route,5_3_eco)
	EXTRACT_STAGE=5_3_eco $(OPENROAD_RUN) flow/extract.tcl > $(BUILD)/5_3_eco_extract.log 2>&1 \
		|| { tail -n 20 $(BUILD)/5_3_eco_extract.log; exit 1; }
	@grep '^ECO' $(BUILD)/5_3_eco.log; cat $(BUILD)/5_3_eco.extracted.txt $(BUILD)/5_3_eco.time

# Final database, DEF, netlist and picture, then the final extraction. ASAP7
# has one set of extraction rules, so the SS and FF parasitics are the same
# extraction under the two names that the hand-off and the checks read.
$(BUILD)/6_final.odb: $(STAMPS)/final
	QT_QPA_PLATFORM=offscreen $(TIME) -o $(BUILD)/6_final.time $(OPENROAD_RUN) flow/finish.tcl > $(BUILD)/6_final.log 2>&1 \
		|| { tail -n 20 $(BUILD)/6_final.log; exit 1; }
	EXTRACT_STAGE=6_final $(OPENROAD_RUN) flow/extract.tcl > $(BUILD)/6_final_extract.log 2>&1 \
		|| { tail -n 20 $(BUILD)/6_final_extract.log; exit 1; }
	cp $(BUILD)/6_final.spef $(BUILD)/6_final_ss.spef
	cp $(BUILD)/6_final.spef $(BUILD)/6_final_ff.spef
	@cat $(BUILD)/6_final.extracted.txt

# GDS, with the kit's cells as instances. KLayout reads the LEFs named in
# the technology file relative to the DEF's folder, and a DEF read with
# other paths loses its vias with only a warning, so the file is made for
# the build folder. The fakeram macros have no layout and stay empty.
KLAYOUT ?= klayout
PLATFORM_DIR = $(FLOW_HOME)/platforms/asap7
LAYOUT_LEFS = $(PLATFORM_DIR)/lef/asap7_tech_1x_201209.lef \
	$(PLATFORM_DIR)/lef/asap7sc7p5t_28_L_1x_220121a.lef $(PLATFORM_DIR)/lef/asap7sc7p5t_28_SL_1x_220121a.lef \
	$(PLATFORM_DIR)/lef/fakeram_256x128.lef $(PLATFORM_DIR)/lef/fakeram_256x64.lef $(PLATFORM_DIR)/lef/fakeram7_256x34.lef
CELL_GDS = $(PLATFORM_DIR)/gds/asap7sc7p5t_28_L_220121a.gds $(PLATFORM_DIR)/gds/asap7sc7p5t_28_SL_220121a.gds

$(BUILD)/klayout.lyt: $(PLATFORM_DIR)/KLayout/asap7.lyt
	python3 $(FLOW_HOME)/util/generate_klayout_tech.py --template $< --output $@ \
		--lef-files $(LAYOUT_LEFS) --reference-dir $(BUILD)

final: $(BUILD)/6_final.gds
$(BUILD)/6_final.gds: $(BUILD)/6_final.odb $(BUILD)/klayout.lyt
	GDS_ALLOW_EMPTY='fakeram.*' $(KLAYOUT) -zz -rd design_name=$(DESIGN) -rd in_def=$(BUILD)/6_final.def \
		-rd in_files="$(CELL_GDS)" -rd seal_file="" -rd out_file=$(BUILD)/6_final.tmp.gds \
		-rd tech_file=$(BUILD)/klayout.lyt -rd layer_map="" \
		-r $(FLOW_HOME)/util/def2stream.py > $(BUILD)/6_final_gds.log 2>&1 \
		|| { tail -n 20 $(BUILD)/6_final_gds.log; exit 1; }
	@if grep -qi '^warning.*via' $(BUILD)/6_final_gds.log; then grep -i '^warning.*via' $(BUILD)/6_final_gds.log | head; exit 1; fi
	@mv $(BUILD)/6_final.tmp.gds $@
	@ls -l $@

# Hand-off views of the final design. The SPEF is sign-off's own extraction,
# so this follows a sign-off run. The timing models are written one corner a
# session, from constraints without set_driving_cell.
HANDOFF = $(BUILD)/handoff
SIGNOFF_OUT := build/signoff/$(DESIGN)
handoff: $(BUILD)/6_final.gds
	@mkdir -p $(HANDOFF)/model_constraints
	cp $(BUILD)/6_final.gds $(BUILD)/6_final.v $(BUILD)/6_final.def $(HANDOFF)/
	cp $(SDC) $(HANDOFF)/
	grep -v '^set_driving_cell' constraints/common.sdc > $(HANDOFF)/model_constraints/common.sdc
	cp constraints/func.sdc $(HANDOFF)/model_constraints/
	for corner in ss ff; do \
		spef=$(SIGNOFF_OUT)/parasitics/$$(echo $$corner | tr a-z A-Z).spef; \
		[ -f "$$spef" ] || { echo "no $$spef: run make signoff first"; exit 1; }; \
		cp $$spef $(HANDOFF)/$(DESIGN)_$$corner.spef; \
		HANDOFF_CORNER=$$corner HANDOFF_SPEF=$$spef $(OPENROAD_RUN) flow/handoff.tcl > $(HANDOFF)/$$corner.log 2>&1 \
			|| { tail -n 20 $(HANDOFF)/$$corner.log; exit 1; }; \
	done
	@ls -l $(HANDOFF)

# Sign-off of the whole flow, then the project's own checks. Every check
# runs even when an earlier one fails, and the target fails if any did.
signoff: final
	@status=0; \
	signoff run signoff/$(DESIGN).toml --out $(SIGNOFF_OUT) -j $(THREADS) || status=1; \
	$(OPENROAD) -python -no_splash -exit scripts/check_floorplan.py $(BUILD)/3_place.odb || status=1; \
	$(OPENROAD) -python -no_splash -exit scripts/check_targets.py $(BUILD)/6_final.odb || status=1; \
	python3 scripts/check_scan.py $(BUILD)/6_final.v || status=1; \
	python3 scripts/check_xprop.py $(BUILD)/6_final.v || status=1; \
	exit $$status
