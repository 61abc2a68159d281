# slow corner for setup, fast corner for hold
# The macros have one typical view, so the same file is read into both corners.
define_corners slow fast
foreach lib [concat $::env(LIB_SLOW) $::env(MACRO_LIB)] {
    read_liberty -corner slow $lib
}
foreach lib [concat $::env(LIB_FAST) $::env(MACRO_LIB)] {
    read_liberty -corner fast $lib
}
