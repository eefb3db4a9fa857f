# Kit-update ECO of the frozen grimma_tc, in build/grimma_tc_eco

ECO_BUILD := build/grimma_tc_eco
ECO_STAMPS := $(ECO_BUILD)/stamps
ECO_START := build/grimma_tc/6_final.odb
KIT_DIR ?= build/kit
ECO_KIT = $(KIT_DIR)/kit_update.txt $(KIT_DIR)/banned_cells.txt $(KIT_DIR)/setRC.tcl \
	$(KIT_DIR)/rcx_patterns.rules $(KIT_DIR)/lef/asap7_tech_1x_201209.lef
ECO_SCRIPTS = flow/setup.tcl flow/report.tcl eco/setup.tcl eco/kit.tcl
ECO_SDC = constraints/func.sdc constraints/shift.sdc constraints/common.sdc
ECO_ENV = BUILD_DIR=$(ECO_BUILD) KIT_DIR=$(KIT_DIR)

.PHONY: kit-eco eco-start eco-signoff

define eco_stamp
	@mkdir -p $(@D)
	@sha256sum $(filter-out FORCE,$^) | sha256sum > $@.new
	@if cmp -s $@.new $@; then rm $@.new; else mv $@.new $@; fi
endef

# Extraction with the updated rules, then the figures of each mode and corner,
# each in a session of its own as sign-off times them
define eco_figures
	$(ECO_ENV) EXTRACT_STAGE=$(1) $(OPENROAD_RUN) eco/extract.tcl > $(ECO_BUILD)/$(1)_extract.log 2>&1 \
		|| { tail -n 20 $(ECO_BUILD)/$(1)_extract.log; exit 1; }
	$(call mode_figures,$(ECO_BUILD),$(1),$(ECO_ENV))
	cat $(ECO_BUILD)/$(1).banned.txt $(ECO_BUILD)/$(1).func.txt $(ECO_BUILD)/$(1).shift.txt > $(ECO_BUILD)/$(1).figures.txt
endef

# The kit's other files come with its summary
$(filter-out $(KIT_DIR)/kit_update.txt,$(ECO_KIT)): $(KIT_DIR)/kit_update.txt ;

$(ECO_STAMPS)/start: $(ECO_START) $(ECO_KIT) $(ECO_SCRIPTS) eco/extract.tcl eco/figures.tcl $(ECO_SDC) FORCE
	$(eco_stamp)

$(ECO_STAMPS)/repair: $(ECO_BUILD)/7_0_start.odb $(ECO_BUILD)/7_0_start.spef $(ECO_KIT) $(ECO_SCRIPTS) \
		eco/eco.tcl eco/place.tcl eco/repair.tcl flow/eco_repair.tcl eco/route.tcl eco/held.tcl flow/eco_nets.tcl \
		flow/eco_route.tcl eco/extract.tcl eco/figures.tcl $(ECO_SDC) FORCE
	$(eco_stamp)

$(ECO_STAMPS)/touchup: $(ECO_BUILD)/7_1_eco.odb $(ECO_KIT) $(ECO_SCRIPTS) eco/touchup.tcl eco/extract.tcl \
		flow/eco_repair.tcl flow/eco_route.tcl $(ECO_SDC) FORCE
	$(eco_stamp)

$(ECO_STAMPS)/final: $(ECO_BUILD)/7_2_eco.odb $(ECO_KIT) $(ECO_SCRIPTS) eco/finish.tcl eco/extract.tcl \
		eco/figures.tcl $(ECO_SDC) FORCE
	$(eco_stamp)

# The frozen database under the updated kit, before any repair
eco-start: $(ECO_BUILD)/7_0_start.figures.txt
$(ECO_BUILD)/7_0_start.figures.txt: $(ECO_STAMPS)/start
	cp $(ECO_START) $(ECO_BUILD)/7_0_start.odb
	$(call eco_figures,7_0_start)
	@cat $@
$(ECO_BUILD)/7_0_start.odb $(ECO_BUILD)/7_0_start.spef: $(ECO_BUILD)/7_0_start.figures.txt ;

# Swaps and repair, moving no standing cell (eco/eco.tcl), routing of the
# changed nets with every other wire held (held_route in the Makefile,
# eco/route.tcl) and the figures on a fresh extraction, in rounds as in the
# frozen flow's eco stage (eco_rounds in the Makefile). The rounds after the
# first find no banned instance, and may swap no threshold.
$(ECO_BUILD)/7_1_eco.odb: $(ECO_STAMPS)/repair
	$(call eco_rounds,$(ECO_BUILD),7_1_eco,7_0_start,kit-eco-round)

.PHONY: kit-eco-round
kit-eco-round:
	$(ECO_ENV) ECO_START_STAGE=$(ROUND_START) ECO_STAGE=$(ROUND) ECO_HOLD_SHORT=$(ROUND_SHORT) \
		$(TIME) -o $(ECO_BUILD)/$(ROUND).time $(OPENROAD_RUN) eco/eco.tcl > $(ECO_BUILD)/$(ROUND).log 2>&1 \
		|| { tail -n 20 $(ECO_BUILD)/$(ROUND).log; exit 1; }
	@cat $(ECO_BUILD)/$(ROUND).repair.txt $(ECO_BUILD)/$(ROUND).time
	if grep -q . $(ECO_BUILD)/$(ROUND).swapped_cells; then \
		python3 eco/compare_footprints.py $(KIT_PLATFORM)/lef/asap7sc7p5t_28_L_1x_220121a.lef \
			$(KIT_PLATFORM)/lef/asap7sc7p5t_28_SL_1x_220121a.lef --cells $$(cat $(ECO_BUILD)/$(ROUND).swapped_cells); \
	fi
	$(call held_route,$(ECO_BUILD),$(ROUND),$(ECO_ENV) ECO_START_STAGE=$(ROUND_START))
	$(call eco_figures,$(ROUND))
	@cat $(ECO_BUILD)/$(ROUND).func.hold_short.txt $(ECO_BUILD)/$(ROUND).shift.hold_short.txt > $(ECO_BUILD)/$(ROUND).hold_short.txt

