# ============================================================================
# load.tcl    Views, constraints and checks shared by the stages
# ============================================================================

set lef_dir  $::env(LEF_DIR)
set lib_dir  $::env(LIB_DIR)
set out_dir  $::env(BUILD_DIR)

set_thread_count $::env(THREADS)

proc read_views {} {
  global lef_dir
  read_lef $lef_dir/asap7_tech_1x_201209.lef
  foreach vt {R L SL} {
    read_lef $lef_dir/asap7sc7p5t_28_${vt}_1x_220121a.lef
  }
  read_lef $lef_dir/fakeram_256x128.lef
  read_lef $lef_dir/fakeregfile_64x64.lef
}

# Stages up to detailed placement are judged at SS alone. With several
# corners each gets its own cell views, and the typical-only SRAM views
# serve all of them.
set lib_dates {SEQ 220123 INVBUF 220122 SIMPLE 211120 AO 211120 OA 211120}

proc read_timing_views {{corners SS}} {
  global lib_dir lib_dates
  if {[llength $corners] > 1} {
    define_corners {*}$corners
  }
  foreach corner $corners {
    set scene [expr {[llength $corners] > 1 ? [list -corner $corner] : {}}]
    foreach vt {RVT LVT SLVT} {
      dict for {group date} $lib_dates {
        read_liberty {*}$scene [glob $lib_dir/asap7sc7p5t_${group}_${vt}_${corner}_nldm_${date}.lib*]
      }
    }
    read_liberty {*}$scene $lib_dir/fakeram_256x128.lib
    read_liberty {*}$scene $lib_dir/fakeregfile_64x64.lib
  }
  set_dont_use {*x1p*_ASAP7* *xp*_ASAP7* SDF* DFFHQx4* DFFL* DFFASRHQN* DHL* DLL*}
}

# Hold repair may take the kit's delay cells, which give about twice the
# delay of a buffer of the same area. Every other step keeps them barred
# with the other weak cells.
set hold_cells {HB1xp67_ASAP7_75t_R HB2xp67_ASAP7_75t_R HB3xp67_ASAP7_75t_R HB4xp67_ASAP7_75t_R}

proc repair_hold {margin {options {}}} {
  global hold_cells
  unset_dont_use $hold_cells
  repair_timing -hold -hold_margin $margin {*}$options
  set_dont_use $hold_cells
}

proc set_wire_values {} {
  source $::env(PLATFORM_DIR)/setRC.tcl
  set_layer_rc -layer M8 -resistance $::env(M8_RESISTANCE)
  set_layer_rc -layer M9 -resistance $::env(M9_RESISTANCE)
  set_routing_layers -signal $::env(SIGNAL_LAYERS) -clock $::env(CLOCK_LAYERS)
}

# A constraint whose query matches nothing is only a warning in the timer,
# so the whole read is captured and any such warning stops the stage. The
# kit's FF view of the RVT XNOR2 and XOR2 cells has arcs that the SS view
# lacks, which the timer reports while it links two corners during the
# read. The tool's own words for that are listed in KNOWN_WARNINGS.
proc read_constraints {sdc} {
  tee -variable sdc_output [list read_sdc $sdc]
  set patterns [expr {[info exists ::env(KNOWN_WARNINGS)] ? $::env(KNOWN_WARNINGS) : {}}]
  foreach line [split $sdc_output "\n"] {
    set known 0
    foreach pattern $patterns {
      if {[string match $pattern $line]} {
        set known 1
      }
    }
    if {$known} continue
    if {[regexp -nocase {warning|error|not found} $line]} {
      error "constraints: $line"
    }
  }
}

proc check_constrained {} {
  with_output_to_variable setup_output {
    check_setup -verbose -unconstrained_endpoints -no_clock -multiple_clock -loops -generated_clocks
  }
  # Spare registers have their clock pins tied until a change uses them,
  # so they alone may be listed as unclocked
  set spare_list 0
  foreach line [split $setup_output "\n"] {
    set line [string trim $line]
    if {$line eq ""} continue
    if {[regexp {^Warning: There are \d+ unclocked register/latch pins\.$} $line]} {
      set spare_list 1
      continue
    }
    if {$spare_list && [regexp {^spare_\w+/CLK$} $line]} continue
    error "constraints: [string trim $setup_output]"
  }
}

# Every power and ground pin of every instance must sit on a supply net
proc check_supplies {} {
  set loose 0
  foreach inst [[ord::get_db_block] getInsts] {
    foreach iterm [$inst getITerms] {
      if {[$iterm getSigType] in {POWER GROUND} && [$iterm getNet] eq "NULL"} {
        incr loose
        if {$loose <= 10} {
          puts "unconnected supply pin [$inst getName]/[[$iterm getMTerm] getName]"
        }
      }
    }
  }
  if {$loose > 0} {
    error "supply: $loose power or ground pins are unconnected"
  }
}

proc save_stage {name} {
  global out_dir
  write_db  $out_dir/$name.odb
  write_def $out_dir/$name.def
}
