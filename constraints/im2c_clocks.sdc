# source clocks at the south pins
# The 1474.56 MHz grade sets clk_a_period before this file is read.
if {![info exists ::clk_a_period]} {
    set ::clk_a_period 813.8
}
create_clock -name clk_a -period $::clk_a_period [get_ports clk_a]
create_clock -name clk_b -period 1017.25 [get_ports clk_b]
create_clock -name pclk -period 10000 [get_ports pclk]
create_clock -name scan_clk -period 10000 [get_ports scan_clk]

# clock switch output
# One generated clock per mode, from the source that the mode selects. Two on
# this pin would stop the tree builder, and this one blocks the other sources.
create_generated_clock -name clk_core -source [get_ports $core_source] -master_clock $core_source -divide_by 1 [get_pins $core_clock_pin]

# uncertainty
set_clock_uncertainty -setup 25 [get_clocks {clk_a clk_b clk_core scan_clk}]
set_clock_uncertainty -setup 300 [get_clocks pclk]
set_clock_uncertainty -hold 8 [all_clocks]

if {[info exists ::clock_tree_built] && $::clock_tree_built} {
    set_propagated_clock [all_clocks]
} elseif {[info exists ::gate_clock_lead]} {
    # With ideal clocks a gate's enable would gain the lead that the built
    # tree gives the gate's clock pin over its registers. A layout that sets
    # gate_clock_lead (ps) takes that much from every clock gate outside the
    # clock switch. A latency on a gate's clock pin reaches the registers
    # behind it too, so those are held at the ideal arrival first.
    set_clock_latency 0 [all_registers -clock_pins]
    set gate_clock_pins {}
    foreach cell [get_cells -filter "ref_name =~ ICG*"] {
        if {![string match u_clk_mux.* [get_full_name $cell]]} {
            lappend gate_clock_pins [get_pins -of_objects $cell -filter "lib_pin_name == CLK"]
        }
    }
    set_clock_latency [expr {-$::gate_clock_lead}] $gate_clock_pins
}

# on-chip variation
set_timing_derate -early -cell_delay 0.95
set_timing_derate -late -cell_delay 1.05
set_timing_derate -early -net_delay 0.95
set_timing_derate -late -net_delay 1.05

# The SRAM views are typical only, so their delays carry twice the derate.
set_timing_derate -early -cell_delay 0.90 [get_lib_cells */fakeram*]
# typical-only SRAM views, late side
set_timing_derate -late -cell_delay 1.10 [get_lib_cells */fakeram*]
