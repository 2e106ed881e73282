# ------------------------------------------------------------------
# pdn.tcl  power grid: rails, M5 to M7 straps, M8/M9 mesh
# ------------------------------------------------------------------

# ------------------------------------------------------------------
# Supply nets
# ------------------------------------------------------------------

add_global_connection -net VDD -inst_pattern {.*} -pin_pattern {^VDD$} -power
add_global_connection -net VSS -inst_pattern {.*} -pin_pattern {^VSS$} -ground
global_connect

set_voltage_domain -name CORE -power VDD -ground VSS

# ------------------------------------------------------------------
# Core grid
# ------------------------------------------------------------------

# The M9 straps are the block's supply pins.
define_pdn_grid -name core -voltage_domains CORE -pins M9

add_pdn_stripe -grid core -layer M1 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid core -layer M2 -width 0.018 -pitch 0.54 -offset 0 -followpins

# M5 also crosses the SRAMs, whose supply pins are M4 bars.
add_pdn_stripe -grid core -layer M5 -width 0.12 -spacing 0.072 -pitch 5.4 -offset 0.300

# M6 and M7 straps carry the M5 straps to the M8 mesh one layer at a time.
# A via stack from M5 straight to M8 lands M6 and M7 pads as wide as the
# M8 strap, beyond the deck's 640 nm maximum width of M6 (M6.W.2) and
# with cuts at the pad's corners that M7 does not enclose (V7.M7.EN.1).
# M6 takes the stock grid's 0.288 um width, M7 stays under 640 nm.
add_pdn_stripe -grid core -layer M6 -width 0.288 -spacing 0.096 -pitch 5.4 -offset 1.0
add_pdn_stripe -grid core -layer M7 -width 0.544 -spacing 0.256 -pitch 10.8 -offset 2.0

# The M8 and M9 mesh takes the drop from the feed points to the cells.
# At a 25 um pitch it was 5.3% on VSS at the south-west SRAMs (run F1).
# At a 6.4 um pitch each rail covers a quarter of the area, for a quarter
# of the mesh's sheet resistance; the straps stay under M8's and M9's
# 2 um maximum width and 1 um spacing.
add_pdn_stripe -grid core -layer M8 -width 1.6 -spacing 1.6 -pitch 6.4 -offset 2.0
add_pdn_stripe -grid core -layer M9 -width 1.6 -spacing 1.6 -pitch 6.4 -offset 2.0 -extend_to_boundary

add_pdn_connect -grid core -layers {M1 M2}
add_pdn_connect -grid core -layers {M2 M5}
add_pdn_connect -grid core -layers {M5 M6}

# pdngen's default arrays above M6 stand cuts closer than the deck's
# 45 nm V6 and V7 spacing and V8's, so the cut pitch is set by hand.
add_pdn_connect -grid core -layers {M6 M7} -cut_pitch 0.078
add_pdn_connect -grid core -layers {M7 M8} -cut_pitch 0.078
add_pdn_connect -grid core -layers {M8 M9} -cut_pitch 0.114

# ------------------------------------------------------------------
# SRAM grid
# ------------------------------------------------------------------

# The halo keeps the rails off the SRAM pin faces.
define_pdn_grid -name sram -voltage_domains CORE -macro -cells $::env(SRAM_MASTERS) \
  -halo {2.0 2.0 2.0 2.0}
add_pdn_connect -grid sram -layers {M4 M5}
