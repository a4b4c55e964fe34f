# ARRAYS
# Small unpacked arrays are mapped to one register per element here, before the memory passes of synth can
# merge the elements into one wide word that is named after element 0.
memory_collect
memory_map
opt_clean

# REGISTER NAMES
# Every register bit is named after the RTL variable that it drives, while that variable is still its output.
# Bits that opt_dff splits off later take the name of their output net, which is often a port.
simplemap {t:$dff}
renames -wire {t:$_DFF_P_}

# KEPT REGISTERS
# Every register gets keep. opt_merge folds a register into an equal one that has keep, and the RTL keeps such
# copies apart for timing.
setattr -set keep 1 {t:$_DFF_P_}
