# Timing views of the project's own timing checks, read before the layout
# make files, whose ECO lists depend on them

SRAM_CELL ?= RM_IHPSG13_1P_256x64_c2_bm_bist

# Timing views of each corner: those that the sign-off command reads, from
# the flow's copy of the kit. The standard cells' are revision 0.1.3, which
# the layout flows read too; the kit's libs.ref holds revision 0.1.4, whose
# pin capacitance ranges and tables read the plane's deepest paths about
# 0.15 ns slower, so that these checks had judged the layouts on other
# views than sign-off. The flows take the banks' views from libs.ref, whose
# read data pins keep a usable capacitance limit. Synthesis keeps libs.ref.
CHECK_VIEW_DIR ?= $(FLOW_HOME)/platforms/ihp-sg13g2/lib
CHECK_CORNERS ?= slow fast
CHECK_LIBS_slow = $(CHECK_VIEW_DIR)/sg13g2_stdcell_slow_1p08V_125C.lib \
    $(CHECK_VIEW_DIR)/$(SRAM_CELL)_slow_1p08V_125C.lib
CHECK_LIBS_fast = $(CHECK_VIEW_DIR)/sg13g2_stdcell_fast_1p32V_m40C.lib \
    $(CHECK_VIEW_DIR)/$(SRAM_CELL)_fast_1p32V_m55C.lib
