# ---------------------------------------------------------------------------
# synth.tcl : Yosys synthesis of one level to ASAP7 cells
# ---------------------------------------------------------------------------
yosys -import
source flow/settings.tcl
source build/tech/tech.tcl

set level  $::env(LEVEL)
set out    build/$level
file mkdir $out

# ===========================================================================
# Sources
# ===========================================================================
set sources [lsort [glob rtl/*.sv]]
set packages [lsearch -all -inline $sources *_pkg.sv]
set sources [concat $packages [lsearch -all -inline -not $sources *_pkg.sv]]

# Kit cells and macros are black boxes with their Liberty pins
foreach lib [concat $tech(libs,SS) [lmap macro $tech(macros) {set tech(lib,$macro)}]] {
  read_liberty -overwrite -setattr liberty_cell -lib $lib
}

# Lanes are hardened blocks at the top
set blackboxes $tech(macros)
if {$level ne "ctb_lane"} {
  lappend blackboxes ctb_lane
}

read_slang --keep-hierarchy --top $level --ignore-assertions -D SYNTHESIS \
  {*}[concat {*}[lmap name $blackboxes {list --blackboxed-module $name}]] {*}$sources
setattr -unset init
hierarchy -check -top $level

# ===========================================================================
# Coarse synthesis, units kept apart for the cell count
# ===========================================================================
set units [tee -q -s result.string select -list-mod $level/* %M]
foreach unit $units {
  setattr -mod -set keep_hierarchy 1 $unit
}
# Arrays become plain registers before the coarse passes: a memory's read register takes over
# a flop of the RTL under a generated name
yosys proc
memory_collect
memory_map
opt_clean

# State machines keep their RTL encoding, so every register keeps its name
synth -top $level -flatten -noabc -nofsm -run :fine
opt_clean -purge

# ===========================================================================
# Mapping
# ===========================================================================
# Parallel-prefix carries, no full-adder cells: the kit's FAx1 chain is too slow at 800 MHz
synth -top $level -noabc -nofsm -extra-map +/choices/kogge-stone.v -run fine:check
opt -purge

# Flops keep the RTL register names
splitnets
yosys rename -wire t:*DFF*
dfflibmap -liberty $tech(flop_lib,SS) {*}[concat {*}[lmap cell $tech(dont_use) {list -dont_use $cell}]]
opt

setundef -zero
set constraints $out/abc.constr
set file [open $constraints w]
puts $file "set_driving_cell $tech(port_driver)"
puts $file "set_load $synth(abc_load_ff)"
close $file

# All three Vts are offered; ABC takes the faster ones only where the delay target needs them
set abc_libs {}
foreach vt $synth(abc_vt) {
  foreach lib [lsearch -all -inline $tech(libs,SS) *_${vt}_*] {
    lappend abc_libs -liberty $lib
  }
}
abc -D $synth(abc_period_ps) -constr $constraints {*}$abc_libs \
  {*}[concat {*}[lmap cell $tech(dont_use) {list -dont_use $cell}]]

splitnets
opt_clean -purge
hilomap -singleton -hicell {*}$tech(tie_high) -locell {*}$tech(tie_low)
insbuf -buf $tech(port_driver) A Y

# ===========================================================================
# Reports and netlist
# ===========================================================================
tee -o $out/synth.check.txt check -mapped
tee -q -o $out/synth.stat.json stat -json -top $level {*}[concat {*}[lmap lib $tech(libs,SS) {list -liberty $lib}]]
tee -o $out/synth.stat.txt stat -top $level {*}[concat {*}[lmap lib $tech(libs,SS) {list -liberty $lib}]]

setattr -mod -unset keep_hierarchy
flatten
opt_clean -purge
check -assert -mapped
tee -q -o $out/synth.flat.json stat -json -top $level {*}[concat {*}[lmap lib $tech(libs,SS) {list -liberty $lib}]]
write_verilog -noattr -noexpr -nohex -nodec $out/synth.v
