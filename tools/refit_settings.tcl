# laypnr settings of the narrow refit, at every stage from the floorplan on

# The refit keeps the base's logic: repair sizes cells and adds or takes out buffers, and never swaps pins,
# rebuilds cones, drops inverters or copies clock gates. Sign-off's frozen check holds it to that.
set_opt_config -keep_logic 1
