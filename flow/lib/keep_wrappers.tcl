# Keep the SRAM, clock-gate and reset wrappers as modules of their own through flattening.
# Slang names each module after its instance, so the wrappers are matched by pattern.
foreach pattern $::env(SYNTH_WRAPPERS) {
    setattr -mod -set keep_hierarchy 1 $pattern
}

# FIFO arrays become flip-flops here, while each FIFO is still a module of its own. Left as
# memories, they lose their constant columns, which renumbers the other bits, and their read
# pointers are copied into the read ports, so the registers no longer pair with the RTL's.
memory_collect
memory_map
