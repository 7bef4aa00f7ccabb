set level $::env(LEVEL)
set build build/$level
set stage $::env(STAGE)

read_db $build/$stage.odb

# Supply straps and fill are hidden, so that macros, cells and pins show.
save_image -width 1000 -display_option {Nets/Power false} -display_option {Nets/Ground false} $build/reports/$stage.png
