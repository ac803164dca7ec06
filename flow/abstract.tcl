set build $::env(FLOW_BUILD)
set views $::env(VIEWS_BUILD)
set_thread_count $::env(FLOW_THREADS)

read_db $build/final/vfb.odb

# ABSTRACT
# Every layer that the block uses is closed over its whole outline, so the chip reaches the signal pins at the
# edges and joins the TopMetal1 supply pins from TopMetal2 only.
write_abstract_lef -bloat_occupied_layers $views/vfb.lef
