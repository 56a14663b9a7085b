# Layout tool options beyond OpenROAD's

# Spend no clock skew on purpose in the plane. The tree builder otherwise
# spends up to a tenth of the period on skew, and there it delayed the bank
# channel's registers by 0.3 ns, which then needed hold cells on every
# short path into them.
dict set ::tool_options {nif_plane clock_tree_synthesis} {-max_skew 0}

# Price the registers' clock pins by their clocks in placement, which lines
# up the registers behind each clock gate of the plane.
dict set ::tool_steps {nif_plane price_clock_pins} {set_opt_config -area_per_power 1}

# Keep the shared ties as they are, since repair would otherwise merge
# nearby tie cells past the sharing radius.
dict set ::tool_steps {nif_plane keep_shared_ties} {set_opt_config -keep_tie_cells 1}
dict set ::tool_steps {nif_top keep_shared_ties} {set_opt_config -keep_tie_cells 1}
