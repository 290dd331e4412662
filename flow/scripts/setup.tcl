# ============================================================================
# setup.tcl  Shared queries of the kahayan_sbm flow scripts
# ============================================================================

set ::bank_master        RM_IHPSG13_1P_512x64_c2_bm_bist
set ::link_master        RM_IHPSG13_2P_512x16_c2_bm_bist
set ::functional_clocks  {clk_core clk_pga clk_pgb}

# ----------------------------------------------------------------------------
# Units
# ----------------------------------------------------------------------------

proc dbu {microns} {
  return [expr {round($microns * [[ord::get_db_block] getDbUnitsPerMicron])}]
}

proc microns {dbu} {
  return [expr {double($dbu) / [[ord::get_db_block] getDbUnitsPerMicron]}]
}

# Rounds down to a multiple of step counted from origin, all in microns
proc snap_down {value origin step} {
  return [expr {$origin + floor(($value - $origin) / $step + 1e-6) * $step}]
}

proc snap_up {value origin step} {
  return [expr {$origin + ceil(($value - $origin) / $step - 1e-6) * $step}]
}

# ----------------------------------------------------------------------------
# Macros
# ----------------------------------------------------------------------------

# The first bus index in a hierarchical name, e.g. 3 in gen_bank[3].u_ram
proc instance_index {name} {
  if {[regexp {\[(\d+)\\?\]} $name -> index]} {
    return $index
  }
  if {[regexp {_(\d+)(\.|$)} $name -> index]} {
    return $index
  }
  error "no index in the instance name $name"
}

# Instances of one master, ordered by their index
proc macros_of {master_name} {
  set found {}
  foreach inst [[ord::get_db_block] getInsts] {
    if {[[$inst getMaster] getName] eq $master_name} {
      lappend found [list [instance_index [$inst getName]] $inst]
    }
  }
  set found [lsort -integer -index 0 $found]
  set indices [lmap entry $found {lindex $entry 0}]
  if {[llength [lsort -unique $indices]] != [llength $indices]} {
    error "instances of $master_name share an index: $indices"
  }
  return [lmap entry $found {lindex $entry 1}]
}

# ----------------------------------------------------------------------------
# SRAM row S
# ----------------------------------------------------------------------------

# Channels of row S from west to east, in microns, as the floorplan spaces
# its banks and link RAM evenly with one channel more at each end. They
# hold before the macros are placed, for the pin plan.
proc south_row_channels {} {
  set db    [ord::get_db]
  set core  [[ord::get_db_block] getCoreArea]
  set lx    [microns [$core xMin]]
  set ux    [microns [$core xMax]]
  set site  [microns [[[lindex [[ord::get_db_block] getRows] 0] getSite] getWidth]]
  set banks [expr {[llength [macros_of $::bank_master]] / 2}]
  set bank  [microns [[$db findMaster $::bank_master] getWidth]]
  set link  [microns [[$db findMaster $::link_master] getWidth]]
  set channel [expr {($ux - $lx - $banks * $bank - $link) / ($banks + 2)}]
  set widths [concat [lrepeat [expr {$banks / 2}] $bank] $link [lrepeat [expr {$banks - $banks / 2}] $bank]]
  set channels {}
  set west $lx
  set x [expr {$lx + $channel}]
  foreach width $widths {
    set x_site [snap_down $x $lx $site]
    lappend channels [list $west $x_site]
    set west [expr {$x_site + $width}]
    set x [expr {$x + $width + $channel}]
  }
  lappend channels [list $west $ux]
  return $channels
}

# ----------------------------------------------------------------------------
# Clock domains
# ----------------------------------------------------------------------------

# Chains 0-3 shift clk_core, 4-5 clk_pga and 6-7 clk_pgb. Each chain enters
# and leaves on the south flank nearest to its own logic.
proc chain_domain {chain} {
  return [lindex {clk_core clk_core clk_core clk_core clk_pga clk_pga clk_pgb clk_pgb} $chain]
}

proc chain_side {chain} {
  return [lindex {west west east east west west east east} $chain]
}

proc output_iterm {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      return $iterm
    }
  }
  return ""
}

