# HO_DATA[0]'s clock pin moved to a leaf net of the core_clk tree that another net feeds
# expect: host_output_branch

set block [ord::get_db_block]
set moved NULL
foreach inst [$block getInsts] {
    if {[regexp {^u_core/u_host_egress/ho_data\[0\]\$} [string map {\\ {}} [$inst getName]]]} { set moved $inst }
}
if {$moved eq "NULL"} { error "host_output_branch_bad: no HO_DATA\[0\] register" }
set pin [$moved findITerm CLK]
set home [[[[$pin getNet] getFirstOutput] getInst] findITerm A]
set home [$home getNet]

# The first other register clocked from a leaf whose driver's input is another net
foreach inst [$block getInsts] {
    if {![regexp {^sg13g2_s?df} [[$inst getMaster] getName]]} continue
    set leaf [[$inst findITerm CLK] getNet]
    if {$leaf eq "NULL"} continue
    set driver [$leaf getFirstOutput]
    if {$driver eq "NULL"} continue
    set input [[$driver getInst] findITerm A]
    if {$input eq "NULL" || [$input getNet] eq "NULL" || [$input getNet] eq $home} continue
    if {![string match clknet_* [$leaf getName]]} continue
    $pin disconnect
    $pin connect $leaf
    puts "host_output_branch_bad: HO_DATA\[0\] moved to [$leaf getName], the leaf of [$inst getName]"
    return
}
error "host_output_branch_bad: no other leaf net found"
