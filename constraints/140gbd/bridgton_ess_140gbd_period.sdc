# ==============================================================================
#  bridgton_ess_140gbd_period.sdc  core_clk period of the 140 GBd grade
# ==============================================================================

# 140 GBd over the 128-symbol bus, 1.094 GHz. The functional period, the
# crossing bound and the reset bound of both modes follow from it.
set core_functional_period 914
