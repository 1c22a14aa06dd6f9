# ==============================================================================
# start_position_proof.tcl : section assembler equal under control mutant 94
# ==============================================================================
#
# yosys -c scripts/start_position_proof.tcl, with START_POSITION_REFERENCE (the
# RTL), START_POSITION_MUTANT (its copy with the mutant) and START_POSITION_DIR

set reference $::env(START_POSITION_REFERENCE)
set mutant    $::env(START_POSITION_MUTANT)
set out_dir   $::env(START_POSITION_DIR)

# ------------------------------------------------------------------------------
# Both designs
# ------------------------------------------------------------------------------

yosys read_slang --top section_assembler --top section_assembler_mutant --ignore-assertions \
    rtl/tsd_pkg.sv rtl/clock_gate.sv rtl/crc32_word.sv $reference $mutant \
    scripts/clock_gate_cell_formal.sv scripts/start_position_watch.sv
yosys proc
yosys setattr -mod -unset top
yosys flatten
yosys opt_expr
yosys opt_clean

# The latch of each clock gate cell reads clk as data, with an undefined value
# for the high phase in which it holds. That value is dropped first, because
# formalff would otherwise take clk, a free input in this model, into the
# enable and let the gated start_position miss a load that start_valid sees.
yosys opt_expr -mux_undef t:\$dlatch %ci1 %ci1 t:\$mux %i
yosys select -assert-none t:\$dlatch %ci1 %ci1 t:\$mux %i

# The clock gates become enables of their registers, and the asynchronous
# resets act at the clock, so that one clock steps every register.
yosys formalff -declockgate
yosys opt_clean
yosys select -assert-none t:\$dlatch
yosys memory_map -formal
yosys async2sync

# Each design starts from the state that one reset cycle leaves.
foreach module {section_assembler section_assembler_mutant} {
    yosys sim -clock clk -resetn rst_n -rstlen 1 -n 1 -w $module
}
yosys setundef -zero -undriven
yosys setundef -zero
yosys design -save designs

# start_position is compared only where start_here reads it, by the terms of
# start_position_watch.
set blacklist $out_dir/blacklist.txt
set file [open $blacklist w]
foreach name {start_position start_position_load u_start_position_gate.enable u_start_position_gate.u_cell.GATE} {
    puts $file $name
}
foreach port {start_valid starts_stopped start_position} {
    puts $file u_start_position_watch.$port
}
close $file

# ------------------------------------------------------------------------------
# First cycle
# ------------------------------------------------------------------------------

# Every signal of the same name agrees in the state after reset.
yosys equiv_make -make_assert -blacklist $blacklist section_assembler section_assembler_mutant proof
yosys hierarchy -top proof
yosys tee -q -o $out_dir/first_cycle.txt sat -seq 1 -prove-asserts proof

set report [open $out_dir/first_cycle.txt]
set first_cycle [regexp {SAT proof finished - no model found: SUCCESS} [read $report]]
close $report

# ------------------------------------------------------------------------------
# Every later cycle
# ------------------------------------------------------------------------------

# If they agree in one cycle they agree in the next. equiv_struct may only
# sweep forward, as a backward sweep would take the inputs of the start_here
# compare for equal.
yosys design -load designs
yosys equiv_make -blacklist $blacklist section_assembler section_assembler_mutant proof
yosys hierarchy -top proof
yosys tee -q -o $out_dir/cells.txt stat
set cells [open $out_dir/cells.txt]
set forward_only {}
foreach type [lsort -unique [regexp -all -inline {\$[a-z_]+} [read $cells]]] {
    lappend forward_only -fwonly $type
}
close $cells
yosys equiv_struct -icells {*}$forward_only
yosys equiv_simple
yosys equiv_induct -seq 1
yosys tee -q -o $out_dir/next_cycle.txt equiv_status

# ------------------------------------------------------------------------------
# Result
# ------------------------------------------------------------------------------

set report [open $out_dir/next_cycle.txt]
set status [read $report]
close $report
set proven 0
set next_cycle [regexp {Of those cells ([0-9]+) are proven and 0 are unproven} $status all proven]
set next_cycle [expr {$next_cycle && $proven > 0}]
set unproven {}
foreach {line name} [regexp -all -inline {Unproven \$equiv \S+: \\(\S+)_gold} $status] {
    lappend unproven $name
}
if {!$first_cycle} {
    puts "FAIL: the designs differ in the first cycle after reset"
}
foreach name [lsort -unique $unproven] {
    puts "FAIL: $name not proved equal"
}
if {$first_cycle && $next_cycle} {
    puts "start_position: PASS, $proven points equal from reset on"
} else {
    puts "start_position: FAIL"
}
