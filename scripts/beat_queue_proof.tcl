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

# The latch of each clock gate cell reads clk as data, with an undefined value
# for the high phase in which it holds. That value is dropped first, because
# formalff would otherwise take clk, a free input in this model, into the
# enable and let a gated write be skipped while the counters on clk move on.
yosys opt_expr -mux_undef t:\$dlatch %ci1 %ci1 t:\$mux %i
yosys select -assert-none t:\$dlatch %ci1 %ci1 t:\$mux %i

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

# bq_last is compared only in the slots written since reset, and section_last
# only with section_valid, by the terms of beat_queue_watch.
set blacklist $out_dir/blacklist.txt
set file [open $blacklist w]
foreach name {bq_last section_last} {
    puts $file $name
}
foreach port {section_valid section_last beat_fill bq_head bq_tail bq_last queue_in_order} {
    puts $file u_beat_queue_watch.$port
}
close $file

# ------------------------------------------------------------------------------
# Queue order in each design
# ------------------------------------------------------------------------------

# queue_in_order is proved by induction on each design alone and then assumed
# in every cycle of the proof of equality. Taken as a point of that proof, it
# was left unproven in the copy.
set out_of_order {}
foreach module {section_assembler section_assembler_unreset} {
    yosys design -load designs
    yosys hierarchy -top $module
    yosys tee -q -o $out_dir/order_$module.txt sat -tempinduct -maxsteps 1 \
        -prove u_beat_queue_watch.queue_in_order 1'1 $module
    set report [open $out_dir/order_$module.txt]
    if {![regexp {Induction step proven: SUCCESS} [read $report]]} {
        lappend out_of_order $module
    }
    close $report
}

# ------------------------------------------------------------------------------
# First cycle
# ------------------------------------------------------------------------------

# Every signal of the same name agrees in the state after reset.
yosys design -load designs
yosys equiv_make -make_assert -blacklist $blacklist section_assembler section_assembler_unreset proof
yosys hierarchy -top proof
yosys add -assert u_beat_queue_watch.queue_in_order_gold
yosys add -assert u_beat_queue_watch.queue_in_order_gate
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
yosys add -assume u_beat_queue_watch.queue_in_order_gold
yosys add -assume u_beat_queue_watch.queue_in_order_gate
yosys tee -q -o $out_dir/cells.txt stat
set cells [open $out_dir/cells.txt]
set forward_only {}
foreach type [lsort -unique [regexp -all -inline {\$[a-z_]+} [read $cells]]] {
    lappend forward_only -fwonly $type
}
close $cells
yosys equiv_struct -icells {*}$forward_only
yosys equiv_simple -set-assumes
yosys equiv_induct -set-assumes -seq 1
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
foreach module $out_of_order {
    puts "FAIL: u_beat_queue_watch.queue_in_order not proved to hold in $module"
}
if {!$first_cycle} {
    puts "FAIL: the designs differ in the first cycle after reset"
}
foreach {line name} $unproven {
    puts "FAIL: $name not proved equal"
}
if {$out_of_order eq {} && $first_cycle && $next_cycle} {
    puts "beat_queue: PASS, $proven points equal from reset on"
} else {
    puts "beat_queue: FAIL"
}
