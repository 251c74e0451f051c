# Cells that synthesis and repair leave out
# DFFHQx4 and the flops with a set or clear have no scan twin, and scan flops
# come in only by the swap after the floorplan. Clock gates stand only where
# the RTL puts them. Fractional drives are barred as in the kit's own flow.
set_dont_use {DFFHQx4_* DFFASRHQN* SDF* DHL* DLL* ICG* *x1p*_ASAP7* *xp*_ASAP7*}
