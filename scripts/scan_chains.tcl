# Scan chains of the stitched layout, written out as a shift testbench for the placed netlist

set flow [file normalize [file join [file dirname [info script]] .. flow]]
source $flow/settings.tcl
source $flow/common.tcl
source $flow/scan_trace.tcl

read_lef $tech_lef
foreach lef $cell_lefs { read_lef $lef }
read_def $::env(STAGE_IN)

set block [ord::get_db_block]
set flop_masters [dict values $scan_flops]

# Chain inputs that a net reaches through buffers, delay cells and inverters, with the data's polarity
proc chain_loads {net} {
    set found {}
    set waiting [list [list $net 0]]
    while {[llength $waiting]} {
        set waiting [lassign $waiting item]
        lassign $item net inverted
        foreach iterm [$net getITerms] {
            if {![$iterm isInputSignal]} continue
            set inst [$iterm getInst]
            set master [[$inst getMaster] getName]
            if {[regexp {^sg13g2_(buf|dlygate)} $master]} {
                set out [[$inst findITerm X] getNet]
                if {$out ne "NULL"} { lappend waiting [list $out $inverted] }
            } elseif {[regexp {^sg13g2_inv} $master]} {
                set out [[$inst findITerm Y] getNet]
                if {$out ne "NULL"} { lappend waiting [list $out [expr {!$inverted}]] }
            } else {
                lappend found [list $iterm $inverted]
            }
        }
    }
    return $found
}

# Time model of one shift cycle, in periods of the scan clock: rising edges at whole numbers, falling edges
# halfway, scan data driven at 0.25 and outputs sampled at 0.3 of each cycle. Each step maps the time at
# which an element is read to the time at which the element before it held that value.
set epsilon 1e-6
proc earlier {kind falling t} {
    set edge [expr {$falling ? 0.5 : 0.0}]
    switch $kind {
        flop {
            return [expr {floor($t - $edge) + $edge - $::epsilon}]
        }
        latch {
            # A lockup latch is open while its clock is low, and holds from the rising edge
            set phase [expr {$t - $edge - floor($t - $edge)}]
            if {$phase >= 0.5} { return $t }
            return [expr {floor($t - $edge) + $edge - $::epsilon}]
        }
    }
}

# Shift cycles between the scan input and each element, read at the sample time of cycle 1000
proc ages {elements} {
    set result {}
    for {set i 0} {$i < [llength $elements]} {incr i} {
        set t 1000.3
        for {set j $i} {$j >= 0} {incr j -1} {
            lassign [lindex $elements $j] kind name falling
            set t [earlier $kind $falling $t]
        }
        lappend result [expr {1000 - int(floor($t - 0.25))}]
    }
    return $result
}

# Follow each chain from its HI_DATA pad to the scan input of its HO_DATA multiplexer
set chains {}
set problems {}
for {set c 0} {$c < $scan_chains} {incr c} {
    set net [[[$block findInst u_pad_HI_DATA_$c] findITerm p2c] getNet]
    set mux [scan_driver [[[$block findInst u_pad_HO_DATA_$c] findITerm c2p] getNet]]
    set elements {}
    set inverted 0
    set ended 0
    while {$net ne "NULL"} {
        set next {}
        foreach load [chain_loads $net] {
            lassign $load iterm flip
            set inst [$iterm getInst]
            set pin [[$iterm getMTerm] getName]
            set master [[$inst getMaster] getName]
            if {($pin eq "SCD" && $master in $flop_masters) || ($pin eq "D" && $master eq $lockup_cell) || ($inst eq $mux && $pin eq "A1")} {
                lappend next [list $inst $flip]
            }
        }
        if {[llength $next] != 1} {
            lappend problems "chain $c: [llength $next] scan inputs on [$net getName]"
            break
        }
        lassign [lindex $next 0] inst flip
        set inverted [expr {$inverted ^ $flip}]
        if {$inst eq $mux} {
            set ended 1
            break
        }
        if {[[$inst getMaster] getName] eq $lockup_cell} {
            set kind latch
            set clock_pin GATE_N
        } else {
            set kind flop
            set clock_pin CLK
        }
        lassign [clock_source [$inst findITerm $clock_pin]] root falling
        lappend elements [list $kind [string map {\\ {}} [$inst getName]] $falling $inverted]
        set net [[$inst findITerm Q] getNet]
    }
    if {!$ended} { lappend problems "chain $c does not reach HO_DATA\[$c\]" }
    lappend chains [list $elements $inverted]
}

