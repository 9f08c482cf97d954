# Register names for the RTL check

# Map the register arrays to flip-flops before synthesis narrows their words, so that every bit keeps its index
memory_collect
memory_map
opt_clean

# Split the registers into single flip-flops, each named after its own register
# Names are taken here, ahead of flattening, because later a flip-flop is named after whichever net alias
# survives (a port of the next module, say) and no longer after the register.
simplemap {t:$*dff*}
yosys rename -wire {t:$_*DFF*_}

# Keep every flip-flop
# Synthesis would otherwise merge equal bits of a register and the copies that the RTL makes for fanout,
# and the RTL check then finds no partner for them or for the registers that they feed.
setattr -set keep 1 {t:$_*DFF*_}
