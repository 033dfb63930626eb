# laypnr: setup repair gives the slack beyond its aim back for area and
# power, by sizing cells down. the setting is stored in the design before
# placement and holds for every later stage.
set_opt_config -spend_slack 1