# Functional clock ports that reach a net. A clock gate is followed through
# its clock pin only, any other cell through all of its inputs, and a
# register output ends the search.
proc clock_roots {net} {
  if {[info exists ::clock_roots_cache($net)]} {
    return $::clock_roots_cache($net)
  }
  set roots {}
  foreach bterm [$net getBTerms] {
    if {[$bterm getName] in $::functional_clocks} {
      lappend roots [$bterm getName]
    }
  }
  set driver [output_iterm $net]
  if {$driver ne ""} {
    set inst [$driver getInst]
    set clock_pin [$inst findITerm CLK]
    set inputs {}
    if {$clock_pin eq "NULL"} {
      foreach iterm [$inst getITerms] {
        if {[$iterm isInputSignal]} {
          lappend inputs $iterm
        }
      }
    } elseif {[[$driver getMTerm] getName] eq "GCLK"} {
      set inputs [list $clock_pin]
    }
    foreach iterm $inputs {
      set input_net [$iterm getNet]
      if {$input_net ne "NULL"} {
        lappend roots {*}[clock_roots $input_net]
      }
    }
  }
  set ::clock_roots_cache($net) [lsort -unique $roots]
  return $::clock_roots_cache($net)
}

# The functional clock of a register, or an empty string
proc register_domain {inst} {
  set clock_pin [$inst findITerm CLK]
  if {$clock_pin eq "NULL" || [$clock_pin getNet] eq "NULL"} {
    return ""
  }
  set roots [clock_roots [$clock_pin getNet]]
  if {[llength $roots] != 1} {
    return ""
  }
  return [lindex $roots 0]
}

proc is_scan_register {inst} {
  set master [$inst getMaster]
  return [expr {[$master findMTerm SCD] ne "NULL" && [$master findMTerm SCE] ne "NULL"}]
}

# A register that samples a port, a constant or another domain directly is
# the first stage of a synchroniser, and no chain may end on it.
proc is_first_stage {inst domain} {
  set net [[$inst findITerm D] getNet]
  if {$net eq "NULL" || [llength [$net getBTerms]] > 0} {
    return 1
  }
  set driver [output_iterm $net]
  if {$driver eq ""} {
    return 1
  }
  set source [$driver getInst]
  if {[[$source getMaster] findMTerm CLK] ne "NULL"} {
    return [expr {[register_domain $source] ne $domain}]
  }
  return [is_tie $source]
}

# A cell with an output and no signal input drives a constant
proc is_tie {inst} {
  foreach iterm [$inst getITerms] {
    if {[$iterm isInputSignal]} {
      return 0
    }
  }
  return 1
}

# ----------------------------------------------------------------------------
# Sessions outside ORFS
# ----------------------------------------------------------------------------

# The flow's two corners with the standard cells and both SRAMs
proc read_corner_libraries {} {
  set cells "$::env(FLOW_HOME)/platforms/ihp-sg13g2/lib"
  set srams "$::env(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram/lib"
  define_corners slow fast
  read_liberty -corner slow $cells/sg13g2_stdcell_slow_1p08V_125C.lib
  read_liberty -corner fast $cells/sg13g2_stdcell_fast_1p32V_m40C.lib
  foreach master [list $::bank_master $::link_master] {
    read_liberty -corner slow $srams/${master}_slow_1p08V_125C.lib
    read_liberty -corner fast $srams/${master}_fast_1p32V_m55C.lib
  }
}

# ----------------------------------------------------------------------------
# Parasitics of the routed layout
# ----------------------------------------------------------------------------

# Sign-off scales the capacitance of its SPEF by corner (C_UNIT 1.12 at the
# slow corner, maximum RC, and 0.88 at the fast corner, minimum RC, in run
# 022), and the flow's own parasitics are scaled alike.
set ::capacitance_scales {slow 1.12 fast 0.88}

# extract_parasitics annotates no timing corner by itself: the SPEF is
# written, with a copy for each corner, and read back at each corner. The
# caller defines the extraction corner once.
proc write_extracted_parasitics {rules spef} {
  extract_parasitics -ext_model_file $rules
  write_spef $spef
  set in [open $spef r]
  set outs {}
  dict for {corner scale} $::capacitance_scales {
    dict set outs $corner [open "[file rootname $spef]_$corner.spef" w]
  }
  set scaled 0
  while {[gets $in line] >= 0} {
    set unit [expr {!$scaled && [regexp {^\*C_UNIT\s+1\s+PF\s*$} $line]}]
    dict for {corner out} $outs {
      puts $out [expr {$unit ? "*C_UNIT [dict get $::capacitance_scales $corner] PF" : $line}]
    }
    set scaled [expr {$scaled || $unit}]
  }
  close $in
  dict for {corner out} $outs {
    close $out
  }
  if {!$scaled} {
    error "$spef has no line *C_UNIT 1 PF to scale"
  }
}

