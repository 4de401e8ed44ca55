# ----------------------------------------------------------------------
# eco_repair.tcl    Repair effort for the new logic of an ECO
# ----------------------------------------------------------------------

# laypnr weighs area against slack and stops once 1% of the period costs
# more area than it expects (RSZ-9933). The ECO's new logic is a few hundred
# cells, so its repair may spend area freely.
set_opt_config -area_per_period 30
