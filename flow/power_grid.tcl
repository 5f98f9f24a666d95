# Power grid: core ring fed from the supply pads, TopMetal1/TopMetal2 mesh, Metal1 rails,
# and Metal5 straps across each SRAM's Metal4 supply pins

add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
add_global_connection -net VDD -pin_pattern {^VDD!$} -power
add_global_connection -net VDD -pin_pattern {^VDDARRAY!$} -power
add_global_connection -net VSS -pin_pattern {^VSS!$} -ground
add_global_connection -net VDD -pin_pattern {^vdd$} -power
add_global_connection -net VSS -pin_pattern {^vss$} -ground
add_global_connection -net IOVDD -pin_pattern {^iovdd$} -power
add_global_connection -net IOVSS -pin_pattern {^iovss$} -ground
global_connect

set_voltage_domain -name CORE -power VDD -ground VSS

# Core grid
# The ring sits in the 40 um between the pad cells and the core; -connect_to_pads joins it
# to the core-side pins of the five VDD and five VSS pads, the only pads that have them.
# Its 10 um lines stand 5 um apart on TopMetal2, where a line over 5 um wide needs 5 um of space
# along a run of more than 50 um (rule TM2.bR), and 3 um apart on TopMetal1, which has no such
# rule: moving the TopMetal1 lines would move the via stacks down to the Metal1 rails as well,
# and with them the placement and routing around the ring.
# Mesh pitch 60.48 um: 126 sites across and 16 rows up, so straps keep one place on the cells.
define_pdn_grid -name core -voltage_domains CORE
add_pdn_ring -grid core -layers {TopMetal1 TopMetal2} -widths 10.0 -spacings {3.0 5.0} \
  -core_offsets 6.0 -connect_to_pads
add_pdn_stripe -grid core -layer Metal1 -width 0.44 -followpins -extend_to_core_ring
add_pdn_stripe -grid core -layer TopMetal1 -width 4.0 -pitch 60.48 -offset 15.0 \
  -extend_to_core_ring
add_pdn_stripe -grid core -layer TopMetal2 -width 4.0 -pitch 60.48 -offset 15.0 \
  -extend_to_core_ring
add_pdn_connect -grid core -layers {Metal1 TopMetal1}
add_pdn_connect -grid core -layers {TopMetal1 TopMetal2}

# SRAM grid
# Metal5 runs across the macros' upright Metal4 pins and meets the TopMetal1 mesh above.
# A 40 um pitch leaves most Metal5 tracks over the macros to signals.
define_pdn_grid -name sram -macro -cells {RM_IHPSG13_1P_*} -voltage_domains CORE \
  -grid_over_boundary
add_pdn_stripe -grid sram -layer Metal5 -width 2.0 -pitch 40.0 -offset 10.0
add_pdn_connect -grid sram -layers {Metal4 Metal5}
add_pdn_connect -grid sram -layers {Metal5 TopMetal1}
