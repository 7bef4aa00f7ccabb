set level $::env(LEVEL)
set build build/$level

read_db $build/4_place.odb

# Supply straps and fill are hidden, so that macros, cells and pins show.
save_image -width 1600 -display_option {Nets/Power false} -display_option {Nets/Ground false} $build/reports/4_place.png
