# ASAP7 views shared by every level
PLATFORM_DIR := $(FLOW_HOME)/platforms/asap7
LIB_DIR := $(PLATFORM_DIR)/lib/NLDM

TECH_LEF := $(PLATFORM_DIR)/lef/asap7_tech_1x_201209.lef
SRAM_LEF := $(PLATFORM_DIR)/lef/fakeregfile_64x64.lef
SRAM_LIB := $(LIB_DIR)/fakeregfile_64x64.lib

# Vt tags as the cell names end (R, L, SL)
vt_tag = $(patsubst %VT,%,$(1))
cell_lefs = $(foreach vt,$(1),$(PLATFORM_DIR)/lef/asap7sc7p5t_28_$(call vt_tag,$(vt))_1x_220121a.lef)
# The kit's SIMPLE_RVT_FF view of 211120 is a link to a newer one (250407), so
# only the platform's dates are taken, or that view is read twice.
corner_libs = $(foreach vt,$(1),$(sort $(wildcard $(addprefix $(LIB_DIR)/asap7sc7p5t_*_$(vt)_$(2)_nldm_,211120.lib* 220122.lib* 220123.lib*))))

# Flops that the flow maps to but that have no scan twin, besides the
# platform's own list
DONT_USE_CELLS := *x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* DFFHQx4_ASAP7*
