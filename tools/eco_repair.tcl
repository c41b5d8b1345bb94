# Settings of laypnr's repairs at the ECO level, sourced by the ECO's layout scripts through
# ECO_REPAIR_SETTINGS once the database is read.
# set_opt_config -area_per_period prices 1 % of period in percent of area; laypnr's default is 1.2,
# and it suggests 10 to 30 where cell area does not count and the core has room. An ECO's added area
# counts for little, and at the default the ECO's repairs judged their further steps not worth their
# area. The setting is stored in the design, so the later stages of the level keep it.
set_opt_config -area_per_period 30
