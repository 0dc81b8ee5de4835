# Keep the SRAM, clock-gate and reset wrappers as modules of their own through flattening.
# Slang names each module after its instance, so the wrappers are matched by pattern.
foreach pattern $::env(SYNTH_WRAPPERS) {
    setattr -mod -set keep_hierarchy 1 $pattern
}
