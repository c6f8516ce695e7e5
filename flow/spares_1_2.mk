# TOP, BUILD, SPARES, METAL_ECO and PYTHON_EXE come from the Makefile
.PHONY: own-spares-1-2 spare-left-tied masks-1-1 masks-1-2

METAL_ECO_MAPPING ?= eco/1_2/mapping.txt
CHECK_SPARES_1_2 = python3 flow/check_spares.py $(SPARES)/plan.txt $(1) --used $(METAL_ECO_MAPPING)
REFUSED_SPARES_1_2 = $(METAL_ECO)/refused

# the spares of the mapping wired as it says, every other spare still tied
own-spares-1-2: $(METAL_ECO)/$(TOP).odb
	$(call CHECK_SPARES_1_2,$(METAL_ECO)/$(TOP).def)

# input B of spare_32_nor2_0 put back on the tie net that held it in 1.1
spare-left-tied: $(METAL_ECO)/$(TOP).odb
	mkdir -p $(REFUSED_SPARES_1_2)
	sed -e 's/ ( spare_32_nor2_0 B )//' -e 's/^\( *- spare_32_low_1 \)/\1( spare_32_nor2_0 B ) /' \
	  $(METAL_ECO)/$(TOP).def > $(REFUSED_SPARES_1_2)/left_tied.def
	! cmp -s $(METAL_ECO)/$(TOP).def $(REFUSED_SPARES_1_2)/left_tied.def
	! $(call CHECK_SPARES_1_2,$(REFUSED_SPARES_1_2)/left_tied.def) > $(REFUSED_SPARES_1_2)/left_tied.txt
	grep '^FAILED' $(REFUSED_SPARES_1_2)/left_tied.txt
	test $$(grep -c '^FAILED' $(REFUSED_SPARES_1_2)/left_tied.txt) -eq 1
	grep -q '^FAILED input B of spare_32_nor2_0 is held by tie cell spare_32_tielo_1, not on _028083_$$' \
	  $(REFUSED_SPARES_1_2)/left_tied.txt
	rm $(REFUSED_SPARES_1_2)/left_tied.def

# masks changed between releases, counted from the GDS layer by layer. The
# spare clusters of 1.1 changed base layers on purpose, and 1.2 must change none.
ASAP7_LAYER_MAP ?= $(or $(PDK_ROOT),/opt/pdk)/asap7/cdslib/asap7_TechLib_10/asap7_TechLib.layermap
MASK_COMPARE = $(PYTHON_EXE) flow/mask_compare.py $(1) $(2) --layer-map $(ASAP7_LAYER_MAP) --threads 4 --report $(3)
MASKS_1_1_REPORT := runs/reports/masks_1_0_1_1.txt
MASKS_1_2_REPORT := runs/reports/masks_1_1_1_2.txt

masks-1-1: $(BUILD)/final/$(TOP).gds $(SPARES)/$(TOP).gds
	$(call MASK_COMPARE,$(BUILD)/final/$(TOP).gds,$(SPARES)/$(TOP).gds,$(MASKS_1_1_REPORT)) --base-expected

masks-1-2: $(SPARES)/$(TOP).gds $(METAL_ECO)/$(TOP).gds
	$(call MASK_COMPARE,$(SPARES)/$(TOP).gds,$(METAL_ECO)/$(TOP).gds,$(MASKS_1_2_REPORT))
