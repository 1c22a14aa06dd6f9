# ==============================================================================
# beat_queue_proof.tcl : section assembler equal without the bq_last reset
# ==============================================================================
#
# yosys -c scripts/beat_queue_proof.tcl, with BEAT_QUEUE_REFERENCE (the RTL),
# BEAT_QUEUE_UNRESET (its copy without the reset) and BEAT_QUEUE_DIR

set reference $::env(BEAT_QUEUE_REFERENCE)
set unreset   $::env(BEAT_QUEUE_UNRESET)
set out_dir   $::env(BEAT_QUEUE_DIR)

# ------------------------------------------------------------------------------
# Both designs
# ------------------------------------------------------------------------------

yosys read_slang --top section_assembler --top section_assembler_unreset --ignore-assertions \
    rtl/tsd_pkg.sv rtl/clock_gate.sv rtl/crc32_word.sv $reference $unreset \
    scripts/clock_gate_cell_formal.sv scripts/beat_queue_watch.sv
yosys proc
yosys setattr -mod -unset top
yosys flatten
yosys opt_expr
yosys opt_clean

# The clock gates become enables of their registers, and the asynchronous
# resets act at the clock, so that one clock steps every register.
yosys formalff -declockgate
yosys opt_clean
yosys select -assert-none t:\$dlatch
yosys memory_map -formal
yosys async2sync

# Each design starts from the state that one reset cycle leaves. The reset
# does not reach bq_last of the copy, which keeps a free start value.
foreach module {section_assembler section_assembler_unreset} {
    yosys sim -clock clk -resetn rst_n -rstlen 1 -n 1 -w $module
}
yosys setundef -zero -undriven
yosys setundef -zero
yosys design -save designs

# bq_last is compared only where it holds a beat, and section_last only with
# section_valid, by the terms of beat_queue_watch.
set blacklist $out_dir/blacklist.txt
set file [open $blacklist w]
foreach name {bq_last section_last} {
    puts $file $name
}
foreach port {section_valid section_last beat_fill bq_head bq_tail bq_last} {
    puts $file u_beat_queue_watch.$port
}
close $file

# ------------------------------------------------------------------------------
# First cycle
# ------------------------------------------------------------------------------

# Every signal of the same name agrees in the state after reset.
yosys equiv_make -make_assert -blacklist $blacklist section_assembler section_assembler_unreset proof
yosys hierarchy -top proof
yosys add -assert u_beat_queue_watch.pointers_in_step_gold
yosys add -assert u_beat_queue_watch.pointers_in_step_gate
yosys tee -q -o $out_dir/first_cycle.txt sat -seq 1 -prove-asserts proof

set report [open $out_dir/first_cycle.txt]
set first_cycle [regexp {SAT proof finished - no model found: SUCCESS} [read $report]]
close $report

# ------------------------------------------------------------------------------
# Every later cycle
# ------------------------------------------------------------------------------

# If they agree in one cycle they agree in the next. equiv_struct joins the
# logic that the designs share. It may only sweep forward, as a backward sweep
# would take the inputs of an AND that reads bq_last for equal.
yosys design -load designs
yosys equiv_make -blacklist $blacklist section_assembler section_assembler_unreset proof
yosys hierarchy -top proof
yosys cd proof
yosys equiv_add u_beat_queue_watch.pointers_in_step_gold 1'1
yosys equiv_add u_beat_queue_watch.pointers_in_step_gate 1'1
yosys cd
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
set unproven [regexp -all -inline {Unproven \$equiv \S+: \\(\S+)_gold} $status]
if {!$first_cycle} {
    puts "FAIL: the designs differ in the first cycle after reset"
}
foreach {line name} $unproven {
    puts "FAIL: $name not proved equal"
}
if {$first_cycle && $next_cycle} {
    puts "beat_queue: PASS, $proven points equal from reset on"
} else {
    puts "beat_queue: FAIL"
}
