# CELLS
# SLVT is open to repair. The specification caps it at 32% of the instances, which the
# project's SLVT check holds after placement and at the end.
set dont_use_cells {*x1p*_ASAP7* *xp*_ASAP7* DFFHQx4_*}

# POWER
set macro_power 0.00222           ;# W per macro, the 900 MHz estimate scaled with the clock

# FILL
# The gaps beside SLVT cells take fillers of their own implant.
foreach cell {FILLERxp5 FILLER DECAPx1 DECAPx2 DECAPx4 DECAPx6 DECAPx10} {
  lappend fill_cells ${cell}_ASAP7_75t_SL
}

# HOLD
# Twice the 900 MHz grade's margin, so that the block keeps hold at FF against the few ps
# that a chip top's flat timing has been seen to lose beside a block's own.
set hold_margin 20                ;# ps
