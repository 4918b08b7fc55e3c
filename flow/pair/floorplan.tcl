# ============================================================================
# floorplan.tcl : pair outline, slices, ring rows, taps and pins
# ============================================================================

source [file join [file dirname [info script]] common.tcl]

read_verilog $build_dir/1_synth.v
link_design cdeq_pair

set block [ord::get_db_block]
set dbu   [$block getDbUnitsPerMicron]

proc to_dbu {value} {
  global dbu
  return [expr {round($value * $dbu)}]
}

# Outline
# The ring is 8.64 um wide on every side. That is 160 sites, a whole number
# of M5, M7 and M9 pitches and four groups of 8 rows, so both slice origins
# stay on the grids of the abstract.
set slice_master [[ord::get_db] findMaster cdeq_slice]
set slice_width  [expr {double([$slice_master getWidth]) / $dbu}]
set slice_height [expr {double([$slice_master getHeight]) / $dbu}]
set ring         8.64
set die_width    [expr {2 * $ring + $slice_width}]
set die_height   [expr {2 * $ring + 2 * $slice_height}]
set seam_y       [expr {$ring + $slice_height}]
puts [format "outline    %.3f x %.3f um, slice %.3f x %.3f um, seam at y %.3f" \
  $die_width $die_height $slice_width $slice_height $seam_y]

# The core stops two rows short of the north and south die edges, so the
# outermost rails lie inside it and pdngen gives them vias.
set edge_rows 0.54
initialize_floorplan -die_area [list 0 0 $die_width $die_height] \
  -core_area [list 0 $edge_rows $die_width [expr {$die_height - $edge_rows}]] \
  -site asap7sc7p5t
source $platform_dir/openRoad/make_tracks.tcl
read_constraints

# Slices
# Both stay R0, so the chain pins of u_north's south edge land on those of
# u_south's north edge.
set north [$block findInst u_north]
set south [$block findInst u_south]
foreach {inst y} [list $south $ring $north $seam_y] {
  $inst setOrient R0
  $inst setOrigin [to_dbu $ring] [to_dbu $y]
  $inst setPlacementStatus FIRM
}

# Rows and taps
# One row of halo north and south keeps the ring's rails off the slice's
# edge rail, and 1.08 um west and east leaves the slice's side pins to the
# router.
set halo_x 1.08
set halo_y 0.54
tapcell -distance 25 -tapcell_master TAPCELL_ASAP7_75t_R \
  -endcap_master TAPCELL_ASAP7_75t_R -halo_width_x $halo_x -halo_width_y $halo_y
foreach inst [list $south $north] {
  set box [$inst getBBox]
  odb::dbBlockage_create $block \
    [expr {[$box xMin] - [to_dbu $halo_x]}] [expr {[$box yMin] - [to_dbu $halo_y]}] \
    [expr {[$box xMax] + [to_dbu $halo_x]}] [expr {[$box yMax] + [to_dbu $halo_y]}]
}

source $flow_dir/pins.tcl
source $flow_dir/pdn.tcl

save_stage 2_floorplan
