set mode $::env(FLAT_MODE)
set corner $::env(FLAT_CORNER)
set partitions {u_chan0 u_chan1 u_chan2 u_chan3}

# LIBRARIES
set views {
  slow {sg13g2_stdcell_slow_1p08V_125C RM_IHPSG13_1P_512x64_c2_bm_bist_slow_1p08V_125C}
  fast {sg13g2_stdcell_fast_1p32V_m40C RM_IHPSG13_1P_512x64_c2_bm_bist_fast_1p32V_m55C}
}
lassign [dict get $views $corner] cells sram
read_liberty $::env(FLAT_KIT_LIB)/$cells.lib
read_liberty $::env(FLAT_SRAM_LIB)/$sram.lib

# NETLISTS
# The partition's netlist defines module ldm_channel, so the top's four instances link to the layout of the
# partition and not to its timing view.
read_verilog $::env(FLAT_PARTITION_NETLIST)
read_verilog $::env(FLAT_TOP_NETLIST)
link_design passaic_ldm
foreach partition $partitions {
  set instance [get_cells $partition]
  if {[llength $instance] != 1 || [get_property $instance ref_name] ne "ldm_channel"} {
    error "flat timing: $partition is not an instance of ldm_channel"
  }
  if {![get_property $instance is_hierarchical]} {
    error "flat timing: $partition did not link to the partition's netlist"
  }
}

# PARASITICS
# Each copy of the partition reads the same extraction under its own instance path. A development run
# without extraction times with pin loads alone.
if {$::env(FLAT_TOP_SPEF) ne ""} {
  read_spef $::env(FLAT_TOP_SPEF)
  foreach partition $partitions {
    read_spef -path $partition $::env(FLAT_PARTITION_SPEF)
  }
  sta::redirect_string_begin
  report_parasitic_annotation -report_unannotated
  set annotation [sta::redirect_string_end]
  if {![regexp {Found (\d+) unannotated drivers} $annotation -> listed]} {
    error "flat timing: no annotation summary in\n$annotation"
  }

  # The tree's dummy loads (clkload*) drive no net and are listed as unannotated too.
  set unannotated {}
  foreach line [lrange [split [string trim $annotation] "\n"] 1 end] {
    set name [string trim $line]
    if {$name eq "" || [string match "Found *" $name]} {
      continue
    }
    set pin [get_pins -quiet $name]
    if {[llength $pin] != 1 && [llength [get_ports -quiet $name]] == 1} {
      set pin [sta::get_port_pin [get_ports $name]]
    }
    if {[llength $pin] != 1} {
      error "flat timing: unannotated driver $name not found"
    }
    set net [$pin net]
    if {$net eq "NULL"} {
      continue
    }
    set pins [$net connected_pin_iterator]
    while {[$pins has_next]} {
      set load [$pins next]
      if {[$load is_leaf] && [$load is_load]} {
        lappend unannotated $name
        break
      }
    }
    $pins finish
  }
  if {[llength $unannotated]} {
    error "flat timing: [llength $unannotated] driven nets without parasitics: [lrange $unannotated 0 9]"
  }
  puts "FLAT annotated, $listed drivers without a net or load"
} elseif {![info exists ::env(FLAT_DEV)]} {
  error "flat timing: no parasitics given"
} else {
  puts "FLAT development run without parasitics"
}

# CONSTRAINTS
# The block's SDC of the mode, with the tree built, so that port budgets count from the propagated clock.
set ::clock_tree_built 1
read_sdc constraints/passaic_ldm_$mode.sdc

# The block's SDC sees each partition as its timing view and stops the idle source at the partition's clock
# pin, a hierarchical pin that a flat netlist cannot constrain (warning 418). In its place each copy gets the
# partition's own exceptions on its clock mux: the idle source's gate arc is cut and the OR joining the two
# gated clocks gets no inferred gating check. The idle source then still times the copy's gate enables.
set idle_gate [dict get {full u_smp_gate partial u_sys_gate shift {}} $mode]
foreach partition $partitions {
  if {$idle_gate ne ""} {
    set_disable_timing -from A -to X [get_cells $partition/u_clk_mux.$idle_gate.u_and]
    set_disable_inferred_clock_gating [get_cells $partition/u_clk_mux.u_clk_or.u_or2]
  }
}

# In full and partial the block's SDC cuts setup from scan_in to the partitions' scan_in pins, which are the
# view's endpoints there and hierarchical pins here (warning 1551). The flat netlist gets the same cut through
# them; make scan-ports proves that each reaches only scan data pins under scan_en.
if {$mode in {full partial}} {
  foreach partition $partitions {
    set_false_path -setup -from [get_ports scan_in*] -through [get_pins $partition/scan_in*]
  }
}
set_propagated_clock [all_clocks]

# A known bad input adds its own constraints or delays here.
if {[info exists ::env(FLAT_EXTRA)] && $::env(FLAT_EXTRA) ne ""} {
  source $::env(FLAT_EXTRA)
}