proc read_extracted_parasitics {spef} {
  dict for {corner scale} $::capacitance_scales {
    read_spef -corner $corner "[file rootname $spef]_$corner.spef"
  }
}

# Wire values per layer fitted to an extracted routed layout
# (flow/layer_rc.tcl, written by fit_layer_rc.py). The kit's own values
# (setRC.tcl) put Metal5 at 0.086 fF/um and Metal2 at 2.5 ohm/um, where
# OpenRCX gives 0.191 fF/um and 0.44 ohm/um: on run 036 the global-route
# estimate read 0.535 pF on a net that extracted at 0.749 pF, clk_core's
# registers at 1.906 to 2.328 ns against 2.260 to 2.957 ns, and setup at
# -1.045 ns against -2.112 ns. The stock stages still source the kit's file
# first; layers that the fit leaves out keep its values.
proc layer_rc_lines {} {
  set path $::env(PROJECT_ROOT)/flow/layer_rc.tcl
  if {![file readable $path]} {
    error "no fitted wire values: $path"
  }
  set file [open $path r]
  set lines [split [read $file] \n]
  close $file
  return $lines
}

# Capacitance scale of each corner of the session, all of them when none
# is named
proc session_scales {corners} {
  if {$corners eq ""} {
    return $::capacitance_scales
  }
  return [dict filter $::capacitance_scales script {corner scale} {expr {$corner in $corners}}]
}

# The fitted layer values, per corner with sign-off's scale, for the
# parasitics that placement and global routes give. A session of one
# corner names it.
proc set_scaled_layer_rc {{corners ""}} {
  set lines [layer_rc_lines]
  dict for {corner scale} [session_scales $corners] {
    foreach line $lines {
      if {![regexp {^\s*(set_layer_rc|set_wire_rc)\s} $line]} {
        continue
      }
      set words [string trim $line]
      set index [lsearch -exact $words -capacitance]
      if {$index >= 0} {
        incr index
        lset words $index [expr {[lindex $words $index] * $scale}]
      }
      {*}$words -corner $corner
    }
  }
  set_clock_wire_rc $corners
}

# The placement estimate of a clock net takes the mean of the fitted values
# for the layers that its route is held to (CLOCK_ROUTING_LAYERS), scaled as
# above. The platform's own clock wire (2.49e-3 kohm/um) is about four times
# that of Metal4 and Metal5, and a tree balanced on it came out 1.03 ns wide
# under its global route, where the estimate had read 0.32 ns (run 034).
proc set_clock_wire_rc {{corners ""}} {
  foreach line [layer_rc_lines] {
    if {[regexp {^\s*set_layer_rc\s+-layer\s+(\S+)\s+-resistance\s+(\S+)\s+-capacitance\s+(\S+)} $line -> layer r c]} {
      set layer_rc($layer) [list $r $c]
    }
  }

  lassign [split $::env(CLOCK_ROUTING_LAYERS) -] bottom top
  set tech [[ord::get_db] getTech]
  set first [[$tech findLayer $bottom] getRoutingLevel]
  set last  [[$tech findLayer $top] getRoutingLevel]
  set resistance 0.0
  set capacitance 0.0
  for {set level $first} {$level <= $last} {incr level} {
    set layer [[$tech findRoutingLayer $level] getName]
    if {![info exists layer_rc($layer)]} {
      error "flow/layer_rc.tcl gives no wire values for $layer of CLOCK_ROUTING_LAYERS"
    }
    lassign $layer_rc($layer) r c
    set resistance  [expr {$resistance + $r}]
    set capacitance [expr {$capacitance + $c}]
  }
  set count [expr {$last - $first + 1}]

  dict for {corner scale} [session_scales $corners] {
    set_wire_rc -clock -resistance [expr {$resistance / $count}] \
      -capacitance [expr {$capacitance * $scale / $count}] -corner $corner
  }
}

# ----------------------------------------------------------------------------
# Hold repair in scan shift
# ----------------------------------------------------------------------------

