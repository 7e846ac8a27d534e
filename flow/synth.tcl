# Synthesis

yosys -import

set design $::env(DESIGN)
set results $::env(RESULTS_DIR)
set reports $::env(REPORTS_DIR)

# Read the cell and macro views
foreach lib [concat $::env(STDCELL_LIB_SLOW) $::env(SYNTH_MACRO_LIBS)] {
  read_liberty -overwrite -setattr liberty_cell -lib $lib
}

# Read the RTL
set slang_args [list -D SYNTHESIS --top $design --ignore-assertions --keep-hierarchy]
foreach module $::env(SYNTH_BLACKBOXES) {
  lappend slang_args --blackboxed-module $module
}
read_slang {*}$slang_args {*}$::env(RTL_FILES)

# Drop initial values, which the kit's flops cannot hold
setattr -unset init
hierarchy -check -top $design

# Run the generic passes, flattened
synth -top $design -flatten -run :fine
synth -top $design -run fine:check -noabc
chformal -remove
delete t:\$print
opt -purge

# Name every flop after its register before mapping
splitnets
yosys rename -wire -suffix _reg t:\$_*DFF*

# Map flops
set dont_use {}
foreach cell $::env(DONT_USE_CELLS) {
  lappend dont_use -dont_use $cell
}
dfflibmap -liberty $::env(STDCELL_LIB_SLOW) {*}$dont_use
opt

# Map logic for delay
setundef -zero
set constraints $results/abc.constr
set channel [open $constraints w]
puts $channel "set_driving_cell $::env(ABC_DRIVER_CELL)"
puts $channel "set_load $::env(ABC_LOAD_FF)"
close $channel
abc -script $::env(SYNTH_ABC_SCRIPT) -liberty $::env(STDCELL_LIB_SLOW) {*}$dont_use \
  -constr $constraints -D $::env(SYNTH_CLOCK_PS)
splitnets
opt_clean -purge

# Tie constants, one cell a bit, so that each scan output keeps its own tie
hilomap -hicell {*}$::env(TIEHI_CELL_PORT) -locell {*}$::env(TIELO_CELL_PORT)
insbuf -buf {*}$::env(MIN_BUFFER_PORTS)

# Check and report
tee -o $reports/synth_check.txt check -mapped
tee -o $reports/synth_stat.txt stat -liberty $::env(STDCELL_LIB_SLOW)

set buffers [tee -q -s result.string select -count t:sg13g2_buf_* t:sg13g2_dlygate*]
set all_cells [tee -q -s result.string select -count t:sg13g2_*]
set flops [tee -q -s result.string select -count t:sg13g2_dfrbp* t:sg13g2_sdf* t:sg13g2_dfrbpq*]
set macros [tee -q -s result.string select -count t:RM_IHPSG13_* {*}[lmap module $::env(SYNTH_BLACKBOXES) {string cat t:$module}]]
regexp {(\d+)} $buffers -> buffers
regexp {(\d+)} $all_cells -> all_cells
regexp {(\d+)} $flops -> flops
regexp {(\d+)} $macros -> macros
set channel [open $reports/synth_cells.txt w]
puts $channel "design            $design"
puts $channel "cells             $all_cells"
puts $channel "buffers           $buffers"
puts $channel "cells_no_buffers  [expr {$all_cells - $buffers}]"
puts $channel "flops             $flops"
puts $channel "macros            $macros"
close $channel
puts "synth: $design has [expr {$all_cells - $buffers}] cells without buffers, $flops flops, $macros macros"

write_verilog -noattr -noexpr -nohex -nodec $results/1_synth.v
