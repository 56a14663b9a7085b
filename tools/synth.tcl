# Synthesis of one level

# Words: -top NAME -out FOLDER -threads N, then -lib, -lef, -sdc, -sdc_dir,
# -param NAME=VALUE, -blackbox MODULE and -rtl FILE, each as often as needed.
# -aim SHARE builds for that share of the period.
# For an ECO, -choices FILE records how the operators were built and -like
# FILE builds them as a recorded run did.
set settings [dict create -threads 1 -aim 1 -lib {} -lef {} -sdc {} -sdc_dir {} -param {} -blackbox {} -rtl {} -choices {} -like {}]
foreach {key value} $argv {
    if {$key in {-top -out -threads -aim -choices -like}} {
        dict set settings $key $value
    } elseif {[dict exists $settings $key]} {
        dict lappend settings $key $value
    } else {
        error "synth.tcl: unknown word $key"
    }
}
set top [dict get $settings -top]
set out [dict get $settings -out]
file mkdir $out
puts "synth: $top into $out, [dict get $settings -threads] threads"
set_thread_count [dict get $settings -threads]

# Slow corner, standard cells first, since the first library sets the units
read_liberty {*}[dict get $settings -lib]

# Wires from the metal stack rather than the library's wire-load model
read_lef {*}[dict get $settings -lef]

# Pads, fill, decap, antenna and hold cells, tri-states, latches, scan flops
# and clock gates are placed by hand or by layout, never by synthesis. The
# double-strength reset flop is barred as in the kit's own flow.
set_dont_use -quiet {
    sg13g2_IOPad* sg13g2_sighold sg13g2_antennanp sg13g2_decap_* sg13g2_fill_*
    sg13g2_dlygate* sg13g2_ebufn_* sg13g2_einvn_* sg13g2_dlh* sg13g2_dll*
    sg13g2_sdf* sg13g2_lgcp_1 sg13g2_slgcp_1 sg13g2_dfrbp_2
}

# Keep every register of the RTL, with its own polarity, so that sign-off can
# pair the netlist's registers with the RTL's
set_design_rules -same_polarity
set_register_policy keep
set_keep_registers

# Read the RTL
set words {}
foreach parameter [dict get $settings -param] { lappend words -parameter $parameter }
foreach module [dict get $settings -blackbox] { lappend words -blackbox $module }
read_rtl -top $top {*}$words {*}[dict get $settings -rtl]
link_design

# Keep the kit cells that the RTL places: clamps, clock gates, the clock mux,
# the test-mode forcing gates and the SRAMs
set placed {}
foreach cell [get_cells -hierarchical *] {
    if {[get_property $cell liberty_cell] ne ""} {
        lappend placed $cell
    }
}
puts "synth: [llength $placed] kit cells placed in the RTL are kept"
if {[llength $placed]} {
    set_dont_touch $placed
}

# Constraints, which may source files of the folders named by -sdc_dir
set words {}
foreach folder [dict get $settings -sdc_dir] { lappend words -read_dir $folder }
foreach file [dict get $settings -sdc] {
    puts "synth: reading $file"
    read_sdc {*}$words $file
}

# Aim short of the period. gatesyn keeps no margin of its own, and at the
# full 6.666 ns the layouts lost the deepest paths of both levels (the
# plane's register answer, the top's register file and output list) to the
# clock tree's skew and derates and to the routed wires.
set aim [dict get $settings -aim]
if {$aim < 1} {
    set_layout_estimate -figures [list aim $aim]
    puts "synth: aiming at $aim of the period"
}

# Build, keeping the inner stages for the equivalence check
puts "synth: synthesizing"
set like {}
if {[dict get $settings -like] ne ""} {
    set like [list -like [dict get $settings -like]]
}
synthesize -stages $out/stages {*}$like
if {[dict get $settings -choices] ne ""} {
    report_choices > [dict get $settings -choices]
}

# Reports
report_results > $out/results.txt
report_checks -path_count 8 > $out/paths.txt
report_estimate -path_count 4 > $out/estimate.txt
report_cell_usage -flat > $out/cell_usage.txt
write_register_record -flat $out/registers.tsv

# Count cells, macros aside, with and without buffers and ties, as sign-off counts them
set cells 0
set buffers 0
set ties 0
set registers 0
set macros 0
set area 0.0
set macro_area 0.0
foreach cell [get_cells *] {
    set name [get_property $cell ref_name]
    set size [get_property $cell area]
    if {![string is double -strict $size]} { set size 0.0 }
    set area [expr {$area + $size}]
    if {[get_property $cell is_macro]} {
        incr macros
        set macro_area [expr {$macro_area + $size}]
        continue
    }
    incr cells
    if {[get_property $cell is_buffer]} { incr buffers }
    if {[string match sg13g2_tie* $name]} { incr ties }
    if {[string match sg13g2_*df* $name]} { incr registers }
}
set counts [open $out/counts.txt w]
puts $counts "top $top"
puts $counts "parameters [dict get $settings -param]"
puts $counts "cells $cells"
puts $counts "buffers $buffers"
puts $counts "ties $ties"
puts $counts "logic_cells [expr {$cells - $buffers - $ties}]"
puts $counts "registers $registers"
puts $counts "macros $macros"
puts $counts [format "area_um2 %.1f" $area]
puts $counts [format "macro_area_um2 %.1f" $macro_area]
puts $counts [format "cell_area_um2 %.1f" [expr {$area - $macro_area}]]
close $counts
puts "synth: $cells cells, [expr {$cells - $buffers - $ties}] without buffers and ties, cell area [format %.0f [expr {$area - $macro_area}]] um2"

# Netlist
write_netlist $out/synth.v
puts "synth: wrote $out/synth.v"