# The shift constraints cannot be read over the functional ones, since
# OpenSTA keeps a port delay that was set against a reference pin. A child
# session for one corner (shift_arrival.tcl with SHIFT_TASK hold) reads a
# copy of the database with the shift constraints, repairs hold there and
# lists what it changed, and the changes are made here again. The fast
# corner goes first. parasitics is "placement" or the SPEF whose corner
# copies the ECO reads, and margin is the hold margin in ns.
proc shift_session {folder corner repair parasitics} {
  set ::env(SHIFT_TASK)        hold
  set ::env(SHIFT_ODB)         $folder/shift_probe.odb
  set ::env(SHIFT_CORNER)      $corner
  set ::env(SHIFT_REPAIR)      $repair
  set ::env(SHIFT_PARASITICS)  $parasitics
  set ::env(SHIFT_EDITS)       $folder/shift_edits_$corner.tcl
  set executable [expr {[info exists ::env(OPENROAD_EXE)] ? $::env(OPENROAD_EXE) : "openroad"}]
  return [open "|$executable -no_init -no_splash -exit -threads 1 $::env(FLOW_SCRIPTS)/shift_arrival.tcl 2>@1" r]
}

proc shift_figures {sessions} {
  set figures [dict create]
  foreach session $sessions {
    while {[gets $session line] >= 0} {
      if {[lindex $line 0] eq "shift_hold"} {
        lassign $line - corner stage worst failing
        dict set figures $corner $stage [list $worst $failing]
      } elseif {[regexp {^(\[ERROR|Error)} $line]} {
        puts $line
      }
    }
    if {[catch {close $session} message]} {
      error "shift session failed: $message"
    }
  }
  return $figures
}

# Edits are lines of net, inst, master, pin and remove, as the child
# writes them
proc apply_shift_edits {file} {
  set block [ord::get_db_block]
  set db    [ord::get_db]
  set in    [open $file r]
  set count 0
  while {[gets $in line] >= 0} {
    switch -- [lindex $line 0] {
      net {
        if {[$block findNet [lindex $line 1]] eq "NULL"} {
          odb::dbNet_create $block [lindex $line 1]
        }
      }
      inst {
        lassign $line - name master x y orient
        set inst [odb::dbInst_create $block [$db findMaster $master] $name]
        $inst setOrient $orient
        $inst setLocation $x $y
        $inst setPlacementStatus PLACED
        incr count
      }
      master {
        [$block findInst [lindex $line 1]] swapMaster [$db findMaster [lindex $line 2]]
      }
      pin {
        lassign $line - name pin net
        set iterm [[$block findInst $name] findITerm $pin]
        if {[$iterm getNet] ne "NULL"} {
          $iterm disconnect
        }
        $iterm connect [$block findNet $net]
      }
      remove {
        odb::dbInst_destroy [$block findInst [lindex $line 1]]
      }
    }
  }
  close $in
  return $count
}

# Nets whose functional setup slack is below limit. A shift hold buffer
# on any of them would be paid in functional setup, since the child knows
# only the shift constraints and there the period is 40 ns. The child may
# not touch them, and a delay cell of hold repair (sg13g2_dlygate4sd3_1)
# costs about 0.7 ns at the slow corner.
set ::shift_hold_setup_limit 1.0

proc setup_critical_nets {limit} {
  set names {}
  foreach net [[ord::get_db_block] getNets] {
    if {[$net getSigType] ne "SIGNAL"} {
      continue
    }
    set driver [output_iterm $net]
    if {$driver ne ""} {
      set pin [get_pins -quiet "[[$driver getInst] getName]/[[$driver getMTerm] getName]"]
    } elseif {[llength [$net getBTerms]] > 0} {
      set pin [get_ports -quiet [[lindex [$net getBTerms] 0] getName]]
    } else {
      continue
    }
    if {$pin eq ""} {
      continue
    }
    set slack [get_property $pin slack_max]
    if {[string is double -strict $slack] && $slack < $limit} {
      lappend names [$net getName]
    }
  }
  return $names
}

proc repair_shift_hold {folder parasitics margin} {
  set ::env(SHIFT_HOLD_MARGIN) $margin
  set critical [setup_critical_nets $::shift_hold_setup_limit]
  set out [open $folder/shift_critical.txt w]
  puts $out [join $critical \n]
  close $out
  set ::env(SHIFT_CRITICAL) $folder/shift_critical.txt
  puts "shift hold repair: [llength $critical] nets below $::shift_hold_setup_limit ns of functional setup slack are kept"

  set odb $folder/shift_probe.odb
  write_db $odb
  set before [shift_figures [list [shift_session $folder fast 0 $parasitics] [shift_session $folder slow 0 $parasitics]]]
  set added 0
  foreach corner {fast slow} {
    write_db $odb
    shift_figures [list [shift_session $folder $corner 1 $parasitics]]
    incr added [apply_shift_edits $folder/shift_edits_$corner.tcl]
    file delete $folder/shift_edits_$corner.tcl
  }
  write_db $odb
  set after [shift_figures [list [shift_session $folder fast 0 $parasitics] [shift_session $folder slow 0 $parasitics]]]
  file delete $odb $folder/shift_critical.txt
  puts [format "%-6s %-6s %10s %8s" corner stage hold_ns failing]
  foreach corner {fast slow} {
    puts [format "%-6s %-6s %10.3f %8d" $corner before {*}[dict get $before $corner before]]
    puts [format "%-6s %-6s %10.3f %8d" $corner after {*}[dict get $after $corner before]]
  }
  puts "shift hold repair: $added cells added"
  return [dict create before $before after $after added $added]
}

# ----------------------------------------------------------------------------
# Legalisation of changed cells
# ----------------------------------------------------------------------------

# Only cells that are new or have another master since cells_before (name
# to a list that starts with the master) move, so that a repair does not
# shift the cells of paths that it left alone.
proc cell_masters {} {
  set cells [dict create]
  foreach inst [[ord::get_db_block] getInsts] {
    dict set cells [$inst getName] [list [[$inst getMaster] getName] {*}[$inst getLocation]]
  }
  return $cells
}

proc place_changed_cells {cells_before} {
  set held {}
  foreach inst [[ord::get_db_block] getInsts] {
    set name [$inst getName]
    if {[dict exists $cells_before $name]
        && [lindex [dict get $cells_before $name] 0] eq [[$inst getMaster] getName]
        && [$inst getPlacementStatus] eq "PLACED"} {
      $inst setPlacementStatus LOCKED
      lappend held $inst
    }
  }
  detailed_placement
  foreach inst $held {
    $inst setPlacementStatus PLACED
  }
}

# ----------------------------------------------------------------------------
# Slow stages on near-critical paths
# ----------------------------------------------------------------------------

# A stage slower than slowest on a path within margin of missing is made
# fast enough that a longer route cannot open a miss there: a buffer or an
# inverter below x8 takes its x8 size, and a logic cell gets an x8 buffer
# beside it. Sizing alone leaves such stages where the path still meets
# its margin, and run 060 missed by 0.456 ns through a buf_1 and a buf_2
# driving 295 and 431 fF after the routes were laid again.
proc strengthen_slow_stages {margin slowest prefix} {
  set dbu [[ord::get_db_tech] getDbUnitsPerMicron]
  set done [dict create]
  set buffered 0
  set resized 0
  foreach path_end [find_timing_paths -path_delay max -slack_max $margin -group_path_count 1000 -endpoint_path_count 1] {
    # The launch stage (clock to output) is left out
    set previous_cell ""
    set previous_arrival 0.0
    foreach point [lrange [get_property $path_end points] 1 end] {
      set pin [get_property $point pin]
      set arrival [get_property $point arrival]
      if {[catch {get_cells -of_objects $pin} cell] || $cell eq ""} {
        set cell_name ""
      } else {
        set cell_name [get_full_name $cell]
      }
      set delay [expr {$arrival - $previous_arrival}]
      if {$cell_name ne "" && $cell_name eq $previous_cell && [get_property $pin direction] eq "output"
          && $delay > $slowest && ![dict exists $done $cell_name]} {
        dict set done $cell_name 1
        set master [get_property $cell ref_name]
        set endpoint [get_full_name [get_property $path_end endpoint]]
        if {[regexp {^sg13g2_(buf|inv)_(\d+)$} $master -> kind size]} {
          if {$size < 8} {
            replace_cell $cell sg13g2_${kind}_8
            incr resized
            puts [format "slow stage: %s %s (%.3f ns) to x8 on the path to %s" $master $cell_name $delay $endpoint]
          }
        } else {
          lassign [[sta::sta_to_db_inst $cell] getLocation] x y
          incr buffered
          set index $buffered
          while {[[ord::get_db_block] findInst ${prefix}_stage_buffer_$index] ne "NULL"} {
            incr index 1000
          }
          insert_buffer -buffer_cell sg13g2_buf_8 -net [get_nets -of_objects $pin] \
            -location [list [expr {double($x) / $dbu}] [expr {double($y) / $dbu}]] \
            -buffer_name ${prefix}_stage_buffer_$index -net_name ${prefix}_stage_net_$index
          puts [format "slow stage: buffer after %s %s (%.3f ns) on the path to %s" $master $cell_name $delay $endpoint]
        }
      }
      set previous_cell $cell_name
      set previous_arrival $arrival
    }
  }
  puts "slow stages: $buffered buffered, $resized resized"
  return [expr {$buffered + $resized}]
}

# ----------------------------------------------------------------------------
# Endpoint slack
# ----------------------------------------------------------------------------

# with_output_to_variable runs its body in a scope of its own
proc endpoint_slacks {args} {
  set command [list report_checks {*}$args -format end -group_path_count 100000 \
    -endpoint_path_count 1 -digits 3]
  with_output_to_variable text $command
  set slacks {}
  foreach line [split $text "\n"] {
    if {[regexp {^\S+\s+\([^)]*\)\s+(-?[\d.]+)\s+(-?[\d.]+)\s+(-?[\d.]+)} $line -> required actual slack]} {
      lappend slacks $slack
    }
  }
  return $slacks
}

