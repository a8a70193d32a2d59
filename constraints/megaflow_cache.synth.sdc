# ----------------------------------------------------------------------------
# megaflow_cache.synth.sdc : wire delays that synthesis cannot see
# ----------------------------------------------------------------------------

# ============================================================================
# Ports on clk
# ============================================================================

# result_ready enters on the east edge and reaches the result queue in the
# west column over five repeaters, some 350 ps after its port (run
# top-route-03). Synthesis takes that wire as input delay, so that the port's
# ready stays the last select in front of the port and skid registers.
set_input_delay -clock clk -max 775 [get_ports result_ready]
