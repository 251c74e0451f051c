DESIGN_lane := ncs_lane
MACROS_lane := fakeram_256x64 fakeram7_128x64
RTL_lane ?= $(wildcard rtl/lane/*.sv)