proc slack_summary {slacks} {
  if {[llength $slacks] == 0} {
    return [list 0.0 0.0 0]
  }
  set total 0.0
  set failing 0
  foreach slack $slacks {
    if {$slack < 0} {
      set total [expr {$total + $slack}]
      incr failing
    }
  }
  return [list [tcl::mathfunc::min {*}$slacks] $total $failing]
}

# ----------------------------------------------------------------------------
# Net names
# ----------------------------------------------------------------------------

# Up to run 020 the clock and reset scripts gave a new buffer's output net
# the buffer's own name, which a Verilog netlist cannot hold twice. Such
# nets get the suffix _out, and the count is returned. A rename refused
# because the new name is taken leaves the clash in place, so it stops.
proc rename_nets_named_after_cells {} {
  set block [ord::get_db_block]
  set renamed 0
  foreach net [$block getNets] {
    set name [$net getName]
    if {[$block findInst $name] ne "NULL"} {
      if {![$net rename ${name}_out]} {
        error "net $name cannot be renamed, since ${name}_out already exists"
      }
      incr renamed
    }
  }
  return $renamed
}

# ----------------------------------------------------------------------------
# Stored wiring
# ----------------------------------------------------------------------------

# Nets whose stored wiring has a point with a wire extension. The router
# writes such points, among other places, where it reaches an SRAM pin or a
# port, and when an ECO reads the layout back it joins a segment that ends on
# one with the segment before it, and refuses the result as non-orthogonal
# (DRT-1010). In run 021 the 80 nets it refused were all among the 3,595
# nets of run 020's layout that have such a point, and none had a segment
# that was really oblique. Their wiring is removed, so that the router lays
# it again.
proc nets_with_extended_points {} {
  set found {}
  set decoder [odb::dbWireDecoder]
  foreach net [[ord::get_db_block] getNets] {
    set wire [$net getWire]
    if {$wire eq "NULL"} {
      continue
    }
    $decoder begin $wire
    while {1} {
      set op [$decoder next]
      if {$op == $odb::dbWireDecoder_END_DECODE} {
        break
      }
      if {$op == $odb::dbWireDecoder_POINT_EXT} {
        lappend found $net
        break
      }
    }
  }
  return $found
}

proc report_state {label} {
  puts "\n$label"
  puts [format "%-10s %10s %10s %8s %10s %8s" clock setup_ns tns_ns failing hold_ns failing]
  foreach clock $::functional_clocks {
    lassign [slack_summary [endpoint_slacks -path_delay max -corner slow -path_group $clock]] wns tns failing
    lassign [slack_summary [endpoint_slacks -path_delay min -corner fast -path_group $clock]] hold hold_tns hold_failing
    puts [format "%-10s %10.3f %10.3f %8d %10.3f %8d" $clock $wns $tns $failing $hold $hold_failing]
  }
  report_check_types -max_slew -max_capacitance -max_fanout
}
