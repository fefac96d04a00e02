# Control partition constraints, one file for the modes func, mbist and shift (SIGNOFF_MODE)

set mode func
if {[info exists ::SIGNOFF_MODE]} {
    set mode $::SIGNOFF_MODE
} elseif {[info exists ::env(SIGNOFF_MODE)]} {
    set mode $::env(SIGNOFF_MODE)
}
if {$mode ni {func mbist shift}} {
    error "SIGNOFF_MODE must be func, mbist or shift, not '$mode'"
}

# Clock
set clk_period [expr {$mode eq "shift" ? 10000 : 1111}]
create_clock -name clk -period $clk_period [get_ports clk]
set_clock_uncertainty -setup 35 [all_clocks]
set_clock_uncertainty -hold 8 [all_clocks]

# On-chip variation
set_timing_derate -early 0.95
set_timing_derate -late 1.05

# The predictor and history regfile models have a typical view only, so they take twice the cell
# derate.
set typical_only [get_lib_cells {*/fakeregfile_64x64 */fakeregfile_32x46}]
set_timing_derate -cell_delay -early 0.90 $typical_only
set_timing_derate -cell_delay -late 1.10 $typical_only
set_timing_derate -cell_check -early 1.10 $typical_only
set_timing_derate -cell_check -late 1.10 $typical_only

# Test mode pins
# mbist_en and scan_en come from static top ports, so each mode holds them by case analysis.
switch $mode {
    func {
        # functional traffic, test multiplexers and scan muxes off
        set_case_analysis 0 [get_ports mbist_en]
        set_case_analysis 0 [get_ports scan_en]
    }
    mbist {
        # macros driven by the BIST bus, scan muxes off
        set_case_analysis 1 [get_ports mbist_en]
        set_case_analysis 0 [get_ports scan_en]
    }
    shift {
        # scan chains shifting at 100 MHz, macros on their functional inputs
        set_case_analysis 0 [get_ports mbist_en]
        set_case_analysis 1 [get_ports scan_en]
    }
}

# Port drivers and loads
if {![info exists ::env(SDC_FOR_VIEWS)] || !$::env(SDC_FOR_VIEWS)} {
    set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin Y [all_inputs]
}
set_load 5 [all_outputs]

# Mean clock arrival procedures
# Sign-off loads them ahead of this file, and the router takes them from beside the sign-off
# command. Synthesis reads this file confined and has no clock tree, where they would give the
# bare clock.
if {[info commands at_mean_arrival] eq ""} {
    if {[info commands auto_execok] ne ""} {
        source [file join [file dirname [file normalize [file join [auto_execok signoff] ..]]] sdc.tcl]
    } else {
        proc at_mean_arrival {clock} { list -clock $clock }
    }
}
set core [at_mean_arrival clk]

# Port budgets
# Each figure is the time taken outside the control partition at 1111 ps, as derived in
# doc/budgets.rst. In shift mode they keep their share of the longer period, and never less
# than the 30% that every port of the slice is given there.
set scale [expr {$clk_period / 1111.0}]
set least [expr {$mode eq "shift" ? 0.3 * $clk_period : 0}]

proc input_budget {ports outside} {
    upvar core core scale scale least least
    set_input_delay {*}$core -max [expr {max(round($outside * $scale), $least)}] $ports
    set_input_delay {*}$core -min 0 $ports
}

proc output_budget {ports outside} {
    upvar core core scale scale least least
    set_output_delay {*}$core -max [expr {max(round($outside * $scale), $least)}] $ports
    set_output_delay {*}$core -min 0 $ports
}

# Synchronized reset, from the top
input_budget [get_ports rst_n] 600

# Requests, from the top port registers beside the partition
input_budget [get_ports {req_valid req_addr* req_pc* req_op* req_src* req_id*}] 300
output_budget [get_ports req_credit] 300

# Response credits, from the south port register
input_budget [get_ports rsp_credit] 300

# Write buffer state and pop
# The pop and its bank select are also the valid of the first beat at the bank write registers,
# so they take the route and the split of the command bus. The state comes from the top's
# head registers through its own logic, 515 ps in the first flat run at SS and 618 ps in the
# make signoff run at b6c443a, so control registers it at once and leaves the top 680 ps.
input_budget [get_ports {wbuf_lines* wbuf_head_full}] 680
output_budget [get_ports {wbuf_pop wbuf_bank*}] 811
output_budget [get_ports ready] 400

# Command bus, to the bank command registers
output_budget [get_ports cmd_*] 811

# Status, from the four bank status registers
input_budget [get_ports sts_*] 711

# Presence queries, to and from the north port registers
# The repeaters across the die to the north registers take 574 ps in the first flat run at SS
# and 619 ps in the make signoff run at b6c443a, so the top is left 680 ps.
output_budget [get_ports {qry_valid qry_kind* qry_addr* qry_qid*}] 680
input_budget [get_ports {qry_credit qry_rsp_valid qry_rsp*}] 500

# Error flags and predictor drops, to and from the register block
output_budget [get_ports {err_parity err_timeout err_protocol pred_drops*}] 600
input_budget [get_ports err_clear] 600

# BIST bus and fail bits, from and to the top BIST controller and register block
input_budget [get_ports {bist_run bist_session* bist_we bist_re bist_addr* bist_wbit bist_check bist_expect bist_clear}] 811
output_budget [get_ports bist_fail*] 711

# Scan chains, to and from the top scan ports on the north edge
input_budget [get_ports scan_in*] 850
output_budget [get_ports scan_out*] 850
