# grimma_tc build

DESIGN := grimma_tc
BUILD := build/$(DESIGN)
STAMPS := $(BUILD)/stamps

# The frozen layout is laid out from floorplan to routing in BASE, on the RTL
# before its repairs (rtl/ with eco/rtl_repairs.patch taken back), and the
# repairs reach its routed database as a functional patch (5_2_patch). Its
# clock tree, placement and wires are then those of the released layout.
BASE := build/$(DESIGN)_base
BASE_MAKE = BUILD_DIR=$(abspath $(BASE)) $(MAKE) --no-print-directory BUILD=$(BASE)
ifeq ($(BUILD),$(BASE))
RTL_DIR := $(BASE)/rtl
else
RTL_DIR := rtl
endif

YOSYS ?= yosys
OPENROAD ?= openroad
OPENROAD_RUN = $(OPENROAD) -no_init -no_splash -exit
TIME = /usr/bin/time -f "%e s elapsed, %M kB peak"

RTL := $(sort $(wildcard $(RTL_DIR)/*.sv))
SDC := constraints/func.sdc constraints/shift.sdc constraints/common.sdc

.PHONY: all synth floorplan place ci-flow check-floorplan place-image place-congestion base-rtl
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
	RTL_DIR=$(abspath $(RTL_DIR)) $(TIME) -o $(BUILD)/1_synth.time $(YOSYS) -q -l $(BUILD)/1_synth.log -c flow/synth.tcl \
		|| { tail -n 20 $(BUILD)/1_synth.log; exit 1; }
	@cat $(BUILD)/1_synth_cells.txt $(BUILD)/1_synth.time

# The RTL of the layout's base
base-rtl: $(BASE)/rtl/ready
$(BASE)/rtl/ready: $(wildcard rtl/*.sv) eco/rtl_repairs.patch
	rm -rf $(BASE)/rtl
	mkdir -p $(BASE)/rtl
	cp rtl/*.sv $(BASE)/rtl/
	patch -R -p1 -s -d $(BASE) --no-backup-if-mismatch -r - < eco/rtl_repairs.patch
	@touch $@

# The layout's stages run in the base's folder
ifeq ($(BUILD),$(BASE))
floorplan: $(BUILD)/2_floorplan.odb
place: $(BUILD)/3_place.odb
place-image: $(BUILD)/3_place.png
place-congestion: $(BUILD)/3_place_congestion.log
scan: $(BUILD)/3_scan.odb
cts: $(BUILD)/4_cts.odb
grt: $(BUILD)/5_1_grt.odb
route: $(BUILD)/5_route.odb
ci-flow: place
	$(OPENROAD_RUN) flow/check_flow.tcl > $(BUILD)/3_place_check.log 2>&1 || \
		{ grep '^FAIL\|failures' $(BUILD)/3_place_check.log; exit 1; }
	@tail -n 1 $(BUILD)/3_place_check.log
else
floorplan place place-image place-congestion scan cts grt route: base-rtl
	$(BASE_MAKE) $@
# CI also takes the repaired RTL's synthesis, which the function checks and
# the patch read
ci-flow: base-rtl $(BUILD)/1_synth.v
	$(BASE_MAKE) $@
$(BASE)/3_place.odb $(BASE)/3_scan.odb $(BASE)/5_route.odb: base-rtl FORCE
	$(BASE_MAKE) $@
endif

# Floorplan, pins, taps and power grid
$(BUILD)/2_floorplan.odb: $(STAMPS)/floorplan
	$(TIME) -o $(BUILD)/2_floorplan.time $(OPENROAD_RUN) flow/floorplan.tcl > $(BUILD)/2_floorplan.log 2>&1 \
		|| { tail -n 20 $(BUILD)/2_floorplan.log; exit 1; }
	@cat $(BUILD)/2_floorplan.txt $(BUILD)/2_floorplan.time

# Global placement with repair, and detailed placement
$(BUILD)/3_place.odb: $(STAMPS)/place
	$(TIME) -o $(BUILD)/3_place.time $(OPENROAD_RUN) flow/place.tcl > $(BUILD)/3_place.log 2>&1 \
		|| { tail -n 20 $(BUILD)/3_place.log; exit 1; }
	@cat $(BUILD)/3_place.txt $(BUILD)/3_place.time

$(BUILD)/3_place.png: $(BUILD)/3_place.odb flow/image.tcl
	QT_QPA_PLATFORM=offscreen $(OPENROAD_RUN) flow/image.tcl > $(BUILD)/3_place_image.log 2>&1

$(BUILD)/3_place_congestion.log: $(BUILD)/3_place.odb flow/congestion.tcl
	$(OPENROAD_RUN) flow/congestion.tcl > $@.tmp 2>&1 || { tail -n 20 $@.tmp; exit 1; }
	@mv $@.tmp $@
	@sed -n '/^Layer  *Resource/,/^Total/p' $@

FLOORPLAN_DB ?= $(BASE)/3_place.odb
check-floorplan: $(if $(filter $(BASE)/3_place.odb,$(FLOORPLAN_DB)),place)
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

$(BUILD)/3_scan.odb: $(STAMPS)/scan
	$(OPENROAD_RUN) flow/scan.tcl > $(BUILD)/3_scan.log 2>&1 \
		|| { tail -n 20 $(BUILD)/3_scan.log; exit 1; }
	@cat $(BUILD)/3_scan.txt

# Both checks take the final views once they exist
SCAN_NETLIST ?= $(firstword $(wildcard $(BUILD)/6_final.v) $(BASE)/3_scan.v)
check-scan: $(if $(filter $(BASE)/3_scan.v,$(SCAN_NETLIST)),scan)
	python3 scripts/check_scan.py $(SCAN_NETLIST) --chains $(firstword $(wildcard $(BUILD)/scan_chains.txt) $(BASE)/scan_chains.txt)

TARGETS_DB ?= $(firstword $(wildcard $(BUILD)/6_final.odb) $(BASE)/3_scan.odb)
check-targets: $(if $(filter $(BASE)/3_scan.odb,$(TARGETS_DB)),scan)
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

# The routed database and extraction that the eco stage starts from: the
# functional patch of the routed base
ECO_STAGE_START ?= 5_2_patch
$(STAMPS)/eco: $(BUILD)/$(ECO_STAGE_START).odb $(BUILD)/$(ECO_STAGE_START).spef flow/setup.tcl flow/report.tcl flow/eco.tcl flow/eco_nets.tcl \
		flow/eco_repair.tcl flow/eco_route.tcl flow/extract.tcl eco/setup.tcl eco/place.tcl eco/repair.tcl eco/route.tcl eco/held.tcl \
		eco/figures.tcl eco/clock_trim.txt $(SDC) FORCE
	$(stamp)

$(STAMPS)/final: $(BUILD)/5_3_eco.odb flow/setup.tcl flow/report.tcl flow/finish.tcl flow/extract.tcl FORCE
	$(stamp)

# Clock trees and timing repair at both corners
$(BUILD)/4_cts.odb: $(STAMPS)/cts
	$(TIME) -o $(BUILD)/4_cts.time $(OPENROAD_RUN) flow/clock.tcl > $(BUILD)/4_cts.log 2>&1 \
		|| { tail -n 20 $(BUILD)/4_cts.log; exit 1; }
	@cat $(BUILD)/4_cts.txt $(BUILD)/4_cts.time

# Global routing and repair on its parasitics
$(BUILD)/5_1_grt.odb: $(STAMPS)/grt
	$(TIME) -o $(BUILD)/5_1_grt.time $(OPENROAD_RUN) flow/global_route.tcl > $(BUILD)/5_1_grt.log 2>&1 \
		|| { tail -n 20 $(BUILD)/5_1_grt.log; exit 1; }
	@cat $(BUILD)/5_1_grt.txt $(BUILD)/5_1_grt.time

# Detailed routing and fill
$(BUILD)/5_route.odb: $(STAMPS)/route
	$(TIME) -o $(BUILD)/5_route.time $(OPENROAD_RUN) flow/route.tcl > $(BUILD)/5_route.log 2>&1 \
		|| { tail -n 20 $(BUILD)/5_route.log; exit 1; }
	@cat $(BUILD)/5_route.txt $(BUILD)/5_route.time

# Extraction of the routed wires, in a session of its own
$(BUILD)/5_route.spef: $(STAMPS)/route_extract
	EXTRACT_STAGE=5_route $(OPENROAD_RUN) flow/extract.tcl > $(BUILD)/5_route_extract.log 2>&1 \
		|| { tail -n 20 $(BUILD)/5_route_extract.log; exit 1; }
	@cat $(BUILD)/5_route.extracted.txt

# Routing of an ECO's changed nets with every other wire held (eco/route.tcl),
# in up to ECO_HELD_ATTEMPTS attempts: each one that stops adds the nets that
# the router found in its way (from its violation report or its checker's,
# run on the spliced database) or the nets over a pin that it could not
# reach (DRT-1231), by name, to the next. The in-way list grows from attempt
# to attempt. Only if every attempt fails are all signal nets routed again
# (flow/eco_route.tcl), and the reason is printed. A repair that listed no
# net keeps its database as it is. The frozen flow's eco stage and the
# kit-update ECO (eco/eco.mk) both use it.
# $(call held_route,build folder,stage,environment)
ECO_HELD_ATTEMPTS := 1 2 3
define held_route
	@rm -f $(1)/$(2).odb $(1)/$(2).blocked $(1)/$(2).in_way $(1)/$(2).in_way_all $(1)/$(2).route.txt \
		$(1)/$(2)_held_*.log $(1)/$(2)_held_*.time $(1)/$(2)_all.log $(1)/$(2)_all.time
	@if ! grep -q . $(1)/$(2).nets; then \
		echo "eco route: the repair listed no net to route; its database stands"; \
		cp $(1)/$(2)_repaired.odb $(1)/$(2).odb; \
	else \
	routed=0; for attempt in $(ECO_HELD_ATTEMPTS); do \
		log=$(1)/$(2)_held_$$attempt; \
		$(3) BUILD_DIR=$(1) ECO_STAGE=$(2) ECO_ROUTE_STEP=prepare $(OPENROAD_RUN) eco/route.tcl > $$log.prepare.log 2>&1 \
			|| { tail -n 20 $$log.prepare.log; exit 1; }; \
		grep 'ECO route prepare' $$log.prepare.log; \
		if $(3) BUILD_DIR=$(1) ECO_STAGE=$(2) ECO_ROUTE_STEP=scratch $(TIME) -o $$log.time $(OPENROAD_RUN) eco/route.tcl > $$log.log 2>&1; then \
			cat $$log.time; \
			if $(3) BUILD_DIR=$(1) ECO_STAGE=$(2) ECO_ROUTE_STEP=splice $(TIME) -o $$log.splice.time $(OPENROAD_RUN) eco/route.tcl > $$log.splice.log 2>&1; then \
				echo "eco route: attempt $$attempt routed the changes with every other wire held"; cat $$log.splice.time; \
				routed=1; break; \
			fi; \
			if [ -s $(1)/$(2).in_way ]; then \
				echo "eco route: attempt $$attempt: the checker found violations with $$(grep -c . $(1)/$(2).in_way) held nets in them"; \
				grep 'ECO route splice' $$log.splice.log | tail -n 2; continue; \
			fi; \
			echo "eco route: attempt $$attempt failed in the splice with no held net to add:"; \
			grep 'ERROR\|^Error' $$log.splice.log | tail -n 3; break; \
		fi; \
		pin=$$(grep 'DRT-1231' $$log.log | grep -o '[^ ]*/[^ ().]*' | head -n 1); \
		if [ -n "$$pin" ]; then \
			echo "eco route: attempt $$attempt stopped at $$pin without an access point (DRT-1231)"; \
			echo "$$pin" >> $(1)/$(2).blocked; \
		elif [ -s $(1)/$(2).in_way ]; then \
			echo "eco route: attempt $$attempt left violations with $$(grep -c . $(1)/$(2).in_way) held nets in them"; \
			grep 'ECO route scratch' $$log.log | tail -n 1; \
		else \
			echo "eco route: attempt $$attempt failed with no held net or blocked pin to add:"; \
			grep 'ERROR\|^Error' $$log.log | tail -n 3; break; \
		fi; \
	done; \
	if [ $$routed = 0 ]; then \
		echo "eco route: the changes could not be routed with the other wires held; every signal net is routed again"; \
		$(3) BUILD_DIR=$(1) ECO_STAGE=$(2) ECO_ROUTE=all $(TIME) -o $(1)/$(2)_all.time $(OPENROAD_RUN) flow/eco_route.tcl \
			> $(1)/$(2)_all.log 2>&1 || { tail -n 20 $(1)/$(2)_all.log; exit 1; }; \
		cat $(1)/$(2)_all.time; \
	fi; \
	fi
	@cat $(1)/$(2).route.txt 2>/dev/null || true
endef

# Routing of threshold swaps or a few changes over the standing wires
# (flow/eco_route.tcl), as the kit-update ECO's threshold round uses it. A
# pin left without access (DRT-1231) adds the nets around it to the next
# attempt. Where they all fail, every signal net is routed
# again, and the reason is printed. route-05's second attempt stalled at 460
# violations after 3,810 s, so one attempt is made before the fallback. The
# repair tries threshold swaps first, which need no routing. A fresh
# extraction gives the stage's figures.
# Above ECO_CHANGES_MAX_NETS listed nets the attempt is not made: route-05's
# attempts at 675 and 763 nets each ran about 50 minutes and failed, while a
# few dozen nets route in minutes.
# $(call eco_route,stage,build folder,environment)
ECO_ATTEMPTS := 1
ECO_CHANGES_MAX_NETS := 200
define eco_route
	@rm -f $(2)/$(1).odb $(2)/$(1).blocked
	@routed=0; listed=$$(grep -c . $(2)/$(1).nets || true); attempts="$(ECO_ATTEMPTS)"; \
	if [ $$listed -gt $(ECO_CHANGES_MAX_NETS) ]; then \
		echo "eco route: $$listed nets listed, more than $(ECO_CHANGES_MAX_NETS); no attempt over the standing wires"; attempts=""; \
	fi; \
	for attempt in $$attempts; do \
		log=$(2)/$(1)_changes_$$attempt.log; \
		if $(3) BUILD_DIR=$(2) ECO_STAGE=$(1) ECO_ROUTE=changes $(TIME) -o $(2)/$(1)_changes_$$attempt.time \
			$(OPENROAD_RUN) flow/eco_route.tcl > $$log 2>&1; then routed=1; break; fi; \
		pin=$$(grep 'DRT-1231' $$log | grep -o '[^ ]*/[^ ().]*' | head -n 1); \
		if [ -z "$$pin" ]; then \
			echo "eco route: attempt $$attempt failed without a blocked pin:"; grep 'ERROR\|^Error' $$log | tail -n 3; break; \
		fi; \
		echo "eco route: attempt $$attempt stopped at $$pin without an access point (DRT-1231)"; \
		echo "$$pin" >> $(2)/$(1).blocked; \
	done; \
	if [ $$routed = 0 ]; then \
		echo "eco route: the changes could not be routed over the standing wires; every signal net is routed again"; \
		$(3) BUILD_DIR=$(2) ECO_STAGE=$(1) ECO_ROUTE=all $(TIME) -o $(2)/$(1)_all.time $(OPENROAD_RUN) flow/eco_route.tcl \
			> $(2)/$(1)_all.log 2>&1 || { tail -n 20 $(2)/$(1)_all.log; exit 1; }; \
	fi
endef

# Figures of a stage in each mode at each corner, each in a session of its
# own as sign-off times them (eco/figures.tcl), on STAGE.odb and STAGE.spef
# $(call mode_figures,build folder,stage,environment)
define mode_figures
	for mode in func shift; do \
		for corner in ss ff; do \
			$(3) BUILD_DIR=$(1) FIGURES_STAGE=$(2) ECO_MODE=$$mode ECO_CORNER=$$corner $(OPENROAD_RUN) eco/figures.tcl \
				> $(1)/$(2)_$${mode}_$$corner.log 2>&1 \
				|| { tail -n 20 $(1)/$(2)_$${mode}_$$corner.log; exit 1; }; \
		done; \
		cat $(1)/$(2).$$mode.ss.txt $(1)/$(2).$$mode.ff.txt > $(1)/$(2).$$mode.txt; \
	done
endef

# Functional patch of the routed base to the repaired RTL: the base's routed
# netlist and the repaired RTL's synthesis are compared endpoint by endpoint
# (eco/functional_patch.py, which proves the patched netlist equal to the
# synthesis), and the edits are placed into the base's free sites
# (eco/functional_patch.tcl); the block is then routed again in detail on the
# base's guides (eco/patch_route.tcl). The base's database is copied in as
# 5_2_base, and the routing step compares every net's wires with it.
PATCH_LIBERTY = $(foreach vt,L SL,$(foreach group,AO_$(vt)VT_SS_nldm_211120.lib.gz INVBUF_$(vt)VT_SS_nldm_220122.lib.gz \
	OA_$(vt)VT_SS_nldm_211120.lib.gz SIMPLE_$(vt)VT_SS_nldm_211120.lib.gz SEQ_$(vt)VT_SS_nldm_220123.lib,\
	$(FLOW_HOME)/platforms/asap7/lib/NLDM/asap7sc7p5t_$(group)))

$(STAMPS)/patch: $(BASE)/5_route.odb $(BUILD)/1_synth.v flow/setup.tcl flow/report.tcl flow/extract.tcl \
		eco/netlist_dump.tcl eco/functional_patch.py eco/functional_patch.tcl eco/patch_route.tcl eco/place.tcl \
		eco/held.tcl FORCE
	$(stamp)

.PHONY: patch
patch: $(BUILD)/5_2_patch.odb
$(BUILD)/5_2_patch.odb: $(STAMPS)/patch
	cp $(BASE)/5_route.odb $(BUILD)/5_2_base.odb
	cp $(BASE)/scan_chains.txt $(BUILD)/scan_chains.txt
	NETLIST_DB=$(BUILD)/5_2_base.odb NETLIST_DUMP=$(BUILD)/5_2_patch.base.dump $(OPENROAD_RUN) eco/netlist_dump.tcl \
		> $(BUILD)/5_2_patch_dump.log 2>&1 || { tail -n 20 $(BUILD)/5_2_patch_dump.log; exit 1; }
	NETLIST_VERILOG=$(BUILD)/1_synth.v NETLIST_DUMP=$(BUILD)/5_2_patch.synth.dump $(OPENROAD_RUN) eco/netlist_dump.tcl \
		>> $(BUILD)/5_2_patch_dump.log 2>&1 || { tail -n 20 $(BUILD)/5_2_patch_dump.log; exit 1; }
	$(TIME) -o $(BUILD)/5_2_patch_compute.time python3 eco/functional_patch.py $(BUILD)/5_2_patch.base.dump \
		$(BUILD)/5_2_patch.synth.dump --liberty $(PATCH_LIBERTY) --out $(BUILD)/5_2_patch > $(BUILD)/5_2_patch_compute.log 2>&1 \
		|| { tail -n 20 $(BUILD)/5_2_patch_compute.log; exit 1; }
	@grep -v '^functional_patch:   ' $(BUILD)/5_2_patch_compute.log | tail -n 6
	BUILD_DIR=$(BUILD) ECO_STAGE=5_2_patch ECO_START_STAGE=5_2_base $(TIME) -o $(BUILD)/5_2_patch.time \
		$(OPENROAD_RUN) eco/patch_route.tcl > $(BUILD)/5_2_patch.log 2>&1 || { tail -n 20 $(BUILD)/5_2_patch.log; exit 1; }
	@cat $(BUILD)/5_2_patch.time
	@cat $(BUILD)/5_2_patch.txt $(BUILD)/5_2_patch.route.txt
	EXTRACT_STAGE=5_2_patch $(OPENROAD_RUN) flow/extract.tcl > $(BUILD)/5_2_patch_extract.log 2>&1 \
		|| { tail -n 20 $(BUILD)/5_2_patch_extract.log; exit 1; }
	@cat $(BUILD)/5_2_patch.extracted.txt
$(BUILD)/5_2_patch.spef: $(BUILD)/5_2_patch.odb ;

# Rounds of an eco stage. Each round repairs the routed database that the
# round before left (the first, the stage's start), routes its changes with
# every other wire held, extracts them, and lists the endpoints that each
# mode reads under the repair's 7 ps of hold at FF (eco/figures.tcl). The
# wires routed in a round can take back the hold that its delay cells gave:
# in route-10, op_pc nets routed again beside u_lookup.op_fields_held[37]
# left it at +5.9 ps. While any endpoint is listed, another round repairs
# the last one's routed database, up to ECO_ROUNDS rounds in all. The stage
# fails, listing them, if any endpoint is still under ECO_HOLD_FLOOR_PS
# after the last round, and prints those left between that and 7 ps. Its
# database and extraction are the last round's, under the stage's name.
# Each round is a make of its own (the round target), with ROUND, ROUND_START
# and ROUND_SHORT (the list of the round before) set.
# $(call eco_rounds,build folder,stage,start stage,round target)
ECO_ROUNDS := 1 2 3
ECO_HOLD_FLOOR_PS := 6
ECO_ROUND_MAKE = $(MAKE) --no-print-directory
define eco_rounds
	@rm -f $(1)/$(2).* $(1)/$(2)_*
	@start=$(3); short=; for round in $(ECO_ROUNDS); do \
		echo "eco rounds: round $$round of $(2), from $$start"; \
		$(ECO_ROUND_MAKE) $(4) ROUND=$(2)_$$round ROUND_START=$$start ROUND_SHORT=$$short || exit 1; \
		short=$(1)/$(2)_$$round.hold_short.txt; \
		printf "round %s from %s: %d delay cells; hold at FF after its routing %s ps (func), %s ps (shift); %d endpoints under 7 ps\n" \
			$$round $$start $$(grep -c '^ECO hold .* -> ' $(1)/$(2)_$$round.repair.txt) \
			$$(awk '/worst hold slack ff/ { print $$(NF - 1) }' $(1)/$(2)_$$round.func.ff.txt) \
			$$(awk '/worst hold slack ff/ { print $$(NF - 1) }' $(1)/$(2)_$$round.shift.ff.txt) \
			$$(grep -c . $$short) >> $(1)/$(2).rounds.txt; \
		start=$(2)_$$round; \
		grep -q . $$short || break; \
	done; \
	cat $(1)/$(2).rounds.txt; \
	awk -v floor=$(ECO_HOLD_FLOOR_PS) '{ \
		if ($$3 < floor) { under = 1; print "eco rounds: " $$1 " " $$2 " " $$3 " ps of hold at FF, under " floor " ps" } \
		else { print "eco rounds: " $$1 " " $$2 " " $$3 " ps of hold at FF, left between " floor " and 7 ps" } \
		} END { exit under }' $$short \
		|| { echo "eco rounds: $(2) fails: hold at FF is under $(ECO_HOLD_FLOOR_PS) ps after round $${start##*_}"; exit 1; }; \
	cp $(1)/$$start.spef $(1)/$(2).spef; \
	cp $(1)/$$start.odb $(1)/$(2).odb.tmp; \
	mv $(1)/$(2).odb.tmp $(1)/$(2).odb; \
	echo "eco rounds: $(2) is $$start"
endef

# Repair on the extracted parasitics (flow/eco.tcl, with the kit-update
# ECO's repair and placement), then routing of its changes with every other
# wire held, and a fresh extraction with the figures of each mode and
# corner, in rounds (eco_rounds)
FROZEN_ECO_ENV = ECO_KIT=none
eco: $(BUILD)/5_3_eco.odb
$(BUILD)/5_3_eco.odb: $(STAMPS)/eco
	$(call eco_rounds,$(BUILD),5_3_eco,$(ECO_STAGE_START),eco-round)

.PHONY: eco-round
eco-round:
	$(FROZEN_ECO_ENV) ECO_START_STAGE=$(ROUND_START) ECO_STAGE=$(ROUND) ECO_HOLD_SHORT=$(ROUND_SHORT) \
		$(TIME) -o $(BUILD)/$(ROUND).time $(OPENROAD_RUN) flow/eco.tcl > $(BUILD)/$(ROUND).log 2>&1 \
		|| { tail -n 20 $(BUILD)/$(ROUND).log; exit 1; }
	@grep -h '^ECO \(before\|electrical\|cells\|nets\|setup\|hold\)' $(BUILD)/$(ROUND).log; cat $(BUILD)/$(ROUND).time
	$(call held_route,$(BUILD),$(ROUND),$(FROZEN_ECO_ENV) ECO_START_STAGE=$(ROUND_START))
	EXTRACT_STAGE=$(ROUND) $(OPENROAD_RUN) flow/extract.tcl > $(BUILD)/$(ROUND)_extract.log 2>&1 \
		|| { tail -n 20 $(BUILD)/$(ROUND)_extract.log; exit 1; }
	$(call mode_figures,$(BUILD),$(ROUND),$(FROZEN_ECO_ENV))
	@cat $(BUILD)/$(ROUND).extracted.txt $(BUILD)/$(ROUND).func.txt $(BUILD)/$(ROUND).shift.txt
	@cat $(BUILD)/$(ROUND).func.hold_short.txt $(BUILD)/$(ROUND).shift.hold_short.txt > $(BUILD)/$(ROUND).hold_short.txt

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

# Hand-off views of each design, from its final database and its own final
# extraction at SS and FF. The timing models are written one corner a
# session, from constraints without set_driving_cell, and the ECO's with the
# updated kit. The views are then read back on a top stub, and their arcs
# compared with the block's own timing.
HANDOFF_DESIGNS ?= grimma_tc grimma_tc_eco
HANDOFF_ROOT ?= build
HANDOFF_FINAL = 6_final.odb 6_final.def 6_final.gds 6_final_ss.spef 6_final_ff.spef
HANDOFF_CORNERS = ss ff
handoff_kit = $(if $(filter %_eco,$(1)),eco/kit.tcl)
handoff_env = BUILD_DIR=$(HANDOFF_ROOT)/$(1) HANDOFF_NAME=$(1) HANDOFF_KIT=$(call handoff_kit,$(1))

# The ECO's views are built only from its finished run
ifneq ($(filter handoff,$(MAKECMDGOALS)),)
handoff_missing := $(foreach design,$(filter-out $(DESIGN),$(HANDOFF_DESIGNS)),$(foreach file,$(HANDOFF_FINAL),\
	$(if $(wildcard $(HANDOFF_ROOT)/$(design)/$(file)),,$(HANDOFF_ROOT)/$(design)/$(file))))
ifneq ($(strip $(handoff_missing)),)
$(error handoff: missing $(strip $(handoff_missing)); finish that design's run first, or give HANDOFF_DESIGNS=$(DESIGN))
endif
endif

# Read-back of one design's views, each corner in sessions of its own
define handoff_check
	@mkdir -p $(HANDOFF_ROOT)/$(1)/handoff/check
	@for corner in $(HANDOFF_CORNERS); do \
		for side in block model; do \
			log=$(HANDOFF_ROOT)/$(1)/handoff/check/$${corner}_$$side.log; \
			$(call handoff_env,$(1)) HANDOFF_CORNER=$$corner HANDOFF_SIDE=$$side $(TIME) -o $$log.time \
				$(OPENROAD_RUN) scripts/check_handoff.tcl > $$log 2>&1 \
				|| { grep '^MISS\|^Error\|^ERROR' $$log | head -n 20; sed -n '/^port /,$$p' $$log; exit 1; }; \
		done; \
		sed -n '/^$(1) at /,$$p' $$log; \
	done
endef

.PHONY: handoff handoff-check handoff-check-case
handoff: $(HANDOFF_DESIGNS:%=$(HANDOFF_ROOT)/%/handoff/manifest.txt)

$(HANDOFF_ROOT)/%/handoff/manifest.txt: $(if $(filter build,$(HANDOFF_ROOT)),$(BUILD)/6_final.gds) FORCE
	@for file in $(HANDOFF_FINAL:%=$(HANDOFF_ROOT)/$*/%) $(call handoff_kit,$*); do \
		[ -f $$file ] || { echo "handoff: no $$file for the views of $*"; exit 1; }; \
	done
	rm -rf $(@D)
	@mkdir -p $(@D)/model_constraints
	cp $(HANDOFF_ROOT)/$*/6_final.odb $(@D)/$*.odb
	cp $(HANDOFF_ROOT)/$*/6_final.def $(@D)/$*.def
	cp $(HANDOFF_ROOT)/$*/6_final.gds $(@D)/$*.gds
	for corner in $(HANDOFF_CORNERS); do cp $(HANDOFF_ROOT)/$*/6_final_$$corner.spef $(@D)/$*_$$corner.spef; done
	cp $(SDC) $(@D)/
	grep -v '^set_driving_cell' constraints/common.sdc > $(@D)/model_constraints/common.sdc
	cp constraints/func.sdc $(@D)/model_constraints/
	$(TIME) -o $(@D)/abstract.time $(OPENROAD) -python -no_splash -exit flow/abstract.py $(@D)/$*.odb $(@D)/$*.lef \
		> $(@D)/abstract.log 2>&1 || { tail -n 20 $(@D)/abstract.log; exit 1; }
	@tail -n 1 $(@D)/abstract.log
	for corner in $(HANDOFF_CORNERS); do \
		$(call handoff_env,$*) HANDOFF_CORNER=$$corner \
			$(TIME) -o $(@D)/$$corner.time $(OPENROAD_RUN) flow/handoff.tcl > $(@D)/$$corner.log 2>&1 \
			|| { tail -n 20 $(@D)/$$corner.log; exit 1; }; \
	done
	$(call handoff_check,$*)
	cd $(@D) && sha256sum $*.* $*_* *.sdc model_constraints/* > manifest.txt.tmp && mv manifest.txt.tmp manifest.txt
	@ls -l $(@D)

handoff-check: $(HANDOFF_DESIGNS:%=$(HANDOFF_ROOT)/%/handoff/check/passed)

$(HANDOFF_ROOT)/%/handoff/check/passed: FORCE
	$(call handoff_check,$*)
	@touch $@

# The checks seen to fail: the read-back on the SS model with one setup arc
# 50 ps late, and the abstract on a database with a shape in an M7 channel
HANDOFF_CASE = $(HANDOFF_ROOT)/$(DESIGN)/handoff/check/shifted_ss
HANDOFF_SHAPE_CASE = $(HANDOFF_ROOT)/$(DESIGN)/handoff/check/channel_shape
handoff-check-case:
	python3 tests/cases/shifted_arc.py $(HANDOFF_ROOT)/$(DESIGN)/handoff/$(DESIGN)_ss.lib 'fetch_pc[0]' 50 $(HANDOFF_CASE).lib
	@if $(call handoff_env,$(DESIGN)) HANDOFF_CORNER=ss HANDOFF_SIDE=model HANDOFF_LIB=$(HANDOFF_CASE).lib \
		$(OPENROAD_RUN) scripts/check_handoff.tcl > $(HANDOFF_CASE).log 2>&1; then \
		echo "handoff-check-case: the shifted arc passed the read-back"; exit 1; \
	fi
	@sed -n '/^$(DESIGN) at /,$$p' $(HANDOFF_CASE).log
	@grep -q '^fetch_pc\[0\] *setup *rise .*MISS$$' $(HANDOFF_CASE).log \
		|| { echo "handoff-check-case: the read-back failed, but not on the shifted arc"; exit 1; }
	@echo "handoff-check-case: the read-back fails on the shifted arc, as it must"
	$(OPENROAD) -python -no_splash -exit tests/cases/channel_shape.py $(HANDOFF_ROOT)/$(DESIGN)/handoff/$(DESIGN).odb \
		$(HANDOFF_SHAPE_CASE).odb
	@if $(OPENROAD) -python -no_splash -exit flow/abstract.py $(HANDOFF_SHAPE_CASE).odb $(HANDOFF_SHAPE_CASE).lef \
		> $(HANDOFF_SHAPE_CASE).log 2>&1; then \
		echo "handoff-check-case: the abstract took a shape in a channel"; exit 1; \
	fi
	@grep '^MISS\|^abstract' $(HANDOFF_SHAPE_CASE).log
	@grep -q '^MISS VDD has an M7 shape' $(HANDOFF_SHAPE_CASE).log \
		|| { echo "handoff-check-case: the abstract failed, but not on the channel shape"; exit 1; }
	@rm -f $(HANDOFF_SHAPE_CASE).odb
	@echo "handoff-check-case: the abstract refuses the shape in the channel, as it must"

SIGNOFF_OUT := build/signoff/$(DESIGN)
# --record renews runs/signoff.csv from a run whose figures moved; --release
# applies the release bars. Both are given on make's command line.
SIGNOFF_FLAGS ?=
export SIGNOFF_FLAGS

# Sign-off of the whole flow, then the project's own checks, then the
# kit-update ECO and its sign-off. Every check runs even when an earlier one
# fails, and the target fails if any did.
signoff: final
	@status=0; \
	signoff run signoff/$(DESIGN).toml --out $(SIGNOFF_OUT) -j $(THREADS) $(SIGNOFF_FLAGS) || status=1; \
	$(OPENROAD) -python -no_splash -exit scripts/check_floorplan.py $(BASE)/3_place.odb || status=1; \
	$(OPENROAD) -python -no_splash -exit scripts/check_targets.py $(BUILD)/6_final.odb || status=1; \
	python3 scripts/check_scan.py $(BUILD)/6_final.v || status=1; \
	python3 scripts/check_xprop.py $(BUILD)/6_final.v || status=1; \
	$(MAKE) eco-signoff || status=1; \
	exit $$status

# Kit update and the kit-update ECO on the frozen design
include eco/kit.mk eco/eco.mk