# Threshold round on the routed ECO (eco/touchup.tcl): its extraction with
# the updated rules, threshold swaps alone for what the routing moved, and
# the routing step, which applies them and routes no net.
$(ECO_BUILD)/7_2_eco.odb: $(ECO_STAMPS)/touchup
	$(ECO_ENV) EXTRACT_STAGE=7_1_eco $(OPENROAD_RUN) eco/extract.tcl > $(ECO_BUILD)/7_1_eco_extract.log 2>&1 \
		|| { tail -n 20 $(ECO_BUILD)/7_1_eco_extract.log; exit 1; }
	$(ECO_ENV) $(TIME) -o $(ECO_BUILD)/7_2_eco.time $(OPENROAD_RUN) eco/touchup.tcl > $(ECO_BUILD)/7_2_eco.log 2>&1 \
		|| { tail -n 20 $(ECO_BUILD)/7_2_eco.log; exit 1; }
	@grep 'ECO touch-up' $(ECO_BUILD)/7_2_eco.log
	$(call eco_route,7_2_eco,$(ECO_BUILD),KIT_DIR=$(KIT_DIR))

# Final database, DEF, netlist and SPEF, and the figures before and after.
# The rules have one set of coefficients, so the SS and FF parasitics are
# the same extraction under the names that the hand-off reads.
$(ECO_BUILD)/6_final.figures.txt: $(ECO_STAMPS)/final
	$(ECO_ENV) $(OPENROAD_RUN) eco/finish.tcl > $(ECO_BUILD)/6_final.log 2>&1 || { tail -n 20 $(ECO_BUILD)/6_final.log; exit 1; }
	$(call eco_figures,6_final)
	cp $(ECO_BUILD)/6_final.spef $(ECO_BUILD)/6_final_ss.spef
	cp $(ECO_BUILD)/6_final.spef $(ECO_BUILD)/6_final_ff.spef
	@echo "before the repair"; cat $(ECO_BUILD)/7_0_start.figures.txt; echo "after"; cat $@

# GDS, with the kit's cells as instances. As for the frozen design, the
# technology file names its LEFs relative to the DEF's folder.
ECO_LAYOUT_LEFS = $(KIT_DIR)/lef/asap7_tech_1x_201209.lef \
	$(KIT_PLATFORM)/lef/asap7sc7p5t_28_L_1x_220121a.lef $(KIT_PLATFORM)/lef/asap7sc7p5t_28_SL_1x_220121a.lef \
	$(KIT_PLATFORM)/lef/fakeram_256x128.lef $(KIT_PLATFORM)/lef/fakeram_256x64.lef $(KIT_PLATFORM)/lef/fakeram7_256x34.lef
ECO_CELL_GDS = $(KIT_PLATFORM)/gds/asap7sc7p5t_28_L_220121a.gds $(KIT_PLATFORM)/gds/asap7sc7p5t_28_SL_220121a.gds

$(ECO_BUILD)/klayout.lyt: $(KIT_PLATFORM)/KLayout/asap7.lyt $(KIT_DIR)/lef/asap7_tech_1x_201209.lef
	@mkdir -p $(@D)
	python3 $(FLOW_HOME)/util/generate_klayout_tech.py --template $< --output $@ \
		--lef-files $(abspath $(ECO_LAYOUT_LEFS)) --reference-dir $(ECO_BUILD)

kit-eco: $(ECO_BUILD)/6_final.gds
$(ECO_BUILD)/6_final.gds: $(ECO_BUILD)/6_final.figures.txt $(ECO_BUILD)/klayout.lyt
	GDS_ALLOW_EMPTY='fakeram.*' $(KLAYOUT) -zz -rd design_name=$(DESIGN) -rd in_def=$(ECO_BUILD)/6_final.def \
		-rd in_files="$(ECO_CELL_GDS)" -rd seal_file="" -rd out_file=$(ECO_BUILD)/6_final.tmp.gds \
		-rd tech_file=$(ECO_BUILD)/klayout.lyt -rd layer_map="" \
		-r $(FLOW_HOME)/util/def2stream.py > $(ECO_BUILD)/6_final_gds.log 2>&1 \
		|| { tail -n 20 $(ECO_BUILD)/6_final_gds.log; exit 1; }
	@if grep -qi '^warning.*via' $(ECO_BUILD)/6_final_gds.log; then grep -i '^warning.*via' $(ECO_BUILD)/6_final_gds.log | head; exit 1; fi
	@mv $(ECO_BUILD)/6_final.tmp.gds $@
	@ls -l $@

# Sign-off of the ECO, then the count of banned instances. Both run even
# when the first fails, and the target fails if either did.
eco-signoff: kit-eco
	@status=0; \
	signoff run signoff/grimma_tc_eco.toml --out build/signoff/grimma_tc_eco -j 8 $(SIGNOFF_FLAGS) || status=1; \
	$(OPENROAD) -python -no_splash -exit eco/check_banned.py $(ECO_BUILD)/6_final.odb \
		--banned $(KIT_DIR)/banned_cells.txt || status=1; \
	$(OPENROAD) -python -no_splash -exit scripts/check_targets.py $(ECO_BUILD)/6_final.odb || status=1; \
	python3 scripts/check_scan.py $(ECO_BUILD)/6_final.v || status=1; \
	python3 scripts/check_xprop.py $(ECO_BUILD)/6_final.v || status=1; \
	exit $$status
