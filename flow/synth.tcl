source flow/kit.tcl
source flow/he_acq/setup.tcl
yosys -import

# LIBRARIES
set cell_libs [cell_liberty LVT SS]
set seq_lib [cell_liberty LVT SS SEQ]
foreach lib [concat $cell_libs [lmap m $macro_masters {macro_liberty $m}]] {
    read_liberty -lib $lib
}
set dont_use_args {}
foreach pattern $dont_use_cells { lappend dont_use_args -dont_use $pattern }

# READ
# The behavioural clock gate is replaced by the wrapper in this folder, so the gate is a kit cell.
set sources [lsort [glob $rtl_dir/*.sv]]
set sources [lsearch -all -inline -not $sources */acq_clock_gate.sv]
lappend sources flow/acq_clock_gate.sv
set blackboxes {}
foreach master $macro_masters { lappend blackboxes --blackboxed-module $master }
read_slang -D SYNTHESIS --keep-hierarchy --ignore-assertions --top $design -G LANES=$lanes {*}$blackboxes {*}$sources
setattr -unset init
hierarchy -check -top $design

# MEMORIES
# Register arrays become flops before synthesis. opt_mem_widen would otherwise pack a small array
# (rank_q of the event queue) into one wide word, and its flops would lose the element names.
memory_collect
memory_map

# REGISTER WIRES
# A flop is named after the wire it drives. Register wires are kept until the flops are named, so an alias
# of a register in another block cannot lend it its name.
foreach cell [tee -q -s result.string select -list t:\$*dff*] {
    lassign [split $cell /] module name
    if {[string match {$driver$*} $name]} {
        setattr -set keep 1 "$module/w:[string range $name 8 end]"
    }
}

# REGISTER CELLS
# Equal registers would be merged by opt_merge, and the proof against the RTL then finds no partner for
# them, so every flop is kept until it is named. opt_dff still removes constant flops, and unused ones go
# when the keep is dropped.
setattr -set keep 1 t:\$*dff*

# UNIT HIERARCHY
# Each unit keeps its module through mapping, so its cells carry the instance name after flattening.
foreach unit $units {
    set module [lindex [tee -q -s result.string select -list-mod $design/$unit %M] 0]
    if {$module eq ""} { error "unit $unit not found in $design" }
    setattr -mod -set keep_hierarchy 1 $module
}

# GENERIC SYNTHESIS
# The coarse steps of synth, without fsm, so state machines keep their RTL encoding. wreduce leaves the
# flops alone, because it would merge the sign bits of a register into one flop.
synth -top $design -run :coarse
yosys proc
flatten
opt_expr
opt_clean
check
opt -nodffe -nosdff
opt
wreduce t:\$*dff* %n
peepopt
opt_clean
booth
alumacc
share
opt
memory -nomap
opt_clean
synth -top $design -noabc -run fine:check
opt -purge

# REGISTER NAMES
# The order of the wires that splitnets leaves in a module differs from run to run (the wire sets are the
# same), and later passes name and map cells in that order, so two syntheses of the same RTL gave different
# netlists. sort puts every module's objects in name order after each splitnets, and the netlist repeats.
splitnets
sort
yosys rename -wire -suffix _reg t:\$_*DFF*
setattr -unset keep w:*
setattr -unset keep t:\$_*DFF*
opt_clean -purge

# FLOPS
dfflibmap -liberty $seq_lib {*}$dont_use_args
techmap -map flow/scan_map.v
opt

# GATES
setundef -zero
set constraint_file $build_dir/abc.constr
set handle [open $constraint_file w]
puts $handle "set_driving_cell [lindex $buffer_cell 0]"
puts $handle "set_load 3.9"
close $handle
abc -script flow/abc_delay.script -D $clock_period_ps -constr $constraint_file \
    {*}[concat {*}[lmap lib $cell_libs {list -liberty $lib}]] {*}$dont_use_args
opt_clean -purge

# UNIT NAMES
foreach unit $units {
    set module [lindex [tee -q -s result.string select -list-mod $design/$unit %M] 0]
    yosys rename -enumerate -pattern n% $module
}
set liberty_args [concat {*}[lmap lib [concat $cell_libs [lmap m $macro_masters {macro_liberty $m}]] {list -liberty $lib}]]
tee -q -o $build_dir/reports/synth_units.txt stat {*}$liberty_args

# FLATTEN
setattr -mod -unset keep_hierarchy *
flatten
opt_clean -purge
splitnets
sort
hilomap -singleton -hicell {*}$tie_high -locell {*}$tie_low
insbuf -buf {*}$buffer_cell

# SCAN ENABLE
foreach cell [tee -q -s result.string select -list t:SDFH*] {
    connect -port [lindex [split $cell /] 1] SE scan_en
}
opt_clean -purge

# CHECK AND WRITE
tee -o $build_dir/reports/synth_check.txt check -assert -mapped
tee -q -o $build_dir/reports/synth_stat.txt stat {*}$liberty_args
write_verilog -noattr -noexpr -nohex -nodec $build_dir/1_synth.v
