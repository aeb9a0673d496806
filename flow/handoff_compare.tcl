# Sample port timing, flat and through a timing model

set root [file normalize [file join [file dirname [info script]] ..]]
set platform $::env(FLOW_HOME)/platforms/ihp-sg13g2
set sram RM_IHPSG13_1P_256x64_c2_bm_bist
array set cell_corner {slow slow_1p08V_125C typ typ_1p20V_25C fast fast_1p32V_m40C}
array set sram_corner {slow slow_1p08V_125C typ typ_1p20V_25C fast fast_1p32V_m55C}
set corner $::env(CORNER)
set mode $::env(MODE)
set load $::env(LOAD)
set constraints $root/constraints
if {[info exists ::env(CONSTRAINTS)] && $::env(CONSTRAINTS) ne ""} {
  set constraints $::env(CONSTRAINTS)
}

# Load the model in a harness, or the flat layout
# OpenROAD links a netlist against LEF, so the hand-off LEF joins the model.
if {[info exists ::env(MODEL)] && $::env(MODEL) ne ""} {
  read_lef $platform/lef/sg13g2_tech.lef
  read_lef $::env(LEF)
  read_liberty $::env(MODEL)
  read_verilog $::env(HARNESS)
  link_design ammer_xbar_harness
  array set periods {fab_a 7.042 fab_b 14.085 link_a 13.333 link_b 26.667 pclk 20.0 tck 40.0}
  foreach clock_name $::env(CLOCKS) {
    create_clock -name $clock_name -period $periods($clock_name) [get_ports $clock_name]
  }
  # Propagate the clocks, since the model gives the tree's insertion as
  # clock tree path arcs, which count only then
  set_propagated_clock [all_clocks]
} else {
  read_liberty $platform/lib/sg13g2_stdcell_$cell_corner($corner).lib
  read_liberty $::env(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram/lib/${sram}_$sram_corner($corner).lib
  read_db $::env(ODB)
  rename set_driving_cell ::handoff_set_driving_cell
  proc set_driving_cell {args} {}
  set ::env(SIGNOFF_MODE) $mode
  set ::clock_tree_built 1
  source $constraints/ammer_xbar.sdc
  source $constraints/scan.sdc
  source $constraints/switch_enables.sdc
  rename set_driving_cell {}
  rename ::handoff_set_driving_cell set_driving_cell
  set forwarded [get_clocks -quiet link_clk_out]
  if {$forwarded ne ""} {
    delete_generated_clock $forwarded
  }
  read_spef $::env(SPEF)
  set_propagated_clock [all_clocks]
  foreach clock [all_clocks] {
    set_clock_uncertainty 0 $clock
  }
  # Drop the OCV derates, which write_timing_model leaves out of the models
  set_timing_derate -early 1.0
  set_timing_derate -late 1.0
}

# Load every output before the first search
# In the flat session a set_load on an output port after timing has been
# updated leaves the driver's delay as it was, and the figures would keep
# the constraints' 15 fF.
set_load $load [all_outputs]

# Time each sample port against each clock
# Port delays are zero, so an input's setup requirement is the period less
# its slack and its hold requirement the negative of its hold slack; an
# output's figure is its latest arrival at a load of LOAD pF.
set handle [open $::env(OUT) w]
set count 0
foreach pattern $::env(PORTS) {
  foreach port [get_ports $pattern] {
    set name [get_full_name $port]
    set direction [get_property $port direction]
    foreach clock_name $::env(CLOCKS) {
      set clock [get_clocks $clock_name]
      set clock_period [get_property $clock period]
      if {$direction eq "input"} {
        # A delay on the port's own clock replaces the constraints' one
        if {[catch {set_input_delay 0 -clock $clock $port}]} {
          continue
        }
        # Read each search before the next, which frees its path ends
        set setup [find_timing_paths -from $port -path_delay max -group_path_count 1]
        if {$setup ne "" && [get_name [$setup target_clk]] eq $clock_name} {
          puts $handle [format "setup %s %s %.5f" $name $clock_name [expr {$clock_period - 1e9 * [$setup slack]}]]
          incr count
        }
        set hold [find_timing_paths -from $port -path_delay min -group_path_count 1]
        if {$hold ne "" && [get_name [$hold target_clk]] eq $clock_name} {
          puts $handle [format "hold %s %s %.5f" $name $clock_name [expr {-1e9 * [$hold slack]}]]
          incr count
        }
      } else {
        set_output_delay 0 -clock $clock $port
        set path [find_timing_paths -to $port -path_delay max -group_path_count 1]
        if {$path ne "" && [get_name [get_property $path startpoint_clock]] eq $clock_name} {
          puts $handle [format "output %s %s %.5f" $name $clock_name [expr {1e9 * [$path data_arrival_time]}]]
          incr count
        }
      }
    }
  }
}
close $handle
puts "handoff_compare.tcl: $count figures written to $::env(OUT)"
