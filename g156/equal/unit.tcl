lassign $argv reference grade unit ignored

# revision 3.0's unit against the grade's, every register matched by name
yosys read_verilog $reference/rtl/$unit.v
yosys prep -top $unit
yosys async2sync
yosys rename $unit gold
yosys design -stash gold
yosys read_verilog $grade/rtl/$unit.v
yosys prep -top $unit
yosys async2sync
yosys rename $unit gate
yosys design -stash gate
yosys design -copy-from gold -as gold gold
yosys design -copy-from gate -as gate gate

# wires that keep a name but change their meaning are left out of the matching
set names [open [file join [pwd] build_ignored.txt] w]
foreach name $ignored { puts $names $name }
close $names
yosys equiv_make -blacklist build_ignored.txt gold gate equiv
yosys hierarchy -top equiv
yosys equiv_simple -seq 2
yosys equiv_induct -seq 2
yosys equiv_status -assert