# The stitch stage's own count of chains, flops and lockup latches
set log [open $::env(STITCH_LOG)]
set stitched [regexp -inline {scan stitch: (\d+) chains of (\d+) to (\d+) flops, (\d+) lockup latches} [read $log]]
close $log
if {![llength $stitched]} {
    lappend problems "no chain count in $::env(STITCH_LOG)"
} else {
    lassign $stitched line count shortest longest latches
    set flop_counts {}
    set latch_count 0
    foreach chain $chains {
        set flops 0
        foreach element [lindex $chain 0] {
            if {[lindex $element 0] eq "flop"} { incr flops } else { incr latch_count }
        }
        lappend flop_counts $flops
    }
    if {[llength $chains] != $count || [tcl::mathfunc::min {*}$flop_counts] != $shortest
        || [tcl::mathfunc::max {*}$flop_counts] != $longest || $latch_count != $latches} {
        lappend problems "the stitched layout has [llength $chains] chains of [tcl::mathfunc::min {*}$flop_counts] to\
            [tcl::mathfunc::max {*}$flop_counts] flops and $latch_count latches, the stitch log says $line"
    }
}

if {[llength $problems]} {
    foreach problem $problems { puts "SCAN FAIL: $problem" }
    exit 1
}

# Testbench: shift a random stream into every chain, compare each HO_DATA with its stream delayed by the
# chain's length, and at the end compare every flop with the bit that should have reached it
set length 0
set summary {}
foreach chain $chains {
    lassign $chain elements inverted
    set chain_ages [ages $elements]
    set out_age [expr {[llength $chain_ages] ? [lindex $chain_ages end] : 0}]
    set length [expr {max($length, $out_age)}]
    set flops 0
    set falling_flops 0
    foreach element $elements {
        lassign $element kind name falling
        if {$kind eq "flop"} {
            incr flops
            incr falling_flops $falling
        }
    }
    lappend summary [list $flops [expr {[llength $elements] - $flops}] $falling_flops $out_age $inverted]
}
set cycles [expr {$length + 64}]

