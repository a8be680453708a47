# Unpacked arrays become one register per element before synthesis proper.
# Left to synth, memory_share and opt_mem_widen fold an array written at
# constant addresses into wide words (omega_term into two 64-bit words), whose
# flop names then match other elements of the RTL, and sign-off's rtl check
# pairs registers by those names.
memory_collect
memory_map

# The low and high selects of a multiplier lane can have the same next state,
# and a merged flop keeps only one of the two RTL names, so they stay apart.
setattr -set keep 1 key_equation*/t:$*dff*
