# =============================================================================
# pdn.tcl : Power grid for the cells and the SRAM band
# =============================================================================

source flow/setup.tcl
load_stage 3_scan

# -----------------------------------------------------------------------------
# Supply nets
# -----------------------------------------------------------------------------

add_global_connection -net VDD -pin_pattern {^VDD$}        -power
add_global_connection -net VDD -pin_pattern {^VDD!$}
add_global_connection -net VDD -pin_pattern {^VDDARRAY!$}
add_global_connection -net VSS -pin_pattern {^VSS$}        -ground
add_global_connection -net VSS -pin_pattern {^VSS!$}
global_connect

set_voltage_domain -name CORE -power VDD -ground VSS

# -----------------------------------------------------------------------------
# Cell grid
# -----------------------------------------------------------------------------

# TopMetal1 straps run over the whole block and are its supply pins.
# TopMetal2 is left to the chip.
define_pdn_grid -name core -voltage_domains CORE -pins TopMetal1

add_pdn_stripe -grid core -layer Metal1    -width 0.44 -followpins
add_pdn_stripe -grid core -layer TopMetal1 -width 3.2  -pitch 50.4 -offset 12.6 -extend_to_boundary
add_pdn_connect -grid core -layers {Metal1 TopMetal1}

# -----------------------------------------------------------------------------
# SRAM grid
# -----------------------------------------------------------------------------

# The macros bring VDD!, VDDARRAY! and VSS! up on upright Metal4 bars.
# Metal5 straps cross them, and TopMetal1 lands on the Metal5 straps.
define_pdn_grid -name sram -macro -cells $sram -voltage_domains CORE -halo {2.0 2.0}

add_pdn_stripe  -grid sram -layer Metal5 -width 2.4 -pitch 14.0 -offset 4.0
add_pdn_connect -grid sram -layers {Metal4 Metal5}
add_pdn_connect -grid sram -layers {Metal5 TopMetal1}

pdngen

# -----------------------------------------------------------------------------
# Checks
# -----------------------------------------------------------------------------

check_power_grid -net VDD
check_power_grid -net VSS

save_stage 4_pdn
