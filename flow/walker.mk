DESIGN_walker := ncs_walker
MACROS_walker := fakeram_256x128
RTL_walker ?= $(wildcard rtl/walker/*.sv)