set tb [open $::env(SCAN_TB) w]
puts $tb "// Written by scripts/scan_chains.tcl from $::env(STAGE_IN)"
puts $tb "`timescale 1ns/1ps"
puts $tb "module scan_shift_tb;"
puts $tb "  localparam int CYCLES = $cycles;"
puts $tb "  localparam int CHECKS = 16;"
puts $tb "  localparam real PERIOD = 40.0;"
puts $tb "  logic core_clk = 1'b0;"
puts $tb "  logic reset_n = 1'b0;"
puts $tb "  logic \[15:0\] hi_data = '0;"
puts $tb "  wire \[15:0\] ho_data;"
puts $tb "  logic stream \[16\]\[CYCLES\];"
puts $tb "  int errors = 0;"
puts $tb "  bindura dut (.CORE_CLK(core_clk), .REFCLK(1'b0), .RX_CLK(1'b0), .HI_CLK(1'b0), .SPI_SCLK(1'b0),"
puts $tb "    .RESET_N(reset_n), .TEST_MODE(1'b1), .HI_FRAME(1'b1), .HI_DATA(hi_data), .HO_DATA(ho_data),"
puts $tb "    .RX_DATA(20'd0), .HO_READY(1'b1), .SPI_CS_N(1'b1), .SPI_MOSI(1'b0),"
puts $tb "    .TX_DATA(), .TX_CLK(), .HI_READY(), .HO_FRAME(), .HO_CLK(), .SPI_MISO());"
puts $tb ""
puts $tb "  task automatic expect_bit(input int cycle, input int chain, input int position, input string name, input logic value,"
puts $tb "      input int age);"
puts $tb "    if (value !== stream\[chain\]\[cycle - age\]) begin"
puts $tb "      if (errors < 20) \$display(\"SCAN MISMATCH: cycle %0d chain %0d element %0d (%s) holds %b, the bit shifted in %0d cycles ago is %b\","
puts $tb "        cycle, chain, position, name, value, age, stream\[chain\]\[cycle - age\]);"
puts $tb "      errors++;"
puts $tb "    end"
puts $tb "  endtask"
puts $tb ""
# Every element against the order of the stitched layout, read while the clock is still high. One reading
# would pass two neighbours swapped whenever their two bits happen to agree, so the last CHECKS cycles are read.
# Each chain's elements are gathered into one vector, with tables of their names, ages and polarities, and
# read by a loop; one task call per element made a testbench that took 18 minutes and 17 GB to compile.
set c 0
foreach chain $chains {
    lassign $chain elements inverted
    set count [llength $elements]
    if {$count == 0} {
        incr c
        continue
    }
    set ages_list {}
    set flips {}
    puts $tb "  // Chain $c: $count elements from HI_DATA\[$c\]"
    puts $tb "  wire \[$count-1:0\] chain${c}_q;"
    puts $tb "  string chain${c}_name \[$count\];"
    set position 0
    foreach element $elements age [ages $elements] {
        lassign $element kind name falling flip
        puts $tb "  assign chain${c}_q\[$position\] = dut.\\$name .Q;"
        lappend ages_list $age
        set flips "$flip$flips"
        incr position
    }
    puts $tb "  localparam int CHAIN${c}_AGE \[$count\] = '{[join $ages_list {, }]};"
    puts $tb "  localparam bit \[$count-1:0\] CHAIN${c}_FLIP = $count'b$flips;"
    puts $tb "  initial begin"
    set position 0
    foreach element $elements {
        puts $tb "    chain${c}_name\[$position\] = \"[lindex $element 1]\";"
        incr position
    }
    puts $tb "  end"
    puts $tb ""
    incr c
}
puts $tb "  task automatic expect_elements(input int cycle);"
set c 0
foreach chain $chains {
    set count [llength [lindex $chain 0]]
    if {$count} {
        puts $tb "    for (int p = 0; p < $count; p++)"
        puts $tb "      expect_bit(cycle, $c, p, chain${c}_name\[p\], chain${c}_q\[p\] ^ CHAIN${c}_FLIP\[p\], CHAIN${c}_AGE\[p\]);"
    }
    incr c
}
puts $tb "  endtask"
puts $tb ""
puts $tb "  initial begin"
puts $tb "    int unsigned state = 32'h1234_5678;"
puts $tb "    int late \[16\];"
puts $tb "    for (int c = 0; c < 16; c++) begin"
puts $tb "      for (int k = 0; k < CYCLES; k++) begin"
puts $tb "        state ^= state << 13;"
puts $tb "        state ^= state >> 17;"
puts $tb "        state ^= state << 5;"
puts $tb "        stream\[c\]\[k\] = state\[7\];"
puts $tb "      end"
puts $tb "      late\[c\] = 0;"
puts $tb "    end"
puts $tb ""
puts $tb "    // Reset in test mode, then shift"
puts $tb "    repeat (4) begin"
puts $tb "      #(PERIOD / 2) core_clk = 1'b1;"
puts $tb "      #(PERIOD / 2) core_clk = 1'b0;"
puts $tb "    end"
puts $tb "    reset_n = 1'b1;"
puts $tb "    #(PERIOD);"
puts $tb "    for (int k = 0; k < CYCLES; k++) begin"
puts $tb "      core_clk = 1'b1;"
puts $tb "      #(PERIOD * 0.25);"
puts $tb "      for (int c = 0; c < 16; c++) hi_data\[c\] = stream\[c\]\[k\];"
puts $tb "      #(PERIOD * 0.05);"
set c 0
foreach entry $summary {
    lassign $entry flops latches falling_flops age inverted
    set out [expr {$inverted ? "~ho_data\[$c\]" : "ho_data\[$c\]"}]
    puts $tb "      if (k >= $age && $out !== stream\[$c\]\[k - $age\]) late\[$c\]++;"
    incr c
}
puts $tb "      if (k >= CYCLES - CHECKS) expect_elements(k);"
puts $tb "      if (k < CYCLES - 1) begin"
puts $tb "        #(PERIOD * 0.2) core_clk = 1'b0;"
puts $tb "        #(PERIOD * 0.5);"
puts $tb "      end"
puts $tb "    end"
puts $tb ""
puts $tb "    // The stream at each chain's output"
set c 0
foreach entry $summary {
    lassign $entry flops latches falling_flops age inverted
    puts $tb "    if (late\[$c\]) begin"
    puts $tb "      \$display(\"SCAN MISMATCH: chain %0d, %0d of %0d bits at HO_DATA\[$c\] differ from the input $age cycles before\", $c, late\[$c\], CYCLES - $age);"
    puts $tb "      errors++;"
    puts $tb "    end"
    incr c
}
puts $tb ""
puts $tb "    if (errors == 0) \$display(\"SCAN PASS: 16 chains, %0d shift cycles, every chain and element in order in each of the last %0d cycles\", CYCLES, CHECKS);"
puts $tb "    else \$display(\"SCAN FAIL: %0d mismatches\", errors);"
puts $tb "    \$finish;"
puts $tb "  end"
puts $tb "endmodule"
close $tb

set c 0
foreach entry $summary {
    lassign $entry flops latches falling_flops age inverted
    puts [format "chain %2d: %3d flops (%d on the falling edge), %3d shift cycles, lockup latches %d%s" \
        $c $flops $falling_flops $age $latches [expr {$inverted ? ", inverted" : ""}]]
    incr c
}
puts "wrote $::env(SCAN_TB)"
