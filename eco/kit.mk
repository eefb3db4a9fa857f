# Updated kit of the kit-update ECO, and its check of banned instances

KIT_DIR ?= build/kit
KIT_PLATFORM ?= $(or $(FLOW_HOME),/opt/orfs/flow)/platforms/asap7
KIT_SOURCES = $(KIT_PLATFORM)/setRC.tcl $(KIT_PLATFORM)/rcx_patterns.rules \
	$(KIT_PLATFORM)/lef/asap7_tech_1x_201209.lef $(KIT_PLATFORM)/lef/asap7sc7p5t_28_SL_1x_220121a.lef \
	$(sort $(wildcard $(KIT_PLATFORM)/lib/NLDM/asap7sc7p5t_*VT_*_nldm_2*.lib*))

.PHONY: kit check-banned test-eco-checks

$(STAMPS)/kit: eco/kit_update.py $(KIT_SOURCES) FORCE
	$(stamp)

kit: $(KIT_DIR)/kit_update.txt
$(KIT_DIR)/kit_update.txt: $(STAMPS)/kit
	python3 eco/kit_update.py $(KIT_DIR) --platform $(KIT_PLATFORM)

# A database is read in OpenROAD, a netlist in plain Python
BANNED_DB ?= build/grimma_tc_eco/6_final.odb
check-banned: $(KIT_DIR)/kit_update.txt
	$(if $(filter %.odb,$(BANNED_DB)),$(OPENROAD) -python -no_splash -exit,python3) \
		eco/check_banned.py $(BANNED_DB) --banned $(KIT_DIR)/banned_cells.txt

# Broken kits and netlists from tests/cases must fail, the installed kit and a clean netlist pass
test-eco-checks:
	python3 eco/test_eco_checks.py
