# ---------------------------------------------------------------------------
# views.tcl : abstract and timing view of a level, one corner a session
# ---------------------------------------------------------------------------
# With several corners loaded, every view would get the slow corner's clock-to-output. The SDC is
# read without port drivers, which write_timing_model would count into every arc.
set writing_timing_views 1
set corner $::env(CORNER)
set source $::env(SOURCE)
set views  $::env(VIEWS)
set routed [string match *final.odb $source]
if {$routed} {
  set ::clock_tree_built 1
}
source flow/open.tcl
set flow(corners) [list $corner]
open_design $source 0
file mkdir $views

# A routed level brings its extraction and its clock tree; a placed one only estimates
if {$routed} {
  read_spef $out/final.$corner.spef
} else {
  estimate_parasitics -placement
}
read_constraints
write_timing_model -library_name ${level}_$corner -cell_name $level $views/${level}_$corner.lib

# Midway between the early and late arrival of each clock's rising and falling edge at a pin
proc clock_edges {pin} {
  sta::redirect_string_begin
  report_arrival -digits 2 $pin
  set text [sta::redirect_string_end]
  set edges {}
  foreach {match clock early late} [regexp -all -inline {\((\S+) \^\) r ([-0-9.]+):([-0-9.]+)} $text] {
    dict set edges $clock rise [expr {($early + $late) / 2.0}]
  }
  foreach {match clock early late} [regexp -all -inline {\((\S+) v\) r \S+ f ([-0-9.]+):([-0-9.]+)} $text] {
    dict set edges $clock fall [expr {($early + $late) / 2.0}]
  }
  return $edges
}

# The registers' mean clock arrival behind each clock port, which the top's tree is balanced to.
# The port gets the driver of the level's own timing runs, whose delay is taken off with the
# earliest arrival at the port's loads, since in the top a clock buffer stands in front of the pin.
set clock_file [open $views/${level}_$corner.clock.tcl w]
puts $clock_file "# ${level}_$corner.clock.tcl : mean register clock arrival, written by flow/views.tcl"
foreach clock [all_clocks] {
  set name [get_full_name $clock]
  set port [get_ports [get_full_name [lindex [get_property $clock sources] 0]]]
  set_driving_cell -lib_cell BUFx2_ASAP7_75t_R -pin Y $port
  set clock_pin($name) [get_full_name $port]
  set loads {rise {} fall {}}
  foreach pin [get_pins -of_objects [get_nets [get_full_name $port]]] {
    if {[get_property $pin direction] ne "input"} continue
    set edges [clock_edges $pin]
    if {![dict exists $edges $name]} continue
    dict for {edge time} [dict get $edges $name] {
      dict lappend loads $edge $time
    }
  }
  if {![llength [dict get $loads rise]] || ![llength [dict get $loads fall]]} {
    error "views: no clock arrival behind [get_full_name $port]"
  }
  foreach edge {rise fall} {
    dict set reference $name $edge [tcl::mathfunc::min {*}[dict get $loads $edge]]
  }
  set mean($name) [expr {[mean_clock_arrival $name $corner] - [dict get $reference $name rise]}]
  puts $clock_file [format "set register_arrival(%s,%s) %.2f" $name $corner $mean($name)]
}
close $clock_file

