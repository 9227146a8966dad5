# The keep-out's placement blockage is added only now, because global placement counts a blockage's area against the
# fence wherever the blockage lies. Until here the keep-out has no rows, so no cell can enter it.
set block [ord::get_db_block]
set die [$block getDieArea]
set keepout_x [expr {[$die xMax] - round($::env(PIMC_KEEPOUT_WIDTH) * [$die dx])}]
set keepout_y [expr {[$die yMax] - round($::env(PIMC_KEEPOUT_HEIGHT) * [$die dy])}]
odb::dbBlockage_create $block $keepout_x $keepout_y [$die xMax] [$die yMax]

# port buffers from this stage onto the supplies
global_connect
