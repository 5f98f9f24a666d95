# Kit views shared by synthesis and layout: the cells, the nine SRAMs and the pad ring

KIT_DIR := $(FLOW_HOME)/platforms/ihp-sg13g2
SRAM_DIR := $(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram

# The platform lacks the 256x32 tag array, so its views come from the kit itself
SRAM_MACROS := RM_IHPSG13_1P_512x64_c2_bm_bist RM_IHPSG13_1P_256x64_c2_bm_bist RM_IHPSG13_1P_256x32_c2_bm_bist
sram_view = $(firstword $(wildcard $(KIT_DIR)/$(1)/$(2)) $(SRAM_DIR)/$(1)/$(2))

SRAM_LEFS := $(foreach m,$(SRAM_MACROS),$(call sram_view,lef,$(m).lef))
SRAM_SLOW_LIBS := $(foreach m,$(SRAM_MACROS),$(call sram_view,lib,$(m)_slow_1p08V_125C.lib))
SRAM_FAST_LIBS := $(foreach m,$(SRAM_MACROS),$(call sram_view,lib,$(m)_fast_1p32V_m55C.lib))
SRAM_TYP_LIBS := $(foreach m,$(SRAM_MACROS),$(call sram_view,lib,$(m)_typ_1p20V_25C.lib))

CELL_SLOW_LIB := $(KIT_DIR)/lib/sg13g2_stdcell_slow_1p08V_125C.lib
PAD_SLOW_LIB := $(KIT_DIR)/lib/sg13g2_io_slow_1p08V_3p0V_125C.lib
KIT_LEFS := $(KIT_DIR)/lef/sg13g2_tech.lef $(KIT_DIR)/lef/sg13g2_stdcell.lef
PAD_LEFS := $(KIT_DIR)/lef/sg13g2_io.lef $(KIT_DIR)/lef/bondpad_70x70.lef

# Cells that synthesis and repair leave alone (the platform's list)
KIT_DONT_USE := sg13g2_lgcp_1 sg13g2_sighold sg13g2_slgcp_1 sg13g2_dfrbp_2
