DESIGN_top := ncs_top
MACROS_top :=
RTL_top ?= $(wildcard rtl/top/*.sv)
BLACKBOXES_top := ncs_walker ncs_lane
