# ----------------------------------------------------------------------
# parasitics.tcl    Wire estimates that foretell extraction
# ----------------------------------------------------------------------

# With the platform's per-layer values alone, laypnr's estimates missed the long
# register read nets of the quarter by over 1 ns against extraction, and repair
# left them with 2.7 ns slews. Its own rules file makes every estimate a forecast.
source $::env(PLATFORM_DIR)/setRC.tcl
set_extraction_rules_file -flow $::env(RCX_RULES)
