set partition $::env(PARTITION)
set placed_db $::env(PLACED_DB)
set out_dir $::env(OUT_DIR)
set_thread_count $::env(THREADS)

read_db $placed_db
if {[[ord::get_db_block] getName] ne $partition} {
  utl::error FLW 60 "$placed_db holds [[ord::get_db_block] getName], not $partition."
}

# Every layer that the partition routes on is blocked whole, so the top
# reaches it only at its pins and crosses it on M7.
write_abstract_lef -bloat_occupied_layers $out_dir/$partition.lef.tmp
file rename -force $out_dir/$partition.lef.tmp $out_dir/$partition.lef
