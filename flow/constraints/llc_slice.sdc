# Slice top constraints, one file for the modes func, mbist and shift (SIGNOFF_MODE)

set mode func
if {[info exists ::SIGNOFF_MODE]} {
    set mode $::SIGNOFF_MODE
} elseif {[info exists ::env(SIGNOFF_MODE)]} {
    set mode $::env(SIGNOFF_MODE)
}
if {$mode ni {func mbist shift}} {
    error "SIGNOFF_MODE must be func, mbist or shift, not '$mode'"
}

# Clocks
set clk_period [expr {$mode eq "shift" ? 10000 : 1111}]
create_clock -name clk -period $clk_period [get_ports clk]
create_clock -name cfg_clk -period 10000 [get_ports cfg_clk]
set_clock_uncertainty -setup 35 [all_clocks]
set_clock_uncertainty -hold 8 [all_clocks]

# On-chip variation
set_timing_derate -early 0.95
set_timing_derate -late 1.05

# The SRAM models have a typical view only, so they take twice the cell derate. They are seen here
# only when the partitions are timed flat with the top, and are otherwise absent from the library.
foreach master {fakeram_256x128 fakeram7_64x256 fakeregfile_64x64 fakeregfile_32x46} {
    set typical_only [get_lib_cells -quiet */$master]
    if {[llength $typical_only]} {
        set_timing_derate -cell_delay -early 0.90 $typical_only
        set_timing_derate -cell_delay -late 1.10 $typical_only
        set_timing_derate -cell_check -early 1.10 $typical_only
        set_timing_derate -cell_check -late 1.10 $typical_only
    }
}

# Test mode pins
# mbist_en and scan_en are static in each mode: the chip's test controller holds them, and
# mbist_en changes only while rst_n is low.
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
set register_port [at_mean_arrival cfg_clk]

# Shift mode: every port at 30% of the 100 MHz period
set shift_budget 3000

# Request, write data and response (south edge)
set south_in [get_ports {req_valid req_addr* req_pc* req_op* req_src* req_id* wdat_valid wdat_data* wdat_be* rsp_credit}]
set south_out [get_ports {req_credit wdat_ready rsp_valid rsp_data* rsp_src* rsp_id* rsp_kind*}]
set budget [expr {$mode eq "shift" ? $shift_budget : 445}]
set_input_delay {*}$core -max $budget $south_in
set_input_delay {*}$core -min 0 $south_in
set_output_delay {*}$core -max $budget $south_out
set_output_delay {*}$core -min 0 $south_out

# Presence query (north edge)
set query_in [get_ports {qry_credit qry_rsp_valid qry_rsp*}]
set query_out [get_ports {qry_valid qry_kind* qry_addr* qry_qid*}]
set budget [expr {$mode eq "shift" ? $shift_budget : 610}]
set_input_delay {*}$core -max $budget $query_in
set_input_delay {*}$core -min 0 $query_in
set_output_delay {*}$core -max $budget $query_out
set_output_delay {*}$core -min 0 $query_out

# Ring pass-through (west in, east out)
set budget [expr {$mode eq "shift" ? $shift_budget : 500}]
set_input_delay {*}$core -max $budget [get_ports ring_in_data*]
set_input_delay {*}$core -min 0 [get_ports ring_in_data*]
set_output_delay {*}$core -max $budget [get_ports ring_out_data*]
set_output_delay {*}$core -min 0 [get_ports ring_out_data*]

# Register port, on cfg_clk
set cfg_in [get_ports {cfg_req cfg_we cfg_addr* cfg_wdata*}]
set cfg_out [get_ports {cfg_ack cfg_rdata*}]
set_input_delay {*}$register_port -max 3000 $cfg_in
set_input_delay {*}$register_port -min 0 $cfg_in
set_output_delay {*}$register_port -max 3000 $cfg_out
set_output_delay {*}$register_port -min 0 $cfg_out

# Scan ports
# Chains 88 and 89 belong to the cfg_clk registers, the others to clk.
set budget [expr {$mode eq "shift" ? $shift_budget : 445}]
set core_scan_in {}
set core_scan_out {}
for {set chain 0} {$chain < 88} {incr chain} {
    lappend core_scan_in "scan_in\[$chain\]"
    lappend core_scan_out "scan_out\[$chain\]"
}
set_input_delay {*}$core -max $budget [get_ports $core_scan_in]
set_input_delay {*}$core -min 0 [get_ports $core_scan_in]
set_output_delay {*}$core -max $budget [get_ports $core_scan_out]
set_output_delay {*}$core -min 0 [get_ports $core_scan_out]
set cfg_scan_in [get_ports {scan_in[88] scan_in[89]}]
set cfg_scan_out [get_ports {scan_out[88] scan_out[89]}]
set_input_delay {*}$register_port -max $budget $cfg_scan_in
set_input_delay {*}$register_port -min 0 $cfg_scan_in
set_output_delay {*}$register_port -max $budget $cfg_scan_out
set_output_delay {*}$register_port -min 0 $cfg_scan_out

# Register port crossing
# The request, acknowledge and held address, data and read data cross between clk and cfg_clk
# through two-flop synchronizers, so each path is bounded to one core period and its hold check is
# dropped, since the clocks are asynchronous.
set_max_delay 1000 -ignore_clock_latency -from [get_clocks cfg_clk] -to [get_clocks clk]
set_max_delay 1000 -ignore_clock_latency -from [get_clocks clk] -to [get_clocks cfg_clk]
set_false_path -hold -from [get_clocks cfg_clk] -to [get_clocks clk]
set_false_path -hold -from [get_clocks clk] -to [get_clocks cfg_clk]

# Resets
# rst_n and cfg_rst_n are asynchronous and reach only the reset synchronizers, so they get the same
# bound as a crossing and no hold check.
set_max_delay 1000 -ignore_clock_latency -from [get_ports {rst_n cfg_rst_n}]
set_false_path -hold -from [get_ports {rst_n cfg_rst_n}]
