# ECO 3 in metal alone: the packet format version in header bits 36:32
#
# The version is 1, so only bit 32 changes. header_load has first priority for stage_word and its header word holds
# 0 in bit 32 today, so the bit's new next state is its old one OR header_load, made from a spare NOR and inverter.
# The CRC steps from stage_word and follows without a change.

source [file join [file dirname [info script]] eco_common.tcl]
source [file join [file dirname [info script]] metal_only.tcl]

set_thread_count $::env(ECO_THREADS)
read_start_database
source_route_settings

# header_load, from the enable of the header's alignment registers, which load with it alone
set bit [find_register "u_packer.stage_word\[32\]"]
anchor_at [list $bit]
set old_next [[$bit findITerm D] getNet]
set header_load [nearest_copy [register_net "u_packer.stage_alignment\[0\]" DE]]
puts "eco: stage_word\[32\] reads [$old_next getName], header_load taken from [$header_load getName]"

set version_low [new_net eco3_version_n]
set version_next [new_net eco3_version_next]
new_cell nor2_1 eco3_version_nor [list A $old_next B $header_load Y $version_low]
new_cell inv_1 eco3_version_inv [list A $version_low Y $version_next]
move_pin [$bit findITerm D] $version_next

place_new_cells
finish_eco
