# ---------------------------------------------------------------------------
# bridge_timing.tcl : slack of release 1.3's bridge paths on the ECO'd top, one corner a session
# ---------------------------------------------------------------------------
# Run by hand after make eco, one session a corner, as sign-off times it:
#   LEVEL=ctb_top CORNER=SS DIR=build/ctb_top_eco openroad -no_init -no_splash -exit eco/bridge_timing.tcl
# Reports, in the func mode on that corner's extraction, the worst setup and hold slack through the
# two nets that the patch hands to spares (the bridge's hold, from a NOR2 of early_first's inverted
# output, and its inverse, from an INVx2 of it) and to the port ahb_readyout.
set ::clock_tree_built 1
source flow/open.tcl
set corner $::env(CORNER)
set dir    $::env(DIR)
set flow(corners) [list $corner]
open_design $dir/final.odb 0
read_spef $dir/final.$corner.spef
read_sdc constraints/ctb_top.func.sdc

# The spare that reads a net, and the net it drives
proc spare_output {net} {
  set found {}
  foreach iterm [$net getITerms] {
    if {[$iterm isInputSignal] && [string match spare_* [[$iterm getInst] getName]]} {
      lappend found [[[$iterm getInst] findITerm Y] getNet]
    }
  }
  if {[llength $found] != 1} {
    error "bridge_timing: [llength $found] spares read [$net getName], expected one"
  }
  return [lindex $found 0]
}
set first ""
foreach inst [[ord::get_db_block] getInsts] {
  if {[string match {u_ahb_bridge.early_first$*} [$inst getName]]} {
    set first $inst
  }
}
if {$first eq ""} {
  error "bridge_timing: no early_first flop"
}
set early   [spare_output [[$first findITerm QN] getNet]]
set n_early [spare_output $early]

proc worst {args} {
  set paths [find_timing_paths {*}$args -group_path_count 1 -sort_by_slack]
  if {[llength $paths] == 0} {
    error "bridge_timing: no path for $args"
  }
  format %.1f [tcl::mathfunc::min {*}[lmap path $paths {get_property $path slack}]]
}
set through [get_nets [list [$early getName] [$n_early getName]]]
set port [get_ports ahb_readyout]
puts [format "bridge_timing %s: nets %s (hold) and %s (inverse)" $corner [$early getName] [$n_early getName]]
puts [format "bridge_timing %s: through both nets setup %s hold %s; to ahb_readyout setup %s hold %s" $corner \
  [worst -path_delay max -through $through] [worst -path_delay min -through $through] \
  [worst -path_delay max -to $port] [worst -path_delay min -to $port]]
report_checks -path_delay max -through $through -format full_clock_expanded -digits 1
