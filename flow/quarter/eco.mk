# ----------------------------------------------------------------------
# eco.mk    Quarter setup ECO settings
# ----------------------------------------------------------------------

# Sign-off times the slow corner with 12% more wire capacitance than the
# nominal extraction rules give
export ECO_CAP_SCALE    = 1.12
export ECO_SETUP_TARGET = 0.05
export ECO_DONT_USE     = sg13g2_lgcp_1 sg13g2_sighold sg13g2_slgcp_1 sg13g2_dfrbp_2

# The database keeps the 2 ohm cuts of the wire estimates, while sign-off
# extracts with the cut resistance of the technology LEF
export ECO_CUT_OHMS     = Cont 22 Via1 20 Via2 20 Via3 20 Via4 20 TopVia1 4 TopVia2 2.2
