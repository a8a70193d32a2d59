################################################################################
# eco_setup.tcl : settings of the hash seed change, shared by its stages
################################################################################

set frozen_dir  $::env(FLOW_FROZEN)
set report_dir  $build_dir/reports/eco
set figure_file $report_dir/figures.txt
file mkdir $report_dir

# Stage A bucket and the bucket that command control keeps
set hash_stage {u_mask_hash.hash_bucket*/D u_command.kept_bucket*/D}

# Cells whose free area takes the change (specification, section 13)
set change_area {u_mask_hash.* u_registers.g_mask*}
set mask_gates  {u_registers.g_mask*u_icg}

# Setup margins of the hash stage. The route took 142 ps of it in a trial
# (19.4 ps placed, -122.3 ps routed), so repair on estimates aims at 100 ps
# and repair on extracted wires at 20 ps.
set placed_margin 100
set routed_margin 20

# A route of the change moves frozen wires too. After a new global route of
# the whole partition, the final extraction read a port path 11 ps worse
# than the repair before it (7.4 against -3.5 ps), so the repair holds every
# path to 10 ps.
set port_margin 10

# Sites of room on each side of a new cell, in its global and detailed
# placement. On the power-recovered partition, with the south band's capacity
# cut below, the first route left 4,789 markers with one site and none with
# two; with two sites and no such cut it left 2,312.
set eco_padding 2

# Seed clock: an ICGx4 gate and a BUFx4f leaf for every 12 registers at most
# that stand closer than 15 um to each other
set gate_master     ICGx4_ASAP7_75t_L
set leaf_buffer     BUFx4f_ASAP7_75t_L
set leaf_group_size 12
set leaf_gap        15.0

# ------------------------------------------------------------------------------
# Route of the change
# ------------------------------------------------------------------------------
# Frozen nets whose wire's bounding box meets one of these boxes (um) lose
# their wires and are routed again with the nets of the change: the whole
# south band below the macros, and the mouth of the channel east of
# u_way1_low. Frozen nets elsewhere keep their wires.
set reroute_boxes {{0 0 147.4 14} {55 14 100 25}}

# Frozen nets between these ports and their registers keep their wires in the
# boxes above: the budgeted ports (slot_* in, lookup_* and check_status out)
# and the scan enable's tree. Routed again with the change, the wire from
# slot_key[128]'s input buffer to its first hold buffer, 18 um frozen, took
# 157 um round the crowded south edge, and the port path missed setup by
# 48 ps; with those kept, a scan enable net of the band went from 110 to
# 202 um, and sign-off read 0.335 ns of slew at u_ingress.kind[2] (limit
# 0.32 ns).
set keep_port_path_wires 1
set kept_wire_inputs  {slot_* scan_en}
set kept_wire_outputs {lookup_* check_status}

# Hold shares of the budgeted inputs, counted as flat timing counts them
# (eco_layout.tcl), and the margin of each pattern in ps. On the layouts of
# release 1.2 flat timing read a ring input's share up to 8.6 ps below the
# flow's figure (u_tuple0, whose ring input the ring slave launches on a
# clock path that it shares with none of the partition's registers), and a
# slot input's up to 1.3 ps below. Release 1.2's ring_in_addr[7] read 5.2 ps
# here and -1.4 ps in flat timing at FF. Ring inputs have some 370 ps of
# setup in hand inside the partition at SS, so they keep 15 ps; slot inputs,
# whose setup share is close to its budget, keep 5 ps. A short endpoint gets
# BUFx2 cells in front, one for each 8 ps missing (about the cell's delay at
# FF with one load), in up to three rounds.
set input_hold_margins    {ring_in_* 15.0 slot_* 5.0}
set input_hold_cell       BUFx2_ASAP7_75t_L
set input_hold_cell_delay 8.0
set input_hold_rounds     3

# Global routing capacity taken away, as {box} layer share: over u_way1_low
# and the channel beside it, just above the reserved M6 band, and on M2 and
# M4 in the south band below u_way1_low and the channel mouth, whose pins
# took the router's markers on the power-recovered partition.
set mouth_adjustments {
  {55 30 80 60} M6 0.7
  {55 30 80 60} M5 0.3
}
set south_adjustments {
  {55 0 80 15} M2 0.3
  {55 0 80 15} M4 0.3
}
set route_adjustments [concat $mouth_adjustments $south_adjustments]

# Route trials (make eco-route-trial-NAME), each with its own boxes and
# capacity cuts, run through the route stage and its repair
set route_trials [dict create \
  incremental [dict create boxes {}                 adjust {}] \
  mouth       [dict create boxes {{55 0 100 20}}    adjust {}] \
  mouth_cut   [dict create boxes {{55 0 100 20}}    adjust $mouth_adjustments] \
  wide_cut    [dict create boxes {{25 0 120 25}}    adjust $mouth_adjustments] \
  band        [dict create boxes $reroute_boxes     adjust {}] \
  band_cut    [dict create boxes $reroute_boxes     adjust $mouth_adjustments] \
  south_half  [dict create boxes $reroute_boxes     adjust [concat $mouth_adjustments \
                                                      {{55 0 80 15} M2 0.5 {55 0 80 15} M4 0.5}]]]
