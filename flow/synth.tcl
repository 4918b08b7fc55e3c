# =============================================================================
# synth.tcl    Yosys synthesis of cdeq_slice at SS
# =============================================================================

yosys -import

set root      [file normalize [file join [file dirname [info script]] ..]]
set design    cdeq_slice
set build     [expr {[info exists ::env(BUILD_DIR)] ? $::env(BUILD_DIR) : "build/$design"}]
set platform  $::env(FLOW_HOME)/platforms/asap7
set ::env(TMPDIR) /tmp
set ::env(TERM)   xterm
file mkdir $build/lib

# -----------------------------------------------------------------------------
# Libraries
# -----------------------------------------------------------------------------

# RVT and LVT at SS, with SLVT left to timing repair. ABC reads no compressed
# Liberty, so the views are unpacked into the build folder.
set cell_libs {}
foreach vt {RVT LVT} {
  foreach name [list AO_${vt}_SS_nldm_211120 INVBUF_${vt}_SS_nldm_220122 \
                     OA_${vt}_SS_nldm_211120 SIMPLE_${vt}_SS_nldm_211120] {
    set lib $build/lib/asap7sc7p5t_$name.lib
    if {![file exists $lib]} {
      exec gzip -dc $platform/lib/NLDM/asap7sc7p5t_$name.lib.gz > $lib
    }
    lappend cell_libs $lib
  }
}
set flop_lib   $platform/lib/NLDM/asap7sc7p5t_SEQ_RVT_SS_nldm_220123.lib
set macro_libs [list $platform/lib/NLDM/fakeram7_64x256.lib \
                     $platform/lib/NLDM/fakeregfile_128x64.lib]

foreach lib [concat $cell_libs $flop_lib $macro_libs] {
  read_liberty -lib -overwrite $lib
}

# DFFHQx4 has no scan twin, scan flops and clock gates come only from scan
# replacement and clockgate, and the x1p and xp cells crowd the rows
set dont_use {}
foreach cell {*x1p*_ASAP7* *xp*_ASAP7* DFFHQx4* DFFLQx4* DFFASRHQN* SDF* ICG* DHL* DLL*} {
  lappend dont_use -dont_use $cell
}

# -----------------------------------------------------------------------------
# RTL
# -----------------------------------------------------------------------------

if {[info exists ::env(RTL_FILES)] && [string trim $::env(RTL_FILES)] ne ""} {
  set rtl_files $::env(RTL_FILES)
} else {
  set handle [open $root/designs/$design.json]
  set text [read $handle]
  close $handle
  regexp {"files"\s*:\s*\[([^\]]*)\]} $text -> listed
  set rtl_files {}
  foreach {-> file} [regexp -all -inline {"([^"]+)"} $listed] {
    lappend rtl_files $root/$file
  }
}

read_slang --top $design --keep-hierarchy -D SYNTHESIS \
  --blackboxed-module fakeram7_64x256 --blackboxed-module fakeregfile_128x64 \
  {*}$rtl_files
setattr -unset init
hierarchy -check -top $design

# Assertions and prints stay in simulation
chformal -remove
delete t:\$print

# -----------------------------------------------------------------------------
# Generic synthesis
# -----------------------------------------------------------------------------

# With SYNTH_KEEP_UNITS set, each module is mapped on its own for the area of
# every unit. That netlist lacks optimisation across module boundaries.
set keep_units [expr {[info exists ::env(SYNTH_KEEP_UNITS)] && $::env(SYNTH_KEEP_UNITS) ne ""}]
set flatten    [expr {$keep_units ? "" : "-flatten"}]

# Kogge-Stone carry chains and no full-adder cells, so ABC maps the adders for delay
synth -top $design {*}$flatten -noabc -run :check \
  -extra-map $::env(FLOW_HOME)/platforms/common/lcu_kogge_stone.v
opt_clean -purge

# -----------------------------------------------------------------------------
# Clock gates
# -----------------------------------------------------------------------------

# A gate for fewer than eight flops costs more area than the enable muxes it saves
clockgate -pos ICGx1_ASAP7_75t_R ENA:CLK:GCLK -tie_lo SE -min_net_size 8

# Inserted gates open in shift like the RTL's own gates
foreach gate [tee -q -s result.string select -list t:ICGx1_ASAP7_75t_R] {
  lassign [split $gate /] module cell
  if {[llength [tee -q -s result.string select -list $module/w:scan_en]]} {
    yosys cd $module
    connect -port $cell SE scan_en
    yosys cd
  }
}

# -----------------------------------------------------------------------------
# Flops
# -----------------------------------------------------------------------------

# Flops take the name of the register bit that they hold
splitnets
yosys rename -wire -suffix _reg t:\$_*DFF*
dfflibmap -liberty $flop_lib {*}$dont_use
opt

# -----------------------------------------------------------------------------
# Logic mapping
# -----------------------------------------------------------------------------

# One clk period of the grade as the delay target, and four buffer inputs as
# the load
source $::env(GRADE_SDC)
setundef -zero
set constraints $build/abc.constr
set handle [open $constraints w]
puts $handle "set_driving_cell BUFx2_ASAP7_75t_R"
puts $handle "set_load 3.898"
close $handle

set lib_args {}
foreach lib $cell_libs {
  lappend lib_args -liberty $lib
}
abc -script "+strash;dch;map -B 0.9;topo;stime -c;buffer -c;upsize -c;dnsize -c" \
  {*}$lib_args {*}$dont_use -constr $constraints -D $::cdeq_period

splitnets
opt_clean -purge
hilomap -singleton -hicell TIEHIx1_ASAP7_75t_R H -locell TIELOx1_ASAP7_75t_R L
insbuf -buf BUFx2_ASAP7_75t_R A Y

# -----------------------------------------------------------------------------
# Reports and netlist
# -----------------------------------------------------------------------------

set stat_libs {}
foreach lib [concat $cell_libs $flop_lib $macro_libs] {
  lappend stat_libs -liberty $lib
}
if {$keep_units} {
  tee -q -o $build/1_synth_units.stat stat -top $design {*}$stat_libs
  flatten -noscopeinfo
}
tee -q -o $build/1_synth.stat stat {*}$stat_libs
tee -o $build/1_synth.check check -assert -mapped
select -set logic $design/* $design/t:DFF* %d $design/t:fake* %d
tee -q -o $build/1_synth.depth ltp -noff @logic
write_verilog -noattr -noexpr -nohex -nodec $build/1_synth.v
