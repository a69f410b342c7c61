# Slow and fast corners

# Read the cells and macros at both corners, the macros' own views last
define_corners slow fast
foreach lib [concat $::env(CELL_LIBS) $::env(MACRO_LIBS)] {
    read_liberty -corner slow $lib
}
foreach lib $::env(FAST_LIBS) {
    read_liberty -corner fast $lib
}
