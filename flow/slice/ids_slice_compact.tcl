# ----------------------------------------------------------------------
# ids_slice_compact.tcl
# Slice top layout settings, compact build
# ----------------------------------------------------------------------

# ----------------------------------------------------------------------
# Floorplan
# ----------------------------------------------------------------------

# Upright channels sized to what sits in them and runs along them in the
# routed low-power top, with rows at most about 55 % full after routing
set tile_growth        0.0
set west_channel_width 6.0
set east_channel_width 4.8

# Rows stop 0.54 um short of a partition's side, not 1.08 um. With the
# wider keep-out the east channel's rows were 2.5 um long, and the
# legalizer found no place in them for a 1.35 um scan flop.
set halo_x 0.54

# With that keep-out the rows beside the update partition's west edge
# and the eastern tiles end at x = 110.436 and 180.756 um, and the
# M3 straps at A0's offset stood at 110.43 and 180.63 um, where their
# V2 cuts lacked the M2 enclosure of the DRC deck (384 markers). The
# straps move by a quarter pitch, to 109.08 and 179.28 um.
set m3_offset 2.7

# The ring node talks only to the west pins and the band, so it is
# placed in the band west of the update partition
set band_units {u_ring_node*}

# ----------------------------------------------------------------------
# Hold repair
# ----------------------------------------------------------------------

set hold_cells {HB1xp67_ASAP7_75t_R HB2xp67_ASAP7_75t_R HB3xp67_ASAP7_75t_R HB4xp67_ASAP7_75t_R}

# ----------------------------------------------------------------------
# Spare cells
# ----------------------------------------------------------------------

# Rows of the narrow channels are shorter than a group, so groups there
# are split over neighbouring rows rather than moved to another corridor
set spare_shift_max 3.0
