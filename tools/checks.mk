# Simulator command lines of the reset and scan checks
# The drivers in scripts/ fill in {files}, {top} and {work}.

CHECK_SIMULATOR := poppy
CHECK_THREADS := 4

define simulate_rtl
$(CHECK_SIMULATOR) sim -f {files} --top {top} --timescale 1ns/1ps --threads $(CHECK_THREADS) --cache {work}/cache
endef

define simulate_netlist
$(CHECK_SIMULATOR) sim -f {files} --top {top} --timescale 1ns/1ps -nospecify --threads $(CHECK_THREADS) --cache {work}/cache
endef