# ===========================================================================
# Clock tree paths
# ===========================================================================
# The paths of a clock pin in a Liberty view, {min {rise R fall F} max {...}}. Given paths replace
# the view's.
proc clock_tree_paths {file pin {paths {}}} {
  set channel [open $file]
  set lines [split [read $channel] \n]
  close $channel
  set found {}
  set current ""
  set sense ""
  set side ""
  set edge ""
  set index -1
  foreach line $lines {
    incr index
    if {[regexp {^\s*(pin|bus)\("?([^")]+)"?\)} $line -> group name]} {
      set current $name
      set side ""
    } elseif {$current ne $pin} {
      continue
    } elseif {[regexp {^\s*timing\(} $line]} {
      set sense ""
      set side ""
    } elseif {[regexp {timing_sense : (\S+);} $line -> sense]} {
    } elseif {[regexp {timing_type : (min|max)_clock_tree_path;} $line -> side]} {
      if {$sense ne "positive_unate"} {
        error "views: $file gives $pin a $side clock tree path of sense '$sense'"
      }
    } elseif {[regexp {cell_(rise|fall)\(} $line -> edge]} {
    } elseif {$side ne "" && [regexp {values\("([^"]+)"\)} $line -> value]} {
      if {[dict exists $found $side $edge]} {
        error "views: $file gives $pin two $side clock tree paths"
      }
      dict set found $side $edge $value
      if {[llength $paths]} {
        lset lines $index [regsub {values\("[^"]+"\)} $line [format {values("%.2f")} [dict get $paths $side $edge]]]
      }
    }
  }
  foreach side {min max} {
    foreach edge {rise fall} {
      if {![dict exists $found $side $edge]} {
        error "views: $file gives $pin no $side clock tree path at its $edge edge"
      }
    }
  }
  if {[llength $paths]} {
    set channel [open $file w]
    puts -nonewline $channel [join $lines \n]
    close $channel
  }
  return $found
}

# write_timing_model takes every pin that clocks a check for a sink: the SRAMs, which the trees clock
# ahead of or after the registers on purpose, and the lanes' clock pins, whose arrival it writes
# without the lane's own insertion delay. In R12 the top's clk_core got a lane pin for its
# max_clock_tree_path and a frame queue for its min. On a routed level the paths are written here
# from the registers instead, counted like the mean above. A lane's registers arrive at its pin's
# arrival plus the lane view's paths. Spare flops keep their clock pin tied low and are no sinks. A
# placed level has no tree, and its views keep the writer's paths.
if {$routed} {
  set paths {}
  foreach pin [all_registers -clock_pins] {
    set inst   [get_cells -of_objects $pin]
    set master [get_property $inst ref_name]
    if {[string match ICG* $master] || $master in $tech(macros) || [string match spare_* [get_name $inst]]} continue
    set inside {min {rise 0 fall 0} max {rise 0 fall 0}}
    if {$master eq "ctb_lane"} {
      set inside [clock_tree_paths $lane_views/ctb_lane_$corner.lib [get_property $pin lib_pin_name]]
    }
    set edges [clock_edges $pin]
    if {![dict size $edges]} {
      error "views: no clock arrival at [get_full_name $pin]"
    }
    dict for {name times} $edges {
      dict for {edge time} $times {
        foreach side {min max} {
          set arrival [expr {$time + [dict get $inside $side $edge] - [dict get $reference $name $edge]}]
          if {[dict exists $paths $name $side $edge]} {
            set arrival [tcl::mathfunc::$side $arrival [dict get $paths $name $side $edge]]
          }
          dict set paths $name $side $edge $arrival
        }
      }
    }
  }

  foreach clock [all_clocks] {
    set name [get_full_name $clock]
    set earliest [dict get $paths $name min rise]
    set latest   [dict get $paths $name max rise]
    if {$earliest > $mean($name) || $latest < $mean($name)} {
      error "views: the mean $name register arrival of $mean($name) ps lies outside $earliest to $latest ps"
    }
    set written [clock_tree_paths $views/${level}_$corner.lib $clock_pin($name) [dict get $paths $name]]
    puts [format "views: %s clock tree paths at %s, rise %.2f to %.2f ps, fall %.2f to %.2f ps, after %.2f ps to\
      the port's loads (writer's rise %s to %s)" $name $corner $earliest $latest [dict get $paths $name min fall] \
      [dict get $paths $name max fall] [dict get $reference $name rise] [dict get $written min rise] \
      [dict get $written max rise]]
  }
}

if {$corner eq $flow(setup_corner)} {
  write_abstract_lef $views/$level.lef
}
