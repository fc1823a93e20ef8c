export DESIGN_NAME = nsg
export DESIGN_NICKNAME = nsg
export PLATFORM = ihp-sg13g2

# SOURCES
# NSG_ROOT and NSG_RTL_FILES come from the project Makefile, as absolute paths.
export VERILOG_FILES = $(NSG_RTL_FILES)
export SDC_FILE = $(NSG_ROOT)/constraints/nsg_func.sdc
export SYNTH_HDL_FRONTEND = slang

# MACROS
NSG_SRAM = $(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram
NSG_KIT_LIB = $(FLOW_HOME)/platforms/ihp-sg13g2/lib
NSG_MACROS = \
  RM_IHPSG13_1P_256x64_c2_bm_bist \
  RM_IHPSG13_1P_256x32_c2_bm_bist \
  RM_IHPSG13_1P_256x48_c2_bm_bist \
  RM_IHPSG13_1P_1024x32_c2_bm_bist \
  RM_IHPSG13_1P_1024x16_c2_bm_bist
export ADDITIONAL_LEFS = $(NSG_MACROS:%=$(NSG_SRAM)/lef/%.lef)

# CORNERS
# The SRAMs have no -40 C view, so their -55 C one stands in at the fast corner.
export CORNERS = slow fast
export SLOW_LIB_FILES = $(NSG_KIT_LIB)/sg13g2_stdcell_slow_1p08V_125C.lib \
  $(NSG_MACROS:%=$(NSG_SRAM)/lib/%_slow_1p08V_125C.lib)
export FAST_LIB_FILES = $(NSG_KIT_LIB)/sg13g2_stdcell_fast_1p32V_m40C.lib \
  $(NSG_MACROS:%=$(NSG_SRAM)/lib/%_fast_1p32V_m55C.lib)
export TYP_LIB_FILES = $(NSG_KIT_LIB)/sg13g2_stdcell_typ_1p20V_25C.lib \
  $(NSG_MACROS:%=$(NSG_SRAM)/lib/%_typ_1p20V_25C.lib)

# SYNTHESIS
# Map against the slow corner, where setup is signed off.
export LIB_FILES = $(SLOW_LIB_FILES)
export ABC_CLOCK_PERIOD_IN_PS = 10000
# The area script maps for delay on this kit and met a 7 ns stage that the speed script missed.
export ABC_AREA = 1
# ABC leaves about one buffer per logic cell, so the floorplan stage removes them before it sizes the core.
export REMOVE_ABC_BUFFERS = 1
export NUM_CORES = 8

# FILL
# The kit's list also holds decap cells. Fillers alone, placed before detailed routing, leave the rules clean.
export FILL_CELLS = sg13g2_fill_1 sg13g2_fill_2 sg13g2_fill_4 sg13g2_fill_8
