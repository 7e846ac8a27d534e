#!/bin/bash
# Flow checks on bad inputs

set -uo pipefail

level=${LEVEL:-khojak_lane_pair}
results=${RESULTS_DIR:-build/$level}
scratch=$results/check_tests
sdc=flow/constraints/$level.sdc
rm -rf "$scratch"
mkdir -p "$scratch"
failures=0

for stage in 2_floorplan.odb 3_pdn.odb; do
  if [[ ! -f $results/$stage ]]; then
    echo "test_checks: $results/$stage is missing, run make pdn LEVEL=$level first" >&2
    exit 1
  fi
done

# Run one bad case and expect the flow's own check to stop it with the given message
expect_failure() {
  local name=$1
  local message=$2
  shift 2
  echo "test_checks: $name"
  if "$@" > "$scratch/$name.log" 2>&1; then
    echo "test_checks:   FAIL, the check let it pass ($scratch/$name.log)"
    failures=$((failures + 1))
  elif ! grep -q -E "$message" "$scratch/$name.log"; then
    echo "test_checks:   FAIL, it stopped for another reason ($scratch/$name.log)"
    failures=$((failures + 1))
  else
    echo "test_checks:   ok, $(grep -m1 -E "$message" "$scratch/$name.log")"
  fi
}

run_tcl() {
  local script=$1
  shift
  make -s openroad LEVEL="$level" RESULTS_DIR="$results" REPORTS_DIR="$scratch" SCRIPT="$script" "$@"
}

# Constraint that names a port the design does not have
sed '$a set_input_delay 1.0 -clock core_clk [get_ports no_such_port]' "$sdc" > "$scratch/unmatched.sdc"
cat > "$scratch/read_sdc.tcl" <<'EOF'
source flow/common/flow.tcl
read_db $::env(RESULTS_DIR)/3_pdn.odb
read_constraints
EOF
expect_failure unmatched_port "name objects that do not exist" bash -c "make -s openroad LEVEL=$level RESULTS_DIR=$results REPORTS_DIR=$scratch \
  SCRIPT=$scratch/read_sdc.tcl SDC_FILE=$scratch/unmatched.sdc > $scratch/unmatched_run.log 2>&1; \
  flow/common/check_log.sh $scratch/unmatched_run.log"

# Outputs left without an output delay
grep -v 'set_output_delay' "$sdc" > "$scratch/unconstrained.sdc"
expect_failure unconstrained_endpoint "unconstrained endpoints" run_tcl "$scratch/read_sdc.tcl" SDC_FILE="$scratch/unconstrained.sdc"

# Macro moved off the core, off the grid, onto another macro
for case in outside off_grid overlap; do
  cat > "$scratch/macro_$case.tcl" <<EOF
source flow/common/flow.tcl
read_db \$::env(RESULTS_DIR)/2_floorplan.odb
set macros {}
foreach inst [[ord::get_db_block] getInsts] {
  if {[[\$inst getMaster] isBlock]} { lappend macros \$inst }
}
foreach inst \$macros {
  \$inst setPlacementStatus PLACED
}
lassign [[lindex \$macros 0] getLocation] x y
switch $case {
  outside { [lindex \$macros 0] setLocation [expr {\$x - 20000}] \$y }
  off_grid { [lindex \$macros 0] setLocation [expr {\$x + 1}] \$y }
  overlap { [lindex \$macros 1] setLocation \$x \$y }
}
check_macros
EOF
  expect_failure "macro_$case" "illegal macros" run_tcl "$scratch/macro_$case.tcl"
done

# Cell supply pin without a net
cat > "$scratch/supply_pin.tcl" <<'EOF'
source flow/common/flow.tcl
read_db $::env(RESULTS_DIR)/2_floorplan.odb
foreach inst [[ord::get_db_block] getInsts] {
  if {[[$inst getMaster] isBlock]} continue
  [$inst findITerm VDD] disconnect
  break
}
check_supply_pins
EOF
expect_failure supply_pin "supply pins are unconnected" run_tcl "$scratch/supply_pin.tcl"

# Grid that leaves out the macros
cat > "$scratch/grid.tcl" <<'EOF'
source flow/common/flow.tcl
read_db $::env(RESULTS_DIR)/2_floorplan.odb
set_voltage_domain -name Core -power VDD -ground VSS
define_pdn_grid -name core -voltage_domains Core -pins TopMetal1
add_pdn_stripe -grid core -layer Metal1 -width 0.44 -followpins
add_pdn_stripe -grid core -layer TopMetal1 -width 2.2 -pitch 75.6 -offset 13.6
add_pdn_connect -grid core -layers {Metal1 TopMetal1}
pdngen
check_grid
EOF
expect_failure grid_without_macros "fails check_power_grid.*PSM-0069" run_tcl "$scratch/grid.tcl"

# Net that takes the name of a cell
cat > "$scratch/unique_names.tcl" <<'EOF'
source flow/common/flow.tcl
read_db $::env(RESULTS_DIR)/2_floorplan.odb
set block [ord::get_db_block]
odb::dbNet_create $block [[lindex [$block getInsts] 0] getName]
check_unique_names
EOF
expect_failure unique_names "nets have the name of a cell" run_tcl "$scratch/unique_names.tcl"

# Signal nets that no route has joined
cat > "$scratch/open_nets.tcl" <<'EOF'
source flow/common/flow.tcl
source flow/common/parasitics.tcl
source flow/common/opens.tcl
read_db $::env(RESULTS_DIR)/3_pdn.odb
read_constraints
require_whole_nets
EOF
expect_failure open_nets "signal nets are open" run_tcl "$scratch/open_nets.tcl"

if ((failures)); then
  echo "test_checks: $failures checks did not fire"
  exit 1
fi
echo "test_checks: every check fired on its bad input"
