foreach lib $::env(LIB_SLOW) {
    read_liberty $lib
}
foreach lib $::env(MACRO_LIB) {
    read_liberty $lib
}
